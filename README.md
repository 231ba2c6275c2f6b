# Penpont-DMC

Penpont-DMC is the lockstep dual-channel DDR5 data path of an automotive central-compute SoC. It takes one command stream and 64-byte lines from the DDR5 scheduler, mirrors every command onto two DFI 5.0 subchannels (40 bits, DDR5-4266, 1:2 ratio) in the same cycle, holds each write until both channels have retired it, and decodes, compares and selects every read beat in one cycle. A second copy of the decode, compare and select logic runs two cycles behind and reports any disagreement to the safety manager. Alerts are replayed, disagreeing reads re-issued, and a failing channel fenced so the block runs degraded on the other. The block is hardened flat in the ASAP7 PDK at 1.066 GHz with ten register-file macros.

![Layout](doc/layout.png)

The picture shows the routed layout of run r07 (commit bb20476) with its standard cells coloured by unit, and without fill or wiring. The write buffer's four macros stand in two back-to-back pairs in the upper middle, and each channel's three return-buffer macros in its south corner. The decode, compare and checker logic fills the band between them, the command history and the retry controller take the north-east, and the write encoders sit between the two DFI channels above the clock pin. `make readme-picture` redraws it from `build/final/penpont_dmc.def`.

## Status

The design is **signed off**: the whole sign-off run r07 on the layout of commit bb20476 ended `SIGNOFF PASS penpont_dmc: 29 passed`, in the func, shift and mbist modes at SS, TT and FF, and the project's own checks passed on the same layout. RTL freeze was declared at commit 99d1119. The figures below come from r07 unless a row says otherwise, and the register files' timing and power rest on the kit's typical-only views, so figures through them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, every mode | 0.938 ns | +23.0 ps worst setup slack (func, shift, mbist at SS, TT, FF) | sign-off, r07 |
| Hold at SS and FF | 0 ps | +8.2 ps worst | sign-off, r07 |
| Sustained rate, any mix | 4 cycles a line | 4.0 (`+test=virus`), and 4.0 at `HISTORY_DEPTH` 16 | sign-off bench, `make bench-depth16` |
| Read return after the later channel's last beat | 8 cycles | 7 at every skew 0 to 8 | bench assertion, `+test=skew` |
| Compare and select | one cycle | one cycle | bench assertion |
| Core-clock skew | 80 ps | 26.4 ps (26.8 ps at SS by the project's script) | sign-off, `make check-skew`, r07 |
| Port registers about their mean arrival | 30 ps | 16.8 ps | sign-off, r07 |
| Static IR drop at the virus load (110 mW), TT | 2.4% per rail | VDD 1.14%, VSS 2.07% | sign-off, r06 and r07 |
| SLVT share | at most 25% | 3.1% | `make checks`, r07 |
| Utilization | 54% | 54.0% at the floorplan, 58.5% after repair, tree and fill | r07 |
| Outline | 1.3 : 1 | 1.30 : 1 (die 151.8 x 116.9 um) | r07 |
| Placed cells | about 50,000 | 44,699 at `HISTORY_DEPTH` 32, the largest accepted | r07, runs/r01_sizing.rst |
| Router violations, DRC beyond stock markers, LVS | 0 | 0, 0, pass | sign-off, r07 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.4% and 95.5%; 90% and 85% | sign-off, r07 |
| Netlist equal to RTL | proved | equivalent (placed netlist in CI; final netlist in sign-off) | `make equiv`, sign-off |

Still open, though no check fails on them: two mutants that the ports can show are not caught yet (doc/verification.rst), the placed size stays below the planned 50,000 cells at the largest accepted history depth, and the BIST and TAP simulations on the final netlist are not built yet. The CA opcodes have not been compared with a DRAM data sheet. The locked `[power] macro_mw` is added by the sign-off to the register files' own Liberty clock-pin energy, so the run counts 92.7 mW for the ten macros where the requirements say 34 mW; the grid meets 2.4% at the larger figure, but the limit as written counts the macros twice.

## Tools

The project needs the `signoff` command, which is the sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, four-state simulation and equivalence use the team's tools, whose command lines and versions are in `tools/` (see `tools/README.rst`). Verilator builds the testbench, KLayout draws the layout picture, and the rumur model checker runs `make model`. The ASAP7 PDK comes from the flow installation (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off of lock, design, bench, coverage and mutants; synthesis and the flow through placement; equivalence of the placed netlist with the RTL; early sign-off of the constraints on the placed layout; the floorplan and scan check; the four-state reset check |
| `make bench` | Every testbench run in Verilator, with a pass count |
| `make place` | Synthesis, floorplan, power grid, scan and placement into `build/` |
| `make model` | The Murphi models of the replay and ordering rules (outside CI) |
| `make gds` | The back end: clock tree, routing, ECO stage, fill and GDS |
| `make handoff` | The hand-off views of the final layout into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC (`make views` copies the LEF and Liberty into `views/`) |
| `make checks` | The project's own checks of skew, layout targets, scan shift and the Liberty models against flat timing |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, the project's checks, then the whole sign-off |

`build/` holds every result and is rebuilt from the committed files. A stage is redone only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the plan, with units, clocks, latency, budgets and sizes
- `doc/interface.rst`: ports, formats, rules, registers and resets
- `doc/floorplan.rst`: floorplan, power grid and bump alignment
- `doc/clock_tree.rst`: the clock tree as built
- `doc/integration.rst`: outline, pins, bumps, clocks, resets, port budgets, test modes and views for the chip integrator
- `doc/handoff.rst`: the hand-off views and the check of the Liberty models
- `doc/model_checking.rst`: the replay and ordering models and what they found
- `doc/verification.rst`: the test plan
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/README.rst`: the run table and the record of each run that decided something
