m01 Release 1.4: the metal-only ECO on release 1.3's routed database
=====================================================================

``make metal-final`` runs ``flow/metal.tcl`` on the respin's final database (``build/respin/final``) with the respin's settings and writes ``build/metal/final``. It takes about one minute on four threads. The run below is on the working build of this machine; the whole run r15 repeats it from a fresh clone.

Attempts
--------

The first edit stopped at ``ODB-0370 Attempt to disconnect term A of dont_touch instance spare_032_or3_0``. The respin keeps its spare gates and their tie nets from repair with dont-touch, which also bars a script's edits. The script now lifts dont-touch on the spares that it takes and on their tie nets for the edit and sets it again after, so the taken gates stay out of any later repair. An earlier attempt stopped in the script's own timing query, which read a report that the timer prints rather than returns. Neither reached the layout.

The run that passed connected 27 spares (23 gates and 4 flip-flops), moved 14 loads (the ten cleared fields' hold inputs and the four read taps) and routed the 50 nets whose pins changed after an incremental global route. The detailed router ended with 0 violations, and ``check_antennas`` found none, so no layer change was needed. No hold miss was left, so no spare buffer or delay cell was taken.

Timing before detailed routing
------------------------------

The mapped patch was timed on the global route with the respin's fitted wire values (finding E5). The worst changed path at SS read +218.1 ps, far above the 5 ps floor, so no remapping and no fallback were needed. After routing and the open extraction, which the sign-off also runs, the worst clear and read-data endpoints read 14 and 15 ps better than the global-route estimate, and single endpoints moved by up to 6 ps either way:

.. list-table::
   :header-rows: 1

   * - Endpoints, worst of each class
     - Respin (ps)
     - Mapped, global route (ps)
     - Routed, extracted (ps)
   * - Setup at SS, checked clear (ten fields)
     - +354.8
     - +218.1
     - +232.5
   * - Setup at SS, read data bits 15 to 12
     - +247.3
     - +164.3
     - +179.7
   * - Setup at SS, sequence registers
     - none (tied)
     - +440.5
     - +437.8
   * - Setup at SS, other register-bank registers
     - +197.4
     - +175.4
     - +182.9
   * - Hold at FF, checked clear
     - +37.1
     - +37.0
     - +36.3
   * - Hold at FF, read data
     - +41.9
     - +42.1
     - +42.1
   * - Hold at FF, sequence registers
     - none
     - +60.6
     - +54.9
   * - Hold at FF, other register-bank registers
     - +28.2
     - +28.3
     - +28.2
   * - Worst setup at SS, whole layout
     - +105.7
     - +102.6
     - +105.7
   * - Worst hold at FF, whole layout
     - +15.1
     - +15.1
     - +15.1

The per-endpoint figures are in ``build/metal/final/endpoints.txt`` and the paths in ``changed_setup.txt`` and ``changed_hold.txt``. The worst read path, bit 12, starts at ``access_address[9]`` and passes the address decode and the AND5 of the read multiplexer before the spare OA21 (55.9 ps) and the OAI22.

Rerouted nets
-------------

The stage lists the 50 nets whose pins changed (``rerouted.txt``). The sign-off's ``frozen`` check counts 97 nets whose wires differ from the respin's DEF, and a comparison of the two DEFs gives the same 97: the detailed router ripped up and rerouted 47 neighbours of the new wires to clear its own conflicts, among them two clock leaf nets (``clknet_leaf_141_clk``, ``clknet_leaf_2__10706_``). The sign-off's timing on the result is what the table above shows, and the respin's worst setup and hold slack are unchanged. The goal on ``nets_rerouted`` is 100 (doc/plan.rst, Release 1.4), so 97 passes with little to spare. A larger change would need the router kept off unchanged nets, which this flow does not do.

Sign-off checks on the working build
------------------------------------

``signoff run signoff/penpont_dmc_metal.toml --only frozen,equiv,rtl,structure,goals,slack`` with its own ``--out`` passed ``frozen`` (9 of 9 items: no cell added, removed, resized or moved, base layers, ports, pins, pin order, outline and V7 to M9 unchanged), ``equiv`` (the final netlist proved equal to the synthesis of release 1.4's sources, with ``scan_en`` held at 0), ``rtl`` (proved equal to the RTL), ``structure`` and ``slack`` (63 of 63 items, +106.0 ps setup and +15.2 ps hold). The partial run left ``goals`` without the figures of the checks it did not run. The whole sign-off is run r15.
