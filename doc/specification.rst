Archivolt-CMC specification
===========================

Archivolt-CMC is the constrained-modulation codec of a two-channel TLC NAND
controller. One flat hard block in IHP SG13G2 serves both flash channels at
117.5 MHz. It sits between the LDPC engine to the west and the channel page
buffers to the east, and a 128-bit buffer-manager bus passes through it from
north to south.

On the program path the block cuts incoming data into 16-cell frames, scores
four fixed scramblings of each frame by the number of erased cells next to
top-level cells (along the wordline and against the wordline below), and picks
the cheapest sequence with a four-state trellis over frames. On the read path
four detector lanes turn soft-read bins back into levels, and the levels back
into data. Both paths run at the same time. The ports, registers and the exact
rules are in the interface note (``interface.rst``).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cmc_prg_unpack``
     - cuts the program stream into 46-bit payloads and reads the packet's ``tuser``
   * - ``cmc_enc_score``
     - builds the four candidate frames, Gray-maps them and counts the erased and top pairs
   * - ``cmc_enc_trellis``
     - four-state trellis over frames, 10-bit modulo metrics, decisions eight frames deep
   * - ``cmc_enc_emit``
     - holds undecided payloads, rebuilds the chosen frame, sends the levels, writes classes back
   * - ``cmc_classmap``
     - eight SRAMs holding the classes of one wordline, with the tag and the per-block valid bits
   * - ``cmc_ct_in``
     - input corner turn: two banks of ``LANES * 40 + 16`` cells of 4 bits
   * - ``cmc_bm_lookup``
     - branch metric table and one lookup per lane, reduced to group metrics with their levels
   * - ``cmc_lane``
     - one 4-state sequence detector, one cell a cycle, survivors of two banks of 48 steps
   * - ``cmc_ct_out``
     - output corner turn: two banks of ``LANES * 40`` cells of 3 bits
   * - ``cmc_rd_pack``
     - Gray demap, descrambling and packing into 32-bit words
   * - ``cmc_apb``
     - APB3 slave on ``pclk``, timeout, ``CLKRST``, request side of the crossing
   * - ``cmc_csr``
     - registers and tables on ``clk``, acknowledge side of the crossing
   * - ``cmc_passthru``
     - the two register stages of the pass-through bus
   * - ``cmc_sram``, ``cmc_clock_gate``, ``cmc_sync``, ``cmc_reset_sync``
     - wrappers of the SRAM macro, the clock-gate cell and the synchronizers

Both corner turns follow the transposition buffer of the reference documents
("Orthogonal transform VLSI architecture", on the transposition memory): two
register sets, one written in bitline order while the other is read by the
lanes, swapped rather than copied. ``LANES`` is 4. Three lanes would meet the
plan's accepted range (2.1 to 2.9 cells per cycle) but not the specification's
read rate of 2.85.

Throughput
----------

The program path sends one frame of 16 cells every four cycles, 4 cells per
cycle, and needs 11.5 of the 32 input bits per cycle. The read path delivers
``40 * LANES`` cells every 56 cycles, because each lane steps one cell a cycle
over a 56-step segment (40 cells and 8 of overlap on each side). With four
lanes that is 2.857 cells per cycle, or 335.7 Mcells/s, for any packet of a
multiple of five blocks.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Loads
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - west pin
     - every register but the APB slave, and the SRAM clock pins
   * - ``pclk``
     - 20 ns
     - west pin
     - ``cmc_apb`` and its synchronizers, near the west edge

The two clocks are asynchronous. Every signal between them crosses through a
two-stage synchronizer (request, acknowledge, the ``clk`` reset state), or is
held stable under that handshake (address, write data, direction, read data,
error). The crossings are bounded by ``set_max_delay 8.5`` with
``-ignore_clock_latency`` and have no hold check.

The built tree is measured on the final database at each corner, from the
latest arrival of the rising edge at every register clock pin. Skew is the
spread of these arrivals and insertion delay is their mean. The SRAM clock
pins are left out of both, because the macros are clocked early on purpose,
and their offset from the mean of their driving registers is reported
separately.

.. list-table::
   :header-rows: 1

   * - Bound
     - Value
     - Reason
   * - ``clk`` register skew, slow corner
     - at most 0.6 ns
     - About 7% of the period. The tree spread by 0.46 ns in run cts_3 and
       by 0.57 ns on global-route parasitics in run global_route_5.
   * - ``clk`` register skew, fast corner
     - at most 0.45 ns
     - Skew works against hold on every short path at this corner, and each
       extra delay cell lands in the congested center. The tree spread by
       0.31 ns in run cts_3 and by 0.49 ns in run global_route_5.
   * - ``clk`` mean insertion delay, slow corner
     - at most 4.5 ns
     - The 5% derates act on the unshared part of the tree, and over a 4 ns
       tree they already take about 0.2 ns of the SRAM input holds.
   * - ``clk`` mean insertion delay, fast corner
     - at most 2.5 ns
     - The slow bound carried over at the cells' speed ratio, with some room.
   * - ``pclk`` register skew, both corners
     - at most 0.6 ns
     - The APB paths keep 10 ns of the 20 ns period inside the block, so the
       bound only catches a broken tree.

