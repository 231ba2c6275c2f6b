Integration notes
=================

Penpont-DMC is delivered as a hard block, and the SoC places four copies of the same layout, one for each mirrored channel pair. The block is hardened flat in the ASAP7 PDK with ten register-file macros and timed at 1.066 GHz at the slow corner. It has one supply pair and three asynchronous clocks, and each output is driven from a register. The ports and registers are specified in :doc:`interface`, and the layout in :doc:`floorplan`. Figures taken from the layout are those of the release 1.0.1 layout, built and judged from a clean checkout in runs r09 to r11. Release 1.1 changes the logic inside the block by an ECO, and what that changes for integration is listed under Release 1.1.

Outline
-------

The outline is a fixed rectangle of 151.848 x 116.910 um with its origin at the lower left corner. The core is inset 2.16 um on each side. The block has been laid out, timed and analysed for drop in the R0 orientation only.

Signals inside the block are routed on M1 to M7. M8 and M9 carry the supply mesh over the whole die, as 2.0 um straps with 1.0 um gaps, so the SoC cannot route across the block on M1 to M9. The LEF view obstructs M1 to M7 over the whole outline.

Pins
----

Signal pins are 0.024 x 0.084 um rectangles on the die edge, on M5 on the north and south edges and on M4 on the west edge. The east edge has no pin. The LEF view gives the exact place of each pin, and the table gives the spans in the release layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um from the lower left corner)
     - Ports
   * - north
     - M5
     - x 39.180 to 91.020
     - ``sch_*`` (302 pins)
   * - north
     - M5
     - x 91.116 to 151.020
     - ``ahb_*`` (86 pins), with ``err_*`` at x 111.660 to 114.828, ``hclk`` at x 123.948 and ``hresetn`` at x 127.692 among them
   * - south
     - M5
     - x 0.780 to 71.532
     - ``dfi0_*`` (359 pins)
   * - south
     - M5
     - x 71.628 and 76.620
     - ``rst_n`` and ``clk``
   * - south
     - M5
     - x 80.316 to 151.068
     - ``dfi1_*`` (359 pins), the mirror image of ``dfi0_*`` about x = 75.924
   * - west
     - M4
     - y 111.852 to 97.452
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``, from north to south
   * - west
     - M4
     - y 94.524 to 51.228
     - ``scan_in[15:0]``
   * - west
     - M4
     - y 48.348 to 5.052
     - ``scan_out[15:0]``

The DFI budgets below assume that each PHY sits at the die edge beside its channel's pins.

Supply
------

The block has one power domain with the supply pins ``VDD`` and ``VSS``, at 0.70 V nominal. Both are delivered through bumps. VDD and VSS bumps alternate in both directions on a 50 um pitch, and each bump is taken as a 20 um square landing that feeds the M9 straps under it. Six landings lie wholly inside the die. The LEF view gives VDD and VSS pins on M9 and M8 at these landings.

.. list-table:: Bump landings, centres from the lower left corner of the die
   :header-rows: 1

   * - Net
     - Centres (um)
   * - VDD
     - (25.919, 10.000), (125.919, 10.000), (75.919, 60.000)
   * - VSS
     - (75.919, 10.000), (25.919, 60.000), (125.919, 60.000)

The lattice is offset from the die by 25.919 um in x and 10.000 um in y, with a VDD landing at that point. A copy must be placed so that its VDD landings fall on VDD bumps of the SoC lattice and its VSS landings on VSS bumps. A shift of 50 um along one axis swaps the two nets, so the origins of the four copies must differ by (50 i, 50 j) um with i + j even. The offset was chosen so that the decode, compare and checker logic, the hot spot at (75.92, 41.00), lies between a VSS and a VDD bump (Floorplan, Bumps).

