Interface of Archivolt-CMC
==========================

This note gives everything that is seen at the ports and registers of ``cmc``.
The reference model (``model/cmc_model.py``) and the testbench follow it, and
where the two disagree this note holds.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - main clock, 8.51 ns (117.5 MHz); every stream and the pass-through bus are on it
   * - ``pclk``
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``rst_n``
     - reset of the ``clk`` domain, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``presetn``
     - reset of the ``pclk`` domain, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``test_mode``
     - 0 in operation; 1 bypasses both reset synchronizers for scan, and ``CLKRST[1]`` then follows ``rst_n`` at once
   * - ``scan_en``
     - 0 in operation; 1 shifts the scan chains and opens every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan chains 0 to 14 on ``clk`` and chain 15 on ``pclk``; ``scan_out`` is 0 in the RTL, before the chains are stitched

Each reset must stay low for at least 100 ns (five ``pclk`` periods) with both
clocks running. That length covers the handshake between the domains: a request
dropped by ``presetn`` reaches the ``clk`` side in two ``clk`` cycles, its
acknowledge falls one cycle later and is seen on ``pclk`` two cycles after
that, about 66 ns in all. After either reset has ended, the crossing is idle.

Reset of the ``clk`` domain alone (``rst_n``):

- Every stream port drops ``tready`` and ``tvalid`` at once, and a packet in
  flight is cut without ``tlast``. ``rst_n`` is also the reset of the four
  stream partners, so they drop their packets too. After the reset each input
  takes its next beat as a first beat.
- No stream port accepts a beat while ``rst_n`` is low, or in the two ``clk``
  cycles after it rises. All registers of the ``clk`` domain return to their
  reset values, so both paths are disabled (``CTRL`` is 0) and the tables hold
  their defaults. The class-map tag is cleared. The SRAM contents are kept.
- An access to any address but ``CLKRST`` that is in progress when ``rst_n``
  falls completes with ``pslverr`` and has no effect, unless ``apb_pready``
  has already risen in its access phase. That access completes as it would
  without the reset, with the read data or the write from before it.
- An access to any address but ``CLKRST`` whose setup phase starts while
  ``rst_n`` is low completes with ``pslverr`` at once. One whose setup phase
  starts within three ``pclk`` edges after ``rst_n`` rises completes that way
  or normally; which of the two is free. Later accesses complete normally.
- An access to ``CLKRST`` completes without ``pslverr`` on the 2nd ``pclk``
  edge after its setup phase starts, while ``rst_n`` is low too, so software
  may poll ``CLKRST[1]`` during the reset.
- ``CLKRST[0]`` is set and stays set until software clears it. It records
  every ``clk``-domain reset that begins after the ``pclk`` side has seen the
  domain up, so it reads 0 after both resets have been released together. A
  write of 1 to ``CLKRST[0]`` while ``CLKRST[1]`` is 0 has no effect.
- The pass-through bus is not reset and carries on.

Reset of the ``pclk`` domain alone (``presetn``):

- ``pready``, ``pslverr`` and ``prdata`` are 0 during the reset, and an access
  in progress is abandoned. The APB master is reset by ``presetn`` too. If it was a write, it takes effect or not
  (which one is free), but never with a mixture of old and new address or data
  bits, because the held address, data and direction are not reset.
- The ``clk`` domain, the streams and the tables are unaffected. ``CLKRST`` is
  cleared.
- An access whose setup phase starts in the first ``pclk`` cycle after the
  reset ends waits with ``pready`` low until the slave has left reset, and
  then completes normally.

Program path
------------

Stream ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``prg_in_tdata[31:0]``
     - in
     - program data, stream bit 0 first
   * - ``prg_in_tvalid``, ``prg_in_tready``, ``prg_in_tlast``
     - in, out, in
     - AXI4-Stream handshake; ``tlast`` on the last word of a packet
   * - ``prg_in_tuser[11:0]``
     - in
     - read on the first beat of a packet only (below)
   * - ``lvl_out_tdata[23:0]``
     - out
     - eight levels, level of cell j in bits 3j+2 to 3j, bitline order
   * - ``lvl_out_tvalid``, ``lvl_out_tready``, ``lvl_out_tlast``
     - out, in, out
     - AXI4-Stream handshake
   * - ``lvl_out_tuser[0]``
     - out
     - channel of the packet, constant over the packet

``prg_in_tuser`` on the first beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - channel (0 or 1)
   * - 1
     - vertical enable: score against the class map
   * - 2
     - write-back enable: write the packet's classes into the class map
   * - 11:3
     - first block of the packet within the wordline (0 to 511)

