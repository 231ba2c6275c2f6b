Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. A second review of the plan raised six further cases (S1 to S6). Three findings after the release (P1 to P3) were fixed by functional ECO 1, an RTL patch and a bench patch applied to a copy of the frozen sources. The DDR5-4800 speed grade's plan and limits had five findings before its issue (G1 to G5), and a reviewer given only the requirements, the grade's issue and its plan raised eight more (G6 to G13), after the grade's first trial layout (run g01) had been built. The plan it was given held no figure from that run. For the G rows, the grade's sign-off in the last column is its whole run on the released layout, runs g02 and r12. The last column names the bench run, assertion or flow run that would fail on the fault. Bench runs are given by their plusargs and are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the channels one cycle apart, the earlier word could first be read from its macro one cycle too late, so the last host beat left in cycle 9
     - serious
     - A two-word register bypass behind each DFI input register serves skews 0 to 2, the macro 3 to 8, with a cycle table for each skew in :doc:`plan`
     - ``+test=skew`` latency assertion at every skew 0 to 8
   * - R2
     - With write CRC on, a write burst is longer than four cycles on the DRAM bus, and a write starting on phase 1 splits host beats
     - serious
     - Read and write commands start on phase 0, so data is DFI-cycle aligned. The PHY generates write CRC and the scheduler owns DRAM timing
     - ``+test=virus`` rate figure, assertion that every write's data starts WRLAT cycles after its command
   * - R3
     - An entry for every command, released in order, needed 26 to 34 entries and stalled acceptance at 4.75 cycles a line
     - serious
     - One entry per RD or WR line, released out of order when its own window ends. The sequencer issues its own PRE and ACT
     - ``+test=virus``, and tests/depth16_tb.sv at ``HISTORY_DEPTH`` = 16
   * - R4
     - The replay set was chosen after reads drained, so a write whose window closed meanwhile was skipped and lost
     - serious
     - The replay set is taken when the alert arrives, retirement of its lines is frozen on both channels, and each replayed window restarts
     - ``+test=alert``
   * - R5
     - In degraded mode a read after an alerted write to the same line returned stale data before the replay
     - serious
     - A read waits while an unretired write to its line is in the history
     - ``+test=alert``, ``+test=fence``
   * - R6
     - Returns paired by arrival order let one dropped read shift the pairing of later reads
     - serious
     - Each word is matched to its read by its expected arrival cycle. Unexpected words are dropped and counted, and absent words are missing returns
     - ``+test=reissue``
   * - R7
     - The last working channel could be fenced, so a write was retired by both fences and lost
     - serious
     - The last unfenced channel is never fenced. The block stops with ``err_fatal`` and returns outstanding reads with an error status
     - ``+test=fence``
   * - R8
     - A resynchronized fabric reset let the slave drop a transfer in the first cycle after reset, and a synchronous TAP reset missed TMS while ``tck`` was stopped
     - serious
     - ``hresetn`` is used as delivered and the TAP uses asynchronous-reset flip-flops on ``trst_n``, outside scan
     - ``+test=resets``
   * - R9
     - Macro clock pins on a register leaf moved that leaf's registers by about 64 ps against 80 ps of skew
     - serious
     - Each macro's clock pins get their own leaf buffer, which is a sink of the register tree
     - ``make check-skew`` on the final layout (20.9 ps of skew at SS, run r04)
   * - R10
     - Clearing an injected first cause could hide a real mismatch seen before the clear
     - minor
     - A second sticky flag (``later``) refuses the clear
     - ``+test=lockstep``
   * - R11
     - Memory BIST could start with writes held in the buffer and overwrite them
     - minor
     - BIST starts only when the core is idle, holds the ready signals low and is followed by a core reset
     - ``+test=tap_bist``
   * - R12
     - The write-buffer read was timed from the write latency, so data reached the DFI registers early and was overwritten
     - minor
     - The read starts a fixed lead, equal to its pipeline depth, ahead of the write-data enable
     - ``+test=skew`` back-to-back writes at several WRLAT values
   * - R13
     - The cell-area estimate of 0.10 um2 a cell was too small for about 6,800 flip-flops
     - minor
     - 0.12 um2 a cell, replaced by the measured area at the first synthesis
     - the first synthesis (run r01) and ``make check-floorplan``
   * - R14
     - The bump grid put the hot spot on a VSS bump, far from every VDD bump, and one landing off the die
     - minor
     - The grid is aligned so every landing is inside the die and the hot spot lies between a VDD and a VSS bump, with strap widths derived from the drop budget
     - the sign-off ir check at the virus load: VDD 1.14%, VSS 2.07% (run r07)
   * - R15
     - The kit's register-file models are single-port with OR-writes, unlike their LEF and Liberty, and the credit loop was not derived
     - minor
     - The project writes its own 1R1W models, and :doc:`plan` derives the credit loop
     - every bench run and the BIST run on the project's models
   * - S1
     - A write accepted before a replay was issued to a bank that the sequencer had closed, and lost
     - serious
     - The block keeps an open-row table, and the sequencer re-activates every open row after its closing PREA
     - ``+test=alert``
   * - S2
     - A re-issued read returned the data of a younger write to the same line
     - serious
     - A write waits while an older read of its line has not completed
     - ``+test=reissue``
   * - S3
     - The replay set omitted writes whose data had not left, so they were retired unreplayed
     - serious
     - The replay set is every issued write that has not retired, and the sequencer waits for their data to leave
     - ``+test=alert``
   * - S4
     - The sequencer could precharge and activate during a refresh
     - serious
     - The mirror tracks refresh with the TRFC register, and the sequencer also waits SEQ_QUIET after the last scheduler command
     - ``+test=alert``
   * - S5
     - A core reset returned a fenced channel to service with stale memory
     - serious
     - The specification requires software to write every line on both channels after a core reset that follows a fence
     - ``+test=fence``
   * - S6
     - A fabric reset during an AHB write could change the held address and data while the core sampled them
     - serious
     - The held address, data and direction have no reset, and a new request waits for the synchronized acknowledge to fall
     - ``+test=resets``
   * - P1
     - The block took the replay's running window from its sequencer, two cycles ahead of the pins, and saw an alert one cycle after the pins. An alert one to three cycles before the replay's first PREA fenced the channel, or stopped the block with the other channel fenced, and an alert in the cycle of the replay's last command started a second replay after an empty one. The alert sweep on the frozen RTL misplaces 20 of its 100 alerts
     - serious
     - The window is delayed to the pins, and the specification states the outcome of an alert in every cycle from the alert that queued the replay to after its last command
     - ``+test=alert``, the alert sweep
   * - P2
     - The specification did not order a replay and a re-issue that meet, so the bench kept alerts away from reads in flight and never checked the data of a re-issue that waited for a replay
     - minor
     - The replay goes first when both wait, a sequence that has been taken up runs to its end, and either may go first when the alert and the withheld line are at most 8 cycles apart. The message and pipeline models explore both orders
     - ``+test=reissue``, the meet cases
   * - P3
     - An alert that brings its channel's count to ``ERR_THRESH`` falls under both the alert rule and the count rule, and the specification did not say which wins. The bench model fenced without a replay where the block queues one
     - minor
     - The specification gives the outcome in each phase (replay waiting, running, replayed write open, none), with one fence entry and the replay dropped when the block stops
     - ``+test=fence``, the threshold cases
   * - G1
     - The shared sign-off part held the modes at 0.938 ns and the scan budgets at 187.6 ps. Included tables add up and the first match binds, so the grade would have been timed at the release's period and its scan ports at 22.5% of its own
     - serious
     - The part that follows the period is split off (``signoff/penpont_dmc_release_modes.toml``), and the grade has its own modes at 0.833 ns and scan budgets (``signoff/penpont_dmc_4800_modes.toml``)
     - the grade's sign-off, ``sdc`` and ``slack``
   * - G2
     - The error outputs' budget had been scaled with the DFI clock, so an integration whose error wire takes 460 to 515 ps would pass with release 1.1 and fail with the grade
     - serious
     - ``err_*`` keeps 515 ps in the grade's limits and constraints
     - the grade's sign-off, ``sdc`` and ``slack``
   * - G3
     - The clock tree was counted for about 45 ps against the history and retry paths, but the tree's whole skew is 28 ps and the rest is derate
     - serious
     - The plan counts the tree for at most its skew and times both directions of the loop. The release layout at 0.833 ns is timed by class first
     - runs/g00_start, the grade's sign-off
   * - G4
     - The scheduler input budget was rounded the lenient way (333 against 333.02 ps)
     - minor
     - 334 ps
     - the grade's sign-off, ``sdc``
   * - G5
     - A netlist synthesized for the shorter period that grows by more than about 2.6% passes the die goal but misses 54% utilization on the same die
     - minor
     - The grade is held to the release's floorplan check (54% within one point)
     - ``make grade-checks`` (floorplan check on the grade's layout)
   * - G6
     - The drop at 1.2 GHz was not planned: power scales by 1.126 while the limit stays at 2.4%
     - serious
     - The plan scales the release's drop (VSS 12.06 mV to about 13.6 mV, 1.94%) and keeps the grid. The sign-off measures the grade's own power and drop
     - the grade's sign-off, ``power`` and ``ir``
   * - G7
     - The hold rule named only the fast corner. An SLVT swap takes about 40 ps off a scan flip-flop's clock-to-output at SS and 15 ps at FF, so a direct scan hop between swapped flip-flops under the loop's clock terms misses hold by about 6 ps at either corner
     - serious
     - Every repair stage loads SS and FF with the scan paths timed, and repairs hold after setup. The sign-off times hold in every mode at both corners
     - the grade's sign-off, ``slack`` (hold in ``func``, ``shift`` and ``mbist`` at SS and FF)
   * - G8
     - The levers were sized from release 1.0.1's margin (about -56 ps at 0.833 ns) where release 1.1's layout starts at -87.4 ps, and the worst path's levels were miscounted
     - minor
     - The plan sizes the levers from -87.4 ps, explains the 32 ps that ECO 1 took, and counts 14 cells on the worst path
     - runs/g00_start
   * - G9
     - The tree statement did not hold: the worst path's 33.6 ps of clock difference is mostly derate on the shared path, and the reverse direction's slack was not given
     - minor
     - The plan splits the worst path's clock terms (27.8 ps given back by pessimism removal, 5.8 ps left) and takes no useful skew. The grade's run records give both directions of the loop
     - runs/g00_start, the grade's run records
   * - G10
     - The error outputs' internal time was stated as 318 ps, and their reason as not being on the DFI clock. They keep 293 ps (102 ps less than the release's), about 53 ps to spare, and they are timed on ``clk``
     - minor
     - The plan gives 293 ps and the wire's reason
     - the grade's sign-off, ``slack`` on ``err_*``
   * - G11
     - With the exact periods of 1.2 and 1.066 GHz the outputs' share is 373.1 ps, so 373 ps is 0.1 ps on the lenient side
     - minor
     - The grade's constraints set 374 ps on the ``sch_*`` and DFI outputs, stricter than the limits
     - the grade's sign-off, ``sdc`` and ``slack``
   * - G12
     - Paths through the register files rest on typical-only views, yet the plan gave their slack as a plain figure
     - minor
     - Marked as estimates in the plan, as the sign-off notes
     - the grade's sign-off note on the register files
   * - G13
     - The plan left out the scan chains (ECO 1's three flip-flops), a decision on the read-arrival trackers at the west edge, and the tree's plan
     - minor
     - The plan states each: every flip-flop is in a chain, the trackers stay (16.3 ps to spare at the start), the tree is built as in the release
     - ``make grade-checks`` (scan shift through every chain), the grade's sign-off

Respin with spare cells
-----------------------

The respin's plan (release 1.3) was reviewed against the requirements, the sign-off's rules and the releases' measured figures, which gave four findings. They are numbered S1 to S4 as findings of the respin, apart from the second review's S1 to S6 above. The last column names the run that would fail on the fault: runs s02 and r13 are the respin's whole sign-off on its released layout, and s03 is the correlation of the router's timer with it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Run that covers it
   * - S1
     - The setup margin was taken from ECO 1, which could resize and place its cells. A metal-only fix that adds a condition to a control register's next state with a spare NAND2 and inverter 15 um away loads a driver that cannot be upsized (about 16 ps at SS), and the two gates and their wires add about 45 ps, about 60 ps against the planned 47 ps
     - serious
     - A goal of at least 70 ps of setup slack at SS in every mode (``setup_slack_ns``), and repair aimed at 0.850 ns to reach it
     - the respin's sign-off, ``goals`` (s02, r13); the next release's metal-only change measures the real cost
   * - S2
     - The margin covered one change while the pool is sized for two, so two changes of ECO 1's size on the same path would need twice the cost
     - serious, partly accepted
     - The margin is per path, so two changes on different paths do not add, and 70 ps covers the costlier single change. A second change on a path already changed is not covered, as the plan says
     - the respin's sign-off (s02, r13); the metal-only change's record gives the slack left on the paths that it touched
   * - S3
     - Hold had no reserve, though only spare buffers can mend hold after a metal-only change. An endpoint at +3 ps at FF reads about -4 ps after a reroute moves its neighbours and the clock trunks by up to 7 ps
     - serious
     - A goal of at least 10 ps of hold slack at SS and FF (``hold_slack_ns``), hold repaired to 13 to 15 ps, a buffer and two delay cells in every cluster, and the router's timer held to the sign-off's on FF hold, one corner a session with its own parasitics
     - the respin's sign-off, ``goals`` (s02, r13); the correlation (s03)
   * - S4
     - Calibrated wire values put into the shared flow would change the repairs of releases 1.0.1 and 1.2, and values read at build time from a sign-off extraction would not exist in a clean checkout
     - minor
     - The values are fitted once (``make respin-layer-rc``), recorded in s03, and stand as numbers in ``flow/respin.tcl`` alone
     - ``make signoff`` on a fresh clone rebuilds releases 1.0.1 to 1.2 byte for byte (r13)

Metal-only ECO 2
----------------

The plan of a metal-only ECO 2 on release 1.3's layout was reviewed against the requirements by a reviewer hunting faults at limits, on errors and mode changes, and against the budgets, with the respin's measured figures and the sign-off's rules as the facts. It gave five findings, E1 to E5. The diagnosis that was to feed ECO 2 found no fault of the design (runs/e00_diagnosis), so release 1.3.1 kept release 1.3's layout and met E2 and E4. The metal-only change came with release 1.4, whose runs now cover E1, E3 and E5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Run that covers it
   * - E1
     - The ``[frozen]`` key ``layers`` lists the layers that the sign-off holds unchanged, while the plan listed M1 to M7, the layers that may change. Moving a spare NAND2's input from its tie net onto a new net changes M2 to M4 and fails, while M8 and M9, the layers to protect, go unchecked
     - serious
     - ``layers`` holds V7, M8, V8 and M9, and changes on M1 to M7 are bounded by a goal on ``nets_rerouted``
     - release 1.4's sign-off with that table (r15 and r16); ``make metal-frozen-cases``, where the frozen check fails on a copy of the final DEF with one M8 shape moved and on one with an untaken spare moved by a site
   * - E2
     - A new patch in ``eco/`` would be applied to the copy that ECO 1, the grade and the respin all synthesize, so their views would no longer match and release 1.3's final DEF would already hold the change
     - serious
     - The second patch set stands apart from the top of ``eco/`` (in ``eco2/``, ``eco/1.3.1/`` since release 1.4) and is applied on top of it in a copy of its own with its own design description. It holds bench patches only
     - ``make signoff`` on a fresh clone rebuilds releases 1.0.1 to 1.3 byte for byte beside release 1.3.1 (r14)
   * - E3
     - A divergence cut against the synthesis netlist can name nets that repair removed from the layout, which a metal-only change cannot tap
     - serious
     - Cut against release 1.3's routed netlist, and record the cut by cell type against the pool within reach
     - release 1.4's cut and mapping record (runs/m00_cut): the cut's 23 gates and 4 flip-flops by type against the spares in reach of each
   * - E4
     - A fault raised by the grade's register values at 0.833 ns would be fixed only in the 1.066 GHz product
     - serious if the failures at 0.833 ns are a design fault
     - Every fault's test runs at both periods, and a fault that reaches the grade with no register setting that avoids it is the grade's erratum, fixed on its own database later
     - runs e00 at both periods: the failures at 0.833 ns were triple errors of the stimulus and the compare order, neither a fault of the design, so release 1.2 has no erratum
   * - E5
     - Two fixes in one cone can cost more than the setup reserve, about 125 ps against +106 ps, and nothing sent them to the all-layer fallback
     - serious
     - Faults that meet in one cone are cut and mapped as one change, the mapped patch is timed on the flow's correlated extraction before detailed routing, and a path below 5 ps is remapped or goes to the fallback
     - release 1.4's timing before detailed routing (runs/m01_metal: worst changed path +218.1 ps on the global route, so no remap and no fallback) and its sign-off (r15 and r16)

Release 1.4
-----------

Release 1.4's plan (the error log's sequence and checked clear as a metal-only ECO on release 1.3, release 1.2.1, the order checks and a short README) was reviewed against the requirements by a reviewer hunting faults in ordinary operation, at limits, on errors, resets and mode changes, and against the budgets, with release 1.3's measured figures as the facts. The plan first reviewed marked an entry as read when the register bank answered a read and let a write clear only a read entry. The review gave five findings, M1 to M5, which apply together with E1 to E5 above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Run that covers it
   * - M1
     - A fabric reset in mid-read loses an entry unseen: the register bank counts the entry as read about two ``hclk`` cycles before ``ahb_hreadyout``, and ``hresetn`` asserts in that gap. A debugger's read marks an entry read in the same way
     - serious
     - Reads keep no side effect. Each entry carries a 4-bit sequence (``ERRLOG[15:12]``), and a write with bit 31 set clears only the entry whose sequence it names, while a write with bit 31 clear clears as in release 1.3
     - ``+test=errlog`` on release 1.4's bench, with ``hresetn`` asserted alone during an ``ERRLOG`` read and an event after it, and an extra read between software's read and its clear (:doc:`verification`, Release 1.4)
   * - M2
     - An entry can be paired with the next entry's ``ERRADDR``, when a second event is logged between the reads of ``ERRLOG`` and ``ERRADDR``
     - minor
     - Software reads ``ERRLOG``, ``ERRADDR``, ``ERRLOG`` and pairs the address only when both reads show the same valid entry (:doc:`interface`, Error log)
     - the case of ``+test=errlog`` that logs an event between the reads, where the model pairs only when the sequences agree
   * - M3
     - Both grades carry release 1.1's compare order, but only release 1.4's bench would place compares to the cycle, so a late compare at 0.833 ns would pass in release 1.2.1
     - minor
     - The order checks are a patch set of their own (``eco/orders/``), applied to both live releases
     - release 1.2.1's bench at seeds 1 to 200 at 0.833 ns (``make release121-seeds``, runs/e02_orders) and its sign-off (r15 and r16)
   * - M4
     - The plan gave the wrong basis for the 60 ps estimate, a change of ECO 1's size rather than two spare gates 15 um from a control register, so the record would not have compared this change with it
     - minor
     - The measured loss of the changed paths (the checked clear, read data bits 15 to 12) is compared with 60 ps
     - the cost record, runs/m02_cost: 36.5 to 87.7 ps for one spare gate, 118 to 122 ps for the clear's three
   * - M5
     - Release 1.3.1's bench patches sat in ``eco2/``, outside ``eco/``
     - minor
     - Release 1.1's set stays at the top of ``eco/``, where the lock names a file, and later sets go to ``eco/1.3.1/``, ``eco/orders/`` and ``eco/1.4/``, each copy applying its named sets
     - ``make signoff`` from a fresh clone rebuilds releases 1.0.1 to 1.3.1 byte for byte after the move (r15 and r16)

