Clock tree
==========

Penpont-DMC has three clock trees, one for each clock port. The core clock ``clk`` enters at the south edge centre and clocks about 9,900 registers, 46 clock gates and the ten register files. The fabric clock ``hclk`` enters on the north edge and clocks the AHB-Lite slave's 95 registers. The TAP clock ``tck`` enters on the west edge and clocks the TAP's 64 registers. The three clocks are asynchronous to one another, so each tree is balanced on its own.

The tree is built after placement by ``flow/cts.tcl``, with the settings of ``flow/back_settings.tcl``. The figures below are those of the release layout (run r09) at the slow corner (SS, 0.63 V, 100 C) unless a corner is named.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Register sinks
     - Latency at SS
   * - ``clk``
     - 0.938 ns
     - 9,902
     - 221 to 249 ps
   * - ``hclk``
     - 2.5 ns
     - 95
     - 130 to 131 ps
   * - ``tck``
     - 20 ns
     - 64
     - 99 to 103 ps

The three trees hold 881 buffers, nearly all on ``clk``, and the ten register-file leaf buffers come on top.

Construction
------------

The tree is built of LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``) under a ``BUFx16f`` root. A leaf buffer drives at most 20 register clock pins, and the registers of one leaf lie within 20 um of each other. The span limit spreads the leaf buffers where the registers are densest, between the return-buffer groups, so that their power does not add to the drop of the decode, compare and checker logic there (:doc:`ir_drop`). Clock wires are estimated with the resistance and capacitance of M5, where they are mostly routed. The platform's default clock wire has 51 ohm/um, nearly three times that of M5, and overstates the insertion delay. Clock nets are routed on M4 to M7.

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
     - 238 to 250 ps
     - +3 to +15 ps
     - 48 to 49 ps
   * - TT
     - 171 to 180 ps
     - +2 to +11 ps
     - 34 to 35 ps
   * - FF
     - 134 to 142 ps
     - +1 to +9 ps
     - 26 to 28 ps

The register files have a typical-corner Liberty view only, which the constraints derate by 10%. Their clock-to-output and setup and hold at SS and FF are therefore estimates.

After the tree
--------------

Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built. The stage therefore sources the functional SDC again with ``clock_tree_built`` set, after estimating the placed wires, so that every port delay refers to the register nearest the mean at every corner. Timing is then repaired with the slow and fast corners loaded together: slew and capacitance first, then setup at SS, then hold at both corners. The release layout has 2,645 hold buffers, nearly all on scan inputs and on the data inputs of the DFI input registers and the scheduler's write-data register. These take their ports' minimum input delay of 0 from the registers' mean clock arrival, so a register clocked later than the mean needs the difference in delay. A final detailed placement legalizes the new cells.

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

.. list-table:: Skew of the release layout
   :header-rows: 1

   * - Stage
     - Corner
     - ``clk`` skew
     - Farthest of 1,137 port registers
     - ``clk`` slew
   * - after the tree
     - SS
     - 25.3 ps
     - 10.8 ps
     -
   * - after the tree
     - TT
     - 22.3 ps
     - 8.4 ps
     - 30.8 ps
   * - after the tree
     - FF
     - 20.6 ps
     - 7.2 ps
     -
   * - routed
     - SS
     - 28.1 ps
     - 14.2 ps
     -
   * - routed
     - TT
     - 24.3 ps
     - 11.0 ps
     - 31.8 ps
   * - routed
     - FF
     - 22.2 ps
     - 9.5 ps
     -

``hclk`` and ``tck`` stay under 5 ps of skew at every corner.

The sign-off command measures the same quantities its own way. On the release layout it read 27.6 ps of ``clk`` skew, 14.3 ps for the farthest port register and 30.4 ps of clock-pin slew (run r09).

DDR5-4800 grade
---------------

The grade's tree is built by the same stage script and settings as the release's. Both directions of the history and retry loop meet after routing with room (runs/g01), so the tree is balanced and takes no useful skew. On the grade's final layout (run g02) the project's script reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` skew
     - Farthest port register from the mean
     - Window (5% of 0.833 ns)
   * - SS
     - 23.0 ps
     - 11.9 ps
     - 41.7 ps
   * - TT
     - 19.9 ps
     - 10.9 ps
     - 41.7 ps
   * - FF
     - 18.6 ps
     - 9.9 ps
     - 41.7 ps

``hclk`` and ``tck`` stay under 5 ps of skew at every corner.

Respin
------

The respin's tree is built by the same stage script and settings as the release's. Its 63 spare flip-flops are connected to ``clk`` before the tree is built and are not kept from sizing, as the spare gates are, so the builder takes them as sinks like any other register. The project's script counts 9,968 registers on ``clk``. The flow repairs for 0.850 ns, and every path meets with room at 0.938 ns (runs/s02), so the tree is balanced and takes no useful skew. Its routed layout is extracted by the open extractor, as the sign-off's is, for this check too. On the respin's final layout (run s02) the project's script reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` skew
     - Farthest port register from the mean
     - Window (5% of 0.938 ns)
   * - SS
     - 29.6 ps
     - 18.4 ps
     - 46.9 ps
   * - TT
     - 22.9 ps
     - 12.6 ps
     - 46.9 ps
   * - FF
     - 19.8 ps
     - 10.0 ps
     - 46.9 ps

The sign-off reads 29.7 ps of skew and 18.4 ps for the port registers. ``hclk`` and ``tck`` stay under 5 ps of skew at every corner.
