Releases
========

Penpont-DMC is released as hard-block layouts on one die, with one set of pins and bumps. Release 1.0.1 and the functional ECO 1 on its routed database (release 1.1) were the first 1.066 GHz product. Release 1.2 is its DDR5-4800 speed grade at 1.2 GHz, in a layout of its own on the same die with the same pins and bumps. Release 1.3 was a respin of the 1.066 GHz product with spare cells and margin for metal-only changes, and release 1.4 a metal-only change of it. Releases 1.5 and 1.6 are new respins that carry every patch set. A later release replaces an earlier one in the same slot. The RTL was frozen at commit 99d1119, and every later change of function or bench is a patch set that make applies to a copy of the sources.

``make signoff`` builds and judges releases 1.6 and 1.2.1. The layout stages of ECO 1 and of release 1.4's metal-only change stay in the tree and run at commit 254457b. Release 1.5's layout is built by the same rules from its own copy at commit ce20ef1. The repository holds no tags, so the tags that the sections below name are not in it, and each release is identified by the sign-off run and commit that its section names. Release 1.6 is commit 4c9a36c, signed off from a fresh clone in run r19.

.. list-table::
   :header-rows: 1

   * - Release
     - Slot
     - Layout
     - Sign-off configuration
     - Patch sets
     - State
   * - 1.6
     - 1.066 GHz
     - respin in ``build/respin``
     - ``signoff/penpont_dmc_respin.toml``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``, ``eco/1.5/``, ``eco/1.6/``
     - live
   * - 1.5
     - 1.066 GHz
     - respin in ``build/respin`` (at commit ce20ef1)
     - ``signoff/penpont_dmc_respin.toml``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``, ``eco/1.5/``
     - replaced by 1.6
   * - 1.2.1
     - DDR5-4800
     - release 1.2's, unchanged
     - ``signoff/penpont_dmc_4800.toml``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``
     - live, with the errata of the faults that releases 1.5 and 1.6 mend
   * - 1.4
     - 1.066 GHz
     - release 1.3's, metal-only change in ``build/metal`` (at commit 254457b)
     - ``signoff/penpont_dmc_metal.toml``
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``
     - replaced by 1.5
   * - 1.3.1
     - 1.066 GHz
     - release 1.3's, unchanged
     - ``signoff/penpont_dmc_respin.toml``
     - ``eco/``, ``eco/1.3.1/``
     - replaced by 1.4
   * - 1.3
     - 1.066 GHz
     - respin in ``build/respin`` (at commit 254457b)
     - ``signoff/penpont_dmc_respin.toml``
     - ``eco/``
     - replaced by 1.3.1
   * - 1.2
     - DDR5-4800
     - ``build/ddr5_4800``
     - ``signoff/penpont_dmc_4800.toml``
     - ``eco/``
     - replaced by 1.2.1
   * - 1.1
     - 1.066 GHz
     - ECO 1 on release 1.0.1's routed database, ``build/eco1`` (at commit 254457b)
     - ``signoff/penpont_dmc_eco1.toml``
     - ``eco/``
     - replaced by 1.3
   * - 1.0.1
     - 1.066 GHz
     - ``build/final``
     - ``signoff/penpont_dmc.toml``
     - none
     - replaced by 1.1

Release 1.6
-----------

Release 1.6 keeps the refresh time after a REF that waited, in a new respin that replaces release 1.5 in the same slot: release 1.5's sources with ``eco/1.6/`` (``build/release16``), laid out by ``make respin`` as release 1.5 was.

- Refresh time after a REF that waited. Release 1.5 keeps the scheduler's spacing after a wait only up to 63 cycles, so any REF that waited was followed at the pins by the next command too early, by as much as the REF's delay: a REF held back 59 cycles behind a RD and a PREA lost 59 of its 315 cycles. The block now holds every command until TRFC cycles after the last REF issued (:doc:`interface`, Commands). A command that the scheduler sends sooner after a REF is held too.

