Integration of Archivolt-CMC
============================

``cmc`` is one flat hard block of 2766.72 x 1844.48 um in IHP SG13G2, with one supply (``VDD``,
``VSS``) and two clocks. It sits between the LDPC engine to the west and the channel page buffers to
the east, and the buffer manager's 128-bit bus passes through it from north to south. What the ports
do is given in the interface note (Interface of Archivolt-CMC), and the floorplan, clocking and timing
budget in the specification (Archivolt-CMC specification).

The block described here is release 1.3 (``v1.3`` on commit ``d13f5cf``), built by run signoff_13 from a clean clone, with
its last ECO round, fill stage and sign-off run again in run signoff_14 at the flow of commit
``2ad75cf``. Sign-off passes every check but TopMetal2's density, which is the chip's layer (Metal
fill). Release 1.3 repairs two faults of the APB crossing that show only with ``clk`` stopped
(Interface of Archivolt-CMC, Configuration and Program path), and times ``scan_en`` in scan shift
(Test). The RTL change gave a new netlist and layout, so every figure below is from signoff_14 unless
it names another run. Positions are in um from
the south-west corner of the die, and a pin position is the centre of its shape.

Pins
----

Signal pins lie on the die edge, 1.0 um deep, at the pitch in um that the table gives. West and east
pins are 0.2 um wide on Metal3, and the pass-through pins 0.2 um wide on Metal4. Within each group the
ports stand in order of name from south to north (``rd_out_tdata[0]`` to ``[31]``, then ``tlast``,
``tready``, ``tuser``, ``tvalid``), with four empty pitches between groups.

==================  ========================================  =====  ======  =====  ==================
Interface           Ports                                     Edge   Layer   Pitch  Extent (um)
==================  ========================================  =====  ======  =====  ==================
read data out       ``rd_out_*`` (36)                         west   Metal3  3.78   y 23.94 to 156.24
clock, reset, test  ``clk``, ``rst_n``, ``scan_en``,          west   Metal3  3.78   y 175.14 to 307.44
                    ``scan_in[15:0]``, ``scan_out[15:0]``,
                    ``test_mode``
program data in     ``prg_in_*`` (47)                         west   Metal3  3.78   y 326.34 to 500.22
APB                 ``apb_*`` (81), ``pclk``, ``presetn``     west   Metal3  3.78   y 519.12 to 829.08
bins in             ``bin_in_*`` (36)                         east   Metal3  12.6   y 23.94 to 464.94
levels out          ``lvl_out_*`` (28)                        east   Metal3  12.6   y 527.94 to 868.14
pass-through in     ``pt_in[127:0]``                          north  Metal4  0.48   x 814.08 to 875.04
pass-through out    ``pt_out[127:0]``                         south  Metal4  0.48   x 814.08 to 875.04
==================  ========================================  =====  ======  =====  ==================

The west and east pins all lie below the SRAM towers, which fill the north-west and north-east
corners down to y = 910.5. The one-bit ``tuser`` ports of the interface note (``lvl_out_tuser[0]``,
``bin_in_tuser[0]``, ``rd_out_tuser[0]``) are scalar pins without an index in the netlist and the LEF.

Pass-through bus
~~~~~~~~~~~~~~~~

``pt_in[i]`` and ``pt_out[i]`` share one Metal4 track at x = 814.08 + 0.48 i um, in the buffer
manager's bit order with bit 0 at the west end, so the chip's bus runs straight through the block. The
bus takes exactly two ``clk`` cycles on every bit, with no reset and no enable. The first register
stage stands next to the north pins and the second next to the south pins, so the leg between them
crosses the block in one cycle, inside a corridor of its own (x 794.40 to 895.20).

Clocks
------

=========  ===============  ===============================  ============================
Port       Pin (west edge)  Functional mode                  Scan shift
=========  ===============  ===============================  ============================
``clk``    y 175.14         8.51 ns (117.5 MHz)              40 ns
``pclk``   y 825.30         20 ns, asynchronous to ``clk``   40 ns, in phase with ``clk``
=========  ===============  ===============================  ============================

