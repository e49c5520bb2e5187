Sign-off of the third ECO try
=============================

The third round of the ECO (see eco_1) buffered 31 scan ports, split the four 16-sink clock roots, added
73 buffers for slew and capacitance and 149 hold buffers, and routed 1,343 nets again. Its antenna repair
found 2 violations, inserted 4 diodes and was clean after one more route. Sign-off then passed slack
(42 of 42), antenna, routing, placement, grid, clocks and the timing checks, but failed four function and
logic checks that had passed on every earlier database::

    FAIL  structure    fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (scan_out_12_buffer), (scan_out_14_buffer)
    FAIL  equiv        fail registers: 1 of 11193 registers' next states differ from the synthesised netlist: u_classmap.central[0]
    FAIL  gatesim      fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL lvl_out beat 552 ...
    FAIL  rtl          5 of 7 items passed

For scan_out[12] and scan_out[14] the ECO moved the port onto the new buffer's output and left the old
net, still named ``scan_out[12]``, on the buffer's input, where the chain's last flop and functional
logic share it. In the database the two nets are apart, but the written netlist merges a net with the
port of its name, so the buffer drove its own input and the functional load saw two drivers.

The fix renames, in the final stage's hook, every net named like a port that it does not carry. The
final stage of the ECO variant was run again on the same routed database (``make eco-final``), so the
geometry is unchanged. This run was stopped during DRC, and run signoff_4 replaced it.
