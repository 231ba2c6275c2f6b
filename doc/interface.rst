Interface
=========

Penpont-DMC sits between the SoC's DDR5 scheduler and the two DFI 5.0 PHYs of one mirrored channel pair. Every port on the core clock is sampled and driven at the rising edge of ``clk``. Every output is driven from a register, and the core-clock outputs that the core reset idles (Resets) also pass one gate driven by the reset synchronizer. All resets are active low.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock and DFI clock, 1.066 GHz (0.938 ns), or 1.2 GHz (0.833 ns) in the DDR5-4800 grade
   * - ``rst_n``
     - in
     - 1
     - Core reset. Asserted asynchronously and acts on the ports as it is asserted. Released inside the block by a two-flop synchronizer on ``clk``
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, asserted and released on a rising edge of ``hclk`` as AHB-Lite requires
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1
     - IEEE 1149.1 test access port, 50 MHz. ``trst_n`` resets the controller asynchronously. ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chain ends. Chains 0 to 14 are on ``clk`` and chain 15 on ``hclk``. The chains are stitched after placement, so in RTL ``scan_out`` is tied low

Scheduler port
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sch_cmd_valid``, ``sch_cmd_ready``
     - in, out
     - 1
     - Command handshake. A command is accepted at a rising edge where both are high
   * - ``sch_cmd_op``
     - in
     - 3
     - Command code (table below)
   * - ``sch_cmd_bank``
     - in
     - 5
     - Bank group in bits 4 to 2, bank in bits 1 and 0
   * - ``sch_cmd_row``
     - in
     - 18
     - Row address of ACT, mode register address of MRW in bits 7 to 0
   * - ``sch_cmd_col``
     - in
     - 11
     - Column address of RD and WR, operand of MRW in bits 7 to 0
   * - ``sch_wr_valid``, ``sch_wr_ready``
     - in, out
     - 1
     - Write-data handshake, one 128-bit beat a transfer, four beats a line
   * - ``sch_wr_data``
     - in
     - 128
     - Write beat
   * - ``sch_rd_valid``, ``sch_rd_ready``
     - out, in
     - 1
     - Read-data handshake, four beats a line
   * - ``sch_rd_data``
     - out
     - 128
     - Read beat. ``sch_rd_data``, ``sch_rd_last`` and ``sch_rd_err`` are zero while ``sch_rd_valid`` is low
   * - ``sch_rd_last``
     - out
     - 1
     - High on the fourth beat of a line
   * - ``sch_rd_err``
     - out
     - 1
     - High on every beat of a line returned with an error status. The data of such a line is zero
   * - ``sch_seq_busy``
     - out
     - 1
     - High while the replay sequencer owns the command bus

.. list-table:: Command codes
   :header-rows: 1

   * - ``sch_cmd_op``
     - Command
     - DFI cycles on CA
   * - 0
     - ACT, activate ``sch_cmd_row`` in ``sch_cmd_bank``
     - two UIs
   * - 1
     - RD, read one line
     - two UIs
   * - 2
     - WR, write one line
     - two UIs
   * - 3
     - PRE, precharge ``sch_cmd_bank``
     - one UI
   * - 4
     - PREA, precharge all banks
     - one UI
   * - 5
     - REF, all-bank refresh
     - one UI
   * - 6
     - MRW, mode register write
     - two UIs
   * - 7
     - NOP, accepted and dropped
     - none

DFI channels
~~~~~~~~~~~~

Each channel has the same ports under its own prefix, ``dfi0_`` or ``dfi1_``. The block runs at the 1:2 frequency ratio, so one ``clk`` cycle holds two DRAM clocks (phases p0 and p1) and four data beats.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``address_p0``, ``address_p1``
     - out
     - 14
     - CA bus for phase 0 and phase 1
   * - ``cs_n_p0``, ``cs_n_p1``
     - out
     - 1
     - Chip select, low in the first UI of a command
   * - ``parity_p0``, ``parity_p1``
     - out
     - 1
     - CA parity, the XOR of the 14 address bits of that phase, driven every cycle
   * - ``wrdata_en_p0``, ``wrdata_en_p1``
     - out
     - 1
     - Write-data enable, both phases together
   * - ``wrdata_p0``, ``wrdata_p1``
     - out
     - 80
     - Write data, two 40-bit DRAM beats a phase, valid in the cycle of its enable and zero in every other cycle
   * - ``rddata_en_p0``, ``rddata_en_p1``
     - out
     - 1
     - Read-data enable, both phases together
   * - ``rddata_w0``, ``rddata_w1``
     - in
     - 80
     - Read data, two 40-bit DRAM beats a word
   * - ``rddata_valid_w0``, ``rddata_valid_w1``
     - in
     - 1
     - Read-data valid. The block uses ``rddata_valid_w0``. The PHY drives both equal
   * - ``alert_n``
     - in
     - 1
     - CA parity or write CRC alert, synchronous to ``clk``, active low

