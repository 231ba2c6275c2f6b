Model checking of the replay and ordering rules
===============================================

The retry and fence controller decides when a write-buffer line is freed, which writes are replayed after an alert, which word belongs to which read, and when a channel is fenced. These rules are checked with two Murphi models in ``model/``, run by ``make model`` with the rumur model checker (Debian package ``rumur``). Each model is generated to C, compiled with ``cc -O2 -mcx16`` and run, and the build products are placed in ``build/model``. The target fails when a model reports an error or a deadlock, or when rumur is not installed. The run is outside CI.

Both models are at the smallest size at which commands collide: two addresses, two write-buffer lines, two channels, and alerts, dropped words, uncorrectable words and fences at any time. Data is represented by its age, the number of writes to the same address accepted after it (0, 1, or 2 and older), so every write carries new data and any stale word can be told from the right one.

At that size no more than two lines can be withheld at once. Each model therefore also runs as a wide variant (``messages-wide`` and ``pipeline-wide``), which ``make model`` generates from the same file with three history entries and a re-issue limit of 2. The wide variants check several withheld lines that wait for the sequencer together and are re-issued in any order, a line withheld a second time after its re-issue, and re-issues that meet a replay in either order. The message model at that size is cut down, as given in the table. It leaves out the line buffer, in which the block compares lines in RD order and holds at most two waiting lines, so it lets more lines wait at once and checks more orders than the block can take.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Size
   * - ``messages.m``
     - Scheduler commands (ACT, PRE, REF, RD and WR to one of two addresses, one bank each), the command skid buffer, the command mirror with its open-row table, a DRAM per channel that stores data per address and rejects commands it does not expect, write data leaving, CRC alerts for a failed write while its window is open, dropped and uncorrectable words, compare and select, read re-issue of any waiting line, returns to the host, the replay sequencer, fence, fatal stop and core reset. Every step is a separate event, so events interleave in any order.
     - history depth 2, re-issue limit 1. Wide variant: depth 3, limit 2, one write-buffer line, no count-based fence (``ERR_THRESH`` = 0), both banks open from the start with no ACT, PRE or REF from the scheduler, and words dropped on channel 1 only, with no uncorrectable word
   * - ``pipeline.m``
     - The controller cycle by cycle. One rule is one core cycle whose inputs are the scheduler command, the outcome of each channel's arriving word, alerts, the channels on which leaving write data fails, and whether a counted error reaches the threshold. Tables: the history with per-channel retire flags, failure flags and window timers, the replay set flags, the read slots with expected-arrival counters, the per-channel return pipes, and the refresh busy and quiet timer. In each cycle the sequencer may take any waiting line, and a re-issue holds the command bus for the cycle of its RD and two more. One compared line a cycle is returned, in read order. The only stalls are those of the plan: the read-after-write and write-after-read holds, the full history, acceptance stopped from the alert to the end of the sequence, and the sequencer's waits for write data and refresh.
     - history depth 2, write lead 1, alert window 2, read latency 2 and 3 cycles (skew 1), refresh busy 2 and quiet 1, re-issue limit 1. Wide variant: depth 3, limit 2

Each rule of the design is a constant at the top of its model. Setting one to false gives the counterexample that the rule prevents. The constants ``COUNT_FENCE``, ``ROW_COMMANDS`` and ``WORD_FAULTS`` are not rules. They only cut the wide message model down.

Properties
----------

Both models check the following, and an unexpected message is an error in itself (a DRAM command during refresh, to a closed bank or activating an open bank, a precharge with write data outstanding, a replay from a freed line, a write retired with its alert outstanding).

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - every write in the history owns a busy write-buffer line holding its address and data, and (in the message model) no line has two owners
   * - data
     - a read returned with good status carries the data of the last write to its address accepted before the read
   * - memory
     - on every unfenced channel, an address with no write outstanding holds the last accepted write, so a lost or misordered replay is caught even when no read follows
   * - order
     - replay in the order of the original commands, checked through the memory property with two writes to one address in one replay set. Returns in RD order: every read carries the number of older reads not yet returned, which must be zero when it is returned
   * - re-issue
     - a line is re-issued at most ``REISSUE_LIMIT`` times, and no replay set holds the line of a withheld or re-issued read
   * - fence
     - the last unfenced channel is never fenced
   * - deadlock
     - rumur's stuttering check, with the core reset allowed only when the block is quiescent after a fence or the fatal stop. A liveness property adds that from every reachable state a state with no withheld line can be reached, so every withheld line can still be re-issued or returned with an error even while other rules keep firing

