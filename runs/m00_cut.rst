m00 Release 1.4: the cut and its mapping onto the spare pool
============================================================

Release 1.4's change (``eco/1.4/01-errlog-sequence-rtl.patch``) was cut against release 1.3's routed netlist, as finding E3 asks, because repair had rewritten the register bank's logic after synthesis. The run is ``make metal-final`` on the working build of this machine, whose release 1.0.1, respin and DDR5-4800 layouts reproduced run r14's final DEF and netlist hashes (runs/e01_release_131) byte for byte. ``flow/metal.tcl`` finds each tap by query from the registers that the RTL names, maps the patch onto the pool and writes ``reach.txt`` and ``spares.txt`` into ``build/metal/final``.

Where the function changes
--------------------------

The ten fields that a clear resets (valid, code, channel and slot) share one hold net in the routed netlist. Each field's next-state gate is an AO32 that holds the register while that net is high, and the net is driven by an OA21 of the inverted ``ERRLOG`` address decode, the inverted write strobe and the AND of the core reset and the offered entry's valid. The net reaches these ten gates and nothing else, so it is the divergence point of the checked clear: its loads move to a new net, and the old one stays as an input of the new gate. ``ERRADDR`` holds on another net and is untouched.

Read data bits 12 and 13 enter the response register's next-state gate complemented, at A2 of an OAI22 that selects them while ``access`` is high. Bits 14 and 15 enter true, at A1 of an AO32. These four pins are the read taps, each with one load. The sequence registers are new, so their next state is cut at the spare flip-flops' data inputs.

Cut by cell type against the pool
---------------------------------

The pool within reach is counted for each gate as the spares of its type (free or taken by this patch) within the respin's planned 15 um of the centre of the cells on its nets:

.. list-table::
   :header-rows: 1

   * - Type
     - Gates needed
     - Spares in reach of each gate
     - Chosen spare from its nets' centre (um)
     - Free on the die before, after
   * - XOR2
     - 8
     - 3 to 4
     - 4.0 to 22.3
     - 63, 55
   * - AND2
     - 4
     - 4
     - 7.3 to 13.6
     - 63, 59
   * - OR3
     - 4
     - 3 to 5
     - 0.2 to 13.9
     - 63, 59
   * - OR5
     - 2
     - 3 to 5
     - 5.1 to 7.1
     - 63, 61
   * - OA21
     - 2
     - 3
     - 8.0 to 11.0
     - 63, 61
   * - NOR2
     - 2
     - 3 to 4
     - 5.2 to 11.9
     - 63, 61
   * - AO32
     - 1
     - 4
     - 9.3
     - 63, 62
   * - scan flip-flop
     - 4
     - nearest four to the cleared fields
     - 
     - 63, 59

The eight XOR2 are the one type that runs short: a cluster holds one, and four clusters lie within reach of the register bank's compare, so ``differ1`` took a spare 22.3 um from its nets' centre and ``differ0`` one at 16.2 um. Every other gate found a spare within 15 um. The change leaves no cell of the layout without a load, so no freed cell was needed and none is left dead.

The 27 spares came from eight clusters around the register bank:

.. code-block:: text

   009  or3 or5 xor2 and2 flop
   010  xor2 and2 oa21 nor2 flop
   011  xor2 or5 or3
   015  xor2
   032  or3 xor2 and2 ao32 oa21 nor2 flop
   033  xor2 or3
   035  xor2 and2 flop
   036  xor2

No cell was added, removed, moved, resized or swapped, and the sign-off's ``frozen`` check with ``base_layers`` passed on the result (runs/m01_metal).
