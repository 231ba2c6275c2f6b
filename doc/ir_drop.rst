IR drop
=======

Penpont-DMC draws 75.9 mW at TT under the power-virus workload, as the sign-off's power check computes it from the bench's virus run on the final netlist. The ten register files take 58.7 mW of it at their own Liberty power, about 5.9 mW each at the core clock, and the standard cells take 17.2 mW. The register-file figure is above the 3 mW (64x64) and 4 mW (128x64) that the specification gives for each macro, and the sign-off adds nothing to it, so the drop found here bounds the drop at the specification's figure. Every figure that passes through the register files is an estimate, because they have only a typical view with no measured power. The static drop limit is 2.4% (16.8 mV of 0.70 V) on each rail at that load. The grid and bumps that meet it are described under Power grid in :doc:`floorplan`, with the derivation of the strap sizes. The figures of the live release, release 1.5, with every clock gate open as the power virus requires, are under Release 1.5 below.

Analysis
--------

The sign-off's power check takes the activity of its own run of ``+test=virus`` on the final netlist (without cell delays, so glitch power is left out) and the parasitics it extracts, at TT. Its ir check solves each rail statically with ideal supplies at the M9 feed points of ``signoff/power_sources.toml``, 88 for VDD and 94 for VSS, which the power-grid stage writes under each bump landing.

.. list-table:: Power at the virus load, TT (sign-off run r10)
   :header-rows: 1

   * - Part
     - mW
   * - Register files (``macro_power_mw``)
     - 58.69
   * - Registers (``sequential_power_mw``)
     - 9.50
   * - Logic (``combinational_power_mw``)
     - 4.23
   * - Clock tree (``clock_power_mw``)
     - 3.51
   * - Total (``power_mw``)
     - 75.93
   * - of which internal, switching and leakage
     - 68.67, 5.94 and 1.32

Result
------

.. list-table:: Static drop at the virus load (75.9 mW, TT), sign-off run r10
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
     - Hot spot, worst and mean
   * - VDD
     - 7.21 mV (1.03%)
     - channel 0's ``g_macro[2]`` leaf clock buffer (60.3, 27.8 um)
     - 5.05 and 2.46 mV
   * - VSS
     - 12.06 mV (1.72%)
     - channel 0's ``g_macro[0]`` (6.3, 16.1 um)
     - 6.88 and 5.51 mV

.. image:: ir_map.png
   :alt: static drop of VDD and VSS at the virus load, with the bump landings, the register files and the hot spot marked

The map shows the worst drop in each 1 um square of the die, on a scale from 0 to the 16.8 mV limit. The black squares are the bump landings of each rail, the white outlines the register files (which the analysis reports as one point at their centre), and the magenta square the hot spot below. ``make ir-map`` draws it with ``scripts/ir_map.py`` from the sign-off's own voltage files of the last whole run (``build/signoff/penpont_dmc/ir``), and prints the figures of the table.

Worst points
------------

The register files draw three quarters of the power, so the drop follows them and the bumps rather than the standard cells. With two rows of three bumps the rails alternate, and VDD has the south corners and the north middle while VSS has the south middle and the north corners. VSS therefore carries the longer runs. Its worst point is the outermost return-buffer macro of channel 0, 48 um from the nearest VSS bump, and channel 1's outermost macro follows at 11.65 mV. The write-buffer row, between the upper row's VSS bumps, reaches 8.9 mV. The worst VDD point is the leaf clock buffer beside channel 0's inner return-buffer macro, 36 um from the nearest VDD bump.

Hot spot
--------

The decode, compare and checker logic stands between the two return-buffer groups and below the write-buffer row, where both channels' read buses meet. It has the densest standard-cell power of the die, 2.7 to 2.9 W/mm2 in the hottest 10 um squares against a mean of 1.0 W/mm2, and the core clock's trunk buffers and the leaf buffers of its ungated registers gather there. The hot spot is taken as the 28 x 28 um square around the point that the power-grid stage aligns the bump column to (75.92, 41.0 um). A VSS bump lies below it and a VDD bump above it, so its drop is about half the rails' worst.

Two changes act on it. The power-grid stage adds a second set of M5 straps, midway between the core ones, over a band 24 um wide centred on the hot spot, which halves the distance from any cell's rail to an M5 strap there (``hot_m5_band``). The tree builder's sink clusters are limited to 20 um across (``clock_cluster_diameter``), so the leaf buffers of the dense registers are spread over more and smaller clusters. In the square this took the clock buffers from 45 to 57 and their power from 0.213 to 0.186 mW, and the tree as a whole from 3.39 to 3.25 mW. The effect on the drop is small, because most of it comes from the macros' current crossing the upper mesh: the mean drop in the square fell by 0.14 mV on VDD and 0.20 mV on VSS. The measurements are in runs/r08, where the router's own analysis stood in for the sign-off's and read 2.27 and 4.64 mV for the square's mean drop. The sign-off reads 2.46 and 5.51 mV there in run r10.

