m03 Release 1.4 and release 1.2.1 sign-off, run r15
===================================================

Run r15 is ``make signoff RECORD=--record`` on a fresh clone of commit 001b7b9 with a plain, empty ``build/``. It built release 1.0.1 with its views and checks, the respin and the patched copies, then ECO 1, the DDR5-4800 grade, the respin and the metal-only ECO side by side with five sign-off runs at once, in 2 hours 20 minutes.

What failed, and what was run again
-----------------------------------

Two things stopped the run from ending in five passes:

* With five sign-off runs side by side, the kernel killed ECO 1's run for memory (``Out of memory: Killed process ... anon-rss:6621128kB``), after its ``frozen`` check had passed. ``make signoff`` now runs four configurations at a time (commit bb35c7a). ECO 1's ``make signoff-eco1 RECORD=--record`` was run again alone on the same build.
* Release 1.4's sign-off failed its ``design`` check with ``fail bench/runs: 13 runs (at most 12)``: the error-log run had been added to the twelve runs of the design description. Every other check passed (29). The run now takes the place of the second random seed in ``build/metal``'s description, since ``make metal-seeds`` runs seeds 1 to 200 (commit bb35c7a). The clone was brought to bb35c7a, which changes no layout, and ``signoff run signoff/penpont_dmc_metal.toml --record`` was run again on the same build.

The results:

.. code-block:: text

   SIGNOFF PASS penpont_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_respin: 30 passed; not applicable: antenna, levels, faults, record
   CORRELATION PASS
   SIGNOFF PASS penpont_dmc_4800: 30 passed; not applicable: antenna, levels, faults, record
   ECO 1, run again alone on the same build:
   SIGNOFF PASS penpont_dmc_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF FAIL penpont_dmc_metal (not signed off): 29 passed; failed: design; not applicable: antenna, levels, faults, record

   after commit bb35c7a, on the same build:
   SIGNOFF PASS penpont_dmc_metal: 30 passed; not applicable: antenna, levels, faults, record

Byte for byte
-------------

The final DEF and netlist of releases 1.0.1, 1.1, 1.2 (1.2.1's layout) and 1.3 (1.3.1's layout) have the sha256 sums that run r14 recorded (runs/e01_release_131), so the move of the patch sets (finding M5) and the new copies changed none of them. Release 1.4's DEF and netlist equal those of the working build on which runs m00 to m02 were made:

.. code-block:: text

   d2d72292557e6d48465792deade0748652a10ccaf252385e71ae48cda685a0dd  build/metal/final/penpont_dmc.def
   5fde34a5674869274c73fad4f42838d7651fd6a6f8674d427e9662a5ca91ba71  build/metal/final/penpont_dmc.v

The project's checks
--------------------

On release 1.4's layout: skew (``clk`` 29.6 ps at SS, port registers within 18.4 ps of the mean), floorplan and layout (SLVT 1.40% of the cells), scan shift through the 16 chains with the four taken spare flip-flops in place, the TAP and BIST runs on the final netlist, the Liberty models against flat timing (0.5 ps at most), the spare-cell check with the taken list (27 spares taken in 8 clusters, 1,359 left tied with open outputs; its three kept bad inputs failed as they must) and the frozen table's two trials (``fail layer/M8`` and ``fail base_layers`` as they must). The other layouts' checks passed as in r14.

Figures
-------

Release 1.4's sign-off on the ECO's layout, against release 1.3's (r14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r15)
     - Release 1.3.1 (r14, r15)
   * - Worst setup slack at SS, every mode
     - +106.0 ps
     - +106.0 ps
   * - Worst hold slack
     - +15.2 ps
     - +15.2 ps
   * - Power at the virus load
     - 76.44 mW
     - 76.44 mW
   * - Drop, VDD and VSS
     - 7.27 mV (1.04%), 12.04 mV (1.72%)
     - the same
   * - Port registers about their mean, SS
     - 18.4 ps
     - 
   * - Wire length
     - 324,622 um
     - 323,884 um
   * - Timed end points
     - 64,821
     - 64,809
   * - Coverage, lines and branches
     - 98.6%, 95.9%
     - 98.4%, 95.8%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ``frozen``
     - 9 of 9: 0 cells added, removed, resized or moved; base layers, V7 to M9, ports, pins, pin order and outline unchanged; 97 nets rerouted (goal 100)
     - 
   * - DRC beyond stock markers, LVS
     - 0 (108,152 stock markers in the 39 windows drawn), pass
     - 0, pass

Release 1.4 times 12 more end points than release 1.3, among them the data inputs of the four sequence registers, which were tied before; the others were not traced. The surviving mutants are those of release 1.3.1 in the same run (numbers 5, 10 and 22). ``runs/signoff.csv`` holds release 1.4's rows from this run. The grade's power moved from 84.8886 to 84.8872 mW with its new bench, and every other recorded figure of releases 1.0.1, 1.2.1 and 1.3.1 equals r14's.

Release 1.2.1's figures equal release 1.2's of r14 (setup +30.4 ps at 0.833 ns, hold +9.0 ps, 84.89 mW, VDD 1.14% and VSS 1.93% of drop, coverage 98.4% and 95.8%, mutants 27 of 30 and 19 of 20), now with the bench of ``build/release121``. Release 1.3.1's and 1.0.1's equal r14's.
