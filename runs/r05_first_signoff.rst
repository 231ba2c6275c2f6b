r05: first whole sign-off run
==============================

The sign-off command ran every check on the routed layout of r04 (commit e6f0097, configuration as committed there), in every mode at SS, TT and FF. It took 24 minutes on 10 cores.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[26], ahb_hwdata[27] and 3 more
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 155 crossings with no [[crossing]] entry
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 10.111 % (at most 2.4), 70.8 mV at u_read_path.g_channel[1].u_return_buffer.g_macro[0].u_mem.u_macro (145.508, 16.08)
         fail drop/VSS: 11.417 % (at most 2.4), 79.9 mV at u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro (6.34, 16.08)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL penpont_dmc (not signed off): 26 passed; failed: structure, crossings, ir, record

Everything else passed: bench, coverage (98.4% of lines, 95.5% of branches), mutants (27 of 30, 17 of 20), gatesim, equiv, rtl, size, placement, macros, grid, routing, power, drc (no marker beyond the stock ones), lvs, corners, parasitics, slack (63 items: func, shift and mbist at SS, TT and FF), clocks, electrical, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +54.9 ps
   * - Hold slack, worst mode and corner
     - +9.0 ps
   * - Core-clock skew
     - 21.2 ps
   * - Port registers from the mean arrival
     - 11.4 ps
   * - Clock-pin slew at TT
     - 26.9 ps
   * - Power at the virus load, TT
     - 109.9 mW (register files 92.7 mW, clock 3.6 mW)
   * - Utilization, cells, taps and macros over the core
     - 58.4%

The structure and crossing failures were omissions in the configuration. The unread AHB inputs are listed with their reason (word accesses only, HTRANS bit 0, no register bits 30 to 26), and every crossing is listed with its scheme. A separate run of those two checks then passed (9 of 9 crossing items, 7 of 7 structure items). The record check fails until a whole run writes runs/signoff.csv.

The IR drop is a real fault of the power grid, and it is open. The register files draw 92.7 mW of the 110 mW, because the sign-off adds the specification's 3 and 4 mW a macro to their Liberty clock-pin energy, which alone gives 58.7 mW. Their M4 supply stripes are fed only where the core's 0.12 um M5 straps (5.4 um pitch) cross them, and the corner return buffers are 45 um from the nearest bump. Cells away from the macros also see a median drop of 31 mV, so the upper grid (1.6 um M8 and M9 straps at 10 um, four bumps) is too resistive as well.

Not run: the scan shift and skew checks of the project were run separately on the same layout (both pass, r04).

Whole run from a clean checkout
-------------------------------

After the configuration was mended, ``make signoff`` ran from a fresh clone of commit 7290e02, with a build folder of its own, through synthesis, the whole flow, the project's own checks (skew, layout targets, the scan shift through all 16 chains, the four-state reset check, the depth-16 virus) and the whole sign-off in every mode. It took 40 minutes and ended ``SIGNOFF OPEN penpont_dmc (not signed off): 27 passed; open: ir``, with structure (7 of 7) and crossings (9 of 9) now passing and the IR drop, at the same 10.1% and 11.4%, the one open item.
