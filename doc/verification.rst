Verification
============

The top-level testbench drives ``penpont_dmc`` through its ports alone and checks every cycle against a reference model written from :doc:`interface`. The design is instantiated once, as ``dut``, at its default ``HISTORY_DEPTH``. The bench does not look inside it, uses no DPI and writes no file. A second bench top runs the power-virus traffic at ``HISTORY_DEPTH`` = 16, and a short four-state bench checks that no control output is unknown after reset.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/penpont_tb_pkg.sv``
     - Command codes, register offsets, the SEC-DED encoder and decoder, CA encoding and decoding, and a seeded xorshift generator
   * - ``tb/penpont_dram.sv``
     - One DRAM and PHY per channel: open rows, stored lines by bank, row and column, read returns at the configured latency, and fault injection
   * - ``tb/penpont_model.sv``
     - The reference model and scoreboard
   * - ``tb/penpont_bench.sv``
     - Clocks, resets, the scheduler, AHB-Lite and TAP drivers, the per-cycle monitor, the runs and the watchdog
   * - ``tb/penpont_dmc_tb.sv``
     - Bench top (``penpont_dmc_tb``)
   * - ``tests/depth16_tb.sv``
     - Bench top (``depth16_tb``) with ``HISTORY_DEPTH`` = 16, running the power virus
   * - ``tests/xcheck_tb.sv``
     - Four-state reset bench (``xcheck_tb``)

The files are compiled in the order of the table, after the RTL and the memory and clock-gate models in ``sim/``. The bench reads ``+period_ns`` and drives ``clk`` at that period, ``hclk`` at 2.5 ns and ``tck`` at 20 ns, each with its own phase offset, in every run. Every run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the cycle and the mismatch and raises ``$error``. A watchdog ends a run after 30,000 ``clk`` cycles.

Cycle numbers in messages count rising edges of ``clk``. Values sampled at an edge belong to that cycle, so a word on ``rddata_w0`` sampled at edge n arrived in cycle n, and a command whose first UI is sampled at edge n was issued in cycle n.

Reference model
---------------

The model takes the accepted commands and write beats, the pins of both DFI channels and the host read port, and predicts the following in every cycle:

* the CA bus of both channels, in acceptance order, at least two cycles after acceptance, identical on both unfenced channels and idle on a fenced one, with CA parity;
* each scheduler command no closer to the previous one at the pins than its spacing (:doc:`interface`, Commands), with the cycles in which it was offered while ``sch_cmd_ready`` was low left out and 63 cycles at most, and at least SEQ_GAP after the last command of a sequence;
* the write data of every WR, encoded, on ``wrdata_p0`` and ``wrdata_p1`` in cycles t + WRLAT to t + WRLAT + 3, and zero without its enable;
* the read-data enables of every RD at t + RDEN of each channel;
* the words each RD expects at t + RDLAT + k, the missing and the dropped ones;
* the select result for every host beat from the words that the DRAM model returned, the line withheld, re-issued or returned with ``sch_rd_err``;
* the host beats in RD order, their data, ``sch_rd_last`` and ``sch_rd_err``, held while ``sch_rd_ready`` is low and zero while ``sch_rd_valid`` is low;
* the replay and re-issue sequences, command by command, SEQ_GAP apart and a RD or WR also four cycles after the previous RD or WR, starting no earlier than SEQ_QUIET after the last scheduler command, TRFC after the last REF and after every issued write's data has left;
* ``sch_wr_ready`` low whenever all 64 write-buffer lines are held and the next beat would start a new line;
* the error counts, fence, stop, ``err_degraded``, ``err_fatal`` and ``err_lockstep``;
* the registers: configuration, ``STATUS``, ``LSFC``, ``INJECT``, ``ERRLOG``, ``ERRADDR`` and the thirteen counters.

Apart from the model, the bench requires in every run that each RD and WR on a channel's CA bus, the scheduler's or the sequencer's, comes at least four cycles after the previous one.

The slot field of ``ERRLOG`` is checked for every log code. The model numbers return-buffer slots in RD order, from slot 0 after the core reset and modulo 16, and a re-issue keeps the slot of its RD. The specification does not state this numbering, so it is an assumption of the bench.

A selected line is also compared with the data last written to that line by the scheduler, so a write that the block failed to replay is found even where both channels agree. The model rejects a RD issued while a WR to its line is unretired, a WR issued while an older RD of its line has not completed, a RD issued with all 16 return slots held, and a RD or WR issued with ``HISTORY_DEPTH`` entries live. The bench cannot read the design's parameter, so the main bench holds the block to 32 entries, its default and the largest accepted depth, and the depth-16 bench to 16.

A write is taken as retired in the cycle after its window, so an alert in cycle L + ALERT_WIN, where L is the cycle of the last data beat, still finds the write unretired. A write-buffer line is held from its first beat until its WR retires. The model frees the line in the same cycle, which is the earliest the block could, so its count of held lines never exceeds the block's.

The model places each alert against the issue cycles of the replay's first PREA (F) and last command (E) as the pins show them, and follows the alert and threshold tables of :doc:`interface`. Its sequencer list keeps the sequence that the block has taken up at its head, puts a new replay ahead of every re-issue that waits behind it, and counts ``CNT_REPLAY`` when a replay reaches the head, so that a replay dropped by a stop is not counted. Where an alert and a withheld line arrive within 8 cycles of each other before either sequence has started, the model builds both sequences and follows the one whose command reaches the pins first. It checks the channel of the stop entry in ``ERRLOG`` except where both channels reached a fence condition in one compare, and it ignores commands that reach the pins in the 16 cycles after a stop. An arming of ``INJECT`` written while read words arrive cannot be placed against a beat across the AHB crossing, so after such an arming the beat field of ``LSFC`` is not compared.

Where the specification leaves a reaction time open, the model allows a margin:

.. list-table::
   :header-rows: 1

   * - Event
     - Margin
   * - Scheduler commands still issued after an alert or a withheld line, before the sequencer takes the bus
     - 8 cycles
   * - Commands, write data and enables still on a channel after it is fenced, and ``err_degraded`` and ``err_fatal`` after a fence or stop
     - 16 cycles
   * - ``err_lockstep`` after the injected compare or a register write
     - 40 cycles
   * - ``sch_seq_busy`` after the last command of a sequence
     - 3 cycles
   * - First beat of a waiting line after a line of the full write buffer is freed
     - 8 cycles

DRAM and PHY model
------------------

Each channel has its own model. It decodes the CA bus, keeps the open row of every bank and reports an ACT to an open bank, a RD or WR to a closed bank and a REF with a bank open. Write data is stored as the raw 160-bit words, so a check bit written wrongly is returned as written. A read returns the line as it stood when the RD was issued, at the latency in the ``RDLAT`` register.

