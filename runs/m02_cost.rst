m02 Release 1.4: the cost of a metal-only change
================================================

The respin's 70 ps setup goal rests on a per-path estimate: two spare gates 15 um from a control register cost about 60 ps at SS, and a reroute moves hold by up to about 7 ps (doc/plan.rst, Respin with spare cells). Release 1.4's change is that case on the checked clear and on read data bits 15 to 12, so it measures the estimate (finding M4). The figures are the router's timer on the respin's and the ECO's layouts, each with the open extractor's parasitics, which agree with the sign-off within 0.1 ps on the respin (runs/s03_correlation). Setup is at SS and hold at FF, in the func mode at 0.938 ns.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Spare gates on the path
     - Setup before (ps)
     - Setup after (ps)
     - Loss (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - ``log_code[2]`` (worst cleared field)
     - XOR2, OR5, AO32
     - +354.8
     - +232.5
     - 122.3
     - +50.9
     - +50.7
   * - ``log_valid``
     - XOR2, OR5, AO32
     - +367.1
     - +247.4
     - 119.7
     - +49.7
     - +49.7
   * - other eight cleared fields
     - XOR2, OR5, AO32
     - +360.5 to +384.4
     - +241.4 to +266.6
     - 117.6 to 119.1
     - +37.1 to +50.8
     - +36.3 to +50.8
   * - ``acknowledge_data[12]``
     - OA21
     - +267.4
     - +179.7
     - 87.7
     - +41.9
     - +42.1
   * - ``acknowledge_data[13]``
     - OA21
     - +253.2
     - +206.8
     - 46.4
     - +43.4
     - +43.2
   * - ``acknowledge_data[14]``
     - OR3 (NOR2 beside)
     - +250.0
     - +213.5
     - 36.5
     - +59.1
     - +59.1
   * - ``acknowledge_data[15]``
     - OR3 (NOR2 beside)
     - +247.3
     - +191.6
     - 55.7
     - +60.0
     - +60.0
   * - sequence registers (new)
     - OR5, XOR2, AND2
     - tied
     - +437.8 to +449.5
     - 
     - tied
     - +54.9 to +74.8
   * - other register-bank registers (worst)
     - none
     - +197.4
     - +182.9
     - 14.5
     - +28.2
     - +28.2
   * - whole layout (worst)
     - 
     - +105.7
     - +105.7
     - 0
     - +15.1
     - +15.1

Against the estimate
--------------------

One spare gate on a read-data bit cost 36.5 to 87.7 ps, and three in series on the checked clear cost 118 to 122 ps, against about 60 ps for two. The spare gates are x1 cells that cannot be sized, and each one adds a wire to a cluster and back: bit 12's OA21 sits 11 um from its net's centre, and its AND5 driver, also x1, now drives that wire. On the clear path the AO32 drives ten loads spread over the cleared fields. The estimate therefore held for a single gate near its driver and was low by about half for a chain of gates with a wide fan-out. Release 1.4 fits because both paths had more than 240 ps of slack in the respin. On a path near the 70 ps reserve the checked clear would not fit, and the record of a later change should start from these figures, not from 60 ps.

Hold moved by less than 1 ps on every changed endpoint, and the worst hold of the register bank and of the layout did not move, against the 7 ps planned. The 47 neighbours that the router rerouted, two clock leaves among them, left the worst setup and hold slack of the layout as they were.

What the change used
--------------------

27 spares of the 1,386: 8 XOR2, 4 AND2, 4 OR3, 2 OR5, 2 OA21, 2 NOR2, 1 AO32 and 4 scan flip-flops, from eight clusters round the register bank (runs/m00_cut). No buffer, delay cell, inverter, NAND2, AOI21, OAI21, OA211, OA22 or AO22 was taken. 1,359 spares stay free, among them 55 XOR2, 59 flip-flops and every buffer and delay cell of the pool. The clusters beside the register bank have no XOR2 left in 009, 010, 011, 015, 032, 033, 035 and 036, so a later compare in that unit would have to take XOR2 cells from farther away or build them from NAND2 and OA21 cells. 50 nets were routed by the stage and 97 changed their wires (runs/m01_metal).