Safety manager and AHB-Lite
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``err_lockstep``
     - out
     - 1
     - High while the lockstep first-cause latch holds a cause
   * - ``err_degraded``
     - out
     - 1
     - High while one channel is fenced
   * - ``err_fatal``
     - out
     - 1
     - High once the block has stopped
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs on ``hclk``. The block decodes a 4 KiB window
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs on ``hclk``

Data formats
------------

A DRAM beat is 40 bits: data in bits 31 to 0 and check bits in bits 39 to 32. A DFI word is four DRAM beats, beat 0 in bits 39 to 0 of ``w0`` (or ``p0``), beat 1 in bits 79 to 40 of ``w0``, beat 2 in bits 39 to 0 of ``w1`` and beat 3 in bits 79 to 40 of ``w1``. Host beat k of a line (128 bits) travels as DFI word k of each channel, and DRAM beat j of that word carries host bits 32j+31 to 32j.

The check bits are a (40,32) single-error-correcting, double-error-detecting code with odd-weight columns. Check bit i is the XOR of the data bits whose column has bit i set. The columns of data bits 0 to 31, in hexadecimal, are:

.. code-block:: text

   07 0b 0d 0e 13 15 16 1c 25 26 2a 32 34 38 45 4a
   51 58 64 68 83 89 98 a1 a2 b0 c1 c2 c4 c8 d0 e0

Check bit i sits in bit 32 + i of the DRAM beat, and its own column is ``1 << i``. The decoder forms the syndrome as the received check bits XOR the check bits recomputed from the received data. A zero syndrome is clean. A syndrome equal to one column is a corrected error, and the decoder flips that bit (a check bit or a data bit). Any other syndrome is uncorrectable.

CA encoding
~~~~~~~~~~~

A two-UI command puts its first UI on ``address_p0`` with ``cs_n_p0`` low and its second UI on ``address_p1`` with ``cs_n_p1`` high. A one-UI command uses phase 0 alone, and phase 1 carries a deselect (``cs_n_p1`` high, address zero). In a cycle with no command both chip selects are high and both addresses are zero. Bits not named below are zero. The field layout follows the DDR5 command truth table. Integration must check the opcodes against the DRAM's data sheet, because they were not compared with it here.

.. list-table::
   :header-rows: 1

   * - Command
     - First UI
     - Second UI
   * - ACT
     - CA[1:0] = 00, CA[5:2] = row[3:0], CA[7:6] = bank[1:0], CA[10:8] = bank group
     - CA[13:0] = row[17:4]
   * - RD
     - CA[4:0] = 11101, CA[5] = 1, CA[7:6] = bank[1:0], CA[10:8] = bank group
     - CA[8:0] = col[10:2], CA[11:9] = 111
   * - WR
     - CA[4:0] = 01101, CA[5] = 1, CA[7:6] = bank[1:0], CA[10:8] = bank group
     - CA[8:1] = col[10:3], CA[11:9] = 111
   * - PRE
     - CA[4:0] = 01011, CA[7:6] = bank[1:0], CA[10:8] = bank group
     -
   * - PREA
     - CA[4:0] = 01011, CA[5] = 1
     -
   * - REF
     - CA[4:0] = 10011
     -
   * - MRW
     - CA[4:0] = 00101, CA[12:5] = MRA[7:0]
     - CA[7:0] = OP[7:0]

Normal operation
----------------

Commands
~~~~~~~~

The block forwards the command stream in the order it was accepted. Each command leaves on both channels' CA buses in the same cycle, in the earliest cycle that the rules below allow and at least two cycles after it was accepted. A fenced channel gets no command: its chip selects stay high. The cycle in which a command's first UI is on the pins is called its issue cycle. The block can accept and issue one command every cycle.

Commands reach the DFI pins four cycles after acceptance when nothing waits. A command waits at the head of the stream, and holds back every later command, while any of these is true:

* it is a RD and either return buffer has no free slot, or the history holds a WR to the same line that has not retired on both channels;
* it is a WR and the oldest unclaimed write-data line is not yet complete, or the history holds an older RD of the same line that has not completed;
* it is a RD or WR and the history is full (``HISTORY_DEPTH`` entries);
* it is a RD or WR and the last RD or WR, the scheduler's or the sequencer's, issued less than four cycles before;
* the previous command from the scheduler issued fewer cycles before than this command's spacing;
* the last command of a sequence issued less than SEQ_GAP cycles before;
* the last REF issued less than TRFC cycles before;
* the replay sequencer is busy or has work pending, or memory BIST is running or waiting for its core reset.

The spacing of a command is the number of cycles from the acceptance of the previous command to its own acceptance, less the cycles in which it was offered while ``sch_cmd_ready`` was low, and is taken as 63 where it is larger. NOP is not counted as a command here. A command that nothing holds back issues four cycles after acceptance and so keeps its spacing exactly. Once a command has waited, the commands behind it keep the spacing that the scheduler gave them, so every DRAM timing of up to 63 cycles between consecutive commands holds at the pins (for example the 18 cycles from PRE to ACT and from ACT to RD). The delay passes on to later commands until a spacing longer than 63 cycles, or cycles in which a command is offered while ``sch_cmd_ready`` is low, take it up. The refresh time is kept by the block itself: no command issues until TRFC cycles after the last REF issued, so the refresh time holds at the pins whether or not the REF waited, and a command that the scheduler sends sooner after a REF is held until then. Any other timing longer than 63 cycles between consecutive commands holds at the pins only where the earlier command of the pair did not wait.