DDR5-4800 grade
---------------

The grade keeps the release's grid, bumps and hot-spot band. At 1.2 GHz the virus load's power rises by about the clock ratio (1.126), and the drop with it, since static drop is linear in the load current. The scaled VSS figure of the plan, 13.6 mV, is what the sign-off measures on the grade's layout:

.. list-table:: Static drop at the virus load at 1.2 GHz, TT (sign-off runs g02 and r12)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
     - Hot spot, worst and mean
     - Release 1.0.1 (r10)
   * - VDD
     - 8.01 mV (1.14%)
     - beside channel 0's ``g_macro[2]`` (60.2, 27.8 um)
     - 5.44 and 2.78 mV
     - 7.21 mV, hot spot 5.05 and 2.46 mV
   * - VSS
     - 13.50 mV (1.93%)
     - channel 0's ``g_macro[0]`` (6.3, 16.1 um)
     - 7.61 and 6.08 mV
     - 12.06 mV, hot spot 6.88 and 5.51 mV

.. image:: ir_map_4800.png
   :alt: static drop of VDD and VSS at the virus load at 1.2 GHz on the grade's layout, with the bump landings, the register files and the hot spot marked

The worst points are the release's, and every figure grows by 11 to 13%, about the clock ratio. The decode, compare and checker logic still fills the band between the return-buffer groups and the write-buffer row (the grade's picture in the README), so the hot-spot square and its denser M5 band stay where they were, and the square's mean drop stays at about half the rail's worst. The grade needs no change to the grid, and ``make grade-ir-map`` draws its map from the grade's last whole sign-off run.

Respin
------

The respin keeps the release's grid, bumps and hot-spot band at the release's 1.066 GHz. Its spare cells are tied and do not switch, and its 63 spare flip-flops add clock load, so power and drop were measured again on its layout:

.. list-table:: Static drop at the virus load, TT (sign-off runs s02 and r13)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
     - Hot spot, worst and mean
     - Release 1.0.1 (r10)
   * - VDD
     - 7.27 mV (1.04%)
     - beside channel 0's ``g_macro[2]`` (60.2, 27.3 um)
     - 4.98 and 2.47 mV
     - 7.21 mV, hot spot 5.05 and 2.46 mV
   * - VSS
     - 12.04 mV (1.72%)
     - channel 0's ``g_macro[0]`` (6.3, 16.1 um)
     - 7.63 and 5.53 mV
     - 12.06 mV, hot spot 6.88 and 5.51 mV

.. image:: ir_map_respin.png
   :alt: static drop of VDD and VSS at the virus load on the respin's layout, with the bump landings, the register files and the hot spot marked

The sign-off reads 76.4 mW at the virus load against the release's 75.9 mW, and the clock tree's power is 3.77 mW. The worst points and the hot spot's figures are within 0.1 mV of the release's, except the square's worst VSS point, which rises by 0.75 mV. ``make respin-ir-map`` draws the map from the respin's last whole sign-off run.

Release 1.4
-----------

Release 1.4 changes the respin's layout in M2 to M7 only, so its grid, bumps and hot-spot band are the respin's. The change adds four working flip-flops and 23 gates on the register bank, taken from the tied spares, and reroutes 97 nets, two clock leaves among them, so power and drop were measured again:

.. list-table:: Static drop at the virus load, TT (sign-off run r15)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
     - Hot spot, worst and mean
     - Respin (s02, r13)
   * - VDD
     - 7.27 mV (1.04%)
     - beside channel 0's ``g_macro[2]`` (60.2, 27.3 um)
     - 4.98 and 2.47 mV
     - 7.27 mV, hot spot 4.98 and 2.47 mV
   * - VSS
     - 12.04 mV (1.72%)
     - channel 0's ``g_macro[0]`` (6.3, 16.1 um)
     - 7.63 and 5.53 mV
     - 12.04 mV, hot spot 7.63 and 5.53 mV

.. image:: ir_map_metal.png
   :alt: static drop of VDD and VSS at the virus load on release 1.4's layout, with the bump landings, the register files and the hot spot marked

The sign-off reads 76.44 mW at the virus load, as on the respin, and every figure of the drop equals the respin's to 0.01 mV: the register bank's new logic switches only on log events, which the virus load does not make. ``make metal-ir-map`` draws the map from release 1.4's last whole sign-off run.

Release 1.6
-----------

Release 1.6 is a new respin on the same grid, bumps and hot-spot band, as release 1.5 was. The power virus is defined with every clock gate open. The sign-off's power check cannot hold the gates open, because its activity comes from its own run of the bench's virus workload on the final netlist, which must pass, and the registers behind the 54 clock gates have no hold path, so a gate held open changes what they capture (with the gates held open, all twelve bench runs fail). The sign-off's figures below are therefore at the bench's own load, with each gate on its own enable, and ``make check-virus`` stands in for the open-gate load. It is the project's own check, not a sign-off.

