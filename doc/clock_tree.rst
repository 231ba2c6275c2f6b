Clock tree
==========

Penpont-DMC has three clock trees, one for each clock port. The core clock ``clk`` enters at the south edge centre and clocks about 9,400 registers, 46 clock gates and the ten register files. The fabric clock ``hclk`` enters on the north edge and clocks the AHB-Lite slave's 95 registers. The TAP clock ``tck`` enters on the west edge and clocks the TAP's 64 registers. The three clocks are asynchronous to one another, so each tree is balanced on its own.

The tree is built after placement by ``flow/cts.tcl``, with the settings of ``flow/back_settings.tcl``. The figures below are those of the current layout at the slow corner (SS, 0.63 V, 100 C) unless a corner is named.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Register sinks
     - Tree buffers
     - Levels
     - Latency at SS
   * - ``clk``
     - 0.938 ns
     - 9,422
     - 664, plus 10 register-file leaf buffers
     - 5 to 6
     - 217 to 242 ps
   * - ``hclk``
     - 2.5 ns
     - 95
     - 14
     - 4
     - 120 to 122 ps
   * - ``tck``
     - 20 ns
     - 64
     - 9
     - 3 to 4
     - 107 to 111 ps

Construction
------------

The tree is built of LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``) under a ``BUFx16f`` root. A leaf buffer drives at most 20 register clock pins. Clock wires are estimated with the resistance and capacitance of M5, where they are mostly routed. The platform's default clock wire has 51 ohm/um, nearly three times that of M5, and overstates the insertion delay. Clock nets are routed on M4 to M7.

The tree builder trades skew for setup slack unless the skew is bounded, so the build is limited to 40 ps. The builder keeps about half of that in reserve for legalization and routing and balances the tree itself to about 20 ps.

The 46 clock gates of the RTL (``ICGx1_ASAP7_75t_R`` behind ``penpont_clock_gate``) stay in the tree. Each gate drives its own subtree, and the builder balances the gated branches against the free ones. The largest gated branch is the lockstep checker's input register (648 registers).

Register files
--------------

A register file presents 25 fF on each of its clock pins (``rclk`` and ``wclk``). Hung directly on a register leaf, those 50 fF would delay the leaf's registers by tens of picoseconds. The builder would also put the ten register files on a tree of their own, away from the registers that they exchange data with. Their clock pins are therefore taken off ``clk`` before the tree is built and given a leaf buffer each afterwards.

.. list-table::
   :header-rows: 1

   * - Item
     - Choice
   * - Cell
     - ``BUFx12f_ASAP7_75t_L``, one for each register file, driving both ``rclk`` and ``wclk``
   * - Place
     - just outside the 2.16 um keep-out at the pin edge, in the row of the clock pins
   * - Input
     - the nearest ``clk`` tree net that feeds register leaf buffers, one level above the registers
   * - Names
     - instance ``<wrapper>.clock_leaf``, net ``<wrapper>.leaf_clock`` (for example ``u_cmd_path.u_write_buffer.g_macro[0].u_mem.clock_leaf``)

The buffer hangs one level above the register leaves, so its own delay takes the place of a leaf buffer's and the register-file pins are clocked close to the registers' mean. Hung on a register leaf instead, the buffer added about 70 ps to the register-file clock, and hold repair needed about 800 more buffers. The leaf buffers are marked dont_touch, so that repair neither resizes nor removes them.

.. list-table:: Register-file clock pins in the routed layout, against the registers' mean arrival
   :header-rows: 1

   * - Corner
     - Arrival
     - Offset from the mean
     - Slew
   * - SS
     - 232 to 248 ps
     - +5 to +20 ps
     - 48 to 49 ps
   * - TT
     - 166 to 179 ps
     - +4 to +17 ps
     - 34 to 35 ps
   * - FF
     - 129 to 141 ps
     - +2 to +14 ps
     - 26 to 28 ps

The register files have a typical-corner Liberty view only, which the constraints derate by 10%. Their clock-to-output and setup and hold at SS and FF are therefore estimates.

After the tree
--------------

Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built. The stage therefore sources the functional SDC again with ``clock_tree_built`` set, after estimating the placed wires, so that every port delay refers to the register nearest the mean at every corner. Timing is then repaired with the slow and fast corners loaded together: slew and capacitance first, then setup at SS, then hold at both corners. Of the 2,704 hold buffers in the current layout, 1,194 lead to scan inputs and 1,265 to register data inputs, nearly all in the DFI input registers and the scheduler's write-data register. These take their ports' minimum input delay of 0 from the registers' mean clock arrival, so a register clocked later than the mean needs the difference in delay. A final detailed placement legalizes the new cells.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Corners
   * - Skew over the ``clk`` registers
     - 80 ps
     - SS, TT, FF
   * - Registers on port paths, from their clock's mean arrival
     - 5% of the period or 30 ps, whichever is larger (46.9 ps for ``clk``, 125 ps for ``hclk``, 1 ns for ``tck``)
     - SS, TT, FF
   * - Register clock-pin slew
     - 60 ps
     - TT

Register files and clock gates are not counted in the mean or the skew. They are listed beside the registers in the report.

Skew check
----------

``scripts/clock_arrivals.tcl`` times a database in the router, one session a corner with that corner's Liberty, and writes a table of the clock latency and slew at every register and register-file clock pin. A routed database is extracted with the platform's rules first, a placed one is estimated with the clock wires on M5. The latency of a pin is taken midway between its early and late arrival at the register's active edge, as the sign-off window counts it. A register is on a port path when a path from an input port ends at it or a path to an output port starts at it. ``scripts/check_skew.tcl`` holds the three tables to the targets above and writes the report, which lists each register file's pins and each port register's arrival against the mean.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Database
     - Report
   * - ``check-skew-cts``
     - ``build/cts/penpont_dmc.odb``, estimated wires
     - ``build/checks/cts_skew.txt``
   * - ``check-skew``
     - ``build/final/penpont_dmc.odb``, extracted wires
     - ``build/checks/final_skew.txt``

Both first run the check on the tables kept in ``tests/cases/``: ``skew_late_register.txt`` holds one register 90 ps late at SS, and ``skew_port_register.txt`` one port register 49.5 ps from the mean at FF. The check must fail on each for that reason.

.. list-table:: Skew of the current layout
   :header-rows: 1

   * - Stage
     - Corner
     - ``clk`` skew
     - Farthest of 1,137 port registers
     - ``clk`` slew
   * - after the tree
     - SS
     - 26.0 ps
     - 15.9 ps
     -
   * - after the tree
     - TT
     - 22.5 ps
     - 13.4 ps
     - 31.4 ps
   * - after the tree
     - FF
     - 20.5 ps
     - 11.5 ps
     -
   * - routed
     - SS
     - 25.3 ps
     - 14.9 ps
     -
   * - routed
     - TT
     - 19.7 ps
     - 12.1 ps
     - 31.2 ps
   * - routed
     - FF
     - 17.3 ps
     - 10.1 ps
     -

``hclk`` and ``tck`` stay under 4 ps of skew at every corner.

The sign-off command measures the same quantities its own way. On the routed layout above it read 24.6 ps of ``clk`` skew, 14.7 ps for the farthest port register and 30.1 ps of clock-pin slew.
