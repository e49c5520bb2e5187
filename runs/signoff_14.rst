Release 1.3
===========

Release 1.3 is the build of run signoff_13 with its last ECO round, fill stage and sign-off run again at
the flow of commit ``2ad75cf``, which mends the two misses of that run: one Metal2 density window and the
clock skew at slow. The RTL, synthesis and every stage up to the first ECO round are those of signoff_13
(``make signoff`` on a clean clone of ``90cfaf2``, runs/signoff_13.rst). Between ``964db97``, the flow of
signoff_13, and ``2ad75cf`` only flow/eco.tcl (the clock-move step), flow/config.mk
(``CMC_ECO_CLOCK_MOVE`` and comments) and flow/fill.tcl (Metal2 fill spacing) changed, and they are read
only by the last ECO round and the fill stage, so ``make signoff`` at ``2ad75cf`` runs the same steps on
the same inputs. The stages ran from the saved build on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Minutes
   * - round ``eco2`` (five bypassed buffers, one register and two leaf buffers moved) and its final stage
       (``make eco-round ECO_VARIANT=eco2``, ``make eco-install ECO_VARIANT=eco2``)
     - 09:29
     - 12.2
   * - fill stage (``make fill``)
     - 09:41
     - 23.3
   * - sign-off with density, and the project's checks (``make signoff-checks SIGNOFF_ARGS="--record"``)
     - 10:05
     - 35.4
   * - fill bound and views (``make fill-bound``, ``make handoff``), side by side
     - 10:44
     - 4.5

Clock skew
----------

In signoff_13 the buffer ``clkbuf_5_23_0_clk_regs`` at (2126, 457) drove three nearby leaves and two
leaves 700 and 1,150 um to the north, ``clkbuf_leaf_102_clk_regs`` at (2356, 1130) and
``clkbuf_leaf_101_clk_regs`` at (2350, 1603). Those two clock only the SRAM enable registers of
class-map pairs 3 and 2, next to the SRAM pins on the east edge. Their inputs saw the end of the long
net (3.190 and 3.265 ns at slow), and the registers arrived at 3.454 and 3.561 ns, the latest of the
tree. The clock-move step of flow/eco.tcl now also moves a tree buffer's input, and the last round moves
both leaf buffers to ``clknet_4_11_1_clk_regs``, the net one level above, which drives
``clkbuf_5_23_0_clk_regs`` from (2153, 442). The long wire now hangs on that net, and its other two
sinks arrive 60 ps later (2.86 ns), but those leaves lose one buffer stage. Arrivals at slow on
sign-off's extraction of each database:

.. list-table::
   :header-rows: 1

   * - Register group
     - signoff_13 (ns)
     - this run (ns)
   * - pair 2 SRAM enables, ``clkbuf_leaf_101_clk_regs``
     - 3.561
     - 3.461
   * - pair 3 SRAM enables, ``clkbuf_leaf_102_clk_regs``
     - 3.454
     - 3.355
   * - the three near leaves of ``clknet_5_23_0_clk_regs``
     - 3.211 to 3.226
     - 3.215 to 3.226
   * - all 11,143 registers (``make check-final``)
     - 2.942 to 3.561
     - 2.942 to 3.516

The first two rows and the third come from an OpenSTA session with sign-off's extraction, the last from
``make check-final``. The latest registers are now those of the five-buffer bypass of signoff_13 (pair
0 capture, BM table entries, input corner turn, 3.516 ns). The skew is 0.574 ns at slow (bound 0.6) and
0.329 ns at fast (bound 0.45), against 0.619 and 0.362 ns in signoff_13. The moved registers launch
earlier, and their paths kept their hold: sign-off's worst hold is unchanged.

Metal2 density
--------------

