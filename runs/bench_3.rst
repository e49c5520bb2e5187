Bench checks of the interface note's cycle figures
==================================================

The interface note gives cycle figures for the APB access times, for ``CLKRST`` during ``rst_n``, for the
drain between program packets and for the ``STATUS`` and ``ERROR`` rows. They were read off bench runs and
no test held the design to them. The bench now checks every figure that can be seen at the ports, inside its
twelve existing runs. No run was added and the RTL is unchanged. Each run ends by printing how often each
check applied, for example in ``workload``::

    APB access times: crossings on the 7th edge 2, on the 8th 0, on others 0
    program drain: 3 packet boundaries with the next packet waiting, largest gap 48 cycles (bound 48)
    STATUS timing: bit 0 known in 1 reads (0 of them 1), bit 1 in 1 (0), drained 1

How the checks decide
---------------------

Every APB access is classed from the bench's own state: the level and edges of ``rst_n`` and ``presetn``,
whether ``clk`` runs, and whether a time-out that the bench has seen may still be outstanding. Where that
state names one case of the note, the access is held to that case's completing edge. Where it cannot tell
the cases apart, the access is held to the union of the cases left (rows marked weaker below).

A read of ``STATUS`` or ``ERROR`` samples one ``clk`` edge somewhere between the start of its setup phase and
its completion, about 19 edges, and the ports do not show which. We therefore check a bit only where the
note gives it the same value at every edge of that window. ``ERROR[0]`` must read 1 in a read that starts
more than 3 cycles after the edge that moves the errored packet's last level beat, and ``ERROR[1]`` in one
that starts later than one cycle before the edge of its last ``rd_out`` word. Both must read 0 in a read that
ends before the error may be set. Run ``lengths`` polls ``ERROR`` through both of its length errors.

The check of an access in progress when ``rst_n`` falls applied to every address. It now leaves ``CLKRST``
out, as the note's reset rules do, and treats ``apb_pready`` as risen from the start of the access phase
when it was already high there, because ``apb_pready`` stays high between accesses in this design. With
the old form no run failed on the new ``CLKRST`` polls, since ``apb_pready`` does not rise in a ``CLKRST``
access, so the change follows the rule and not a failure. Run ``reset_clk`` now polls ``CLKRST`` across the
fall of ``rst_n``, while it is low (with writes of 1 to ``CLKRST[0]``, which must have no effect) and across
its rise, once in the setup phase and once in the access phase.

Checks
------

Each check was seen to fail once on a bad input: a bound of the bench tightened, or one edit to
``rtl/cmc_apb.sv`` or ``rtl/cmc_csr.sv``, each reverted after its run. Counts are from the final run and
add up all twelve runs.

