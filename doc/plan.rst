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

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The core clock enters at the south edge centre. ``rst_n`` clears a two-flop synchronizer asynchronously, and every other core register has a synchronous reset from its output, because no ASAP7 scan flip-flop has an asynchronous one. The two synchronizer flip-flops are plain asynchronous-clear cells out of scan, and their output also gates the core-clock outputs idle from the assertion. ``hresetn`` is used as the fabric delivers it. ``trst_n`` resets the TAP asynchronously, so the TAP's flip-flops are left out of scan.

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

Scan flip-flops replace the plain ones after the floorplan and are stitched by location after the first global placement into 16 chains: 15 on ``clk`` and one on ``hclk``, so no chain crosses a clock and no lockup latch is needed. The asynchronous-reset flip-flops of the TAP and the core reset synchronizer are left out. ASAP7 scan flip-flops have only an inverted output, so the chains invert. No chain ends on a synchronizer's first stage. Clock-gate test enables are tied to ``scan_en``.

The ``mbist`` mode times the BIST controller and the wrappers' multiplexers at 0.938 ns with the BIST select register held at 1 by case analysis. A BIST run starts only when the core is idle, holds the scheduler's ready signals low, and must be followed by a core reset.

Lockstep checker
----------------

The checker follows the delayed-compare scheme of Lockstep Analysis for Safety Critical Embedded Systems (chapter 5, Lockstep, and section 6.1, Delayed lockstep CPU compare) and of the DG32 lockstep motor-control SoC overview (its lockstep checker section): a second, identical copy runs two cycles behind on the same inputs, and the first disagreement is latched with its cause and drives a safety output without firmware. The injection register follows the error forcing mode of the same report (section 5.4.4), so firmware can prove the path at power-up.

DDR5-4800 speed grade
---------------------

Release 1.2 pairs the block with DDR5-4800 parts. At the 1:2 ratio the DFI clock, and so ``clk``, runs at 1.2 GHz. The grade has release 1.1's function (the frozen RTL with the patches of ``eco/``) in a layout of its own, on the release's die with its pins, pin order and bumps, so that the SoC can place either grade in the same slot.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
   * - ``clk``
     - 0.833 ns
     - 25 ps and 8 ps
   * - ``hclk``
     - 2.5 ns
     - 75 ps and 8 ps, as in the release
   * - ``tck``
     - 20 ns
     - 600 ps and 8 ps, as in the release
   * - every clock in ``shift``
     - 10 ns
     - 300 ps and 8 ps, as in the release

Three percent of 0.833 ns is 24.99 ps, so the grade's constraints set the 25 ps of the limits directly. The scheduler and the PHYs run on the DFI clock, so their external delays keep the release's share of the period, 0.833 / 0.938 of the release's figure, rounded up:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release
     - Scaled
     - Grade
   * - ``sch_*`` inputs
     - 375 ps
     - 333.02 ps
     - 334 ps
   * - ``sch_*`` outputs
     - 420 ps
     - 372.99 ps
     - 373 ps (374 ps in the constraints)
   * - ``dfi0_*``, ``dfi1_*`` inputs
     - 470 ps
     - 417.39 ps
     - 418 ps
   * - ``dfi0_*``, ``dfi1_*`` outputs
     - 420 ps
     - 372.99 ps
     - 373 ps (374 ps in the constraints)
   * - ``err_*`` outputs
     - 515 ps
     - not scaled
     - 515 ps
   * - ``ahb_*``, ``hresetn``
     - 1.25 ns
     - on ``hclk``
     - 1.25 ns
   * - ``scan_*`` in ``func`` and ``mbist``
     - 187.6 ps
     - a fifth of the period
     - 166.6 ps

The error outputs are timed on ``clk`` like every other core output, but they keep 515 ps because the wire to the safety manager does not get faster with the DFI clock. Inside the block they keep 833 - 515 - 25 = 293 ps against the release's 395 ps, 102 ps less, where the DFI-clocked groups lose 50 to 61 ps. The release's error group had about 155 ps to spare at SS, so about 53 ps are left. The shares above use the periods as the limits state them (0.833 / 0.938). With the exact periods of 1.2 GHz and 1.066 GHz the output share is 373.1 ps, so the grade's constraints set 374 ps on the ``sch_*`` and DFI outputs, 1 ps stricter than the limits.