Each clock port has one load, an ``sg13g2_buf_16`` of the block's own tree. The
constraints use 0.25 ns of setup and 50 ps of hold uncertainty, with 5% derates on cells and nets.
Every signal between the two clocks is synchronized inside the block, so the chip need not relate them
in functional mode.

The insertion delay below is the latest arrival of the rising edge at each register clock pin of
``clk`` (11,143 registers, the SRAM clock pins left out) on the final database, from ``make
check-final``. The last column is sign-off's mean arrival at the registers, the reference of the port
budgets below.

====================  =========================  ============  =======================================
Corner                ``clk`` register arrivals  ``clk`` skew  Sign-off mean arrival, ``clk``, ``pclk``
====================  =========================  ============  =======================================
slow, 1.08 V, 125 C   2.942 to 3.516 ns          0.574 ns      3.052 ns, 0.417 ns
fast, 1.32 V, -40 C   1.295 to 1.624 ns          0.329 ns      1.344 ns, 0.170 ns
====================  =========================  ============  =======================================

Port budgets
~~~~~~~~~~~~

A budget is the time that the logic outside the block may take. It counts from the mean arrival of its
clock at the block's registers, and not from the clock pin, so the chip balances the clock of each
partner register against that mean arrival. An input must be stable at the pin at most the budget after
that edge and must not change before it (``-min 0``). An output is stable at the pin from the budget
before the next edge and does not change before that edge. The registers on port paths lie within
0.280 ns of the mean at slow and 0.181 ns at fast for ``clk``, and within 3 ps for ``pclk``. In scan
shift, where ``scan_en`` makes every register a port register, the spread is 0.297 ns at slow against
sign-off's 1.2 ns.

=======================================================  ============  ============
Ports                                                    Clock         Outside (ns)
=======================================================  ============  ============
``prg_in_*``, ``rd_out_*`` (LDPC engine)                 ``clk``       3.4
``lvl_out_*``, ``bin_in_*`` (page buffers)               ``clk``       4.25
``pt_in[*]``, ``pt_out[*]`` (buffer manager)             ``clk``       3.8
``apb_*``                                                ``pclk``      10
``rst_n``, ``test_mode``, ``scan_en``, chains 0 to 14    ``clk``       3.4
``presetn``, chain 15                                    ``pclk``      3.4
every port in scan shift, ``scan_en`` on both clocks     either        10
=======================================================  ============  ============

Sign-off assumed that every input, the clocks included, is driven by ``sg13g2_buf_4`` and that every
output drives 10 fF. The chip times any other driver or load with the Liberty views.

Resets
------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are active low. Each is asserted
asynchronously and released through a two-stage synchronizer inside the block, so the chip need not
synchronize them. Each must stay low for at least 100 ns with both clocks running, alone or
together. ``rst_n`` resets the ``clk`` domain and cuts every stream packet in flight, and ``presetn``
resets the APB slave alone. Neither resets the pass-through bus. The interface note (Interface of
Archivolt-CMC, Clocks and resets) gives what each reset does alone.

The chip must drive the resets of the four stream partners (the LDPC engine on ``prg_in`` and
``rd_out``, the page buffers on ``lvl_out`` and ``bin_in``) from the same ``rst_n``, because a cut
packet is not closed on either side.

Test
----

``test_mode`` and ``scan_en`` are 0 in operation. With ``test_mode`` at 1 both reset synchronizers are
bypassed, so the resets reach the flops directly. With ``scan_en`` at 1 the chains shift and every
clock gate (``sg13g2_slgcp_1``) is open. Every flop of the block (11,194 in release 1.3) sits on one of
16 chains, stitched after placement, so the chain order is the netlist's and not the RTL's. The RTL
ties ``scan_out`` low, and only the netlist carries the chains.