A fault is attached to the next read of a given line on one channel and can flip any returned bits (one bit for a corrected word, two for an uncorrectable one), replace the data with a different clean word, or drop all four words. A run can also flip one bit in every DRAM beat of every read. The model can discard the next write it receives, to stand for a write that failed its CRC, drive ``alert_n`` low for one cycle, and send words that no read expects.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Plusargs
     - What it checks
     - Findings
   * - ``+test=virus``
     - WR and RD alternating on both channels at one line every four cycles, data inverting every beat, one corrected bit in every DRAM beat of both channels. Measures the issue interval over 256 lines after the first 64 and prints ``FIGURE cycles_per_line``, failing above 4.0. Every read beat must count as corrected on both channels
     - R2, R3, R14 (activity for power)
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random ACT, PRE, PREA, REF, MRW, NOP, RD and WR to a few lines, random RDLAT skew, RDEN, WRLAT, ALERT_WIN and sequencer settings, ``sch_rd_ready`` low up to 60% of cycles, random corrected words, and faults on one read in five (disagreement, uncorrectable on one or both channels, dropped returns). About one step in thirteen is an alert on one channel. Most follow a write that the alerted channel discards, at a random cycle from before its data leaves to the last cycle of its window, and the rest fall at a random cycle with no write of their own. In three of ten, a second alert on the other channel up to two cycles later, while the replay waits, must be counted and logged only. In one of four, an alert well inside a replayed write's window fences the channel, at most once a run. Alerts are placed with no read in flight and no sequence pending, so a replay and a re-issue meet only in ``+test=reissue``. With a channel fenced, no disagreement faults are sent, because a single channel cannot see a clean word with other data
     - R1, R4, R6, S1, S2, S3
   * - ``+test=skew``
     - Four reads four cycles apart at every skew from channel 0 eight cycles later to channel 1 eight cycles later, each line checked at exactly seven cycles. Then four back-to-back writes at WRLAT 4, 7, 16 and 31, read back. Then the history is filled with writes at ALERT_WIN 127 and WRLAT 40: the first 32 must issue four cycles apart and the 33rd within eight cycles of the first write's retirement. A read withheld in history entry 26 is re-issued, and an alert with all 32 entries holding writes replays every one
     - R1, R2, R3, R12
   * - ``+test=alert``
     - An alert before a write's data has left, with a second WR to the same line waiting for its data. Two writes to one line four cycles apart and an alert before the second one's data has left. An alert one cycle before a write's window closes with two reads in flight. A read waiting behind a write to its line while the write is alerted on channel 0, with the read uncorrectable on channel 1. An alert just after a REF. An alert on channel 1 during a replay, which fences it. After a core reset, an alert in the last cycle of a write's window, and an alert in the last cycle of a replayed write's window, which fences channel 0. After another core reset, an alert in the middle of a replayed write's window, after the sequence has ended, which fences channel 0, and the line, discarded by channel 1 before the replay, read back from channel 1 alone. After a third core reset, a RD accepted two cycles before an alert that replays one write must issue after the replay, at least SEQ_GAP (8) after its last command, the ACT that restores the RD's bank. Then the alert sweep below
     - R4, R5, S1, S3, S4, P1
   * - ``+test=reissue``
     - Disagreement on one beat, uncorrectable on both channels, a missing return, a line withheld on every try and returned with an error status after ``REISSUE_MAX``, a WR behind a RD of its line that is re-issued, a dropped read followed by a read four cycles later, one channel uncorrectable, one corrected, a re-issue after a REF, and words that no read expects. Then, with ``ERR_THRESH`` = 0, a single-bit error at every bit position of every DRAM beat on both channels, and double errors one and seventeen bits apart at every position on each channel in turn. Checks ``ERRLOG``, ``ERRADDR`` and every counter. Then the replays that meet a re-issue, below
     - R6, S2, S4, P2
   * - ``+test=fence``
     - First the alerts that reach ``ERR_THRESH``, below, each after a core reset. Then channel 1 fenced by four uncorrectable beats at ``ERR_THRESH`` = 4, degraded writes and reads on channel 0, a read behind an alerted write on channel 0 alone, then uncorrectable beats on channel 0: the block stops, the ready signals stay low, outstanding reads return with ``sch_rd_err``. After the core reset, a line written while channel 1 was fenced reads as a disagreement until software rewrites it. After another core reset, at ``ERR_THRESH`` = 1, an alert fences channel 0 and its replay runs on channel 1. A RD is accepted, a second RD four cycles later, and an alert on channel 1 two cycles after that stops the block before the second RD issues. Both lines must return with ``sch_rd_err`` and zero data in RD order within 500 cycles, and ``CNT_RDERR`` must rise by two
     - R5, R7, S5, P3
   * - ``+test=lockstep``
     - An injected compare sets ``LSFC`` to cause 2, injected, beat 0 and raises ``err_lockstep``, and ``LSCLR`` clears it. A second injected compare before the clear sets ``later`` and the clear is refused until the core reset. With the lock set, arming is ignored and no mismatch follows. After the core reset, an arming written while read words arrive in every cycle must give exactly one injected compare, so ``later`` stays clear and ``LSCLR`` clears the latch
     - R10
   * - ``+test=resets``
     - Core reset in mid-traffic, an AHB access during it answered ERROR, the ready signals rising two or three cycles after ``rst_n``, and a PREA and a write beat accepted in the first cycle they are high. Fabric reset in mid-traffic with an access in the first cycle after it. Fabric reset in the data phase of a write to ``ALERT``, after which ``ALERT`` holds the old or the new value and the other registers are unchanged. TAP reset in mid-traffic during a DR shift, then BYPASS loaded from the first ``tck`` cycle and IDCODE after Test-Logic-Reset. Four core resets are asserted 0.2, 0.45, 0.7 and 0.85 of a ``clk`` period after an edge, with a command and a write beat offered in every cycle (RD and WR four cycles apart, NOPs between), ``sch_rd_ready`` high half the time and a register read waiting for its acknowledge. A tenth of a period after the assertion and at every edge while ``rst_n`` is low, the ready signals, ``sch_rd_valid``, ``sch_rd_last``, ``sch_rd_err``, ``sch_rd_data`` and ``err_lockstep`` must be low, both DFI channels idle with zero parity, and no command or write beat handshaken. The read must end its ERROR response within six ``hclk`` cycles of the assertion
     - R8, S6
   * - ``+test=regs``
     - Reset values, field widths, the stored minimums of WRLAT and SEQ_GAP, read-only and unlisted addresses, ERROR responses to byte and halfword accesses, register reset by the core reset, counters, ``ERRLOG`` and their clears. Then every RDEN from 0 to 63 on both channels, a re-issue held back by TRFC = 600 after a REF, a read right behind its write at ALERT_WIN = 0, and an alert while that write's last beats leave, which must replay it
     - R4
   * - ``+test=tap_bist``
     - IDCODE after Test-Logic-Reset and by instruction, IR capture 0001, BYPASS for 1111 and for unused codes, a BIST request during traffic refused with traffic unaffected, a BIST run on an idle block with every macro passing and the ready signals low until the core reset, and a TAP reset that stops a run. Then BIST runs with the core reset asserted as soon as a read of ``BIST`` shows done, and at times after Update-DR found by halving to 0.5 ns, once with the TAP's edges as they run and once moved 10 ns by one longer ``tck`` low phase during the march. After a reset that follows done the MBIST capture must show done and ``BIST`` must read done with the fail bits, after a reset before done both show nothing, and the earliest reset that leaves the result must not move with the TAP's edges by more than four ``clk`` periods
     - R11, R15
   * - ``+test=buffer``
     - A RD with three WRs behind it, the first to its line, accepted four cycles apart and then in consecutive cycles with their data already in. A RD that waits for a write's window, with four RDs accepted four cycles apart behind it. A RD that waits in the same way, with a PRE, an ACT and a RD of another bank accepted 4, 18 and 18 cycles after it. None of these commands may reach the pins closer to the previous one than it was accepted, and RD and WR must be four cycles apart. Then a WR held in the issue stage for its write data, with a RD on another column in the decode stage and a WR on a third column at the head of the command queue, each issued with its own column. Then 65 lines of write data with no WR: 64 are taken and ``sch_wr_ready`` must stay low for the 65th. WRs to all 65 lines follow at ALERT_WIN 127, so the history fills with 32 writes and the 33rd waits in the issue stage with two more behind it. The first beat of the 65th line must be accepted within eight cycles of the first write's retirement, its data must be the data sent, and every line is read back
     - R3, R12

Every run is also checked against the pin rules above in every cycle, so the latency of R1 is checked wherever a line meets the conditions, and R15 is covered because every run uses the project's memory models. The depth-16 bench (``depth16_tb``, no plusargs) runs the virus traffic and fails above 4.0 cycles a line (R3). R9 and R13 are covered by the clock-tree skew script and the first synthesis, not by the bench.

