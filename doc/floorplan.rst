Floorplan
=========

Penpont-DMC is hardened flat in ASAP7 as a rectangle 1.3 times as wide as tall. The four write-buffer macros stand in one row above the middle of the die, and each channel's three return-buffer macros stand in its own south corner. The scheduler and AHB-Lite pins are on the north edge and the two DFI channels on the south edge, so read data flows north from the return buffers through the decode, compare and checker logic between them, and write data flows south from the write-buffer row to the encoders above each channel's pins. The flow scripts in ``flow/`` find every macro and pin by query.

Outline
-------

The outline was fixed at RTL freeze and is given to chip integration, so it is a pair of fixed numbers in ``flow/settings.tcl`` (``die_area`` and ``core_area``) and is not derived from the netlist again. A buffer added in closure or in an ECO therefore changes the utilization and never the outline. The die area limit is 17,800 um2.

The outline was sized for the frozen netlist: the standard cells after scan swap and the macros at 54% of the core, a die ratio of 1.3, and a margin of 2.16 um (8 rows, 40 sites) between core and die, so that the die height h solved

.. code-block:: text

   (1.3 h - 2 m) (h - 2 m) = (cell area + macro area) / 0.54,   m = 2.16 um

with the core rounded to whole rows of 0.270 um and whole sites of 0.054 um.

.. list-table:: Fixed outline, and the frozen netlist in it
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 151.848 x 116.910 um, 17,752.5 um2, ratio 1.2988
   * - Core
     - 2.160, 2.160 to 149.688, 114.750 um (2,732 sites, 417 rows)
   * - Standard cells after scan swap
     - 6,441.4 um2
   * - Macros (four 8.36 x 33.6 um, six 8.36 x 28.0 um)
     - 2,528.1 um2
   * - Utilization at the floorplan, taps left out
     - 54.00%

``make check-floorplan`` fails when the die differs from these numbers or exceeds 17,800 um2, or when the utilization at the floorplan lies more than one point from 54%. It also reports the utilization after placement and repair, and ``make check-floorplan-tree`` after the clock tree and its repair (55.7% and 57.5% for the layout of run r07).

Signal routing uses M1 to M7, with M2 to M7 for the router's signal wires and M4 to M7 for clocks. M8 and M9 carry only the power mesh.

Macros
------

Every macro of this kit has all its signal pins on the west edge of its own frame, on M4, so R0 faces the pins west and MY faces them east. Macros are placed on the row grid. Those that touch the core edge are flush with it, because a row strip narrower than a macro keep-out beside it would get no tap.

Write buffer
~~~~~~~~~~~~

Beat b of a line is written to macros 2(b mod 2) and 2(b mod 2) + 1, so macros 0 and 1 form one 128-bit half and macros 2 and 3 the other. Each half is a pair whose pins face each other across a shared channel, and the two pairs stand back to back in the middle. The row is centred on the core with its centre at 60% of the core height, which leaves a band of about 27 um to the north for the host interface, the command mirror, the history and the register bank.

The channel is 15.12 um wide. A keep-out of 2.16 um on each side leaves 10.8 um of rows (363 um2 beside the 33.6 um macros) for the two memory wrappers' multiplexers, the write-data register and the hold buffers that the macro inputs will need after the clock tree.

.. list-table:: Write-buffer row
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``g_macro[0]``
     - 44.280, 51.840
     - MY
     - east, into channel 0
   * - ``g_macro[1]``
     - 68.094, 51.840
     - R0
     - west, into channel 0
   * - ``g_macro[2]``
     - 76.680, 51.840
     - MY
     - east, into channel 1
   * - ``g_macro[3]``
     - 100.494, 51.840
     - R0
     - west, into channel 1

Return buffers
~~~~~~~~~~~~~~

Each channel's three macros stand on the south core edge, the outermost flush with its side of the core, and all face the die centre. A channel of 15.12 um follows each pin edge, so every macro has its own wrapper logic beside its pins. The channel of a return-buffer macro is found from the data flow. The script walks back from the macro's write-data pins through up to four cells and counts the ``dfi0_`` and ``dfi1_`` read-data ports it reaches. Each group is 57.48 um wide with its inner keep-out, which leaves 32.5 um between the groups for the decode, compare and checker logic. That logic also takes the full width between the groups' tops (30.16 um) and the write-buffer row (51.84 um).

