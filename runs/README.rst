Runs
====

Every run that decided something is listed here, failed ones too, with a record of its cause and outcome where it changed the design or the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3% setup uncertainty (25 ps for the DDR5-4800 grade, runs g00 on, whose period is 0.833 ns). The respin's runs s01 to s03, r13 and r14 are timed at 0.938 ns unless a figure names the flow's repair target of 0.850 ns. Before the clock tree the clocks are ideal and the parasitics are estimated from placement. Area is the standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 synthesis, depth 24
     - 84094c8
     - synthesis
     - 34,957
     - -10.9 (no wires)
     -
     -
     -
     -
     - 5,381
     - :doc:`r01_sizing`
   * - r01 synthesis, depth 16 / 32
     - 84094c8
     - synthesis
     - 32,990 / 37,135
     -
     -
     -
     -
     -
     - / 5,704
     - :doc:`r01_sizing`
   * - r02 placement, depth 24
     - 84094c8
     - placement
     - 38,823
     - +53.9
     - 0
     - +25.3
     -
     -
     - 6,365
     - :doc:`r02_placement`
   * - r03 placement, depth 32
     - 9699a18
     - placement
     - 40,947
     - +36.1
     - 0
     - +27.0
     -
     -
     - 6,705
     - :doc:`r02_placement`
   * - r04 route, 1st try
     - before e6f0097
     - detailed route (failed)
     - 41,329
     - +34.8 (tree)
     - 0
     - +10.0 (FF)
     - 0
     - DRT-0073, 840 pins
     -
     - :doc:`r04_routing`
   * - r04 route, 2nd try
     - before e6f0097
     - detailed route (failed)
     - 41,329
     -
     -
     -
     - 0
     - 3
     -
     - :doc:`r04_routing`
   * - r04 route, 3rd try
     - before e6f0097
     - detailed route (failed)
     - 41,329
     -
     -
     -
     - 0
     - 466
     -
     - :doc:`r04_routing`
   * - r04 route
     - e6f0097
     - GDS
     - 44,531
     - +47.1
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 7,076
     - :doc:`r04_routing`
   * - r05 whole sign-off
     - e6f0097
     - sign-off (FAIL: structure, crossings, ir, record)
     - 44,531
     - +54.9
     - 0
     - +9.0
     - 0
     - 0
     - 7,076
     - :doc:`r05_first_signoff`
   * - r05 whole sign-off, clean checkout
     - 7290e02
     - sign-off (OPEN: ir)
     - 44,531
     - +54.9
     - 0
     - +9.0
     - 0
     - 0
     - 7,076
     - :doc:`r05_first_signoff`
   * - r06 IR drop
     - a8f575e
     - sign-off power, ir, slack, routing
     - 44,699
     - +23.0
     - 0
     - +8.2
     - 0
     - 0
     -
     - :doc:`r06_ir_drop`
   * - r07 whole sign-off, register files counted twice
     - bb20476
     - sign-off (PASS)
     - 44,699
     - +23.0
     - 0
     - +8.2
     - 0
     - 0
     - 7,099
     - :doc:`r07_signoff_pass`
   * - r08 grid variants, corrected load
     - aedbe08
     - final database, ``make check-ir``
     - 44,960
     - +36.1 (router)
     - 0
     - +8.6 (router, FF)
     - 0
     - 0
     - 7,103
     - :doc:`r08_grid_rework`
   * - r09 whole sign-off, clean checkout
     - 22c6950
     - sign-off (OPEN: power, ir, ``tool:``)
     - 44,960
     - +46.4
     - 0
     - +8.4
     - 0
     - 0
     - 7,103
     - :doc:`r09_release`
   * - r10 whole sign-off, register files counted once
     - 6f65168
     - sign-off (PASS), release bars PASS
     - 44,960
     - +46.4
     - 0
     - +8.4
     - 0
     - 0
     - 7,103
     - :doc:`r10_power_count`
   * - r11 whole sign-off, release 1.0.1 rebuilt
     - a73c419
     - sign-off (PASS)
     - 44,960
     - +46.4
     - 0
     - +8.4
     - 0
     - 0
     - 7,103
     - :doc:`r11_eco1`
   * - r11 ECO 1 on the release database
     - a73c419
     - sign-off (PASS), release bars PASS
     - 45,167
     - +14.4
     - 0
     - +7.7
     - 0
     - 0
     - 7,121
     - :doc:`r11_eco1`
   * - g00 release 1.1's layout at the DDR5-4800 grade's limits
     - 4b7082c
     - sign-off timing (FAIL, setup)
     - 45,167
     - -87.4
     - -9,179
     - +7.7
     - 0
     - 
     - 7,121
     - :doc:`g00_start`
   * - g01 grade: synthesis and repair at 0.833 ns
     - 4b7082c, uncertainty of af42fb0
     - sign-off timing (PASS)
     - 45,557
     - +35.4
     - 0
     - +7.1
     - 0
     - 0
     - 7,122
     - :doc:`g01_synthesis`
   * - g02 grade as released, outputs at 374 ps
     - af42fb0, views cc62a8e
     - sign-off (30 passed, record not yet written)
     - 45,335
     - +30.4
     - 0
     - +9.0
     - 0
     - 0
     - 7,106
     - :doc:`g02_release`
   * - r12 whole sign-off, releases 1.0.1 and 1.1 rebuilt
     - cc62a8e
     - sign-off (PASS, PASS)
     - 44,960 / 45,167
     - +46.4 / +14.4
     - 0
     - +8.4 / +7.7
     - 0
     - 0
     - 7,103 / 7,121
     - :doc:`g02_release`
   * - r12 DDR5-4800 grade
     - cc62a8e
     - sign-off (PASS), release bars PASS
     - 45,335
     - +30.4
     - 0
     - +9.0
     - 0
     - 0
     - 7,106
     - :doc:`g02_release`
   * - s00 ECO 1's patch at its divergence point
     - 070ed46
     - cone comparison (953 gates, 3 flip-flops)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`s00_divergence`
   * - s01 respin trial 1, spares legalized with the logic
     - 070ed46
     - sign-off timing (electrical failed: ``trst_n`` without its buffer)
     - 48,791
     - +114.4
     - 0
     - +15.6
     - 0
     - 0
     -
     - :doc:`s01_first_layouts`
   * - s01 respin trial 2, spares fixed, port nets kept
     - 070ed46
     - sign-off to ``equiv`` (stopped when the pool changed)
     -
     - +13.0 at 0.850 ns (flow)
     - 0
     - +16.2 (flow)
     - 0
     - 0
     -
     - :doc:`s01_first_layouts`
   * - s02 respin as released
     - a6af0f8, views 73dbbd1
     - sign-off (30 passed, record not yet written)
     - 49,473
     - +106.0
     - 0
     - +15.2
     - 0
     - 0
     - 7,492
     - :doc:`s02_respin`
   * - s03 correlation on the s02 layout
     - 73dbbd1
     - router against sign-off, one corner a session
     -
     - -0.1 (flow), -4.1 (router's extractor)
     -
     - -0.1
     -
     -
     -
     - :doc:`s03_correlation`
   * - r13 whole sign-off, releases 1.0.1 to 1.2 rebuilt
     - 649a643
     - sign-off (PASS, PASS, PASS)
     - 44,960 / 45,167 / 45,335
     - +46.4 / +14.4 / +30.4
     - 0
     - +8.4 / +7.7 / +9.0
     - 0
     - 0
     - 7,103 / 7,121 / 7,106
     - :doc:`s02_respin`
   * - r13 respin
     - 649a643
     - sign-off (PASS), release bars PASS, correlation PASS
     - 49,473
     - +106.0
     - 0
     - +15.2
     - 0
     - 0
     - 7,492
     - :doc:`s02_respin`
   * - e00 random runs of release 1.3, seeds 1 to 200 at 0.938 and 0.833 ns
     - 91167ce
     - bench (16 of 400 fail: 12 triple errors of the stimulus, 4 open rules)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`e00_diagnosis`
   * - e00 the same seeds on the bench of release 1.3.1
     - 53bb43c
     - bench (400 of 400 pass), 12 sign-off runs pass, 3 kept edits fail as named
     -
     -
     -
     -
     -
     -
     -
     - :doc:`e00_diagnosis`
   * - r14 whole sign-off, releases 1.0.1 to 1.2 rebuilt
     - 445373d
     - sign-off (PASS, PASS, PASS)
     - 44,960 / 45,167 / 45,335
     - +46.4 / +14.4 / +30.4
     - 0
     - +8.4 / +7.7 / +9.0
     - 0
     - 0
     - 7,103 / 7,121 / 7,106
     - :doc:`e01_release_131`
   * - r14 release 1.3.1 (the respin's layout with release 1.3.1's bench)
     - 445373d
     - sign-off (PASS), release bars PASS, correlation PASS
     - 49,473
     - +106.0
     - 0
     - +15.2
     - 0
     - 0
     - 7,492
     - :doc:`e01_release_131`
   * - e02 random runs with the order checks, seeds 1 to 200 at 0.938 and 0.833 ns
     - 02884e2
     - bench (400 of 400 pass, 0 of 174 orders unjudged), 12 sign-off runs pass at both periods, 3 kept edits fail
     -
     -
     -
     -
     -
     -
     -
     - :doc:`e02_orders`
   * - m00 release 1.4's cut against release 1.3's routed netlist and its mapping onto spares
     - 340103d
     - cut (3 taps, 23 gates and 4 flip-flops, 27 spares in 8 clusters)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`m00_cut`
   * - m01 first edits of the metal-only ECO
     - 340103d
     - stopped (ODB-0370 on a dont-touch spare, a timing query); fixed in the script
     -
     -
     -
     -
     -
     -
     -
     - :doc:`m01_metal`
   * - m01 the metal-only ECO, timed on the global route
     - 340103d
     - global route of 50 changed nets, changed paths +218.1 ps
     - 49,473
     - +102.6
     - 0
     - +15.1
     - 0
     -
     - 7,492
     - :doc:`m01_metal`
   * - m01 the metal-only ECO, routed and extracted
     - 340103d
     - detailed route (97 nets changed), sign-off frozen, equiv, rtl, slack and layout groups PASS
     - 49,473
     - +105.7
     - 0
     - +15.1
     - 0
     - 0
     - 7,492
     - :doc:`m01_metal`
   * - m02 the cost of the change against the respin's 60 ps estimate
     - 340103d
     - record (36.5 to 87.7 ps for one spare gate, 118 to 122 ps for three)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`m02_cost`
   * - r15 whole sign-off, releases 1.0.1 and 1.3.1 rebuilt byte for byte, release 1.2.1 (the grade's layout with its new bench)
     - 001b7b9
     - sign-off (PASS, PASS, PASS); ECO 1's run killed for memory with five side by side, run again alone: PASS
     - 44,960 / 49,473 / 45,335
     - +46.4 / +106.0 / +30.4
     - 0
     - +8.4 / +15.2 / +9.0
     - 0
     - 0
     - 7,103 / 7,492 / 7,106
     - :doc:`m03_release_14`
   * - r15 release 1.4, the metal-only ECO
     - 001b7b9
     - sign-off FAIL on design (13 bench runs, at most 12); every other check passed
     - 49,473
     - +106.0
     - 0
     - +15.2
     - 0
     - 0
     - 7,492
     - :doc:`m03_release_14`
   * - r15 release 1.4, sign-off again on the same build
     - bb35c7a
     - sign-off (PASS, 30 checks); release bars not run
     - 49,473
     - +106.0
     - 0
     - +15.2
     - 0
     - 0
     - 7,492
     - :doc:`m03_release_14`
   * - r15 release 1.4, release bars on r15's build
     - 4be996d
     - ``signoff run ... --release`` (PASS, 31 checks)
     - 49,473
     - +106.0
     - 0
     - +15.2
     - 0
     - 0
     - 7,492
     - :doc:`m04_release`
   * - r16 whole sign-off, four configurations at a time, releases 1.0.1 to 1.4 rebuilt byte for byte
     - 4be996d
     - sign-off (five PASS, record checks against r15's rows pass); release bars of 1.4 and 1.2.1 PASS
     - 44,960 / 49,473 / 45,335
     - +46.4 / +106.0 / +30.4
     - 0
     - +8.4 / +15.2 / +9.0
     - 0
     - 0
     - 7,103 / 7,492 / 7,106
     - :doc:`m04_release`
   * - r17 release 1.5, respin of the mended sources, sign-off and the open-gate drop; release 1.2.1 again
     - 80c3663
     - sign-off (PASS, 30 checks, recorded; 1.2.1 PASS, 31); release bars of 1.5 PASS (31); ``make check-virus`` PASS
     - 49,773 / 45,335
     - +117.2 / +30.4
     - 0
     - +14.7 / +9.0
     - 0
     - 0
     - 7,546 / 7,106
     - :doc:`f00_release15`
   * - r18 open-gate drop of release 1.2.1; release 1.5 again; the sign-off's power with the gates held, tried again; whole sign-off from a fresh clone
     - ea30a03, 5b38659
     - ``make grade-check-virus`` and ``make respin-check-virus`` PASS (VSS 2.01% and 1.80% with every gate open); sign-off ``--only power,ir`` with the gates' SE held: PASS at the bench's load, hold not applied; ``make signoff`` on a fresh clone: both PASS, 31 checks each, layouts byte for byte r17's; release bars of 1.5 PASS (31)
     - 45,335 / 49,773
     - +30.4 / +117.2
     - 0
     - +9.0 / +14.7
     - 0
     - 0
     - 7,106 / 7,546
     - :doc:`f01_open_gate_4800`
   * - r19 release 1.6, respin of the sources that hold the refresh time; first layout failed the spare distance, second with the clusters planned at 8 um; sign-off and the open-gate drop
     - 38f2434, 4c9a36c
     - first layout: spare check FAIL (15.62 um); second: sign-off PASS, 30 checks, recorded; release bars PASS (31); ``make check-virus`` PASS (VSS 1.79% with every gate open); random test 399 of 400; ``make signoff`` from a fresh clone of 4c9a36c: both PASS (31 each), byte for byte the same layouts
     - 48,864 / 49,764
     - +22.4 (flow) / +102.1
     - 0
     - +15.0 (flow) / +15.1
     - 0
     - not run / 0
     - not kept / 7,599
     - :doc:`f02_release16`
