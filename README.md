# Penpont-DMC

Penpont-DMC is the lockstep dual-channel DDR5 data path of an automotive central-compute SoC. It takes one command stream and 64-byte lines from the DDR5 scheduler, mirrors every command onto two DFI 5.0 subchannels (40 bits, DDR5-4266, 1:2 ratio) in the same cycle, holds each write until both channels have retired it, and decodes, compares and selects every read beat in one cycle. A second copy of the decode, compare and select logic runs two cycles behind and reports any disagreement to the safety manager. Alerts are replayed, disagreeing reads re-issued, and a failing channel fenced so the block runs degraded on the other. The block is hardened flat in the ASAP7 PDK at 1.066 GHz with ten register-file macros. Its DDR5-4800 grade runs at 1.2 GHz in a layout of its own on the same die, with the same pins and bumps.

![Layout](doc/layout_respin.png)

The picture shows release 1.6's routed layout (run r19), a respin on release 1.0.1's die with its macros, pins and bumps. The 81 spare-cell clusters for a later metal-only change are drawn in black.

## Status

Release 1.6 (`signoff/penpont_dmc_respin.toml`) is the live 1.066 GHz release, and release 1.2.1 (`signoff/penpont_dmc_4800.toml`) the live DDR5-4800 grade. Release 1.6 is a new respin that carries release 1.5's mends of four faults of the earlier releases (commands that waited reached the pins without DRAM spacing, a RD accepted but not issued at a stop was never returned, the core reset acted on the ports two edges late, and a core reset soon after a BIST run could make the TAP report a pass) and now also holds every command until TRFC cycles after the last REF, so the refresh time holds at the pins after a REF that waited. In run r19, `make signoff-respin` on the working build of commit 38f2434 ended **`SIGNOFF PASS penpont_dmc_respin`** (30 checks, recording runs/signoff.csv), the project's checks on the layout passed, `make check-virus` passed, and `signoff run signoff/penpont_dmc_respin.toml --release` then passed on that build with 31 checks, the record check included. `make signoff` on a fresh clone of commit 4c9a36c, with an empty build folder and an empty HOME, then ended **`SIGNOFF PASS`** for release 1.6 and for release 1.2.1 (31 checks each, the record check against runs/signoff.csv included) in 66 minutes, with release 1.6's layout byte for byte the working build's and release 1.2.1's run r18's, the same figures, and `make check-virus` passing within it.

Open:
- Release 1.2.1 is not laid out again and carries the five faults as errata (doc/releases.rst, Release 1.2.1 errata).
- Power and drop with every clock gate open, as the power virus is defined, come from the project's own check (`make check-virus`, doc/ir_drop.rst), because the sign-off's power check takes its activity from a bench run that must pass, and holding the gates open breaks the function. It is not signed off, and stays open in `signoff/pending` as a `tool:` row. Tried again in run r18: the sign-off holds only inputs that the netlist adds, so a hold on the clock gates' test-enable pins, which the netlist drives, changed nothing. The installed sign-off is still version 1.6d.
- The random test fails at one seed of 400 (`signoff/pending`): at 0.833 ns seed 55 the block re-issues the younger of two withheld RDs of one line first, as the specification allows, and the bench's model, which cannot tell the two apart, expects the older one's data 46 cycles early. The model is not mended.
- The bench limits are listed in doc/verification.rst: among them, no run at SEQ_GAP 1, the bench's model requires every sequence gap to be exactly SEQ_GAP where the specification lets a replay's gap after a PREA or PRE be longer, and the refresh and spacing checks are lower bounds.
- Figures through the register files rest on typical-only views and are estimates. Four mutants no port can show survive, and the CA opcodes are not compared with a DRAM data sheet.

RTL freeze was declared at commit 99d1119. Later changes are patch sets under `eco/` applied to copies (doc/plan.rst). The layout stages of ECO 1 and of release 1.4's metal-only ECO stay in `eco/` and `flow/` outside the build, and run at commit 254457b. Release 1.5's layout, which release 1.6 replaces, is built by the same respin rules from its own copy at commit ce20ef1.

## Targets and results

Release 1.6's figures are from run r19 (runs/f02_release16.rst), the sign-off and the project's checks on the working build of commit 38f2434. Release 1.2.1's layout is release 1.2's, rebuilt in r17 with the same figures. Its drop with every clock gate open is from run r18 (runs/f01_open_gate_4800.rst), the project's check on that build with the script of commit ea30a03. The notes of every release are in doc/releases.rst.