The line of a RD or WR is its bank, the row open in that bank (taken from the block's open-row table, which tracks ACT, PRE, PREA and REF as they issue), and column bits 10 to 4. The history keeps column bits 10 to 2, so replayed and re-issued commands carry the original column. With no alert, a WR issued in cycle t holds its history entry for exactly WRLAT + ALERT_WIN + 6 cycles, from cycle t to cycle t + WRLAT + ALERT_WIN + 5. A new RD or WR can take the entry one cycle after it is free and issues a cycle later, so the entry's next command issues in cycle t + WRLAT + ALERT_WIN + 8 at the earliest. A stream of writes alone at one line every four cycles therefore needs ``HISTORY_DEPTH`` of at least (WRLAT + ALERT_WIN + 8) / 4. A RD completes when its line has compared and been accepted for return, or has been returned with an error status. ACT, PRE, PREA, REF and MRW never wait for the history. NOP is accepted and dropped.

Release 1.2 is the DDR5-4800 speed grade. It is the same design with ``clk`` at 1.2 GHz (0.833 ns). Latencies, windows and DRAM timings are counted in DFI cycles, so for a DDR5-4800 part the values of WRLAT, ALERT_WIN and the DRAM timing fields are taken from that part's data sheet and converted to cycles of 0.833 ns. The fields of ``RDLAT0``, ``RDLAT1``, ``WRLAT``, ``ALERT`` and ``SEQCFG`` follow the speed grade, and their reset values are the same in both releases. At ``HISTORY_DEPTH`` = 32, writes alone at one line every four cycles do not wait for the history while WRLAT + ALERT_WIN is 120 cycles or less. At 121 cycles the stream slows to 32 lines every 129 cycles.

Write path
~~~~~~~~~~

Write beats are accepted on the write-data port independently of commands. The block counts four beats a line and takes lines in arrival order. The n-th WR command accepted writes the n-th line that arrived on the write-data port. ``sch_wr_ready`` is low when no free line is left for the first beat of a new line. The buffer holds 64 lines.

For a WR issued in cycle t, the block drives ``wrdata_en_p0`` and ``wrdata_en_p1`` high on both unfenced channels in cycles t + WRLAT to t + WRLAT + 3, with host beat k, encoded as above, on ``wrdata_p0`` and ``wrdata_p1`` in cycle t + WRLAT + k. WRLAT is the ``WRLAT`` register, at least 4.

A line's alert window is the ALERT_WIN cycles that follow the cycle in which its last data beat left (cycles L + 1 to L + ALERT_WIN for a last beat in cycle L). A channel retires the line when the window has passed without an alert, or when that channel is fenced. An alert at the pins in the last cycle of the window still puts the line in the replay set. The line is free once both channels have retired it.

Read path
~~~~~~~~~

For a RD issued in cycle t, each unfenced channel c drives ``rddata_en_p0`` and ``rddata_en_p1`` high in cycles t + RDEN_c to t + RDEN_c + 3 and expects its word k in cycle t + RDLAT_c + k. RDLAT and RDEN come from the ``RDLAT0`` and ``RDLAT1`` registers. RDLAT must be at least 1, and the two channels' RDLAT may differ by up to 8 cycles for the latency below (any difference up to 63 works). A read whose word 0 window is reached while the previous read's words are still arriving is reported missing on that channel. A word is present when ``rddata_valid_w0`` is high. A word that arrives in a cycle where no word is expected is dropped and counted. A RD whose expected cycle passes without a word on a channel has a missing return on that channel. A missing return is counted when the window of the read's word 3 on that channel ends, in cycle t + RDLAT_c + 5, whether the line is then compared, held back or its compare dropped. The channel's error count holds it from the next cycle, so a fence or stop that it causes comes in the cycle after that (`Fence and stop`_). ``CNT_MISS0`` or ``CNT_MISS1`` holds it a cycle later. A read reported missing because the previous read's words were still arriving is counted three cycles after the previous read's word 3 was due.

Host beat k of a line is formed from word k of both channels by the select rules:

.. list-table::
   :header-rows: 1

   * - Channel 0 word
     - Channel 1 word
     - Result
   * - clean or corrected
     - clean or corrected, same data
     - that data
   * - clean or corrected
     - clean or corrected, different data
     - line withheld
   * - uncorrectable
     - clean or corrected
     - channel 1 data
   * - clean or corrected
     - uncorrectable
     - channel 0 data
   * - uncorrectable
     - uncorrectable
     - line withheld
   * - missing
     - any
     - line withheld
   * - any
     - missing
     - line withheld

A fenced channel's word is ignored. With one channel fenced, a clean or corrected word gives its data, and an uncorrectable or missing word withholds the line.

Lines are returned in the order of their RD commands, four beats in consecutive cycles while ``sch_rd_ready`` is high. Data and ``sch_rd_last`` hold while ``sch_rd_valid`` is high and ``sch_rd_ready`` low. With ``sch_rd_ready`` high and no older line waiting, the last beat of a line is on the port exactly seven cycles after the cycle in which the later unfenced channel's word 3 arrived, for every channel skew from 0 to 8 cycles. The requirement is eight.

A withheld line is re-issued by the replay sequencer, on both unfenced channels, up to ``REISSUE_MAX`` times. If it is withheld again after that, it is returned with ``sch_rd_err`` high, so with ``REISSUE_MAX`` = 0 the first withheld line is returned with an error at once. Every arrival is compared and counted once, so a re-issued line counts its corrected and uncorrectable words again. A word with a corrected and an uncorrectable DRAM beat counts as uncorrectable only, and a missing word counts as neither. A re-issue waits, as a new RD does, for any unretired WR to its line.

Lines are compared in the order of their RD commands, one at a time, and the line buffer holds two compared lines that have not been returned: the one at the head of the return order and the next. These are its two places. A compare takes one cycle per beat, and its start is the cycle of beat 0, called s below.

The next line to compare is the oldest line that waits for re-issue, from cycle s + 7 of the compare that withheld it, and otherwise the oldest line without a place. A waiting line is compared only after the RD of its re-issue has issued, and no other line is compared before it. A compare can start in cycle s if the previous compare started in cycle s − 4 or earlier, in one of two ways:

- On time, if word 0 of the next line's read (its re-issue's, for a waiting line) is due at the trigger channel's pins in cycle s. The trigger channel is the unfenced channel with the larger RDLAT, or channel 0 where the two are equal.
- From the return buffer, if in cycle s − 1 the next line's windows have ended on every unfenced channel (two cycles after its later word 3 at the earliest), a place is free or the line waits for re-issue, and no word 0 of any read is due at the trigger channel's pins. The previous compare must then have started in cycle s − 5 or earlier.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - s + 3
     - A line compared on time takes its place. If both places are held in this cycle, the compare is dropped, with no verdict and no count of corrected or uncorrectable words, and the line is compared from the return buffer later. A missing return is still counted when its window ends, in cycle t + RDLAT_c + 5 for a RD issued in cycle t.
   * - s + 6
     - Verdict. The line is clean, withheld, or returned with an error status.
   * - s + 7
     - A withheld line is the next line to compare, so younger lines start only up to s + 6.
   * - The cycle after the later of s + 6 and A
     - First beat of a clean line or of a line returned with an error status on the port, where A is the cycle in which the previous line's last beat was accepted.