At the power-virus load the block draws 75.9 mW at TT, of which 58.7 mW is in the register files at their own Liberty power (IR drop). That is 108 mA on each rail, or 36.2 mA for each of its three bumps (Floorplan, Drop budget). The sign-off's static drop at that load is 1.03% on VDD and 1.72% on VSS (12.06 mV), from ideal sources at the landings, against a limit of 2.4% (IR drop, Result). The drop in the SoC grid, the bumps and the package adds to it, so the SoC limit must be shared between the two levels.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
     - Insertion delay at SS
     - Setup and hold uncertainty
   * - ``clk``
     - south edge centre
     - 0.938 ns (1.066 GHz)
     - core, the DFI clock of both channels
     - 221 to 249 ps
     - 28.1 ps, 8 ps
   * - ``hclk``
     - north edge, east
     - 2.5 ns (400 MHz)
     - AHB-Lite slave
     - 120 to 122 ps
     - 75 ps, 8 ps
   * - ``tck``
     - west edge
     - 20 ns (50 MHz)
     - TAP controller
     - 107 to 111 ps
     - 600 ps, 8 ps

The insertion delays are those of the clock tree at the slow corner (Clock tree, Clocks). ``clk`` must be the clock that both PHYs use for their DFI, because the DFI ports are timed against it. The three clocks are asynchronous to one another, and the SoC may drive them from unrelated sources. Two crossings join them, each a request and acknowledge handshake with two-flop synchronizers and held data: the AHB slave and the register bank (``hclk`` and ``clk``), and the TAP and the memory BIST controller (``tck`` and ``clk``). The constraints bound each crossing path to the shorter of the two periods, without clock latency, and check no hold across it.

In the shift mode each clock port runs at 10 ns (100 MHz) with 300 ps of setup uncertainty. The ``mbist`` mode uses the functional periods.

Resets
------

All resets are active low. Each port refuses transfers while the logic behind it is in reset, so the three resets can be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Effect
     - First cycle after release
   * - ``rst_n``
     - Asserted at any time. It clears both flip-flops of a two-flop synchronizer on ``clk`` at once, and the synchronizer releases it. The wire to the synchronizer is bounded to one ``clk`` period and has no hold check
     - Clears all traffic state, both buffers, the history, fence and stop, the lockstep latch and its lock, and the registers except the BIST result, which holds until run is written 0. From the assertion on, ``sch_cmd_ready``, ``sch_wr_ready``, ``sch_rd_valid`` and ``err_lockstep`` are low, the read data is zero and the DFI outputs are idle, so the scheduler and the PHYs see no transfer at a ``clk`` edge one period or more after ``rst_n`` falls at the pin. Each AHB access completes with an ERROR response, one that waits for the acknowledge within six ``hclk`` cycles of the assertion
     - The ready signals rise two or three ``clk`` cycles after ``rst_n`` rises. A command or write beat is accepted in the first cycle in which they are high
   * - ``hresetn``
     - Asserted and released on a rising edge of ``hclk``, as AHB-Lite requires, and used as delivered
     - Returns the AHB slave to idle and aborts the access in flight. Core traffic and configuration are untouched
     - ``ahb_hreadyout`` is high, and an access in the first cycle is accepted
   * - ``trst_n``
     - Asserted at any time, also while ``tck`` is stopped. ``tms`` must be high while it is released
     - Returns the TAP controller to Test-Logic-Reset with IDCODE selected, and stops a BIST run
     - A TMS sequence from the first ``tck`` cycle is followed

An AHB access that starts within a few ``hclk`` cycles of the core reset's release can still answer ERROR, so firmware should read ``ID`` until it completes without ERROR before it configures the block. A core reset must follow every memory BIST run that has started. After a core reset that follows a fence, software must write each line on both channels before reading it.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. In the constraints each input and output delay refers to the register nearest that mean, at each corner, once the clock tree is built. The registers on port paths lie within 16.8 ps of the mean (r07: whole sign-off, SIGNOFF PASS), inside the sign-off window of 46.9 ps for ``clk`` (Clock tree, Targets). An input delay is the time that the outside takes from the launching edge to the pin, and an output delay the time that it needs from the pin to the capturing edge.

