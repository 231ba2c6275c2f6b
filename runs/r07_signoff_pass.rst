r07: whole sign-off, SIGNOFF PASS
=================================

``make signoff RECORD=--record`` ran on the layout that ``make gds`` built from the committed files of commit bb20476 (the grid of r06), then the project's own checks and the whole sign-off in every mode at SS, TT and FF. The sign-off took 31 minutes on 8 cores.

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks, drc, lvs, routing, power, gatesim, equiv, rtl, crossings, structure, coverage, mutants, ...
   SIGNOFF PASS penpont_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of func, shift and mbist at SS, TT and FF
     - +23.0 ps
   * - Hold slack, worst
     - +8.2 ps
   * - Core-clock skew
     - 26.4 ps
   * - Port registers from the mean arrival
     - 16.8 ps
   * - Clock-pin slew at TT
     - 30.2 ps
   * - Static drop at the virus load, TT
     - VDD 1.14%, VSS 2.07% (14.5 mV)
   * - Power at the virus load
     - 110.1 mW (register files 92.7 mW)
   * - Placed cells, cell area
     - 44,699, 7,099 um2
   * - Utilization with taps and macros
     - 58.5%
   * - Router violations, DRC markers beyond the stock ones
     - 0, 0
   * - Coverage, lines and branches
     - 98.4%, 95.5%
   * - Mutants caught
     - 27 of 30, 17 of 20

The project's checks on the same layout passed: skew (26.8 ps over 9,902 core-clock registers at SS, port registers at most 17.0 ps from their mean), layout targets (SLVT 3.1%), the scan shift through all 16 chains, the four-state reset check and the depth-16 virus (4.0 cycles a line). The figures are recorded in runs/signoff.csv.

Estimates and what was not checked: every path through a register file and the register files' power rest on the kit's typical-only views. The register-file power counts the specification's 3 and 4 mW a macro on top of their Liberty clock-pin energy. This run started from the placement of the working build rather than from a fresh clone; the whole run from a fresh clone is r05's (commit 7290e02, SIGNOFF OPEN on ir alone), and the flow from that placement on is the same committed scripts.