==================  ========  ==============
Chains              Clock     Length (flops)
==================  ========  ==============
0, 7                ``clk``   742
1 to 6, 8 to 14     ``clk``   743
15                  ``pclk``  51
==================  ========  ==============

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The lengths come from the stitcher's chain report
of run signoff_13, and ``make scan-shift`` flushed every chain on the final netlist of signoff_14 with
``test_mode`` and ``scan_en`` at 1 and both clocks in phase at 40 ns (25 MHz). The shift mode is signed
off at that period on both clocks, with 10 ns outside on every port. ``scan_en`` is free in that mode,
so its transitions are timed at the 11,438 scan-enable pins of the flops and clock gates against both
clocks. The least setup slack from it is 13.53 ns at slow and the least hold slack 0.572 ns at fast.
Capture is not a signed-off mode
of the block, no pattern set comes with it, and the flush simulation had no delays (run record Scan
shift through the stitched chains).

Supplies
--------

The block's supply pins are its TopMetal1 straps, which run north to south over the whole core.

=======  ======  ===========================  ==========  ================
Net      Straps  x of strap centres (um)      Width (um)  y (um)
=======  ======  ===========================  ==========  ================
``VSS``  37      18.4 + 75.6 k, k = 0 to 36   2.2         3.15 to 1841.08
``VDD``  36      56.2 + 75.6 k, k = 0 to 35   2.2         3.56 to 1841.08
=======  ======  ===========================  ==========  ================

Below them the grid has Metal1 rails (0.44 um) and horizontal Metal5 straps 1.2 um wide in pairs
(``VSS`` at y = 54.21 + 102.06 k, ``VDD`` 3.78 um above). Over the SRAMs, Metal5 straps 2.2 um wide
join the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, which are all on the block's ``VDD`` and
``VSS``.

TopMetal2 belongs to the chip. The block draws nothing on it, and the chip joins the block's supply
where its own TopMetal2 straps cross the TopMetal1 straps of the same net. Sign-off fed every TopMetal1
strap along its whole length and found a static drop of 0.121% (1.45 mV) on ``VSS`` and 0.152% (1.83
mV) on ``VDD``, with the worst grid current at 0.453 of the technology LEF's limit, at a Metal1 pin
segment on ``VSS`` (``make check-current``). The chip's TopMetal2 straps of each net must cross the block at a pitch of at
most 1,837 um, the length of the TopMetal1 straps, so that each net crosses every strap of its own at
least once wherever the grid lies. Fed that way, at worst by one row of each net at an end of the
straps, the block drops at most 2.00% (2.003% on ``VDD`` fed at the north end, with the grid currents
at 0.716 of their limit, runs/signoff_14.rst), and 1.0% of the specification's 3% is left for the chip's
own grid. A finer grid leaves more: with both nets every 200 um the block dropped 0.173%
(run feed_1, on the database of signoff_7). Every crossing carries at most about 2.6 mA, within the
10 mA of one TopVia2 cut.

The abstract LEF obstructs Metal1 to TopMetal1 over the whole outline, so chip wires cross the block
only on TopMetal2 and no chip cell lies inside the outline. The block's rows keep 4.8 um from the west
and east edges, 3.78 um from the south edge and 3.62 um from the north edge. Inside, the SRAMs have
keep-outs of 10 um on their pin edges and 4.8 um on the others, and the pass-through corridor holds
only the bus. These need nothing from the chip.

Metal fill
----------

The block carries its own metal fill, since the abstract keeps the chip's fill out of the outline.
``make fill`` adds it after the last ECO round, and the GDS and database that sign-off reads contain it.
Fill shapes are floating, on the kit's fill datatype (22) of each layer.

=========  ===============  ===========  ==========  ===========  ===========
Layer      Shapes (um)      Apart (um)   From metal  Density      Kit minimum
=========  ===============  ===========  ==========  ===========  ===========
Metal1     2 x 5, 1 x 2, 1  0.6          0.6         41.3%        35%
Metal2     5 x 2, 2 x 1, 1  0.42         0.6         40.7%        35%
Metal3     2 x 5, 1 x 2, 1  0.6          0.6         39.4%        35%
Metal4     5 x 2            0.6          1.0         42.1%        35%
Metal5     2 x 5            1.2          1.0         38.9%        35%
TopMetal1  10 x 5           3.0          4.9         35.0%        25%
TopMetal2  none                                      0%           25%
=========  ===============  ===========  ==========  ===========  ===========

