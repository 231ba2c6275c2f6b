# Penpont-DMC

Penpont-DMC is the lockstep dual-channel DDR5 data path of an automotive central-compute SoC. It takes one command stream and 64-byte lines from the DDR5 scheduler, mirrors every command onto two DFI 5.0 subchannels (40 bits, DDR5-4266, 1:2 ratio) in the same cycle, holds each write until both channels have retired it, and decodes, compares and selects every read beat in one cycle. A second copy of the decode, compare and select logic runs two cycles behind and reports any disagreement to the safety manager. Alerts are replayed, disagreeing reads re-issued, and a failing channel fenced so the block runs degraded on the other. The block is hardened flat in the ASAP7 PDK at 1.066 GHz with ten register-file macros. Its DDR5-4800 grade runs at 1.2 GHz in a layout of its own on the same die, with the same pins and bumps.

![Layout](doc/layout_metal.png)

The picture shows release 1.4's routed layout (run r15), which is release 1.3's with 27 of its spare cells joined by new wires on M2 to M7. The macros, the die and the pins are release 1.0.1's, and the 63 spare-cell clusters are drawn in black.

## Status

Release 1.4 (the metal-only ECO, `signoff/penpont_dmc_metal.toml`) and release 1.2.1 (the DDR5-4800 grade judged with the corrected bench and the order checks, `signoff/penpont_dmc_4800.toml`) are released, tagged `v1.4` and `v1.2.1`. In run r16, `make signoff` on a fresh clone of commit 4be996d ended **`SIGNOFF PASS`** for all five configurations (30 checks for release 1.0.1, 31 for each of releases 1.1, 1.2.1, 1.3.1 and 1.4), four at a time and with no run killed. `signoff run ... --release` then passed on that build for release 1.4 and for release 1.2.1 (31 passed each). Release 1.4 gives every `ERRLOG` entry a sequence and lets a write clear only the entry it names, and replaces release 1.3.1 at 1.066 GHz.

The five layouts' DEF and netlist equal run r15's. RTL freeze was declared at commit 99d1119. Later changes are patch sets under `eco/` applied to copies (doc/plan.rst, Release 1.4). Open: 97 rerouted nets against a goal of 100, a cost of 118 to 122 ps for three spare gates in series against the 60 ps estimate, and the bench limits listed in doc/verification.rst. Figures through the register files rest on typical-only views and are estimates.

## Targets and results

Every figure is from the whole sign-off run r15 (runs/m03_release_14.rst) and the project's checks in it, on a fresh clone of commit 001b7b9, with release 1.4's sign-off run again at commit bb35c7a on the same build. Run r16 (runs/m04_release.rst, commit 4be996d) rebuilt the same layouts byte for byte and gave the same sign-off figures. Release 1.2.1's layout is release 1.2's, and its layout figures equal run r14's. The notes of every release, and the figures of the replaced releases 1.0.1 to 1.3.1, are in doc/releases.rst.

