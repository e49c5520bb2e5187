Four-state reset check
======================

``make fourstate`` simulates ``cmc`` in Icarus Verilog 13.0 (``-g2012``) from the all-X power-up state
and reports any output that is X or Z after both resets. It ran on the RTL of commit ``29a8941`` in 0.5 s
on one thread. Icarus takes the RTL as it is, together with the kit's SRAM model (``FUNCTIONAL``, with the
behavioural core) and the kit's ``sg13g2_slgcp_1`` from its standard-cell model, so no conversion step is
used. The compiler's remaining messages are about sensitivity to whole vectors and about specify paths of
cells that the design does not use. The runner fails on any other such message.

Both resets fall at 0.5 ns, before the first clock edge, and rise together 100 ns later, which is the
minimum length in the interface specification (section Clocks and resets). The clocks run at 8.51 ns and
20 ns with a 3 ns offset between them. The streams stay idle with both sinks ready, and ``pt_in`` gets a
new pattern on every ``clk`` cycle from time zero. After 300 ``clk`` cycles the bench reads ``STATUS``
once and then runs 40 more ``pclk`` cycles. The outputs are sampled at each edge of either clock, 1,170
edges from 100.5 ns to 3,593 ns.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
   * - every ``tvalid``, ``tready``, ``tlast`` and ``tuser``
     - at every edge
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - at every edge, and ``apb_prdata`` also at the completing edge of the read
   * - ``pt_out``, ``scan_out``
     - at every edge
   * - ``lvl_out_tdata``, ``rd_out_tdata``
     - only while their ``tvalid`` is 1

The stream data words are the only outputs treated as don't-care, as the AXI4-Stream rules allow.
``apb_prdata`` is checked throughout, because the specification gives it the value 0 during ``presetn``
and no rule of its own outside an access.

Result
------

The check fails on two outputs of the read path::

    UNKNOWN rd_out_tlast = 'hX at 102.120 ns (clk falling)
    UNKNOWN rd_out_tuser = 'hX at 102.120 ns (clk falling)
    STATUS read 'h0, pslverr 0, at 2794.000 ns
    Checked 1170 clock edges from 100.500 ns to 3593.000 ns
    FOURSTATE FAIL 2 outputs unknown, first rd_out_tlast = 'hX at 102.120 ns (clk falling)

``cmc_rd_pack`` drives ``rd_out_tlast`` and ``rd_out_tuser`` straight from ``head_word``, which has no
reset and is first loaded by the first output word. Both pins are therefore X from power-up until the
first read packet, while ``rd_out_tvalid`` is 0. ``rd_out_tdata`` comes from the same register, which is
allowed. The fix belongs in ``cmc_rd_pack`` and has not been made here. Either output can be gated with
``rd_out_tvalid``, or bits 33 and 32 of ``head_word`` can take a reset. We tried the gating on a copy of
the RTL under build/, and the check then passes. It also passes with the ``pclk`` offset set to 0.7, 5.1,
9.3, 14.2 and 19.9 ns.

.. list-table::
   :header-rows: 1

   * - RTL
     - Unknown outputs
     - Result
   * - commit ``29a8941``
     - ``rd_out_tlast``, ``rd_out_tuser``
     - FAIL
   * - same, ``rd_out_tlast`` and ``rd_out_tuser`` gated with ``rd_out_tvalid`` (copy only)
     - none
     - PASS

Failing demonstration
---------------------

``make fourstate-fails`` copies rtl/ to build/fourstate/broken, deletes the reset of ``lvl_out_tvalid`` in
``cmc_enc_emit`` and runs the check on the copy. The target passes only when the check fails and names
that output::

    UNKNOWN lvl_out_tvalid = 'hX at 102.120 ns (clk falling)
    FOURSTATE FAIL 3 outputs unknown, first lvl_out_tvalid = 'hX at 102.120 ns (clk falling)

Fix
---

The read packer's output register now resets its tlast and tuser bits and leaves the data bits without a
reset (commit "Reset the tlast and tuser bits of the read output register"). ``make fourstate`` then passes::

    Checked 1170 clock edges from 100.500 ns to 3593.000 ns
    FOURSTATE PASS no unknown output after both resets

Not covered
-----------

The check covers the two resets released together, from a reset edge before any clock edge, with the
streams idle. It does not cover either reset alone, a random start state, test mode or scan shift, which
belong to the top-level testbench and the scan-shift simulation. It has not been run on a netlist.