Cover points confirm that the runs reach a replay of two writes, re-issued reads, a read re-issued up to the limit, a re-issued read in flight while a replay waits, a replay running while a read is in flight, a replay running while a line waits, a compared read waiting to return behind a re-issued one, both holds, a command waiting in the skid buffer during a replay, a replay waiting for refresh, degraded operation and the fatal stop. The message model also covers every history entry waiting for re-issue (three lines in the wide variant) and a replay waiting while every read in the history is withheld. The pipeline model covers two lines waiting at once in its wide variant. A cover that the smaller size or a cut-down variant cannot reach is written to hold there: the replay waiting for refresh in ``messages-wide``, and two waiting lines in ``pipeline`` at depth 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 1,371,410
     - 8,336,631
     - 23 s
     - no error
   * - ``pipeline``
     - 14,522
     - 341,494
     - 27 s
     - no error
   * - ``messages-wide``
     - 2,617,032
     - 11,825,328
     - 55 s
     - no error
   * - ``pipeline-wide``
     - 24,283
     - 600,626
     - 99 s
     - no error

The run used rumur 2025.02.02 with four verifier threads (``make model RUMUR="rumur --threads 4"``) and took 3 min 47 s in all, compilation included. Every rule of the table under Counterexamples, set to false with ``make -C model counterexample``, gave a counterexample in these models, and ``TAKE_ANY_WAITING`` in ``pipeline`` none, as that table says. With the first precharge made to wait for reads in flight, the cover of a replay running while a read is in flight is not hit, and rumur fails both models.

The message model at depth 3 did not finish within the limit while the cuts were added one at a time. With every feature, and again with one write-buffer line, it was stopped after about two minutes with more than 4 million states explored and its queue still growing. Without the count-based fence as well it was stopped after four minutes with 8.9 million states, and with the banks held open as well it reached the limit with 11.7 million. With dropped words on channel 1 alone but the row commands kept, it was stopped after three and a half minutes on two threads with 4.9 million states. ``messages-wide`` therefore runs with all four cuts. The pipeline model accepts one command every two cycles and a re-issue holds the bus for three, so at depth 3 two lines wait at once but never three. Three waiting lines are checked by ``messages-wide`` alone.

Decisions
---------

These rules are part of the specification. Rules 1 to 10 were fixed before the models were written, and the models show that each one is needed.

1. A read waits while an unretired write to its line is in the history.
2. The replay set is taken when the alert arrives, and retirement of its lines is frozen on both channels.
3. Returns are matched to reads by expected arrival cycle.
4. The last unfenced channel is never fenced. The block stops with ``err_fatal`` instead.
5. After the closing precharge the sequencer activates every row that the open-row table held open, before any accepted or waiting command is issued. Because the rows are restored, the scheduler's view of its open rows stays valid.
6. A write waits while an older read of the same line is in the history and has not completed.
7. The replay set is every issued write that has not retired, including writes whose data has not left, and the first precharge waits until their data has left.
8. The sequencer starts a replay or a re-issue only after the refresh busy time and the quiet time.
9. After a core reset that follows a fence, software must write every line on both channels before reading it.
10. Each replayed write's alert window starts again when its replayed data leaves.

The models also fix the following rules, which the plan left open.

11. One configured alert window covers both channels, so an unfenced write retires on both channels in the same cycle, and windows end in the order in which data left. Retire flags differ between channels only after a fence.
12. An alert does not name its write. An alert on a channel while the sequencer runs a replay, or while a replayed write's window is open on that channel, fences that channel. An alert while a replay waits is only counted, because every unretired write is already in its set. An alert at any other time starts a replay.
13. A re-issued read is sent by the sequencer with its own activate and precharge, and the rows are then restored as after a replay. The block takes a waiting replay ahead of a waiting re-issue and runs a sequence that it has taken up to its end. The models let either go first, a waiting re-issue while a replay waits as well as after it, so both orders are checked. Data, memory and order hold both ways, because the holds of rules 1 and 6 keep a withheld read's line out of every replay set.
14. Reads in flight at an alert finish and compare as usual. The first precharge does not wait for them.
15. At the fatal stop, writes that have not retired are dropped and their lines hold unknown data. Writes of a replay set that the stop drops keep their history entries, and their lines stay held until the core reset. Every outstanding read is returned with an error status.
16. The sequencer finds its next write by searching the history for the oldest write of the set, not by a saved index, because a fence can free set entries while the sequence runs.
17. Any counted error (an uncorrectable word, a missing return or an alert) can be the one that reaches ``ERR_THRESH``, so the models fence at a nondeterministic count.
18. An alert that reaches ``ERR_THRESH`` fences its channel in every phase, and with no replay waiting or running it also starts a replay, which runs on the other channel or is dropped at the fatal stop.
19. When several withheld lines wait, the sequencer may take any of them next. The message model has one re-issue rule per history entry and the pipeline model picks an entry in each cycle, so every order is checked. Data, memory, order and the re-issue bound hold for every order, because no withheld line shares its line with an unretired write. Whatever order the block takes, such as the lowest history entry first, is one of the orders checked.
20. A line is re-issued once each time it is withheld, and a line withheld after ``REISSUE_MAX`` re-issues is returned with an error status.
21. Returns keep RD order. A read that has compared is returned only after every older read, so a later re-issue delays the reads behind it and reorders nothing.