| Target | Limit | Release 1.4 (r15, bb35c7a) | Release 1.2.1, DDR5-4800 (r15, 001b7b9) | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, every mode | 0.938 ns (0.833 ns for the grade) | +106.0 ps worst setup slack | +30.4 ps worst setup slack | sign-off |
| Hold at SS and FF | 0 ps | +15.2 ps worst | +9.0 ps worst | sign-off |
| Sustained rate, any mix | 4 cycles a line | 4.0 | 4.0 | `+test=virus` |
| Read return after the later channel's last beat | 8 cycles | 86 returns checked, none late | 86 returns checked, none late | `+test=skew` |
| Compare and select | one cycle | one cycle | one cycle | bench assertion |
| Alert outcome in every cycle from F - 5 to E + 3 of a replay | as specified | 100 of 100 placements | 100 of 100 placements | `+test=alert` |
| Every error-log event read or its loss counted | as specified | `+test=errlog` passes; seeds 1 to 200: 4,278 handled, 830 counted lost | release 1.1's rules | release 1.4's bench |
| Core-clock skew | 80 ps | 29.6 ps at SS by the project's script | 23.2 ps (23.0 ps at SS by the project's script) | sign-off, project's checks |
| Port registers about their mean arrival | 30 ps | 18.4 ps | 12.7 ps | sign-off |
| Static IR drop at the virus load, TT | 2.4% per rail | VDD 1.04%, VSS 1.72% (12.04 mV) at 76.4 mW | VDD 1.14%, VSS 1.93% (13.50 mV) at 84.9 mW | sign-off |
| SLVT share | at most 25% | 1.40% | 4.9% | project's checks |
| Outline | fixed, at most 17,800 um2 | release 1.0.1's, base layers and V7 to M9 held to release 1.3's by `frozen` | release 1.0.1's, pins copied and held by `frozen` | sign-off |
| Utilization | 54% at the floorplan | 54.10% at the floorplan, 60.32% after placement and repair (release 1.3's) | 54.11% at the floorplan, 58.55% after fill | project's checks |
| Placed cells | estimated at 50,000 | 49,473 (release 1.3's), 27 spares taken | 45,335 | sign-off |
| Change against the base layout | the configuration's `frozen` table and goals | 0 cells added, removed, moved or resized; 97 nets rerouted (goal 100) | a layout of its own, ports, pins, pin order and outline kept | sign-off |
| Router violations, DRC beyond stock markers, LVS | 0 | 0, 0 (108,152 stock markers), pass | 0, 0 (107,370 stock markers), pass | sign-off |
| Coverage, mutants | 90% lines and branches, 85% and 70% | 98.6%, 95.9%; 27 of 30, 19 of 20 | 98.4%, 95.8%; 27 of 30, 19 of 20 | sign-off |
| Netlist equal to RTL | proved | final netlist proved equal to the synthesis of release 1.4's sources and to its RTL | placed netlist equal to the patched RTL, final equal to its synthesis | sign-off, equivalence |
| Hand-off views equal to the committed ones | equal, Liberty within 1% | `views/metal`: LEF (1.0.1's, byte for byte), three Liberty models | `views/ddr5_4800`: LEF (1.0.1's, byte for byte), three Liberty models | sign-off |
| Liberty models against flat timing | within 2 ps in every port group | 0.5 ps (SS) | 0.4 ps (TT) | project's checks |
| TAP and memory BIST on the final netlist | pass | 4 runs pass | 4 runs pass | project's checks |
| Spare cells | every unused spare tied, its output open | 27 taken in 8 clusters, 1,359 left tied with open outputs | none in this layout | project's checks |
| Setup slack of each changed path before detailed routing | at least 5 ps (loss estimated at about 60 ps) | +218.1 ps; loss 36.5 to 122.3 ps (runs/m02_cost.rst) | | ECO run record |
| Random test at seeds 1 to 200, every order judged | every run passes | 200 of 200 at 0.938 ns, none unjudged | 200 of 200 at 0.833 ns, none unjudged | bench |

## Tools

The project needs the `signoff` command, which is the sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, four-state simulation and equivalence use the team's tools, whose command lines and versions are in `tools/` (see `tools/README.rst`). Verilator builds the testbench, KLayout draws the layout picture, and the rumur model checker runs `make model`. The ASAP7 PDK comes from the flow installation (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the constraints, the floorplan and scan check, the four-state reset check, and the bench runs of the patched copies |
| `make signoff` | Releases 1.0.1, 1.1, 1.2.1, 1.3.1 and 1.4 from a clean checkout to GDS and hand-off views in a `build/` of their own, then the project's checks on every layout and the five configurations' sign-offs, side by side after release 1.0.1 |
| `make handoff` | The hand-off views of release 1.0.1's layout into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC). Each later release has a target of its own |

Every make target is described in doc/make_targets.rst.

## Documents

The plan, specification, floorplan, drop, integration, hand-off, verification and review are in `doc/`, with every release's notes in `doc/releases.rst` and every make target in `doc/make_targets.rst`. `runs/README.rst` holds the run table and the record of each run that decided something.
