Release 1.3 candidate
=====================

The candidate for release 1.3 repairs two faults of the APB crossing and times ``scan_en`` in scan shift. It is one
``make signoff`` on a fresh clone of commit ``90cfaf2`` beside the project checkout, with an empty
``build/``, at the flow's pinned thread counts, started at 03:09 UTC on 2026-12-26. The clone was moved
forward while the build ran, each time before the stage that reads the change, and three times the
build was stopped and went on by hand from its saved stages with ``make eco-round ECO_VARIANT=eco2``,
``make eco-install ECO_VARIANT=eco2``, ``make fill`` and ``make signoff-checks
SIGNOFF_ARGS="--record"``:

- At 05:25, after a trial of the last ECO round whose clock bypass list left the skew at 0.662 ns (Clock
  skew). The round ran again at ``778ffbd`` with a longer list.
- At 05:59 the fill stage stopped in its critical-net step (``invalid command name "NULL"``): the timer
  gave the input port ``bin_in_tvalid``, which lies on a path within 0.8 ns of failing for the first
  time, without its net. From ``098fc1a`` a port's net is taken from its block terminal, and the fill
  stage ran again.
- At 07:05 the first sign-off run had failed ``clocks`` on one clock pin and was stopped in its DRC
  (Clock pin slew). From ``964db97`` the last ECO round moves that register to a nearby leaf, and the
  last round, the fill stage and the sign-off checks ran again.

Of the files that the build reads, only flow/config.mk (``CMC_ECO_CLOCK_BYPASS`` and
``CMC_ECO_CLOCK_MOVE``), flow/eco.tcl and flow/fill.tcl differ between ``90cfaf2`` and ``964db97``, each
read only by stages that ran after the change, so ``make signoff`` at ``964db97`` runs the same steps on
the same inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - synthesis, floorplan
     - 03:09
     - 2.5
   * - global placement, resizing, detailed placement
     - 03:12
     - 8.8
   * - clock tree
     - 03:20
     - 4.0
   * - global route
     - 03:24
     - 8.7
   * - detailed route, antenna repair, fill cells
     - 03:33
     - 34.5
   * - final report and GDS
     - 04:08
     - 8.2
   * - ECO round ``eco`` with its extraction and final stage
     - 04:16
     - 38.5
   * - trial of round ``eco2`` (three bypassed buffers) with its extraction and final stage
     - 04:54
     - 26
   * - round ``eco2`` (five bypassed buffers) and its final stage
     - 05:26
     - 15.6
   * - fill stage, stopped in its critical-net step
     - 05:41
     - 18.2
   * - fill stage
     - 06:10
     - 32.7
   * - first sign-off, stopped in its DRC
     - 06:43
     - 22
   * - round ``eco2`` (five bypassed buffers, one clock move) and its final stage
     - 07:07
     - 17.6
   * - fill stage
     - 07:24
     - 29.9
   * - sign-off with density, and the project's checks
     - 07:54
     - 50

Repair
------

- ``cmc_apb``: a crossing whose request waits for the previous acknowledge to fall now stays
  outstanding through a time-out (the new ``launch`` flop). Before, a time-out with ``clk`` stopped in
  the two cycles after a completed access left nothing outstanding, and every later access started a
  handshake of its own and timed out again after 66 ``pclk`` edges, instead of ending with
  ``apb_pslverr`` at once. The request now rises once the acknowledge falls, when ``clk`` runs again.
- ``cmc_prg_unpack``: ``prg_in_tready`` is its registered part ANDed with ``CTRL[0]`` or the
  in-packet flag, like ``bin_in_tready``. Before, it was registered from ``CTRL[0]`` and followed a
  write one ``clk`` cycle after the acknowledge, so a write that cleared ``CTRL[0]`` could complete with
  ``clk`` stopped in that cycle and the next beat was still accepted.
- No other register of ``cmc_csr`` reaches a port later than its acknowledge. ``CTRL[1]`` gates
  ``bin_in_tready`` directly, the BM and P tables are read combinationally by the lanes and are refused
  while a read packet is in the path, and ``ERROR``, the counters and ``CLKRST`` drive no port.
