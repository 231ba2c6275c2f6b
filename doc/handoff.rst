Hand-off views
==============

Penpont-DMC is handed to chip integration as a hard block. ``make handoff`` writes its views into ``build/handoff/`` from the final database, after the ECO stage and fill, and ``make views`` copies the abstract and the timing models into ``views/``, where they are committed. The sign-off holds each committed view equal to a fresh build, with Liberty figures within 1%. Layout, netlist, parasitics and constraints stay build products.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``penpont_dmc.gds``
     - the final layout merged with the kit's cell layouts, register files as empty cells
   * - Abstract
     - ``penpont_dmc.lef``
     - outline, signal pins as placed, supply pins at the bump landings, obstructions
   * - Timing models
     - ``penpont_dmc_ss.lib``, ``penpont_dmc_tt.lib``, ``penpont_dmc_ff.lib``
     - the func mode at SS, TT and FF
   * - Netlist
     - ``penpont_dmc.v``
     - the final netlist, without fill and tap cells
   * - Parasitics
     - ``penpont_dmc.spef``
     - the final layout extracted with the kit's rules, which have one set for every corner
   * - Constraints
     - ``penpont_dmc_func.sdc``, ``penpont_dmc_shift.sdc``, ``penpont_dmc_mbist.sdc``
     - each mode as read on the final layout, with its port budgets tied to a reference register of this tree

Abstract
--------

The block is a ``CLASS BLOCK`` macro of 151.848 x 116.910 um. Its 1,151 signal pins are the placed pin shapes. ``sch_*``, ``ahb_*``, ``hclk``, ``hresetn`` and ``err_*`` are on M5 at the north edge, ``dfi0_*``, ``dfi1_*``, ``clk`` and ``rst_n`` on M5 at the south edge, and the TAP and scan ports on M4 at the west edge.

Each supply pin has one port for each bump landing of its net (three each, 20 um squares, listed under Bumps in :doc:`floorplan`). A port holds the pieces of the net's M9 and M8 straps that lie under the landing. Obstructions cover M1 to M7 over the whole block, and the M8 and M9 straps of both nets outside the landings. Every shape on M8 and M9 is therefore either a pin or an obstruction. The abstract carries no antenna figures.

The router's abstract writer gives each supply net its whole M9 straps as one pin and no M8 pin, and it obstructs every layer over the block, the supply pins included. ``flow/abstract.tcl`` keeps the writer's signal pins and writes the supply pins and obstructions again from the database and from ``build/pdn/power_sources.toml``.

Timing models
-------------

Each corner's model is written in a router session of its own with that corner's Liberty, because with several corners loaded a model can take another corner's clock-to-output times. The session reads the hand-off parasitics and a copy of the func constraints without ``set_driving_cell``, because the writer would count the clock port's driver into every arc and the top adds its own driver. The router's timing of gate inputs that carry one signal as switching together is turned off, so that the models agree with the sign-off timer (see ``tools/README.rst``).

