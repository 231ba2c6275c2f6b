g01 Synthesis and repair aimed at 0.833 ns
==========================================

The first layout of the grade is the release's flow with nothing changed but the target: synthesis of the patched sources with the release's script and the grade's constraints (0.833 ns), the release's floorplan, grid, scan and placement settings, the pins copied from the release's layout, and each repair after placement, the tree and global routing aimed at 0.833 ns. The repairs load SS and FF and swap threshold voltage where setup needs it, and repair hold after setup at every stage. Run g01 is ``make grade`` on the first version of the grade's constraints (commit 4b7082c with the 25 ps setup uncertainty of af42fb0), then the sign-off's timing and ``frozen`` groups alone (``signoff run signoff/penpont_dmc_4800.toml --only timing,frozen`` with its own ``--out``).

Cause and change
----------------

At the start (run g00) the worst paths were built for 0.938 ns. Synthesis for 0.833 ns gives 37,777 cells of 5,730 um2 (the release's netlist: 37,374 cells of 5,713 um2, 0.3% less area), with 2.8% SLVT cells against 1.8%. After the scan swap the floorplan is at 54.11% against the release's 54.00%.

Result
------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 472 s
   PASS  electrical   19 of 19 items passed, 473 s
   PASS  corners      14 of 14 items passed, 476 s
   PASS  slack        63 of 63 items passed, 476 s

The sign-off reads +35.4 ps of setup slack at SS (``u_read_path.u_lockstep.input_word[575]`` to the checker's ``decoded_uncorrectable[6]``) and +7.1 ps of hold at FF. The run was stopped before the clock and constraint audits, which run g02 covers. On the sign-off's parasitics ``scripts/path_classes.tcl`` finds no end within 25 ps. Within 60 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Start (g00)
     - g01, ends within 60 ps
     - g01, worst slack (ps)
   * - command history search into the retry entry
     - 228 misses, -87.5 ps
     - 10
     - +44.6
   * - decode, compare and select, and its checker copy
     - 12 misses, -54.9 ps
     - 5
     - +35.4
   * - macro access (estimates)
     - 14 misses, -48.4 ps
     - 11
     - +36.6
   * - every other class
     - 6 misses, -54.9 ps
     - 0
     - over +60

Both directions of the history and retry loop now meet with room (history to retry +51.0 ps, retry to history +137.2 ps), so the tree is left balanced and no useful skew is taken. The tree's skew at SS is 27.5 ps by the project's script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 0.833 ns (g00)
     - g01
   * - Setup at SS, sign-off
     - -87.4 ps, 260 misses
     - +35.4 ps
   * - Hold at FF, sign-off
     - +7.7 ps
     - +7.1 ps
   * - Placed cells
     - 45,167
     - 45,557
   * - SLVT share
     - 3.4%
     - 4.3%
   * - Utilization at the floorplan and after fill, with taps and macros
     - 54.00%, 58.64%
     - 54.11%, 58.64%

The review of the grade's plan (finding G11) then set the scheduler and DFI outputs to 374 ps, so the layout was built again as run g02 with the final constraints.