| Target | Limit | Release 1.6 (r19) | Release 1.2.1, DDR5-4800 (r17) | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, every mode | 0.938 ns (0.833 ns for the grade) | +102.1 ps worst setup slack | +30.4 ps worst setup slack | sign-off |
| Hold at SS and FF | 0 ps | +15.1 ps worst | +9.0 ps worst | sign-off |
| Sustained rate, any mix | 4 cycles a line | 4.0 | 4.0 | `+test=virus` |
| Read return after the later channel's last beat | 8 cycles | 86 returns checked, none late | 86 returns checked, none late | `+test=skew` |
| Compare and select | one cycle | one cycle | one cycle | bench assertion |
| Alert outcome in every cycle from F - 5 to E + 3 of a replay | as specified | 100 of 100 placements | 100 of 100 placements | `+test=alert` |
| DRAM spacing at the pins after a wait, refresh time after a REF | as specified | pin monitor and model in every run, cases A to E | erratum | release 1.6's bench |
| Core-clock skew | 80 ps | 27.3 ps at SS by the project's script | 23.0 ps at SS by the project's script | sign-off, project's checks |
| Port registers about their mean arrival | 30 ps | 15.1 ps | 12.7 ps | sign-off |
| Static IR drop at the virus load, TT | 2.4% per rail | every clock gate open: VDD 1.07%, VSS 1.79% (12.56 mV) at 87.3 mW; bench's own load: VDD 0.99%, VSS 1.73% at 76.6 mW | every clock gate open (r18): VDD 1.24%, VSS 2.01% (14.05 mV) at 96.9 mW; bench's own load: VDD 1.14%, VSS 1.93% (13.50 mV) at 84.9 mW | project's check; sign-off |
| SLVT share | at most 25% | 1.68% | 4.9% | project's checks |
| Outline | fixed, at most 17,800 um2 | release 1.0.1's, pins and pin order held by `frozen` | release 1.0.1's, pins held by `frozen` | sign-off |
| Utilization | 54% at the floorplan | 54.57% at the floorplan, 57.66% after placement and repair | 54.11% at the floorplan, 58.55% after fill | project's checks |
| Placed cells | estimated at 50,000 | 49,764, 1,782 of them spares | 45,335 | sign-off |
| Router violations, DRC beyond stock markers, LVS | 0 | 0, 0 (107,313 stock markers), pass | 0, 0 (107,370 stock markers), pass | sign-off |
| Coverage, mutants | 90% lines and branches, 85% and 70% | 99.0%, 96.3%; 27 of 30, 19 of 20 | 98.4%, 95.8%; 27 of 30, 19 of 20 | sign-off |
| Netlist equal to RTL | proved | final netlist proved equal to its synthesis and to release 1.6's RTL | placed netlist equal to the patched RTL, final equal to its synthesis | sign-off, equivalence |
| Hand-off views equal to the committed ones | equal, Liberty within 1% | `views/respin`: LEF (1.0.1's), three Liberty models | `views/ddr5_4800` | sign-off |
| Liberty models against flat timing | within 2 ps in every port group | 0.6 ps (TT and FF) | 0.4 ps (TT) | project's checks |
| TAP and memory BIST on the final netlist | pass | 5 runs pass, `stuck_reset` among them | 4 runs pass (`stuck_reset` fails, erratum 4) | project's checks |
| Reserve for a metal-only change | 70 ps setup, 10 ps hold | +102.1 ps, +15.1 ps; 1,782 spares tied, outputs open | none | sign-off goals, project's checks |
| Random test at seeds 1 to 200, every order judged | every run passes | 399 of 400: seed 55 at 0.833 ns fails on a limit of the model (`signoff/pending`) | 200 of 200 at 0.833 ns | bench |

## Tools

The project needs the `signoff` command, which is the sign-off: only its SIGNOFF PASS counts. Synthesis, place and route, four-state simulation and equivalence use the team's tools, whose command lines and versions are in `tools/` (see `tools/README.rst`). Verilator builds the testbench, KLayout draws the layout picture, and the rumur model checker runs `make model`. The ASAP7 PDK comes from the flow installation (`$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: sign-off of lock, design, bench, coverage and mutants of release 1.6, the respin's flow through placement, equivalence of the placed netlist with the RTL, early sign-off of the constraints, the floorplan and scan check, the four-state reset check, and the bench runs of release 1.2.1 |
| `make signoff` | Release 1.0.1's layout and the patched copies from a clean checkout, then releases 1.6 and 1.2.1 side by side to GDS and hand-off views, the project's checks on each layout, both sign-offs and the open-gate drop of release 1.6 |
| `make respin-handoff` | Release 1.6's hand-off views into `build/respin/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC). `make grade-handoff` writes release 1.2.1's |

Every make target is described in doc/make_targets.rst.

## Documents

The plan, specification, floorplan, drop, integration, hand-off, verification and review are in `doc/`, with every release's notes in `doc/releases.rst` and every make target in `doc/make_targets.rst`. `runs/README.rst` holds the run table and the record of each run that decided something.
