r01: first synthesis and the history depth
===========================================

The first synthesis of the complete RTL ran at the slow corner with LVT, RVT and SLVT cells, registers kept and flip-flops mapped to the kit's DFFHQN cells, which have scan twins. It gave 34,957 cells (34,935 logic cells), 9,545 registers and 5,381 um2 of cells beside 2,477 um2 of macros, with 1.9% SLVT. With ideal clocks and no wires the worst path missed by 10.9 ps.

``HISTORY_DEPTH`` is the only size parameter. Trial syntheses of the same RTL at the ends of the accepted range gave:

.. list-table::
   :header-rows: 1

   * - ``HISTORY_DEPTH``
     - Synthesized cells
     - Placed cells
   * - 16
     - 32,990
     -
   * - 24
     - 34,957
     - 38,823
   * - 32
     - 37,135
     - 40,947

Each entry costs about 260 cells, and placement adds about 10%. No accepted depth reaches the planned 50,000 placed cells, so the depth was set to 32, the nearest. The plan's estimate of 50,000 came from about 6,800 flip-flops at 0.12 um2 a cell; the design has 10,061 registers but far fewer combinational cells than estimated, because the wide data paths are mostly registers and multiplexers. Nothing was added to reach the planned size.

Depth 32 also helps a stream of writes alone. A write holds its entry for about WRLAT + ALERT_WIN + 6 cycles, so at depth 16 such a stream stalls once WRLAT + ALERT_WIN exceeds 58 cycles (seen in the command path's unit bench at WRLAT 20 and ALERT_WIN 40), while depth 32 keeps one line every four cycles up to 122.

The worst path of the first synthesis ran from ``sch_rd_ready`` (375 ps of input delay) to about 170 line-buffer data enables. Placement buffers that fanout, so it does not limit timing (r02).