.. list-table:: Return buffers
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
   * - channel 0, ``g_macro[0]`` to ``[2]``
     - 2.160, 25.650 and 49.140 at y = 2.160
     - MY
   * - channel 1, ``g_macro[0]`` to ``[2]``
     - 141.328, 117.828 and 94.338 at y = 2.160
     - R0

Keep-outs
~~~~~~~~~

Each macro has a placement blockage of 2.16 um along its pin edge, owned by the macro, and a halo of 2.16 um on its east and west edges and 0.54 um on its north and south edges. The rows are cut by the same halo, so no tap or end cap lands under the blockage. The 2.16 um strip holds 45 M5 tracks for the vias that lift the pins, whose pitch along the edge is 0.144 um.

Logic placement
~~~~~~~~~~~~~~~

Synthesis flattens the design and names only its registers, so region fences would hold registers but not their logic. The units are therefore placed by connectivity to the fixed macros and pins, with timing-driven placement. With the current netlist the decode, compare and select registers and the checker's land above the gap between the return-buffer groups (centres near 91, 37 um), the history, command mirror and retry controller in the north band, and the encoders and DFI registers in the south band.

Pins
----

Pins are placed by pattern and side. North and south pins are on M5, west pins on M4. The DFI channel 1 pins are the mirror images of channel 0's about the vertical centre line, on the same layer. The scan ports drive nothing until the chains are stitched, so the west edge is laid out by the script, evenly spaced from the north in the order TAP, ``scan_en``, ``scan_in``, ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
   * - north
     - west of 60% of the die width
     - ``sch_*``
   * - north
     - east of 60% of the die width
     - ``ahb_*``, ``hclk``, ``hresetn``, ``err_*``
   * - south
     - west half, less 4.32 um at the centre
     - ``dfi0_*``
   * - south
     - 4.32 um either side of the centre
     - ``clk``, ``rst_n``
   * - south
     - east half, mirror of channel 0
     - ``dfi1_*``
   * - west
     - whole edge
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Power grid
----------

The grid follows the stock ASAP7 rails and adds straps on every layer from M5 to M9. M8 and M9 carry only the supply mesh, and the block's supply pins are its M9 straps. The register files draw most of the power at the virus load, so each macro also gets its own grid over its body.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch for each net (um)
     - Notes
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 2.7
     - vertical, VDD and VSS 0.192 um apart
   * - M5 over the hot spot
     - 0.12
     - 2.7
     - a second set midway between the core straps, over a band 24 um wide centred on the hot spot
   * - M6
     - 0.288
     - 5.4
     - horizontal, cut over the macros
   * - M7
     - 0.544
     - 3.24
     - vertical, VDD and VSS 1.62 um apart, 1.076 um gaps
   * - M8
     - 2.0
     - 6.0
     - horizontal, 1.0 um gaps
   * - M9
     - 2.0
     - 6.0
     - vertical, 1.0 um gaps, a VDD strap centred on the first VDD bump
   * - M5 over a macro
     - 0.12
     - 0.96
     - from 0.36 um inside the macro edge, one strap across every M4 supply stripe
   * - M6 over a macro
     - 0.288
     - 1.536
     - the M4 stripe pitch of the macro

Vias join every pair of straps that cross. M6 to M7 and M7 to M8 use a cut pitch of 0.078 um and M8 to M9 uses 0.114 um, in the macro grids too, because the default via arrays break the spacing rules of the deck. The macro grid has the 0.54 um halo on the east and west edges only. On the north and south edges the core straps run up to the macro, so the rails just below the write-buffer row keep their vias.

M7 is also a signal layer. Its straps alternate VDD and VSS every 1.62 um and take a third of it, and the gaps of 1.076 um each hold several routing tracks. The router puts 11,400 um of signal wire there, 3.6% of the total.

Bumps
~~~~~

