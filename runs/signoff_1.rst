First routed block and whole sign-off run
=========================================

This run is the first one to reach a GDS. It rebuilt the block from synthesis with the flow SDC of cts_4's
fix (``scan_en`` free in the flow), through the tree (+0.139 ns setup, +0.030 ns hold after repair), a
global route without overflow (-0.078 ns, TNS -0.438 ns at slow, hold +0.031 ns), detailed routing at 8
threads, antenna repair after it, fill without decap and the final stage. Detailed routing took 9 min 35 s
to no violation. Antenna repair found 271 violations and inserted 398 diodes, then 3 more, each round
followed by another route to no violation. The whole ``make signoff-checks`` then ran at 8 jobs.

Sign-off
--------

27 checks passed, among them drc (the main rules, extra rules off), lvs, routing (no router violation),
antenna, grid, ir (0.147% drop, 1.76 mV), power (82.0 mW over the workload), placement, macros, clocks,
crossings, equiv, rtl and gatesim. Two checks failed::

    FAIL  electrical   4 of 19 items passed
        fail slew/func/slow_1p08V_125C: 64 pins over; worst place25954/A 3.36 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 33 pins over; worst place28550/X 513.1 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_ct_out.gen_bank[0].gen_slice[0].slice_clk/X 16 (at most 8)
    FAIL  slack        29 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.67472 ns, u_classmap.write_pending$_DFFE_PN0P_/Q to u_classmap.gen_pair[2].u_driver_gate.u_cell/GATE
        fail hold/func/slow_1p08V_125C: -0.018289 ns, u_enc_trellis.path[0][1]$_DFFE_PP_/Q to u_enc_trellis.path_position[2]$_DFFE_PN0P_/SCD
        fail hold/func/fast_1p32V_m40C: -0.011867 ns, u_classmap.gen_pair[3].driver_data[58]$_DFF_P_/Q to u_classmap.gen_sram[7].u_sram.u_macro/A_DIN[58]
        fail recovery/shift/slow_1p08V_125C: -7.4392 ns, rst_n to u_apb.u_clk_up_sync.stage_first$_DFF_PN0_/RESET_B

Diagnosis
---------

- The slew and capacitance misses are nets of 840 to 1,090 um from the class-map controller to the pair
  drivers in the towers, driven by ``o21ai_1`` and ``buf_1`` cells. Global-route parasitics read them light,
  and the antenna diodes were added after the last repair. The worst setup path runs through one of them
  (``_145319_``, 430 by 450 um) into a pair's clock gate.
- Four roots of gated branches in the output corner turn drive 16 sinks each. The tree builder does not
  hold a gated branch's root to the fanout limit.
- The hold misses are a few ps at shift paths into ``SCD`` and at an SRAM data input of pair 3.
- In shift mode the SDC kept the 8.5 ns bound between the clocks, but ``test_mode`` takes ``rst_n``, with
  its 10 ns outside, straight into pclk registers, so the bound could not hold.

Fixes that followed: the ECO stage (flow/eco.tcl) on this database, which splits the 16-sink clock buffers,
runs repair_design and repair_timing on sign-off's SPEF and routes the changed nets again; and the SDC
times setup between the clocks on their common tester edges in shift mode.

The project's checks on this database: four-state, floorplan and final-database checks passed, each with
its failing demonstration. The scan-shift simulation stopped on the tree's dummy loads (``clkload`` cells,
buffers with no output), and the current-density check could not read sign-off's CSV, which has no width or
cut column. Both scripts were mended after this run.