.. list-table:: Budgets in the func and mbist modes
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (min)
     - Output delay, max (min)
   * - ``sch_*``
     - ``clk``
     - 375 ps (0)
     - 420 ps (0)
   * - ``dfi0_*``, ``dfi1_*``
     - ``clk``
     - 470 ps (0)
     - 420 ps (0)
   * - ``err_*``
     - ``clk``
     -
     - 515 ps (0)
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.25 ns (0)
     - 1.25 ns (0)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 187.6 ps (0)
     - 187.6 ps (0)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 500 ps (0)
     - 500 ps (0)
   * - ``tdo``
     - ``tck``
     -
     - 4 ns (0)
   * - ``rst_n``
     - ``clk``
     - 0, path bounded to 0.938 ns, no hold check
     -
   * - ``trst_n``, ``tms``, ``tdi``
     - ``tck``
     - path bounded to 5 ns, no hold check
     -

The sign-off holds each budget at least at the figure of its configuration, which equals the one above except for ``tdo`` (2.0 ns) and the ends of the ``hclk`` chain (187.6 ps), where the constraints give the outside more. The board launches ``tms`` and ``tdi`` on the falling edge of ``tck``, half a period before the TAP samples them. In the shift mode the delays of the functional ports are the same in absolute terms, and the scan ports and ``tdo`` get 2 ns, a fifth of the shift period.

The constraints drive each input with ``BUFx4_ASAP7_75t_R`` and load each port with 5 fF. The SoC must keep its drivers, loads and wires within these budgets at each corner.

Timing model
------------

The Liberty model is written from the routed database with extracted parasitics, in the func mode, one router session for each corner, so that no corner's delays leak into another's view. It is written from the functional constraints without the ``set_driving_cell`` line, because the model would otherwise count that cell into each arc, and the SoC would then count its driver twice.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Use at the SoC
   * - SS
     - 0.63 V, 100 C
     - setup
   * - FF
     - 0.77 V, 0 C, as the kit's FF Liberty gives them
     - hold
   * - TT
     - 0.70 V, 25 C
     - typical timing and power

The sign-off of runs r09 and r10 found +46.4 ps of setup slack and +8.4 ps of hold slack, the worst of the func, shift and mbist modes at SS, TT and FF. Timed alone against the func constraints' port budgets, the Liberty models give the slack below at each port group, and ``make check-model`` holds each group within 2 ps of flat timing of the final netlist with its parasitics (the largest difference is 0.9 ps, at the scan outputs at SS). The reset and TAP inputs ``rst_n``, ``trst_n``, ``tms`` and ``tdi`` are bounded by maximum delays that ignore the clock latency, which the models cannot carry, so the SoC must bound them on the flat netlist (Hand-off views).

.. list-table:: Worst slack of each port group in the Liberty models, func constraints
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``sch_*`` inputs
     - 114.1
     - 14.0
   * - ``sch_*`` outputs
     - 163.9
     - 66.9
   * - ``dfi0_*`` inputs
     - 236.6
     - 13.7
   * - ``dfi0_*`` outputs
     - 231.8
     - 60.9
   * - ``dfi1_*`` inputs
     - 230.0
     - 10.8
   * - ``dfi1_*`` outputs
     - 227.2
     - 58.5
   * - ``ahb_*`` inputs
     - 901.3
     - 2.8
   * - ``ahb_*`` outputs
     - 912.3
     - 54.4
   * - ``hresetn``
     - 767.6
     - 29.2
   * - ``err_*`` outputs
     - 152.3
     - 77.0
   * - ``scan_*`` inputs
     - 395.5
     - 7.9
   * - ``scan_*`` outputs
     - 229.9
     - 45.5
   * - ``tdo``
     - 5243.0
     - 10052.2


Release 1.1
-----------

Release 1.1 is an ECO of release 1.0.1 on its routed database (runs/r11). For chip integration the following holds:

