Penpont-DMC design plan
=======================

Penpont-DMC is the lockstep data path between the SoC's DDR5 scheduler and the two DFI 5.0 PHYs of one mirrored channel pair. Every command leaves on both channels in the same core cycle, every write line is held until both channels have retired it, and every read line is decoded on both channels, compared and returned from the channel that is right. A second copy of the decode, compare and select logic runs two cycles behind the first and reports any disagreement to the safety manager. The SoC carries four of these blocks. This one is hardened flat in the ASAP7 PDK and closes at 1.066 GHz at the slow corner.

The ports, registers and rules seen from outside are in :doc:`interface`. The floorplan and power grid are in :doc:`floorplan`, the clock tree in :doc:`clock_tree` and the static drop in :doc:`ir_drop`. Model checking of the replay and ordering rules is in :doc:`model_checking`, and the test plan in :doc:`verification`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - host interface
     - ``penpont_host_cmd``
     - clk
     - registered command and write-data ports with skid buffers
   * - command mirror
     - ``penpont_mirror``
     - clk
     - CA encoding and parity, both channels' command registers, read-data enables, open-row table, refresh and quiet timers
   * - history
     - ``penpont_history``
     - clk
     - ``HISTORY_DEPTH`` entries, one per RD or WR line, with per-channel retire flags, alert-window timers and the address comparators for the read-after-write and write-after-read holds
   * - write buffer
     - ``penpont_write_buffer``
     - clk
     - 64 lines in four 128x64 macros, line allocation, the read pipeline to both encoders
   * - write encoders
     - ``penpont_write_encoder``
     - clk
     - one SEC-DED encoder set per channel
   * - retry and fence controller
     - ``penpont_retry``
     - clk
     - replay sequencer, read re-issue, per-channel error counts, fence and stop
   * - return buffers
     - ``penpont_arrival``, ``penpont_return_buffer``, ``penpont_slots``
     - clk
     - expected-arrival matching, 64 words per channel in three 64x64 macros, the two-word bypass, 16 read slots
   * - decode, compare and select
     - ``penpont_dcs``
     - clk
     - eight per-beat decoders, 128-bit compare and select in one cycle
   * - lockstep checker
     - ``penpont_lockstep``
     - clk
     - a second ``penpont_dcs`` on inputs delayed two cycles, the comparator, the first-cause latch and the injection
   * - line buffer
     - ``penpont_line_buffer``
     - clk
     - two lines, the host read-data port
   * - register bank
     - ``penpont_regbank``
     - clk
     - configuration, error log, counters, the clk side of the AHB crossing
   * - AHB-Lite slave
     - ``penpont_ahb_slave``
     - hclk
     - address and data phase, the hclk side of the crossing
   * - TAP
     - ``penpont_tap``
     - tck
     - IEEE 1149.1 controller with IDCODE, BYPASS and MBIST
   * - memory BIST
     - ``penpont_mbist``
     - clk
     - March C- on all ten macros at speed

The memories sit behind ``penpont_mem128x64`` and ``penpont_mem64x64``, which hold the BIST multiplexer, clock gates behind ``penpont_clock_gate`` and synchronizers behind ``penpont_sync``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.938 ns
     - core and DFI, every unit but two
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave, asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - TAP, asynchronous to both

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The core clock enters at the south edge centre. ``rst_n`` is synchronized by two flip-flops and every core register has a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. ``hresetn`` is used as the fabric delivers it. ``trst_n`` resets the TAP asynchronously, so the TAP's flip-flops are left out of scan.

Every crossing is a four-phase request and acknowledge handshake with two-flop synchronizers and held data: AHB to register bank (hclk to clk and back), and TAP to memory BIST (tck to clk and back). The held address, data and direction of the AHB crossing have no reset, so a fabric reset cannot change them while the core side may still sample them. The constraints bound every crossing by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Throughput
----------

One host beat is one DFI cycle of one channel, so a line is four cycles on each channel and the peak rate is one line every four cycles. Every port of the data path moves one beat a cycle: the write-data port, the write-buffer macros (each beat writes one pair of macros, and the pairs alternate), both DFI write-data outputs, both DFI read inputs, the compare and select stage and the read-data port. The command port accepts one command a cycle. The history is not on the rate path: at one line every four cycles and an alert window of about 40 cycles, 10 to 12 write entries are live, below the accepted minimum depth of 16.

