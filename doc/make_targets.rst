Make targets
============

Penpont-DMC is built by make from the committed files. A clean checkout builds in a plain ``build/`` folder of its own, and every result there is rebuilt from the committed files. A stage is redone only when the content of its inputs changes. Each release after 1.0.1 applies its patch sets, in order, to a copy of the frozen sources with a design description of its own, so the frozen RTL and scripts still rebuild release 1.0.1, whose pins, outline and bumps the later layouts keep.

.. list-table:: Copies of the sources
   :header-rows: 1

   * - Release
     - Copy
     - Patch sets, in order
   * - 1.1, 1.2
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
   * - 1.5
     - ``build/release15``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``, ``eco/1.5/``
   * - 1.6
     - ``build/release16``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``, ``eco/1.5/``, ``eco/1.6/``

The layout stages of ECO 1 (``eco/flow.mk``, ``flow/eco1.tcl``) and of the metal-only ECO of release 1.4 (``flow/metal.mk``, ``flow/metal.tcl``) stay in the tree but are no longer part of the build, since the respin's layout replaces both. They run at commit 254457b. The respin builds release 1.6, and built release 1.5 at commit ce20ef1.

Test and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make ci``
     - The test command, as CI runs it: sign-off of lock, design, bench, coverage and mutants of release 1.6, synthesis of its sources and the respin's flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the constraints on the placed layout, the floorplan and scan check, the four-state reset check, the lock check of the DDR5-4800 grade's configuration, and beside these every bench run of release 1.2.1's copy
   * - ``make signoff``
     - Release 1.0.1's layout and the copies first, then release 1.6 (the respin) and release 1.2.1 (the DDR5-4800 grade) side by side, each from synthesis to GDS and hand-off views, with the project's checks on its layout and its whole sign-off (``RECORD=--record`` renews ``runs/signoff.csv``)
   * - ``make signoff-respin``, ``make signoff-grade``
     - One configuration of ``make signoff`` alone

Release 1.0.1
-------------

The release's rules run on ``build/`` here, and on a later layout's folder through its sub-make.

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
   * - ``make check-virus``
     - Power and static drop with every clock gate open, from the activity of the last sign-off run's virus workload on the same layout, with the same figures at the bench's own activity held within 1% of that sign-off, after its kept bad inputs fail (``VIRUS_MAP`` names the picture)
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
     - Every testbench run on ECO 1's patched copy (outside CI)
   * - ``make eco-bench-frozen``
     - The ECO's bench patch on the frozen RTL, where the alert sweep must fail (outside CI)
   * - ``make eco-bench-cases``
     - The ECO's bench checks on the kept edits that they must fail on (outside CI)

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
   * - ``make grade-check-virus VIRUS_MAP=doc/ir_map_virus_4800.png``
     - The open-gate power and drop of the grade's layout and its picture, after the grade's sign-off
   * - ``make grade-classes``
     - The setup paths of the grade's layout, by class (:doc:`plan`, DDR5-4800 speed grade)
   * - ``make release121-src``
     - Release 1.2.1's copy of the sources in ``build/release121``, with the patches of ``eco/``, ``eco/1.3.1/`` and ``eco/orders/`` and its design description at 0.833 ns
   * - ``make release121-bench``
     - Every bench run at 0.833 ns on release 1.2.1's copy
   * - ``make release121-seeds``
     - The random test at seeds 1 to 200 at 0.833 ns on release 1.2.1's copy, where every run must pass with every order judged

Respin, release 1.6
-------------------

``make respin-TARGET`` runs any release rule on the respin's folder, ``build/respin``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make respin``
     - The respin from synthesis of release 1.6's sources to GDS, in ``build/respin``, with the spare-cell stage in placement
   * - ``make release15-src``, ``make release15-bench``, ``make release15-seeds``
     - Release 1.5's copy of the sources in ``build/release15`` with its design description, every bench run on it, and the random test at seeds 1 to 200 at 0.938 and 0.833 ns
   * - ``make release16-src``, ``make release16-bench``, ``make release16-seeds``
     - The same for release 1.6's copy in ``build/release16``
   * - ``make release15-bench-unmended``, ``make release16-bench-unmended``
     - Release 1.5's bench on the sources without ``eco/1.5/``'s RTL patch, and release 1.6's without ``eco/1.6/``'s, where every run that holds one of the set's checks must fail (outside CI)
   * - ``make respin-check-virus VIRUS_MAP=doc/ir_map_virus.png``
     - The open-gate power and drop of release 1.6's layout and its picture, after the respin's sign-off
   * - ``make respin-xcheck``, ``make respin-bench-depth16``
     - The four-state reset check and the bench at ``HISTORY_DEPTH`` 16 on release 1.6's sources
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
     - Every bench run on release 1.3.1's copy (outside CI)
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