- ``flow/cmc.sdc``: sign-off's shift mode leaves ``scan_en`` free, so its SE and clock-gate pins are
  timed against both clocks with 10 ns outside. Before, case analysis held it at 1 there, and no mode
  timed it. The flow also gives ``scan_en`` a ``pclk`` input delay, so that hold repair covers the
  ``pclk`` chain.

The bench run ``clk_stop`` tests both faults from the ports. It stops ``clk`` at three points right
after a completed access, with gaps of 0 to 3 ``pclk`` cycles before the timed-out and the refused
access (12 trials), and it stops ``clk`` after each of ``clk`` edges 5 to 12 of a write that clears
``CTRL[0]`` or ``CTRL[1]``, with the first beat of a packet offered on that edge. On the RTL of release
1.2 (``20977c7``) with this bench the run fails and every other run passes::

    FAIL  bench        15 of 16 items passed, 30 s
    BENCH FAIL timeout trial 0 (clk stopped at pready, gaps 1 and 0): read behind a timed-out request: pslverr 1 after 66 pclk edges (at 3277.300 ns)
    BENCH FAIL program path, clk stopped after edge 8 of the CTRL write: tready is 1 when the write completes (at 46138.300 ns)
    BENCH FAIL program path, clk stopped after edge 8 of the CTRL write: first beat accepted 1 clk edges after the restart (at 46142.220 ns)
    BENCH FAIL 10 checks failed

Seven of the 12 time-out trials fail there, and the read path passes, as it should. With the repair
all 16 bench items pass.

Clock skew
----------

The repaired netlist gave the tree builder a different tree, and the ``clk`` skew at slow, which the
specification bounds to 0.6 ns, came out over it. The latest registers are the class-map driver and
capture registers of pairs 0 and 1, about 200 of them behind the four clock gates of those pairs. The
leaf ``clkbuf_leaf_33_clk`` near pair 1 drives pair 0's two gates 430 um to the north, which see a slow
edge, and pair 1's two gates through ``delaybuf_91_clk``. Below each gate a balanced tree of five buffer
levels takes about 0.69 ns. Arrivals are the latest rising edge at each of the 11,143 register clock
pins, on sign-off's extraction of each database at slow:

.. list-table::
   :header-rows: 1

   * - Database
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Latest group
   * - final, before the ECO
     - 2.940
     - 3.549
     - 0.609
     - pair 1 driver, pair 0 capture
   * - after the first ECO round
     - 2.945
     - 3.583
     - 0.638
     - pair 0 capture and driver
   * - trial last round: ``delaybuf_91_clk`` and the eastern repeater under each pair 0 gate taken out
     - 2.944
     - 3.606
     - 0.662
     - pair 0 capture and driver, western halves
   * - last round: ``delaybuf_91_clk`` and both repeaters under each pair 0 gate taken out
     - 2.945
     - 3.516
     - 0.571
     - pair 0 capture, BM table entries, input corner turn
   * - final: the same, and ``u_ct_in.port_in_packet`` moved to a leaf (Clock pin slew)
     - 2.942
     - 3.561
     - 0.619
     - pair 2 driver enables, on the far leaf of a long net

The first, third, fourth and fifth rows are ``make check-final`` on those databases. The second comes from an
OpenSTA session with the same arrival measure, and so does the trace of the latest registers'
clock paths. The first round moved pair 0 later by about 35 ps. In the trial, bypassing
``delaybuf_91_clk`` took 161 ps off pair 1's gates, but the rerouted leaf net made pair 0's gates 26 ps
later, and the western halves under them, which kept their repeaters, then set the latest arrival. The
eastern halves gained 70 ps. The last round takes out the repeaters of both halves under both pair 0
gates as well. At fast the skew was 0.319 ns there and is 0.362 ns on the final database (bound 0.45
ns). On the last round's database, with the
flow's constraints, the paths from the moved registers kept at least 0.116 ns of hold at fast, the least
of them into the inputs of SRAMs 2 and 3.

Clock pin slew
--------------