Densities are sign-off's density check on the release's GDS, and every 800 um window passes the kit's
local minimum of 25% on Metal1 to Metal5. Metal2 fill goes 0.42 um apart, the kit's minimum, because
fill keeps clear of the many critical nets in the centre of the block: the window from (800, 400) to
(1600, 1200) holds 26.99%. The chip cannot make up
for a window inside the block, since no chip fill enters the outline.

The rows carry decap cells for Activ. After the last ECO round the fill stage (flow/decap.tcl) fills
the inside of each run of fill cells with sg13g2_decap_8 and sg13g2_decap_4, one site clear of the
cells on either side, and routes the block once more: 167,817 and 10,446 of them in release 1.3, 2.21 mm2
between them, beside 0.20 mm2 of sg13g2_fill_1 and sg13g2_fill_2. They carry 50% Activ against 24 to 30%
in the fill cells, and Activ covers 38.94% of the outline (kit: 35 to 55%), GatPoly 27.13%. They tie
only to ``VDD`` and ``VSS``, add decoupling to the grid and no timing arc, and the views and the
netlist leave them out as they leave out fill cells. LVS compares their pins like every other cell's. Fill keeps its spacing from metal also from the die edge, and
stays 5 um clear of every signal pin and of the band between the pin and the edge, on the pin's layer
and the layers above and below, so that the chip's wires reach the pins as before.

The chip must know three things about the fill:

- Sign-off's extraction does not see floating fill, so the block's SPEF and Liberty views leave it out.
  With every fill shape tied to ``VSS`` instead, which bounds its coupling from above, the block keeps
  0.060 ns of setup at slow and 0.046 ns of hold at fast (``make fill-bound``).
  Nets of paths within 0.8 ns of failing keep fill 2 um away on their own layer for that reason.
- Release 1.1 has no decap cells, and there Activ covers 30.2% of the outline against the kit's
  global minimum of 35%, so with that release the chip's global Activ density must make up for it
  elsewhere. Releases 1.2 and 1.3 close this with their decap cells (38.94% here).
- TopMetal2 is the chip's layer, and its density over the block comes from the chip's grid and fill.
  Sign-off's density deck still holds the block to the kit's 25% on TopMetal2, which the block must
  not draw, so the item stays open in signoff/pending as a 'tool:' row, and ``make check-final`` checks
  in its place that the block has no TopMetal2 shape.

Antenna
-------

OpenROAD's abstract carries no antenna figures, so ``make handoff`` adds them to cmc.lef from the cells
that each pin reaches inside the block. ``ANTENNAGATEAREA`` is the sum of the gate areas of every cell
input on the pin's net, and ``ANTENNADIFFAREA`` the sum of the diffusion areas on it (output drivers,
tie cells and the antenna diodes on 40 input nets), each from the cells' LEF. The chip's antenna check
then counts a chip wire into a block pin against those gates, as for a production abstract. 493 of the
522 signal pins carry figures. The other 29 (``apb_paddr[1:0]`` and ``apb_pwdata[31:5]``) reach no cell
inside the block, so a chip wire into them ends on no gate. Partial metal areas
(``ANTENNAPARTIALMETALAREA``) are not written, so the block's own wire up to the pin is not counted on
the chip's side. The block's own nets pass sign-off's antenna check.

Power
-----

Sign-off's power over the bench run ``workload`` (33,617 ns with ``clk`` at 8.51 ns and ``pclk`` at
20 ns, typical corner, 1.20 V, 25 C) was 81.44 mW in run signoff_16, about 68 mA from the supply. The
table splits it in two ways.

=========  =====  ===================  =====
Kind       mW     Group                mW
=========  =====  ===================  =====
internal   61.27  clock network        37.55
switching  20.01  registers            33.24
leakage    0.16   combinational logic  9.20
\                 SRAMs                1.45
=========  =====  ===================  =====

The activity comes from a bench run without cell delays, so glitch power is left out. The SRAM share
rests on the kit's typical SRAM view.

Views
-----

``make signoff`` builds the block and runs sign-off into build/signoff/cmc. ``make handoff`` then writes
the views from that build into build/handoff.