The bench's check fails on release 1.5's sources and passes on release 1.6's (:doc:`verification`, Release 1.6). In run r19 (runs/f02_release16) the respin's layout ended ``SIGNOFF PASS penpont_dmc_respin`` with 30 checks: +102.1 ps of setup at SS and +15.1 ps of hold at FF, above the 70 and 10 ps that the respin keeps for a metal-only change, 49,764 placed cells, 1,782 of them spares in 81 clusters, and 76.6 mW at the virus load with 1.73% of static drop. With every clock gate open, which the sign-off cannot take, the project's own check reads 87.3 mW and 1.79% (:doc:`ir_drop`, Release 1.6). ``signoff run signoff/penpont_dmc_respin.toml --release`` then passed on the same build with 31 checks, its record check against r19's rows among them, and ``make signoff`` from a fresh clone of commit 4c9a36c passed for releases 1.6 and 1.2.1 with the same layouts. The hand-off views are in ``views/respin/``. The LEF is release 1.0.1's pins and outline, and the Liberty models, netlist, GDS and SPEF are new. Software written for release 1.5 keeps working. A scheduler that keeps the refresh time itself sees no change, except that ``TRFC`` now also holds its commands, so it should equal the refresh time that the scheduler keeps.

Release 1.5
-----------

Tag ``v1.5`` marks the release commit. Release 1.5 mends four faults that every earlier release carries, in a new respin of the 1.066 GHz product that replaces release 1.4 in the same slot: the patched sources of all five patch sets (``build/release15``) laid out by ``make respin`` on release 1.0.1's die, with its pins, pin order and bumps, its spare cells and the reserve for a metal-only change.

- Command spacing after a wait. A command that waited was released in the first cycle that the block's own holds allowed, so WRs reached the pins one cycle apart with the second burst's data three cycles late, RDs two cycles apart and each reported missing, and commands that the scheduler had spaced for DRAM timing, or a RD just after a replay's restore ACT, followed each other in consecutive cycles. The block now holds a RD or WR for four cycles after any RD or WR, keeps the spacing that the scheduler gave each command (up to 63 cycles) once a command has waited, and keeps SEQ_GAP after a sequence's last command (:doc:`interface`, Commands). An unheld command still issues four cycles after acceptance, and the rate is still one line every four cycles.
- A RD accepted but not issued when the block stops was never returned. Commands left in the pipeline are now dropped at a stop, and each dropped RD is returned in order with ``sch_rd_err`` high, logged and counted (:doc:`interface`, Fence and stop).
- The core reset acted on the ports two ``clk`` edges late, and ``rst_n`` was a term of its synchronizer's second stage. The synchronizer is two non-scan flip-flops that ``rst_n`` clears asynchronously, the second taking only the first, and its output holds the handshakes, ``err_lockstep``, the read port and both DFI channels idle from the assertion (:doc:`interface`, Resets). An AHB access waiting for the acknowledge answers ERROR within six ``hclk`` cycles.
- The TAP could copy a pass from a failing BIST run when a core reset followed done within about one ``tck`` period. Done, refused and the fail bits now hold across the core reset until run is written 0, and ``BIST`` reads them after that reset (:doc:`interface`, Test access port).

Each fault has a check in the bench (``eco/1.5/02``) or the netlist bench that fails on release 1.4's sources and passes on release 1.5's (:doc:`verification`, Release 1.5). In run r17 (runs/f00_release15) the respin's layout ended ``SIGNOFF PASS penpont_dmc_respin`` with 30 checks: +117.2 ps of setup at SS and +14.7 ps of hold at FF, above the 70 and 10 ps that the respin keeps for a metal-only change, 49,773 placed cells, 1,496 of them spares in 67 clusters, and 76.4 mW at the virus load with 1.73% of static drop. With every clock gate open, which the sign-off cannot take, the project's own check reads 87.3 mW and 1.80% (:doc:`ir_drop`, Release 1.5). ``signoff run signoff/penpont_dmc_respin.toml --release`` then passed on the same build at commit c7eaa68 with 31 checks, its record within 2% of r17's rows. Its hand-off views are those of ``views/respin/`` at commit ce20ef1. The LEF is release 1.0.1's pins and outline, and the Liberty models, netlist, GDS and SPEF are new. Software written for release 1.4 keeps working, but ``BIST`` now reads the last result after the core reset that follows a run, and writing run as 0 clears it.

Release 1.2.1 errata
~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 (DDR5-4800) is not mended. Its layout and RTL are release 1.2's, so it carries the four faults that release 1.5 mends and the one that release 1.6 mends, each with the behaviour described there as before the mend:

1. After a command has waited, RD and WR can reach the pins fewer than four cycles apart, a WR's data can leave later than t + WRLAT, and commands can reach the pins closer than the scheduler spaced them, also right after a replay sequence. A REF that waited can be followed by the next command before the refresh time has passed. The scheduler cannot prevent it.
2. A RD accepted but not yet issued when the block stops is never returned, so the scheduler waits for it forever.
3. ``sch_cmd_ready``, ``sch_wr_ready``, ``sch_rd_valid``, ``err_lockstep`` and the DFI outputs act on an assertion of ``rst_n`` only at the second ``clk`` edge after it, so a command and a write beat can be handshaken and dropped. An assertion within the setup window of the synchronizer's second stage can leave the core reset metastable for a cycle.
4. A core reset within about one ``tck`` period after a BIST run's done can make the TAP report a pass for a failing run. Integration must wait at least two ``tck`` periods after done before the core reset that follows a run.

Release 1.4
-----------

Tag ``v1.4`` marks the release commit, and release 1.5 replaces it. Release 1.4 gives every ``ERRLOG`` entry a sequence number and lets a write clear only the entry that it names, as a metal-only ECO on release 1.3's routed database that replaces release 1.3.1 in the 1.066 GHz slot.

- What changed: ``ERRLOG[15:12]`` counts the events logged since the core reset, and a write with bit 31 set clears only the entry whose sequence it names (:doc:`interface`, Error log). Reads have no side effect. Software written for release 1.3 keeps working, because a write with bit 31 clear clears as before. The software sequence and the difference between the grades are in :doc:`integration` (Release 1.4).
- How it was built: the RTL patch ``eco/1.4/01-errlog-sequence-rtl.patch`` was cut against release 1.3's routed netlist and mapped onto 23 spare gates and 4 spare scan flip-flops in eight clusters round the register bank by ``flow/metal.tcl`` (runs/m00_cut). Only the 50 nets whose pins changed were given to the router, on M2 to M7, and it rerouted 47 neighbours as well (97 in all, against a goal of 100). No cell was added, removed, moved, resized or swapped, and the sign-off's ``frozen`` check holds the base layers and V7 to M9 to release 1.3's DEF (runs/m01_metal).
- Cost: the checked clear lost 118 to 122 ps of setup slack at SS and read data bits 15 to 12 lost 36.5 to 87.7 ps, against the respin's estimate of about 60 ps, on paths that had more than 240 ps. The layout's worst setup (+106.0 ps) and hold (+15.2 ps) slack are release 1.3's (runs/m02_cost).
- Verification: the bench's model follows the new rules, ``+test=errlog`` reaches every meet that the specification fixes, the random test reads and clears the log as software would, and the bench fails on release 1.3.1's sources (:doc:`verification`, Release 1.4). The order checks of ``eco/orders/`` judge every compare order (runs/e02_orders).
- Hand-off: ``views/metal/``. The LEF is release 1.0.1's byte for byte, and the SPEF is the open extractor's, as the sign-off extracts (:doc:`handoff`, Release 1.4).
- Sign-off: ``SIGNOFF PASS penpont_dmc_metal`` with 30 checks in run r15 and with 31 in the whole run r16 (``make signoff`` on a fresh clone of commit 4be996d, all five configurations passing), and ``signoff run signoff/penpont_dmc_metal.toml --release`` passed on r16's build with 31 checks (runs/m04_release).

Release 1.2.1
-------------

Tag ``v1.2.1`` marks the release commit. Release 1.2.1 is release 1.2's DDR5-4800 layout, unchanged, judged at 0.833 ns with release 1.3.1's bench and the order checks of ``eco/orders/``, and it replaces release 1.2 in the DDR5-4800 slot.

Its own bench is the one that failed on random seeds (runs/e00_diagnosis), so the grade's configuration now reads the copy ``build/release121``, with the patches of ``eco/``, ``eco/1.3.1/`` and ``eco/orders/``, at 0.833 ns. Seeds 1 to 200 pass there with every order judged (runs/e02_orders). Its layout, views and ``ERRLOG`` are release 1.2's, unchanged (:doc:`integration`, Release 1.2.1).

The grade's configuration ended ``SIGNOFF PASS penpont_dmc_4800`` in runs r15 (30 checks) and r16 (31), with the same figures as release 1.2's in r14, and ``signoff run signoff/penpont_dmc_4800.toml --release`` passed on r16's build with 31 checks (runs/m04_release).

Release 1.3.1
-------------

Tag ``v1.3.1`` marks the release commit. Release 1.3.1 is release 1.3's layout and hand-off views, unchanged, judged with a corrected bench and a specification that fixes two rules it had left open. It replaces release 1.3 in the same slot, and nothing changes at the ports, pins, latencies or registers.