Counterexamples and bench scenarios
-----------------------------------

Each scenario below is what the model finds when the rule is removed, and it becomes a directed bench test. Cycle numbers count from the first command at the block's DFI outputs. ``make -C model counterexample MODEL=messages RULE=REPLAY_ALL_UNRETIRED`` prints the model's trace for any rule named in the table.

.. list-table::
   :header-rows: 1

   * - Rule removed (model)
     - Counterexample
     - Bench scenario and expected result
   * - ``HOLD_READ_BEHIND_WRITE`` (both)
     - Write W to line A fails its CRC on channel 0. Read R to A issues before the alert. Channel 1's word for R is uncorrectable, so channel 0's stale word is selected with good status. Both models now stop earlier, when R is withheld while W is in the replay set (the re-issue property).
     - WR A at cycle 0, RD A at cycle 4, CRC alert on channel 0 for W, uncorrectable word on channel 1 for R. Repeat with channel 1 fenced and no uncorrectable word. R must stay in the skid buffer until W's replay has retired and must return W's data.
   * - ``FREEZE_AT_ALERT`` (both)
     - The alert arrives in the last cycle of W's window. W retires in that cycle, is not in the set taken later, and channel 0 keeps the old data.
     - WR A, CRC alert on channel 0 in the last cycle of W's window, with two reads to line B in flight. W must be replayed, and a later read of A must return W's data on both channels.
   * - ``MATCH_BY_ARRIVAL`` (pipeline)
     - R1 to A and R2 to B issue two cycles apart. R1's word is uncorrectable on both channels, and on channel 1 it reaches the threshold and fences the channel. R1 is re-issued, and by arrival order R2's word is paired with R1, so B's data is returned for A.
     - The same commands with ``ERR_THRESH`` = 1 on channel 1, and a second run with R1's word dropped on channel 1 and R2 four cycles after R1. Each read must return its own line.
   * - ``NEVER_FENCE_LAST`` (both)
     - Uncorrectable words reach the threshold on both channels in turn, and both are fenced.
     - Fence channel 1, then inject uncorrectable words on channel 0 up to ``ERR_THRESH``. ``err_fatal`` must rise, ``sch_cmd_ready`` and ``sch_wr_ready`` must stay low, every outstanding read must return with ``sch_rd_err``, and channel 0 must not be fenced.
   * - ``RESTORE_OPEN_ROWS`` (messages)
     - A command accepted before the alert waits in the skid buffer. After the closing precharge it is issued to a closed bank (a write is lost), or the scheduler, told that its rows are stale, activates a bank that the waiting ACT has opened.
     - ACT bank of A, WR A (W1), then WR A (W2) held in the skid buffer while W1's CRC alert arrives. After the sequence W2 must be issued after the ACT that restores A's row, and A must hold W2's data on both channels.
   * - ``HOLD_WRITE_BEHIND_READ`` (both)
     - R to A issues, then W to A. R's word is missing on channel 1, R is re-issued after W's data has landed, and it returns W's data as R's. Both models now stop earlier, when W fails its CRC and R is withheld while W is in the replay set (the re-issue property).
     - RD A at cycle 0, WR A with new data at cycle 2, R's word dropped on channel 1. W must wait until R has completed, and R must return the old data.
   * - ``REPLAY_ALL_UNRETIRED`` (both)
     - W1 and W2 to A issue back to back, and W1's alert arrives before W2's data has left. W2 is outside the set, and the first precharge cuts its data burst.
     - WR A twice, four cycles apart, CRC alert on channel 0 for W1 before W2's data leaves. Both writes must be replayed in order after W2's data has left, and A must hold W2's data.
   * - ``WAIT_FOR_REFRESH`` (both)
     - A read's word is missing on channel 1 and the scheduler issues REF. The re-issue is sent while the DRAM is refreshing.
     - RD A, REF two cycles later, R's word dropped on channel 1. A second run sends a CRC alert during the refresh. No sequencer command may leave before TRFC and SEQ_QUIET have passed.
   * - ``RESTART_WINDOW`` (pipeline)
     - W's replayed data fails its CRC again on channel 0, but W's window has already run out, so W retires before the second alert can arrive.
     - WR A, CRC alert on channel 0, CRC alert on channel 0 again in the last cycle of the replayed window. Channel 0 must be fenced, and W must retire only through the fence.
   * - ``REWRITE_AFTER_RESET`` (both)
     - Channel 1 is fenced, W to A is written only to channel 0, and the core reset returns channel 1 with the old data. A read with an uncorrectable word on channel 0 would return the old data with good status.
     - Fence channel 1, WR A, core reset, then the bench writes every line before it reads any. No read may return data other than the line's last write. The bench does not read a line before rewriting it, since that result is not specified.

   * - ``KEEP_RETURN_ORDER`` (both)
     - R1 and R2 to A issue. R1's word on channel 0 is uncorrectable and reaches the threshold, so channel 0 is fenced while R1's word on channel 1 is still in flight. R2 compares clean and is returned ahead of R1.
     - RD A, RD B four cycles later, R1's word dropped on channel 1 so that R1 is withheld, and R2 clean. R2 must be returned after R1's re-issue has returned, and both with their own data.
   * - ``LIMIT_REISSUES`` (both)
     - R's words are uncorrectable on both channels, and channel 1 reaches the threshold and is fenced. R is re-issued, its word is uncorrectable again, and it is re-issued a second time with a limit of 1.
     - ``REISSUE_MAX`` = 1, RD A with uncorrectable words on both channels for the read and for its re-issue. A must be re-issued once and then returned with ``sch_rd_err``. A second run with ``REISSUE_MAX`` = 0 returns A with ``sch_rd_err`` at once.
   * - ``TAKE_ANY_WAITING`` (``messages``, both wide variants)
     - Two reads fill the history and are withheld together, and a sequencer that takes a line only while it is the only one waiting takes neither. Nothing can leave the history, so the model deadlocks. With rumur's deadlock check off, ``messages`` fails the liveness property instead. ``pipeline`` at depth 2 finds no counterexample, because two lines never wait there at once.
     - Three reads to different lines, each with a word dropped on channel 1, withheld while a replay waits and more than 8 cycles after its alert (a CRC alert on channel 0 for an earlier write to a fourth line). Every line must be re-issued exactly once after the replay and returned in RD order with its own data, and the checks must accept the re-issues in any order. A second run puts the alert within 8 cycles of the first withheld line, where that line's re-issue may also go before the replay.

