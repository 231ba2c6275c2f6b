g02 The DDR5-4800 grade as released
===================================

Run g02 is the grade as release 1.2 delivers it: run g01's flow with the constraints of commit af42fb0, where the scheduler and DFI outputs are timed at 374 ps (review finding G11) and the grade's design description names its own constraints. ``make grade grade-handoff`` built it, the committed views of ``views/ddr5_4800`` come from it (commit cc62a8e), and ``signoff run signoff/penpont_dmc_4800.toml -j 6`` judged it on the working build. The same layout was then rebuilt from a fresh clone by the whole sign-off run r12, below.

Result on the working build
---------------------------

Every check passed but ``record``, which needs a first run with ``--record`` (r12 made it):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 238 s
   PASS  slack        63 of 63 items passed, 806 s
   PASS  power        5 of 5 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 1798 s
   PASS  clocks       33 of 33 items passed
   PASS  sdc          31 of 31 items passed, 2047 s
   error run: runs/signoff.csv has no row for penpont_dmc_4800: run once with --record, and commit it
   SIGNOFF FAIL penpont_dmc_4800 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 0.833 ns (g00)
     - g01
     - g02
   * - Setup at SS, sign-off
     - -87.4 ps, 260 misses
     - +35.4 ps
     - +30.4 ps
   * - Hold at FF, sign-off
     - +7.7 ps
     - +7.1 ps
     - +9.0 ps
   * - Synthesized cells, standard-cell area
     - 37,287 (ECO synthesis)
     - 37,777, 5,730 um2
     - 37,777, 5,730 um2
   * - Placed cells
     - 45,167
     - 45,557
     - 45,335
   * - SLVT share
     - 3.4%
     - 4.3%
     - 4.9%
   * - ``clk`` skew, port registers from their mean (sign-off)
     - 27.6 ps, 14.0 ps
     - 
     - 23.2 ps, 12.7 ps
   * - Power at the virus load, TT
     - 76.0 mW at 1.066 GHz
     - 
     - 84.9 mW at 1.2 GHz
   * - Drop, VDD and VSS
     - 1.03%, 1.72%
     - 
     - 1.14%, 1.93% (13.50 mV)
   * - DRC markers beyond the stock rules, LVS
     - 0, pass
     - 
     - 0 (107,370 stock markers), pass
   * - Coverage of lines and branches, mutants
     - 98.5%, 96.1%, 27 of 30, 19 of 20
     - 
     - 98.4%, 95.8%, 27 of 30, 19 of 20

The worst setup path now starts at a return-buffer register file, whose only view is typical, and runs into the decode stage's ``decoded_uncorrectable[7]``. ``make grade-classes`` on the sign-off's parasitics, with the ends within 60 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends within 60 ps
     - Worst slack (ps)
     - Levels
   * - macro access (estimates)
     - 9
     - +30.4
     - 12
   * - decode, compare and select, and its checker copy
     - 5
     - +42.8
     - 12
   * - command history search into the retry entry
     - 5
     - +50.3
     - 14
   * - read-arrival trackers and read slots
     - 6
     - +50.9
     - 12
   * - write buffer, history into the host ready, ports, registers
     - 0
     - over +60
     - 

The history and retry loop meets in both directions (history to retry +86.2 ps, retry to history +122.5 ps), and the tree is balanced as in the release. Power rises by 11.7% and the drop by 12%, close to the clock ratio of 12.6%: the register files take 65.9 mW, registers 10.5, logic 4.6 and the tree 3.9 mW.

The project's checks on the grade's layout (``make grade-checks``) passed: skew 23.0, 19.9 and 18.6 ps at SS, TT and FF with the farthest port register 11.9 ps from the mean, the floorplan at 54.11% and every later stage beside the release's (doc/floorplan.rst, DDR5-4800 grade), SLVT 4.93%, 16 chains shifted through with no wrong bit (9,905 flip-flops on ``clk`` and 95 on ``hclk``, ECO 1's three among them), the TAP and memory BIST runs on the final netlist, and each Liberty model within 0.4 ps of flat timing. ``make grade-equiv`` proved the placed netlist equal to the patched RTL.

Not done
--------

No floorplan change, macro move, useful skew or grid change was tried, because no path or drop called for one. The register files' slow-corner behaviour is unknown, and the grade's worst path runs through one.

Whole sign-off run r12
----------------------

Run r12 is ``make signoff RECORD=--record SIGNOFF_JOBS=8`` on a fresh clone of commit cc62a8e with a plain, empty ``build/``, in 160 minutes. It rebuilt release 1.0.1 (final DEF and netlist byte for byte as r10 and r11) and ECO 1 and judged each with its own configuration, then built the grade, its views, equivalence and checks, and judged it:

.. code-block:: text

   SIGNOFF PASS penpont_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS penpont_dmc_4800: 30 passed; not applicable: antenna, levels, faults, record

The grade's final DEF and netlist are byte for byte those of run g02, every sign-off figure of the grade equals g02's, and the drop map drawn from r12's voltage files equals the committed one. Release 1.0.1's and 1.1's figures equal r11's (setup +46.4 and +14.4 ps, power 75.93 and 75.97 mW). ``runs/signoff.csv`` gained the grade's rows from this run. ``signoff run signoff/penpont_dmc_4800.toml --release`` on the same build, with its own ``--out``, then ended ``SIGNOFF PASS penpont_dmc_4800: 31 passed; not applicable: antenna, levels, faults``, its record within 2% of those rows.

Commit cc62a8e's ``make signoff`` does not yet run ``make grade-pins-case``, which came later (e0062fb). It passed on the working build and on r12's build after the clone was brought to that commit.