In signoff_13, Metal2 in the 800 um window from (800, 400) to (1600, 1200) covered 24.926%: 10.178% of
wires and 14.748% of fill, after the fill stage took fill away from the critical nets in the centre of
the block. Metal2 fill now goes 0.42 um apart, the kit's minimum (M2Fil.b), in place of 0.6 um. Its
spacing to other metal and the 2 um clearance around the nets of paths within 0.8 ns of failing are
unchanged, so those nets see the same fill. The window now holds 26.993% (10.178% wires and 16.815% fill,
read with KLayout from the final GDS), and Metal2 covers 40.66% of the die against 37.71%. The fill
stage placed 312,235 Metal2 shapes and 890,054 in all, and removed 32,797 along 773 critical nets.

Sign-off
--------

Sign-off ran at eight jobs from 10:05 to about 10:33 UTC, and the project's checks after it, to 10:40::

    PASS  slack        42 of 42 items passed, 191 s
    PASS  clocks       16 of 16 items passed, 360 s
    PASS  ir           2 of 2 items passed, 910 s
    PASS  lvs          10 of 10 items passed, 1052 s
    PASS  mutants      2 of 2 items passed, 1392 s
    PASS  rtl          6 of 6 items passed, 1423 s
    PASS  routing      6 of 6 items passed, 1441 s
    OPEN  drc          3 of 4 items passed, 1633 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF OPEN cmc (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but TopMetal2's global density, the 'tool:' row of signoff/pending, tried again with
sign-off 1.6d. Every 800 um window of Metal1 to Metal5 passes. The main figures::

    setup/func/slow_1p08V_125C 0.12897 ns, u_classmap.fetch_sram[1]$_DFFE_PP_/Q to u_classmap.central[11]$_SDFF_PP0_/D
    hold/func/fast_1p32V_m40C 0.033114 ns, gen_lane[2].u_lane.gen_bank[0].decision_entry[2][59]$_DFF_P_/Q to u_enc_emit.upper_data[16]$_DFFE_PP_/SCD
    setup/shift/slow_1p08V_125C 13.532 ns, scan_en to u_ct_in.gen_bank[0].gen_row[3].u_gate.u_cell/SCE
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_pair[0].capture_data[22]$_DFF_P_/Q 271.9 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_sram[2].u_sram.u_macro/A_ADDR[6] 0.4376 ns (at most 0.5952)
    slew/func/typ_1p20V_25C 116.13 ps (at most 150), u_prg_unpack.in_last$_DFFE_PP_/CLK; 0 of 11194 pins over
    port_skew/func/slow_1p08V_125C/clk 0.27976 ns (at most 0.5); port_skew/shift/slow_1p08V_125C/clk 0.29668 ns (at most 1.2)
    drop/VSS 0.12117 % (at most 3), 1.45 mV; drop/VDD 0.15242 %, 1.83 mV
    power 81.70 mW on the workload (typical corner), leakage 0.159 mW

An OpenSTA session on sign-off's database, extraction and SDC in shift mode at fast found hold from
``scan_en`` at 11,438 endpoints, the least 0.572 ns at ``u_classmap.gen_pair[1].capture_data[6]``'s
SCE pin. ``--record`` rewrote runs/signoff.csv with these figures.

The density deck read::

    Activ      Density % = 38.94%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 27.13%  [Min = 15.00%]
    Metal1     Density % = 41.29%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 40.66%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.37%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 42.14%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 38.85%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 34.99%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Project checks
--------------

The project's checks ran on the final database after sign-off, each with its failing demonstration, and
every demonstration failed as intended::

    FOURSTATE PASS no unknown output after both resets
    check_floorplan: clean
    PASS 16 chains of 51 to 743 flops
    PASS utilization 50.44% (at most 60%): standard cells 1353775 um2 and SRAMs 1200819 um2 over a core of 5065050 um2
    PASS pass-through: 0 faults in 128 bits (same x within 0.48 um, north and south, bit 0 at the west end)
    PASS hold buffers 0.66% of standard-cell area (under 8%): 544 cells, 8876 of 1353775 um2
    PASS TopMetal2: 0 uses in the block (none: the layer is the chip's)
    PASS clk skew at slow 0.574 ns (at most 0.6), 11143 registers from 2.942 to 3.516 ns
    PASS clk insertion at slow 3.205 ns mean (at most 4.5)
    PASS clk skew at fast 0.329 ns (at most 0.45), 11143 registers from 1.295 to 1.624 ns
    PASS clk insertion at fast 1.412 ns mean (at most 2.5)
    PASS current density: 2997403 segments in 2 files, worst ratio 0.453

Views and fill bound
--------------------

``make handoff`` ran from 10:44 to 10:48, and its view check passed 53 items over 8,616 values, with
0.00 ps of optimism in every item of both views at both corners; the broken copies failed 7 of 53, as
intended. ``make fill-bound`` ran beside it, with all 890,054 fill shapes tied to ``VSS``::

    setup +0.060288 ns at slow, hold +0.045987 ns at fast, power 82.665 mW
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_pair[0].capture_data[22]$_DFF_P_/Q 283.2 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst u_classmap.gen_sram[4].u_sram.u_macro/A_ADDR[5] 0.4522 ns (at most 0.5952)

With the fill tied, setup at slow loses 69 ps against sign-off's +0.129 ns, on the same path as without
it, against 80 ps in signoff_13: the denser Metal2 fill stays off the critical nets.

Supply feed
-----------

The end-fed runs of runs/feed_1.rst were repeated on this database (``make feed-analysis FEED_PITCH=3675``
with ``FEED_OFFSET`` at each end of the straps), from 11:01 to 11:50 UTC beside the extra-rule DRC:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD row
     - VSS row
     - VDD drop (%)
     - VSS drop (%)
     - Current ratio
   * - feed_3675_at_3.56
     - south end
     - north end
     - 1.085
     - 1.820
     - 0.716
   * - feed_3675_at_1841.06
     - north end
     - south end
     - 2.003
     - 1.057
     - 0.679

The worst drop is 24 mV at ``clkbuf_3_6__f_gen_lane[0].u_lane.gen_bank[0].decision_clk`` near the south
edge, against 1.970% in signoff_10, so a chip grid that crosses every strap with each net once leaves 1.0%
of the 3% for its own drop. The worst current ratio lies on a cell's Metal1 supply pin in both runs
(0.1861 mA against 0.26 mA in the first), and TopMetal1 stays at 0.07 of its limit.

Bench after sign-off
--------------------

After this sign-off run the bench gained tests for survivors of the second mutant draw (runs/bench_2.rst),
with the RTL unchanged. With that bench, ``make bench`` at ``b876b57`` and ``signoff run --only gatesim,bench``
on this build's synthesised and final netlists passed::

    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 223 s
    PASS  gatesim      24 of 24 items passed, 150 s

The two survivors of sign-off's own draw are the lost-reset mutants of runs/bench_1.rst, as before.

Extra DRC rules
---------------

``signoff run signoff/cmc_extra.toml --only drc -j 4 --out build/signoff/extra14`` ran on this GDS from
10:48 to 11:54 UTC, beside the supply-feed runs and the bench work, with at most 26 GB of the machine's
memory in use::

    OPEN  drc          3 of 4 items passed, 3933 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]

The deck item reads "ran 862 KLayout rules, density". Each of the six extra tiles logged no DRC error, and
the main, wells and front-end tables ended. Only the TopMetal2 'tool:' row fails, as in the main run.

Release run
-----------

``signoff run signoff/cmc.toml --release -j 8 --out build/signoff/release14`` ran at ``a3aa83a`` from 12:06
to 12:39 UTC. A release admits no open item, so the TopMetal2 row fails it, and every other check passes,
the record among them::

    FAIL  drc          3 of 4 items passed, 1924 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cmc (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Not checked
-----------

- TopMetal2's density, the 'tool:' row; ``make check-final`` finds no TopMetal2 shape in the block.
- The build went on by hand from the saved stages of signoff_13, as above, and not from an empty
  ``build/``.
