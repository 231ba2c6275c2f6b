# Penpont-DMC

Penpont-DMC is the lockstep dual-channel DDR5 data path of an automotive central-compute SoC. It takes one command stream and 64-byte lines from the DDR5 scheduler, mirrors every command onto two DFI 5.0 subchannels (40 bits, DDR5-4266, 1:2 ratio) in the same cycle, holds each write until both channels have retired it, and decodes, compares and selects every read beat in one cycle. A second copy of the decode, compare and select logic runs two cycles behind and reports any disagreement to the safety manager. Alerts are replayed, disagreeing reads re-issued, and a failing channel fenced so the block runs degraded on the other. The block is hardened flat in the ASAP7 PDK at 1.066 GHz with ten register-file macros.

![Layout](doc/layout.png)

The picture shows the routed release layout (runs r09 and r10, commits 22c6950 and 6f65168) with its standard cells coloured by unit, and without fill or wiring. The write buffer's four macros stand in two back-to-back pairs in the upper middle, and each channel's three return-buffer macros in its south corner. The decode, compare and checker logic fills the band between them, the command history and the retry controller take the north-east, and the write encoders sit between the two DFI channels above the clock pin. `make readme-picture` redraws it from `build/final/penpont_dmc.def`.

## Status

The design is **signed off** at release 1.0.1. The whole sign-off run r10, `make signoff` on a fresh clone of commit 6f65168 with its own empty `build/`, ended `SIGNOFF PASS penpont_dmc: 29 passed` in the func, shift and mbist modes at SS, TT and FF, and `signoff run --release` passed on the same build (runs/r10_power_count.rst). The project's own checks passed on the same layout. RTL freeze was declared at commit 99d1119. The register files' timing and power rest on the kit's typical-only views, so figures through them are estimates.

Every figure below comes from run r10 on commit 6f65168. Its layout is the one of release 1.0 (run r09, commit 22c6950), byte for byte in the DEF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, every mode | 0.938 ns | +46.4 ps worst setup slack (func, shift, mbist at SS, TT, FF) | sign-off |
| Hold at SS and FF | 0 ps | +8.4 ps worst | sign-off |
| Sustained rate, any mix | 4 cycles a line | 4.0 (`+test=virus`), and 4.0 at `HISTORY_DEPTH` 16 | sign-off bench, `make bench-depth16` |
| Read return after the later channel's last beat | 8 cycles | 7 at every skew 0 to 8 | bench assertion, `+test=skew` |
| Compare and select | one cycle | one cycle | bench assertion |
| Core-clock skew | 80 ps | 27.6 ps (28.1 ps at SS by the project's script) | sign-off, `make check-skew` |
| Port registers about their mean arrival | 30 ps | 14.3 ps | sign-off |
| Static IR drop at the virus load (75.9 mW), TT | 2.4% per rail | VDD 1.03%, VSS 1.72% (12.06 mV) | sign-off |
| SLVT share | at most 25% | 3.1% | `make checks` |
| Outline | fixed, at most 17,800 um2 | 151.848 x 116.910 um, 17,752.5 um2 | sign-off goal, `make check-floorplan` |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 55.7% after placement, 57.5% after the tree, 58.5% with taps and macros after fill | `make check-floorplan-tree`, `make checks` |
| Placed cells | estimated at 50,000 | 44,960 at `HISTORY_DEPTH` 32, the top of the accepted range; nothing added to reach the estimate | sign-off, runs/r01_sizing.rst |
| Router violations, DRC beyond stock markers, LVS | 0 | 0, 0 (106,811 stock markers), pass | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.5% and 96.1%; 27 of 30 (90%) and 19 of 20 (95%) | sign-off |
| Netlist equal to RTL | proved | equivalent (placed netlist in CI, final netlist in sign-off) | `make equiv`, sign-off |
| Hand-off views equal to the committed ones | equal, Liberty within 1% | LEF and the three Liberty models equal, and the bump feed points | sign-off |
| Liberty models against flat timing | within 2 ps in every port group | largest difference 0.9 ps (SS) | `make check-model` |
| TAP and memory BIST on the final netlist | pass | 4 runs pass, the planted stuck bit reported for its macro | `make check-netlist` |

## Release 1.0.1

Tag `v1.0.1` marks the release commit. `make signoff` on a clean checkout builds every view and judges it; `make handoff` alone writes the views into `build/handoff/`.

- Changed from 1.0: the sign-off configuration's power count. The locked limits no longer add a `macro_mw` to the register files, which count at their own Liberty power, so the sign-off's `power` and `ir` checks run and pass, and the project's stand-in drop check is gone. The layout and the views are those of release 1.0, unchanged.
- Delivered: the GDS merged with the cells' layouts, the LEF abstract (`views/penpont_dmc.lef`), Liberty timing models of the func mode at SS, TT and FF (`views/penpont_dmc_*.lib`), the final netlist, SPEF and each mode's SDC, and the integration notes (doc/integration.rst, doc/handoff.rst).
- Estimated: everything through the register files, which have a typical Liberty view only and no measured power model (their 5.9 mW each is above the specification's 3 and 4 mW, so power and drop are bounds), and the stand-in layout of the register files, for which the kit ships no GDS.
- Open: the block reacts to alerts at the edges of a replay differently from the specification's wording, and no run of this release sends an alert there (doc/verification.rst, Not checked). Four mutants survive that no port can show. The CA opcodes have not been compared with a DRAM data sheet.

## Tools

The project needs the `signoff` command, which is the sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, four-state simulation and equivalence use the team's tools, whose command lines and versions are in `tools/` (see `tools/README.rst`). Verilator builds the testbench, KLayout draws the layout picture, and the rumur model checker runs `make model`. The ASAP7 PDK comes from the flow installation (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off of lock, design, bench, coverage and mutants; synthesis and the flow through placement; equivalence of the placed netlist with the RTL; early sign-off of the constraints on the placed layout; the floorplan and scan check; the four-state reset check |
| `make bench` | Every testbench run in Verilator, with a pass count |
| `make bench-cases` | Each bench check added for a survivor or a gap, on the edited copy that it must fail on (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement into `build/` |
| `make model` | The Murphi models of the replay and ordering rules (outside CI) |
| `make gds` | The back end: clock tree, routing, ECO stage, fill and GDS |
| `make handoff` | The hand-off views of the final layout into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC (`make views` copies the LEF and Liberty into `views/`) |
| `make checks` | The project's own checks: skew, layout targets, floorplan targets after the tree, scan shift, TAP and memory BIST on the final netlist, and the Liberty models against flat timing |
| `make ir-map` | The drop map and hot-spot figures of doc/ir_drop.rst, from the voltage files of the last whole sign-off run |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, the project's checks, then the whole sign-off |

A clean checkout builds in a plain `build/` folder of its own, and every result there is rebuilt from the committed files. A stage is redone only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the plan, with units, clocks, latency, budgets and sizes
- `doc/interface.rst`: ports, formats, rules, registers and resets
- `doc/floorplan.rst`: outline, floorplan, power grid and its derivation, bump alignment
- `doc/clock_tree.rst`: the clock tree as built
- `doc/ir_drop.rst`: the drop at the virus load, its map and the hot spot
- `doc/integration.rst`: outline, pins, bumps, clocks, resets, port budgets, test modes and views for the chip integrator
- `doc/handoff.rst`: the hand-off views and the check of the Liberty models
- `doc/model_checking.rst`: the replay and ordering models and what they found
- `doc/verification.rst`: the test plan, the netlist runs and what is not checked
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/README.rst`: the run table and the record of each run that decided something
