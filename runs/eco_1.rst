Timing ECO on the routed block
==============================

The ECO stage (``make eco``, flow/eco.tcl, 6 threads) starts from the routed database of make final and
repairs it on sign-off's extracted parasitics, one SPEF for each corner. It removes the fill, splits clock
buffers with more than 8 sinks, runs repair_design and repair_timing, legalizes, strips the wires of every
net whose pins were added, removed or moved, routes those nets again and fills the rows.

First try (signoff_2)
---------------------

On the parasitics of signoff_1 the stage split the four 16-sink roots in the output corner turn, fixed 58
slew, 18 fanout and 51 capacitance violations with 73 buffers and 34 resized cells, and added 149 hold
buffers at a margin of 0.05 ns. 1,193 nets were routed again, with 14 antenna violations repaired by 60
diodes. Sign-off on the result (run signoff_2)::

    PASS  slack        42 of 42 items passed
    FAIL  antenna      0 of 1 items passed
        fail nets: 3 nets break an antenna rule: net28568 on Metal3 at u_classmap.gen_pair[2].driver_data[52]$_DFF_P_/D (ratio 651.63, at most 200.00), ...
    FAIL  electrical   10 of 19 items passed
        fail slew/func/slow_1p08V_125C: 79 pins over; worst ANTENNA_464/A 3.401 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst wire32913/X 498.8 fF (at most 300)
        fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[11], scan_in[13], scan_out[0], ...

Setup and hold were met in both modes at every corner. The misses that remained had three causes. The
antenna repair ran once, and its own reroute left 3 nets over the ratio. The 60 diodes of that repair
landed on long nets in the channel of pair 2 and broke their slew. The scan chains are stitched after the
flow has buffered its ports, so the end flops of 14 chains meet their ports directly. The capacitance
misses are on buffers that repair_design added, whose new nets it could only estimate.

Second try, stopped
-------------------

The stage then gained a buffer for each bare scan port and a repeated antenna repair, and cut nets at
500 um (``repair_design -max_wire_length``) so that diodes would land on short nets. On the parasitics of
signoff_1 repair_design found 1,055 long wires and inserted 1,598 buffers in 1,080 nets, so that 4,475
nets had to be routed again. The incremental global route then ran on one thread for over 20 minutes
without a line of output, and the try was stopped.

Third try
---------

The wire-length cut was taken out again. The third try keeps the port buffers and the repeated antenna
repair, and is the final database of runs signoff_3 and signoff_4.

Second round on the extraction of signoff_4 (signoff_5)
-------------------------------------------------------

signoff_4 left two class-map write-data nets over the slew and capacitance limits, driven by buf_1 cells
that the third try's repair_design had added. repair_design sizes a new buffer on wire-load models
(``EST-0027 no estimated parasitics. Using wire load models``), which carry no wire, so only the next
extraction shows its load. The ECO therefore gained a second round, the variant ``eco2``, which starts from
the first round's database and repairs on its extraction.

Its first try stopped at once::

    Error: eco.tcl, 81 invalid command name "NULL"

Hold repair in the first round had put a delay cell between ``scan_in[11]`` and ``scan_in[13]`` and their
port buffers, so the port step took them for bare ports and tried to create buffers whose names already
existed. The step now skips a port whose buffer exists, and a clock twin takes a free name.

The round then resized 4 buffers (among them ``wire32913`` and ``fanout32938``, buf_1 to buf_2), inserted 21
buffers in 32 nets and 3 hold buffers, and routed 102 nets again, in 18 minutes at 6 threads. Sign-off on
it (signoff_5) passed 29 checks, and electrical failed on two items::

    fail pending/slew/*: nothing fails under the pending row cmc:electrical:slew/*: remove the row
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place25897/X 310.1 fF (at most 300), fanout33111/X 306.5 fF (at most 300)

Every slew miss was gone. Both capacitance misses are buf_1 drivers of nets that run north from the class
map to the pair-0 drivers above an SRAM. The routed wire detours round the SRAM: ``net25896`` has 1,398 um
of wire (918 um on Metal3, 479 um on Metal2) for 428 um between its pins, and 0.31 pF of extracted wire.
repair_design judges the net by its own Steiner estimate, about a third of that, and leaves it alone.

Each round therefore begins its repair with a sizing step. A driver over its capacitance limit, or the
driver of a pin over the slew limit, on the extracted parasitics is given the next drive strength of its
cell, up to three steps, and clock nets are left to the tree. repair_design and repair_timing follow in the
first round only. The second round only sizes, so that the last round adds no net that the extraction has
not seen. Tried on signoff_5's database with its extraction, the step moved both drivers to buf_2 and left
no pin over either limit::

    [INFO FLW-0933] fanout33111: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0933] place25897: sg13g2_buf_1 to sg13g2_buf_2

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_4
     - signoff_5
   * - slew, pins over at slow
     - 79
     - 0
   * - capacitance, pins over at slow
     - 4 (worst 491.3 fF)
     - 2 (worst 310.1 fF)
   * - setup, func, slow (ns)
     - +0.156
     - +0.156
   * - hold, func, fast (ns)
     - +0.048
     - +0.050
   * - placed cells
     - 69,462
     - 69,490
   * - standard-cell area (um2)
     - 1,367,130
     - 1,367,361