A place is held from the cycle after its line takes it and is free again in the cycle in which that line's last beat is first on the port (``sch_rd_valid`` and ``sch_rd_last`` high), whether ``sch_rd_ready`` is high in that cycle or not. A withheld line keeps its place, and its re-issue's compare needs no free place.

A line compared on time has its later word 3 at the pins in cycle s + 3, and with ``sch_rd_ready`` high and the port free its last beat is on the port in cycle s + 10, the seven cycles given above. A line whose later word 3 arrives up to 6 cycles after that of a withheld line is still compared and can be withheld in turn, and a line 7 or more cycles behind is held back until the withheld line's re-issue has compared. At most two lines therefore wait for re-issue at once, and they are the two oldest lines not yet returned. A line held back keeps its words in the return buffer. Its corrected and uncorrectable words are counted, and a fence that they cause comes, with its compare, which can be long after its words arrived. A missing return is counted in cycle t + RDLAT_c + 5, held back or not.

A RD holds one of 16 return-buffer slots from its issue until its last beat is accepted by the scheduler, so the slots also absorb back-pressure on read data. Slots are taken in RD order, starting from slot 0 after a core reset and counting modulo 16, and a re-issue keeps its read's slot. The slot is the one that ``ERRLOG`` reports.

Alerts, replay and re-issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A falling edge of ``alert_n`` on an unfenced channel, as sampled at ``clk``, is an alert on that channel. The alert's cycle is the first cycle in which ``alert_n`` is sampled low. An alert that queues a replay stops the block accepting commands. The replay set is every issued WR that has not retired at that alert, including writes whose data has not left yet. Retirement of these lines stops on both channels. Reads already issued finish and compare as usual, and commands not yet issued wait. A command can still issue in the cycle after the alert's cycle, and a WR that does is in the replay set.

The replay sequencer raises ``sch_seq_busy``, and waits until every issued write's data has left, until TRFC cycles have passed since the last REF and until SEQ_QUIET cycles have passed since the last command it did not issue itself. It does not wait for reads in flight, so SEQ_QUIET must cover the DRAM's times from that command to the first PREA, read to precharge included. It then issues, on both unfenced channels, each command at least SEQ_GAP cycles after the one before, and a RD or WR also four cycles after the previous RD or WR (`Commands`_). Every other gap is exactly SEQ_GAP except, in a replay, the gap after the first PREA and after each PRE of step 2, which is at least SEQ_GAP and at least two cycles, and can be longer:

1. PREA;
2. for each write of the replay set, in the order of the original commands, ACT of its bank and row, WR of its column with its data from the write buffer, and PRE of its bank;
3. PREA;
4. ACT of every bank that the open-row table holds open, in ascending bank order, with the row it holds.

A read re-issue is the same sequence with ACT, RD and PRE of the read in step 2. Step 4 restores the rows open at the pins, and an ACT or PRE that waits acts after the restore, so commands accepted before the sequence still find their rows. ``sch_seq_busy`` falls after the last ACT of step 4. Each replayed write's alert window starts again from its replay. A replay with an empty set still runs its two PREAs and the row restore.

A replay runs from cycle F, the issue cycle of its first PREA, to cycle E, the issue cycle of the last command of step 4 (the last ACT, or the second PREA when no bank is restored). Both are issue cycles at the pins, and both belong to the replay. A replayed write is open on a channel from its replay until that channel retires it. Every alert is counted in ``CNT_ALERT0`` or ``CNT_ALERT1`` and logged in ``ERRLOG``. What else it does depends on its cycle:

.. list-table::
   :header-rows: 1

   * - Alert cycle
     - Effect
   * - From the alert that queued a replay to F − 1, while the replay waits. This includes the cycles in which the sequencer has taken the replay up and its first PREA has not reached the pins yet
     - None. There is no fence and no second replay
   * - F to E
     - The channel is fenced
   * - After E, while a replayed write is open on the channel
     - The channel is fenced
   * - Any other cycle, such as E + 1 or later after a replay with an empty set, or a cycle of a read re-issue with no replay waiting
     - A replay is queued with the writes that are unretired in that cycle

An alert that fences the last unfenced channel stops the block, as described under `Fence and stop`_.

The sequencer runs one sequence at a time and takes up the next one as soon as it is idle. A sequence that it has taken up runs to its end. When a replay and a re-issue both wait for the sequencer, the replay goes first. When two withheld lines wait, the sequencer takes one of them each time it is idle and no replay waits, and the order between them is free: either may go next. A line is re-issued once each time it is withheld, up to ``REISSUE_MAX`` times, unless the block stops first. A line withheld while a replay waits or runs is therefore re-issued after the replay, and an alert from the cycle in which the sequencer takes a line's re-issue up to its last command queues a replay that starts after that command, and a re-issue that still waits goes after the replay. The exception is an alert within 8 cycles of a withheld line, taking cycle s + 3 of the compare that withheld the line (the cycle in which the later channel's word 3 arrived, for a line compared on time), while neither sequence has issued its first PREA. The sequencer may then take either first.

The order does not change any data. A RD waits for an unretired WR to its line, and a WR waits for an older RD of its line that has not completed, so a replay set never holds the line of a withheld read. The re-issued read therefore returns the same data in either order, the reads behind it keep their order, and the replayed writes reach both unfenced channels. Withheld lines do not share a line with an unretired write either, so the order of their re-issues changes no data. Returns keep RD order, so a line whose re-issue comes later only returns later, together with the lines behind it.

Fence and stop
~~~~~~~~~~~~~~

Each channel has an error count, which saturates at 255, is cleared only by the core reset and rises by one for every host beat with an uncorrectable word, every RD with a missing return, and every alert on that channel. A channel is fenced by an alert in the cycles given under `Alerts, replay and re-issue`_, and in the cycle after its count is at or above a nonzero ``ERR_THRESH``, so writing ``ERR_THRESH`` at or below a channel's count fences it. A line's uncorrectable words are counted beat by beat, so two channels that reach ``ERR_THRESH`` in different beats of one line are fenced one after the other, and the block stops. Whether a fence caused by a line's own counts changes that line's verdict is free. ``ERR_THRESH`` = 0 turns the count-based fence off. A fenced channel gets no command and no write data, its returns are ignored, and it retires every line at once. ``err_degraded`` rises.

An alert can itself bring its channel's count to ``ERR_THRESH``. Both rules then apply, with this outcome:

.. list-table::
   :header-rows: 1

   * - Alert cycle
     - Outcome
   * - While a replay waits
     - The channel is fenced, and the waiting replay runs on the other channel
   * - While a replay runs, or while a replayed write is open on the channel
     - The channel is fenced once, with one fence entry in ``ERRLOG``
   * - Any other cycle
     - The alert queues a replay and the count fences the channel in the next cycle, so the replay runs on the other channel alone

The last unfenced channel is never fenced. Where it would be, or where both channels reach a fence condition in the same cycle, the block stops instead: ``err_fatal`` rises, ``sch_cmd_ready`` and ``sch_wr_ready`` stay low, the sequencer stops and drops every sequence that has not ended, and every read that has not returned is returned with ``sch_rd_err`` high, in order. Commands that have not issued are dropped, so a RD accepted before the stop is returned with an error status, logged and counted in ``CNT_RDERR`` whether it had issued or not. The read-data enables of reads issued before a stop may be cut at the stop. An alert that brings the last unfenced channel's count to ``ERR_THRESH`` with no replay waiting or running therefore stops the block, and the replay that it queued never runs. A line that had already compared clean before the stop is returned normally, and a line whose compare ends after the stop is returned with an error status. Writes that had not retired are dropped, so their lines hold unknown data in the DRAMs. Fence and stop are cleared only by the core reset.

