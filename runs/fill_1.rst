Metal fill
==========

Release 1.0 had no metal fill. Sign-off's density check on its GDS (run extra_unfilled, with the
kit's density deck) found every metal layer under the kit's global minimum, and 94 local windows of
800 um under 25% on Metal1 to Metal5 (10, 20, 20, 20 and 24). The abstract obstructs the whole outline,
so only the block can add metal there.

We added ``make fill`` after the last ECO round. It runs OpenROAD's density_fill with the platform's
fill rules (fill.json), drops TopMetal2, and keeps each layer's fill spacing from the die edge too. With
the platform's shapes alone (2 x 5 um, 1.2 um apart, 1.0 um from metal), the fill area of each layer
added to the unfilled figures gave Metal1 25.9%, Metal2 26.1% and Metal3 29.2%, short of 35%, because
the routed channels leave gaps narrower than a 2 um shape with 1 um on each side. Metal1 to Metal3
therefore also take 2 x 1 and 1 x 1 um shapes, 0.6 um apart and 0.6 um from metal, and Metal4 fill goes
0.6 um apart. The kit allows 0.42 um for both and 1 um of width (rules MFil.b, MFil.c, MFil.a1).

Fill and timing
---------------

Sign-off's extraction does not see the fill. Its SPEF of the filled database matched that of the
unfilled one line for line after the header, so the fill is neither floating nor tied there, and
sign-off's timing is that of release 1.0. ``make fill-bound`` therefore ties every fill shape to
``VSS`` in a copy of the final database and lets sign-off extract and time that copy. A floating shape
couples a wire to ground through its own coupling in series, so it adds less than the same shape tied,
and the tied copy bounds the fill's effect from above.

On the first fill this bound lost setup at one endpoint::

    setup/func/slow_1p08V_125C -0.016747 ns, u_ct_in.current_bank$_DFFE_PN0P_/Q to u_ct_in.lane_bin[5]$_DFF_P_/D

That path had 0.293 ns before fill and lost 0.310 ns, mostly on ``current_bank`` (182 fF behind a
``sdfrbpq_1``) and the inverter after it (102 fF). Across all endpoints the tied fill took up to
0.58 ns, at paths with 1.4 ns to spare, and the trellis paths lost 0.16 ns. The fill stage now reads
sign-off's slow extraction of the last ECO round, collects the nets of every path within 0.8 ns of
failing at slow, and takes fill out 2 um around their wires on their own layer and 0.5 um beyond their
footprint on the layers above and below. That was 830 nets of 94 paths, and 17,878 of 990,950 shapes.
A path with more than 0.8 ns keeps at least 0.2 ns under the worst loss seen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before fill (signoff_10)
     - Fill as sign-off extracts it
     - First fill tied to ``VSS``
     - Final fill tied to ``VSS``
   * - setup at slow (ns)
     - +0.282
     - +0.282
     - -0.017
     - +0.197
   * - hold at fast (ns)
     - +0.027
     - +0.027
     - +0.023
     - +0.024
   * - worst capacitance at slow
     - 270.9 fF
     - 270.9 fF
     - 274.9 fF
     - 274.9 fF
   * - worst slew at slow
     - 0.386 ns
     - 0.386 ns
     - 0.401 ns
     - 0.401 ns
   * - wire capacitance at slow
     - 721.6 pF
     - 721.6 pF
     - 790.0 pF
     - 787.0 pF
   * - power (typical)
     - 81.83 mW
     - 81.83 mW
     - not run
     - 82.93 mW

The final fill column is build/signoff/cmc.fill_bound on the database of the final fill, and the
second column is a whole sign-off run on the same database. Every pin stayed within its capacitance and
slew limits with the fill tied.

Density and checks
------------------

The final fill has 972,123 shapes (runs/fill.png shows Metal2 fill in blue and Metal3 fill in teal between the grey wires, in 60 x 40 um at x = 1200 um, y = 1200 um, from ``make fill-image``). 949 were taken out at the 522 signal pins, which keep fill 5 um
away on their own layer and the layers above and below, as far as the die edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.0
     - Platform rules, estimated
     - First fill
     - Final fill
     - Kit minimum
   * - Activ
     - 30.16%
     - 30.16%
     - 30.16%
     - 30.16%
     - 35%
   * - Metal1
     - 25.76%
     - 25.9%
     - 46.52%
     - 46.38%
     - 35%
   * - Metal2
     - 13.80%
     - 26.1%
     - 38.20%
     - 37.81%
     - 35%
   * - Metal3
     - 16.97%
     - 29.2%
     - 39.69%
     - 39.43%
     - 35%
   * - Metal4
     - 13.62%
     - 35.9%
     - 44.01%
     - 43.17%
     - 35%
   * - Metal5
     - 5.79%
     - 39.3%
     - 39.28%
     - 39.20%
     - 35%
   * - TopMetal1
     - 5.78%
     - 36.0%
     - 36.04%
     - 35.54%
     - 25%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 0%
     - 25%

A whole sign-off run on the final fill passed the main DRC rules, LVS (the fill counted for shorts),
the routing trace, timing, power and drop, and failed only two density rules::

    FAIL  drc          3 of 5 items passed, 2034 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

No local window failed. Both global rules stand in signoff/pending. Activ fill is not in the flow,
because the platform's fill rules cover metal only, and TopMetal2 is the chip's layer. The first sign-off
run on the first fill was ended by the kernel's out-of-memory killer (its Python process at 12.6 GB),
with an extra-rule run and two stray KLayout processes of a stopped run beside it, and was not repeated
on that fill.
