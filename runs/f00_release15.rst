f00 Release 1.5, the respin that mends four RTL faults, run r17
===============================================================

Four faults of the RTL of every release up to 1.4 were worked through the specification: commands that had waited reached the pins without DRAM spacing, a RD accepted but not issued at a stop was never returned, the core reset acted on the ports two edges late through a synchronizer whose second stage took ``rst_n``, and a core reset soon after a BIST run's done could make the TAP report a pass (:doc:`../doc/design_review`, F1 to F4). The mends add 526 output gates, two asynchronous-clear flip-flops and counters at the pins' edges and in the issue stage, beyond the reach of the spare clusters, so release 1.5 is a new respin of the patched sources (``eco/1.5/``) rather than a metal-only change.

Trial layouts
-------------

The respin's flow was first run on this machine with release 1.4's sources (the copy with no ``eco/1.5/``), then with the first cut of the mended RTL, each from synthesis to GDS in about ten minutes. The flow's own figures are against the repair target of 0.850 ns:

.. list-table::
   :header-rows: 1

   * - Sources
     - Placed cells
     - Flow setup at SS, routed (ps, at 0.850 ns)
     - Flow hold at FF (ps)
   * - Release 1.4's
     - 48,490
     - +37.2
     - +13.3
   * - Release 1.5's
     - 49,773
     - +29.1
     - +14.7

The sign-off's ``slack`` and ``electrical`` checks on the second layout gave +117.2 ps of setup and +14.7 ps of hold at 0.938 ns, and ``--only`` runs of structure, crossings, rtl, equiv, clocks, sdc, constrained, exceptions and corners passed, so the mended RTL went to the whole sign-off unchanged. The crossings check accepts the new synchronizer as the ``reset`` scheme: ``rst_n`` reaches only the asynchronous clears of its two flip-flops.

Whole sign-off
--------------

``make signoff-respin RECORD=--record`` and ``make signoff-grade`` ran side by side on the working build with the sources of commit 80c3663 (build/ a link to a cache folder, release 1.0.1's layout and the copies built first).

.. code-block:: text

   SIGNOFF PASS penpont_dmc_respin: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_cycles_per_line=4 synth_cells=38367 cell_area_um2=7546.3 power_mw=76.417 period_ns=0.938
            setup_slack_ns=0.11718 hold_slack_ns=0.014742 timed_endpoints=65367 exceptions=16
   CORRELATION PASS
   SIGNOFF PASS penpont_dmc_4800: 31 passed; not applicable: antenna, levels, faults

The first try of ``make signoff-respin`` stopped in the project's spare check: its kept bad input took out cluster 40, which in the new layout no longer alone reaches any control register, so the case did not fail. Of the 67 clusters, nine each alone reach some registers; the case now takes out cluster 43, which leaves 38 lockstep registers out of reach (commit 80c3663).

``signoff run signoff/penpont_dmc_respin.toml --release -j 8`` with an ``--out`` of its own then passed on the same build at commit c7eaa68, which records the run: ``SIGNOFF PASS penpont_dmc_respin: 31 passed``, its record check within 2% of the rows just written.

Release 1.2.1's layout rebuilt with release 1.2's figures (45,335 cells, +30.4 ps, +9.0 ps, 84.9 mW), its committed views equal, and its record check against the committed rows passed.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (r15)
     - Release 1.5 (r17)
   * - Setup at SS, hold at FF
     - +106.0 ps, +15.2 ps
     - +117.2 ps, +14.7 ps
   * - Placed cells, utilization after repair
     - 49,473, 60.32%
     - 49,773, 60.65%
   * - Spare cells
     - 1,386 in 63 clusters, 27 taken
     - 1,496 in 67 clusters
   * - Core-clock skew at SS (project's script)
     - 29.6 ps
     - 29.2 ps
   * - Power at the virus load, drop VDD and VSS
     - 76.4 mW, 1.04% and 1.72%
     - 76.4 mW, 1.07% and 1.73%
   * - Coverage, mutants
     - 98.6% and 95.9%, 27 of 30 and 19 of 20
     - 99.0% and 96.3%, 27 of 30 and 19 of 20

The project's checks on the layout passed: skew (29.2 ps at SS), floorplan and layout, scan shift through 16 chains, the five netlist runs (``stuck_reset`` among them), the Liberty models within 1.0 ps of flat timing, the spare check, the four-state reset check and the bench at ``HISTORY_DEPTH`` 16. ``stuck_reset`` also fails on release 1.2.1's final netlist, as it must on unmended RTL.

Every clock gate open
---------------------

``make respin-check-virus`` (commit 8fdd328) read the sign-off's activity of the same layout and passed in 8 minutes, after its five kept bad inputs failed:

.. code-block:: text

   load                                  mW     VDD mV        VSS mV         VDD at 1.25x  VSS at 1.25x
   bench activity                        76.42  7.45 (1.06%)  12.09 (1.73%)  1.33%         2.16%
   every clock gate open                 87.30  8.16 (1.17%)  12.60 (1.80%)  1.46%         2.25%
   gates open, logic below at its bound  97.27  9.13 (1.30%)  13.35 (1.91%)  1.63%         2.38%
   sign-off, bench activity              76.42  7.48 (1.07%)  12.10 (1.73%)
   PASS correlation: at the bench's activity, against the sign-off: power +0.00%, VDD -0.28%, VSS -0.08% (at most 1%)
   VIRUS DROP PASS

Bench
-----

``make release15-seeds`` passed 400 of 400 random runs at 0.938 and 0.833 ns. ``make release15-bench-unmended`` failed all five runs that hold the new checks on the sources without ``eco/1.5/``'s RTL patch, and ``make release15-bench-cases`` failed the AHB bound's kept edit (:doc:`../doc/verification`, Release 1.5).

Not run or not judged
---------------------

The open-gate load stays open in ``signoff/pending`` as a ``tool:`` row under the project's own key ``check-virus``, added after the sign-off runs above; ``signoff run ... --only lock`` and ``signoff lock`` accept it.

``make signoff`` was not run from a fresh clone for this release. Its steps ran on the working build, where every stage is stamped by the content of its inputs. The four-cycle wait of a sequence's own RD or WR, SEQ_GAP 1 and a REF held back longer than TRFC less 63 cycles are not exercised. Release 1.2.1 is not mended and carries the four faults as errata.