.. list-table::
   :header-rows: 1

   * - Figure of the note
     - Runs
     - Exercised
     - Bad input
     - Line printed by the check
   * - ``CLKRST`` completes on the 2nd edge without ``pslverr``, also while ``rst_n`` is low and when it
       falls during the access
     - reset_clk, apb, reset_apb, reset_min
     - 100 accesses, 8 with ``rst_n`` low throughout and 5 across an ``rst_n`` edge
     - ``access_error`` set for ``CLKRST`` while the ``clk`` domain is down
     - ``APB write of 00c completed on pclk edge 2 with pslverr 1, the note gives CLKRST the 2nd edge without
       pslverr`` (reset_clk)
   * - ``CLKRST[1]`` reads 0 during ``rst_n`` (outside test mode)
     - reset_clk, apb
     - 4 reads
     - read data takes the "domain was up" flag instead of ``clk_up``
     - ``APB  read of 00c returned 00000003 with rst_n low throughout, the note gives CLKRST[1] = 0 during the
       reset`` (reset_clk)
   * - an access to any address but ``CLKRST`` in progress when ``rst_n`` falls ends with ``pslverr`` unless
       ``apb_pready`` has risen (the corrected check)
     - reset_clk, reset_min
     - 8 accesses
     - ``access_error`` cleared at the start of an access while the domain is up
     - ``access to 004 in progress at rst_n completed without pslverr`` (reset_clk)
   * - a ``clk``-domain access with ``clk`` running completes on the 7th or 8th edge
     - all twelve
     - 4,396 accesses, all on the 7th edge
     - bench accepts the 8th edge only
     - ``APB write of 000 completed on pclk edge 7, the note gives the 7th or 8th for a clk-domain access with
       clk running`` (every run)
   * - refused at once (2nd edge, ``pslverr``) while ``rst_n`` is low
     - apb
     - 1 access
     - the request is launched while the domain is down
     - ``APB  read of 000 with rst_n low completed on pclk edge 3 with pslverr 1, the note gives at once (2nd
       edge) with pslverr`` (apb)
   * - refused at once behind an outstanding time-out
     - apb, clk_stop
     - 14 accesses
     - a new crossing starts although one is outstanding, so it times out again
     - ``APB write of 490 behind a time-out completed on pclk edge 66 with pslverr 1, the note gives at once
       (2nd edge) with pslverr`` (apb)
   * - a time-out completes on the 66th edge with ``pslverr``
     - apb, clk_stop
     - 13 accesses
     - time-out count one shorter (65th edge), which the older check of 64 to 66 edges passes
     - ``APB write of 44c with clk stopped completed on pclk edge 65 with pslverr 1, the note gives a time-out
       on the 66th with pslverr`` (apb)
   * - weaker: an access cut by an ``rst_n`` fall ends on the 2nd to 8th edge
     - reset_clk, reset_min
     - 8 accesses (2nd to 7th edge)
     - bench lower bound 3
     - ``APB write of 4a4 cut by rst_n completed on pclk edge 2, outside the 2nd to the 8th`` (reset_min)
   * - weaker: setup phase with ``rst_n`` low and rising inside the access, or within three edges of its
       rise, ends at once or as a crossing
     - reset_clk, reset_min
     - 12 accesses, all refused at once
     - bench accepts a crossing only
     - ``APB write of 468 at the release of rst_n completed on pclk edge 2 with pslverr 1, outside at once
       (2nd) and a crossing (7th or 8th)`` (reset_clk)
   * - weaker: setup phase within 7 ``clk`` and 6 ``pclk`` cycles after ``clk`` restarts behind a time-out,
       the same union
     - clk_stop
     - 12 accesses, all refused at once
     - bench accepts a crossing only
     - ``APB  read of 000 while a time-out may be outstanding completed on pclk edge 2 with pslverr 1,
       outside at once (2nd) and a crossing (7th or 8th)`` (clk_stop)
   * - weaker: setup phase starting on one of the first three ``pclk`` edges after ``presetn`` rises, at
       once on the 2nd or 3rd edge or a crossing on the 7th to 9th (at most one edge late through the
       ``presetn`` synchronizer)
     - reset_apb, reset_min
     - 27 accesses (3rd edge refused, 8th edge crossed)
     - bench accepts at once on the 2nd edge only
     - ``APB  read of 420 after presetn completed on pclk edge 3 with pslverr 1, outside at once (2nd or 3rd)
       and a crossing (7th to 9th)`` (reset_min)
   * - weaker: ``clk`` stopped or restarted inside the access, ends by the 66th edge
     - clk_stop
     - 36 accesses (7th to 13th edge)
     - bench bound 12, below the 13 edges seen, because no bound from 13 to 65 can fail here
     - ``APB write of 000 with clk stopped or started inside it completed on pclk edge 13, after the note's
       time-out on the 66th`` (clk_stop)
   * - drain: with the next packet waiting and ``lvl_out_tready`` at 1, the first level beat of the next
       packet at most 46 + 2 = 48 cycles after the last of the one before
     - classmap, lengths, ties, workload, apb, reset_clk
     - 226 packet boundaries (211 in classmap), largest gap 48 in workload and classmap
     - bench bound 47
     - ``level packet 2 started 48 cycles after the last beat of the one before, the note's drain bound is
       46 + 2 = 47`` (workload)
   * - ``ERROR[0]`` set after the edge that accepts the errored ``tlast`` and at most 3 cycles after the
       edge of its last level beat
     - lengths, apb, clk_stop
     - 2,498 reads that had to see 0, 8 that had to see 1 (the earliest 16.1 ns after the bound)
     - the two ``ERROR`` bits swapped
     - ``ERROR[0] reads 0 in a read started 16.1 ns after the note's latest setting edge`` and ``ERROR[0]
       reads 1 before the note lets a length error set it`` (lengths)
   * - ``ERROR[1]`` set two or more cycles after the edge that accepts the errored ``tlast`` and before the
       edge of its last ``rd_out`` word
     - lengths, apb, clk_stop
     - 2,488 reads that had to see 0, 8 that had to see 1 (the earliest 146.1 ns after the bound)
     - the two ``ERROR`` bits swapped
     - ``ERROR[1] reads 1 before the note lets a length error set it`` and ``ERROR[1] reads 0 in a read
       started 146.1 ns after the note's latest setting edge`` (lengths)
   * - ``STATUS[0]`` and ``STATUS[1]`` rows, against every edge a read could sample
     - all twelve
     - 96 reads with each bit known, 15 and 13 of them busy
     - ``STATUS[0]`` and ``STATUS[1]`` swapped
     - ``STATUS[0] reads 0, the note's row gives 1 at every clk edge the read could sample`` (apb)
   * - ``STATUS[1:0]`` reads 0 once both paths are drained
     - all twelve
     - 66 reads, one after every wait for the streams
     - ``STATUS[0]`` ORed with ``CTRL[0]``
     - ``workload: STATUS reads 00000001 with both paths drained, the note gives STATUS[1:0] = 0``
       (workload, and a line of its own in every run)