The first sign-off run on this build (06:43 to 07:05) passed every check that had ended but one::

    PASS  slack        42 of 42 items passed, 249 s
    FAIL  clocks       14 of 16 items passed, 484 s
            fail slew/func/typ_1p20V_25C: 183.8 ps (at most 150), u_ct_in.port_in_packet$_DFFE_PN0P_/CLK; 1 of 11194 pins over
            fail slew/shift/typ_1p20V_25C: 183.8 ps (at most 150), u_ct_in.port_in_packet$_DFFE_PN0P_/CLK; 1 of 11194 pins over
    PASS  gatesim      24 of 24 items passed, 666 s

The tree builder hung ``u_ct_in.port_in_packet`` straight on ``clknet_5_23_0_clk_regs``, an upper-level
net whose buffer at (2126, 457) also drives two leaves 1,150 um to the north, and the register's clock
pin sees that net's slow edge. The last ECO round now moves named registers to a nearby leaf of the same
tree (``CMC_ECO_CLOCK_MOVE`` in flow/eco.tcl), and this one goes to ``clknet_leaf_148_clk_regs``, 130 um
away with three sinks, whose buffer is itself a sink of the long net. The run was stopped during its DRC, LVS and drop analysis, so those and the project's checks ran only
on the repaired build.

The move mended the slew: the repaired build passes ``clocks`` (16 of 16), and the register's clock
reaches it at 3.226 ns at slow with a 49 ps edge. But with one sink fewer the long net was routed again,
and its far leaf ``clkbuf_leaf_101_clk_regs`` now reaches ``u_classmap.gen_pair[2].driver_menable[0]``
and ``[1]`` at 3.561 ns, later than every register of the five-buffer trial (3.516 ns at most). The clk
skew at slow is therefore 0.619 ns, 19 ps over the specification's bound, and ``make check-final`` fails
on it (below). Moving one register to a leaf does not mend a long upper-level net. The net wants a
driver of its own for the two far leaves, placed between them and ``clkbuf_5_23_0_clk_regs``, which
the ECO cannot yet do; that is the next change, and it needs another last round, fill stage and
sign-off, which did not fit in this session.

That first run read setup +0.157 ns at slow (``u_classmap.central[11]``) and hold +0.046 ns at fast in
both modes, and in shift mode ``scan_en`` was timed at all 11,438 scan-enable pins of the flops and clock
gates, with at least 13.53 ns of setup at slow and 0.574 ns of hold at fast.

Sign-off
--------