In scan shift (``test_mode`` and ``scan_en`` at 1) both clocks run at 40 ns.
The reset synchronizers are bypassed by ``test_mode``, and every clock gate is
opened by ``scan_en``. There are 16 chains, 15 on ``clk`` and one on
``pclk``, stitched by placement after global placement, and no chain ends on
the first stage of a synchronizer.

Clock gates (``sg13g2_slgcp_1`` through ``cmc_clock_gate``) sit on each
corner-turn bank, each survivor bank, idle lanes, the tables and the idle
encoder.

Timing budget
-------------

Of the 8.51 ns period, 0.25 ns goes to setup uncertainty, about 0.35 ns to
the 5% derate, and about 0.55 ns to a scan flop's clock-to-output and setup.
That leaves about 7.3 ns of logic for a register-to-register path at the slow
corner (1.08 V, 125 C).

- The detector's add-compare-select is the only recursion that cannot be
  pipelined: four adds, six modulo comparisons, a one-hot select and the group
  add, about 6 ns.
- The SRAM read takes 6.4 to 6.7 ns from the clock at the slow corner, so the
  read data is captured two cycles after the access, under a multicycle path
  of two for setup and one for hold. The assertion in ``cmc_sram`` shows that
  no access reaches an SRAM in the cycle after a read, which makes that path
  true.
- Port paths are registered next to their pins. The west budget (3.4 ns
  outside) leaves about 4.5 ns inside, the east one (4.25 ns) about 3.7 ns
  more, and the APB 10 ns of 20. ``prg_in_tready`` and ``bin_in_tready`` are
  the exceptions: each is a register ANDed with its ``CTRL`` enable or the
  in-packet flag, so that a write that clears the enable closes the port on
  the edge that performs it, before the APB access completes.
- The pass-through leg between its two stages crosses the block in one cycle,
  about 1.7 mm of buffered wire.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall, with a core
utilization of 46% counted as standard-cell area plus SRAM area over core
area. The outline is derived from the trial netlist (run place_1), after scan
replacement and the tie cells of the SRAMs' constant pins:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after scan replacement
     - 1,124,016 um2
   * - eight SRAMs of 784.48 x 191.34 um
     - 1,200,830 um2
   * - core area at 46%
     - 5,054,013 um2
   * - core, 5,744 sites by 486 rows
     - 2757.12 x 1837.08 um (45.9%)
   * - die
     - 2766.72 x 1844.48 um, 1.5 to 1

The plan expected 0.85 mm2 of standard cells. The netlist has 45,355 cells
without synthesis buffers against a planned 32,000, because the plan left
out the 1,024 per-block valid and pending bits of the class map, the stack
multiplexers of the survivor storage and the wide lookup.

The RTL is frozen with the RTL files of commit ``4384257``, and this outline
is frozen with it. The routed run signoff_2 met setup and hold in both modes
at every corner on that RTL, and none of its remaining misses comes from the
RTL. From here on an RTL change needs a reason from a report, a review finding
or a failing test, and the die area of 2766.72 x 1844.48 um (5,103,160 um2) is
a goal among the specification's locked limits.

- The SRAMs stand in two towers of four, flush with the north edge, SRAMs 0
  to 3 in the north-west corner and 4 to 7 in the north-east corner. In each
  pair the upper macro is R0 with its pins facing down, and the lower one MX
  with its pins facing up, so the two share a pin channel of about 80 um. The
  two pairs of a tower stand back to back.
- A pin channel has a halo of about 10 um on each pin edge. Its rows hold only
  the pair's own cells: tie cells for the constant pins, one registered driver
  set for the address, data and controls shared by the pair, and the read-data
  capture registers with their 2:1 select under the ``A_DOUT`` pins.
- Between the towers lie the encoder and the class-map controller.
- The south band holds the read path from east to west: input corner turn and
  lookup at the east edge, the four lanes as horizontal strips, the output
  corner turn and packer toward the west.
- West of the corridor and below the north-west tower lie the APB slave, the
  crossing, the program unpacker and the west interface registers.
- The pass-through corridor, about 100 um wide, runs north to south just east
  of the north-west tower. It holds only the bus and its two register stages.
  Its pins are on Metal4 on both edges, ``pt_in[i]`` and ``pt_out[i]`` at the
  same x, bit 0 at the west end.
- West pins sit below the north-west tower, east pins below the north-east
  tower, with levels out above bins in.

Signals use Metal1 to Metal5. Metal1 to Metal4 are blocked over the SRAMs, so
only Metal5 crosses them. TopMetal2 belongs to the chip.

Power
-----

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps. Metal5 straps also cross each SRAM and join its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. The block's supply pins are the TopMetal1
straps, which the chip joins from TopMetal2. The static drop must stay within
3% of the supply on each rail at the workload's power, and the grid currents
within the DC current density limits of the technology LEF.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-stage synchronizers. Each must last at least 100 ns with both clocks
running. ``rst_n`` is also the reset of the four stream partners. The effect
of each reset alone is given in the interface note.