Faults of the released RTL
--------------------------

Four faults were found in the RTL of every release up to 1.4 after release 1.4, each with a failing case worked through the specification. They are mended in release 1.5 (:doc:`releases`, Release 1.5) and listed as errata of release 1.2.1. Release 1.5's plan had no review of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - WRs accepted four cycles apart behind a RD of the first one's line reach the pins in consecutive cycles, with the second burst's data three cycles late. RDs behind a waiting RD issue two cycles apart and are reported missing, a PRE, ACT and RD spaced 18 cycles by the scheduler issue in consecutive cycles, and a RD that waited through a replay issues two cycles after the restore ACT
     - serious
     - The issue decision holds a RD or WR four cycles after any RD or WR, keeps each scheduler command's spacing (up to 63 cycles) and keeps SEQ_GAP after a sequence's last command, each hold a flag registered a cycle ahead
     - the pin monitor and the model's spacing rules in every run, cases A to C in ``+test=buffer`` and case D in ``+test=alert``
   * - F2
     - A RD accepted two cycles before the alert that stops the block is never returned
     - serious
     - Commands left in the pipeline at a stop are dropped, and a dropped RD takes the next return slot and is returned with an error, in order
     - the stop case at the end of ``+test=fence``
   * - F3
     - ``sch_cmd_ready`` and ``sch_wr_ready`` stay high up to the second edge after ``rst_n`` falls, so a command and a write beat are handshaken and dropped, and ``rst_n`` is a term of the synchronizer's second stage
     - serious
     - A non-scan asynchronous-clear synchronizer whose second stage takes only the first, and whose output gates the handshakes and DFI outputs idle
     - the resets at four phases between edges in ``+test=resets``
   * - F4
     - A core reset between the two ``tck`` stages that sample done clears the fail bits before the TAP takes them, so a failing BIST run reads as a pass
     - serious
     - Done, refused and the fail bits hold across the core reset until run falls
     - ``+test=tap_bist`` and the netlist run ``stuck_reset`` with a planted stuck bit