No check found a figure of the note wrong. The drain reaches the bound of 48 cycles exactly, in workload
and classmap, so it has no margin. The scratch edits also
tripped older checks (for example ``access during rst_n refused after 3 pclk edges, not at once`` and ``read
behind a timed-out request``), except the one-edge-short time-out, which only the new check caught.

What the ports do not show
--------------------------

- The exact edges of the ``STATUS`` and ``ERROR`` rows. A read is judged against its whole window of about
  19 ``clk`` edges, so a row that is late or early by less than that window can pass. Polls seldom end
  within a cycle or three of a ``tlast`` edge, so the early side of the ``ERROR`` rows is held mostly by reads
  that end before the ``tlast`` is accepted.
- ``STATUS[0]`` after the last level beat waits for the packet's last class-map write, which is internal. The
  bench leaves the two edges after the last level beat free.
- When a timed-out request ends after ``clk`` runs again (at most 7 ``clk`` and 6 ``pclk`` cycles). The bench
  uses the bound only to decide when accesses must cross normally again. Every access that started later
  crossed on the 7th edge, and the 12 that started right after a restart were refused at once.
- The note gives no completion edge for an access cut by ``rst_n``, for one in the first cycles after
  ``presetn``, or for one inside which ``clk`` stops or restarts. Only the weaker bounds above apply.
- ``CLKRST[1]`` in a read that an ``rst_n`` edge crosses is left unchecked. The note fixes its sampling edge
  only in test mode, which the ``apb`` run already checks.
- No crossing completed on the 8th edge, although the phase of ``pclk`` wanders across the ``clk`` cycle, so
  that half of the 7th-or-8th figure is never reached. The bench accepts either edge, as the note does.

Final run
---------

``signoff run signoff/cmc.toml --only lock,design,bench,coverage,mutants -j 4`` on the final bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit ``37af5b3``)
     - After
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - coverage, lines and branches
     - 98.6% and 98.9%
     - 98.6% (925 of 938) and 98.9% (434 of 439)
   * - mutants, all modules and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the two lost resets of bench_1)
   * - simulation time of the twelve runs
     - 6.5 s
     - 6.8 s (``lengths``, the longest, 2.3 s)

Sign-off's lines::

    PASS  bench        16 of 16 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 443 s
            note: survivor 21 (all): rtl/cmc_classmap.sv:389: u_classmap.gen_pair[1].driver_menable is never reset
            note: survivor 94 (control): rtl/cmc_ct_in.sv:421: u_ct_in.acs_decision_push is never reset
    SIGNOFF PARTIAL cmc (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The check times include the Verilator build on a machine shared with other runs.

With the new checks, gate-level simulation ran on release 1.3's final netlist (``--only gatesim``, 4 jobs)
and the second mutant draw on the same RTL (``--only mutants --seed 2``, 4 jobs). Both scores are those
of bench_2, with the same three survivors::

    PASS  gatesim      24 of 24 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 338 s
      all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
      control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