Shared with the release are the function and the latencies in cycles (compare and select in one cycle, the last host beat at most 8 cycles after the later channel's word 3, both channels' commands and write data in the same cycle), the die, pins and bumps, the grid plan, the floorplan rules and the flow's scripts. The grade's own are its constraints (``constraints/ddr5_4800``), its synthesis at 0.833 ns, the settings that ``flow/ddr5_4800.tcl`` changes, its layout and views and its sign-off configuration. Its pins are copied from the release's layout rather than placed again, so that no netlist difference can move one. The scan chains are stitched as in the release and pass through every flip-flop on ``clk`` and ``hclk``, ECO 1's three ``replay_window`` flip-flops included, which release 1.1 left out.

Starting point
~~~~~~~~~~~~~~

Release 1.1's routed layout, timed by the sign-off at the grade's limits, misses setup at the slow corner in ``func`` and ``mbist`` by up to 87.4 ps, at 260 of 20,900 endpoints and 9.18 ns in all (runs/g00_start). Hold, slew, capacitance and the other corners pass. Release 1.0.1 met 0.938 ns with 46.4 ps to spare, and ECO 1 left 14.4 ps, so the grade starts 32 ps lower than the period alone would put it. The misses by class, with the ends that meet by less than 25 ps, as ``scripts/path_classes.tcl`` sorts them on the sign-off's parasitics (its timer reads the worst end 0.1 ps lower):

.. list-table::
   :header-rows: 1

   * - Class
     - Misses
     - Within 25 ps
     - Worst slack
     - Logic levels
   * - command history search into the retry entry
     - 228
     - 107
     - -87.5 ps
     - 15
   * - command history search into the host command ready
     - 5
     - 12
     - -54.9 ps
     - 11
   * - decode, compare and select, and its checker copy
     - 12
     - 22
     - -54.9 ps
     - 14
   * - write buffer to the encoders and the DFI registers
     - 1
     - 5
     - -16.9 ps
     - 13
   * - read-arrival trackers and read slots
     - 0
     - 1
     - +16.3 ps
     - 11
   * - ports
     - 0
     - 1
     - +24.8 ps
     - 0
   * - macro access (typical-only views, estimates)
     - 14
     - 50
     - -48.4 ps
     - 14

The worst path runs from the retry's restored-bank register through five AND and OR levels of the history's search and nine levels of the retry entry's row select (14 cells, none a buffer), between RVT scan flip-flops. Its launch clock arrives 33.6 ps after its capture clock. Of that, 27.8 ps is the derate on the shared part of the two clock paths, which pessimism removal gives back, so the clock terms cost the path 5.8 ps. The slack of the paths through the register files rests on their typical-only views and is an estimate, in ``mbist`` too. Both directions of the history and retry loop miss (history to retry -72.2 ps, retry to history -41.9 ps), so skew moved into one would be taken from a path that already misses.

Levers
~~~~~~

The grade must find 87.4 ps on the worst path. The tree can give at most its skew (28 ps) to one direction of the history and retry loop, and only by taking it from the other, because the rest of the clock terms is the 5% derate on the unshared clock paths, and on the worst path the tree costs only 5.8 ps. The grade therefore takes its time from the netlist and the cells: synthesis for 0.833 ns with the release's recipe, repair after placement, after the tree and after global routing aimed at 0.833 ns, and threshold-voltage swaps where a path needs them. A swap to SLVT takes about 40 ps off a scan flip-flop's clock-to-output at SS and about 15 ps at FF, so hold shrinks most on the direct scan hops, at both corners. Every repair stage loads SS and FF and times the scan paths (``scan_en`` is left free there), and hold is repaired after setup at each stage. The sign-off then times hold in every mode at both corners. The SLVT share stays far below its 25% cap (the release uses 3.4%), and the standard cells after the scan swap may grow by at most about 2.6%, so that the floorplan stays at 54% utilization within the release check's one point. Vt swaps cost no area, since the three flavours share their footprints, but hold buffers do.

