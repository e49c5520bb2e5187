Decap cells for the Activ density
=================================

Release 1.1 (run signoff_11) failed the kit's global Activ minimum: Activ covered 30.16% of the die
against 35% (AFil.g). Activ fill in the top cell may not overlap a cell, and rows and SRAMs leave only
1.6% of the die outside every cell. The rows held 2.39 mm2 of sg13g2_fill_1 and sg13g2_fill_2, and the
kit's cells carry this share of their outline in Activ (their layouts in the platform's GDS, merged):

=================  =======  =======  =======
Cell               Activ    GatPoly  Metal1
=================  =======  =======  =======
sg13g2_fill_1      23.6%    13.4%    23.3%
sg13g2_fill_2      29.5%    23.5%    23.3%
sg13g2_fill_4      34.3%    31.8%    23.3%
sg13g2_fill_8      36.7%    36.0%    23.3%
sg13g2_decap_4     48.7%    35.4%    59.0%
sg13g2_decap_8     50.1%    40.0%    57.1%
=================  =======  =======  =======

Larger fill cells alone would have added about 3 points, so the rows take decap cells. The flow had left
them out because, placed after detailed routing and abutting the cells, they broke M1.b.

Two tries, on the database of the last ECO round of signoff_11
--------------------------------------------------------------

Both tries ran the fill stage (``make fill``) in a checkout of their own whose ``build/cmc`` held a copy of
signoff_11's build up to the second ECO round, so that only the fill stage differed.

1. Decap cells in every run of fill cells, abutting the cells (commit ``6970f47``): filler_placement with
   sg13g2_decap_8 and sg13g2_decap_4 ahead of the fill cells placed 186,457 decap cells. 23,709 nets had a
   Metal1 wire or a Via1 cut within 0.3 um of one, lost their wires and went back to the router. Its first
   pass took 24 minutes and ended with 16,599 violations, against 15,569 in the first pass of the full
   detailed route of signoff_11, and its second pass was at 12,247 after half its work, where the full
   route had fallen to 2,608. We stopped it there.
2. Decap cells one site clear of the cells (commit ``7400445``, flow/decap.tcl): the step takes each run
   of fill cells, keeps one site at either end, fills the inside with sg13g2_decap_8 and then
   sg13g2_decap_4, and leaves the rest to fill cells. A trial of the placement alone on the same database
   counted the nets to route again and the rows' Activ for a margin of one and of two sites:

   =======  ============  ================  ==============
   Margin   Decap cells   Nets to reroute   Rows' Activ
   =======  ============  ================  ==============
   none     186,457       23,709            not counted
   1 site   177,051       0                 1.152 mm2
   2 sites  169,540       0                 1.137 mm2
   =======  ============  ================  ==============

   With fill cells alone the rows' Activ was 0.704 mm2. Signal routing starts on Metal2, so Metal1 wires
   are only the pins' access, and one site kept all of them out of reach. This run, decap_1, took one site.

Run decap_1
-----------

``make fill`` ran from 09:46 to 10:38 UTC at the flow's six threads, beside other runs: sign-off's
extraction (6 min), the decap step and a detailed route over the whole block (28 min, pin access
included; 0 violations, no antenna violation), the metal fill, and the final stage with the GDS. The
rows hold 166,278 sg13g2_decap_8 and 10,773 sg13g2_decap_4 (2.19 mm2), and 44,895 sg13g2_fill_1 and
33,895 sg13g2_fill_2 (0.20 mm2). The metal fill found the same 830 critical nets as signoff_11 and wrote
the same shapes on Metal2 to TopMetal1. Metal1 took 13,837 fill shapes against 130,344, since the decap
cells' Metal1 covers most of the rows.

runs/decap.png (``make decap-image``) shows Activ in green and GatPoly in red in the same 60 x 40 um window
as runs/fill.png: the decap cells are the wide poly plates between the logic cells.

.. image:: decap.png
   :width: 450

Sign-off
--------