Random runs with seeds that the sign-off does not use failed on release 1.3's bench, 16 of 400 at seeds 1 to 200 at 0.938 and 0.833 ns (runs/e00_diagnosis). Twelve were triple errors of the bench's own stimulus: a random bit flipped in a code word that the bench had already made uncorrectable, which SEC-DED miscorrects, as the specification allows. Four came from two rules that the specification did not fix, for which the bench's model assumed other ones. The model compared a line behind a withheld line at the arrival of its words, and re-issued waiting lines in the order they were withheld. No run showed a fault of the design, so there is no erratum for releases 1.0.1 to 1.3 and no metal-only change.

:doc:`interface` now states that lines are compared in RD order through the two-entry line buffer, and that no compare starts while a withheld line waits for its re-issue. At most two lines therefore wait, the two oldest not yet returned, and the order between them is free. The block has always worked this way. The Murphi models of ``make model`` take any order among waiting lines, three withheld lines and a re-issue meeting a replay, and found no fault.

The bench patches, first kept in ``eco2/`` and now in ``eco/1.3.1/``, are listed with their reasons in :doc:`verification` (Release 1.3.1). They keep random flips out of planned code words, make the model follow the compare order, place random alerts while reads are in flight and within 10 cycles of a withheld line, and add the re-issue limit and lines waiting behind a replay to ``+test=reissue``. They change no RTL and go on top of ``eco/`` in a copy of their own (``build/release131``, ``build/eco2`` at run r14), so releases 1.0.1 to 1.3 still rebuild byte for byte. It passed 400 of 400 runs of ``make release131-seeds`` (then ``make eco2-seeds``).

The release costs no spare cell and no margin. The layout is release 1.3's, byte for byte. The 1,386 spare cells in 63 clusters are untouched, and so are the +106.0 ps of setup and +15.2 ps of hold that the respin holds for a metal-only change. The cost of such a change (the 60 ps estimate behind the 70 ps goal) was therefore still unmeasured at this release.

The whole sign-off run r14, ``make signoff RECORD=--record`` on a fresh clone of commit 445373d with its own empty ``build/`` (108 minutes), rebuilt release 1.0.1 and ended ``SIGNOFF PASS penpont_dmc: 29 passed``. It then built ECO 1, the DDR5-4800 grade and the respin side by side and ended ``SIGNOFF PASS penpont_dmc_eco1: 30 passed``, ``SIGNOFF PASS penpont_dmc_4800: 30 passed`` and ``SIGNOFF PASS penpont_dmc_respin: 30 passed``, each in the func, shift and mbist modes at SS, TT and FF. The respin's configuration, ``signoff/penpont_dmc_respin.toml``, reads the design description of release 1.3.1's copy. Coverage was 98.4% of lines and 95.8% of branches with the same four surviving mutants. Of the 56 recorded sign-off figures of the four layouts, 55 equal run r13's to the last digit. The respin's power at the virus load moved from 76.4416 to 76.4403 mW with its bench (runs/e01_release_131). ``signoff run signoff/penpont_dmc_respin.toml --release`` passed on the same build with its own ``--out`` and ended ``SIGNOFF PASS penpont_dmc_respin: 31 passed``, its record within 2% of r14's rows. The project's own checks passed on the four layouts, and CI passed on commit 445373d.

Everything through the register files is an estimate, as in release 1.3.

Open at release 1.3.1:

- The model cannot place to the cycle the compare of a line held back behind a waiting line or under back-pressure. For such lines it accepts either order where the 8-cycle band or the idle-sequencer rule would decide, and 174 orders in the 400 runs stayed unjudged.
- Two waiting re-issues of the same line cannot be told apart at the pins.
- The check that a re-issued line is one of the two oldest waiting, the end-of-run check and the check of a re-issue against unretired writes have not been seen to fail on an edit of the RTL.
- The sign-off of releases 1.0.1 to 1.2 still uses their bench as it was, with the two fixed random seeds, which pass.
- The items of release 1.3 stay open.

Release 1.3, respin
-------------------

Tag ``v1.3`` marks the release commit. Release 1.3 is an all-layer respin of the 1.066 GHz product: release 1.1's function (the frozen RTL with the patches of ``eco/``, ECO 1's logic synthesized with the rest) in a new layout on release 1.0.1's die, with its pins, pin order and bumps. It replaces release 1.1 in the same slot. It is laid out for a later metal-only change, which can use only spare cells, wires and vias. ``make respin`` builds it in ``build/respin`` with the release's scripts, its repair target (``constraints/respin/repair.sdc``) and settings (``flow/respin.tcl``), and ``make signoff`` builds and judges it beside the earlier releases with ``signoff/penpont_dmc_respin.toml``.