Synthesis and repair for 0.833 ns were enough: the grade meets the period with +30.4 ps at SS and +9.0 ps of hold at FF, with 4.9% SLVT cells and 0.3% more standard-cell area (runs/g01_synthesis and runs/g02_release), so the floorplan, the macros, the tree and the grid stay the release's.

The read-arrival trackers and read slots stay at the west edge: they meet at the start with 16.3 ps to spare, and moving them would move the return-buffer macros, which no path calls for. The tree is built as in the release, and its skew is checked against both directions of the history and retry loop before any useful skew is considered.

Power and drop
~~~~~~~~~~~~~~

Power at the virus load scales with the clock, 1.2 / 1.066 = 1.126 times the release's. The release's sign-off read 75.93 mW with a drop of 7.21 mV (1.03%) on VDD and 12.06 mV (1.72%) on VSS. Scaled, VSS reaches about 13.6 mV (1.94%), below the 2.4% limit (16.8 mV), so the grade keeps the release's grid and its denser M5 band over the decode, compare and checker logic. The sign-off measures the grade's own power and drop, and any grid change is followed by the whole timing again.

Respin with spare cells
-----------------------

Release 1.3 is an all-layer respin of the 1.066 GHz product. It has release 1.1's function (the frozen RTL with the patches of ``eco/``, as the speed grade builds it) in a new layout on release 1.0.1's die, with the same pins, pin order and bumps, so that it replaces release 1.1 in the same slot. ECO 1's logic is synthesized with the rest, so its three ``replay_window`` flip-flops are in the scan chains. The next release is to be a metal-only change on this layout, which can use only spare cells, wires and vias. The respin is laid out for it.

It shares with release 1.1 the function, the locked limits, the modes and their constraints, the scan budgets, the die, pins and bumps, the grid, the macro placement and the floorplan rules. Its own are a repair target below the release's period (``constraints/respin/repair.sdc``), the settings that ``flow/respin.tcl`` changes, the spare-cell stage (``flow/spares.tcl``), its layout and views, and its sign-off configuration, ``signoff/penpont_dmc_respin.toml``. Sign-off, the hand-off SDC and the timing views use the release's constraints unchanged.

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Figure of the sign-off
   * - Setup slack at SS in every mode
     - at least 70 ps
     - ``setup_slack_ns``
   * - Hold slack at SS and FF in every mode
     - at least 10 ps
     - ``hold_slack_ns``

A metal-only change can neither upsize the driver that it loads nor place its gates beside their register. The costly case is a new condition in a control register's next state, made from a spare NAND2 and an inverter 15 um away. The extra load on a driver that cannot be upsized costs about 16 ps at SS, and the two gates with their wires about 45 ps more, so the change costs about 60 ps. The same gates placed and sized by the router cost 15 to 20 ps. The change is planned on the router's timer, which may read up to 5 ps high, so the goal is 70 ps, 7.5% of the period. ECO 1 kept 14.4 ps only because it could resize 129 cells and place its own. The margin is per path, so changes on different paths do not add. A second change on a path already changed is not covered.

A metal-only change reroutes its neighbours and the clock trunks, which moves hold by up to about 7 ps, and every hold miss that it leaves must be mended with a spare buffer or delay cell. An endpoint left at +3 ps at FF would read about -4 ps after such a reroute. The goal is 10 ps at both corners, and the flow repairs hold to 15 ps after the tree and at global route and to 13 ps on the routed layout, so that the sign-off's fast corner clears 10 ps.

Repair target
~~~~~~~~~~~~~

Synthesis and every repair stage aim at a ``clk`` period of 0.850 ns, 88 ps below the release's 0.938 ns, with the release's 28.14 ps of setup uncertainty and every port budget at its absolute value, so that port paths keep the same reserve as internal ones. The 88 ps are the goal, the router's 5 ps, and 13 ps for what the spare clusters take from the placement and for the spread between the flow's last timing and the sign-off's. The sign-off measures the result at 0.938 ns in every mode. Threshold-voltage swaps stay within the SLVT cap and are made only where repair needs them. The released layout reads +106.0 ps of setup at SS and +15.2 ps of hold at FF (run s02), with 1.4% SLVT cells, so the floorplan, macros, tree settings and grid stay the release's.

Spare pool
~~~~~~~~~~

