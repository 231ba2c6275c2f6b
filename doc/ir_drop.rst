IR drop
=======

Penpont-DMC draws 76.1 mW at TT under the power-virus workload. The ten register files take 58.7 mW of it at their own Liberty power, about 5.9 mW each at the core clock, and the standard cells take 17.4 mW (registers 9.5, logic 4.3, clock tree 3.6 mW). The register-file figure is above the 3 mW (64x64) and 4 mW (128x64) that the specification gives for each macro, so the drop computed here bounds the drop at the specification's figure. It is still an estimate, because the register files have only a typical view with no measured power. The static drop limit is 2.4% (16.8 mV of 0.70 V) on each rail at that load. The grid and bumps that meet it are described under Power grid in :doc:`floorplan`, with the derivation of the strap sizes.

Analysis
--------

The sign-off's power and ir checks do not run on this design. The locked limits set the register files' added power to 0.0 mW, and signoff 1.6d refuses a value of zero, so both checks stop before any analysis (``signoff/pending``). ``make check-ir`` stands in for them:

* The bench's virus run (``+test=virus``) drives the final netlist in the four-state simulator with the kit's cell models and the register-file models of ``sim/``, and dumps the activity of every net (``scripts/activity_top.sv``). The run must end with ``BENCH PASS``, and it gives 4.0 cycles a line as on the RTL.
* ``scripts/ir_check.tcl`` reads the final database in the router with the TT libraries, extracts the parasitics, reads the dump and reports the power of every instance. At least 95% of the pins must take their activity from the dump (all do).
* The router's static drop analysis solves VDD and VSS with the M9 feed points of ``signoff/power_sources.toml`` as sources. M1 to M7 and the vias take the platform's resistances, and M8 and M9 those of the extraction rules, because the platform gives them none.
* The check fails when either rail drops more than 2.4%, when the grid check of the analysis finds a fault, or when a report is missing or cannot be read. It was seen to fail with each rail fed at one point only (``tests/cases/ir_one_feed.toml``: 13.7% and 11.5%).

Result
------

.. list-table:: Static drop at the virus load (76.1 mW, TT), ``make check-ir`` on the release layout
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
     - Worst standard cell
     - Hot spot, worst and mean
   * - VDD
     - 7.33 mV (1.05%)
     - channel 0's ``g_macro[2]`` leaf clock buffer (60.3, 27.8 um)
     - 7.33 mV
     - 4.81 and 2.27 mV
   * - VSS
     - 11.91 mV (1.70%)
     - channel 0's ``g_macro[0]`` (6.3, 16.1 um)
     - 10.46 mV
     - 5.96 and 4.64 mV

.. image:: ir_map.png
   :alt: static drop of VDD and VSS at the virus load, with the bump landings of each rail outlined

The map shows the worst drop in each 1 um square of the die, on a scale from 0 to the 16.8 mV limit. The grey blocks are the register files, which the analysis reports as one point at their centre, and the outlined squares are the bump landings of each rail. It is drawn by ``scripts/ir_map.py`` from the voltage files of ``make check-ir``:

.. code-block:: text

   python3 scripts/ir_map.py build/checks/ir/run signoff/power_sources.toml doc/ir_map.png 16.8

Worst points
------------

The register files draw three quarters of the power, so the drop follows them and the bumps rather than the standard cells. With two rows of three bumps the rails alternate, and VDD has the south corners and the north middle while VSS has the south middle and the north corners. VSS therefore carries the longer runs. Its worst point is the outermost return-buffer macro of channel 0, 48 um from the nearest VSS bump, and channel 1's outermost macro follows at 11.09 mV. The write-buffer row, between the upper row's VSS bumps, reaches 9.3 mV. The worst VDD point is the leaf clock buffer beside channel 0's inner return-buffer macro, 36 um from the nearest VDD bump.

Hot spot
--------

The decode, compare and checker logic stands between the two return-buffer groups and below the write-buffer row, where both channels' read buses meet. It has the densest standard-cell power of the die, 2.7 to 2.9 W/mm2 in the hottest 10 um squares against a mean of 1.0 W/mm2, and the core clock's trunk buffers and the leaf buffers of its ungated registers gather there. The hot spot is taken as the 28 x 28 um square around the point that the power-grid stage aligns the bump column to (75.92, 41.0 um). A VSS bump lies below it and a VDD bump above it, so its drop is about half the rails' worst.

Two changes act on it. The power-grid stage adds a second set of M5 straps, midway between the core ones, over a band 24 um wide centred on the hot spot, which halves the distance from any cell's rail to an M5 strap there (``hot_m5_band``). The tree builder's sink clusters are limited to 20 um across (``clock_cluster_diameter``), so the leaf buffers of the dense registers are spread over more and smaller clusters. In the square this took the clock buffers from 45 to 57 and their power from 0.213 to 0.186 mW, and the tree as a whole from 3.39 to 3.25 mW. The effect on the drop is small, because most of it comes from the macros' current crossing the upper mesh: the mean drop in the square fell by 0.14 mV on VDD and 0.20 mV on VSS. The measurements are in runs/r08.

History
-------

The first sign-off grid (run r05) dropped 10.1% on VDD and 11.4% on VSS with the register files counted at 92.7 mW. Run r06 added six bumps, macro grids and dense M5 to M9 straps and met 1.14% and 2.07% at that load. With the register files counted once, the M7 straps of r06 were more than the limit needs, so run r08 re-derived them at half their density and gave the freed tracks back to signal routing.
