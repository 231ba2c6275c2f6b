r10 Whole sign-off with the register files counted once
=======================================================

Run r10 is ``make signoff RECORD=--record`` on a fresh clone of commit 6f65168, with a plain, empty ``build/`` of its own. The commit differs from release 1.0 in the sign-off configuration's power count only: the locked limits no longer set ``macro_mw``, so the register files count at their own Liberty power, and ``make checks`` no longer holds the project's drop check, because the sign-off's own ``power`` and ``ir`` checks now run. No RTL, constraint, flow script or setting changed.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  slack        63 of 63 items passed, 830 s
   PASS  routing      6 of 6 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  power        5 of 5 items passed, 1363 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1513 s
           note: static, with ideal supplies: VDD at the 88 points of power.sources; VSS at the 94 points of power.sources
   PASS  clocks       33 of 33 items passed, 1805 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS penpont_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The whole run took 52 minutes, of which the sign-off took 30 with eight jobs. ``record`` wrote the figures to ``runs/signoff.csv``, ``power_mw`` among them for the first time.

Layout
------

The final DEF is byte for byte the one of the working build of commit 22c6950, which run r09 had found byte for byte equal to its own. The GDS is equal to that build's record by record once the library and structure dates are set aside (8,170,776 records). The layout of release 1.0 is therefore unchanged, and so are its figures: setup +46.4 ps, hold +8.4 ps, skew 27.6 ps, port registers 14.3 ps from their mean, 44,960 placed cells, 0 router and DRC violations (106,811 stock markers) and LVS pass.

Power and drop
--------------

.. list-table:: Power at the virus load, TT
   :header-rows: 1

   * - Figure
     - mW
   * - ``macro_power_mw`` (ten register files)
     - 58.69
   * - ``sequential_power_mw``
     - 9.50
   * - ``combinational_power_mw``
     - 4.23
   * - ``clock_power_mw``
     - 3.51
   * - ``power_mw``
     - 75.93
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 68.67, 5.94, 1.32

.. list-table:: Static drop against 2.4% (16.8 mV)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
     - Hot spot, worst and mean (r10)
     - Hot spot, worst and mean (r08, router's analysis)
   * - VDD
     - 7.21 mV (1.03%)
     - leaf clock buffer of channel 0's ``g_macro[2]`` (60.26, 27.81 um)
     - 5.05 and 2.46 mV
     - 4.81 and 2.27 mV
   * - VSS
     - 12.06 mV (1.72%)
     - channel 0's ``g_macro[0]`` (6.34, 16.08 um)
     - 6.88 and 5.51 mV
     - 5.96 and 4.64 mV

The hot spot is the 28 x 28 um square around 75.92, 41.0 um of runs/r08. The figures and the map come from the sign-off's own ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of this run, by ``make ir-map``:

.. code-block:: text

   ir_map: VDD worst 7.21 mV (1.03%) at 60.26 27.81 um, u_read_path.g_channel\[0\].u_return_buffer.g_macro\[2\].u_mem.clock_leaf
   ir_map: VSS worst 12.06 mV (1.72%) at 6.34 16.08 um, u_read_path.g_channel\[0\].u_return_buffer.g_macro\[0\].u_mem.u_macro
   ir_map: VDD square 75.92,41.0,28: worst 5.05 mV, mean 2.46 mV, 12301 points
   ir_map: VSS square 75.92,41.0,28: worst 6.88 mV, mean 5.51 mV, 12403 points

.. image:: ../doc/ir_map.png
   :alt: static drop of VDD and VSS at the virus load from the sign-off of r10

The sign-off's figures are within 0.2 mW and 0.15 mV of the router's analysis that stood in for it on the same layout (76.1 mW, 11.91 mV on VSS), and its hot-spot means are 0.2 to 0.9 mV higher. The register files count at their own Liberty power, above the specification's 3 mW and 4 mW, so the drop found bounds the drop at the specification's count. Every figure through them is an estimate, because they have typical-only views.

The project's own checks passed on the same build before the sign-off started (floorplan and tree utilization 54.00%, 55.70% and 57.53%, layout, skew, scan shift of all 16 chains, TAP and memory BIST on the final netlist, and the Liberty models against flat timing), each after failing on its kept bad inputs.

Release bars
------------

``signoff run signoff/penpont_dmc.toml --release`` on the same build, with its own output folder, ran every check again:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1330 s
   PASS  ir           2 of 2 items passed, 1498 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS penpont_dmc: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` found every figure within 2% of the ones that r10 wrote. Release 1.0.1 is tagged ``v1.0.1`` with the design signed off.

Not judged by this run: everything through the register files beyond their typical-only views, and the alerts at the edges of a replay (doc/verification.rst, Not checked), which release 1.1 takes up.