The pool is derived from ECO 1, the one functional change that the block has had, cut where the patched functions first differ from the release's (runs/s00_divergence). That patch is 953 gates and 3 flip-flops, against ECO 1's 1,077 added and 870 removed cells, which came from cutting at equal gates of the layout. Most of it is AO32, inverters and OA211 cells, the select and next-state logic of 274 endpoints in the retry controller and the command history. The same change leaves 808 cells of the release without a load, mostly of the same families and beside the same registers (202 of the 215 AO32 cells, for example), and a metal-only change rewires those as well as its spares. A change of ECO 1's size therefore needs about 205 cells beyond what it frees, by family: 40 OA211, 36 inverters, 21 OA21, 17 OA22, 16 OR5, 15 NAND2, 15 AND2, 13 AO32, 8 OR3, 6 AND3, 4 AO331, 3 NOR2, 3 XOR2, 3 flip-flops and a few others. The pool holds each family at least twice that, so that two such changes fit, with AND2 and OR3 cells standing in for wider AND and OR gates. On top come buffers and delay cells for the hold repairs that a change leaves. ECO 1 needed none, and the release's hold repair put buffers on none of the endpoints that it changed, so one buffer and two delay cells a cluster (189 in all) are kept for that.

Two changes of ECO 1's size made from spares alone would need the patch twice, about 1,900 cells, or 3.9% of the placed cells, beyond the pool's 3% bound. The pool therefore relies on the cells that a change frees, and a change of ECO 1's size that frees none of its old logic would fit only once.

Every cluster holds the same cells, tied and fixed at placement:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - delay cell
     - ``HB1xp67_ASAP7_75t_R``
     - 2
   * - NAND2, NOR2, AND2
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2`` (LVT)
     - 1 each
   * - OR3, OR5
     - ``OR3x1``, ``OR5x1`` (LVT)
     - 1 each
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1`` (LVT)
     - 1 each
   * - AO32
     - ``AO32x1_ASAP7_75t_L``
     - 1
   * - OA211
     - ``OA211x2_ASAP7_75t_L``
     - 2
   * - OA21, OA22
     - ``OA21x2``, ``OA22x2`` (LVT)
     - 1 each
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - 2:1 multiplexer
     - ``AO22x1_ASAP7_75t_L`` with a cluster inverter on the select
     - 1
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - tie-low, tie-high
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each

A cluster is 22 cells. The kit has no multiplexer cell, so an AO22 with an inverter serves. Gates are LVT, like the cells that repair uses on critical paths, so that a spare costs no more delay than a sized cell. The delay cells are RVT, to be slow where a hold repair needs them. The flip-flop is the design's own scan cell.

Clusters
~~~~~~~~

The control units are the retry and fence logic (``u_cmd_path.u_retry``), the command history (``u_cmd_path.u_history``), the host command (``u_cmd_path.u_host_cmd``), the register bank (``u_regbank``) and the lockstep first-cause and error outputs (``u_read_path.u_lockstep``), 4,254 registers in all. The spare stage finds their registers by name after the first global placement and its legalization, lays a grid of 16 um over each unit's extent, and keeps a point wherever a register of the units lies within the reach of it (10 um up to release 1.5, 8 um from release 1.6). A register still farther than the reach from every point gets a cluster of its own beside it. A coarse grid of 40 um covers what is left of the core, though the control units already span it. Points inside a macro's clearance move to its edge.

Each cluster's cells are laid in rows of 4 um around its point on free sites and fixed there, so that the legalizer moves the logic rather than the spares. Gate inputs go to the cluster's tie-low cell and outputs stay open. Gates are kept from repair and sizing. The spare flip-flops are not, because the tree builder must take them as sinks. They are clocked from ``clk``, their data input is tied low, and they are stitched into the chains with the rest, which the sign-off's equivalence accepts with ``scan_en`` held at 0 (run s02). A flip-flop taken up by a later change is then tested in scan. The planned distance is 15 um on the final layout, and the reach leaves the rest for the moves of the later timing-driven placement, repair and legalization. Release 1.6 takes a smaller reach for it (Release 1.6, below). The net between each port and its buffer is also kept from repair, so that repair cannot move a load onto a port.

Correlation
~~~~~~~~~~~