The scenarios of ``KEEP_RETURN_ORDER``, ``LIMIT_REISSUES`` and ``TAKE_ANY_WAITING`` are cases of ``+test=reissue`` in the bench of release 1.3.1 (:doc:`verification`, Release 1.3.1). The block holds at most two waiting lines, so of the three reads withheld behind the replay the third is compared only after the first one's re-issue. In the sign-off's run at 0.938 ns the block took the replay first and then the three lines in RD order.

Limitations
-----------

The models leave out the following, which the testbench covers.

* Row addresses. Each address is one bank with a single row, so a row change within a bank is not modelled.
* Full timing. The pipeline model uses a window of 2 cycles, a write lead of 1 cycle and read latencies of 2 and 3 cycles, not the configured values, and it has no bank state, which the message model covers. Neither model has the DRAM's times between commands, such as the read-to-precharge time that SEQ_QUIET covers before a sequence. The skew of up to 8 cycles, the deskew, the 7-cycle return and the throughput of R3 (one line every four cycles at ``HISTORY_DEPTH`` = 16) are left to the latency assertions and the power-virus run.
* Alerts without a failed write (a CA parity error on another command) and CA parity errors on reads other than as a dropped word.
* Host read back-pressure, return-buffer credits, the register bank and the lockstep checker.
* A core reset in mid-traffic. The reset is modelled only when the block is quiescent after a fence or the fatal stop.
* At the fatal stop the models free every history entry and line, while the block keeps those of the writes of a replay set that the stop drops until the core reset. After a stop the block accepts nothing until the core reset, so no property depends on it.
* After a reset, the old contents of a line are treated as one unknown value on both channels.
* A read keeps its history entry until it is returned to the host, while the block frees it when the line is accepted for return. The models' history therefore fills sooner, and they do not check reads issued into entries freed by compared reads that wait to return.
* A waiting re-issue may go ahead of a waiting replay at any time, not only within the 8 cycles of the replay-first exception, so both orders are checked at every alert.
* The pipeline model's re-issue holds the command bus for three cycles, not for the configured sequence, and its wide variant reaches two waiting lines but not three.
* ``messages-wide`` has one write-buffer line, no count-based fence, no row commands or refresh from the scheduler, and no uncorrectable word. The two-line and refresh cases are left to ``messages``.