All AXI4-Stream rules hold: a beat moves when ``tvalid`` and ``tready`` are
both 1, and an output holds ``tvalid`` and its data until the beat moves.
``prg_in_tready`` is 0 while ``CTRL[0]`` is 0 between packets, from the
``clk`` edge that writes the 0, before the write completes. Clearing
``CTRL[0]`` in mid-packet lets the packet finish.

Frames
~~~~~~

A packet is cut into 46-bit payloads. Payload k holds stream bits 46k to
46k+45, where stream bit n is bit n mod 32 of word n div 32 of the packet. A
block is 16 frames (256 cells, 23 words), and a packet is a whole number of
blocks. Frame f of the packet lies in block ``(first + f div 16) mod 512`` and
covers bitlines ``256 * block + 16 * (f mod 16)`` to 15 more.

The four scrambling patterns, 46 bits each:

.. list-table::
   :header-rows: 1

   * - Candidate c
     - S[c]
   * - 0
     - ``46'h0000_0000_0000``
   * - 1
     - ``46'h2AAA_AAAA_AAAA``
   * - 2
     - ``46'h1C71_C71C_71C7``
   * - 3
     - ``46'h36DB_6DB6_DB6D``

For candidate c the 48-bit frame word is ``F[1:0] = c`` and
``F[47:2] = payload ^ S[c]``. Cell i (0 to 15, bitline order) takes the three
bits ``v = F[3i+2:3i]`` and gets the level whose Gray code is v, that is
``L[2] = v[2]``, ``L[1] = v[2] ^ v[1]``, ``L[0] = v[2] ^ v[1] ^ v[0]``. The
output stream carries the 16 levels of the chosen candidate in two beats, cells
0 to 7 first.

A level's class is erased (level 0), top (level 7) or other. A pair of cells
costs 1 when one is erased and the other is top, and 0 otherwise.

Scores and trellis
~~~~~~~~~~~~~~~~~~

For frame f and candidate c:

- ``H[f][c]`` is the cost of the 15 pairs of neighbouring cells in the frame.
- ``V[f][c]`` is the cost of the 16 pairs of each cell with the class-map cell
  of the same bitline, when the vertical term applies to the frame's block
  (below), and 0 otherwise.
- ``B[f][p][c]``, for f of at least 1, is the cost of the pair of the last
  cell of frame f-1 under candidate p with the first cell of frame f under
  candidate c.

Path metrics are 10 bits, modulo 1024. Frame 0 of a packet has no boundary
term: ``PM[0][c] = H[0][c] + V[0][c]``. For f of at least 1,
``PM[f][c] = min over p of (PM[f-1][p] + B[f][p][c]) + H[f][c] + V[f][c]``,
and the decision ``D[f][c]`` is the p that gave the minimum.

Minimum rule, used by the encoder and the detector alike: of four 10-bit
values x0 to x3, value a is less than value b when ``(a - b) mod 1024`` is 512
or more. The winner is the lowest index k for which no other value is less
than x[k]. Metric spreads stay far below 512, so this is the least value with
ties to the lower index.

Decisions:

- Once frame f+7 has been scored (f of 0 or more), the state at f+7 is the
  winner of ``PM[f+7]``, the states of frames f+6 down to f follow by
  ``s[t-1] = D[t][s[t]]``, and frame f is sent with candidate ``s[f]``.
- When the last frame L of the packet has been scored, one traceback from the
  winner of ``PM[L]`` gives the candidates of every frame not yet sent (frames
  L-6 to L, or 0 to L when L is under 7), and they are sent in order.

Class map
~~~~~~~~~

The class map holds two bits for each of the 131,072 bitlines of a wordline:
00 for other, 01 for erased, 10 for top (11 is never written and reads as
other). Word w (0 to 4,095) holds bitlines 32w to 32w+31, bitline 32w+j in bits
2j+1 to 2j. Block b occupies words 8b to 8b+7, so frame f of block b lies in
word ``8b + (f mod 16) div 2``, in its lower 32 bits for an even frame and its
upper 32 bits for an odd one. Word w sits in SRAM ``w mod 8`` at row
``w div 8``.

The map has a tag (a channel) and a valid bit for each block, and a pending
bit for each block:

- ``rst_n`` clears every valid and pending bit and sets the tag to channel 0.
- A packet with write-back whose channel differs from the tag clears every
  valid bit when it starts, after the previous packet's last class-map write,
  and takes its channel as the tag. ``STATUS[2]`` changes then.
- When a write-back packet writes its first word of a block, that block's
  valid bit is cleared and its pending bit set.