A metal-only change is planned on the router's timer, so the router must agree with the sign-off within 5 ps on worst setup slack at SS and worst hold slack at FF on the same routed layout, each corner timed in a session of its own with its own parasitics. The flow's per-layer resistance and capacitance are derived once from the sign-off's extraction of release 1.0.1's layout, and the numbers stand in the respin's own settings. The releases' shared settings keep the platform's values, so releases 1.0.1 to 1.2 rebuild byte for byte, and a clean checkout needs no earlier sign-off run.

The fitted values serve the estimates that repair uses before detailed routing. The routed layout is extracted by the open extractor that the sign-off also runs, because the router's own extractor read 11% more capacitance and 9.3 ps less setup slack than the sign-off on release 1.0.1's layout, and no option of it closed the gap. On the respin's layout the flow's timing lies within 0.1 ps of the sign-off at both corners, the router's own extraction within 4.1 ps, and the global-route estimate within 2.6 ps with the fitted values against 11.9 ps with the platform's (run s03).

Release 1.3.1
-------------

Random runs of the bench with seeds that the sign-off does not use failed on release 1.3, 16 of 400 at seeds 1 to 200 at the release's and the grade's periods (runs/e00_diagnosis). Every failure was traced to its cause. Twelve were triple errors of the bench's own stimulus, a random bit flipped in a code word that the bench had already made uncorrectable, which SEC-DED miscorrects as the specification allows. Four came from two rules that the specification did not fix and for which the bench's model had assumed other ones: when a line behind a withheld line is compared, and in which order two waiting lines are re-issued. No run showed a fault of the design.

The specification now fixes both rules as the block has always behaved (:doc:`interface`, Read data and Alerts, replay and re-issue). Lines are compared in RD order through the two-entry line buffer, no compare starts while a withheld line waits for its re-issue, and so at most two lines wait at once, the two oldest not yet returned. The order between them is free. It changes no data, because a withheld line never shares its line with an unretired write and returns keep RD order, and no port shows the history entry by which the block chooses. Fixing an order would put a comparison of slot ages in front of the retry entry, the block's slowest path, for no change at the ports. The Murphi models take the order first (:doc:`model_checking`, rules 19 to 21).

The bench is corrected by the patches of ``eco/1.3.1/`` (``eco2/`` until release 1.4), each with its reason: random flips kept out of planned code words, a model that follows the compare order and accepts either waiting line, wider random stimulus (alerts while reads are in flight, and alerts within 10 cycles of a withheld line), and directed cases of the re-issue limit and of lines waiting behind a replay in ``+test=reissue``. These patches stay apart from the top of ``eco/``, which releases 1.1 to 1.3 apply, and go on top of it in a copy of their own (``build/release131``) with its own design description, so that releases 1.0.1 to 1.3 still rebuild byte for byte.

With no fault of the design, nothing changes in the layout. Release 1.3.1 is release 1.3's layout and views, judged by the respin's configuration with the corrected bench, and it takes release 1.3's slot. The setup and hold reserve and the spare pool of the respin are still unused, so the cost of a metal-only change (the 60 ps behind the 70 ps goal) is still an estimate.

Release 1.4
-----------

Release 1.4 gives ``ERRLOG`` a 4-bit sequence and a checked clear (:doc:`interface`, Error log), so that no log entry is lost unseen between software's read and its clear. It is made as a metal-only ECO on release 1.3's routed database, the change that the respin was laid out for, and it replaces release 1.3.1 in the 1.066 GHz slot. The DDR5-4800 grade has no spare cells and keeps release 1.1's ``ERRLOG`` (release 1.2.1).

Patch sets
~~~~~~~~~~

Every change of RTL or bench after the frozen release is a patch set under ``eco/``, applied in name order to a copy of the frozen sources with its own design description (``eco/copies.mk``). Release 1.1's set stays at the top of ``eco/``, where the lock names one of its files.

