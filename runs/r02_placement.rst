r02: first placement
====================

The flow through placement (floorplan, power grid, scan swap, global placement, chain stitching, repair and detailed placement) ran on the depth-24 netlist and again on the depth-32 netlist. Both met the stage target of placed setup slack no worse than -47 ps (5% of the period), so the RTL needed no timing change at this stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 24
     - Depth 32
   * - Placed cells
     - 38,823
     - 40,947
   * - Cell area (um2)
     - 6,365
     - 6,705
   * - Worst setup slack (ps)
     - +53.9
     - +36.1
   * - TNS (ps)
     - 0
     - 0
   * - Worst hold slack at SS (ps)
     - +25.3
     - +27.0
   * - SLVT share
     - 3.4%
     - 3.1%
   * - Slew, capacitance, fanout violations
     - 0
     - 0

The core is 144.7 x 110.2 um at 54.0% utilization for depth 24 and is recomputed from the netlist for depth 32. The worst setup path at depth 32 starts at a return-buffer macro (240 ps clock-to-output at SS with the 10% derate for its typical-only view) and runs through the SEC-DED syndrome into the decode register's uncorrectable flag:

.. code-block:: text

   u_read_path.g_channel[0].u_return_buffer.g_macro[0].u_mem.u_macro/rdata_out[40]   239.8
   ... 13 cells of syndrome, match and flag logic ...
   u_read_path.u_dcs.decoded_uncorrectable[1]$_DFF_P_/D                              844.5
   data required time                                                                880.6
   slack (MET)                                                                        36.1

The placed netlist, with its 16 scan chains stitched, was proved equal to the RTL by the equivalence checker with ``scan_en`` held at 0. The early sign-off of constraints and taps on the placed DEF passed its sdc, constrained and exceptions checks.

Not checked at this stage: clock tree, routing, extracted parasitics and the fast corner.