A model has setup and hold checks from every timed input to its clock, clock-to-output arcs with a late and an early table, the clock tree's shortest and longest paths, and the minimum period and pulse width of each clock. Its delay arcs are nominal, so the top's own derates (5% late and early, as the specification's OCV) apply to them. Its checks already hold the block's derates, which the top does not apply to checks. The register files have a typical view only, so figures through them are estimates. The model's area attribute (9,575 um2) is smaller than the outline (17,753 um2), and a floorplan at the top takes the abstract's size.

``rst_n``, ``tms``, ``tdi`` and ``trst_n`` are bounded in the block by ``set_max_delay -ignore_clock_latency``. The model folds the capture clock latency into its checks, so at the top such a bound reads optimistic by that latency (175 ps for ``rst_n`` and 60 ps for the TAP inputs at SS). The top must bound these ports on the flat netlist or leave that margin.

Model check
-----------

``scripts/check_model.py`` times each corner's model alone in sta, in a wrapper that instantiates it, and compares every port group's worst setup and hold slack with flat timing of the hand-off netlist and parasitics under the same constraints. The wrapper gets the flat session's clocks, uncertainty, loads, case analysis, exceptions and global derates. Each port delay that counts from the reference register becomes a delay at the ideal clock port, plus that register's late clock arrival for setup and its early one for hold, as the flat timer takes it. A group fails when its model and flat slacks differ by more than 2 ps, or when one of the two leaves it untimed.

The tolerance covers the model's clock-to-output tables, whose load steps around the 5 fF port load reach 40 fF. Read linearly, they leave an output up to about 1 ps off the flat figure. ``make check-model`` runs the check at SS, TT and FF after running it on ``tests/cases/model_ff_at_ss.txt``, the FF model against SS flat timing, where it must fail.

.. list-table:: Largest model and flat differences on the release layout
   :header-rows: 1

   * - Corner
     - Groups
     - Largest difference
     - Where
   * - SS
     - 13, setup and hold
     - 0.9 ps
     - ``scan_out`` setup, model 229.9 ps, flat 230.8 ps
   * - TT
     - 13, setup and hold
     - 0.6 ps
     - ``scan_out`` setup
   * - FF
     - 13, setup and hold
     - 0.4 ps
     - ``scan_out`` setup
   * - FF model at SS
     - 13, setup and hold
     - 341.1 ps
     - ``scan_out`` setup. 25 of the 26 checks fail; only ``hresetn`` hold lies within the tolerance (0.2 ps)

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed database of release 1.0.1 (runs/r11). ``make eco1-handoff`` writes its views into ``build/eco1/handoff/`` by the same rules and scripts, run over the ECO's folders, and ``make eco1-views`` copies its abstract and timing models into ``views/eco1/``, which the ECO's sign-off configuration holds equal to a fresh build. The abstract is byte for byte the one of release 1.0.1, since the ECO keeps the outline, the pins and the grid. The timing models change with the ECO's logic and are checked against flat timing of the ECO layout by ``make eco1-checks``:

.. list-table:: Largest model and flat differences on the ECO layout
   :header-rows: 1

   * - Corner
     - Groups
     - Largest difference
     - Where
   * - SS
     - 13, setup and hold
     - 0.9 ps
     - ``scan_out`` setup, model 218.2 ps, flat 219.1 ps
   * - TT
     - 13, setup and hold
     - 0.6 ps
     - ``scan_out`` setup
   * - FF
     - 13, setup and hold
     - 0.5 ps
     - ``scan_out`` setup

Release 1.2, DDR5-4800
----------------------

Release 1.2 is the DDR5-4800 speed grade, a layout of its own at 0.833 ns (runs/g02). ``make grade-handoff`` writes its views into ``build/ddr5_4800/handoff/`` with the same rules and scripts, run by a sub-make over the grade's folders with its constraints, and ``make grade-views`` copies the abstract and the timing models into ``views/ddr5_4800/``, which the grade's sign-off configuration holds equal to a fresh build. Each corner's timing model is written in a session of its own, from the grade's func constraints without their driving cell.

The abstract is byte for byte release 1.0.1's, which release 1.1 also kept. The grade's pins are copied from the release's layout, its outline, grid and bump landings are the release's, and the abstract's obstructions cover the whole die on M1 to M7 and only the grid's straps on M8 and M9, so nothing in the grade's own placement and routing reaches the LEF. The timing models, netlist, parasitics and constraints are the grade's own. ``make grade-checks`` compares each model with flat timing of the grade's layout:

.. list-table:: Largest model and flat differences on the grade's layout
   :header-rows: 1

   * - Corner
     - Groups
     - Largest difference
     - Where
   * - SS
     - 13, setup and hold
     - 0.3 ps
     - ``scan_out`` setup, model 249.5 ps, flat 249.8 ps
   * - TT
     - 13, setup and hold
     - 0.4 ps
     - ``dfi0_*`` outputs setup, model 276.0 ps, flat 276.4 ps
   * - FF
     - 13, setup and hold
     - 0.3 ps
     - ``dfi0_*`` outputs setup, model 326.0 ps, flat 326.2 ps

Release 1.3, respin
-------------------

Release 1.3 is the respin, a new layout at 0.938 ns with spare cells (runs/s02 and r13). ``make respin-handoff`` writes its views into ``build/respin/handoff/`` with the same rules and scripts, run by a sub-make over the respin's folders, and ``make respin-views`` copies the abstract and the timing models into ``views/respin/``, which the respin's sign-off configuration holds equal to a fresh build. The timing models and the hand-off SDC are written from the release's constraints, not from the respin's repair target, and each corner's model in a session of its own. The hand-off SPEF is the router's own extraction, as for the earlier releases, while the respin's flow times its routed layout on the open extractor's parasitics, which the sign-off also uses (runs/s03_correlation).

The abstract is byte for byte release 1.0.1's. ``make respin-checks`` compares each model with flat timing of the respin's layout under the func constraints:

.. list-table:: Largest model and flat differences on the respin's layout
   :header-rows: 1

   * - Corner
     - Groups
     - Largest difference
     - Where
   * - SS
     - 13, setup and hold
     - 0.5 ps
     - ``sch_*`` outputs setup, model 175.7 ps, flat 176.2 ps
   * - TT
     - 13, setup and hold
     - 0.4 ps
     - ``sch_*`` outputs setup, model 285.1 ps, flat 285.5 ps
   * - FF
     - 13, setup and hold
     - 0.4 ps
     - ``dfi1_*`` outputs setup, model 371.8 ps, flat 372.1 ps

Release 1.3.1
-------------

Release 1.3.1 hands off release 1.3's views unchanged (``views/respin/``, ``make respin-handoff``). Only the bench changed, and the respin's sign-off configuration now reads the design description of the corrected copy (``build/release131/design.json``, ``build/eco2`` until release 1.4), whose RTL is the same as release 1.3's.

Release 1.4
-----------

Release 1.4 is the metal-only ECO on release 1.3's routed database (runs/m01_metal and r15). ``make metal-handoff`` writes its views into ``build/metal/handoff/`` with the respin's rules, run by a sub-make over the ECO's folders, and ``make metal-views`` copies the abstract and the timing models into ``views/metal/``, which release 1.4's sign-off configuration holds equal to a fresh build. The views are the GDS, the netlist, the LEF abstract, the SPEF, the timing models at SS, TT and FF, each corner written in a session of its own, and the SDC of each mode.

The LEF abstract is byte for byte release 1.0.1's, as the base layers, pins and upper grid are release 1.3's. The hand-off SPEF is the ECO stage's own extraction by the open extractor, which the sign-off also runs, where the earlier releases hand off the router's own extraction, about 11% higher in capacitance. The timing models are written from that SPEF, so their slack reads a few picoseconds better than release 1.3's (``sch_*`` inputs at SS 154.4 ps, against 149.0 ps). ``make metal-checks`` compares each model with flat timing of the ECO's layout under the func constraints:

.. list-table:: Largest model and flat differences on release 1.4's layout
   :header-rows: 1

   * - Corner
     - Groups
     - Largest difference
     - Where
   * - SS
     - 13, setup and hold
     - 0.5 ps
     - ``dfi1_*`` outputs setup, model 236.2 ps, flat 236.7 ps
   * - TT
     - 13, setup and hold
     - 0.4 ps
     - ``sch_*`` outputs setup, model 286.5 ps, flat 286.9 ps
   * - FF
     - 13, setup and hold
     - 0.4 ps
     - ``dfi1_*`` outputs setup, model 376.2 ps, flat 376.5 ps

Release 1.2.1
-------------

Release 1.2.1 hands off release 1.2's views unchanged (``views/ddr5_4800/``, ``make grade-handoff``). Only the bench changed: the grade's sign-off configuration reads the design description of ``build/release121``, whose RTL is release 1.2's.

Release 1.6
-----------

Release 1.6 is the respin of ``build/release16`` (run r19). ``make respin-handoff`` writes its views into ``build/respin/handoff/`` and ``make respin-views`` copies the abstract and the timing models into ``views/respin/``, which the respin's sign-off configuration holds equal to a fresh build. The LEF abstract is release 1.0.1's, since the outline, pins and grid are. Each corner's timing model is written in a session of its own from the SDC without the driving cell. Against flat timing of the final netlist with its parasitics, the largest difference of any port group is 0.5 ps at SS, 0.6 ps at TT and 0.6 ps at FF, each on channel 1's DFI outputs (setup).

Release 1.5's views, those of ``views/respin/`` at commit ce20ef1, were made the same way from run r17's layout.