.. image:: layout_respin.png

The respin's routed layout (run s02, the same layout as r13) keeps the macros, the die and the pins. Its 63 spare-cell clusters are drawn in black. They are denser over the command history and the retry controller in the north, the register bank in the east and the lockstep checker in the decode band. ``make respin-readme-picture README_PICTURE=doc/layout_respin.png`` redraws it.

For a metal-only change the respin holds at least 70 ps of setup slack at SS in every mode and 10 ps of hold at SS and FF, the goals of its configuration (+106.0 and +15.2 ps), from synthesis and repair aimed at 0.850 ns. It also holds 1,386 spare cells in 63 clusters of 22 (2.80% of the placed cells): inverters, a buffer and delay cells, NAND2, NOR2, AND2, OR3, OR5, AOI21, OAI21, AO32, OA211, OA21, OA22, XOR2, an AO22 as multiplexer, a scan flip-flop and tie cells. They are placed after the first global placement on a 16 um grid over the control units, so that every register of the retry, history, host command, register bank and lockstep units lies within 14.0 um of a cluster. Every spare is fixed in place, gate inputs are tied, outputs open, and gates kept from sizing. The spare flip-flops are clocked from the tree and stitched into the chains. The mix is sized from ECO 1's patch cut at its divergence point (953 gates, runs/s00_divergence) for two such changes, counting the cells that a change frees (:doc:`plan`, Respin with spare cells, and :doc:`floorplan`, Spare clusters).

The flow extracts its routed layout as the sign-off does and times it within 0.1 ps of the sign-off's worst setup at SS and hold at FF. Its per-layer wire values, fitted once to the sign-off's extraction of release 1.0.1 and held as numbers in ``flow/respin.tcl``, bring the global-route estimate within 2.6 ps (runs/s03_correlation).

For chip integration, the outline, pins, pin order, bumps, supply pins and the LEF view are release 1.0.1's, byte for byte, and clocks, port budgets and constraints are release 1.1's. The GDS, netlist, SPEF and Liberty models are new, in ``views/respin/`` and ``make respin-handoff`` (:doc:`integration`, Release 1.3). Every flip-flop on ``clk`` and ``hclk`` is in a scan chain, ECO 1's three and the 63 spares included. Power at the virus load is 76.4 mW, against the release's 75.9 mW.

Everything through the register files, whose only view is typical, is an estimate. The respin's worst setup path starts at a return-buffer register file (+106.0 ps).

Open at release 1.3:

