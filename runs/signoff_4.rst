Sign-off of the final database
==============================

This run is signoff_3's database after ``make eco-final`` renamed the two nets named like scan ports. The
geometry is that of the third ECO try. ``make signoff-checks`` ran at 8 jobs.

Sign-off
--------

28 checks passed and one failed::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  antenna      1 of 1 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  electrical   11 of 19 items passed
        fail slew/func/slow_1p08V_125C: 79 pins over; worst ANTENNA_494/A 3.234 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst wire32913/X 491.3 fF (at most 300), fanout32938/X 400.1 fF (at most 300)
    SIGNOFF FAIL cmc (not signed off): 28 passed; failed: electrical

The pending list was written after this run had started, so its verdict reads FAIL, not OPEN.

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
     - +0.152
     - +0.107
     - +0.048
   * - setup, shift (ns)
     - +22.846
     - +25.585
     - +27.134
   * - hold, shift (ns)
     - +0.152
     - +0.107
     - +0.048

Other figures: 69,462 placed cells, 1,367,130 um2 of standard cells, 50.7% utilization, 3,986,890 um of
signal wire and 454,853 vias, 82.1 mW over the workload, 0.141% static drop (1.69 mV).

Worst paths
-----------

Setup at slow, the lane add-compare-select step::

    Startpoint: u_csr.gen_trans_entry[12].entry_value[2]$_DFF_PN0_
    Endpoint: gen_lane[1].u_lane.path_metric[9]$_DFF_P_
                                           11.1018   data arrival time
                                 -0.3274   11.2581   library setup time
                                            0.1563   slack (MET)

Setup at fast, from the page-buffer handshake::

    Startpoint: lvl_out_tready (input port clocked by clk)
    Endpoint: u_enc_emit.lvl_out_tdata[14]$_DFFE_PN0P_
                                            2.8076   slack (MET)

Hold at slow and at fast::

    Startpoint: u_enc_trellis.last_top[0]$_DFFE_PP_
    Endpoint: u_classmap.write_data[13]$_DFFE_PP_
                                            0.1520   slack (MET)

    Startpoint: gen_lane[2].u_lane.gen_bank[0].decision_entry[0][174]$_DFF_P_
    Endpoint: u_prg_unpack.filling$_DFFE_PN0P_
                                            0.0478   slack (MET)

The open miss
-------------

All slew and capacitance misses sit on two nets of the class-map write data. ``wire32913``, a ``buf_1``
that the ECO's repair_design added on a net it could only estimate, drives a net of 1,050 by 480 um with
8 antenna diodes (491 fF at slow). ``fanout32938``, also a ``buf_1``, drives 792 by 510 um. A second
ECO round on this run's extracted parasitics sized them up (runs/eco_1.rst, run signoff_5).

Project checks
--------------

Four-state, floorplan, final database (utilization 50.70%, pass-through 0 faults, hold buffers 0.95%,
clk skew 0.560 ns slow and 0.278 ns fast, mean insertion 3.536 and 1.568 ns) and current density (worst
ratio 0.315) passed, each with its failing demonstration. The scan-shift simulation passed on the final
netlist (16 chains). Its failing demonstration did not run as written, because the ECO's port buffers
take the scan inputs, so the swap found no ``SCD`` pin on a port net. The swap now also covers the
buffers' inputs.