The check reads the activity file of the sign-off's power check on the same layout, extracts the layout as the sign-off does, and computes each instance's power at TT in OpenROAD. With every gate open, every net below a gate runs at its clock's rate and every register there takes its D input's activity. A second, bounding load also raises the logic one stage below those registers to at most one change per input change and per cycle, an output that drives no net on its own pin, in passes until nothing rises (the check fails if 200 passes do not settle it). Registers further on keep the bench's activity, and glitch power is left out, as in the sign-off. Both rails are solved at the bump feed points with the sign-off's layer resistances. At the bench's own activity the check must agree with the sign-off within 1%.

.. list-table:: Power and static drop at the virus load on release 1.6's layout, TT (run r19)
   :header-rows: 1

   * - Load
     - Power
     - VDD
     - VSS
     - VSS at 1.25 times the power
   * - Sign-off, bench activity
     - 76.55 mW
     - 6.91 mV (0.99%)
     - 12.09 mV (1.73%)
     - 2.16%
   * - ``make check-virus``, bench activity
     - 76.55 mW
     - 6.88 mV (0.98%)
     - 12.08 mV (1.73%)
     - 2.16%
   * - Every clock gate open
     - 87.34 mW
     - 7.46 mV (1.07%)
     - 12.56 mV (1.79%)
     - 2.24%
   * - Gates open, logic one stage below at its bound
     - 97.10 mW
     - 9.27 mV (1.32%)
     - 13.27 mV (1.90%)
     - 2.37%

The limit is 2.4% of 0.70 V on each rail at the virus power, 3% at 1.25 times it, and every load meets it. Opening the gates adds 4.37 mW to the clock tree and 6.43 mW to the registers. The worst VSS point stays at channel 0's ``g_macro[0]`` (6.3, 16.1 um) and the worst VDD point beside channel 0's ``g_macro[2]`` (60.2, 27.8 um), so the register files' own current still sets the worst drop. The hot spot's worst and mean rise from 7.21 and 5.47 mV to 8.42 and 6.36 mV on VSS. Release 1.5's layout read 87.30 mW and 1.80% on VSS with every gate open (run r17, runs/f00_release15).

.. image:: ir_map_virus.png
   :alt: static drop of VDD and VSS with every clock gate open on release 1.6's layout, with the bump landings, the register files and the hot spot marked

``make respin-check-virus VIRUS_MAP=doc/ir_map_virus.png`` redraws this map, and ``make respin-ir-map`` the sign-off's map at the bench's load (``ir_map_respin.png``).

Release 1.2.1, the DDR5-4800 grade, has the same 54 gates and 6,176 registers behind them. ``make grade-check-virus`` on its layout gives:

.. list-table:: Power and static drop at the virus load on release 1.2.1's layout, TT (run r18)
   :header-rows: 1

   * - Load
     - Power
     - VDD
     - VSS
     - VSS at 1.25 times the power
   * - Sign-off, bench activity
     - 84.89 mW
     - 8.01 mV (1.14%)
     - 13.50 mV (1.93%)
     - 2.41%
   * - ``make check-virus``, bench activity
     - 84.89 mW
     - 7.99 mV (1.14%)
     - 13.49 mV (1.93%)
     - 2.41%
   * - Every clock gate open
     - 96.87 mW
     - 8.65 mV (1.24%)
     - 14.05 mV (2.01%)
     - 2.51%
   * - Gates open, logic one stage below at its bound
     - 108.26 mW
     - 10.33 mV (1.48%)
     - 14.88 mV (2.13%)
     - 2.66%

Every load meets 2.4%, and 3% at 1.25 times the power. The margin is smaller than release 1.6's, as the grade runs at 1.2 GHz: VSS with every gate open leaves 2.75 mV to the limit. The worst VSS point is channel 0's ``g_macro[0]`` again. ``make grade-check-virus VIRUS_MAP=doc/ir_map_virus_4800.png`` redraws its map.

.. image:: ir_map_virus_4800.png
   :alt: static drop of VDD and VSS with every clock gate open on release 1.2.1's layout, with the bump landings, the register files and the hot spot marked

The earlier releases' figures below are at the bench's load only.

History
-------

The first sign-off grid (run r05) dropped 10.1% on VDD and 11.4% on VSS with the register files counted at 92.7 mW. Run r06 added six bumps, macro grids and dense M5 to M9 straps and met 1.14% and 2.07% at that load. With the register files counted once, the M7 straps of r06 were more than the limit needs, so run r08 re-derived them at half their density and gave the freed tracks back to signal routing.
