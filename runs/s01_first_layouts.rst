s01 First respin layouts
========================

The respin's first layouts use the release's flow with the repair aimed at 0.850 ns (``constraints/respin/repair.sdc``), hold repaired to 15 ps after the tree and at global route and to 13 ps on the routed layout, and the spare stage after the first global placement. Both trials carried the first spare mix of 17 gates a cluster (two each of inverters, buffers, delay cells, NAND2 and NOR2, one each of AOI21, OAI21, AOI22, OAI22, XOR2 and AO22, and a scan flip-flop) with a tie-low and a tie-high cell, chosen before run s00 had sized the pool.

Trial 1
-------

The spare stage picked its points on the first global placement, placed each cluster's cells there unfixed and legalized them with the logic. The flow read +21.8 ps of setup at SS against 0.850 ns and +15.9 ps of hold at FF, with 48,791 cells, 2.2% SLVT and 1,083 spare cells in 57 clusters. ``signoff run signoff/penpont_dmc_respin.toml --only timing`` with its own ``--out``:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 768 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   PASS  slack        63 of 63 items passed, 771 s
   PASS  corners      14 of 14 items passed, 771 s

Setup at SS was +114.4 ps in ``func`` and ``mbist`` (return-buffer register file ``g_channel[1].g_macro[1]`` to ``u_dcs.decoded_uncorrectable[6]``, an estimate through the typical-only view), and hold +38.3, +25.3 and +15.6 ps at SS, TT and FF. Both goals were met by this timing alone.

Two faults came out of it. Timing repair had moved the reset pin of the TAP's ``tdo`` flip-flop from the output of ``trst_n``'s port buffer onto the port's own net, so that the port met logic without a buffer. And the clusters had moved: the stage measured the farthest control register 10.4 um from a cluster point, but the spare check put it 14.95 um from a cluster's placed centre on the placed layout, because the legalizer moved both the clusters' cells and the registers after the points were picked.

Trial 2
-------

The spare stage now legalizes the first placement before it looks for registers, lays each cluster's cells on free sites around its point and fixes them before the rest is legalized (planned and placed centres within 0.5 um), and keeps a point only where a register lies within 10 um. The nets between the ports and their buffers (1,137) are kept from repair. The flow read +13.0 ps of setup at SS against 0.850 ns and +16.2 ps of hold at FF, with 1,197 spare cells in 63 clusters. The project's checks passed: skew, layout and SLVT share, floorplan, scan shift through 16 chains with all 63 spare flip-flops, TAP and BIST on the final netlist, the Liberty models within 0.5 ps of flat timing, and the spare check (farthest control register 13.6 um, ``u_history.write_tail[4]``). The project's equivalence check proved the placed netlist, spares included, equal to the patched RTL. A whole sign-off run passed ``lock``, ``rebuilt``, ``size``, ``design``, ``structure``, ``frozen``, ``grid``, ``lvs``, ``placement`` and ``equiv`` (compared with ``scan_en`` at 0, the chained spare flip-flops accepted) before it was stopped, when run s00 changed the pool.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - Setup at SS against 0.850 ns, flow
     - +21.8 ps
     - +13.0 ps
   * - Hold at FF, flow
     - +15.9 ps
     - +16.2 ps
   * - Setup at SS, sign-off at 0.938 ns
     - +114.4 ps
     - not reached
   * - Hold at FF, sign-off
     - +15.6 ps
     - not reached
   * - Spare cells, clusters
     - 1,083, 57
     - 1,197, 63
   * - Farthest control register from a cluster
     - 14.95 um (placed layout)
     - 13.6 um (final layout)
   * - Port met by logic without a buffer
     - ``trst_n``
     - none

Not checked: the trial 1 sign-off ran the timing group alone, and trial 2's sign-off stopped after ``equiv``, so neither was judged for power, drop, DRC or the clock audits.