.. list-table::
   :header-rows: 1

   * - Release
     - Sets applied, in order
     - Copy
   * - 1.1, 1.2, 1.3 (layouts)
     - ``eco/``
     - ``build/eco1``
   * - 1.3.1
     - ``eco/``, ``eco/1.3.1/``
     - ``build/release131``
   * - 1.2.1
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``
     - ``build/release121``
   * - 1.4
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``
     - ``build/metal``
   * - 1.5
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``, ``eco/1.5/``
     - ``build/release15``
   * - 1.6
     - ``eco/``, ``eco/1.3.1/``, ``eco/orders/``, ``eco/1.4/``, ``eco/1.5/``, ``eco/1.6/``
     - ``build/release16``

The layouts of releases 1.1 to 1.3 keep synthesizing ``build/eco1``, so they rebuild byte for byte. Release 1.4's RTL patch (``eco/1.4/01-errlog-sequence-rtl.patch``) adds four sequence flip-flops, a checked clear and the read of bits 15 to 12 to the register bank.

The cut
~~~~~~~

A metal-only change can tap only wires that exist in the routed layout, and repair rewrote much of the register bank's logic after synthesis, so the patch is cut against release 1.3's routed netlist. The function changes in three places:

* The hold term of the ten cleared fields (valid, code, channel, slot). Each field's next-state gate takes one net, ``keep``, high when the core runs, no entry is offered and no ``ERRLOG`` write is made. That net is the cut: its ten loads move to a new ``keep`` that is also high for a write with bit 31 set whose bits 15 to 12 differ from the sequence. ``ERRADDR`` does not take the net, so it stays as it was.
* Read data bits 15 to 12 at the response register's next-state gate, which ``ERRLOG`` now drives with the sequence. Bits 12 and 13 enter that gate complemented (at an OAI22), bits 14 and 15 true (at an AO32).
* The sequence itself, four new registers that count the log's entries.

The script finds each tap by query from the registers that the RTL names and stops if the structure differs: ``keep`` is the one net that reaches the next-state gate of all ten cleared fields and nothing else; its driver's inputs give the ``ERRLOG`` address decode, inverted, and the term of the core reset and the offered entry; the valid register's next-state gate gives the running core; ``access_data[31]`` drives an inverter that gives bit 31 true; the other data bits are used as their registers give them, inverted.

Mapping
~~~~~~~

The four sequence registers hold the count itself, so their outputs give it inverted, which is what the compare with the inverted data bits needs. The patch is 23 gates of the pool's types and 4 flip-flops:

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
   * - Sequence next state: count on an offered entry, zero in reset
     - 4 XOR2, 4 AND2, 2 OR3, 1 OR5
   * - Checked clear: sequence against bits 15 to 12, with bit 31
     - 4 XOR2, 1 OR5, 1 AO32
   * - Read data bits 15 to 12
     - 2 OA21 (bits 12, 13), 2 NOR2 and 2 OR3 (bits 14, 15)
   * - Sequence registers
     - 4 scan flip-flops

Each gate goes to the free spare of its type nearest the cells on its nets, drivers and loads, and the patch gates around it, in two rounds so that a gate placed early can follow its neighbours. The sequence registers are the four free spare flip-flops nearest the cleared fields, and each keeps its clock from the tree and its place in its scan chain. Unused inputs stay on the cluster's tie-low net, and the AO32's second AND term takes the cluster's tie-high cell. The change frees no cell, because the old hold term and the old read data each still drive their new gate, so nothing is left dead. No cell is added, removed, moved, resized or swapped. The eight XOR2 are the scarce type, one a cluster, so four of them sit 13 to 22 um from the centre of their nets, beyond the 15 um of the respin's plan (runs/m00_cut).

The changed nets are routed on M2 to M7 after an incremental global route. The mapped patch is first timed on the global route with the respin's fitted wire values, and a changed path under 5 ps of setup slack at SS would send it to remapping or to the all-layer fallback. After detailed routing the layout is extracted as the sign-off extracts it, and that SPEF is also the hand-off SPEF. Hold misses would be mended with spare buffers and delay cells alone, and an antenna by a layer change alone. The change left neither.

Bound on rerouted nets
~~~~~~~~~~~~~~~~~~~~~~