Alerts at the edges of a replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end of ``+test=alert`` queues a replay by an alert and places a second alert on the same channel at every cycle from F − 5 to E + 3, one placement a core reset. SEQ_GAP is 2. A first run of each stimulus without the second alert gives F and E, because the stimulus repeats exactly after a core reset, and every placement checks that its replay starts in the same cycle. Each placement reads ``STATUS``, ``ERRLOG``, ``CNT_ALERT0``, ``CNT_ALERT1`` and ``CNT_REPLAY`` over AHB, samples ``err_degraded`` and ``err_fatal``, and compares them with the outcome that the alert table gives for that cycle, as well as with the model.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Replay
     - Placements
   * - No write unretired, channel 0, no bank open
     - PREA, PREA (E = F + 2)
     - 11
   * - No write unretired, channel 1, one bank open
     - PREA, PREA, ACT (E = F + 4)
     - 13
   * - One write unretired, each channel
     - PREA, ACT, WR, PRE, PREA, ACT (E = F + 10)
     - 19 on each channel
   * - One write unretired, the other channel fenced first by eight uncorrectable beats, each channel
     - as above, on one channel
     - 19 on each channel

Before F the alert must be counted and logged only. From F to E it fences the channel, or stops the block where the other channel is fenced. After E it fences or stops while the replayed write is open, and queues a second replay after an empty one.

A replay that meets a re-issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end of ``+test=reissue`` runs four cases at ``SEQ_GAP`` = 4. Each alert falls in the window of a write that the alerted channel discarded, and each withheld line has a fault on its first read only, so every sequence is needed and the data shows whether it ran.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected order
   * - An alert, then a line withheld while the replay waits (``SEQ_QUIET`` = 40)
     - replay, re-issue
   * - An alert, then a line withheld while the replay runs (``SEQ_QUIET`` = 16)
     - replay, re-issue
   * - A line withheld, a second line withheld before the first re-issue ends, then an alert while that re-issue runs
     - re-issue, replay, re-issue
   * - An alert in the cycle in which the withheld line's word 3 arrives
     - either

Each case checks the order of the sequences on the CA bus, the returned data and the order of the reads behind the withheld line, and reads the replayed line back. It also checks that both DRAM models hold the replayed write, so a replay that reached one channel only is found. ``check_status`` then compares every counter.

Alerts that reach ERR_THRESH
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start of ``+test=fence`` runs six cases, each after a core reset. Uncorrectable beats on one read first raise the channels' counts, and fence channel 0 for the stop cases, so that the last alert brings channel 1 to ``ERR_THRESH``.

.. list-table::
   :header-rows: 1

   * - Alert on channel 1
     - Expected outcome
   * - While a replay waits
     - channel 1 fenced, the replay runs on channel 0
   * - While a replay waits, channel 0 fenced
     - the block stops, ``ERRLOG`` names channel 1
   * - While a replay runs
     - channel 1 fenced once, no stop
   * - While a replayed write is open
     - channel 1 fenced once, no stop
   * - With no replay
     - one replay, on channel 0 alone, and channel 1 fenced
   * - With no replay, channel 0 fenced
     - the block stops, no replay runs and ``CNT_REPLAY`` stays 0

Each case reads the same registers and pins as the sweep, against fixed expected values.

Four-state reset check
----------------------

``xcheck_tb`` holds every input at a known idle value, asserts the three resets, releases them and checks for 40 cycles that every output except the data buses (``sch_rd_data``, ``wrdata_p0``, ``wrdata_p1``, ``ahb_hrdata`` and ``scan_out``) is neither X nor Z. It was seen to fail with the core reset left out.

Netlist runs
------------

