Design review
=============

The plan was reviewed before any design work, against the requirements alone,
by reviewers who had no part in it. Each finding below has its failing case,
its severity, the fix now in the specification, and the test or run that covers
it. A second reading of the plan added the cases C1 to C4. The status column
says whether that test or run exists and passes on the design as it stands
(bench and layout at run signoff_7, and H1 to H3 at run signoff_14).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A wordline sent as two packets was written twice over the same map
       words; one channel's wordline overwrote the other's map; a reset in
       mid-packet left a half-written map that the retry was scored against;
       after power-up the map read unknown values into the metrics.
     - high
     - The map address is the bitline within the wordline, from the first
       block in ``tuser``. A tag (channel) and per-block valid bits decide
       whether the map is read at all (see C1 and C2).
     - bench runs ``classmap`` (split wordline, alternating channels, abort
       then retry) and ``reset_clk`` (reset in mid-packet, retry, first
       packet after reset with the vertical bit)
     - passes
   * - R2
     - Each pair of macros puts 2 x 348 Metal2 pins into an 80 um channel.
       With stock 40 um halos the channel has no rows, half of the ``A_DOUT``
       pins are beyond their 64 fF limit, and 414 constant pins per channel
       need tie cells.
     - high
     - Halos of about 10 um on pin edges. The channel rows are kept for the
       pair's tie cells, one registered driver set shared by the pair, and the
       read-data capture registers with a 2:1 select. Only registered nets
       leave a channel.
     - floorplan check in CI (halos, channel regions, orientation); the
       global-route congestion map of the first routed run; electrical
       check on SRAM nets
     - done: floorplan check passes; global route has no overflow with Metal3 at 0.35 (global_route_5);
       sign-off's electrical check finds no pin over its limit, SRAM pins included (signoff_7)
   * - R3
     - Every packet starts a new group of 160 cells, so the read rate depends
       on packet length, and one idle cycle per group would drop a full
       wordline below 2.85 cells per cycle.
     - medium
     - The rate formula ``56 * ceil(256B / 160)`` cycles is specified. The
       lanes run with no idle cycle between groups. The figure is measured in
       steady state over packets of five blocks.
     - bench ``workload`` (``FIGURE read_cells_per_cycle``) and ``lengths``
       (formula for 1, 2, 5 and 512 blocks)
     - passes
   * - R4
     - Tied path metrics are common, and the decision rule left the start
       state, the decision time, the flush at ``tlast`` and frame 0 open, so
       model and RTL could differ.
     - medium
     - The decision rule is exact: frame 0 has no boundary term, frame f is
       sent once f+7 is scored, from the least metric with ties to the lower
       candidate, and one traceback at the last frame sends the rest.
     - bench ``ties`` (all-zero payloads, repeated frames, one-block packets)
       and ``stalls`` against the model
     - passes
   * - R5
     - ``rst_n`` dropped ``lvl_out_tvalid`` without ``tlast`` and the page
       buffer kept the packet open; the LDPC engine continued a cut packet
       whose middle was taken as a first beat.
     - medium
     - ``rst_n`` is also the reset of the four stream partners. After it each
       input takes its next beat as a first beat, and no stream port accepts
       a beat during the reset.
     - bench ``reset_clk``
     - passes
   * - R6
     - With ``clk`` stopped an APB access hung the CPU bus, and a short
       ``rst_n`` between two accesses silently restored the tables.
     - medium
     - A 64-cycle timeout ends the access with ``pslverr``. ``CLKRST[0]``
       records every ``clk``-domain reset. The path enables reset to off.
     - bench ``apb``, ``reset_apb`` and ``reset_min``
     - passes
   * - R7
     - A table entry written during a read packet landed at a synchronizer-
       dependent edge, so cells near it decoded differently from run to run.
     - medium
     - A table write while a read packet is in the path completes with
       ``pslverr`` and has no effect.
     - bench ``tables``
     - passes
   * - R8
     - The SRAM's input hold (about 1 ns slow, 0.4 ns fast) against a scan
       flop's 0.37 ns clock-to-output needed delay cells on 584 nets; the read
       multicycle without its hold of one padded 512 read bits by a cycle.
     - medium
     - The macros are clocked early from the tree. The multicycle path is two
       for setup and one for hold, proved by an assertion in ``cmc_sram``
       that no access follows a read in the next cycle. The -55 C view
       stands in for the fast corner.
     - assertion in every bench run; hold-buffer share script and SRAM pin
       timing at both corners in the first routed run
     - done: assertion passes in every run; on the routed block hold is met at every corner in both
       modes (signoff_7), with the SRAMs clocked 0.39 to 0.59 ns early at fast and hold buffers under
       1% of cell area (``make check-final``)
   * - C1
     - The plan's map address stepped 128 words per block although a block
       takes 8, so blocks 0, 32, 64 and so on shared words 0 to 7 and packet
       length changed where a block was stored.
     - high
     - Word ``8 * block + frame / 2``, SRAM ``word mod 8``, row ``block``.
     - bench ``classmap`` (a wordline written in 2-block packets, read in one
       8-block packet and in 1-block packets)
     - passes
   * - C2
     - One tag validated all 512 blocks, so classes left by an aborted packet
       or from power-up were scored once another packet set the tag.
     - high
     - A valid bit and a pending bit for each block. A write-back clears a
       block's valid bit at its first write, and a clean end turns pending
       blocks valid. A change of channel clears all.
     - bench ``classmap`` (abort then retry, and every block's valid bit
       against errored and rewritten neighbours) and ``reset_clk``
     - passes
   * - C3
     - After a timeout, a new access reused the handshake that was still in
       flight, and the late acknowledge could not be attributed.
     - medium
     - The timed-out request stays raised until acknowledged. Accesses
       meanwhile end with ``pslverr`` at once. A timed-out write may still
       take effect.
     - bench ``apb`` (access while the timed-out request is outstanding)
     - passes
   * - C4
     - ``presetn`` cleared the held address and data while the ``clk`` side
       could still be using them, so a mixed write could land.
     - medium
     - The held address, data and direction have no reset, and only the
       request control is reset. The read data held on ``clk`` has no reset
       either.
     - bench ``reset_min`` (``presetn`` in every cycle of a write crossing:
       old or new value, never mixed)
     - passes
   * - H1
     - The abstract obstructs Metal1 to Metal5 over the whole outline, so the
       chip's fill cannot enter the block, and the block's white space (the
       north centre between the SRAM towers, the corridor margins, the pin
       channels) left Metal1 to Metal5 at 5.8 to 25.8% against the kit's
       global minimum of 35%, with 94 local windows under 25%.
     - high
     - ``make fill`` fills Metal1 to TopMetal1 after the last ECO round,
       clear of the signal pins and of the nets of paths within 0.8 ns of
       failing, and sign-off checks density. Activ (30.2% in release 1.1)
       comes from decap cells in the rows since release 1.2
       (flow/decap.tcl), 38.94%. Metal2 fill goes 0.42 um apart, so that
       the windows crossed by many critical nets keep 25%. TopMetal2 is left
       to the chip: a 'tool:' row in
       signoff/pending, with ``make check-final`` failing on any TopMetal2
       shape in the block.
     - runs fill_1 and signoff_11 (density on the filled GDS, LVS with the
       fill, ``make fill-bound`` for timing with the fill tied to ``VSS``);
       runs decap_1, signoff_12, signoff_13 and signoff_14 (Activ, density
       and LVS with the decap cells, in a release built from a clean clone;
       one Metal2 window at 24.93% in signoff_13, every window at 25% or
       more in signoff_14)
     - open (TopMetal2 as a 'tool:' row)
   * - H2
     - The GDS of release 1.0 had never been through the kit's extra DRC
       rules, so a marker in the two tiles that an earlier trial left
       unfinished would reach the chip.
     - medium
     - signoff/cmc_extra.toml runs sign-off's drc with the extra rules and
       density on the filled GDS, with no other DRC or LVS beside it,
       since its parts together need about 30 GB.
     - run drc_extra_4 (all six tiles, the main rules and density ended in
       2 h 19 min on a GDS with release 1.2's layout, no marker; only the
       TopMetal2 row of H1 fails); run signoff_14 (the same on release
       1.3's GDS, 1 h 6 min)
     - passes
   * - H3
     - ``bin_in_tready`` is combinational from several registers, and its one
       Liberty clock-to-output, from the latest path, was read by the chip's
       hold check too, 0.42 ns late at fast against 50 ps of hold
       uncertainty. The views also left out the 5% derates, 77 to 282 ps
       optimistic at the inputs.
     - high
     - A min and a max view for each corner, written from the block's own
       derated timing of every port (earliest clock-to-output in the min
       view, latest in the max view), and a view check over every port.
     - ``make handoff`` (view check and its failing demonstration), runs
       signoff_11, signoff_12, signoff_13 and signoff_14
     - passes

