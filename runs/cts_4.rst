Clock tree with free test controls
==================================

This run rebuilt the block from synthesis after detail_route_1, with ``scan_en`` and ``test_mode`` both
free in the flow SDC. The resizer after placement now buffered the scan enable (2,007 buffers on 56 nets,
32 of them fanout violations). After the tree, repair left setup at -0.405 ns with a TNS of -50.6 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Why it exists only in the flow
   * - ``rst_n`` through the reset synchronizer's bypass to ``u_apb.u_clk_up_sync.stage_second``,
       under the 8.5 ns bound between the clocks
     - -0.405
     - the bypass is selected only with ``test_mode`` at 1, where sign-off's shift mode times it at 40 ns
   * - ``scan_en`` at 3.4 ns after the clock to ``decision_entry[0][218]/SCE`` through 4.4 ns of buffer tree
     - -0.363
     - sign-off holds ``scan_en`` at 0 in func mode, and shift mode gives it 10 ns of a 40 ns period

Neither path is timed by sign-off in that form, and repairing them would only add buffers. The SDC was
changed again: ``test_mode`` stays under case analysis everywhere, and in the flow alone ``scan_en`` is
free for its buffer tree and the shift holds, with its setup cut by ``set_false_path -setup``. The run was
stopped during the global route and the flow restarted from synthesis.

The reason given for the ``scan_en`` path above was not true of sign-off until release 1.3. Through
release 1.2 the SDC held ``scan_en`` at 1 by case analysis in shift mode as well, so no mode timed setup or
hold from it and the shift-mode delays on the port acted on a constant. From run signoff_13 on, shift mode
leaves ``scan_en`` free, and its SE and clock-gate pins are timed against both clocks at 40 ns with 10 ns
outside.
