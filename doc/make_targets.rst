Make targets
============

Penpont-DMC is built by make from the committed files. A clean checkout builds in a plain ``build/`` folder of its own, and every result there is rebuilt from the committed files. A stage is redone only when the content of its inputs changes. Each release after 1.0.1 applies its patch sets, in order, to a copy of the frozen sources with a design description of its own, so the frozen RTL and scripts still rebuild release 1.0.1.

.. list-table:: Copies of the sources
   :header-rows: 1

   * - Release
     - Copy
     - Patch sets, in order
   * - 1.1, 1.2, 1.3
     - ``build/eco1``
     - ``eco/``
   * - 1.3.1
     - ``build/release131``
     - ``eco/``, ``eco/1.3.1/``
   * - 1.2.1
     - ``build/release121``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``
   * - 1.4
     - ``build/metal``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``

Test and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make ci``
     - The test command, as CI runs it: sign-off of lock, design, bench, coverage and mutants, synthesis and the flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the constraints on the placed layout, the floorplan and scan check, the four-state reset check, the lock checks of the DDR5-4800 grade's and the respin's configurations, and beside these every bench run of the patched copies marked in CI below
   * - ``make signoff``
     - Every release from a clean checkout to GDS and hand-off views, release 1.0.1 first and then the other configurations side by side, each with the project's checks on its layout and its whole sign-off (``RECORD=--record`` renews ``runs/signoff.csv``)
   * - ``make signoff-release``, ``make signoff-eco1``, ``make signoff-grade``, ``make signoff-respin``
     - One configuration of ``make signoff`` alone: release 1.0.1, ECO 1, the DDR5-4800 grade and the respin, each with its layout, checks and sign-off
   * - ``make signoff-metal``
     - Release 1.4's layout, its project's checks and its sign-off with ``signoff/penpont_dmc_metal.toml``

Release 1.0.1
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make bench``
     - Every testbench run in Verilator, with a pass count
   * - ``make bench-cases``
     - Each bench check added for a survivor or a gap, on the edited copy that it must fail on (outside CI)
   * - ``make bench-depth16``
     - The bench at ``HISTORY_DEPTH`` 16, for the rate at the bottom of the accepted range
   * - ``make model``
     - The Murphi models of the replay and ordering rules (outside CI)
   * - ``make place``
     - Synthesis, floorplan, power grid, scan and placement into ``build/``
   * - ``make check-floorplan``
     - The floorplan targets and the scan chains on the placed layout
   * - ``make gds``
     - The back end: clock tree, routing, ECO stage, fill and GDS
   * - ``make handoff``
     - The hand-off views of the final layout into ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC
   * - ``make views``
     - The LEF and Liberty of the last hand-off copied into ``views/``
   * - ``make checks``
     - The project's own checks: skew, layout targets, floorplan targets after the tree, scan shift, TAP and memory BIST on the final netlist, and the Liberty models against flat timing
   * - ``make check-floorplan-tree``
     - The floorplan targets again, with the utilization after the clock tree and its repair
   * - ``make check-netlist``
     - TAP and memory BIST runs on the final netlist
   * - ``make check-model``
     - The Liberty models against flat timing at SS, TT and FF
   * - ``make ir-map``
     - The drop map and hot-spot figures of :doc:`ir_drop`, from the voltage files of the last whole sign-off run
   * - ``make readme-picture``
     - The picture of the routed release layout (``doc/layout.png``), from ``build/final/penpont_dmc.def``

ECO 1, release 1.1
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-src``
     - ECO 1's patched copy of the sources in ``build/eco1``, with its design description
   * - ``make eco-bench``
     - Every testbench run on ECO 1's patched copy (in CI)
   * - ``make eco-bench-frozen``
     - The ECO's bench patch on the frozen RTL, where the alert sweep must fail (outside CI)
   * - ``make eco-bench-cases``
     - The ECO's bench checks on the kept edits that they must fail on (outside CI)
   * - ``make eco1``
     - ECO 1 on the release's routed database: synthesis of the patched copy, the changed cones, the layout stage, GDS and both equivalence proofs
   * - ``make eco1-equiv``, ``make eco1-equiv-rtl``
     - The ECO netlist proved equal to the patched RTL's synthesis, and to the patched RTL
   * - ``make eco1-handoff``
     - The release 1.1 views
   * - ``make eco1-checks``
     - The project's checks on the ECO layout
   * - ``make eco1-picture``
     - The picture of the changed area

DDR5-4800 grade, releases 1.2 and 1.2.1
---------------------------------------