A core reset drops the fence while the DRAMs keep their contents, so a channel that was fenced holds stale lines. After a core reset that follows a fence, software must write every line on both channels before reading it.

Lockstep checker
~~~~~~~~~~~~~~~~

A second copy of the decode, compare and select logic receives the first copy's inputs two cycles late and its outputs are compared with the first copy's outputs delayed by two cycles. The first disagreement in beat k of a compare that starts in cycle s (`Read path`_), on time or from the return buffer, sets the first-cause latch and ``err_lockstep`` in cycle s + k + 6, and ``LSFC`` reads the latch from the cycle after. A later disagreement sets the ``later`` flag. Where several outputs disagree in one compare, the cause is the highest code, and ``beat`` is the main copy's host beat.

.. list-table:: First-cause codes
   :header-rows: 1

   * - Cause
     - Disagreement
   * - 1
     - selected data
   * - 2
     - per-channel corrected or uncorrectable flags
   * - 3
     - select decision (which channel, or withheld). Where both channels give the same data, the decision is channel 0
   * - 4
     - output valid

The injection register (``INJECT``) flips one input bit of the checker copy for the next beat that it compares, so firmware can prove the path at power-up. Bits 0 to 159 are channel 0's word and 160 to 319 channel 1's. A flipped bit in a clean word makes that channel's word corrected in the checker copy alone, so the latch takes cause 2 with its ``injected`` flag set. A flip into a fenced channel's word gives no disagreement. A new arming before the injected compare replaces the bit. A write of 1 to ``LSCLR`` clears the latch only while ``injected`` is set and ``later`` is clear. A disagreement in the cycle of a clear is latched as the new first cause. Causes 1 and 4 need a fault inside one copy and cannot be reached from the ports. Any other cause is cleared only by the core reset.

Registers
---------

The registers are 32 bits wide and are reached by word accesses (``ahb_hsize`` = 2). Any other size completes with an ERROR response. Addresses not listed read zero and ignore writes. Fields not listed read zero. Every register resets with the core reset, except the result fields of ``BIST`` (Test access port). A counter saturates at 0xffff, and a write of any value clears it. A counter event in the cycle of a clearing write leaves the counter at 1. `Error log`_ gives the rules of ``ERRLOG`` and ``ERRADDR``. Latency and window fields must be changed only while the block is idle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_4d01
   * - 0x004
     - ``RDLAT0``
     - RW
     - [5:0] RDLAT of channel 0 (28), [13:8] RDEN of channel 0 (18)
   * - 0x008
     - ``RDLAT1``
     - RW
     - [5:0] RDLAT of channel 1 (28), [13:8] RDEN of channel 1 (18)
   * - 0x00c
     - ``WRLAT``
     - RW
     - [5:0] WRLAT (16). A value below 4 is stored as 4
   * - 0x010
     - ``ALERT``
     - RW
     - [6:0] ALERT_WIN (40)
   * - 0x014
     - ``ERRCFG``
     - RW
     - [7:0] ERR_THRESH (8), [10:8] REISSUE_MAX (2)
   * - 0x018
     - ``SEQCFG``
     - RW
     - [5:0] SEQ_GAP (8, a value of 0 is stored as 1), [15:8] SEQ_QUIET (16), [25:16] TRFC (315), the fewest cycles from a REF's issue to the next command's, taken at each REF
   * - 0x020
     - ``STATUS``
     - RO
     - [0] channel 0 fenced, [1] channel 1 fenced, [2] degraded, [3] stopped, [4] sequencer busy, [5] BIST running, [6] a BIST run has started since the core reset and is not running, [7] idle, free after a stop
   * - 0x024
     - ``LSFC``
     - RO
     - [0] valid, [1] injected, [2] later, [5:3] cause, [7:6] beat
   * - 0x028
     - ``LSCLR``
     - WO
     - [0] clear an injected first cause. Reads zero
   * - 0x02c
     - ``INJECT``
     - RW
     - [8:0] bit (0), [16] armed (0), [31] lock (0). A write sets lock if bit 31 is 1, and still takes its bits 16 to 0. While lock is set, writes to bits 16 to 0 are ignored. Armed reads 1 from the write that sets it until the injected compare. Writing armed as 0 does not disarm. A bit number from 320 to 511 is stored and flips nothing
   * - 0x030
     - ``ERRLOG``
     - RO, write clears
     - [0] valid, [4:1] code, [5] channel, [9:6] slot of the newest logged event, [15:12] sequence (0). A write with bit 31 clear clears the entry. A write with bit 31 set clears it only if its bits 15 to 12 equal the sequence
   * - 0x034
     - ``ERRADDR``
     - RO
     - [29:0] line of the newest logged event: bank in 29 to 25, row in 24 to 7, column bits 10 to 4 in 6 to 0
   * - 0x038
     - ``BIST``
     - RO
     - [9:0] fail per macro, [16] busy, [17] done, [18] refused
   * - 0x040 to 0x070
     - counters
     - RO, write clears
     - [15:0] count (0)