VDD and VSS bumps alternate in both directions on a 50 um pitch. Each is a 20 um square landing, and only landings wholly inside the die are used. The lattice has a column through the hot spot, which is taken as the middle of the band that holds the decode, compare and checker logic: between the two return-buffer groups' inner keep-outs, and between the tops of those groups and the write-buffer row. The lowest row is as close to the south edge as the landings allow, because six of the ten register files stand there. The hot spot then lies between the VSS bump below it and the VDD bump above it, and the power-grid stage stops if it does not. The die (151.85 x 116.91 um) holds three columns and two rows.

.. list-table:: Bumps of the current netlist, from the die's lower left corner
   :header-rows: 1

   * - Net
     - Centres (um)
   * - VDD
     - (25.92, 10.00), (125.92, 10.00), (75.92, 60.00)
   * - VSS
     - (75.92, 10.00), (25.92, 60.00), (125.92, 60.00)

The hot spot is at 75.92, 41.00 um. The power-grid stage writes ``build/pdn/power_sources.toml`` with a ``[power]`` table for the sign-off configuration to include, and ``signoff/power_sources.toml`` is its committed copy. Each landing feeds the M9 straps of its own net whose centre lies under it (three or four straps). Every such strap gets a feed point for each 2 um of landing height that lies on the strap, so the feed covers the landing as the bump does.

Drop budget
~~~~~~~~~~~

The static drop limit is 3% at 1.25 times the power-virus power, which is 2.4% or 16.8 mV of 0.70 V at the virus power itself. The virus power was 76.1 mW at TT with the register files at their own Liberty power in the router's analysis that sized the grid (75.9 mW in the sign-off's, :doc:`ir_drop`), so each rail carries 109 mA, or 36.2 mA for each of its three bumps. The grid is sized for 80% of the limit, 13.4 mV, in the router's drop analysis. The other 20% covers the difference between that analysis and the sign-off's (0.6 mV on the layout of run r06) and the register files' power, which is an estimate.

The upper mesh spreads the current of a bump over the die. In a sheet of resistance R, the drop from a feed of radius r0 out to a distance r1 is about

.. code-block:: text

   V = I R / (2 pi) ln(r1 / r0)

