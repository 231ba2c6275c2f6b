f02 Release 1.6, the respin that keeps the refresh time after a REF that waited, run r19
=========================================================================================

Release 1.5 keeps the spacing that the scheduler gave a command once a command has waited, but counts it in six bits, so the refresh time after a REF that waited was cut short. In the failing case, a REF held back 59 cycles behind a RD that waited for a write's window and a PREA was followed by an ACT accepted 315 cycles after the REF, and the ACT reached the pins 256 cycles after the REF. Commit 87b5668 (``eco/1.6/01-refresh-hold-rtl.patch``) holds every command until TRFC cycles after the last REF issued, through one more registered flag in the issue decision, taken from the refresh count that the mirror already keeps for the replay sequencer. Commit d0bb1db adds the model's refresh check and case E of ``+test=buffer``.

Bench
-----

.. code-block:: text

   release 1.5's sources with the 1.6 bench (make release16-bench-unmended)
   BENCH FAIL cycle 1223: ACT bank 0 row 0x1 col 0x0 issued 258 cycles after the REF issued in cycle 965, TRFC was 315 at that REF
   BENCH FAIL cycle 1227: ACT accepted TRFC after a REF that waited: ACT issued 258 cycles after the REF, TRFC is 315

   release 1.6 (make release16-bench, make release16-seeds)
   12 passed, 0 failed
   0.938 ns: 200 passed, 0 failed
   0.833 ns seed 55: BENCH FAIL cycle 2424: line 0x06001081: first beat on the port in cycle 2424, expected 2378 from its compare
   0.833 ns: 199 passed, 1 failed

On release 1.6 the case's REF is accepted in cycle 904 and issues in 965, and the ACT issues in 1280, exactly TRFC after it. The twelve runs also pass at 0.833 ns in a second build of the same sources.

Seed 55 at 0.833 ns was traced with a monitor bound to the replay sequencer in a separate, unoptimised build of the same sources. Two RDs of line 0x06001081 were withheld by one alert and waited for re-issue. The sequencer took the younger RD's history entry first (slot 8) and the older's 46 cycles later (slot 7). The specification leaves the order of two waiting lines free, and returns keep RD order, so the older line's data left the port after its own re-issue, in cycle 2424. The model cannot tell two re-issues of one line apart at the pins and takes the older (a limit listed since release 1.3.1), so it paired the first re-issue's compare with the older RD and expected its data in cycle 2378. The fault is the model's, and the failure stays open in ``signoff/pending`` (``release16-seeds``). Release 1.5's 400 seeds had not met two re-issues of one line that the block took youngest first.

Layouts
-------

The respin's flow ran from synthesis to GDS in under three minutes a layout (four threads). The flow's own figures are against the repair target of 0.850 ns:

.. list-table::
   :header-rows: 1

   * - Layout
     - Spare reach
     - Clusters, spare cells
     - Placed cells
     - Flow setup at SS, routed (ps)
     - Flow hold at FF (ps)
     - Farthest control register
   * - release 1.5, r17
     - 10 um
     - 67, 1,496
     - 49,773
     - +29.1
     - +14.7
     - within 15 um
   * - release 1.6, first
     - 10 um
     - 55, 1,210
     - 48,864
     - +22.4
     - +15.0
     - 15.62 um, fails
   * - release 1.6, r19
     - 8 um
     - 81, 1,782
     - 49,764
     - +14.3
     - +15.1
     - 11.87 um

The first layout failed the project's spare check:

.. code-block:: text

   FAIL distance: registers out of reach in u_regbank., 3 of 443 farther than 15.0 um from every cluster, the worst u_regbank.count[127]$_SDFFE_PP0P_ at 15.62 um

At the spare stage every control register lay within 10.3 um of a cluster. The timing-driven placement and repair that follow moved them, by up to 10.4 um at the 99th percentile in the register bank, 11.7 um in the lockstep unit and 21.3 um in the retry unit (flip-flops only, measured between the stage's database and the final layout), more than the 5 um that a reach of 10 um leaves. Commit 1d9e7f2 plans the clusters at 8 um, and the spare check's bad input takes out cluster 036, the one that alone reaches some registers in the new layout (six lockstep registers out of reach when it is gone). Equivalence of the placed netlist with the RTL was proved on both layouts.

Sign-off
--------

``make signoff-respin RECORD=--record`` ran on the working build of commit 38f2434 in 38 min:

.. code-block:: text

   SIGNOFF PASS penpont_dmc_respin: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_cycles_per_line=4 synth_cells=37832 die_area_um2=17753 core_area_um2=16610 cell_area_um2=7598.5
            wire_length_um=3.2437e+05 power_mw=76.55 period_ns=0.938 setup_slack_ns=0.10206 hold_slack_ns=0.015072
            timed_endpoints=65406 exceptions=16 excepted_endpoints=928 max_delays_ns=18.438
   CORRELATION PASS
   VIRUS DROP PASS

``signoff run signoff/penpont_dmc_respin.toml --release -j 6`` with an ``--out`` of its own then passed on the same build in 27 min, its record check against the rows just written among them:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS penpont_dmc_respin: 31 passed; not applicable: antenna, levels, faults

Its first start stopped at once with ``SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one``, since the seed-55 row had gone into a new ``tb/pending``. The row moved to ``signoff/pending``.

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5 (r17)
     - Release 1.6 (r19)
   * - Setup at SS, hold at FF
     - +117.2 ps, +14.7 ps
     - +102.1 ps, +15.1 ps
   * - Placed cells, synthesized cells
     - 49,773, 38,367
     - 49,764, 37,832
   * - Spare cells
     - 1,496 in 67 clusters
     - 1,782 in 81 clusters
   * - Core-clock skew at SS (project's script), port registers about their mean
     - 29.2 ps, 20.5 ps
     - 27.3 ps, 15.1 ps
   * - Power at the virus load, drop VDD and VSS
     - 76.4 mW, 1.07% and 1.73%
     - 76.6 mW, 0.99% and 1.73%
   * - Every clock gate open (``make check-virus``)
     - 87.3 mW, VSS 1.80%
     - 87.3 mW, VSS 1.79%
   * - Coverage, mutants
     - 99.0% and 96.3%, 27 of 30 and 19 of 20
     - 99.0% and 96.3%, 27 of 30 and 19 of 20

The router agrees with the sign-off within 0.9 ps at SS and 0.0 ps at FF with the open extractor's parasitics. The project's checks on the layout passed: skew, floorplan and layout, scan shift through 16 chains, the five netlist runs (``stuck_reset`` among them), the Liberty models within 0.6 ps of flat timing, the spare check, the four-state reset check and the bench at ``HISTORY_DEPTH`` 16. Release 1.2.1 was not signed off again on the working build, since its sources and final DEF are those of run r18.

Whole sign-off from a fresh clone
---------------------------------

``make signoff THREADS=4`` on a fresh clone of commit 4c9a36c, with an empty build folder (a link to an empty cache folder) and an empty HOME, ended in 66 min 12 s with exit 0:

.. code-block:: text

   SIGNOFF PASS penpont_dmc_4800: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS penpont_dmc_respin: 31 passed; not applicable: antenna, levels, faults
   CORRELATION PASS
   every clock gate open                 87.34  7.46 (1.07%)  12.56 (1.79%)  1.33%         2.24%
   VIRUS DROP PASS

Its final DEFs of release 1.0.1, release 1.6 and release 1.2.1 are byte for byte those of the working build, the grade's also run r18's, and both record checks passed against the committed rows.