Read latency
------------

Cycle 0 is the cycle in which the later unfenced channel's word 3 is at the pins, with ``sch_rd_ready`` high. The earlier channel's word left the pins s cycles before, where s is the channel skew (0 to 8).

.. list-table::
   :header-rows: 1

   * - Skew
     - Earlier word in cycle 1 from
     - Decode register
     - Compare and select register
     - Last host beat
   * - 0
     - DFI input register
     - 2
     - 3
     - 7
   * - 1
     - bypass word 0
     - 2
     - 3
     - 7
   * - 2
     - bypass word 1
     - 2
     - 3
     - 7
   * - 3 to 8
     - return-buffer macro, read in cycle 0
     - 2
     - 3
     - 7

A word is written into its macro at the edge that ends the cycle in which it is in the DFI input register, so it can be read back with an address presented three cycles after it was at the pins. The bypass covers the two skews below that. The last host beat leaves in cycle 7, one cycle inside the limit of 8, at every skew.

Return-buffer credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is held from the RD's issue until its last beat is accepted. With the reset latencies (RDLAT 28) and the pipeline above, the loop is 28 cycles to word 0, 3 more to word 3, up to 8 of skew and 7 to the last host beat, about 46 cycles. At one read every four cycles about 12 of the 16 slots are in flight, and the rest absorb back-pressure on the read-data port.

Alert window
~~~~~~~~~~~~

A line can be retired only after its write CRC alert would have arrived. The window counts from the cycle in which the last data beat left the block: the PHY's write path to the DRAM pins (about 4 cycles), the burst itself (BL16, 8 DRAM clocks, 4 cycles), the DRAM's CRC alert delay (taken as up to 13 ns, 14 cycles), and the PHY's alert input path (about 4 cycles), with a margin of 14 cycles for board delay and PHY options, 40 cycles in all. The PHY and DRAM figures are assumptions to be confirmed at integration, so the window is a register (``ALERT``). CA parity alerts arrive earlier, since they follow the command, and every write that has been issued and has not retired is in the replay set, whether or not its data has left.

Critical paths
--------------

The compare and select stage holds a 128-bit compare, the select decision and a 128-bit multiplexer in one cycle, about 15 gate levels. The decode stage takes the macro's 218 ps clock-to-output, a four-way source multiplexer and the SEC-DED syndrome and correction. The write-buffer read crosses the die from the macro row in the upper middle to both DFI channels at the south edge, so it passes one register at the die centre, which feeds both encoders, and both channels' output registers load in the same cycle.

Size
----

The size was estimated at about 50,000 placed cells, with ten macros of 2,528 um2 in all (four of 8.36 x 33.6 um and six of 8.36 x 28.0 um). The only size parameter is ``HISTORY_DEPTH`` (accepted 16 to 32). It is set to 32, the top of the accepted range, and the block has about 45,000 placed cells (44,699 in run r07), below the estimate. The estimate assumed more combinational logic for each register than the wide data paths need, and nothing was added to reach it (runs/r01_sizing).

Test
----

Scan flip-flops replace the plain ones after the floorplan and are stitched by location after the first global placement into 16 chains: 15 on ``clk`` and one on ``hclk``, so no chain crosses a clock and no lockup latch is needed. The TAP's asynchronous-reset flip-flops are left out. ASAP7 scan flip-flops have only an inverted output, so the chains invert. No chain ends on a synchronizer's first stage. Clock-gate test enables are tied to ``scan_en``.

The ``mbist`` mode times the BIST controller and the wrappers' multiplexers at 0.938 ns with the BIST select register held at 1 by case analysis. A BIST run starts only when the core is idle, holds the scheduler's ready signals low, and must be followed by a core reset.

Lockstep checker
----------------

The checker follows the delayed-compare scheme of Lockstep Analysis for Safety Critical Embedded Systems (chapter 5, Lockstep, and section 6.1, Delayed lockstep CPU compare) and of the DG32 lockstep motor-control SoC overview (its lockstep checker section): a second, identical copy runs two cycles behind on the same inputs, and the first disagreement is latched with its cause and drives a safety output without firmware. The injection register follows the error forcing mode of the same report (section 5.4.4), so firmware can prove the path at power-up.
