Floorplan
=========

Penpont-DMC is hardened flat in ASAP7 as a rectangle 1.3 times as wide as tall. The four write-buffer macros stand in one row above the middle of the die, and each channel's three return-buffer macros stand in its own south corner. The scheduler and AHB-Lite pins are on the north edge and the two DFI channels on the south edge, so read data flows north from the return buffers through the decode, compare and checker logic between them, and write data flows south from the write-buffer row to the encoders above each channel's pins. The flow scripts in ``flow/`` find every macro and pin by query and derive the outline from the synthesized netlist, so the figures below follow the netlist.

Outline
-------

The core holds the standard cells of the synthesized netlist after scan swap, and the macros, at 54% utilization. Tap cells and the buffers that placement adds are not counted. The die ratio is held at 1.3, with a margin of 2.16 um (8 rows, 40 sites) between core and die, so the die height h solves

.. code-block:: text

   (1.3 h - 2 m) (h - 2 m) = (cell area + macro area) / 0.54,   m = 2.16 um

The core height is then rounded to whole rows of 0.270 um, and the core width to the whole number of 0.054 um sites that gives the area. This keeps the utilization within 0.02 points of 54% and moves the die ratio by a few tenths of a percent at most.

.. list-table:: Outline of the current netlist (35,017 synthesized cells)
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after scan swap
     - 6,078.6 um2
   * - Macros (four 8.36 x 33.6 um, six 8.36 x 28.0 um)
     - 2,528.1 um2
   * - Core area at 54%
     - 15,938 um2
   * - Core
     - 144.666 x 110.160 um (2,679 sites, 408 rows)
   * - Die
     - 148.986 x 114.480 um
   * - Die ratio
     - 1.3014
   * - Utilization at the floorplan
     - 54.01%

Signal routing uses M1 to M7, with M2 to M7 for the router's signal wires and M4 to M7 for clocks. M8 and M9 carry only the power mesh.

Macros
------

Every macro of this kit has all its signal pins on the west edge of its own frame, on M4, so R0 faces the pins west and MY faces them east. Macros are placed on the row grid. Those that touch the core edge are flush with it, because a row strip narrower than a macro keep-out beside it would get no tap.

Write buffer
~~~~~~~~~~~~

Beat b of a line is written to macros 2(b mod 2) and 2(b mod 2) + 1, so macros 0 and 1 form one 128-bit half and macros 2 and 3 the other. Each half is a pair whose pins face each other across a shared channel, and the two pairs stand back to back in the middle. The row is centred on the core with its centre at 60% of the core height, which leaves a band of about 27 um to the north for the host interface, the command mirror, the history and the register bank.

The channel is 15.12 um wide. A keep-out of 2.16 um on each side leaves 10.8 um of rows (363 um2 beside the 33.6 um macros) for the two memory wrappers' multiplexers, the write-data register and the hold buffers that the macro inputs will need after the clock tree.

.. list-table:: Write-buffer row of the current netlist
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``g_macro[0]``
     - 42.660, 51.570
     - MY
     - east, into channel 0
   * - ``g_macro[1]``
     - 66.150, 51.570
     - R0
     - west, into channel 0
   * - ``g_macro[2]``
     - 74.520, 51.570
     - MY
     - east, into channel 1
   * - ``g_macro[3]``
     - 98.010, 51.570
     - R0
     - west, into channel 1

Return buffers
~~~~~~~~~~~~~~

Each channel's three macros stand on the south core edge, the outermost flush with its side of the core, and all face the die centre. A channel of 15.12 um follows each pin edge, so every macro has its own wrapper logic beside its pins. The channel of a return-buffer macro is found from the data flow. The script walks back from the macro's write-data pins through up to four cells and counts the ``dfi0_`` and ``dfi1_`` read-data ports it reaches. Each group is 57.48 um wide with its inner keep-out, which leaves 29.7 um between the groups for the decode, compare and checker logic. That logic also takes the full width between the groups' tops (30.16 um) and the write-buffer row (51.57 um).

.. list-table:: Return buffers of the current netlist
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
   * - channel 0, ``g_macro[0]`` to ``[2]``
     - 2.160, 25.650 and 49.140 at y = 2.160
     - MY
   * - channel 1, ``g_macro[0]`` to ``[2]``
     - 138.466, 114.966 and 91.476 at y = 2.160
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

The grid follows the stock ASAP7 grid up to M6 and adds M7 straps and an M8 and M9 mesh for the bumps. The block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Notes
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - vertical, offset 0.300, also over the macros
   * - M6
     - 0.288
     - 5.4
     - horizontal, offset 0.513
   * - M7
     - 0.544
     - 10.8
     - vertical, offset 2.0
   * - M8
     - 1.6
     - 10.0
     - horizontal, VDD and VSS 5 um apart
   * - M9
     - 1.6
     - 10.0
     - vertical, VDD and VSS 5 um apart

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7 with a cut pitch of 0.078 um, M7 to M8 with 0.078 um and M8 to M9 with 0.114 um. The default via arrays above M6 break the spacing rules of the deck, which is why these pitches are given. The macros' supply pins are horizontal M4 stripes, joined to every M5 strap that crosses the macro.

Bumps
~~~~~

VDD and VSS bumps alternate in both directions on a 50 um pitch. Each is a 20 um square landing, and only landings wholly inside the die are used. The lattice is aligned so that the decode, compare and checker logic lies midway between a VDD and a VSS bump. Its centre is taken as the middle of the area between the two return-buffer groups' inner keep-outs and between the core's south edge and the write-buffer row. The M8 and M9 straps are offset so that each landing covers two straps of its own net, a quarter pitch to either side of its centre.

.. list-table:: Bumps of the current netlist, from the die's lower left corner
   :header-rows: 1

   * - Net
     - Centre (um)
   * - VDD
     - 49.488, 26.865
   * - VSS
     - 99.488, 26.865
   * - VSS
     - 49.488, 76.865
   * - VDD
     - 99.488, 76.865

The hot spot is then at 74.49, 26.87 um, 25 um from each bump of the lower row. The power-grid stage writes ``build/pdn/power_sources.toml`` with a ``[power]`` table for the sign-off configuration to include. It gives five feed points along each M9 strap under every landing, spread over the landing's height.

Drop budget
~~~~~~~~~~~

The static drop limit is 3% at 1.25 times the power-virus power, which is 2.4% or 16.8 mV of 0.70 V at the virus power itself. The M8 and M9 straps start at the width that passed sign-off on other ASAP7 blocks, 1.6 um at a 10 um pitch. Their final width and pitch follow from the IR analysis at the virus load, along the longest run from a VDD bump to the hot spot (25 um along M9, then up to 50 um along M8 to the far corners).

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

.. list-table:: Chains of the current netlist
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 14
     - ``clk``
     - 628 or 629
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
   * - utilization 54% at the floorplan, taps left out
     - 0.5 points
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
