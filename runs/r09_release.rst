r09 Whole sign-off of the release from a clean checkout
========================================================

Run r09 is ``make signoff RECORD=--record`` on a fresh clone of commit 22c6950, with a plain, empty ``build/`` of its own. It rebuilt synthesis, the floorplan, grid, placement, clock tree, routing, ECO stage, fill, GDS and the hand-off views, ran the project's checks, and then the whole sign-off with ten jobs. Its final DEF and views are byte for byte those of the working checkout from which the r08 figures came, so the flow repeats exactly at four threads.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  slack        63 of 63 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1223 s
   OPEN  power        0 of 1 items passed, 1248 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 1248 s
   PASS  clocks       33 of 33 items passed, 1366 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN penpont_dmc (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

Every check that ran passed. ``power`` and ``ir`` stop before any analysis, because signoff 1.6d refuses the locked ``macro_mw`` of 0.0, and both stand in ``signoff/pending`` as ``tool:`` rows. ``record`` wrote the figures to ``runs/signoff.csv`` and compared nothing, as it does with ``--record``.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func and mbist at SS)
     - +46.4 ps
   * - Hold slack, worst (every mode at FF)
     - +8.4 ps
   * - Core-clock skew, port registers from their mean, clock-pin slew
     - 27.6 ps, 14.3 ps, 30.4 ps
   * - Placed cells, synthesized cells, registers
     - 44,960, 37,374, 10,061
   * - Die area, utilization with taps and macros
     - 17,752.5 um2, 58.5%
   * - Signal wire, of it on M7
     - 318,208 um, 11,403 um
   * - Router violations, DRC violations beyond the stock markers, LVS
     - 0, 0 (106,811 stock markers), pass
   * - Lines and branches covered, mutants caught
     - 98.5% and 96.1%, 27 of 30 and 19 of 20
   * - Cycles a line on the virus workload
     - 4.0

The project's checks passed on the same build before the sign-off started:

.. code-block:: text

   floorplan: utilization 54.00% at the floorplan, 55.70% after placement and repair, 57.53% after the clock tree and its repair
   layout: die 151.848 x 116.910 um (ratio 1.2988), 44960 cells of 7102.7 um2, utilization 58.53% with taps and macros, SLVT 3.12% of the cells
   skew check passed
   16 passed, 0 failed            (scan shift, every chain)
   4 passed, 0 failed             (TAP and memory BIST on the final netlist)
   model check passed             (SS, TT and FF)
   ir: VDD worst 7.33 mV (1.05%), standard cells 7.33 mV
   ir: VSS worst 11.91 mV (1.70%), standard cells 10.46 mV
   IR PASS

Each check first failed on its kept bad inputs, as it must. Equivalence of the placed netlist with the RTL, the four-state reset check and the virus workload at a history depth of 16 passed as well.

Release bars
------------

``signoff run signoff/penpont_dmc.toml --release`` on the same build, with its own output folder, ran every check again and took none of the pending rows:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 829 s
   ERROR power        0 of 1 items passed, 1091 s
   ERROR ir           0 of 1 items passed, 1091 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL penpont_dmc (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

Every other check passed again, and ``record`` found the figures within 2% of the ones that r09 wrote. The release is therefore tagged with the design not signed off.

Not judged by this run: the drop and power, which ``make check-ir`` stands in for, and everything through the register files beyond their typical-only views.
