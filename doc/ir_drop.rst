IR drop
=======

Penpont-DMC draws 110 mW at TT under the power-virus workload, and 92.7 mW of it is in the ten register files. The sign-off adds the specification's 3 mW for each 64x64 and 4 mW for each 128x64 macro to their Liberty clock-pin energy, and their power and the drop are estimates because the register files have no measured power model. The static drop limit is 2.4% (16.8 mV of 0.70 V) on each rail at that load. The grid and bumps that meet it are described under Power grid in :doc:`floorplan`, with the derivation of the strap sizes.

Result
------

.. list-table:: Static drop at the virus load, sign-off analysis at TT
   :header-rows: 1

   * - Rail
     - First grid
     - Current grid
     - Worst point of the current grid
   * - VDD
     - 10.11% (70.8 mV)
     - 1.14% (7.99 mV)
     - channel 1's ``g_macro[2]`` (98.5, 16.1 um)
   * - VSS
     - 11.42% (79.9 mV)
     - 2.07% (14.5 mV)
     - channel 1's ``g_macro[0]`` (145.5, 16.1 um)

.. image:: ir_map.png
   :alt: static drop of VDD and VSS at the virus load, with the bump landings of each rail outlined

The map shows the worst drop in each 1 um square of the die, on a scale from 0 to the 16.8 mV limit. The grey blocks are the register files, which the analysis reports as one point at their centre. It is drawn by ``scripts/ir_map.py`` from the sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` and the bump list in ``signoff/power_sources.toml``:

.. code-block:: text

   python3 scripts/ir_map.py OUT/ir signoff/power_sources.toml doc/ir_map.png 16.8

Hot spots
---------

With the first grid both rails were worst at the outer return-buffer macros in the south corners (``u_read_path.g_channel[1].u_return_buffer.g_macro[0]`` at 145.5, 16.1 um for VDD and channel 0's ``g_macro[0]`` at 6.3, 16.1 um for VSS). Three causes added up:

* The register files' supply pins are M4 stripes every 1.536 um across the macro, and they were fed only where the core's 0.12 um M5 straps (5.4 um pitch) crossed them, one or two straps a macro.
* Four bumps fed 1.6 um M8 and M9 straps at 10 um, a mesh of 2.5 ohm per square in each direction, so the median cell saw 31 mV.
* The corner macros were 45 um or more from the nearest bump of either rail.

The alternating lattice makes the two rails unequal. With two rows of three bumps, one rail has the south corners and the north middle, and the other rail has the south middle and the north corners. The return buffers in the south corners and the write buffers in the middle are all near VDD bumps, so VSS carries the longer runs and sets the worst figure. The worst VSS point is still an outer return-buffer macro, 48 um from the nearest VSS bump, and the two channels' outer macros differ by less than 1 mV. The worst VDD point is the inner return-buffer macro of channel 1, which lies 28 um from the nearest VDD bump. Among the standard cells the worst drop is 12.9 mV on VSS and 7.9 mV on VDD, and the median is 5.6 and 4.7 mV.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First grid
     - Current grid
   * - bumps
     - 2 VDD, 2 VSS, rows at 27 and 77 um
     - 3 VDD, 3 VSS, rows at 10 and 60 um
   * - M9 and M8 straps
     - 1.6 um at 10 um
     - 2.0 um at 6.0 um, 1.0 um gaps
   * - M7 straps
     - 0.544 um at 10.8 um
     - 0.544 um at 1.62 um
   * - core M5 straps
     - 0.12 um at 5.4 um
     - 0.12 um at 2.7 um
   * - macro grids
     - none, M4 pins joined to the core M5 straps
     - M5 at 0.96 um and M6 at 1.536 um over every macro, joined to every M4 stripe
   * - feed points
     - five on each strap under a landing
     - one for each 2 um of landing height on each strap under it

The router's own drop analysis, with the sign-off's layer resistances and instance powers, was used to judge each step before the sign-off run. In that analysis the six bumps with 2.0 um M8 and M9 straps and the macro grids gave 14.1 mV on VDD and 22.3 mV on VSS. The denser M5 straps took VDD to 10.2 mV, and the dense M7 straps with the finer feed points took VSS to 15.2 mV.

Remaining drop
--------------

Most of what is left is spreading in the upper mesh, as the budget in :doc:`floorplan` predicts. In the router's analysis of the routed layout the VSS worst point drops 15.1 mV. Making the V7 and V8 cuts ideal removes 2.0 mV of it, and the V4 to V6 cuts 0.6 mV. Making M8 alone or M9 alone ideal brings the rail to 4.7 or 4.9 mV, so the lateral resistance of the two mesh layers is the bulk of the drop. No more M8 or M9 can be added, because the straps are at the widest the rules allow with the gaps that the deck requires.

Timing and routing
------------------

The denser straps take routing tracks on M5 and M7, so the flow was rerun from the power grid to GDS. The router finished with no violations, and the sign-off passed its slack, electrical and routing checks on the new layout. Setup slack fell by 32 ps, and about 4,500 um of signal wire moved from M7 to the layers below it. The block still meets every timing target.

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - Current grid
   * - Setup slack, worst mode and corner (sign-off)
     - +54.9 ps
     - +23.0 ps (func, SS)
   * - Hold slack, worst mode and corner (sign-off)
     - +9.0 ps
     - +8.2 ps (func, FF)
   * - Core-clock skew at SS (``make check-skew``)
     - 21.2 ps
     - 26.8 ps
   * - Port registers from the mean arrival at SS (``make check-skew``)
     - 11.4 ps
     - 17.0 ps
   * - Router violations
     - 0
     - 0
   * - Signal wire on M7
     - 9,576 um
     - 5,107 um

Not run on the current grid: the sign-off's clocks, DRC, LVS, grid and rebuilt checks, and a whole sign-off run. The first grid's skew figures are the sign-off's.
