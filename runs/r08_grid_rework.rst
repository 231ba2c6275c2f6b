r08 Power grid at the corrected load, and the hot spot
======================================================

The r06 grid was sized for 110 mW, with 92.7 mW in the register files, because the sign-off added the specification's 3 mW and 4 mW to the register files' own Liberty power. The locked limits now count each register file once, at its own power, and the virus load falls to 76 mW. The M7 straps of r06 (0.544 um at 1.62 um for each net) cover two thirds of M7, which is a signal layer, so the strap pitches of M5 and M7 were derived again at the new load (:doc:`../doc/floorplan`, Drop budget).

The sign-off cannot judge the drop at this load. Its power and ir checks, run alone on the r07 layout with the new limits, stopped before any analysis:

.. code-block:: text

   ERROR power        0 of 1 items passed, 438 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 438 s

signoff 1.6d refuses the locked ``macro_mw`` of 0.0, so both checks stand in ``signoff/pending`` with reasons that start with ``tool:``. Every drop figure here is from ``make check-ir``, the router's static analysis with the power of the virus run on each layout's own netlist (:doc:`../doc/ir_drop`). The variant runs reused the activity dump of the r07 netlist, so the few cells that a variant added took the default activity (between 94.5% and 99.5% of the pins were annotated); the before and after rows each have their own dump.

Variants
--------

Each variant was built from the floorplan to the final database from the same netlist. Setup and hold are the router's figures after global routing at SS and FF.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD (mV)
     - VSS (mV)
     - Worst cell VSS (mV)
     - Setup (ps)
     - Hold FF (ps)
     - M7 signal wire (um)
   * - r07 grid: M5 2.7, M7 1.62
     - 6.95
     - 9.61
     - 9.02
     - +19.2
     - +8.7
     - 5,107
   * - M5 2.7, M7 5.4
     - 7.89
     - 14.12
     - 11.88
     - +18.2
     - +8.9
     - 12,610
   * - M5 5.4, M7 5.4
     - 11.29
     - 14.29
     - 13.93
     - +60.5
     - +8.3
     - 10,871
   * - M5 2.7, M7 3.24
     - 7.34
     - 11.91
     - 10.68
     - +15.1
     - +8.7
     - 9,743
   * - M5 5.4, M7 3.24
     - 10.92
     - 13.48
     - 13.48
     - +15.4
     - +9.4
     - 10,446
   * - M5 2.7, M7 3.24, hot-spot M5
     - 7.47
     - 11.90
     - 10.69
     - +21.4
     - +7.5
     - 11,684
   * - M5 2.7, M7 3.24, clusters 20 um
     - 7.42
     - 11.91
     - 10.46
     - +91.4
     - +7.9
     - 11,015
   * - M5 2.7, M7 3.24, clusters 12 um
     - 7.44
     - 11.94
     - 10.49
     - +18.2
     - +8.7
     - 10,430

The aim is 13.4 mV, 80% of the limit. M7 at 5.4 um misses it on VSS at the outer return-buffer macro, and M5 at 5.4 um moves the worst points to the macro clock leaf buffers and misses it too. M7 at 3.24 um with M5 at 2.7 um is the sparsest grid within the aim. The router's setup figure moves by tens of picoseconds between variants whose grids differ only slightly, so it was not used to choose among them; every chosen setting was then timed by the sign-off.

Hot spot
--------

The decode, compare and checker logic between the return-buffer groups has the densest standard-cell power (2.7 to 2.9 W/mm2 in its hottest 10 um squares, a mean of 1.0 W/mm2 over the die) and the core clock's trunk buffers. The map at the corrected load shows no local peak there, because the bump column through it puts a VSS bump below it and a VDD bump above it. The figures for the 28 x 28 um square around 75.92, 41.0 um:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD worst / mean (mV)
     - VSS worst / mean (mV)
     - Clock buffers
     - Clock buffer power (mW)
   * - r07 grid
     - 4.49 / 2.06
     - 5.59 / 4.28
     - 45
     - 0.215
   * - M7 3.24
     - 4.94 / 2.41
     - 6.27 / 4.84
     - 45
     - 0.213
   * - M7 3.24, hot-spot M5
     - 4.97 / 2.28
     - 5.99 / 4.65
     - 45
     - 0.215
   * - M7 3.24, clusters 20 um
     - 4.90 / 2.42
     - 6.24 / 4.82
     - 57
     - 0.186
   * - M7 3.24, clusters 12 um
     - 4.92 / 2.45
     - 6.53 / 4.86
     - 75
     - 0.255
   * - chosen: M7 3.24, hot-spot M5, clusters 20 um
     - 4.81 / 2.27
     - 5.96 / 4.64
     - 57
     - 0.186

The extra M5 straps lower the mean drop in the square by about 0.15 mV, and clusters of at most 20 um spread its leaf buffers and lower their power by 13%, because each leaf drives shorter wires. Clusters of 12 um add more buffers than they save. Both changes are kept, and neither moves the rails' worst points, which lie at the macros.

Result
------

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r07 grid at 76 mW
     - r08
   * - VDD worst drop (``make check-ir``)
     - 6.95 mV (0.99%)
     - 7.33 mV (1.05%)
   * - VSS worst drop (``make check-ir``)
     - 9.61 mV (1.37%)
     - 11.91 mV (1.70%)
   * - Hot spot mean drop, VDD and VSS
     - 2.06 and 4.28 mV
     - 2.27 and 4.64 mV
   * - M7 share taken by straps
     - 67%
     - 34%
   * - Signal wire on M7
     - 5,107 um
     - 11,403 um
   * - Setup, worst mode and corner (sign-off)
     - +23.0 ps (r07)
     - +46.4 ps
   * - Hold, worst mode and corner (sign-off)
     - +8.2 ps (r07)
     - +8.4 ps
   * - Core-clock skew (sign-off)
     - 26.4 ps (r07)
     - 27.6 ps
   * - Port registers from their mean (sign-off)
     - 16.8 ps (r07)
     - 14.3 ps

.. image:: r08_r07_grid_map.png
   :alt: static drop of VDD and VSS at 76 mW with the r07 grid

.. image:: ../doc/ir_map.png
   :alt: static drop of VDD and VSS at 76 mW with the r08 grid

The first map is the r07 grid and the second the r08 grid, both at the corrected load on the same scale of 0 to 16.8 mV, drawn by ``scripts/ir_map.py`` from the voltage files of ``make check-ir``. The drop rose by 2.3 mV on VSS and stays 29% under the limit. The signal wire that r06 pushed off M7 came back to it, and the sign-off's setup slack returned to +46.4 ps, above the +23.0 ps of the dense grid. The sign-off figures are from its slack, electrical, clocks, routing, grid and placement checks run on this layout before the whole run r09, which gave the same layout from a clean checkout.
