g00 Release 1.1's layout at the DDR5-4800 grade's limits
========================================================

The speed grade starts from release 1.1's routed layout (ECO 1, run r11) timed by the sign-off at the grade's limits and constraints: ``clk`` at 0.833 ns with 25 ps of setup uncertainty, and the scheduler and DFI budgets at the release's share of the period. ``signoff/penpont_dmc_4800_start.toml`` names that layout with the grade's limits and modes, and ``make grade-start-timing`` runs the timing group alone, in a folder of its own. ``make grade-start-classes`` then sorts the misses with ``scripts/path_classes.tcl``, which times the same layout in the router on the sign-off's SS parasitics and the grade's ``func`` constraints.

Result
------

Setup fails at the slow corner in ``func`` and ``mbist``. Hold, slew, capacitance, the tree's arrivals at the port registers and the fast corner pass:

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 464 s
         fail setup/func/SS: -0.087436 ns (at least 0), u_cmd_path.u_retry.restored[0]$_DFFE_PP_/QN to u_cmd_path.u_retry.seq_row[2]$_DFFE_PP_/D; 260 of 20900 endpoints miss, by 9.179 ns in all
         fail setup/mbist/SS: -0.087436 ns (at least 0), u_cmd_path.u_retry.restored[0]$_DFFE_PP_/QN to u_cmd_path.u_retry.seq_row[2]$_DFFE_PP_/D; 260 of 20897 endpoints miss, by 9.179 ns in all
   PASS  clocks       33 of 33 items passed, 1257 s
   FAIL  sdc          29 of 31 items passed, 1260 s
         fail uncertainty/func: clk setup: 0.02499 ns (above 0 and at least 0.025)
         fail uncertainty/mbist: clk setup: 0.02499 ns (above 0 and at least 0.025)
   figures: period_ns=0.833 setup_slack_ns=-0.087436 hold_slack_ns=0.007731 timed_endpoints=64611

The ``sdc`` failure is in the first version of the grade's constraints, which took the release's 3% of the period (24.99 ps). The grade's constraints now set the limits' 25 ps, which moves no path by more than 0.01 ps.

Misses by class
---------------

Misses and ends within 25 ps of a miss, with the worst slack and the most logic levels (cells that are not buffers or inverters) and cells of a missing path in each class. The script's timer reads the worst end 0.1 ps lower than the sign-off.

.. list-table::
   :header-rows: 1

   * - Class
     - Misses
     - Within 25 ps
     - Worst slack (ps)
     - Levels
     - Cells
   * - command history search into the retry entry
     - 228
     - 107
     - -87.5
     - 15
     - 18
   * - command history search into the host command ready
     - 5
     - 12
     - -54.9
     - 11
     - 16
   * - decode, compare and select, and its checker copy
     - 12
     - 22
     - -54.9
     - 14
     - 19
   * - write buffer to the encoders and the DFI registers
     - 1
     - 5
     - -16.9
     - 13
     - 17
   * - read-arrival trackers and read slots
     - 0
     - 1
     - +16.3
     - 11
     - 14
   * - ports
     - 0
     - 1
     - +24.8
     - 0
     - 2
   * - macro access (typical-only views, estimates)
     - 14
     - 50
     - -48.4
     - 14
     - 15

The worst path of each class:

.. code-block:: text

   history_retry          u_cmd_path.u_retry.restored[0]$_DFFE_PP_/QN -> u_cmd_path.u_retry.seq_row[2]$_DFFE_PP_/D
   mirror_host            u_cmd_path.u_history.valid[14]$_DFFE_PP_/QN -> u_cmd_path.u_host_cmd.sch_wr_ready$_DFF_P_/D
   decode_compare_select  u_read_path.u_lockstep.input_word[608]$_DFF_P_/QN -> u_read_path.u_lockstep.u_checker.decoded_uncorrectable[7]$_DFF_P_/D
   write_encode           u_cmd_path.u_history.valid[23]$_DFFE_PP_/QN -> u_cmd_path.u_write_buffer.job_count[4]$_DFF_P_/D
   arrival_slots          u_read_path.g_channel[1].u_arrival.read_pointer[0]$_DFFE_PP_/QN -> u_read_path.g_channel[1].u_arrival.elapsed[6]$_DFF_P_/D
   ports                  u_read_path.u_lockstep.first_cause[7]$_DFFE_PP_/QN -> err_lockstep
   macro                  u_read_path.g_channel[1].u_return_buffer.g_macro[1].u_mem.u_macro/rdata_out[0] -> u_read_path.u_dcs.decoded_uncorrectable[5]$_DFF_P_/D

Cause
-----

At 0.938 ns release 1.0.1 had 46.4 ps to spare and ECO 1 left 14.4 ps. The 105 ps that the period takes away then leaves -87.4 ps, 32 ps below the -56 ps that release 1.0.1 alone would give. The worst path is the history's search (one AND and four OR levels) into the retry entry's row select (nine levels), 14 cells with no buffer between RVT scan flip-flops. ECO 1's patch cells lie on it (``eco1_*``), placed into the release's free sites. Its launch clock arrives 33.6 ps after its capture clock, of which 27.8 ps is the derate on the shared clock path that pessimism removal gives back, so the clock terms cost it 5.8 ps and a balanced tree has little to give.

Nine in ten misses end in the history and retry controller, and the rest in the decode stage (from the return-buffer macros, whose slack is an estimate on their typical-only view, or from the DFI input registers), the compare and select stage and the history's free-entry search into the scheduler's ready. The read-arrival trackers and the ports meet. The two directions of the history and retry loop both miss (history to retry -72.2 ps, retry to history -41.9 ps), so no skew can be moved from one to the other. The grade therefore starts with synthesis and repair aimed at the new period, with threshold-voltage swaps where they pay, before any change to the floorplan or the tree (run g01).
