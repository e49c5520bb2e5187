Timing ECO on the routed block
==============================

The ECO stage (``make eco``, flow/eco.tcl, 6 threads) starts from the routed database of make final and
repairs it on sign-off's extracted parasitics, one SPEF for each corner. It removes the fill, splits clock
buffers with more than 8 sinks, runs repair_design and repair_timing, legalizes, strips the wires of every
net whose pins were added, removed or moved, routes those nets again and fills the rows.

First round (signoff_2)
-----------------------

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

Second round, stopped
---------------------

The stage then gained a buffer for each bare scan port and a repeated antenna repair, and cut nets at
500 um (``repair_design -max_wire_length``) so that diodes would land on short nets. On the parasitics of
signoff_1 repair_design found 1,055 long wires and inserted 1,598 buffers in 1,080 nets, so that 4,475
nets had to be routed again. The incremental global route then ran on one thread for over 20 minutes
without a line of output, and the round was stopped.

Third round
-----------

The wire-length cut was taken out again. The third round keeps the port buffers and the repeated antenna
repair, and is the final database of runs signoff_3 and signoff_4.
