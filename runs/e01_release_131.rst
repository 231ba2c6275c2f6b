e01 Release 1.3.1 sign-off, run r14
====================================

Release 1.3.1 is release 1.3's layout judged with the corrected bench of ``eco2/`` (:doc:`e00_diagnosis`). Its sign-off is the respin's configuration, ``signoff/penpont_dmc_respin.toml``, which since commit 91167ce reads the design description of the copy with the second patch set (``build/eco2/design.json``). That copy's RTL is release 1.3's; only the bench differs.

Whole sign-off run r14
----------------------

Run r14 is ``make signoff RECORD=--record`` on a fresh clone of commit 445373d with a plain, empty ``build/``, on a new machine, in 107.5 minutes (1:47:34 wall clock). It built release 1.0.1 with its views and checks, then ECO 1, the DDR5-4800 grade and the respin side by side, each building its layout, views and the project's checks before its sign-off run on four cores:

.. code-block:: text

   SIGNOFF PASS penpont_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_4800: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_respin: 30 passed; not applicable: antenna, levels, faults, record
   CORRELATION PASS
   correlation fails on tests/cases/correlation_setup_moved.sed as it must

The project's checks passed on all four layouts (skew, floorplan and layout, scan shift of the 16 chains, the four TAP and BIST runs on the final netlist, the Liberty models against flat timing), and on the respin's the spare-cell check (``SPARES PASS``, 1,386 cells in 63 clusters, 2.80% of 49,473 placed cells; it failed on ``tests/cases/spares_cluster_removed.py`` as it must). The correlation gave the table of run s03 again, to the tenth of a picosecond.

What moved against r13
~~~~~~~~~~~~~~~~~~~~~~

Run r13's build was on a machine that has since been replaced, so its DEF and netlist could not be compared byte for byte. What was compared: the 56 figures of ``runs/signoff.csv`` that r14 wrote with ``--record`` over the four configurations, against r13's committed rows. 55 are equal to the last digit, among them every layout figure (cells, cell area, wire length, worst setup and hold slack, timed end points) of the four layouts. The one that moved is the respin's power at the virus load, 76.4416 to 76.4403 mW: its bench now differs, and the virus run's activity with it. The ``rebuilt`` check found the committed LEF equal and the Liberty models within 1% for every layout. The respin's coverage with the corrected bench is 98.4% of lines and 95.8% of branches (98.5% and 96.1% with release 1.3's bench; the random runs' stimulus changed), and the mutants 27 of 30 and 19 of 20, with the same four survivors.

So that the next whole run can compare byte for byte, these are r14's final DEF and netlist (sha256; the GDS files carry their date and are left out):

.. code-block:: text

   5d6bfca4251ed58a852dc13f1e96a215348012918184eb942832130dda9f9294  build/final/penpont_dmc.def
   ca61f80e462a3d66fad9bdb5a583b75d2c0002e2b774c508f338e0b7cb359dd4  build/final/penpont_dmc.v
   4acfbc27c122767a389315c2eec67ac0784ae10282451a366bdfb3feaa61f5d0  build/eco1/final/penpont_dmc.def
   cbabf134ea1816cac42a252cb2f69928325ef929b84848615dc5e8e94fbeca92  build/eco1/final/penpont_dmc.v
   b082a66ee09db809a01ce6576b8d405bd28d74a2e0c8a44c30bc27b54e1d2244  build/ddr5_4800/final/penpont_dmc.def
   79669a735c08a262e1c9ff5536775ea46c938327be5605e328710b654261e25d  build/ddr5_4800/final/penpont_dmc.v
   b7d3da8614ec79233cfabbec1aa357ece0f84b0a7ae8d363bff720ac9ea74ef9  build/respin/final/penpont_dmc.def
   7177dea55c398c3e7955d400c02838889a40a83ca7f3e9e0d527533765dd0a44  build/respin/final/penpont_dmc.v

Release 1.3.1's figures
~~~~~~~~~~~~~~~~~~~~~~~

From the respin's sign-off in r14: setup +106.0 ps at SS and hold +15.2 ps (the worst of SS and FF), in the func, shift and mbist modes at SS, TT and FF; skew 29.7 ps, port registers 18.4 ps about their mean; 76.44 mW at TT at the virus load, with static drop VDD 1.04% (7.27 mV) and VSS 1.72% (12.04 mV) against 2.4%; 4.0 cycles a line; 0 router and DRC violations (108,151 stock markers not judged), LVS pass; 6 of 6 views rebuilt. The spare pool and the slack reserve are untouched.

Release run
~~~~~~~~~~~

``signoff run signoff/penpont_dmc_respin.toml --release -j 8`` on r14's build, with its own ``--out``, ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS penpont_dmc_respin: 31 passed; not applicable: antenna, levels, faults

Its record check compared the figures with the rows that r14 wrote into ``runs/signoff.csv``, which this commit holds. Commits after 445373d change documents, run records and ``runs/signoff.csv`` only.
