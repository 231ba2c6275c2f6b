s02 Respin with the derived pool and the fitted wire values
===========================================================

Run s02 is the respin's layout as released: ``make respin respin-handoff respin-equiv respin-checks respin-check-spares`` at commit a6af0f8 (the hand-off views and the correlation rule followed in 73dbbd1), then a whole sign-off run, ``signoff run signoff/penpont_dmc_respin.toml --out`` with its own folder, 8 jobs, 36 minutes.

Cause and change
----------------

Against trial 2 of run s01 three things changed. Each cluster now holds the mix that run s00 derived from ECO 1's patch (22 cells, with AO32, OA211, OA21, OA22, OR3, OR5 and AND2 for the patch's families). The flow's wire estimates take the values fitted to the sign-off's extraction of release 1.0.1 (run s03), in ``flow/respin.tcl`` alone. And the routed layout is extracted by the open extractor, which the sign-off also uses, because the router's own extractor read 11% more capacitance than the sign-off's on release 1.0.1's layout.

Result
------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 769 s
   PASS  corners      14 of 14 items passed, 770 s
   PASS  drc          3 of 3 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 1880 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for penpont_dmc_respin: run once with --record, and commit it
   figures: ... power_mw=76.442 period_ns=0.938 setup_slack_ns=0.10602 hold_slack_ns=0.015153 ...
   SIGNOFF FAIL penpont_dmc_respin (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check but ``record`` passed, which fails until a run with ``--record`` writes the respin's rows (run r13). The worst setup path at SS runs from the return-buffer register file ``g_channel[1].g_macro[1]`` to ``u_dcs.decoded_uncorrectable[6]`` (+106.0 ps, an estimate through the typical-only view), and the worst hold path at FF from ``u_mirror.open_banks[23]`` to ``open_banks[22]`` (+15.2 ps). The flow's own last timing read +17.7 ps against 0.850 ns, which is +105.7 ps at 0.938 ns, and +15.1 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or target
     - s01 trial 1
     - s02
   * - Setup at SS, every mode
     - at least 70 ps
     - +114.4 ps (timing only)
     - +106.0 ps
   * - Hold at SS, TT and FF
     - at least 10 ps
     - +38.3, +25.3, +15.6 ps
     - +35.7, +23.3, +15.2 ps
   * - Core-clock skew, sign-off
     - 80 ps
     -
     - 29.7 ps
   * - Port registers about their mean arrival
     - 30 ps
     -
     - 18.4 ps
   * - Power at the virus load, drop VDD and VSS
     - 2.4%
     -
     - 76.4 mW, 1.04% and 1.72%
   * - Placed cells, spares
     - 1.5 to 3% spares
     - 48,791, 1,083 (2.2%)
     - 49,473, 1,386 (2.80%)
   * - SLVT share
     - at most 25%
     - 2.2%
     - 1.4%
   * - Utilization at the floorplan, final
     - 54% within one point
     -
     - 54.10%, 60.87%
   * - Farthest control register from a cluster
     - about 15 um
     - 14.95 um (placed)
     - 14.02 um
   * - Coverage, mutants
     - 90%; 85% and 70%
     -
     - 98.5% and 96.1%; 27 of 30 and 19 of 20

The project's checks passed on the same layout: skew (29.6 ps at SS by the project's script), layout and SLVT share, floorplan and pins, scan shift through 16 chains with all 63 spare flip-flops, TAP and BIST on the final netlist, the Liberty models within 0.5 ps of flat timing, the spare check with cluster 040 taken out failing as it must, and the equivalence of the placed netlist with the patched RTL. The LEF view equals release 1.0.1's byte for byte.

The first model check of this layout compared the models with flat timing under the repair target rather than the func constraints (``sch_*`` inputs read 61 ps against 0.850 ns where the func constraints give 149 ps), and commit 649a643 fixed the rule. Both readings agreed with their model within 0.5 ps.

Whole sign-off run r13
----------------------

Run r13 is ``make signoff RECORD=--record`` on a fresh clone of commit 649a643 with a plain, empty ``build/``, in 122 minutes. It built release 1.0.1 with its views and checks, then ran ECO 1, the DDR5-4800 grade and the respin side by side, each building its layout, views and checks one step at a time before its sign-off run on four cores:

.. code-block:: text

   SIGNOFF PASS penpont_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_respin: 30 passed; not applicable: antenna, levels, faults, record
   CORRELATION PASS
   correlation fails on tests/cases/correlation_setup_moved.sed as it must
   SIGNOFF PASS penpont_dmc_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_4800: 30 passed; not applicable: antenna, levels, faults, record

Release 1.0.1's, ECO 1's and the grade's final DEF and netlist are byte for byte those of r12, and their sign-off figures equal r12's (setup +46.4, +14.4 and +30.4 ps). The respin's final DEF and netlist are byte for byte those of run s02, and of its 118 sign-off figures only the RTL simulation's run time differs. The correlation on r13's own sign-off gave the table of run s03 again. ``runs/signoff.csv`` gained the respin's rows from this run, and the other rows did not move. ``signoff run signoff/penpont_dmc_respin.toml --release`` on the same build, with its own ``--out``, then ended ``SIGNOFF PASS penpont_dmc_respin: 31 passed; not applicable: antenna, levels, faults``, its record within 2% of those rows.

The GDS files carry their date, so they differ from run to run, and the byte-for-byte comparisons are of the DEF and netlist. Commits after 649a643 change documents, run records, ``runs/signoff.csv`` and a rule that draws the drop map.