==================================  =================================================================
View                                Content
==================================  =================================================================
cmc.gds                             the layout, with the SRAM macros' own GDS
cmc.lef                             the abstract, with the signal and supply pins and the obstructions
cmc_slow_max.lib, cmc_fast_max.lib  timing views for late analysis at the slow and fast corners
cmc_slow_min.lib, cmc_fast_min.lib  timing views for early analysis at the slow and fast corners
cmc.v                               the routed netlist with the stitched scan chains
SPEF per corner, SDC per mode       sign-off's extraction, and the constraints of ``func`` and ``shift``
report.json                         sign-off's report of the run that the views come from
==================================  =================================================================

Timing views
~~~~~~~~~~~~

Each corner has a max view for late analysis and a min view for early analysis, and the chip must read
both. In OpenSTA::

    define_corners slow fast
    read_liberty -corner slow -max cmc_slow_max.lib
    read_liberty -corner slow -min cmc_slow_min.lib
    read_liberty -corner fast -max cmc_fast_max.lib
    read_liberty -corner fast -min cmc_fast_min.lib

OpenSTA then takes setup from the max view, hold from the min view, and each clock-to-output from the
view of its own analysis. Setup, hold and clock-to-output carry sign-off's 5% derates on cells and nets.

================  =============================  ===============================
Arc               max view                       min view
================  =============================  ===============================
setup, hold       the block's, derated           the same
clock-to-output   latest path, late derate       earliest path, early derate
================  =============================  ===============================