* Outline, pins, pin order, bump landings, supply pins and the LEF view are unchanged, byte for byte. A floorplan built on release 1.0.1 takes release 1.1 as it is.
* The GDS, netlist, SPEF, constraints and timing models change. The views to use are ``views/eco1/`` and the hand-off of ``make eco1-handoff``. The block has 45,167 placed cells and three more registers, which are outside the scan chains, so the chains, their lengths and the scan table are those of release 1.0.1.
* Timing: the worst setup slack falls to +14.4 ps and hold is +7.7 ps (sign-off, every mode and corner). The port groups of the Liberty models move by at most 12 ps, the table below.
* Power and drop: 75.97 mW at the virus load and 12.06 mV (1.72%) on VSS, within 0.05 mW and 0.01 mV of release 1.0.1.
* Behaviour: an alert in the cycles just before a replay's first PREA at the pins is counted and logged only, and an alert in the issue cycle of a replay's last command fences its channel (Interface, Alerts, replay and re-issue). ``CNT_REPLAY`` counts a replay when the sequencer takes it up. Software that reads the fence and replay counters sees these outcomes; nothing else in the register map changes.

.. list-table:: Worst slack of each port group in the Liberty models of release 1.1, func constraints
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``sch_*`` inputs
     - 115.1
     - 15.0
   * - ``sch_*`` outputs
     - 158.2
     - 66.1
   * - ``dfi0_*`` inputs
     - 233.2
     - 14.8
   * - ``dfi0_*`` outputs
     - 235.2
     - 59.7
   * - ``dfi1_*`` inputs
     - 226.7
     - 11.9
   * - ``dfi1_*`` outputs
     - 230.7
     - 57.5
   * - ``ahb_*`` inputs
     - 901.3
     - 2.9
   * - ``ahb_*`` outputs
     - 912.4
     - 54.4
   * - ``hresetn``
     - 767.2
     - 29.2
   * - ``err_*`` outputs
     - 155.4
     - 77.5
   * - ``scan_*`` inputs
     - 391.9
     - 9.0
   * - ``scan_*`` outputs
     - 218.2
     - 44.4
   * - ``tdo``
     - 5243.0
     - 10052.1

Release 1.2, DDR5-4800
----------------------

Release 1.2 is the DDR5-4800 speed grade: release 1.1's function in a layout of its own with ``clk`` at 0.833 ns (1.2 GHz), on the same die (runs/g02 and the whole sign-off run r12). For chip integration the following holds:

* Outline, pins, pin order, bump landings, supply pins and the LEF view are those of releases 1.0.1 and 1.1, byte for byte (``views/ddr5_4800/penpont_dmc.lef`` equals ``views/penpont_dmc.lef``). Either grade fits the same slot, and the grade's sign-off holds its pins to release 1.0.1's layout.
* The GDS, netlist, SPEF, constraints and timing models are new, in ``views/ddr5_4800/`` and the hand-off of ``make grade-handoff`` (``build/ddr5_4800/handoff/``). The constraints are ``constraints/ddr5_4800``.
* Clocks: ``clk`` at 0.833 ns with 25 ps of setup uncertainty. ``hclk``, ``tck`` and the 100 MHz shift clocks are as in the release.
* Port budgets: ``sch_*`` inputs 334 ps, ``sch_*`` and DFI outputs 373 ps (the grade's constraints time them at 374 ps), DFI inputs 418 ps, ``err_*`` 515 ps, AHB-Lite 1.25 ns, each the external delay from the ports' mean clock arrival. The scan ends take a fifth of their clock's period.
* Scan: 16 chains as in the release, now through every flip-flop on ``clk`` and ``hclk``, ECO 1's three ``replay_window`` flip-flops included, so the chain lengths and the scan table are the grade's own (``build/ddr5_4800/place/scan_chains.txt``).
* Register values: WRLAT, ALERT_WIN, the read latencies and the DRAM timing fields count DFI cycles, so for a DDR5-4800 part they come from its data sheet in cycles of 0.833 ns (Interface, Data formats).
* Latencies in cycles, throughput and behaviour are release 1.1's.

.. list-table:: Worst slack of each port group in the Liberty models of release 1.2, func constraints
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``sch_*`` inputs
     - 111.4
     - 2.4
   * - ``sch_*`` outputs
     - 128.5
     - 63.8
   * - ``dfi0_*`` inputs
     - 188.7
     - 1.4
   * - ``dfi0_*`` outputs
     - 189.9
     - 53.6
   * - ``dfi1_*`` inputs
     - 183.9
     - 5.4
   * - ``dfi1_*`` outputs
     - 173.0
     - 54.4
   * - ``ahb_*`` inputs
     - 891.7
     - 7.0
   * - ``ahb_*`` outputs
     - 907.3
     - 56.2
   * - ``hresetn``
     - 722.1
     - 16.8
   * - ``err_*`` outputs
     - 131.7
     - 58.7
   * - ``scan_*`` inputs
     - 339.5
     - 5.8
   * - ``scan_*`` outputs
     - 249.5
     - 67.6
   * - ``tdo``
     - 5121.7
     - 10099.3

The inputs' hold slack at FF is smaller than in release 1.1 (``dfi0_*`` 1.4 ps against 14.8 ps), because the grade's repairs at the shorter period left less padding on the input paths. It is positive at the sign-off's input delay of 0 from the mean clock arrival, so a top that launches these inputs earlier than its own clock's mean arrival at the block must check hold on them.

Test
----

Scan
~~~~

Scan flip-flops replace the plain ones after the floorplan and are stitched by location into 16 chains. Each chain stays on one clock, so no chain needs a lockup latch. The TAP's flip-flops are on ``tck`` or have an asynchronous reset, and are left out of scan, as are the two flip-flops of the core reset synchronizer, which ``rst_n`` clears asynchronously.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 14, ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 660 or 661
   * - 15
     - ``hclk``
     - 95

The kit's scan flip-flops have an inverted output only, and repair may put inverters into a chain, so a chain's stages are not all of one polarity. The chain table that the place and final stages write (``scan_chains.txt``) lists each chain's flip-flops from ``scan_in`` to ``scan_out`` with the polarity of each stage, and pattern generation must use it. During shift ``scan_en`` is held at 1 and every clock port runs at up to 100 MHz. The clock gates' test enables are tied to ``scan_en``, so gated registers shift too. ``scan_en`` must be low in functional operation. A shift through all 16 chains of the final netlist passed on the release layout (``make check-scan``).

Memory BIST
~~~~~~~~~~~

The memory BIST applies March C- to all ten register files at the core clock. It is started from the TAP with the MBIST instruction (code 1000), whose 14-bit data register captures {refused, busy, done, fail[9:0], run} and takes bit 0 as run. A run starts only when the block is idle and is refused otherwise. It holds ``sch_cmd_ready`` and ``sch_wr_ready`` low until the next core reset, because the march overwrites the buffers. The result can also be read from the ``BIST`` register over AHB-Lite. It holds across that core reset until run is written 0, so the TAP takes a stable result however soon the reset follows done. Fail bits 0 to 3 are the write buffer's macros, 4 to 6 channel 0's return buffer and 7 to 9 channel 1's. The ``mbist`` mode times the controller and the memory wrappers' multiplexers at 0.938 ns with the BIST select held by case analysis.

The final netlist passes four four-state simulations with zero-delay cell models (``make check-netlist``, Verification, Netlist runs): the TAP's resets, IDCODE and BYPASS, a BIST run over all ten register files with the pass status read through the TAP and over AHB-Lite, a request refused during traffic, and the same BIST run with a stuck bit planted in one register file's model, which the BIST reports for that macro alone.

Safety outputs
--------------

The three safety outputs are registered on ``clk``, have an output budget of 515 ps and are low after the core reset. Each is a level that holds until it is cleared, so a safety manager on another clock can take it through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Output
     - Driven by
     - High while
     - Cleared by
   * - ``err_lockstep``
     - the first-cause latch of the lockstep checker (``u_read_path.u_lockstep``)
     - the latch holds a cause. The first disagreement between the main and the checker copy of the decode, compare and select logic sets it in the cycle that :doc:`interface` gives under Lockstep checker, and so does an injected one (``INJECT``)
     - the core reset, or a write of 1 to ``LSCLR`` while the cause is injected and no later disagreement has been seen
   * - ``err_degraded``
     - a register of the retry and fence controller (``u_cmd_path.u_retry``)
     - one channel is fenced
     - the core reset
   * - ``err_fatal``
     - the stop register of the retry and fence controller
     - the block has stopped
     - the core reset

Firmware can prove the ``err_lockstep`` path at power-up by arming ``INJECT``, seeing the output rise with cause 2, clearing it with ``LSCLR`` and then setting the lock bit, as :doc:`interface` describes under Lockstep checker.

Settings left to integration
----------------------------

* The IDCODE manufacturer field is zero. It is a constant of the RTL, so another value needs a change of that constant and a new build of the block.
* The CA opcodes follow the DDR5 command truth table but have not been compared with a DRAM data sheet, which integration must do.
* ``RDLAT0``, ``RDLAT1`` and ``WRLAT`` must be set from the PHYs' trained latencies while the block is idle.
* The alert window (``ALERT``, 40 cycles after reset) rests on assumed PHY and DRAM delays (Design plan, Alert window) and must be set from the real ones.
* The block reads ``rddata_valid_w0`` only, so each PHY must drive both word valids equal.

Views
-----

``make handoff`` builds the views below into ``build/handoff/`` from the final layout. The LEF and Liberty views are also committed under ``views/``, and the sign-off's rebuilt check compares each committed view with the one that the build writes, so a layout change that has not been carried into ``views/`` fails the sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Committed
   * - GDS
     - the routed layout with the standard cells' layouts and the register files merged in
     - no
   * - LEF
     - abstract of the outline, the signal pins, ``VDD`` and ``VSS`` pins on M9 and M8 at the bump landings, and obstructions on M1 to M7
     - ``views/``
   * - Liberty
     - one file for each of SS, FF and TT, in the func mode
     - ``views/``
   * - Netlist
     - the final Verilog netlist, without fill and tap cells
     - no
   * - SPEF
     - one file, because the kit's extraction rules have one corner
     - no
   * - SDC
     - one file for each mode: func, shift and mbist
     - no

The release views are the GDS (74.8 MB), the LEF (0.19 MB), the Liberty models (3.1 to 3.2 MB each), the netlist (5.7 MB), the SPEF (51.9 MB) and the three SDC files (0.59 MB each).

Estimates
---------

The register files have a typical Liberty view only (0.70 V, 25 C). The constraints derate them by 10% instead of 5%, and their clock-to-output, setup and hold at SS and FF are estimates, as is every path through them. The decode stage starts at a register file's output, so the timing of the read path rests on that estimate.

The register files have no measured power model either. Their Liberty draws about 5.9 mW each at the core clock, more than the specification's 3 mW for each 64x64 and 4 mW for each 128x64 macro, so the 75.9 mW at the virus load and the drop figures above are estimates on the high side.

The kit ships no layout for the register files. Whatever stands in their cells in the GDS must be replaced by the real memories' layout at integration, and their timing and power views with the real ones.

Release 1.3, respin
-------------------

Release 1.3 is an all-layer respin of the 1.066 GHz product: release 1.1's function in a new layout on release 1.0.1's die (run s02 and the whole sign-off run r13). It replaces release 1.1 in the same slot. For chip integration the following holds:

* Outline, pins, pin order, bump landings, supply pins and the LEF view are those of releases 1.0.1 and 1.1, byte for byte (``views/respin/penpont_dmc.lef`` equals ``views/penpont_dmc.lef``), and the respin's sign-off holds its pins to release 1.0.1's layout.
* Clocks, port budgets, modes and their constraints are release 1.1's, unchanged (``constraints/``). The shorter period of ``constraints/respin/repair.sdc`` is the flow's repair target only, and is not handed off.
* The GDS, netlist, SPEF and timing models are new, in ``views/respin/`` and the hand-off of ``make respin-handoff`` (``build/respin/handoff/``).
* Scan: 16 chains as in the release, now through every flip-flop on ``clk`` and ``hclk``, ECO 1's three ``replay_window`` flip-flops and the 63 spare flip-flops included, so the chain lengths and the scan table are the respin's own (``build/respin/place/scan_chains.txt``). A spare flip-flop captures 0 in functional operation.
* Latencies in cycles, throughput and behaviour are release 1.1's.
* The block holds at least 70 ps of setup slack at SS and 10 ps of hold slack at SS and FF on its own paths, and 1,386 spare cells, for a later metal-only change (Floorplan, Respin with spare cells). That change keeps the base layers, so the LEF view, the pins and the bump landings will stay as they are, and only the GDS, netlist, SPEF and timing models will be delivered again.

.. list-table:: Worst slack of each port group in the Liberty models of release 1.3, func constraints
   :header-rows: 1

   * - Ports
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``sch_*`` inputs
     - 149.0
     - 15.2
   * - ``sch_*`` outputs
     - 175.7
     - 63.4
   * - ``dfi0_*`` inputs
     - 217.5
     - 10.6
   * - ``dfi0_*`` outputs
     - 234.9
     - 57.6
   * - ``dfi1_*`` inputs
     - 228.9
     - 11.9
   * - ``dfi1_*`` outputs
     - 234.3
     - 58.9
   * - ``ahb_*`` inputs
     - 906.4
     - 9.4
   * - ``ahb_*`` outputs
     - 947.8
     - 57.7
   * - ``hresetn``
     - 792.5
     - 15.5
   * - ``err_*`` outputs
     - 180.5
     - 68.9
   * - ``scan_*`` inputs
     - 405.0
     - 9.3
   * - ``scan_*`` outputs
     - 292.8
     - 68.9
   * - ``tdo``
     - 5224.1
     - 10060.3

The models are written without the ports' driving cell, so their setup slack on inputs reads higher than the sign-off's flat timing with the driver (``sch_*`` inputs 149.0 ps, against 123.5 ps when the router times the layout on the sign-off's parasitics at SS with the driver). The inputs' hold slack at FF is 9.3 to 15.5 ps, against 1.4 to 16.8 ps in release 1.2.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's layout with a corrected bench and a specification that fixes two rules it had left open (runs/e00_diagnosis). For chip integration nothing changes: the GDS, LEF, netlist, SPEF, timing models and constraints are release 1.3's (``views/respin/``), and so are the ports, pins, latencies and registers.

The two rules are the block's behaviour in every release from 1.0.1 on, now written down (:doc:`interface`, Read data and Alerts, replay and re-issue):

* Lines are compared in RD order. While a withheld line waits for its re-issue, the lines behind it are not compared, so their corrected and uncorrectable counts, their own withholding and a fence that their words cause come after that re-issue. At most two lines wait for re-issue at once.
* When two withheld lines wait, either may be re-issued first. Data and the return order do not depend on it.

No design fault was found, so no release carries an erratum from this work and no register setting is needed. Software that reads ``ERRLOG`` or the counters after a burst of errors must allow for the later counts of lines held back behind a waiting line.

Release 1.4
-----------

Release 1.4 is a metal-only ECO on release 1.3's routed database (runs/m00_cut to m02_cost and the whole sign-off run r15). It gives ``ERRLOG`` a sequence and a checked clear, so that software can clear exactly the entry that it handled and can count the entries that it missed (:doc:`interface`, Error log). It replaces release 1.3.1 in the 1.066 GHz slot. For chip integration the following holds:

* Base layers, outline, pins, pin order, bump landings, supply pins and the upper grid (V7 to M9) are release 1.3's. The LEF view equals release 1.0.1's byte for byte (``views/metal/penpont_dmc.lef``), and the sign-off holds the base layers and M8 and M9 to release 1.3's DEF.
* Clocks, port budgets, modes, constraints, latencies and throughput are release 1.3's.
* The GDS, netlist, SPEF and timing models are new, in ``views/metal/`` and the hand-off of ``make metal-handoff`` (``build/metal/handoff/``). The SPEF is the extraction that the sign-off times, made by the open extractor, where earlier releases handed off the router's own extraction, which reads about 11% more capacitance.
* Scan: the 16 chains and their lengths are the respin's. Four spare flip-flops now hold the sequence and keep their places in their chains, so a scan load and unload now passes through them as through any functional register.
* Software written for release 1.3 keeps working: a write of ``ERRLOG`` with bit 31 clear clears it as before, and bits 15 to 12, which read zero in earlier releases, carry the sequence.

Software services the log as :doc:`interface` (Error log) gives it: read ``ERRLOG``, count the entries lost from the step of the sequence, pair the entry with ``ERRADDR`` only when a second read of ``ERRLOG`` returns the same value, write the value read back with bit 31 set, and read again until valid is clear. A newer entry survives that clear. The count is exact while software services the log at least once every 15 events. After a stop, which can log 16 or more events within a few cycles, the number lost is unknown, and after a core reset, which software must know of, the count starts again. Software that restarts without its last handled sequence cannot tell how many entries came before the first one that it then reads.

Release 1.2.1, DDR5-4800
------------------------

Release 1.2.1 is release 1.2's layout and views, judged by the grade's configuration with release 1.3.1's corrected bench and the order checks of ``eco/orders/`` at 0.833 ns (runs/e02_orders and r15). For chip integration nothing changes: the GDS, LEF, netlist, SPEF, timing models and constraints are release 1.2's (``views/ddr5_4800/``), and so are the ports, pins, latencies and registers. The grade has no spare cells, so it keeps release 1.1's ``ERRLOG``.

The two grades now differ in the error log as well as in the core clock:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (1.066 GHz, 0.938 ns)
     - Release 1.2.1 (1.2 GHz, 0.833 ns)
   * - ``ERRLOG[15:12]``
     - sequence of the entry
     - reads zero
   * - ``ERRLOG`` write with bit 31 set
     - clears only the entry whose sequence bits 15 to 12 name
     - clears the entry
   * - ``ERRLOG`` write with bit 31 clear
     - clears the entry
     - clears the entry
   * - Layout
     - release 1.3's, with 27 spares taken
     - release 1.2's

The ``ID`` register is the same in both grades, so software that serves both must tell them apart by a build setting of its own. The same service routine runs on release 1.2.1, where every sequence reads zero and the checked clear clears whatever entry it meets, as in release 1.1, so an entry logged between the read and the clear is lost without a count there.

Release 1.6
-----------

Release 1.6 is a new respin of the 1.066 GHz product that carries every patch set. It mends four faults of the RTL of releases up to 1.4 (:doc:`releases`, Release 1.5) and the refresh time after a REF that waited (:doc:`releases`, Release 1.6), and replaces release 1.5 in the same slot. For chip integration the following holds:

* Outline, pins, pin order, bump landings and supply pins are release 1.0.1's, and the LEF view equals release 1.0.1's (``views/respin/penpont_dmc.lef``). The GDS, netlist, SPEF and timing models are new, in ``views/respin/`` and the hand-off of ``make respin-handoff``.
* Clocks, port budgets, modes and throughput are release 1.4's. A command that nothing holds back still issues four cycles after acceptance. A command held back keeps the spacing that the scheduler gave it, up to 63 cycles, so the scheduler's DRAM timing holds at the pins once the block has made a command wait (:doc:`interface`, Commands). The block holds every command until TRFC cycles after the last REF issued, so the refresh time holds at the pins whether or not the REF waited. ``TRFC`` should equal the refresh time that the scheduler keeps, since a longer value holds the command after every REF for the difference.
* A RD accepted before the block stops is always returned, with ``sch_rd_err`` high if it had not issued.
* The core reset holds ``sch_cmd_ready``, ``sch_wr_ready``, ``sch_rd_valid``, ``err_lockstep``, the read data and both DFI channels idle from its assertion, through one gate after each output register, so the SoC sees them idle within one ``clk`` period of ``rst_n`` falling at the pin. ``rst_n`` reaches only the asynchronous clears of the two synchronizer flip-flops, which are not scan flip-flops.
* ``BIST`` and the TAP keep the result of a run across the core reset that follows it until run is written 0, so the core reset may follow done at once.
* Scan: 16 chains, 15 on ``clk`` of 671 or 672 flip-flops and one on ``hclk`` of 95, with the 81 spare flip-flops stitched in. The two synchronizer flip-flops are out of scan.
* Power at the virus load as the sign-off counts it is 76.6 mW, and the static drop figures are in :doc:`ir_drop` (Release 1.6).

Release 1.2.1 keeps release 1.2's RTL and carries the five faults as errata (:doc:`releases`, Release 1.2.1 errata). Software that serves both grades must keep the errata's rules on release 1.2.1, among them waiting two ``tck`` periods after done before the core reset that follows a BIST run.
