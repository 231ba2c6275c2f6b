# Penpont-DMC

Penpont-DMC is the lockstep dual-channel DDR5 data path of an automotive central-compute SoC. It takes one command stream and 64-byte lines from the DDR5 scheduler, mirrors every command onto two DFI 5.0 subchannels (40 bits, DDR5-4266, 1:2 ratio) in the same cycle, holds each write until both channels have retired it, and decodes, compares and selects every read beat in one cycle. A second copy of the decode, compare and select logic runs two cycles behind and reports any disagreement to the safety manager. Alerts are replayed, disagreeing reads re-issued, and a failing channel fenced so the block runs degraded on the other. The block is hardened flat in the ASAP7 PDK at 1.066 GHz with ten register-file macros.

![Layout](doc/layout.png)

The picture shows the routed release layout (runs r09 and r10, commits 22c6950 and 6f65168) with its standard cells coloured by unit, and without fill or wiring. The write buffer's four macros stand in two back-to-back pairs in the upper middle, and each channel's three return-buffer macros in its south corner. The decode, compare and checker logic fills the band between them, the command history and the retry controller take the north-east, and the write encoders sit between the two DFI channels above the clock pin. `make readme-picture` redraws it from `build/final/penpont_dmc.def`.

## Status

The design is **signed off** at release 1.1. The whole sign-off run r11, `make signoff` on a fresh clone of commit a73c419 with its own empty `build/`, rebuilt release 1.0.1 and ended `SIGNOFF PASS penpont_dmc: 29 passed`, then built ECO 1 on its routed database and ended `SIGNOFF PASS penpont_dmc_eco1: 30 passed`, each in the func, shift and mbist modes at SS, TT and FF. `signoff run signoff/penpont_dmc_eco1.toml --release` passed on the same build with 31 checks (runs/r11_eco1.rst). CI passed on commit a73c419 and on the record's commit. The project's own checks passed on both layouts. RTL freeze was declared at commit 99d1119; the release's RTL stays frozen, and the functional change of release 1.1 is the patch set of `eco/`. The register files' timing and power rest on the kit's typical-only views, so figures through them are estimates.

Every figure below is of the release 1.1 layout from run r11 on commit a73c419, unless it names release 1.0.1, whose layout r11 rebuilt byte for byte as r10 had (runs/r10_power_count.rst).

