Bench against the second mutant draw
====================================

The second draw of mutants (``signoff run signoff/cmc.toml --only mutants --seed 2``) on release 1.3's
RTL caught 23 of 30 over all modules, against the bar of 26, and 17 of 20 in control logic. The RTL is
unchanged. The bench gained four tests inside its existing runs, and two generated cases.

Survivors and tests
-------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - First failure with the mutant on
   * - 2, 17, 18: one bit of the class map's first-write mask stuck, or crossed with a neighbour (blocks
       392, 499 and 25)
     - run ``classmap``, case ``classmap_blocks``: the whole wordline written, 64 blocks errored, the
       wordline read with the vertical bit, 64 neighbours rewritten and the errored blocks read again
     - ``lvl_out beat 30976 is last 0 user 0 data b31987, expected ... 7c2576`` (2), beat 34404 (17),
       beat 19242 (18)
   * - 21: lane 0's final select reads bit 6 of ``PM[2]`` as 1
     - run ``tables``, case ``detector``: transitions cost 31 between groups, so each segment's levels
       follow the state chosen at step 55
     - ``rd_out word 0 is last 0 user 0 data 49249249, expected ... aaaaaaaa``
   * - 30: the overlap rows of the bank under read free from step 0 instead of 16
     - runs ``stalls``: seven read packets replayed with ``rd_out`` stalled for 300 to 555 cycles after
       each packet's first word, and bin packets 120 to 247 cycles apart
     - ``rd_out word 635 is last 0 user 1 data 43bbda17, expected ... f64a5a17``
   * - 95: output bank 1's row count, last flag and channel written in every cycle but the commit
     - the same replay, where a 1-block packet's last two groups wait in both output banks while the next
       packet's first group starts
     - ``rd_out word 697 is last 1 user 1 data f0a861b8, expected last 0 ...``
   * - 111: BM entry 23 loads on every access whose word address ends in 23
     - run ``apb``: both tables read again after the writes to unused addresses, two of which (0x05C,
       0x23C) alias BM entries in their low bits
     - ``BM[2][7] read again after other accesses: 45c reads 00000000, expected 00000004``

In ``classmap_blocks`` the errored blocks are ``64h + 8m + (h + m) mod 8``. Each other block shares two of
its three octal digits with one of them in every combination, so a mask bit that ignores one digit of its
block number is hit by an errored write. The rewritten blocks ``64h + 8m + (h + m + 1) mod 8`` meet every
errored block the same way, and a mask bit that wrongly includes an errored block turns it valid. The
generator checks that the vertical term changes the level beats of every one of the 448 valid blocks in the
whole-wordline read, and that the map would change every one of the 64 later reads of an errored block.

Remaining survivors
-------------------

These three cannot be seen at the ports:

- 0: ``phase == 2'd0`` stuck at 1 in the scorer's ``packet_start``. ``running`` falls only on the edge
  that moves ``phase`` from 3 to 0, and ``phase`` advances only while ``running`` or while it is not 0, so
  ``phase`` is 0 whenever ``running`` is 0. Both are reset by ``rst_n``.
- 22: clock inverted at the gate of input corner-turn bank 1, row 17. The row then captures ``head_data``
  on the falling edge inside the cycle of its write instead of the rising edge at its end, and that data
  holds through the whole cycle. The row is a core row of lane 3, and a core row is written only while its
  bank is not read for a group, so no lane uses what the row holds in that half cycle.
- 104: ``write_sram == 3'd0`` stuck at 1 in ``first_write``. Every word write of a block then clears its
  valid bit and sets its pending bit again, but the block's word 0 is written first in the same packet and
  has already done both. Only a packet end changes those bits in between, and a packet ends only after its
  last write.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - second draw, all modules
     - 23 of 30
     - 28 of 30 (survivors 0 and 22)
   * - second draw, control logic
     - 17 of 20
     - 19 of 20 (survivor 104)
   * - first draw, all modules and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the two lost resets of runs/bench_1.rst)
   * - coverage, lines and branches
     - 98.6% and 98.9%
     - 98.6% and 98.9%
   * - the 12 runs, one after the other
     - 3.6 to 4.3 s
     - 5.3 to 5.7 s

The times are medians of five runs of each binary on a loaded machine. ``classmap`` grows from 0.08 to
about 1.4 s, because it carries two whole-wordline packets. ``stalls`` grows from 0.13 to about 0.24 s,
and ``reset_min`` and ``clk_stop`` by about 0.1 s each, since every case read now clears larger buffers.

Sign-off's lines for ``--only lock,design,bench,coverage,mutants``::

    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 280 s

and for ``--only mutants --seed 2``::

    PASS  mutants      2 of 2 items passed, 324 s
            note: survivor 0 (all): rtl/cmc_enc_score.sv:75: 'phase == 2'd0' stuck at 1 ...
            note: survivor 22 (all): rtl/cmc_clock_gate.sv:9: ... u_ct_in.gen_bank[1].gen_row[17].u_gate.u_cell
            note: survivor 104 (control): rtl/cmc_classmap.sv:150: 'write_sram == 3'd0' stuck at 1 ...

Gate-level simulation was not run with the new tests.
