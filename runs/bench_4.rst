Close step of the input corner turn
===================================

With the line ``assign close_write = close_pending & main_free;`` removed from ``cmc_ct_in``, every CI run
still passed. The writer starts its close step only when a packet ends on the last row of a group, and
with four lanes no packet does. So the unchanged design holds ``close_write`` at 0 in every cycle, and the
faulty one differs only in the value that its undriven net takes. The bench now runs ``reset_clk`` from an
all-ones start, where that net starts at 1, and the run fails. The RTL is unchanged.

Why the close step never starts
-------------------------------

A bin packet is a whole number of 32-beat blocks, since a short last block is padded. The first group of a
packet takes beats 0 to 20 on rows 1 to 21, and each later group takes 20 beats on rows 2 to 21. The beat
within the block and the write row therefore keep opposite parities. A packet ends on a block's last beat
(31, odd), which never falls on row 21 (odd), so ``close_pending`` is never set. With three lanes a later
group adds 15 rows, the parity is lost, and a packet of 8 blocks ends on the last of 17 rows (16 + 15 * 16
= 256 beats). This case was worked out by hand and not simulated.

``make close-proof`` (scripts/close_proof.sby and scripts/close_proof.sv) proves both statements on
``cmc_ct_in`` with all inputs free and ``rst_n`` low in the first step. It uses SymbiYosys with Yices, by
k-induction to depth 20, and finishes in about 2 s::

    SBY  6:28:21 [build/proof/lanes4] summary: successful proof by k-induction.
    SBY  6:28:21 [build/proof/lanes4] DONE (PASS, rc=0)

``make close-proof-fails`` runs the same proof with three lanes. It fails on the parity assertion in a
trace from the reset::

    SBY  6:28:36 [build/proof/lanes3] summary:   failed assertion cmc_ct_in._witness_.check_994 at close_proof.sv:23.5-23.44 step 19
    SBY  6:28:36 [build/proof/lanes3] DONE (FAIL, rc=2)

Both targets are in ``make ci`` and ``make signoff``.

Why the bench missed it
-----------------------

Verilator builds the bench with ``--x-initial unique``, so an undriven variable starts like any other:
at 0 in the eleven runs that start from zeros, and at random in ``reset_min``
(``+verilator+rand+reset+2 +verilator+seed+3``), where it came up 0. Icarus holds the net at X, and an
``if`` on X takes the other branch, so the four-state check passes with the fault as well
(``scripts/fourstate.sh`` on a copy with the line removed: "FOURSTATE PASS no unknown output after both
resets").

New start state
---------------

The ``reset_clk`` run now has ``+verilator+rand+reset+1``, which starts every variable of the design and
the bench at all ones before the first reset. With the fault the undriven net starts at 1. The writer then
swaps banks and closes a group of one row on every cycle, and the first ``rd_out`` word is wrong. The
faulty copy's bench binary was run with each of the twelve runs started from all ones, and every run failed
at the same word, for example::

    BENCH FAIL rd_out word 0 is last 1 user 0 data 49249249, expected last 0 user 0 data d66ba414 (at 1638.175 ns)

The unchanged design passes all twelve runs from all ones. Sign-off's bench on the faulty copy with the
new ``design.json``::

    FAIL  bench        15 of 16 items passed, 122 s
            fail run/test=reset_clk,verilator+rand+reset+1: BENCH FAIL rd_out word 0 is last 1 user 0 data 49249249, ...

and with the old one::

    PASS  bench        16 of 16 items passed, 109 s

Results
-------

``make bench`` (sign-off's lock, design, bench, coverage and mutant checks, 8 jobs) on the new bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (runs/bench_3.rst)
     - After
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - coverage, lines and branches
     - 98.6% and 98.9%
     - 98.6% and 98.9%
   * - mutants, all modules and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the two lost resets of bench_1)
   * - simulation time of the twelve runs
     - 6.8 s
     - 7.0 s

Sign-off's lines::

    PASS  bench        16 of 16 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 386 s
            note: survivor 21 (all): rtl/cmc_classmap.sv:389: u_classmap.gen_pair[1].driver_menable is never reset
            note: survivor 94 (control): rtl/cmc_ct_in.sv:421: u_ct_in.acs_decision_push is never reset

Gate-level simulation with the new start passed 24 of 24 items on the synthesised and final netlists in
run signoff_16, where sign-off's own random and all-ones starts follow the run's plusargs.

What stays open
---------------

- With four lanes the close step, ``close_pending`` and the logic that reads it never act, so those cells
  serve only a three-lane build. They are the three branches of ``cmc_ct_in`` in sign-off's
  coverage/uncovered.txt (lines 185, 195 and 227).
- The new run catches this fault through the start value of an undriven net. No port-level test can reach
  the close step itself with four lanes.