``make grade-TARGET`` runs any release rule on the grade's folder, ``build/ddr5_4800``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make grade``
     - The DDR5-4800 grade from synthesis of the patched sources to GDS, in ``build/ddr5_4800``
   * - ``make grade-handoff``
     - The grade's views
   * - ``make grade-checks``
     - The project's checks on the grade's layout
   * - ``make grade-equiv``
     - Equivalence of the grade's placed netlist with the patched RTL
   * - ``make grade-pins-case``
     - The pin copy seen to stop on a layout that lacks a pin
   * - ``make grade-picture``
     - The grade's picture (``doc/layout_4800.png``)
   * - ``make grade-ir-map``
     - The grade's drop map, from its last whole sign-off run
   * - ``make grade-start-timing``
     - Release 1.1's layout timed at the grade's limits
   * - ``make grade-start-classes``, ``make grade-classes``
     - The setup paths of release 1.1's layout and of the grade's, by class (:doc:`plan`, DDR5-4800 speed grade)
   * - ``make release121-src``
     - Release 1.2.1's copy of the sources in ``build/release121``, with the patches of ``eco/``, ``eco/1.3.1/`` and ``eco/orders/`` and its design description at 0.833 ns
   * - ``make release121-bench``
     - Every bench run at 0.833 ns on release 1.2.1's copy
   * - ``make release121-seeds``
     - The random test at seeds 1 to 200 at 0.833 ns on release 1.2.1's copy, where every run must pass with every order judged

Respin, release 1.3
-------------------

``make respin-TARGET`` runs any release rule on the respin's folder, ``build/respin``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make respin``
     - The respin from synthesis of the patched sources to GDS, in ``build/respin``, with the spare-cell stage in placement
   * - ``make respin-handoff``
     - The respin's views
   * - ``make respin-checks``
     - The project's checks on the respin's layout
   * - ``make respin-check-spares``
     - The spare-cell check, seen to fail with a cluster taken out
   * - ``make respin-equiv``
     - Equivalence of the respin's placed netlist with the patched RTL
   * - ``make respin-ir-map``
     - The respin's drop map
   * - ``make respin-readme-picture README_PICTURE=doc/layout_respin.png``
     - The respin's picture
   * - ``make respin-divergence``
     - ECO 1's patch cut at its divergence point
   * - ``make respin-layer-rc``
     - The per-layer wire values fitted to the sign-off's extraction of release 1.0.1, for a comparison with those of ``flow/respin.tcl``
   * - ``make respin-correlation``
     - The router's timing of the respin's layout against its last sign-off, one corner a session

Release 1.3.1
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make release131-src``
     - Release 1.3.1's copy of the sources in ``build/release131``, with the patches of ``eco/`` and ``eco/1.3.1/`` and its design description
   * - ``make release131-bench``
     - Every bench run on release 1.3.1's copy (in CI)
   * - ``make release131-bench-cases``
     - The checks that ``eco/1.3.1/`` adds, on the kept RTL edits that they must fail on (outside CI)
   * - ``make release131-seeds``
     - The random test at seeds 1 to 200 at 0.938 and 0.833 ns on release 1.3.1's bench, where every run must pass
   * - ``make release13-seeds``
     - The same runs on release 1.3's bench, whose failures are listed and not judged
   * - ``make release131-triple-errors``
     - Each data failure of ``make release13-seeds`` explained as a triple error (runs/e00_diagnosis)
   * - ``make orders-bench-cases``
     - The order checks of ``eco/orders/`` on the kept RTL edits that they must fail on (outside CI)

Release 1.4
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make metal-src``
     - Release 1.4's copy of the sources in ``build/metal``, with the patches of ``eco/``, ``eco/1.3.1/``, ``eco/orders/`` and ``eco/1.4/`` and its design description
   * - ``make metal-bench``
     - Every bench run on release 1.4's copy
   * - ``make metal-bench-cases``
     - The checks that ``eco/1.4/`` adds, on the kept RTL edits that they must fail on (outside CI)
   * - ``make metal-seeds``
     - The random test at seeds 1 to 200 at 0.938 ns on release 1.4's copy, where every run must pass
   * - ``make metal-bench-frozen``
     - Release 1.4's bench on release 1.3.1's sources at 0.938 ns, where the error-log tests must fail
   * - ``make metal``
     - The metal-only ECO on release 1.3's routed database (``make metal-final``, ``flow/metal.tcl``, into ``build/metal/final``), its GDS (``make metal-gds``) and the synthesis of release 1.4's sources (``make metal-synth``), the golden netlist of the sign-off's equivalence. ``make respin`` must have built the respin first
   * - ``make metal-handoff``, ``make metal-views``
     - Release 1.4's views from its layout into ``build/metal/handoff/``, and the abstract and timing models copied into ``views/metal/``
   * - ``make metal-checks``
     - The project's checks on release 1.4's layout (skew, floorplan and layout, scan shift of every chain, TAP and BIST on the final netlist, the Liberty models against flat timing)
   * - ``make metal-check-spares``
     - The spare-cell check with the list of spares that the change took (``build/metal/final/spares.txt``): the spares taken and the pool left by cluster and type, after its kept bad inputs fail
   * - ``make metal-frozen-cases``
     - The frozen check of ``signoff/penpont_dmc_metal.toml`` on a copy of the final DEF with one M8 stripe moved and on one with an untaken spare moved by a site, each of which must fail
   * - ``make metal-picture``, ``make metal-ir-map``
     - Release 1.4's layout picture (``doc/layout_metal.png``) and the drop map of its last whole sign-off run (``doc/ir_map_metal.png``)