- Two changes of ECO 1's size fit in the pool only if each takes up the cells that it frees (about 800). Made from spares alone they would need about 1,900 cells, beyond the 3% bound of the pool.
- The cost of a real metal-only change (the 60 ps estimate behind the 70 ps goal) is measured only by the next release.
- The same items as release 1.1 stay open (four mutants that no port can show, the CA opcodes not compared with a DRAM data sheet, the bench's sweep limits).
- Tracing the coverage difference between ECO 1's and the grade's runs (to the bench's random generator, :doc:`verification`) ran 120 random runs with seeds that the sign-off does not use, and five failed. One had three withheld lines waiting for re-issue at once, whose order the specification does not fix, and four had read data a few bits off. Release 1.3.1 diagnoses these and every other failure of seeds 1 to 200 at both periods, and none is a fault of the design (runs/e00_diagnosis).

Release 1.2, DDR5-4800
----------------------

Tag ``v1.2`` marks the release commit. Release 1.2 is the DDR5-4800 speed grade: release 1.1's function (the frozen RTL with the patches of ``eco/``) in a layout of its own with ``clk`` at 0.833 ns (1.2 GHz), on release 1.0.1's die with its pins, pin order and bumps, so that the SoC can place either grade in the same slot. ``make grade`` builds it in ``build/ddr5_4800`` with the release's scripts, its own constraints (``constraints/ddr5_4800``) and settings (``flow/ddr5_4800.tcl``), and ``make signoff`` builds and judges it beside the other releases with ``signoff/penpont_dmc_4800.toml``.

.. image:: layout_4800.png

The DDR5-4800 grade's routed layout (run g02, the same layout as r12) keeps the macros, the die and the pins. Placed for 0.833 ns, the command history and the retry controller move under the scheduler's pins along the north edge, and the host ports and the register bank take the east side. ``make grade-picture`` redraws it.

The grade was synthesized for 0.833 ns with the release's recipe, and each repair was aimed at the new period, with threshold-voltage swaps where setup needed them (SLVT from 3.4% to 4.9% of the cells) and hold repaired at SS and FF at every stage. Release 1.1's layout misses 0.833 ns by 87.4 ps at 260 ends, nine in ten in the history and retry controller (runs/g00_start). The grade meets it with +30.4 ps (runs/g01_synthesis, runs/g02_release). The floorplan, the macros, the tree's settings and the grid are the release's, since no path called for a change.

For chip integration, the die, pins, pin order, bumps, supply pins and the LEF view are release 1.0.1's, byte for byte. The GDS, netlist, SPEF, constraints and Liberty models are new, in ``views/ddr5_4800/`` and ``make grade-handoff`` (:doc:`integration`, Release 1.2). The port budgets keep the release's share of the period on the scheduler and DFI ports, and 515 ps on the error outputs. Every flip-flop on ``clk`` and ``hclk`` is in a scan chain, ECO 1's three included.

WRLAT, ALERT_WIN, the read latencies and the DRAM timing fields count DFI cycles, so for a DDR5-4800 part their register values come from its data sheet in cycles of 0.833 ns. ``HISTORY_DEPTH`` 32 covers WRLAT + ALERT_WIN up to 120 cycles at one line every four cycles (:doc:`interface`, Data formats). No DRAM figure is typed in.

Everything through the register files, whose only view is typical, is an estimate. The grade's worst setup path starts at a return-buffer register file (+30.4 ps), so its margin rests on that view more than the release's did.

Open at release 1.2: the same items as release 1.1 (four mutants that no port can show, the CA opcodes not compared with a DRAM data sheet, the bench's sweep limits). The inputs' hold slack at FF is small (``dfi0_*`` 1.4 ps in the timing model), which a top that launches these inputs before its clock's mean arrival at the block must check.

Release 1.1
-----------

Tag ``v1.1`` marks the release commit. Release 1.1 is ECO 1 on the routed database of release 1.0.1. The frozen RTL and scripts still rebuild release 1.0.1 exactly, and ``make eco1`` applies the patches of ``eco/`` to a copy of the sources, synthesizes it, brings the changed logic into the routed database and reroutes only the changed nets (runs/r11_eco1). ``make signoff`` builds and judges both.

The window in which an alert counts as during a replay is now taken at the pins, from the issue cycle of the replay's first PREA to that of its last command. An alert in the cycles just before it is counted and logged only, and an alert in the last command's cycle fences its channel. The specification also orders a replay and a read re-issue that meet, and gives the outcome of an alert that reaches ``ERR_THRESH`` in each phase (:doc:`interface`, Alerts, replay and re-issue, and Fence and stop). ``CNT_REPLAY`` counts a replay when the sequencer takes it up.

For chip integration, the outline, pins, bumps and the LEF view are unchanged. The GDS, netlist, SPEF, constraints and Liberty models are new, in ``views/eco1/`` and ``make eco1-handoff`` (:doc:`integration`, Release 1.1). Setup slack falls from +46.4 to +14.4 ps, and hold from +8.4 to +7.7 ps. Three new flip-flops are outside the scan chains.

The views are delivered as for release 1.0.1, from the ECO layout, with the ECO's sign-off configuration ``signoff/penpont_dmc_eco1.toml``. Everything through the register files is an estimate, as in release 1.0.1.

Open at release 1.1: no sign-off item. The bench's mutants include none of the new window logic, so the frozen-RTL run is the evidence that the sweep sees a misplaced window. The sweep uses one SEQ_GAP, one replayed write and at most one restored bank. Four mutants survive that no port can show. The CA opcodes have not been compared with a DRAM data sheet.

Release 1.0.1
-------------

Tag ``v1.0.1`` marks the release commit. ``make signoff`` on a clean checkout builds every view and judges it, and ``make handoff`` alone writes the views into ``build/handoff/``.

.. image:: layout.png

The picture shows the routed release layout (runs r09 and r10, commits 22c6950 and 6f65168) with its standard cells coloured by unit, and without fill or wiring. The write buffer's four macros stand in two back-to-back pairs in the upper middle, and each channel's three return-buffer macros in its south corner. The decode, compare and checker logic fills the band between them, the command history and the retry controller take the north-east, and the write encoders sit between the two DFI channels above the clock pin. ``make readme-picture`` redraws it from ``build/final/penpont_dmc.def``.

Release 1.0.1 changes the sign-off configuration's power count from release 1.0. The locked limits no longer add a ``macro_mw`` to the register files, which count at their own Liberty power, so the sign-off's ``power`` and ``ir`` checks run and pass, and the project's stand-in drop check is gone. The layout and the views are those of release 1.0, unchanged.

The release delivers the GDS merged with the cells' layouts, the LEF abstract (``views/penpont_dmc.lef``), Liberty timing models of the func mode at SS, TT and FF (``views/penpont_dmc_*.lib``), the final netlist, SPEF and each mode's SDC, and the integration notes (:doc:`integration`, :doc:`handoff`).

Everything through the register files is an estimate, because they have a typical Liberty view only and no measured power model. Their 5.9 mW each is above the specification's 3 and 4 mW, so power and drop are bounds. The stand-in layout of the register files is also an estimate, since the kit ships no GDS for them.

Open at release 1.0.1: the block reacts to alerts at the edges of a replay differently from the specification's wording, which release 1.1 corrects. Four mutants survive that no port can show. The CA opcodes have not been compared with a DRAM data sheet.

Measured results of the replaced releases
-----------------------------------------

Every figure below is from run r14 on commit 445373d. Release 1.3.1's figures come from the respin's layout (release 1.3's layout, judged with release 1.3.1's bench), release 1.2's from the grade's layout, release 1.1's from the ECO layout and release 1.0.1's from the release layout. Release 1.2's layout figures are also those of release 1.2.1. Release 1.3's own figures (run r13, commit 649a643) are those of release 1.3.1 except coverage (98.5% and 96.1%) and power (76.4 mW), both from its bench. A blank cell is a target that the release did not have.

.. list-table:: Targets against results, run r14 at commit 445373d
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3.1 (release 1.3's respin layout)
     - Release 1.2, DDR5-4800
     - Release 1.1
     - Release 1.0.1
     - Source
   * - Core clock at SS, 0.63 V, 100 C, every mode
     - 0.938 ns, 0.833 ns for 1.2
     - +106.0 ps worst setup slack (goal 70 ps)
     - +30.4 ps worst setup slack
     - +14.4 ps worst setup slack (func, shift, mbist at SS, TT, FF)
     - +46.4 ps
     - sign-off
   * - Hold at SS and FF
     - 0 ps
     - +15.2 ps worst (goal 10 ps)
     - +9.0 ps worst
     - +7.7 ps worst
     - +8.4 ps
     - sign-off
   * - Sustained rate, any mix
     - 4 cycles a line
     - 4.0 (``+test=virus``)
     - 4.0 (``+test=virus``)
     - 4.0 (``+test=virus``)
     - 4.0, and 4.0 at ``HISTORY_DEPTH`` 16
     - sign-off bench, ``make bench-depth16``
   * - Read return after the later channel's last beat
     - 8 cycles
     - 7 at every skew 0 to 8 (same RTL)
     - 7 at every skew 0 to 8 (same RTL)
     - 7 at every skew 0 to 8
     - 7
     - bench assertion, ``+test=skew``
   * - Compare and select
     - one cycle
     - one cycle
     - one cycle
     - one cycle
     - one cycle
     - bench assertion
   * - Alert outcome in every cycle from F - 5 to E + 3 of a replay
     - as specified
     - 100 of 100 placements (same RTL)
     - 100 of 100 placements (same RTL)
     - 100 of 100 placements
     - 80 of 100 (the reason for ECO 1)
     - ``+test=alert``, ``make eco-bench-frozen``
   * - Core-clock skew
     - 80 ps
     - 29.7 ps (29.6 ps at SS by the project's script)
     - 23.2 ps (23.0 ps at SS by the project's script)
     - 27.6 ps (28.1 ps at SS by the project's script)
     - 27.6 ps
     - sign-off, ``make respin-checks``, ``make grade-checks``, ``make eco1-checks``
   * - Port registers about their mean arrival
     - 30 ps
     - 18.4 ps
     - 12.7 ps
     - 14.0 ps
     - 14.3 ps
     - sign-off
   * - Static IR drop at the virus load, TT
     - 2.4% per rail
     - VDD 1.04%, VSS 1.72% (12.04 mV) at 76.4 mW
     - VDD 1.14%, VSS 1.93% (13.50 mV) at 84.9 mW, 1.2 GHz
     - VDD 1.03%, VSS 1.72% (12.06 mV) at 76.0 mW
     - VDD 1.03%, VSS 1.72% at 75.9 mW
     - sign-off
   * - SLVT share
     - at most 25%
     - 1.4%
     - 4.9%
     - 3.4%
     - 3.1%
     - ``make respin-checks``, ``make grade-checks``, ``make eco1-checks``, ``make checks``
   * - Outline
     - fixed, at most 17,800 um2
     - the same, pins copied from the release and held by ``frozen``
     - the same, pins copied from the release and held by ``frozen``
     - 151.848 x 116.910 um, 17,752.5 um2
     - the same
     - sign-off goal, ``make check-floorplan``
   * - Utilization
     - 54% at the floorplan
     - 54.10% at the floorplan, 60.87% after fill, spares included
     - 54.11% at the floorplan (release check, 54% within one point), 58.55% after fill
     - 58.6% with taps and macros after fill
     - 54.0% at the floorplan, 55.7% after placement, 57.5% after the tree, 58.5% after fill
     - ``make check-floorplan-tree``, ``make checks``
   * - Placed cells
     - estimated at 50,000
     - 49,473, of which 1,386 spare cells
     - 45,335
     - 45,167
     - 44,960 at ``HISTORY_DEPTH`` 32, the top of the accepted range, with nothing added to reach the estimate
     - sign-off, runs/r01_sizing
   * - Change against release 1.0.1
     - ports, pins, outline, placement and clock tree kept, at most 2,150 cells added and removed, 5,300 nets rerouted
     - a layout of its own, with ports, pins, pin order and outline kept
     - a layout of its own, with ports, pins, pin order and outline kept
     - 1,077 added, 870 removed, 129 resized, 4 moved by repair, 4,256 nets rerouted, 3 flip-flops join the tree
     -
     - sign-off ``frozen`` and goals
   * - Router violations, DRC beyond stock markers, LVS
     - 0
     - 0, 0 (108,151 stock markers), pass
     - 0, 0 (107,370 stock markers), pass
     - 0, 0 (109,680 stock markers), pass
     - 0, 0 (106,811), pass
     - sign-off
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70%
     - 98.4% and 95.8% with release 1.3.1's bench, 27 of 30 (90%) and 19 of 20 (95%)
     - 98.4% and 95.8%, 27 of 30 (90%) and 19 of 20 (95%)
     - 98.5% and 96.1%, 27 of 30 (90%) and 19 of 20 (95%)
     - the same
     - sign-off
   * - Netlist equal to RTL
     - proved
     - placed netlist, spares included, equal to the patched RTL
     - placed netlist equal to the patched RTL, final equal to its synthesis
     - ECO netlist equal to the patched RTL's synthesis and to the patched RTL
     - equivalent
     - ``make eco1-equiv``, ``make eco1-equiv-rtl``, sign-off
   * - Hand-off views equal to the committed ones
     - equal, Liberty within 1%
     - ``views/respin``: LEF (as 1.0.1's, byte for byte) and the three Liberty models
     - ``views/ddr5_4800``: LEF (as 1.0.1's, byte for byte) and the three Liberty models
     - ``views/eco1``: LEF (as 1.0.1's, byte for byte) and the three Liberty models
     - ``views/``
     - sign-off
   * - Liberty models against flat timing
     - within 2 ps in every port group
     - largest difference 0.5 ps (SS)
     - largest difference 0.4 ps (TT)
     - largest difference 0.9 ps (SS)
     - 0.9 ps
     - ``make respin-checks``, ``make grade-checks``, ``make eco1-checks``, ``make check-model``
   * - TAP and memory BIST on the final netlist
     - pass
     - 4 runs pass
     - 4 runs pass
     - 4 runs pass, the planted stuck bit reported for its macro
     - the same
     - ``make respin-checks``, ``make grade-checks``, ``make eco1-checks``, ``make check-netlist``
   * - Spare cells
     - 1.5 to 3% of the placed cells, every control-unit register within about 15 um of a cluster
     - 1,386 in 63 clusters (2.80%), farthest register 14.0 um
     -
     -
     -
     - ``make respin-check-spares``
   * - The router's timer against the sign-off, worst setup at SS and hold at FF
     - within 5 ps
     - 0.1 and 0.1 ps (the flow's extraction), 4.1 and 0.2 ps (the router's own)
     -
     -
     -
     - ``make respin-correlation``
   * - Random test at seeds 1 to 200, at 0.938 and 0.833 ns
     - every run passes
     - 400 of 400 (release 1.3's bench: 16 failures, all traced to the bench and to open rules, none to the design)
     -
     -
     -
     - ``make release131-seeds``, ``make release13-seeds``, runs/e00_diagnosis
