Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a failing case, and the plan was fixed before the RTL was written. A second review of the plan raised six further cases (S1 to S6). Three findings after the release (P1 to P3) were fixed by functional ECO 1, an RTL patch and a bench patch applied to a copy of the frozen sources. The last column names the bench run, assertion or flow run that would fail on the fault. Bench runs are given by their plusargs and are described in :doc:`verification`.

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
