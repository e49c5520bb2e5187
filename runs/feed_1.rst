Supply feed from the chip's TopMetal2 grid
==========================================

The block's supply pins are its TopMetal1 straps. They run north to south, 2.2 um wide, 37 for VSS
(x = 18.4 um + k x 75.6 um) and 36 for VDD (x = 56.2 um + k x 75.6 um), from y = 3.56 um to 1,841.08 um,
so each strap is 1,837.5 um long. Sign-off feeds every strap along its whole length, and signoff_7 gave a
static drop of 0.141% on VSS and 0.106% on VDD that way. The chip feeds the straps only where its own
horizontal TopMetal2 straps cross them, so we repeated sign-off's ir check with feed points at those
crossings and looked for the widest TopMetal2 pitch that keeps the block within the 3% limit and its grid
within the DC current limits.

Set-up
------

``make feed-analysis FEED_PITCH=P`` (scripts/feed.mk) does three steps on one thread:

- scripts/feed_sources.py reads the TopMetal1 straps from the supply shapes of the routed database
  (scripts/grid_shapes.tcl) and writes the feed points of the grid as ``[power.sources]``;
- ``signoff run signoff/cmc_feed.toml --only ir -j 1`` runs the ir check with those points, into
  build/signoff/feed_P;
- scripts/check_current.py judges the segment currents of that run against the technology LEF.

The assumed chip grid has horizontal TopMetal2 straps with each net at pitch P. VDD straps lie at
y = Y + k x P above the die origin, with the offset Y = P/4 unless ``FEED_OFFSET`` gives another, and VSS
straps lie half a pitch above VDD, so the two nets alternate every P/2. Each TopMetal1 strap gets a feed
point wherever a TopMetal2 strap of its own net crosses it. Sign-off turns a point into a piece of the
TopMetal1 strap as wide as the strap and about 3 um long. signoff/cmc_feed.toml includes the locked limits,
so the limit is the same 3%, and the power is that of signoff_7 (82.1 mW over the workload, typical
corner). make signoff does not use this configuration. Every run below read the database of signoff_7.

Steps
-----

We started at 200 um, a usual TopMetal2 pitch, with nine crossings on each strap. The drop hardly moved
from signoff_7 (0.173% against 0.106% on VDD).

A hand estimate then said that the pitch could grow a long way. Each strap carries about 1.9 mA
(68 mA over 36 straps), and TopMetal1 has 0.0095 ohm per um of a 2.2 um strap, so even one feed in the
middle of a strap costs only a few millivolts. The next runs therefore went to 800 um (two or three
crossings a strap) and 1,600 um (one crossing for each net, VDD at 400 um and VSS at 1,200 um). Both
passed, and at 1,600 um the worst VSS drop was 1.06% at a clock leaf buffer on the south edge, 1,181 um
from its feed.

The drop follows the distance from the nearest crossing rather than the pitch itself. With the offset at a
quarter pitch, the VSS row at 3P/4 leaves the strap above P = 2,454 um, so 2,400 um is the widest pitch at
which both nets still cross the block in this alignment. It gave 1.81%.

The chip's grid need not be aligned with the block, though. A pitch of at most 1,837 um (the strap length)
crosses every strap with each net at least once, wherever the block is placed, while a wider one can miss
a net altogether. Taking feed rows away can only raise the drop, so such a grid does no worse than its
worst single row, and the single row is worst at an end of the straps. Two runs put exactly one row of
each net at the ends, in both orders (pitch 3,675 um, twice the strap length, so that only one row of each
net lands on the block). The worst was 1.97%, VDD fed at the north end only, again at a clock leaf buffer
on the south edge::

    1.9696 % (at most 3), 23.6 mV at clkbuf_leaf_191_clk_regs (862.8, 22.172)

Results
-------

Drops are sign-off's worst static drop of each net. The current ratio is the worst segment current over its
limit from scripts/check_current.py.

.. list-table::
   :header-rows: 1

   * - Run
     - Pitch (um)
     - VDD rows, y (um)
     - VSS rows, y (um)
     - VDD drop (%)
     - VSS drop (%)
     - Current ratio
   * - signoff_7
     - whole straps
     - whole straps
     - whole straps
     - 0.106
     - 0.141
     - 0.315
   * - feed_200
     - 200
     - 50 + 200k, 9 rows
     - 150 + 200k, 9 rows
     - 0.173
     - 0.159
     - 0.327
   * - feed_800
     - 800
     - 200, 1,000, 1,800
     - 600, 1,400
     - 0.251
     - 0.357
     - 0.381
   * - feed_1600
     - 1,600
     - 400
     - 1,200
     - 0.732
     - 1.063
     - 0.382
   * - feed_2400
     - 2,400
     - 600
     - 1,800
     - 0.554
     - 1.807
     - 0.402
   * - feed_3675_at_3.56
     - 3,675
     - 3.56 (south end)
     - 1,841.06 (north end)
     - 1.259
     - 1.852
     - 0.425
   * - feed_3675_at_1841.06
     - 3,675
     - 1,841.06 (north end)
     - 3.56 (south end)
     - 1.970
     - 1.301
     - 0.389

In every run the worst current ratio lies on a cell's Metal1 supply pin, and with fewer feeds it rose from
0.315 to 0.425. The feed itself stays far from its
limits: in the end-fed runs TopMetal1 reached 0.080 of its limit (2.63 mA in a 2.2 um strap), TopVia1 0.132
and Metal5 0.167. No segment is over its limit in any run::

    PASS current density: 1031838 segments in 2 files, worst ratio 0.425

The widest pitch that passes at any alignment is 1,837 um for each net, with VDD and VSS alternating every
half pitch. The block's drop at that pitch is at most 1.97%, which leaves 1.03% of the 3% for the chip's
own grid. A finer grid leaves the chip more: 2.64% at 800 um and 2.83% at 200 um in the quarter-pitch
alignment.

Not checked
-----------

- The TopMetal2 straps and the TopVia2 cuts are not in the model, since each feed point is held at the
  ideal supply. Their drop is the chip's share. A crossing carries at most about 2.6 mA here, within the
  10 mA of a single TopVia2 cut.
- A feed point is a 3 um piece of the TopMetal1 strap. A real crossing is as long as the TopMetal2 strap is
  wide, which spreads the current and lowers the drop next to the feed slightly.
- Rows between the positions tried were not run. That the single row is worst at a strap end rests on the
  drops of these six runs, which rise with the distance from the feed.
- Only the static drop at the typical corner over the workload was judged, as in sign-off. Dynamic drop
  and the other corners were not.
- Both nets were given the same pitch. Each net is solved alone, so a grid with different pitches for VDD
  and VSS can be read from its own column.