``make check-netlist`` simulates the final netlist (``build/final/penpont_dmc.v``, after the ECO stage) in the four-state simulator with its own bench, ``tests/netlist/netlist_tb.sv``, written from :doc:`interface` and driving the block through its ports. The PDK's Verilog models stand for the standard cells, with renamed copies of the RVT models for the LVT and SLVT cells, and the clock gate and the register files come from ``sim/``. No SDF is read and the models' specify blocks are turned off, so every cell, wire and clock buffer has zero delay. The runs therefore check function after synthesis, scan insertion, the clock tree and the ECO stage, and leave timing to static analysis. Every register starts at X. The clocks run at the periods in ``design.json`` (0.938, 2.5 and 20 ns), and ``scan_en`` and ``scan_in`` are held at 0. A run passes only when it exits with 0 and prints ``NETLIST PASS`` as its last line within 300 s.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What it checks
   * - ``tap``
     - IDCODE 0x15dc_1001 after ``trst_n`` with no instruction loaded and by the IDCODE instruction, Capture-IR 0001, the lengths of the instruction, IDCODE and MBIST registers, BYPASS as a one-cycle delay for 1111 and every unused code, reset by five TMS-high cycles from Run-Test/Idle, Shift-DR and Pause-DR and by ``trst_n`` in Shift-DR and Run-Test/Idle, and ``tdo`` low outside the shift states
   * - ``bist``
     - A run requested through the TAP on an idle block. ``sch_cmd_ready`` and ``sch_wr_ready`` fall within 12 cycles of Update-DR and stay low until the core reset. At the register-file ports every word of all ten macros sees March C- (w0, then r0 w1 and r1 w0 in ascending order, r0 w1 and r1 w0 in descending order, then r0) with complementary full-word data, one element after the other. ``BIST``, ``STATUS`` and the TAP capture show done with no fail bit. After the core reset ``BIST`` still reads done with no fail bit, the TAP capture still holds the result, the ready signals stay high with run still 1, and lines written and read back are correct
   * - ``refuse``
     - A request while four write lines are held (ALERT_WIN = 127). The ready signals drop for 8 to 16 cycles, ``BIST`` shows refused alone and ``STATUS`` shows no run. The CA buses, write data, read enables and returned lines of both channels match the accepted commands throughout, and no error output, log entry or counter is raised. Writing run as 0 clears refused
   * - ``stuck``
     - The ``bist`` run with bit 21 of word 37 of macro 8 (channel 1's second return-buffer macro) held at 0 under the bench define ``NETLIST_STUCK_AT``. It passes only when ``BIST`` and the TAP capture show macro 8 failing and no other
   * - ``stuck_reset``
     - The fault of ``stuck`` in ten runs, each with the core reset asserted as soon as a read of ``BIST`` shows done and one ``tck`` low phase during the march lengthened by 0 to 18 ns, so that the reset falls at each point of the TAP's status synchronizer. After every reset the TAP capture and ``BIST`` must show done with macro 8 failing. Writing run as 0 then clears ``BIST``

Before the runs, each is made to fail on an edited copy of the netlist kept in ``tests/cases/``: ``tdi`` taken from ``tms`` (``tap``), ``sch_cmd_ready`` tied to ``rst_n`` (``bist``), two read-address bits of macro 4 swapped (``bist``, which the march check reports and the BIST also finds), two write-data bits of channel 1 swapped (``refuse``), and the instance names of macros 8 and 9 exchanged, so that the stuck cell lies in macro 9 (``stuck``). ``stuck_reset`` has no edited copy, and the release layout is its failing input. On the release layout ``tap`` and ``refuse`` pass in about 2 s each, ``bist`` and ``stuck`` fail because ``BIST`` reads zero after the core reset, and ``stuck_reset`` fails in all ten runs, where the TAP capture shows done with no fail bit. The march is done about 1,300 core cycles after Update-DR. The netlist runs do not stop a run midway.

Results on the current RTL
--------------------------

The main bench was run by the sign-off bench check, on the RTL with the two-state simulator (Verilator 5.046). All twelve runs together take 1.4 s of simulation. The depth-16 row was rerun with the same bench files. The four-state row is from the bench's first release and was not rerun after the changes below.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Result
   * - ``+test=virus``
     - 2,056
     - pass, 4.000 cycles a line
   * - ``+test=random +seed=1``, ``+seed=2``
     - 3,821 and 3,754
     - pass. Eleven and eighteen replays, two alerts counted while a replay waited (seed 1), and one fence by an alert inside a replayed window in each
   * - ``+test=skew``
     - 5,513
     - pass. With the history full, the 33rd write issues four cycles after the first write retires
   * - ``+test=alert``
     - 3,211
     - pass
   * - ``+test=reissue``
     - 2,877
     - pass
   * - ``+test=fence``
     - 2,382
     - pass
   * - ``+test=lockstep``
     - 1,726
     - pass
   * - ``+test=resets``
     - 4,453
     - pass
   * - ``+test=regs``
     - 10,074
     - pass
   * - ``+test=tap_bist``
     - 8,498
     - pass
   * - ``+test=buffer``
     - 1,795
     - pass. The buffer held 64 lines for 212 cycles, and the 65th line's first beat was accepted three cycles after the first write retired
   * - ``depth16_tb``
     - 2,056
     - pass, 4.000 cycles a line
   * - ``xcheck_tb``
     - 300
     - pass

Each check of the main bench was seen to fail once on a bad input, by a bench top outside the repository that corrupted one output of the design at a time: a read data bit, the read return one cycle late, a write data bit, a missing chip select on one channel, a pulse on ``err_lockstep``, an AHB read data bit, ``sch_seq_busy`` held low, channel 1's CA bus one cycle late, its CA parity, one read-data enable phase, ``sch_cmd_ready`` held low, ``tdo``, ``err_degraded`` and ``ahb_hresp``. Each check added for a mutant below was seen to fail on that mutant in the sign-off mutant check.

The checks added for the write buffer, the alerts in the random runs, the replayed window and the two mutants keep their bad inputs in ``tests/cases/bench_*.patch``. Each patch changes a copy of the RTL or of the bench, and its first lines name the run and the message with which it must fail. ``tests/bench_cases.sh`` applies each one in turn to a copy of the sources and fails unless every named run fails for the named reason.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Run and first failure
   * - ``bench_decode_column``
     - the decode stage's column loaded in every cycle (mutant 92)
     - ``+test=buffer``, the held RD shows the next WR's column on the CA bus
   * - ``bench_register_twice``
     - every AHB access carried out twice (mutant 99)
     - ``+test=lockstep``, ``LSFC`` reads ``later`` set after one arming
   * - ``bench_buffer_overfill``
     - a free line always reported
     - ``+test=buffer``, ``sch_wr_ready`` high with 64 lines held
   * - ``bench_buffer_short``
     - one line kept in reserve
     - ``+test=buffer``, the buffer never holds 64 lines
   * - ``bench_refill_bound``
     - the bench allows two cycles for the refill
     - ``+test=buffer``, the 65th line accepted three cycles after the line freed
   * - ``bench_refill_data``
     - the bench expects the 64th line's data
     - ``+test=buffer``, the 65th line taken with other data
   * - ``bench_replay_unsent``
     - writes whose data has not left kept out of the replay set
     - ``+test=random +seed=1``, the sequencer skips a write's ACT
   * - ``bench_waiting_alert``
     - an alert fences while a replay waits
     - ``+test=random +seed=1``, ``err_degraded`` rises
   * - ``bench_replayed_window``
     - no fence for an alert in a replayed window, with the last-cycle case taken out of the alert run
     - ``+test=alert``, a second replay where the mid-window alert must fence

The checks added by ECO 1 for the replay that meets a re-issue and for the alerts that reach ``ERR_THRESH``, which the frozen RTL also passes, keep their bad inputs in ``tests/cases/eco1_*.patch``. Each edits the ECO's patched copy, and ``make eco-bench-cases`` runs them with the same script. The alert sweep is seen to fail on the frozen RTL itself (below).

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Run and first failure
   * - ``eco1_meet_reissue_first``
     - the idle sequencer takes a waiting re-issue before a waiting replay
     - ``+test=reissue``, the second withheld line's re-issue on the CA bus where the replay's ACT is expected
   * - ``eco1_meet_after_replay``
     - a re-issue is not taken up after a replay
     - ``+test=reissue``, the line withheld while the replay waits is never re-issued and the block does not drain
   * - ``eco1_threshold_uncounted``
     - alerts left out of the error count
     - ``+test=fence``, ``err_degraded`` stays low after the alert that reaches ``ERR_THRESH`` while a replay waits
   * - ``eco1_threshold_no_replay``
     - an alert that reaches ``ERR_THRESH`` queues no replay
     - ``+test=fence``, the replay of the case with no replay never comes and the block does not drain

Results of ECO 1
----------------

The ECO's bench patch was run on two copies of the sources. With the bench patch alone on the frozen RTL (``make eco-bench-frozen``, which lets the runs go on past the first failure), the first failure of ``+test=alert`` comes two cycles after the sweep's alert at F − 3, and 20 of the sweep's 100 placements are not as specified. ``+test=reissue`` and ``+test=fence`` pass there, which is why their new checks keep the bad inputs listed above.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Placements not as specified
     - What the frozen RTL does
   * - No write unretired, either channel
     - F − 3, F − 2, F − 1 and E
     - fences before F, and starts a second replay at E
   * - One write unretired, either channel
     - F − 3, F − 2, F − 1
     - fences before F
   * - One write unretired, the other channel fenced, either channel
     - F − 3, F − 2, F − 1
     - stops before F

.. code-block:: text

   BENCH FAIL cycle 3863: err_degraded is 1, expected 0
   BENCH FAIL cycle 17054: alert sweep: channel 0, empty replay set, alert at F+2 (E is F+2): STATUS[3:0] 0000,
     ERRLOG code 1 channel 0, alerts 2 and 0, replays 2, err_degraded 0, err_fatal 0; expected 0101, code 4 channel 0,
     alerts 2 and 0, replays 1
   BENCH FAIL cycle 57696: alert sweep: channel 0, a write in the replay set, other channel fenced, alert at F-1 (E is F+10):
     STATUS[3:0] 1110, ERRLOG code 5 channel 0, alerts 2 and 0, replays 1, err_degraded 1, err_fatal 1; expected 0110,
     code 1 channel 0, alerts 2 and 0, replays 1
   alert sweep: 100 placements, 20 not as specified

With both patches (``make eco-bench``) all twelve runs pass, in 2.0 s of simulation together (2.3 s in the sign-off's bench check). Only three runs changed length:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, release bench
     - Cycles, ECO 1
   * - ``+test=alert``
     - 3,211
     - 32,609
   * - ``+test=reissue``
     - 2,877
     - 4,127
   * - ``+test=fence``
     - 2,382
     - 5,074

The sign-off's function checks on the patched copy, under the ECO's own configuration, pass: design and bench, lines and branches covered at 98.5% and 96.1% (bar 90%), and 27 of 30 mutants caught over all modules (bar 26) and 19 of 20 in control logic (bar 14). The survivors are the four listed below for the release. The draw holds no mutant of the window logic that the ECO adds, so the evidence that the sweep finds a misplaced window is the run on the frozen RTL.

The DDR5-4800 grade (release 1.2) has release 1.1's sources, and its sign-off runs the same bench on them with ``clk`` at 0.833 ns, from the grade's own design description. The bench counts in cycles, so only the clock period changes. In run g02 every bench run and every gate-level run of the synthesized and final netlists passed, lines and branches were covered at 98.4% and 95.8%, and the mutant draw caught 27 of 30 and 19 of 20, with the survivors listed below. The grade's netlist runs (TAP and memory BIST) and scan shift passed on its final netlist (``make grade-checks``).

The grade's coverage is 0.1 and 0.3 points below the ECO's run (1,534 of 1,559 lines and 635 of 663 branches, against 1,536 and 637), and the difference is exactly the two items of the replay walk in ``penpont_retry`` listed below. They are taken when the walk's first write number names a write that has just left the history, and of the sign-off's runs only ``+test=random +seed=2`` at 0.938 ns does this, once. There write 34 is released in the cycle of the alert (1,731), the registered head search still names it when the sequencer loads its first number, and the look-up in ``FIND`` in cycle 1,735 misses while write 35 of the set is pending. The period reaches the random runs through the bench's generator, which also draws ``sch_rd_ready`` at every ``clk`` edge, since the resets before a run are timed in nanoseconds (62 draws before the run at 0.938 ns, 69 at 0.833 ns) and each AHB access spans a number of ``clk`` cycles that depends on the period, so a seed gives other settings and another command stream at each period. The bench converts no DRAM value from the period, the other ten runs reach the same items at both periods, and either configuration's bench run at the other's period gives the other's items. About one random run in eight reaches the skip at either period, so the difference belongs to the two fixed seeds and not to the grade.

.. list-table::
   :header-rows: 1

   * - Line of the patched ``penpont_retry``
     - Branch
     - ECO 1, 0.938 ns
     - Grade, 0.833 ns
   * - 185, ``end else if (!set_pending) begin`` in ``FIND``
     - else
     - covered
     - not covered
   * - 275, ``if ((state == FIND) && !replay_hit && set_pending) begin``
     - if
     - covered
     - not covered

The trace ran 120 more random runs, seeds 1 to 60 at each period, outside the sign-off. Five failed, none with a seed that the sign-off uses, and they are listed under Not checked.

The respin (release 1.3) has release 1.1's sources and design description, so its sign-off runs the same bench at 0.938 ns and gives ECO 1's coverage, 98.5% of lines and 96.1% of branches, with the mutant draw catching 27 of 30 and 19 of 20 (run s02). Its netlists add 1,386 spare cells. The gate inputs are tied low and the outputs open, so the gates cannot change a result. The 63 spare flip-flops capture 0 and sit in the scan chains, where the scan shift simulation passes through every one of them on the final netlist (``make respin-checks``). The sign-off proved the final netlist, spares included, equal to the synthesized one and matched it to the RTL, and its bench passed on both netlists, all with ``scan_en`` held at 0. The project's equivalence of the patched RTL with the placed netlist passed too. The TAP and memory BIST runs passed on the respin's final netlist.

The simulator expands a timed task at every call, so the build time grows with the number of AHB calls in the bench source. The register checks therefore read from one call in a loop, and the bench now builds in about 11 minutes at four threads against 9.5 minutes for the release bench.

Release 1.3.1
-------------

The random test at seeds 1 to 200 at both periods failed 16 times on release 1.3's bench (runs/e00_diagnosis). Twelve failures were triple errors of the stimulus and four came from two rules that the specification had not fixed, the compare order of the line buffer and the order of waiting re-issues. The bench of release 1.3.1 is release 1.3's with the patches of ``eco2/``, applied on top of ``eco/`` in ``build/eco2``. The locked bench files stay as they are.

.. list-table::
   :header-rows: 1

   * - Patch
     - Reason and change
   * - ``01-planned-flips-bench.patch``
     - A random flip in a code word that already carries a planned flip makes three errors, which SEC-DED may miscorrect into a clean-looking word. The flip is still drawn, so the random stream is unchanged, but applied only to a code word without a planned flip.
   * - ``02-reissue-order-bench.patch``
     - The model compares lines in RD order: a withheld line holds back every younger compare until its re-issue has compared, except a line already in the compare pipeline (later word 3 up to 6 cycles behind). A held-back line gets its counts, fence and withholding at its compare, whose cycle the model marks as not exact. A re-issue may carry any line withheld and not yet re-issued, if it is one of the two oldest lines not yet returned. ``CNT_REISSUE`` and the ``ERRLOG`` entry are taken at the re-issue's RD, a re-issue is checked against unretired writes to its line, and the end of every run checks that each withheld line was re-issued or returned with an error. An alert that comes while the model cannot yet tell a replay from a re-issue is held and applied at its cycle once the order shows.
   * - ``03-alert-read-stimulus-bench.patch``
     - ``+test=random`` places alerts while reads are in flight, and after four in ten reads that the bench makes withheld, an alert from 10 cycles before to 10 cycles after the line's later word 3, from a generator of its own so that the rest of the stream is unchanged. Each such alert must give one replay, one count and no fence. An alert more than 8 cycles before must replay first, and one more than 8 cycles after, with the sequencer idle at the withholding, must come after the re-issue.
   * - ``04-reissue-limits-bench.patch``
     - ``+test=reissue`` adds ``REISSUE_MAX`` of 1 and 0 (one re-issue and then an error return, or an error return at once, with ``CNT_REISSUE`` and ``CNT_RDERR``), three withheld lines behind a waiting replay, and a line held back behind a waiting line, each returned in RD order with its own data.

The random test runs at seeds 1 to 200 at 0.938 and 0.833 ns on this bench with ``make eco2-seeds`` (now ``make release131-seeds``; about a minute on four threads once the bench is built), outside the sign-off and CI. On commit 53bb43c all 400 runs passed. They placed 991 alerts beside withheld lines and met a replay with a re-issue 752 times. The model compared 2,580 lines at a cycle it cannot fix exactly (held back, or possibly without a free place under back-pressure), and for those it left 174 orders unjudged (runs/e00_diagnosis).

Each new check of the model and the bench keeps its bad input in ``tests/cases/release131_*.patch`` (``eco2_*.patch`` until release 1.4), an edit of the RTL that the named run must fail on, and ``make release131-bench-cases`` runs them. A re-issue of a line that does not wait (``release131_reissue_not_waiting``) fails on a CA command the model did not expect, a younger compare while a line waits (``release131_compare_while_waiting``) on a sequencer that is busy with nothing to run, and a line buffer that takes the re-issue limit as 2 whatever ``REISSUE_MAX`` holds (``release131_reissue_limit``) in ``+test=reissue`` on the same message. With the error limit raised so that the run goes on, the new counter and ``sch_rd_err`` checks of ``+test=reissue`` fail on that edit as well. In ``make eco2-bench-cases`` on commit 53bb43c all three failed as named. The Murphi models take the order case (:doc:`model_checking`).

The three remaining checks of the model keep an RTL edit each, added with release 1.4. A line buffer that claims a place still holding a line not yet sent (``release131_claim_taken_place``) lets a third line be compared and withheld while two older lines wait at the port, and the random test at seed 1283 then fails first on the re-issue of a line that is not one of the two oldest lines not yet returned. That check sees the edit only where the overwritten line has not started on the port and the new line is withheld: of the 2,000 seeds 1 to 2,000, 102 fail on this edit, and at the other 101 the port's beat-order and data checks catch it first. An edit that judges a line without a place and leaves both places intact was not caught at seeds 1 to 1,000, because the re-issue's RD comes at least SEQ_QUIET and two SEQ_GAP after the withholding, and by then the port has sent both older lines even under the random test's back-pressure.

The end-of-run check and the check of a re-issue against unretired writes back up earlier checks and cannot be the first to fail. Every run ends by waiting for the block to drain, which needs an empty sequence list, so a withheld line that is never re-issued fails ``block did not drain`` first, and the end-of-run check then names it. An unretired write at a re-issue needs a WR issued while the older RD of its line was not complete, or a RD issued before an older WR retired, and the checks of the scheduler's commands fail at that command. The sequencer also keeps the scheduler's commands back from the withholding to the end of the re-issue. The two cases raise the simulator's error limit (``+verilator+error+limit+1000``) so that the run goes on, and name the later failure on an ``also:`` line, which ``tests/bench_cases.sh`` requires after the first. A re-issue that clears every waiting request (``release131_reissue_request_lost``) fails in ``+test=reissue`` on the drain and then on two lines withheld and never re-issued. A write hazard that looks at older writes in place of older reads (``release131_write_passes_read``) fails on the WR behind a read and then on the re-issue issued before that WR retired.

Not checked by the 1.3.1 bench: the exact cycle at which a held-back line is compared, so for such a line the 8-cycle band and the rule that an idle sequencer takes a waiting line at once are not judged, and its counts, fence and completion may stand a few cycles from the block's. Two waiting re-issues of the same line cannot be told apart at the pins, and the model takes the older. ``ERRLOG`` is written at the sequencer's choice, about two cycles before the re-issue's RD, so an alert or read error within those cycles could leave the other code in the register; no run met it. The 6-cycle pipeline figure comes from the RTL and is stated in the specification.

Order checks
------------

Release 1.3.1's bench could not place a compare to the cycle for a line held back behind a waiting line or possibly without a free place under back-pressure, and it left 174 orders unjudged in its 400 random runs. The patch set ``eco/orders/`` places every compare by the rules of the specification (:doc:`interface`, Read path). It is applied after ``eco/`` and ``eco/1.3.1/`` in the copies of releases 1.2.1 and 1.4. The model decides each compare three cycles after its start and follows the two places of the line buffer, including compares dropped when both places are held, and it judges each line in cycle s + 3 of its compare. A new check times the first beat of every returned line from its verdict and the previous line's last beat. The order of an alert near a withheld line is judged against the compare that withheld it. Seeds 1 to 200 passed at 0.938 and 0.833 ns with no order left unjudged, and 26,780 returns were timed to the cycle (runs/e02_orders). A compare that starts within 16 cycles of a fence is not placed, because the specification gives a fence no exact cycle on the read path. One such compare occurred in the 400 runs, and it left no order unjudged. Each kept edit in ``tests/cases/orders_*.patch`` (a compare from the return buffer a cycle late, a place free a cycle early, a place freed at acceptance rather than when the last beat is first on the port) fails the return timing at both periods (``make orders-bench-cases`` runs them on release 1.2.1's copy at 0.833 ns), while release 1.3.1's bench passes all 400 runs on each. The alert-order check has no kept edit of its own, because no RTL edit can fail it first. It judges the order that the model recorded, and outside the 8-cycle band in which either order is allowed the model expects exactly one order, so a block that takes the other fails the sequencer's command check at the first command that differs. Two sequencer edits were tried on release 1.2.1's copy at 0.833 ns, seeds 1 to 200 (a re-issue taken only on a quiet command bus, and a re-issue taken ahead of a waiting replay). They failed 16 and 21 seeds, every one first on the command check, and with the error limit raised neither reached the alert-order message. The check stays as a cross-check of the model.

Release 1.4
-----------

Release 1.4 gives every ``ERRLOG`` entry a sequence and lets a write with bit 31 set clear only the entry that it names (:doc:`interface`, Error log). Its bench is release 1.3.1's with the order checks of ``eco/orders/`` and ``eco/1.4/02-errlog-bench.patch``, applied after the RTL patch ``eco/1.4/01-errlog-sequence-rtl.patch`` in ``build/metal``. The locked bench files stay as they are. ``+test=errlog`` is one of the sign-off's bench runs on that copy alone, added to its design description by ``eco/design.py --run``.

The model numbers the entries in the order the block logs them, so the sequence of entry n is n modulo 16, and keeps each clear with its cycle. A write with bit 31 set clears in the model only if it names the newest entry. A read of ``ERRLOG`` passes if it shows the log as it stood at any cycle from eight cycles (``REACTION``) before the read was raised to the cycle it was answered, including the sequence in bits 15 to 12. Entries from different units that the model sees within eight cycles of each other may reach the register in either order. After a stop the count includes a read error for each line that the stop returns with an error status, and it is compared once every line has returned. Every ``ERRLOG`` read of the earlier runs, such as those of ``+test=regs``, is checked this way.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Plusargs
     - What it checks
   * - ``+test=errlog``
     - With ``ERR_THRESH`` and ``REISSUE_MAX`` at 0, events are alerts with no write to replay and read errors of lines uncorrectable on both channels. A fabric reset 0 to 9 ``hclk`` cycles into the data phase of a checked clear, after which the entry is cleared or intact with its sequence, and cleared by the clear made again. A fabric reset at the same points of an ``ERRLOG`` read, after which the entry is intact, or replaced by an event that the sequence shows to be the second since the last handled entry. Checked clears naming the entry before and the next sequence, ignored, and a checked clear of an empty log. A read that software did not make between its read and its clear, alone and with an event before the clear, which the clear then leaves. An alert at each of 25 cycles from the start of a write with bit 31 clear, a checked clear naming the entry before and a checked clear naming the entry. The alert must be kept and counted after either checked clear. After the plain write it is kept or cleared, with the sequence counting it, and both outcomes must occur, which shows that the alerts crossed the write's cycle in the core. Plain writes of zero and of another sequence, and an entry replaced unread. Halfword and byte writes and a byte read answered ERROR with the entry unchanged. ``ERRLOG``, ``ERRADDR``, ``ERRLOG`` with a read error on a second line between the first two reads, where ``ERRADDR`` must hold the second line. The same reads with an alert at 21 points from the first read to past the third: when both ``ERRLOG`` reads agree the address must be the entry's line, and at least one agreeing pair and one refused pair with a moved ``ERRADDR`` must occur. The core reset with an entry held, and at ten points of an ``ERRLOG`` read or clear, which answers ERROR or completes with the entry read before, after which the log and sequence are zero and the first event has sequence 1
   * - ``+test=random``
     - Error-log software runs beside the random traffic from a generator of its own, so the random stream of the traffic is unchanged, and the two share the AHB port one access at a time. Every 1 to 80 cycles it reads ``ERRLOG``, handles a valid entry, makes an extra read in one of four entries, waits 1 to 30 cycles in one of two, writes the value back with bit 31 set and reads again until valid is clear. It counts the entries lost from the step of the sequence. Once the run has drained, the entries handled and counted lost must equal the model's count and the last sequence its count modulo 16, and every ``ERRLOG`` read of the run is judged against the model. An entry that reads valid with the sequence already handled fails at once

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Release 1.4 sources
     - Release 1.3.1 sources with the 1.4 bench
   * - ``+test=errlog``
     - pass
     - fails: a checked clear cut by ``hresetn`` reads sequence 0 where 1 is expected
   * - The 12 runs of the earlier releases' sign-off
     - 12 of 12 pass
     - both random seeds, ``skew``, ``alert``, ``reissue``, ``fence`` and ``regs`` fail on the sequence of an ``ERRLOG`` read. ``virus``, ``lockstep``, ``resets``, ``tap_bist`` and ``buffer`` pass
   * - ``+test=random``, seeds 1 to 200 at 0.938 ns
     - 200 of 200 pass
     - not run

``make metal-bench-frozen`` builds the 1.4 copy without its RTL patch and requires ``+test=errlog`` to fail there, as ``make eco-bench-frozen`` does for ECO 1. On commit 02884e2, with the C++ unoptimised (``BENCH_OPT=-O0``), ``+test=errlog`` gave 262 failure lines there, the first a checked clear cut by ``hresetn``, and ``+test=random +seed=1`` gave 101. In ``+test=errlog`` on release 1.4, 18 of the 25 alerts against a write with bit 31 clear were kept and 7 cleared, and of the 21 pairing reads 4 agreed and were taken, while 10 were refused with ``ERRADDR`` already moved on to the alert. In the 200 random runs the software handled 4,278 of 5,108 entries and counted the other 830 lost, in 715 steps of two, 47 of three and 7 of four, over 13,700 reads of ``ERRLOG`` of which 1,123 were extra reads.

Each new check keeps a bad input in ``tests/cases/metal_*.patch``, an edit of the 1.4 copy that the named run must fail on first, and ``make metal-bench-cases`` runs them. Two are edits of the bench that move a sweep's alerts out of reach, for the two checks that the sweeps cross what they are meant to cross.

.. list-table:: Kept edits of the 1.4 copy
   :header-rows: 1
   :widths: 30 38 32

   * - Case
     - Edit
     - Check that fails first
   * - ``metal_sequence_cleared``
     - A clear also resets the sequence
     - ``+test=errlog``, the read after a checked clear cut by ``hresetn``
   * - ``metal_read_clears``
     - A read of ``ERRLOG`` clears the entry
     - ``+test=errlog``, the read after an ``ERRLOG`` read cut by ``hresetn``
   * - ``metal_alert_channel_lost``
     - Alert entries of channel 1 logged as channel 0
     - ``+test=errlog``, an ``ERRLOG`` read against the model
   * - ``metal_checked_any_sequence``
     - A write with bit 31 set clears whatever sequence it names
     - ``+test=errlog``, the checked clear naming the entry before
   * - ``metal_clear_by_last_read``
     - A checked clear compares with the sequence of the last ``ERRLOG`` read
     - ``+test=errlog``, the clear after an extra read and a newer event
   * - ``metal_sequence_meet_uncounted``
     - An event in the cycle of a clear is not counted
     - ``+test=errlog``, an alert against a write with bit 31 clear
   * - ``metal_clear_wins_meet``
     - A clear wins over an event in its cycle
     - ``+test=errlog``, an alert 7 cycles after a checked clear starts
   * - ``metal_meets_outside`` (bench)
     - The alerts of the sweep land 60 cycles early
     - ``+test=errlog``, the alerts did not cross the write
   * - ``metal_error_write_passes``
     - Writes of other sizes than a word are carried out
     - ``+test=errlog``, the accesses answered ERROR
   * - ``metal_address_only_empty``
     - ``ERRADDR`` taken only by an event into an empty log
     - ``+test=errlog``, a read error on a second line between the reads
   * - ``metal_address_kept_on_alert``
     - ``ERRADDR`` kept by entries without a line
     - ``+test=errlog``, an agreeing pair with the wrong line
   * - ``metal_pairs_outside`` (bench)
     - The alerts of the pairing sweep all land before the first read
     - ``+test=errlog``, no pair refused
   * - ``metal_sequence_no_reset``
     - The sequence has no core reset
     - ``+test=errlog``, the read after a core reset
   * - ``metal_reset_read_okay``
     - An access cut by the core reset answers OKAY with zero data
     - ``+test=errlog``, a read with ``rst_n`` asserted 5 cycles in
   * - ``metal_checked_never_clears``
     - A write with bit 31 set never clears
     - ``+test=random +seed=1``, an entry valid again after it was handled
   * - ``metal_sequence_only_empty``
     - The sequence counts only events into an empty log
     - ``+test=random +seed=1``, the count of entries handled and lost
   * - ``metal_checked_any_sequence_random``
     - As ``metal_checked_any_sequence``
     - ``+test=random +seed=1``, an ``ERRLOG`` read judged after the run
   * - ``metal_sequence_cleared_regs``
     - As ``metal_sequence_cleared``
     - ``+test=regs``, the ``ERRLOG`` read of the status check

Not checked by the 1.4 bench: the pins cannot show which of the 25 alert cycles meets the write in the core's cycle, so the sweep shows only that the alerts cross it, and the same-cycle rule is judged through the checked clear, where only that cycle can lose the entry. The order of two entries from different units within eight cycles is not judged. No run makes a step of 16 or more, which needs a stop while the software runs, or restarts the software without its last handled sequence. A fabric reset during a write is judged only as made or not made.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. The bench catches 27 of the 30 (bar 26) and 19 of the 20 (bar 14). Lines and branches are covered at 98.5% and 96.1% (bar 90%). Mutant 92 (``head_pop`` stuck at 1 as the load of the decode stage's column) is caught by ``+test=buffer``, and mutant 99 (``!access`` stuck at 1 in the start of the register bank, so every AHB access is carried out twice) by ``+test=lockstep``, where the second copy of an ``INJECT`` arming arms a second injected compare.

.. list-table:: Remaining survivors
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``wait_slot`` bit 1 stuck at 0 in the candidate lookup of the slots (``penpont_slots``)
     - Not observable. A slot is marked as awaiting its re-issue only while its line is held in the two-entry line buffer, so the only other slot that can be awaiting at the same time is the next one. The lookup with bit 1 cleared reads the slot two below, which is never awaiting while a line waits.
   * - The BIST drain flag held high after its count ends (``penpont_mbist``)
     - Not observable. The flag is read only by its own counter. Done is set at the same cycle as without the mutant, and every way out of a run (run written 0, TAP reset, core reset) clears the flag.
   * - Read clock of write-buffer macro 3 inverted (``penpont_mem128x64``)
     - Not observable. The macro is read at most every other cycle in function, because writes issue at least four cycles apart and alternate the macro pairs, and its output holds between reads. A read clocked half a cycle early therefore gives the same word at the next capture. In the BIST read-only element every word read is zero.
   * - ``!load_issue`` stuck at 1 in the arrival queue write (``penpont_arrival``)
     - Not observable. The queue entry is written only when the read goes straight to the head, which needs an empty queue, so the entry written is free and is written again by the next read that is queued.

Not checked
-----------

Counter saturation at 0xffff is not reached, because it needs 65,535 events. A BIST failure cannot be caused from the ports, so the main bench sees only the passing result, and the netlist runs plant one in the register-file model. A real lockstep mismatch cannot be caused from the ports either, so the mismatch between an injection and its clear is a second injected one.

No run puts a sequence's RD or WR within four cycles of the previous RD or WR, because every run uses a SEQ_GAP of 2 or more, so the four-cycle wait inside a sequence is predicted but not exercised. The bench simulates without delays, so the outputs that the core reset idles act at the assertion, and the bound of one ``clk`` period from ``rst_n`` at the pin is left to timing analysis. The ERROR response to an access cut by the core reset is timed at four phases of the assertion only.

The alert sweep uses one ``SEQ_GAP`` (2), one replayed write and at most one restored bank, and places the second alert on the channel of the first. In the bench of releases 1.0.1 to 1.3 the random runs keep alerts away from reads in flight, so a replay meets a re-issue only in the four cases of ``+test=reissue``, and no run places a further alert before the order shows on the CA bus. The bench of release 1.3.1 places both. Where an alert and a withheld line arrive within 8 cycles of each other the model accepts either order without checking which one the block took. The channel of the stop entry is not checked where both channels reached a fence condition in one compare. That an alert reaching ``ERR_THRESH`` while a replay runs or a replayed write is open gives one fence entry is seen only as one fence with no stop, because ``ERRLOG`` keeps the newest entry alone.

Random runs with seeds other than the sign-off's found 16 failures on release 1.3's bench at seeds 1 to 200 (runs/e00_diagnosis), all traced to the bench and to rules that the specification had left open, and none to the design. The bench of release 1.3.1 corrects them (Release 1.3.1, above). The sign-off of releases 1.0.1 to 1.2 still uses the bench as it was, with the two fixed seeds, which pass.

Release 1.5
-----------

Release 1.5's bench is release 1.4's with ``eco/1.5/02-spacing-stop-reset-bist-bench.patch``, applied after the RTL patch ``eco/1.5/01-spacing-stop-reset-bist-rtl.patch`` in ``build/release15``. Each of the four faults that the release mends has a check that fails on release 1.4's sources.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it adds
   * - every run
     - A pin monitor: each RD or WR on a channel at least four cycles after the previous RD or WR. In the model, each scheduler command no closer to the previous one than its spacing and at least SEQ_GAP after a sequence's last command
   * - ``+test=buffer``
     - Cases A to C of the spacing fault: a RD with three WRs behind it, the first to its line, accepted four cycles apart and then in consecutive cycles, four RDs behind a RD that waits for a write's window, and a PRE, ACT and RD of another bank accepted 4, 18 and 18 cycles after such a RD
   * - ``+test=alert``
     - Case D: a RD accepted just before an alert, which must issue at least SEQ_GAP after the replay's last command
   * - ``+test=fence``
     - Two RDs accepted before the alert that stops the block, the second not yet issued. Both return in order with ``sch_rd_err`` high and zero data, and ``CNT_RDERR`` rises by 2
   * - ``+test=resets``
     - ``rst_n`` asserted 0.2, 0.45, 0.7 and 0.85 of a period after an edge in mid-traffic. From 0.1 period after the assertion and at every edge while it is low, the handshakes, the read port and ``err_lockstep`` are low and both DFI channels idle, with no handshake. The AHB access cut by the reset ends its ERROR response within six ``hclk`` cycles
   * - ``+test=tap_bist``
     - The earliest core reset after a run's request that leaves done in the MBIST capture, found with the TAP's edges in two positions, must not move with them, and ``BIST`` reads done with the fail bits after the reset
   * - netlist ``stuck_reset``
     - Ten BIST runs with a stuck bit planted in macro 8, each with the core reset as soon as ``BIST`` shows done and one ``tck`` low phase lengthened by 0 to 18 ns, so that the reset falls at each point of the TAP's status synchronizer. The TAP and ``BIST`` must report macro 8 after every reset

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Release 1.5 sources
     - Release 1.4 sources with the 1.5 bench
   * - ``+test=buffer``
     - pass
     - fails: a WR issued one cycle after the previous WR (cycle 120)
   * - ``+test=alert``
     - pass
     - fails: a WR issued two cycles after the last command of a sequence (cycle 152)
   * - ``+test=fence``
     - pass
     - fails: one line returned at the stop where two were accepted
   * - ``+test=resets``, ``+test=tap_bist``
     - pass
     - fail first on the spacing rules. With the spacing mend alone, they fail on the ports left active after the assertion and on the earliest reset that moves with the TAP's edges
   * - netlist ``stuck_reset``
     - pass on the final netlist (``make respin-checks``)
     - fails on release 1.2.1's final netlist, whose RTL is unmended: no fail bit captured after a core reset that followed done
   * - the twelve sign-off runs
     - 12 of 12 pass at 0.938 and 0.833 ns
     - seven fail, each first on a spacing rule
   * - ``+test=random``, seeds 1 to 200
     - 400 of 400 pass at 0.938 and 0.833 ns (``make release15-seeds``)
     - not run

``make release15-bench-unmended`` builds the 1.5 bench on the sources without ``eco/1.5/``'s RTL patch and requires ``+test=buffer``, ``+test=alert``, ``+test=fence``, ``+test=resets`` and ``+test=tap_bist`` to fail there. The AHB bound of ``+test=resets`` does not fail on release 1.4's sources, whose ERROR response already ends five or six ``hclk`` cycles after the assertion, so it keeps a bad input of its own, ``tests/cases/release15_reset_error_late.patch``, an edit of the AHB slave that lets a cut access wait for the core, which ``make release15-bench-cases`` requires to fail.

Not checked at release 1.5:

* The bench is zero-delay, so the bound of one ``clk`` period from the assertion of ``rst_n`` at the pin to idle outputs is left to timing analysis.
* No run uses SEQ_GAP 1, at which a replay's command after its first PREA or a PRE of step 2 comes two cycles after it.
* The model requires each gap in a sequence to be exactly SEQ_GAP, or four cycles after the previous RD or WR. The specification lets the gap after a replay's first PREA and after each PRE of step 2 be longer (:doc:`interface`, Alerts, replay and re-issue). No run has met a longer gap, and one would fail the model's check.
* No run puts a sequence's RD or WR within four cycles of the previous RD or WR, because every run uses a SEQ_GAP of 2 or more.
* The bench does not time ``err_lockstep``, or the count of a missing return and a fence that it causes, to the cycle: it compares ``err_lockstep`` from 40 cycles after the last change that the model predicts, and reads the counters through the registers. The cycles that the specification gives for them (:doc:`interface`, Read path and Lockstep checker) were read from the RTL.

Release 1.6
-----------

Release 1.6's bench is release 1.5's with ``eco/1.6/02-refresh-hold-bench.patch``, applied after the RTL patch ``eco/1.6/01-refresh-hold-rtl.patch`` in ``build/release16``. It adds no run, since the sign-off takes twelve.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it adds
   * - every run
     - In the model, each scheduler command at least TRFC cycles after the last REF issued, with TRFC as the register held at that REF. Where a REF issues while a register write is still on its way to the core and that write lowers TRFC, the lower value is taken, since the model cannot tell which one the core used
   * - ``+test=buffer``
     - Case E of the spacing rules: a WR with its line in, a RD of the same line 6 cycles later that waits for the write's window, a PREA and a REF each 18 cycles later, and an ACT sent TRFC cycles after the REF's acceptance. The case fails unless the REF waited, and unless the ACT issues at least TRFC cycles after the REF

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Release 1.6 sources
     - Release 1.5 sources with the 1.6 bench
   * - ``+test=buffer``
     - pass. The REF waits 57 cycles (accepted in cycle 904, issued in 965) and the ACT issues in cycle 1280, exactly TRFC (315) after it
     - fails: the ACT issues 258 cycles after the REF (cycle 1223)
   * - the twelve sign-off runs
     - 12 of 12 pass at 0.938 and 0.833 ns
     - ``+test=buffer`` and ``+test=random +seed=1`` fail on the refresh check at 0.938 ns, and the other ten pass
   * - ``+test=random``, seeds 1 to 200
     - 399 of 400 (``make release16-seeds``): 200 of 200 at 0.938 ns and 199 of 200 at 0.833 ns, where seed 55 fails on a limit of the model (below)
     - fail at every seed tried (1 to 20), on the model's refresh check, because the random scheduler sends commands within TRFC of a REF, which release 1.5 passes on at their spacing

``make release16-bench-unmended`` builds the 1.6 bench on the sources without ``eco/1.6/``'s RTL patch and requires ``+test=buffer`` to fail there.

Not checked at release 1.6, beyond the list of release 1.5:

* Both new checks are lower bounds. A command held longer than the earliest cycle that the rules allow would pass. The first command after each REF was seen to issue exactly TRFC cycles after it in case E and in random seeds 1 to 3.
* The model's check of the sequencer's start compares with TRFC as it is when the sequence starts, not as it was at the REF.
* The model forgets the last REF at a core reset, so a command within TRFC of a REF issued before a core reset is not checked.
* Seed 55 of the random test fails at 0.833 ns, and the failure stays listed in ``signoff/pending``. Two RDs of line 0x06001081 are withheld and wait for re-issue. The block re-issues the younger (slot 8) 46 cycles before the older (slot 7), which the specification allows (:doc:`interface`, Alerts, replay and re-issue), but two re-issues of one line look alike at the pins, and the model takes the older. It then expects the older line's first beat in cycle 2378, from the first re-issue's compare, where the block returns it in cycle 2424, after its own. A monitor of the sequencer's choice in a separate build of the same sources showed the order. The model is not changed in this release.
* Case E relies on the write's window at the reset values of WRLAT and ALERT_WIN to make the REF wait. With other values the case fails on its own check that the REF waited, rather than passing unexercised.