The mapped patch connects 51 nets: the 23 new gate outputs, the moved ``keep`` and the four read-data taps, the nets that it taps (``keep``'s two inputs, the running core, the offered entry, bit 31 and bits 15 to 12 of the data, the four sequence outputs) and the tie nets of the clusters whose spares it takes. The goal on ``nets_rerouted`` in ``signoff/penpont_dmc_metal.toml`` is 100, about twice that, so that the router may move a few neighbours but not reroute a region.

Cost
~~~~

The respin planned 70 ps of setup reserve from an estimate of about 60 ps at SS for two spare gates 15 um from a control register. The measured loss on each changed path, against the respin's own layout and extraction (runs/m02_cost):

.. list-table::
   :header-rows: 1

   * - Path
     - Spare gates in series
     - Slack before (ps)
     - Slack after (ps)
     - Loss (ps)
   * - Checked clear, worst of the ten fields
     - 3 (XOR2, OR5, AO32 driving ten loads)
     - 354.8
     - 232.5
     - 122.3
   * - Read data bit 12
     - 1 (OA21)
     - 267.4
     - 179.7
     - 87.7
   * - Read data bits 13 to 15
     - 1 or 2
     - 247.3 to 253.2
     - 191.6 to 213.5
     - 36.5 to 55.7
   * - Other registers of the register bank
     - none
     - 197.4
     - 182.9
     - 14.5

The estimate of 60 ps held for three of the four read-data bits and failed for bit 12 and the checked clear. Bit 12's OA21 sits 11 um from its net's centre and its AND5 driver, an x1 cell, now drives that wire. The clear puts three spare gates in series, and the AO32, an x1 cell, drives ten loads across the fields. Both paths had far more than 70 ps to spare in the respin, so release 1.4 keeps the respin's worst setup slack, but a change of this kind on a path near the 70 ps reserve would not fit. For a later change, the measured figures are the better estimate: 37 to 88 ps for one spare gate, depending on how far it lies from its driver, and 122 ps for three in series with a wide fan-out. Hold moved by less than 1 ps on every changed endpoint and not at all on the worst, against the 7 ps planned.

Release 1.5
-----------

Release 1.5 mends four faults of the RTL that every earlier release carries (:doc:`releases`, Release 1.5). The mends add 526 gates at the outputs, one on every bit through which the core reset now holds the handshakes and both DFI channels idle, two asynchronous-clear flip-flops that no spare cell provides, a spacing counter in the host skid buffer, two registered hold flags and three small counters in the issue stage, and the drop path for unissued reads at a stop. That is far more than a metal-only change can reach from the spare clusters, which lie over the control units and not along the pin edges, so release 1.5 is a new respin. It is built exactly as release 1.3 was (Respin with spare cells, above), from the copy ``build/release15`` with all five patch sets, and it keeps release 1.0.1's die, pins, pin order and bumps, the spare clusters and the reserve of 70 ps of setup and 10 ps of hold for a later metal-only change.

The issue decision gains one input, a flag registered a cycle ahead that combines the scheduler's spacing and the gap after a sequence, and the four-cycle RD and WR hold replaces the old hold of a RD right behind another RD, so no compare is added to the issue cycle. The output gates sit after the output registers and take the synchronizer's output, which is timed from its ``clk`` edge like any register. The DDR5-4800 grade has no spare cells and is not laid out again, so release 1.2.1 carries the four faults as errata.

Release 1.6
-----------

Release 1.6 keeps the refresh time after a REF that waited (:doc:`releases`, Release 1.6). Release 1.5 keeps the scheduler's spacing after a wait in six bits, and a wider count would carry a wait across idle time for as long as it counts, so the block holds every command until TRFC cycles after the last REF issued instead. The issue stage already counts TRFC from each REF for the replay sequencer, and the hold is one more registered flag, computed a cycle ahead from that count, in the AND of the issue decision. The change is a few gates in the issue stage, and the spare clusters could reach them, but a metal-only change would spend part of the 70 ps reserve and the pool on a change that a respin of the same die makes without either. Release 1.6 is therefore a new respin, built as release 1.5 was from the copy ``build/release16`` with all six patch sets.

The spare stage plans the clusters with a reach of 8 um from release 1.6. The timing-driven placement and repair after the stage move the control registers, by up to 10.4 um at the 99th percentile in the register bank and 21.3 um in the retry unit on release 1.6's layout, more than the 5 um that a reach of 10 um leaves within the 15 um distance. With 8 um the farthest control register lies 11.9 um from a cluster (runs/f02_release16).