- At the end of a packet with write-back, every pending block becomes valid
  if the packet ended cleanly, and stays invalid if it ended in error. The
  pending bits are then cleared.

The vertical term applies to the frames of block b only when the packet has
its vertical bit, the tag equals the packet's channel, and block b was valid
when the packet reached the block's first frame (before the packet itself
wrote the block). Otherwise the map is not read for that block. No power-up,
aborted or foreign-channel contents can reach the metrics.

Packets are handled in order. A packet's first frame is scored only after the
previous packet's last class-map write and its tag update, so a packet always
reads what the packets ahead of it left.

Errors and rates
~~~~~~~~~~~~~~~~

A packet whose ``tlast`` does not end a block (its word count is not a
multiple of 23) ends in error. Its last block is completed with zero payload
bits, the output packet carries whole blocks, ``ERROR[0]`` is set, and the
blocks that it wrote stay invalid. ``ERROR[0]`` is set after the ``clk`` edge
that accepts the packet's ``tlast`` beat, and at most three ``clk`` cycles
after the edge that moves its last level beat.

Within a packet the path sends one frame every four cycles (4 cells per cycle)
as long as the input keeps up and the sink is ready, and ``lvl_out_tvalid`` is
1 every second cycle. Between two packets the path drains the previous one:
with the next packet's beats waiting and ``lvl_out_tready`` at 1, at most 46
cycles pass from the edge that moves the last level beat of one packet to one
beat period (two cycles) before the edge that moves the first level beat of
the next. The 46 cycles are reached when the next packet has the vertical and
write-back bits. The rate figure of the testbench is taken inside packets, from
a packet's first level beat to one beat period after its last.

Read path
---------

Stream ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``bin_in_tdata[31:0]``
     - in
     - eight 4-bit soft-read bins, bin of cell j in bits 4j+3 to 4j, bitline order
   * - ``bin_in_tvalid``, ``bin_in_tready``, ``bin_in_tlast``
     - in, out, in
     - AXI4-Stream handshake; 32 beats a block
   * - ``bin_in_tuser[0]``
     - in
     - channel, read on the first beat
   * - ``rd_out_tdata[31:0]``
     - out
     - descrambled data, stream bit 0 first; 23 words a block
   * - ``rd_out_tvalid``, ``rd_out_tready``, ``rd_out_tlast``
     - out, in, out
     - AXI4-Stream handshake
   * - ``rd_out_tuser[0]``
     - out
     - channel of the bin packet

``bin_in_tready`` is 0 while ``CTRL[1]`` is 0 between packets, from the
``clk`` edge that writes the 0.

Detector
~~~~~~~~

Levels fall into four groups: G0 = {0}, G1 = {1, 2, 3}, G2 = {4, 5, 6},
G3 = {7}. For a cell with bin b, ``GBM[g]`` is the least ``BM[b][l]`` over the
levels l of group g, with its level ``LVL[g]`` (ties to the lower level). A
padding cell has ``GBM[g] = 0`` and ``LVL[g]`` the lowest level of the group.

A packet of N cells (N = 256 times its blocks) is read in groups of
``40 * LANES`` cells (160 with four lanes). In group j, lane k runs a segment of
56 steps over cells ``x = 160j + 40k - 8 + t``, t from 0 to 55. A cell outside
0 to N-1 is padding.

- Before step 0 every path metric is 0.
- ``PM[t][g] = min over s of (PM[t-1][s] + P[s][g]) + GBM[t][g]``, modulo
  1024, by the minimum rule above, and ``D[t][g]`` is the chosen s.
- The state at step 55 is the winner of ``PM[55]``, and
  ``s[t-1] = D[t][s[t]]``.
- Steps 8 to 47 are the segment's 40 cells. Cell x gets the level
  ``LVL[s[t]]`` of its own bin. Cells at N or beyond are not sent.

The levels of each 16 cells are demapped (``v = L ^ (L >> 1)``) into the frame
word, ``c = F[1:0]``, the payload is ``F[47:2] ^ S[c]``, and the payloads are
packed into 32-bit words as on the program input.

Errors and rates
~~~~~~~~~~~~~~~~

A bin packet whose ``tlast`` does not end a block (its beat count is not a
multiple of 32) ends in error: the rest of the last block is padding, the
output carries whole blocks, and ``ERROR[1]`` is set. ``ERROR[1]`` is set two
or more ``clk`` cycles after the edge that accepts the packet's ``tlast`` beat,
and before the edge that moves its last ``rd_out`` word.