``make signoff-checks SIGNOFF_ARGS="--record"`` ran sign-off at eight jobs from 07:54 to 08:36 UTC and
the project's checks after it, to 08:45::

    PASS  slack        42 of 42 items passed, 221 s
    PASS  clocks       16 of 16 items passed, 481 s
    PASS  ir           2 of 2 items passed, 1044 s
    PASS  lvs          10 of 10 items passed, 1399 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  rtl          6 of 6 items passed, 1491 s
    PASS  routing      6 of 6 items passed, 1572 s
    FAIL  drc          3 of 5 items passed, 2489 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 800.00) in cmc
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF FAIL cmc (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but drc. TopMetal2's density is the 'tool:' row of signoff/pending, tried again with
sign-off 1.6d and still failing. Metal2 in the window from (800, 400) to (1600, 1200) covers 159,526 um2
of 640,000, 24.926% against 25%, 474 um2 short. The centre of the block carries most of the nets of
paths within 0.8 ns of failing (795 of them in this build), and the fill stage removed 33,161 shapes
along them, so the window falls just under. Releases 1.1 and 1.2 passed every window. The fix is for the
fill stage, for example a smaller clearance on Metal2 where a window would fall short, and it needs a
new fill, a fill bound and a sign-off run, which did not fit in this session. The main rules found no
marker, and LVS passed with the fill and the decap cells.

The main figures::

    setup/func/slow_1p08V_125C 0.1290 ns, u_classmap.central[11]$_SDFF_PP0_/D
    hold/func/fast_1p32V_m40C 0.033128 ns, u_enc_emit.upper_data[16]$_DFFE_PP_/SCD
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_pair[0].capture_data[22]$_DFF_P_/Q 271.9 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_sram[2].u_sram.u_macro/A_ADDR[6] 0.4376 ns (at most 0.5952)
    port_skew/func/slow_1p08V_125C/clk 0.28008 ns (at most 0.5); port_skew/shift/slow_1p08V_125C/clk 0.33996 ns (at most 1.2)
    slew/func/typ_1p20V_25C 116.13 ps (at most 150), u_prg_unpack.in_last$_DFFE_PP_/CLK
    drop/VSS 0.12117 % (at most 3), 1.45 mV; drop/VDD 0.15242 %, 1.83 mV
    power 81.70 mW on the workload (typical corner), leakage 0.159 mW

In shift mode ``scan_en`` is timed at 11,438 scan-enable pins (11,194 flops and 244 clock gates) in
both modes' reports, with at least 13.53 ns of setup at slow and 0.572 ns of hold at fast, and none in
func mode, where it is held at 0. With ``scan_en`` free, sign-off's timed endpoints rose from 51,204 to
62,648 and the endpoints under an exception from 1,139 to 12,578, that is by the 11,438 scan-enable
pins and one more. Each of them also receives ``scan_en``'s delay against the other clock, whose hold
check the SDC cuts between ``clk`` and ``pclk``. ``--record`` rewrote
runs/signoff.csv with these figures.

The density deck read::

    Activ      Density % = 38.94%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 27.13%  [Min = 15.00%]
    Metal1     Density % = 41.29%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.71%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.33%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 41.97%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 38.88%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 34.99%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Project checks
--------------

The project's checks ran on the final database after sign-off, each with its failing demonstration::

    FOURSTATE PASS no unknown output after both resets
    check_floorplan: clean
    PASS 16 chains of 51 to 743 flops
    PASS utilization 50.44% (at most 60%): standard cells 1353775 um2 and SRAMs 1200819 um2 over a core of 5065050 um2
    PASS pass-through: 0 faults in 128 bits (same x within 0.48 um, north and south, bit 0 at the west end)
    PASS hold buffers 0.66% of standard-cell area (under 8%): 544 cells, 8876 of 1353775 um2
    PASS TopMetal2: 0 uses in the block (none: the layer is the chip's)
    FAIL clk skew at slow 0.619 ns (at most 0.6), 11143 registers from 2.942 to 3.561 ns
    PASS clk skew at fast 0.362 ns (at most 0.45), 11143 registers from 1.295 to 1.657 ns
    PASS current density: 2997403 segments in 2 files, worst ratio 0.453

``make check-final`` failed on the skew at slow (Clock pin slew). Each failing copy failed as intended.

Views and fill bound
--------------------

``make handoff`` ran from 08:39 to 08:46 beside the last project checks, and its view check passed 53
items over 8,616 values, with 0.00 ps of optimism in every item of both views at both corners; the broken
copies failed 7 of 53, as intended. ``make fill-bound`` ran at the same time, with all 841,231 fill
shapes tied to ``VSS``::

    setup +0.048863 ns at slow, hold +0.045945 ns at fast, power 82.635 mW
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_pair[0].capture_data[22]$_DFF_P_/Q 283.2 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_sram[4].u_sram.u_macro/A_ADDR[5] 0.4517 ns (at most 0.5952)

With the fill tied, setup at slow loses 80 ps against sign-off's +0.129 ns, against 77 ps in decap_1.

Not checked
-----------

- The Metal2 density window and the clock skew at slow fail, as above; both need another build.
- The kit's extra DRC rules did not run on this GDS. A run beside the sign-off checks, with the higher
  OOM score, was stopped by us at 07:03 when memory in use reached 47.4 GB of 48, to protect the sign-off
  run, and a run alone (about 2 h 20 min) did not fit.
- No release run (``signoff run --release``) was made, since drc fails.
- The drop with the block fed from a TopMetal2 grid (runs/feed_1.rst) was not analysed again.
- The build was stopped three times and went on by hand from its saved stages, as above.
