First placement of the full RTL
===============================

This run takes the complete RTL (LANES = 4) from synthesis through global placement with ``make place`` from a
clean build folder, at 8 threads. It fixed the outline (see the floorplan note) and is the reference for the
CI target.

Netlist
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - After global placement
   * - cells
     - 98,067 (45,355 without ABC's 52,712 buffers)
     - 61,673 standard cells and 8 SRAMs
   * - flip-flops
     - 11,190 sg13g2_dfrbpq_1
     - 11,190 sg13g2_sdfrbpq_1
   * - clock gates
     - 244 sg13g2_slgcp_1
     - 244
   * - standard-cell area
     - 1,349,272 um2 (884,072 without buffers)
     - 1,166,930 um2
   * - utilization
     - n/a
     - 45.9% at the floorplan, 46.7% after placement

ABC_AREA = 1 and REMOVE_ABC_BUFFERS = 1 were set from the start and not compared with the other settings. The
placer's timing-driven resizing added 38,834 um2 (3.5%), and the port buffers the rest. The plan counted 32,000
cells, and the netlist has 45,355 without buffers.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis (Yosys with slang, ABC)
     - 0 min 45 s
   * - floorplan, scan replacement, tie repair, rows and fences, grid
     - 1 min 3 s
   * - global placement with timing, scan stitching
     - 3 min 41 s
   * - placement checks
     - about 20 s
   * - ``make place`` in all
     - 5 min 52 s
   * - ``make check-floorplan``
     - 5 s
   * - ``make early``
     - 42 s

Timing after global placement
-----------------------------

Timing is read with ``make place-timing`` at the slow corner with placement parasitics, ideal clocks, scan flops
and clock gates in place, 5% derates and 0.25 ns of setup uncertainty. Setup slack is +0.101 ns and TNS is 0,
against the target of -0.43 ns. Hold with ideal clocks is -0.521 ns, all of it at the SRAM inputs, where the
macro clocks are to be taken early from the tree.

.. list-table::
   :header-rows: 1

   * - Unit of the endpoint
     - Worst setup slack (ns)
     - Path
   * - gen_lane[1]
     - +0.101
     - u_ct_in.acs_first to path_metric[9]
   * - gen_lane[2]
     - +0.219
     - u_ct_in.acs_first to path_metric[39]
   * - gen_lane[3]
     - +0.355
     - u_ct_in.acs_first to path_metric[19]
   * - u_ct_in
     - +0.521
     - step[0] to lane_bin[5]
   * - gen_lane[0]
     - +0.546
     - u_ct_in.acs_first to path_metric[19]
   * - u_enc_trellis
     - +0.799
     - u_enc_score.score_first_erased to metric_next[1][8]
   * - u_classmap
     - +0.820
     - fetch_sram[2] to central[4]
   * - u_csr
     - +0.862
     - access_address[1] to response_rdata[1]

Every other unit has more than 1 ns of slack. The lane paths are the add-compare-select step, which starts
from the single register u_ct_in.acs_first. That register drives all four lanes through a buffer tree of seven
levels, which takes 1.35 ns before the step's own logic begins::

    0.603    0.603 v u_ct_in.acs_first$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.153    0.756 ^ _086350_/Y (sg13g2_inv_16)
    0.309    1.065 ^ place28429/X (sg13g2_buf_2)
    0.524    1.589 ^ place28428/X (sg13g2_buf_1)
    ...
    0.145    7.806 ^ gen_lane[1].u_lane.path_metric[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.353    7.907   library setup time

A copy of that register in each lane, kept apart from synthesis's register merging, would give the step about
1 ns back.

Checks
------

On its first run the placement check failed on 11,202 unconnected supply pins, those of the placer's buffers::

    CHECK FAIL supply pin place28407/VDD is unconnected
    ...
    CHECK FAIL 11192 more unconnected supply pins

A global_connect after scan stitching fixed that. ``make place`` now ends with the placement check, which read the SDC without a warning and found check_setup
clean, the macros legal, both supply nets whole and every supply pin connected. ``make check-floorplan``
passed, with 16 chains (15 of 742 or 743 clk flops, one of 50 pclk flops) and no chain ending on a
synchronizer's first stage. ``make early`` gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passed (51,182 timed endpoints, 8 exceptions).

``make check-floorplan-fails`` runs the floorplan check with MAX_ROUTING_LAYER = TopMetal1 and a pin channel
of 40 um on the command line, and passes only if the check fails on both::

    FAIL signals are routed on Metal2 to TopMetal1, not Metal2 to Metal5
    FAIL pin channel above u_classmap.gen_sram\[1\].u_sram.u_macro is 80.0 um, not about 40.0

Not checked
-----------

Nothing was routed, so the congestion figure is the placer's estimate (weighted congestion 1.066, which it
could not bring to 1). Shift-mode paths are not repaired by the flow, which times the func mode only. The
static drop has not been computed.