While the input keeps up and ``rd_out_tready`` stays 1, the lanes run in lock
step with no idle cycle between groups, across packet boundaries too, so a
packet of B blocks takes ``56 * ceil(256 * B / (40 * LANES))``
cycles. With four lanes that is 2.857 cells per cycle for any multiple of five
blocks, 2.854 for a whole wordline (512 blocks) and 2.286 for one block. The
packing of a packet's last group ends earlier the fewer cells that group
holds, so at the ports the formula holds exactly between the ``rd_out``
``tlast`` beats of two back-to-back packets whose last groups hold the same
number of cells (``256 * B mod 160``). The rate figure of the testbench is
taken in steady state over back-to-back packets of five blocks.

Pass-through bus
----------------

``pt_out[i]`` equals ``pt_in[i]`` two ``clk`` cycles earlier, for every bit,
with no reset and no enable. The bus keeps the buffer manager's bit order:
bit 0 at the west end of the corridor and bit 127 at its east end, and the pins
of ``pt_in[i]`` and ``pt_out[i]`` at the same x offset.

Configuration
-------------

APB3 on ``pclk``, with ``apb_paddr[11:0]`` a byte address (bits 1:0 ignored)
and one access in flight. With ``clk`` at 8.51 ns, an access to a
``clk``-domain address crosses to ``clk`` and back and completes on the 7th or
8th ``pclk`` edge after its setup phase starts, with ``apb_pready`` low
meanwhile. An access to ``CLKRST`` completes on the 2nd.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 program path enable, bit 1 read path enable
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 program packet in the path: 1 from the ``clk`` edge that accepts a packet's first
       ``prg_in`` beat to the later of the edge that moves its last level beat and the edge after its
       last class-map write (at most two cycles later); bit 1 read packet in the path: 1 from the edge
       that accepts a packet's first ``bin_in`` beat to the edge that moves its last ``rd_out`` word;
       bit 2 class-map tag channel
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 program length error, bit 1 read length error
   * - 0x00C
     - ``CLKRST``
     - RW1C, ``pclk``
     - 0
     - bit 0 the ``clk`` domain has been reset; bit 1 (RO) the ``clk`` domain is out of reset
   * - 0x010
     - ``PRG_COUNT``
     - RO
     - 0
     - program packets sent, modulo 2^16
   * - 0x014
     - ``RD_COUNT``
     - RO
     - 0
     - read packets sent, modulo 2^16
   * - 0x400 + 4(8b + l)
     - ``BM[b][l]``
     - RW
     - ``min(31, 2 * abs(2l - b))``
     - branch metric of bin b and level l, bits 4:0
   * - 0x600 + 4(4s + g)
     - ``P[s][g]``
     - RW
     - 1 for (0, 3) and (3, 0), else 0
     - transition metric from group s to group g, bits 4:0

Unused bits read 0. Other addresses read 0 and ignore writes, without an
error, unless a rule below fails them. ``CLKRST`` lives on ``pclk`` and
answers without a crossing.
In test mode a read of ``CLKRST`` completes without ``pslverr`` and returns in
bit 1 the level of ``rst_n`` at the ``pclk`` edge that ends its setup phase, so
a read sampled on the first edge after ``rst_n`` rises returns 1.

An access to any address but ``CLKRST`` completes with ``apb_pslverr``, and
has no effect unless stated below, when:

- the ``clk`` domain is in reset (``CLKRST[1]`` is 0), at once (without a wait
  state, on the 2nd ``pclk`` edge after its setup phase starts);
- no acknowledge has arrived (the ``clk`` domain is stopped): it completes on
  the 66th ``pclk`` edge after its setup phase starts. The access stays
  outstanding until its request has been raised and acknowledged, even where
  the acknowledge of the access before it had not yet fallen, and the late
  acknowledge is discarded. A timed-out write may still take effect once
  ``clk`` runs again. Once ``clk`` runs, the outstanding access ends at most 7
  ``clk`` cycles and 6 ``pclk`` cycles later: where its request had not been
  raised, 3 ``clk`` cycles for the earlier acknowledge to fall and 3 ``pclk``
  cycles to raise the request, then 4 ``clk`` cycles to acknowledge it and 3
  ``pclk`` cycles to drop it. An access whose setup phase starts on or after
  the ``pclk`` edge that drops the request crosses normally;
- it starts while a timed-out request is still outstanding, at once;
- it writes ``BM`` or ``P`` while a read packet is in the path, from its first
  accepted beat to its last output word.

A table write that meets the first beat of a read packet in the same ``clk``
cycle either takes effect before the packet or is refused; which of the two is
free. A table never changes within a packet.