.. list-table:: Counters and log codes
   :header-rows: 1

   * - Offset
     - Counter
     - Counts
   * - 0x040, 0x044
     - ``CNT_CE0``, ``CNT_CE1``
     - host beats with a corrected word, per channel
   * - 0x048, 0x04c
     - ``CNT_UE0``, ``CNT_UE1``
     - host beats with an uncorrectable word, per channel
   * - 0x050, 0x054
     - ``CNT_MISS0``, ``CNT_MISS1``
     - reads with a missing return, per channel
   * - 0x058, 0x05c
     - ``CNT_DROP0``, ``CNT_DROP1``
     - words dropped because no read expected them, per channel
   * - 0x060, 0x064
     - ``CNT_ALERT0``, ``CNT_ALERT1``
     - alerts, per channel
   * - 0x068
     - ``CNT_REISSUE``
     - read re-issues, each counted and logged when its RD issues
   * - 0x06c
     - ``CNT_REPLAY``
     - replays, each counted when the sequencer takes it up. A replay that a stop drops before then, such as one queued by the alert that stops the block, is not counted
   * - 0x070
     - ``CNT_RDERR``
     - lines returned with an error status

The log codes are 1 alert, 2 read re-issue, 3 read returned with an error status, 4 channel fenced and 5 block stopped. Alert, fence and stop entries carry slot and line zero, and the stop entry names the channel that caused it, channel 0 where both channels reach a fence condition in the same cycle. Reads returned with an error status after a stop are logged after the stop entry, so the register may end on either code. A withheld line that stops the block is not counted as a re-issue. Events of one cycle are logged one a cycle in the order read error, re-issue, alert 0, alert 1, fence 0, fence 1, stop, so only the last remains in the register. Macros are numbered for ``BIST`` as 0 to 3 for the write buffer, 4 to 6 for channel 0's return buffer and 7 to 9 for channel 1's.

Error log
~~~~~~~~~

``ERRLOG`` holds the newest logged event. Its sequence, bits 15 to 12, is the number of events logged since the core reset, modulo 16, so each entry carries the count of its own event and the first entry after a core reset has sequence 1. Every logged event advances the sequence, including one that replaces an unread entry. The sequence is zero after the core reset and a clear leaves it as it is. ``ERRADDR`` takes the line of every logged event, zero for alert, fence and stop entries, and a clear leaves it as it is.

A write to ``ERRLOG`` with bit 31 clear clears valid, code, channel and slot, whatever its other bits hold, as in release 1.3. A write with bit 31 set clears them only if its bits 15 to 12 equal the sequence, and is otherwise ignored. Such a checked clear can only remove the entry that it names, so a newer entry stays to be read. Reads of ``ERRLOG`` and ``ERRADDR`` have no side effect. A read that software did not make, such as a debugger's, or a read cut short by a fabric reset therefore changes nothing.

.. list-table:: Requests that meet on the log
   :header-rows: 1

   * - Case
     - Outcome
   * - A log event in the cycle of a write to ``ERRLOG``, with bit 31 set or clear
     - The event is logged and the sequence counts it. The write clears nothing
   * - A log event in an earlier cycle than a checked clear that names the previous entry
     - The sequence has moved, so the clear is ignored and the new entry stays
   * - A log event in an earlier cycle than a write with bit 31 clear
     - The new entry is cleared unread. The sequence counts it, so software finds it lost at its next entry
   * - An access to ``ERRLOG`` that ends in ERROR (a size other than a word, or the core in reset)
     - The log and the sequence are unchanged
   * - ``hresetn`` asserted alone during an ``ERRLOG`` read
     - The log and the sequence are unchanged. Software reads ``ERRLOG`` again after the reset
   * - ``hresetn`` asserted alone during a write to ``ERRLOG``
     - The write is made if it had already been passed to the core (see `Resets`_), and is lost otherwise. Software reads ``ERRLOG`` again and repeats a checked clear, which removes at most the entry that it names
   * - ``rst_n`` asserted alone, with an entry held or an ``ERRLOG`` access in flight
     - The access answers ERROR unless the core had already answered it. After the reset the entry, ``ERRADDR`` and the sequence are zero, and the first event has sequence 1

Software keeps the sequence of the last entry that it handled, which is 0 after a core reset, and services the log as follows:

1. Read ``ERRLOG``. If valid is clear, the log is empty.
2. Take the step from the last handled sequence to this entry's, modulo 16. A step of n means that n − 1 entries were lost since the last handled one.
3. Handle the entry. To pair it with its line, read ``ERRADDR`` and then ``ERRLOG`` again, and take the address only when both reads of ``ERRLOG`` return the same valid value. Otherwise a newer event has replaced the entry and ``ERRADDR`` may hold the newer line, so the entry is handled without its line.
4. Write the value read in step 1 back to ``ERRLOG`` with bit 31 set, keep its sequence as the last handled, and return to step 1.

