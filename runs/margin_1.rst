Slew and capacitance margin
===========================

Run signoff_7 passed the electrical check with its worst pin at 297.7 fF against 300 fF (``place25876/X``),
so a small change of extraction would have failed the block. We read the loads of the pins nearest their
limits on three views of the same nets: the global route's estimate, the extraction of the routed database
before the ECO, and sign-off's extraction at the end. Only capacitance came near a limit. The worst slew
was 0.44 ns at an SRAM address pin, 74% of its 0.595 ns limit.

Pins of signoff_7 over 90% of their capacitance limit at the slow corner::

    place25876/X                          sg13g2_buf_1      297.7/300  0.992  2 sinks  hpwl 462 um
    place25873/X                          sg13g2_buf_1      282.9/300  0.943  2 sinks  hpwl 913 um
    u_passthru.north_stage[45]$_DFF_P_/Q  sg13g2_sdfrbpq_1  278.9/300  0.930  3 sinks  hpwl 1,247 um
    place25885/X                          sg13g2_buf_1      278.1/300  0.927  2 sinks  hpwl 456 um
    place28599/X                          sg13g2_buf_1      274.3/300  0.914  2 sinks  hpwl 472 um

Cause
-----

Two things worked together.

- The repair targets had no margin. repair_design at placement and at global route, and the ECO's own
  sizing, stopped at the limit itself. At global route ``net25875`` (driven by ``place25876``) read 278 fF
  on 1,570 um of routed guide that detours round SRAM 1, and it ended at 297.7 fF after routing and the
  ECO. The placement estimate of that net, a Steiner tree over 430 um, had seen a third of it.
- The platform's layer parasitics give Metal5 0.086 fF/um, half of Metal2 to Metal4. A fit of sign-off's
  extracted wire capacitance against the routed length on each layer, over 560 nets of signoff_7 longer
  than 150 um, gave 0.188, 0.159, 0.181 and 0.219 fF/um on Metal2 to Metal5. Single Metal5 nets read 0.09
  to 0.28 fF/um, the most over the SRAMs and the dense Metal4 below. Nets routed mostly on Metal5 were
  therefore estimated at a third of their load at global route. ``_086911_``, 834 um on Metal5 in both the
  guide and the route, read 73 fF at global route and 225 fF in the extraction before the ECO, and its
  ``sg13g2_inv_1`` driver came out at 3.36 ns of slew against 2.51. The ECO's first round started from 28 pins
  over the slew limit and five over the capacitance limit (up to 370 fF) on the routed database.

Fix
---

- flow/rc.tcl sources the platform's parasitics and sets Metal5 to 0.22 fF/um, the fitted value. The
  other layers agree with the fit within 15% and were left alone.
- ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 15% make repair_design work to 85% of each limit at placement and
  at global route.
- The ECO sizes every driver within 10% of a limit (``CMC_ECO_SIZING_MARGIN``), and its repair_design keeps
  its margin of 20% (``CMC_ECO_REPAIR_MARGIN``). Both now stand in flow/config.mk with their reasons. On
  signoff_7's database and extraction the new sizing step takes ``place25873``, ``place25876``,
  ``place25885`` and ``place28599`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. It does not size flops, so
  ``u_passthru.north_stage[45]`` stays at 93%, below the 95% that the margin is for.

At global route on the same RTL the run with the fix repaired 80 slew and 42 capacitance violations
with 83 buffers and 53 resized cells, against 38 buffers and 4 resized cells in signoff_7. Setup at
global route read -0.156 ns against -0.078 ns, on the same add-compare-select path, since the estimate
now carries the Metal5 load that only the extraction saw before. Hold was +0.141 ns at slow and
+0.029 ns at fast.