Since the derates are inside the views, the chip must set its own cell derate to 1.0 on the block
instance (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` with the instance), or the
clock-to-output is derated twice. The views are meant for propagated clocks. For an ideal clock OpenSTA
takes the block's insertion delay (the clock tree path arcs, which stay nominal) out of every arc.

The views are written from functional constraints with no driving cell on the clock ports, because a
driving cell on ``clk`` would add its delay to every arc, and with no load on the outputs, because the
model adds the load to the load axis of each clock-to-output table and the chip adds its own. Every
session has one corner loaded, on sign-off's extraction of that corner.

We write the views from OpenSTA's model and the block's own timing, and not from write_timing_model
alone, for two reasons:

- write_timing_model leaves out set_timing_derate. In OpenROAD 26Q2 a model written with derates of 0.5
  and 1.5 set in the session was identical to one written without them.
- It writes one clock-to-output for each output, from the latest path, and the chip's hold check would
  read it too. ``bin_in_tready`` is combinational from several registers, and its earliest path is
  about 0.42 ns earlier at fast and 1.04 ns at slow, against 50 ps of hold uncertainty.

``make handoff`` therefore writes the nominal model of each corner with write_timing_model, times every
port of the block with and without derates (scripts/handoff_timing.tcl), and writes the two views from
both (scripts/handoff_views.py):

- The views keep the model's pins, arcs and transition tables.
- Setup and hold take the block's derated figures.
- Each clock-to-output table is moved so that it gives the block's derated figure at the
  specification's load (10 fF plus the pin's own capacitance), and its change with load is scaled by the
  derate. Away from 10 fF a table follows the latest path's output stage, which is also the last stage of
  the earliest path, because one buffer drives each output.
- Every value is rounded to the pessimistic side of the five decimals that the model prints.

View check
~~~~~~~~~~

``make handoff`` checks the views with scripts/check_views.py and shows the check failing once on
broken copies. The LEF must match the outline, the netlist's ports and directions, the edge and layer
of each interface in the floorplan settings, the pass-through order, obstructions on Metal1 to Metal5,
supply pins on TopMetal1 and nothing on TopMetal2.

Every port of the netlist is timed at both corners against the clock that its delays have in the
``func`` SDC, with an input delay of zero at the clock port and 10 fF on every output. The clock ports
carry only their insertion delay. A port without a path must have no arc: the 29 unread APB inputs,
``test_mode`` and ``scan_en`` (held at 0), ``apb_prdata[31:16]`` (constant) and the falling edge of both
resets. Every other port must have its arcs, each related to its own clock, and

- the nominal model must agree with the block timed without derates, which holds the block timing to
  OpenSTA's own model writer,
- both views must give the block's derated setup and hold,
- the max view must give the latest derated clock-to-output, and the min view the earliest.

The tolerance is 5 ps either way. A view is optimistic where it lets the chip pass what the block
fails, so where its setup, hold or latest clock-to-output is below the block's or its earliest
clock-to-output is above it. The nominal model's clock-to-output is a table over the total load, and
besides its interpolation error, which the check bounds from each table, the model lumps the pin's wire
into one capacitance (5.4 ps at most, at ``scan_out[13]`` at fast). The views are exact at 10 fF by
construction, so the check on them finds only the rounding.

======  ========================  ======  ===============  ================
Corner  Item                      Values  Optimistic (ps)  Pessimistic (ps)
======  ========================  ======  ===============  ================
slow    setup, both views         984     0.00             0.00
slow    hold, both views          984     0.00             0.00
slow    latest clock-to-output    452     0.00             0.01
slow    earliest clock-to-output  452     0.00             0.01
fast    setup, both views         984     0.00             0.00
fast    hold, both views          984     0.00             0.00
fast    latest clock-to-output    452     0.00             0.01
fast    earliest clock-to-output  452     0.00             0.01
======  ========================  ======  ===============  ================

The check passed 53 items and compared 8,616 values, the nominal model's 2,872 among them (``make
handoff`` on the release's database, build/handoff/check_views.log), and the broken copies failed 7
of 53. In signoff_10 the derates moved the figures against the nominal model by 23 to 282 ps at slow
and by 10 to 118 ps at fast (most for setup at ``prg_in_tvalid``, least at ``presetn`` and
``apb_prdata[11]``).

The scan ports are timed as the other ports, in the functional mode: ``scan_in`` at the scan inputs of
the first flops and ``scan_out`` from the last flop of each chain. ``VDD`` and ``VSS`` appear in the
Liberty as plain pins, as write_timing_model writes them, and the views cover the functional mode only,
with ``test_mode`` and ``scan_en`` at 0. The shift mode has its SDC files.

Left to the chip, or not checked
--------------------------------

- TopMetal2 density (Metal fill), and Activ density for release 1.1, which has no decap cells.
- The kit's extra DRC rules in sign-off's own run. Sign-off leaves them out of a design of over 10,000
  cells, and the block has 68,634 placed cells, so they run in a configuration of their own
  (signoff/cmc_extra.toml). On release 1.3's GDS they ended with no marker in 862 rules of the main and
  extra decks (runs/signoff_14.rst).
- The TopMetal2 straps and TopVia2 cuts of the chip's grid, which the feed analysis holds at the ideal
  supply (Supplies).
- The inside of the SRAMs, which DRC takes as black boxes from the kit, checking only their pins and
  the spacing to their metal.
- Spacing between block and chip shapes across the outline, which only the chip's DRC sees.
- The figures that rest on the SRAM's views. The kit has a fast SRAM view only at -55 C, and it stands
  in for the fast corner (-40 C), so hold at the SRAM pins at the fast corner rests on it. The kit's
  SRAM Liberty gives the ``A_DOUT`` capacitance limit as 6.4e-14 in a library counted in pF, so the flow
  and the block's Liberty views read run-time copies with 64 fF, and sign-off holds those pins to the
  same 64 fF from the SDC (run record SRAM capacitance limit).
- Capture timing in test mode, and test patterns.
- Clock-to-output away from 10 fF. The view check compares the views at that load only, and elsewhere
  the tables follow write_timing_model's change with load, scaled by the derate. Where a long wire lies
  behind a pin, the model lumps it into the pin's capacitance and is then optimistic at large loads. A
  trial with 50 fF on every output at fast found the max view more than 5 ps optimistic at 50 of 452
  values, at most 15 ps (``scan_out[10]``, and 10 ps at ``lvl_out_tdata[12]``), as much as the nominal
  model is against the block without derates. A chip that loads an output well beyond 10 fF times that
  port flat, with the netlist and SPEF. Output transitions are the latest path's.
- The static drop in the chip's own grid, which adds to the block's share.