``make signoff-checks SIGNOFF_ARGS="--record -j 4"`` ran sign-off on this build from 10:38 to 12:40 UTC
at four jobs, beside the other runs, and renewed runs/signoff.csv::

    PASS  placement    3 of 3 items passed, 280 s
    PASS  lvs          10 of 10 items passed, 2952 s
    PASS  ir           2 of 2 items passed, 4086 s
    PASS  electrical   19 of 19 items passed, 4216 s
    PASS  slack        42 of 42 items passed, 4220 s
    OPEN  drc          3 of 4 items passed, 6560 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1383.36, 922.24) in cmc [open: tool: ...]
    SIGNOFF OPEN cmc (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The main rules found no marker, M1.b among them, and LVS passed with the decap cells. The record check
is not applicable in a run that writes the record, so 28 checks passed against signoff_11's 29. The main
figures::

    setup/func/slow_1p08V_125C 0.2819 ns, u_enc_score.score_first_top$_DFF_P_/Q to u_enc_trellis.metric_next[2][9]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C 0.027365 ns
    capacitance/func/slow_1p08V_125C worst u_classmap.gen_pair[1].capture_data[33]$_DFF_P_/Q 270.9 fF (at most 300)
    slew/func/slow_1p08V_125C worst u_classmap.gen_sram[2].u_sram.u_macro/A_ADDR[5] 0.3859 ns (at most 0.5952)
    total 81.97 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VSS 0.11825 % (at most 3), 1.42 mV
    drop/VDD 0.104 % (at most 3), 1.25 mV

Timing and the electrical limits equal signoff_11's, since no net was routed again. Power rose by
0.14 mW, the decap cells' leakage (0.159 mW against 0.023 mW). The static drop fell from 0.135% to
0.118% on ``VSS`` and from 0.110% to 0.104% on ``VDD``; we did not trace why. In runs/signoff.csv only
power_mw moved (81.8298 to 81.9656 mW).

The project's checks ran after it. ``make check-final`` passed, with its new item ``PASS TopMetal2: 0
uses in the block``, and its failing copy, which now also carries one TopMetal2 fill shape, failed on
every planted fault, ``FAIL TopMetal2: 1 uses in the block`` among them. The four-state check and its
failing copy passed.
``check-floorplan``, ``scan-shift`` and their failing demonstrations failed at first, because this
build's folder lacked the base flow's placement database and scan-chain report, which the checkout had
not copied from signoff_11. With those two files copied from signoff_11's build, the four checks were
run again at 12:49 and all passed: ``check_floorplan: clean``, its failing copy failed as intended, ``PASS
16 chains of 50 to 743 flops``, and the swapped copy gave ``FAIL 2 of 16 chains``. Both files are
inputs that the fill stage does not touch.

``make check-current`` passed with a worst ratio of 0.396, a Metal1 pin segment on ``VSS`` (0.099 mA
against 0.25 mA), against 0.267 in signoff_10; we did not trace which cell that pin belongs to. Its
failing copy failed as intended (ratio 22.886).

Density
-------

Sign-off's density deck on the GDS of decap_1 (the same figures in this run and in the extra-rule run
drc_extra_3)::

    Activ      Density % = 38.95%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 27.06%  [Min = 15.00%]
    Metal1     Density % = 41.27%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.81%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.43%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 43.17%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 39.20%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 35.54%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Activ rose by 8.79 points, as the placement trial had counted (8.8). Metal1 fell from 46.38 to 41.27%,
because the decap cells' Metal1 took the place of most Metal1 fill. Metal2 to TopMetal1 are unchanged.
TopMetal2 stays empty: it is the chip's layer, and its row in signoff/pending now starts with 'tool:'
(the density deck holds a block to a whole die's rule on a layer that the requirements give to the chip),
with ``make check-final`` failing on any TopMetal2 shape in the block as the stand-in.

Fill bound
----------

``make fill-bound`` tied all 855,616 fill shapes of decap_1 to ``VSS`` and ran sign-off's extraction,
timing, electrical and power checks on that copy (12:53 to 13:05 UTC), with every check passing:

================================  =================  =================
With every fill shape on VSS      release 1.1        decap_1
================================  =================  =================
setup at slow                     +0.197 ns          +0.205 ns
hold at fast                      +0.024 ns          +0.024 ns
worst capacitance at slow         274.9 fF           274.7 fF
worst slew at slow                0.401 ns           0.398 ns
power (typical)                   82.93 mW           82.94 mW
================================  =================  =================

The worst setup path is the same (``u_ct_in.current_bank`` to ``u_ct_in.lane_bin[5]``) and gains 8 ps;
the only change in the fill is 116,507 fewer Metal1 shapes.

Hand-off views
--------------

``make handoff`` ran on the decap_1 build (13:05 to 13:18 UTC) and its view check passed: ``PASS views: 0
of 53 items failed, 8616 timing values compared``, with the min and max views at most 0.00 ps optimistic
and 0.01 ps pessimistic against the block's derated timing at both corners, as in release 1.1. The
broken copies failed as intended (``FAIL views: 7 of 53 items failed``). The decap cells have no signal
pin, so the netlist leaves them out, as it leaves out fill cells.