| Target | Limit | Release 1.1 | Release 1.0.1 | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, every mode | 0.938 ns | +14.4 ps worst setup slack (func, shift, mbist at SS, TT, FF) | +46.4 ps | sign-off |
| Hold at SS and FF | 0 ps | +7.7 ps worst | +8.4 ps | sign-off |
| Sustained rate, any mix | 4 cycles a line | 4.0 (`+test=virus`) | 4.0, and 4.0 at `HISTORY_DEPTH` 16 | sign-off bench, `make bench-depth16` |
| Read return after the later channel's last beat | 8 cycles | 7 at every skew 0 to 8 | 7 | bench assertion, `+test=skew` |
| Compare and select | one cycle | one cycle | one cycle | bench assertion |
| Alert outcome in every cycle from F - 5 to E + 3 of a replay | as specified | 100 of 100 placements | 80 of 100 (the reason for ECO 1) | `+test=alert`, `make eco-bench-frozen` |
| Core-clock skew | 80 ps | 27.6 ps (28.1 ps at SS by the project's script) | 27.6 ps | sign-off, `make eco1-checks` |
| Port registers about their mean arrival | 30 ps | 14.0 ps | 14.3 ps | sign-off |
| Static IR drop at the virus load, TT | 2.4% per rail | VDD 1.03%, VSS 1.72% (12.06 mV) at 76.0 mW | VDD 1.03%, VSS 1.72% at 75.9 mW | sign-off |
| SLVT share | at most 25% | 3.4% | 3.1% | `make eco1-checks`, `make checks` |
| Outline | fixed, at most 17,800 um2 | 151.848 x 116.910 um, 17,752.5 um2 | the same | sign-off goal, `make check-floorplan` |
| Utilization | 54% at the floorplan | 58.6% with taps and macros after fill | 54.0% at the floorplan, 55.7% after placement, 57.5% after the tree, 58.5% after fill | `make check-floorplan-tree`, `make checks` |
| Placed cells | estimated at 50,000 | 45,167 | 44,960 at `HISTORY_DEPTH` 32, the top of the accepted range; nothing added to reach the estimate | sign-off, runs/r01_sizing.rst |
| Change against release 1.0.1 | ports, pins, outline, placement and clock tree kept; at most 2,150 cells added and removed, 5,300 nets rerouted | 1,077 added, 870 removed, 129 resized, 4 moved by repair, 4,256 nets rerouted; 3 flip-flops join the tree | | sign-off `frozen` and goals |
| Router violations, DRC beyond stock markers, LVS | 0 | 0, 0 (109,680 stock markers), pass | 0, 0 (106,811), pass | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.5% and 96.1%; 27 of 30 (90%) and 19 of 20 (95%) | the same | sign-off |
| Netlist equal to RTL | proved | ECO netlist equal to the patched RTL's synthesis and to the patched RTL | equivalent | `make eco1-equiv`, `make eco1-equiv-rtl`, sign-off |
| Hand-off views equal to the committed ones | equal, Liberty within 1% | `views/eco1`: LEF (as 1.0.1's, byte for byte) and the three Liberty models | `views/` | sign-off |
| Liberty models against flat timing | within 2 ps in every port group | largest difference 0.9 ps (SS) | 0.9 ps | `make eco1-checks`, `make check-model` |
| TAP and memory BIST on the final netlist | pass | 4 runs pass, the planted stuck bit reported for its macro | the same | `make eco1-checks`, `make check-netlist` |

## Release 1.1

Tag `v1.1` marks the release commit. Release 1.1 is ECO 1 on the routed database of release 1.0.1: the frozen RTL and scripts still rebuild release 1.0.1 exactly, and `make eco1` applies the patches of `eco/` to a copy of the sources, synthesizes it, brings the changed logic into the routed database and reroutes only the changed nets (runs/r11_eco1.rst). `make signoff` builds and judges both.

- Changed from 1.0.1: the window in which an alert counts as during a replay is now taken at the pins, from the issue cycle of the replay's first PREA to that of its last command. An alert in the cycles just before it is counted and logged only, and an alert in the last command's cycle fences its channel. The specification also orders a replay and a read re-issue that meet and gives the outcome of an alert that reaches `ERR_THRESH` in each phase (doc/interface.rst, Alerts, replay and re-issue; Fence and stop). `CNT_REPLAY` counts a replay when the sequencer takes it up.
- For chip integration: outline, pins, bumps and the LEF view are unchanged; the GDS, netlist, SPEF, constraints and Liberty models are new, in `views/eco1/` and `make eco1-handoff` (doc/integration.rst, Release 1.1). Setup slack falls from +46.4 to +14.4 ps, and hold from +8.4 to +7.7 ps. Three new flip-flops are outside the scan chains.
- Delivered: as for release 1.0.1, from the ECO layout, with the ECO's sign-off configuration `signoff/penpont_dmc_eco1.toml`.
- Estimated: everything through the register files, as in release 1.0.1.
- Open: no sign-off item. The bench's mutants include none of the new window logic, so the frozen-RTL run is the evidence that the sweep sees a misplaced window; the sweep uses one SEQ_GAP, one replayed write and at most one restored bank. Four mutants survive that no port can show. The CA opcodes have not been compared with a DRAM data sheet.

## Release 1.0.1

Tag `v1.0.1` marks the release commit. `make signoff` on a clean checkout builds every view and judges it; `make handoff` alone writes the views into `build/handoff/`.

- Changed from 1.0: the sign-off configuration's power count. The locked limits no longer add a `macro_mw` to the register files, which count at their own Liberty power, so the sign-off's `power` and `ir` checks run and pass, and the project's stand-in drop check is gone. The layout and the views are those of release 1.0, unchanged.
- Delivered: the GDS merged with the cells' layouts, the LEF abstract (`views/penpont_dmc.lef`), Liberty timing models of the func mode at SS, TT and FF (`views/penpont_dmc_*.lib`), the final netlist, SPEF and each mode's SDC, and the integration notes (doc/integration.rst, doc/handoff.rst).
- Estimated: everything through the register files, which have a typical Liberty view only and no measured power model (their 5.9 mW each is above the specification's 3 and 4 mW, so power and drop are bounds), and the stand-in layout of the register files, for which the kit ships no GDS.
- Open at 1.0.1: the block reacts to alerts at the edges of a replay differently from the specification's wording, which release 1.1 corrects. Four mutants survive that no port can show. The CA opcodes have not been compared with a DRAM data sheet.

## Tools

The project needs the `signoff` command, which is the sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, four-state simulation and equivalence use the team's tools, whose command lines and versions are in `tools/` (see `tools/README.rst`). Verilator builds the testbench, KLayout draws the layout picture, and the rumur model checker runs `make model`. The ASAP7 PDK comes from the flow installation (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off of lock, design, bench, coverage and mutants; synthesis and the flow through placement; equivalence of the placed netlist with the RTL; early sign-off of the constraints on the placed layout; the floorplan and scan check; the four-state reset check; beside these, every bench run on ECO 1's patched copy |
| `make bench` | Every testbench run in Verilator, with a pass count |
| `make bench-cases` | Each bench check added for a survivor or a gap, on the edited copy that it must fail on (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement into `build/` |
| `make model` | The Murphi models of the replay and ordering rules (outside CI) |
| `make gds` | The back end: clock tree, routing, ECO stage, fill and GDS |
| `make handoff` | The hand-off views of the final layout into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC (`make views` copies the LEF and Liberty into `views/`) |
| `make checks` | The project's own checks: skew, layout targets, floorplan targets after the tree, scan shift, TAP and memory BIST on the final netlist, and the Liberty models against flat timing |
| `make ir-map` | The drop map and hot-spot figures of doc/ir_drop.rst, from the voltage files of the last whole sign-off run |
| `make eco-bench` | Every testbench run on ECO 1's patched copy of the sources (in CI) |
| `make eco-bench-frozen`, `make eco-bench-cases` | The ECO's bench patch on the frozen RTL, where the alert sweep must fail, and its checks on the kept edits that they must fail on (outside CI) |
| `make eco1` | ECO 1 on the release's routed database: synthesis of the patched copy, the changed cones, the layout stage, GDS and both equivalence proofs |
| `make eco1-handoff`, `make eco1-checks`, `make eco1-picture` | The release 1.1 views, the project's checks on the ECO layout, and the picture of the changed area |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views of both releases, the project's checks on both layouts, then both whole sign-offs |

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
