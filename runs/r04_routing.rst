r04: first clock tree and route
================================

The first pass through the clock tree, routing, the ECO stage, fill and GDS ran on the depth-32 placement. Three routes failed before one closed, all on the write-buffer macros' pins.

Failed routes
-------------

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_cmd_path.u_write_buffer.g_macro\[2\].u_mem.u_macro/rdata_out[0]
   (fakeregfile_128x64). 840 pins have none

The macro row sat at y = 52.92 um, which puts the macros' M4 pins between the M4 tracks (48 nm pitch from 12 nm), and the macros' x put their pin edges off the M5 tracks. The mirrored ``dfi1_*`` pins were also off the M5 tracks, which an earlier trial showed as about 800 markers. The row was moved to a 2.16 um (eight-row) grid, the west-facing macros to a site offset of 5 modulo 8 from the core edge, and the mirrored pins to the nearest M5 track.

The second route left 3 markers, metal spacing on M1, M2 and M3 between the backs of macros 1 and 2, which stood 0.01 um apart. A gap of 0.1 um was added to the step after a west-facing macro.

The third route left 466 markers (242 metal spacing, 99 end-of-line spacing, 62 end-of-line keep-out and others), all beside the east edge of macro 2. The gap had moved that east-facing macro to a site offset of 2 modulo 8, where its pins have no clean access. East-facing macros are now placed at offset 4, and the backs end 0.23 um apart.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Other
   * - placement
     - +37.9
     - +29.6
     -
     - 41,329 cells
   * - clock tree
     - +27.9
     - +20.7
     - +10.0
     - clk skew 20.9 ps at SS
   * - global route
     - +41.3
     - +19.3
     - +9.5
     - overflow 0
   * - detailed route, extracted
     - +47.1
     - +15.8
     - +9.2
     - 0 markers, 310,273 um of wire
   * - final
     - +47.1
     - +15.8
     - +9.2
     - 44,531 cells, 4.45% SLVT, 58.4% utilization with taps and macros

TNS is zero at every stage, and the ECO stage found nothing to repair. The project's skew check on the final database gives, for ``clk`` at SS, 9,902 registers between 203.7 and 224.7 ps (20.9 ps of skew against 80 ps), and the 1,137 registers on port paths at most 11.6 ps from the mean against a window of 46.9 ps. The whole back end, from floorplan to GDS, took 2 min 39 s on 4 threads.

The register files have a typical-only timing view, derated by 10%, so every path through them is an estimate.
