Sign-off from a clean checkout
==============================

This run is one ``make signoff`` on a fresh clone of commit ``c990ad1`` with an empty ``build/``, at the
flow's pinned thread counts. It took 2 h 16 min, from 03:54 to 06:11 UTC, and ended with exit status 0.
It is the first whole build of the block by the committed make targets alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, floorplan
     - 1.5
   * - global placement, resizing, detailed placement
     - 7.6
   * - clock tree
     - 3.4
   * - global route
     - 8.3
   * - detailed route, antenna repair, fill
     - 28.1
   * - final report and GDS
     - 6.0
   * - ECO round ``eco`` with its extraction and final stage
     - 31
   * - ECO round ``eco2`` with its extraction and final stage
     - 17
   * - sign-off and the project's checks
     - 32

The first ECO round sized 30 drivers on the extraction of make final, then inserted 71 buffers in 91 nets
and 155 hold buffers, and routed 1,354 nets again. The second round moved four buffers from buf_1 to buf_2
(among them ``place25897`` and ``fanout32936``) and routed 7 nets again.

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    SIGNOFF PASS cmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood in a folder without the locked limits beside it, so this run compared nothing with the
lock. The limits file is the same as in signoff_6, whose lock check passed, and CI compares it on every
landing. The kit's extra DRC rules were off, as at a release of this size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup, func (ns)
     - +0.156
     - +2.098
     - +2.808
   * - hold, func (ns)
     - +0.153
     - +0.104
     - +0.048
   * - setup, shift (ns)
     - +22.847
     - +25.585
     - +27.135
   * - hold, shift (ns)
     - +0.153
     - +0.104
     - +0.048

Other figures: 69,421 placed cells, 1,366,915 um2 of standard cells, 50.70% utilization, 3,986,801 um of
signal wire and 454,726 vias, 82.06 mW over the workload, 0.141% static drop (1.69 mV), worst
capacitance 297.7 fF at ``place25876/X`` (limit 300 fF), worst slew 0.439 ns at an SRAM address pin (limit
0.595 ns). Coverage was 98.6% of lines and 98.8% of branches, and 29 of 30 mutants were caught (the two
survivors of runs/bench_1.rst).

Worst paths
-----------

Setup at slow, the lane add-compare-select step::

    Startpoint: u_csr.gen_trans_entry[12].entry_value[2]$_DFF_PN0_
    Endpoint: gen_lane[1].u_lane.path_metric[9]$_DFF_P_
                                            0.1563   slack (MET)

Setup at fast, from the page-buffer handshake::

    Startpoint: lvl_out_tready (input port clocked by clk)
    Endpoint: u_enc_emit.lvl_out_tdata[14]$_DFFE_PN0P_
                                            2.8075   slack (MET)

Hold at slow and at fast::

    Startpoint: u_enc_trellis.last_top[0]$_DFFE_PP_
    Endpoint: u_classmap.write_data[13]$_DFFE_PP_
                                            0.1525   slack (MET)

    Startpoint: gen_lane[2].u_lane.gen_bank[0].decision_entry[0][174]$_DFF_P_
    Endpoint: u_prg_unpack.filling$_DFFE_PN0P_
                                            0.0479   slack (MET)

Project checks
--------------

Every project check passed, and each failing demonstration failed as it should::

    FOURSTATE PASS no unknown output after both resets
    PASS 16 chains of 50 to 743 flops
    PASS utilization 50.70% (at most 60%): standard cells 1366915 um2 and SRAMs 1200819 um2 over a core of 5065050 um2
    PASS pass-through: 0 faults in 128 bits (same x within 0.48 um, north and south, bit 0 at the west end)
    PASS hold buffers 0.95% of standard-cell area (under 8%): 795 cells, 12982 of 1366915 um2
    PASS clk skew at slow 0.561 ns (at most 0.6), 11143 registers from 3.311 to 3.873 ns
    PASS clk skew at fast 0.279 ns (at most 0.45), 11143 registers from 1.468 to 1.747 ns
    PASS current density: 1031838 segments in 2 files, worst ratio 0.315

The routed block of this run is runs/routed.png.