With I = 36.2 mA, r0 = 11.3 um (the radius of a circle of the landing's area) and r1 = 55 um (from the bumps of one net to the outer return-buffer macros), V = 9.1 mV for each ohm per square. A set of straps of width w and pitch p for each net, on a metal of 0.401 ohm per square (M7, M8 and M9), conducts like a sheet of 0.401 p / w along the straps.

M8 and M9 are limited to 2.0 um straps, and straps 1 um wide or more must be 1.0 um apart. The densest mesh is therefore 2.0 um straps at 6.0 um for each net, which gives 1.20 ohm per square in each direction, or 11.0 mV. The layers below M7 and the vias added about 4 mV at 110 mW in the router's analysis, 2.8 mV at this load, so M8 and M9 alone would give about 13.8 mV and miss the 13.4 mV aim. M7 makes up the difference along M9. The sheet estimate asks for little of it, but the worst point lies at a macro corner, where the M7 straps also carry the current down to the macro grids, so the M7 pitch was set by the router's analysis of routed layouts (runs/r08):

.. list-table:: Drop at 76 mW in the router's analysis, M5 at 2.7 um
   :header-rows: 1

   * - M7 straps of 0.544 um, pitch for each net
     - Share of M7
     - VDD
     - VSS
     - M7 signal wire
   * - 1.62 um (run r06)
     - 67%
     - 6.95 mV
     - 9.61 mV
     - 5,107 um
   * - 3.24 um
     - 34%
     - 7.34 mV
     - 11.91 mV
     - 9,743 um
   * - 5.4 um
     - 20%
     - 7.89 mV
     - 14.12 mV
     - 12,610 um

A pitch of 3.24 um is the sparsest of these within 13.4 mV, and it frees a third of M7 for signals.

The core M5 straps stay at 2.7 um rather than the stock 5.4 um. At 5.4 um, with M7 at 3.24 um, VDD rose from 7.3 to 10.9 mV and VSS from 11.9 to 13.5 mV, and the worst points moved to standard cells: the macro clock leaf buffers stand just outside the keep-out at each macro's pin edge, where the macro grid's halo holds the core straps back, and their rails ran up to 4.6 um to the next via. The M5 straps take 9% of M5. Over the hot spot a second set of M5 straps halves the pitch (:doc:`ir_drop`).

Clock plan
----------

``clk`` enters at the south edge centre, between the two channels, and its tree root stands there. The trunk runs north through the space between the return-buffer groups, which is also where the densest leaves are. Each macro's two clock pins get their own leaf buffer just outside the keep-out at the pin edge, and that buffer is a sink of the register tree, so that the macros' clock load does not unbalance a register leaf. Skew over the core-clock registers is held to 80 ps, and the registers on port paths to within the sign-off window about the mean arrival (5% of the period or 30 ps). With the current netlist the encoders' DFI output registers sit about 20 um from the root, the DFI input registers about 45 um from it beside their return buffers, and the scheduler registers about 100 um away in the north band.

``hclk`` enters on the north edge, east, beside the AHB-Lite pins and its register bank. ``tck`` enters on the west edge beside the TAP pins. Both are asynchronous to ``clk`` and are balanced on their own.

Scan
----

After the floorplan every plain flip-flop (``DFFHQNx1`` to ``x3``) whose clock traces back to ``clk`` or ``hclk`` is replaced by the scan flip-flop of the same drive and threshold (``SDFHx1`` to ``x3``), with its scan enable on ``scan_en``. The scan flip-flop has two more pins than the plain one, so the swap makes a new instance under the same name. The TAP's asynchronous-reset flip-flops have no scan twin, and the TAP's other flip-flops are on ``tck``, which has no chain. Both stay out of scan.

After a first global placement the scan flip-flops are stitched by location into 16 chains: 15 on ``clk`` and one on ``hclk``, so no chain crosses a clock and no lockup latch is needed. Each clock's flip-flops are read in a serpentine of 5.4 um bands, west to east and back, and the sequence is cut into chains of equal length. A synchronizer's first stage is always followed by its own second stage, so the chain adds no second load to the metastable net and never ends on it. ``scan_in[i]`` drives the first flip-flop of chain i, and the last one drives ``scan_out[i]`` in place of the RTL's tie. ``scan_en`` gets its own buffer tree from the repair of the placement.

ASAP7 scan flip-flops have only QN, so every stage inverts, and repair may also put inverters into a chain. The place stage therefore reads the chains back from the final netlist and writes ``build/place/scan_chains.txt`` for the scan shift simulation.

.. list-table:: Columns of the chain table
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - 0 to 15
   * - ``position``
     - 0 at ``scan_in``, the last row of a chain is its ``scan_out`` port
   * - ``flop``
     - instance name as in the netlist, without escapes
   * - ``clock``
     - ``clk`` or ``hclk``
   * - ``inverted``
     - 1 where the flip-flop (or port) takes the complement of the bit held before it, or of ``scan_in`` at position 0

.. list-table:: Chains of the layout of run r07
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 14
     - ``clk``
     - 660 or 661
   * - 15
     - ``hclk``
     - 95

Placement
---------

The place stage reads the func mode's SDC, places, stitches the chains, buffers the ports, places again with timing, repairs slew, capacitance and fanout, repairs setup with estimated parasitics, and legalizes. Timing is reported at the slow corner with ideal clocks, the SDC's derates and uncertainty. The target is a worst setup slack of -47 ps (5% of the period) or better.

The stage fails when any of these is found:

* a warning or error while the SDC is read, such as a name that matches nothing
* an unconstrained endpoint
* a ``check_placement`` fault
* a macro off the row grid or the manufacturing grid, outside the core, not fixed, overlapping another macro, or in an orientation other than R0 or MY
* a supply pin not on its net, a supply net that fails the grid check, or a macro with no via from its supply pins to the grid
* SLVT cells above 25% of the placed cells

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the flow's settings, the floorplan DEF, the placed DEF and the chain table to the targets below. ``make check-floorplan`` runs it, after running it on the kept bad inputs in ``tests/cases/``, where it must fail for the named reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Tolerance
   * - die and core as in the settings, die 151.848 x 116.910 um, at most 17,800 um2
     - none
   * - utilization 54% at the floorplan, taps left out
     - 1 point
   * - die ratio 1.3
     - 0.01
   * - keep-out blockage along every macro's pin edge, halo on its east and west edges
     - none
   * - pin sides as in the pin table, ``sch_*`` west of every AHB and error pin, which lie in the east half
     - pins within 1 um of their edge
   * - ``dfi1_*`` the mirror of ``dfi0_*``, ``clk`` and ``rst_n`` between the channels at the centre
     - 0.05 um, 5% of the die width
   * - write-buffer pairs facing across their channels, back to back, centred, above the core's middle
     - 0.1 um gap, 5% of the die width
   * - return-buffer groups on the south edge, outermost flush, facing the centre
     - none
   * - signal wires and pins on M1 to M7, M8 and M9 on VDD and VSS only, both nets on both layers
     - none
   * - 16 chains, 0 to 14 on ``clk`` and 15 on ``hclk``, traced in the DEF from ``scan_in`` to ``scan_out`` with the listed polarity
     - chain lengths of one clock within 2
   * - no chain ends on a synchronizer's first stage, which is followed by its own second stage
     - none

DDR5-4800 grade
---------------

The grade (release 1.2) keeps this floorplan: the die, core, macro places, keep-outs, grid, bumps and scan plan are the release's, and ``flow/ddr5_4800.tcl`` changes only the constraints that the stages read. Its pins are not placed again but copied, with their layer, shape and status, from the release's final DEF (``FLOW_PINS_DEF``), so no difference in the grade's netlist can move one, and the floorplan stage stops if a pin of either is missing in the other. Synthesized for 0.833 ns, the grade's standard cells after the scan swap are 6,459 um2 against the release's 6,441 um2 (0.3% more), and the floorplan check reads 54.11% utilization against 54.00%.

.. list-table:: Utilization of the core, with taps and macros, by stage
   :header-rows: 1

   * - Stage
     - Release 1.0.1
     - DDR5-4800 grade (run g02)
   * - floorplan, after the scan swap
     - 54.00%
     - 54.11%
   * - placement and its repair
     - 55.70%
     - 55.86%
   * - clock tree and its repair
     - 57.53%
     - 57.62%
   * - final, after routing, the ECO stage and fill
     - 58.53%
     - 58.55%

Respin with spare cells
-----------------------

The respin (release 1.3) keeps this floorplan: the die, core, macro places, keep-outs, grid, bumps and scan plan are the release's, and its pins are copied from release 1.0.1's final DEF as the grade's are. What it adds is a pool of spare cells for a later metal-only change, placed by ``flow/spares.tcl`` inside the placement stage, after the first global placement and before the chains are stitched and the clock tree is built. Synthesized for 0.850 ns, its standard cells after the scan swap give 54.10% at the floorplan, within the release check's one point of 54%. The spares and the repairs for the shorter period add their area after placement.

.. list-table:: Utilization of the core, with taps and macros, by stage
   :header-rows: 1

   * - Stage
     - Release 1.0.1
     - DDR5-4800 grade (run g02)
     - Respin (run s02)
   * - floorplan, after the scan swap
     - 54.00%
     - 54.11%
     - 54.10%
   * - placement and its repair, spares included
     - 55.70%
     - 55.86%
     - 56.79%
   * - clock tree and its repair
     - 57.53%
     - 57.62%
     - 59.27%
   * - final, after routing, the ECO stage and fill
     - 58.53%
     - 58.55%
     - 60.87%

Spare clusters
~~~~~~~~~~~~~~

The pool is 63 clusters of 22 cells, 1,386 cells or 2.80% of the 49,473 placed cells (doc/plan.rst, Respin with spare cells, derives the mix). The clusters lie on a 16 um grid over the extent of each control unit's registers, wherever a register lies within 10 um of a grid point (8 um from release 1.6), and at single registers that the grid leaves farther away. The control units span the core, so the coarse 40 um grid over the rest added none. Each cluster is about 4 um wide and four rows high.

.. list-table:: The pool by type
   :header-rows: 1

   * - Type
     - Cell
     - In a cluster
     - In the pool
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 126
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 63
   * - delay cell
     - ``HB1xp67_ASAP7_75t_R``
     - 2
     - 126
   * - NAND2, NOR2, AND2, OR3, OR5
     - LVT, x1 or x2
     - 1 each
     - 63 each
   * - AOI21, OAI21, OA21, OA22, AO32
     - LVT, x1 or x2
     - 1 each
     - 63 each
   * - OA211
     - ``OA211x2_ASAP7_75t_L``
     - 2
     - 126
   * - XOR2, AO22 as a multiplexer
     - LVT, x1
     - 1 each
     - 63 each
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 63
   * - tie-low, tie-high
     - RVT
     - 1 each
     - 63 each

.. list-table:: The pool by region: clusters within 15 um of at least one register of each control unit, on the final layout of run s02
   :header-rows: 1

   * - Control unit
     - Registers
     - Clusters in reach
     - Spare cells in reach
     - Farthest register from a cluster
   * - retry and fence (``u_cmd_path.u_retry``)
     - 253
     - 39
     - 858
     - 10.2 um
   * - command history (``u_cmd_path.u_history``)
     - 1,955
     - 37
     - 814
     - 14.0 um
   * - host command (``u_cmd_path.u_host_cmd``)
     - 249
     - 27
     - 594
     - 8.4 um
   * - register bank (``u_regbank``)
     - 439
     - 24
     - 528
     - 8.4 um
   * - lockstep first cause and error outputs (``u_read_path.u_lockstep``)
     - 1,358
     - 25
     - 550
     - 12.2 um

Every cluster holds the same mix, so the cells of each type in a region are its clusters times the column "In a cluster" above: the retry controller, for example, has 78 OA211, 39 AO32, 78 delay cells and 39 spare flip-flops within reach. ``make respin-check-spares`` prints the pool by cluster and type, the clusters in reach of each unit and the farthest register, and fails where a spare's input is not tied, its output is connected, or a control register lies farther than 15 um from every cluster. It is first run on the final DEF with one cluster taken out (``tests/cases/spares_cluster_removed.py``), one that alone reaches some registers, where it must fail. On release 1.6's layout that is cluster 036, which leaves six lockstep registers out of reach.

Release 1.6's respin plans the clusters with a reach of 8 um in place of 10 (doc/plan.rst, Release 1.6). Its pool is 81 clusters of the same mix, 1,782 cells or 3.58% of the 49,764 placed cells, 45 on the control grid, 35 at single registers and one on the coarse grid. On its final layout (run r19) the spare check reads:

.. list-table:: Release 1.6's pool by region, clusters within 15 um of at least one register of each control unit
   :header-rows: 1

   * - Control unit
     - Registers
     - Clusters in reach
     - Spare cells in reach
     - Farthest register from a cluster
   * - retry and fence (``u_cmd_path.u_retry``)
     - 253
     - 47
     - 1,034
     - 10.0 um
   * - command history (``u_cmd_path.u_history``)
     - 1,955
     - 45
     - 990
     - 8.0 um
   * - host command (``u_cmd_path.u_host_cmd``)
     - 273
     - 30
     - 660
     - 7.6 um
   * - register bank (``u_regbank``)
     - 443
     - 18
     - 396
     - 9.6 um
   * - lockstep first cause and error outputs (``u_read_path.u_lockstep``)
     - 1,358
     - 37
     - 814
     - 11.9 um

Using a spare
~~~~~~~~~~~~~

Spares are named ``spare_NNN_KIND_N`` after their cluster, for example ``spare_012_oa211_1``, and each cluster has a tie-low cell ``spare_NNN_tielo`` on the net ``spare_NNN_low`` and a tie-high cell ``spare_NNN_tiehi`` whose output is open. A metal-only change finds the clusters nearest the registers that it touches in the spare check's report or by a query of ``spare_*`` cells, takes the inputs that it needs off the tie-low net, and joins them and the output to its logic with new wires and vias on the routing layers. Inputs that the function does not use stay tied, and a constant 1 comes from the cluster's tie-high cell. A spare flip-flop keeps its clock from the tree and its place in the scan chain, and only its data input moves from the tie net to the new logic. Gates that a change leaves without a load can be taken up the same way, with their inputs moved to the nearest cluster's tie net, which the pool's size assumes for a change of ECO 1's size. The buffers and delay cells of the nearest clusters mend the hold misses that the change's rerouting leaves. Spares are fixed in place, and the router is kept from sizing the gates, so a later run of the respin's flow leaves them where this table puts them.
