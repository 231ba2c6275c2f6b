r06: static IR drop
===================

r05 failed the sign-off's ir check at VDD 10.1% (70.8 mV) and VSS 11.4% (79.9 mV) against 2.4% (16.8 mV) at the virus load of 110 mW, 92.7 mW of it in the register files. The drop had three causes: the register files' M4 supply stripes were fed only where the core's 0.12 um M5 straps crossed them, four bumps fed 1.6 um M8 and M9 straps at a 10 um pitch, and the corner macros lay 45 um or more from the nearest bump.

Each change was judged first with the router's own grid analysis on the routed database, using the sign-off's instance power, and then confirmed by the sign-off's power and ir checks. doc/ir_drop.rst gives the steps in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 grid
     - r06 grid
   * - Bumps
     - 2 VDD, 2 VSS
     - 3 VDD, 3 VSS (rows at 10 and 60 um)
   * - M8 and M9 straps
     - 1.6 um at 10 um
     - 2.0 um at 6.0 um per net
   * - M7 straps
     - 0.544 um at 10.8 um
     - 0.544 um at 1.62 um
   * - Core M5 pitch
     - 5.4 um
     - 2.7 um
   * - Macro grids
     - none
     - M5 at 0.96 um and M6 at 1.536 um over every macro
   * - VDD drop
     - 10.11% (70.8 mV)
     - 1.14% (7.99 mV)
   * - VSS drop
     - 11.42% (79.9 mV)
     - 2.07% (14.5 mV)
   * - Worst setup slack
     - +54.9 ps
     - +23.0 ps
   * - Worst hold slack
     - +9.0 ps
     - +8.2 ps
   * - Router violations
     - 0
     - 0

Setup slack fell by 32 ps because the dense M7 straps moved about 4,500 um of signal wire to the layers below. The remaining VSS drop is mostly lateral spreading in the M8 and M9 mesh, whose straps are at the widest the spacing rules allow. The register-file power rests on the specification's figure and a typical-only Liberty, so the drop is an estimate. DRC, LVS and the clock checks on this grid are judged by the whole run that follows (r07).