A newer entry logged at any point of this sequence survives the clear of step 4 and is read in the next pass. The step is known only modulo 16, so software that services the log at least once every 15 events sees every loss exactly. Only a stop logs 16 or more events within a few cycles, a read error for each outstanding line after the stop entry (`Fence and stop`_). After a stop the number of entries lost is therefore unknown, and ``CNT_RDERR`` gives the number of read errors. After a core reset, which software must know of, the count starts again from zero. Software that restarts without its last handled sequence, such as after a fabric reset that also resets the processor, cannot tell how many entries were logged before the first one that it then reads.

The DDR5-4800 grade (release 1.2.1) keeps release 1.1's ``ERRLOG``. Its bits 15 to 12 read zero and every write clears the entry, so an event logged between software's read and its clear is lost with nothing to show it.

AHB-Lite
~~~~~~~~

The slave takes an access in the address phase and holds ``ahb_hreadyout`` low in the data phase until the register bank on ``clk`` has answered through a request and acknowledge handshake, about five wait states. ``ahb_hrdata`` is zero except in the last cycle of a read. An ERROR response takes two cycles, as AHB-Lite requires. An access completes with an ERROR response when its size is not a word, or when the core is in reset: the slave waits up to eight ``hclk`` cycles for the core to leave reset, then answers ERROR. An access that is waiting for the acknowledge when the core reset asserts answers ERROR, and its ERROR response ends at most six ``hclk`` cycles after the assertion. The fabric side learns of the core reset's release through a two-flop synchronizer, so an access that starts within a few ``hclk`` cycles of the release can still answer ERROR.

Test access port
~~~~~~~~~~~~~~~~

The instruction register is four bits. Capture-IR loads 0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x15dc_1001 (version 1, part 0x5dc1). The manufacturer field is zero. It is a constant of the RTL, so a manufacturer code needs a change of that constant and a new build of the block
   * - MBIST
     - 1000
     - 14 bits. Capture loads {refused, busy, done, fail[9:0], run}. Update takes bit 0 as run
   * - BYPASS
     - 1111 and every unused code
     - 1 bit

Test-Logic-Reset selects IDCODE. ``tms`` must be high while ``trst_n`` is released, so the controller stays in Test-Logic-Reset whichever ``tck`` edge sees the release. ``tdo`` is zero outside Shift-IR and Shift-DR. A run bit written from 0 to 1 requests a memory BIST run, so after a core reset run must be written 0 before a new request counts. The scheduler must be quiet when a run is requested. The run starts only when the block is idle: no write line held, no read outstanding, the history empty, the sequencer idle and no command waiting. Otherwise it is refused. A run applies March C- to all ten macros at the core clock, holds ``sch_cmd_ready`` and ``sch_wr_ready`` low, and sets done and the fail bits at its end. The idle check takes eight cycles, during which the ready signals are low, so a refused request drops them for about ten cycles. Writing run as 0, or a TAP reset, stops a run, and clears done, refused and the fail bits in the core domain. After a run has started, the ready signals stay low until the next core reset, because the march has overwritten the buffers. The core reset does not clear done, refused or the fail bits, so they hold from the end of a run until run is written 0. After a core reset that follows a finished run, ``BIST`` reads done with that run's fail bits. After a core reset during a run, it reads busy and done as 0 with the fail bits found before the reset. The TAP keeps its own copy of the result, taken when done is first seen with run high. The copy is cleared by the next request, by ``trst_n`` and by Test-Logic-Reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - First cycle after release
   * - core (``rst_n``)
     - Clears all traffic state, both buffers, the history, fence and stop, the lockstep latch and lock, and every register except the BIST result, which holds until run is written 0. From the assertion until the synchronizer releases it, ``sch_cmd_ready``, ``sch_wr_ready``, ``sch_rd_valid`` and ``err_lockstep`` are low, ``sch_rd_data``, ``sch_rd_last`` and ``sch_rd_err`` are zero and the DFI outputs are idle (chip selects high, CA, parity, enables and write data zero), so no transfer completes at a ``clk`` edge one period or more after ``rst_n`` falls at the pin. Every AHB access completes with an ERROR response
     - The ready signals rise two or three cycles after ``rst_n`` rises, and a command or write beat can be accepted in the first cycle in which they are high
   * - fabric (``hresetn``)
     - Returns the AHB slave to idle and aborts the access in flight. A register write that had already been passed to the core completes there with its own address and data. Core traffic and configuration are untouched
     - ``ahb_hreadyout`` is high and an access in the first cycle is accepted. Its data phase waits until any aborted handshake has finished
   * - TAP (``trst_n``)
     - Returns the controller to Test-Logic-Reset with IDCODE selected and stops a BIST run
     - A TMS sequence starting in the first ``tck`` cycle is followed
