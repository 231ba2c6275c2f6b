# Penpont-DMC

Penpont-DMC is the lockstep dual-channel DDR5 data path of an automotive central-compute SoC. It takes one command stream and 64-byte lines from the DDR5 scheduler, mirrors every command onto two DFI 5.0 subchannels (40 bits, DDR5-4266, 1:2 ratio) in the same cycle, holds each write until both channels have retired it, and decodes, compares and selects every read beat in one cycle. A second copy of the decode, compare and select logic runs two cycles behind and reports any disagreement to the safety manager. Alerts are replayed, disagreeing reads re-issued, and a failing channel fenced so the block runs degraded on the other. The block is hardened flat in the ASAP7 PDK at 1.066 GHz with ten register-file macros. Its DDR5-4800 grade runs at 1.2 GHz in a layout of its own on the same die, with the same pins and bumps.

![Layout](doc/layout_respin.png)

The picture shows release 1.3's routed layout (run s02, the same as r13), which release 1.4 changes in metal only. The macros, the die and the pins are release 1.0.1's, and the 63 spare-cell clusters are drawn in black.

## Status

Releases 1.4 and 1.2.1 are **not yet signed off**, because neither has had its sign-off run. Release 1.4 is a metal-only ECO on release 1.3's routed database (`signoff/penpont_dmc_metal.toml`) that gives every `ERRLOG` entry a sequence and lets a write clear only the entry it names. It replaces release 1.3.1 at 1.066 GHz. Release 1.2.1 is release 1.2's DDR5-4800 layout, unchanged, judged with release 1.3.1's bench and the order checks at 0.833 ns.

Releases 1.3.1, 1.2, 1.1 and 1.0.1 are signed off. The last whole sign-off, run r14 (`make signoff RECORD=--record` on a fresh clone of commit 445373d, 108 minutes), ended `SIGNOFF PASS` for release 1.0.1 (29 passed), ECO 1 (30), the DDR5-4800 grade (30) and release 1.3's layout judged with release 1.3.1's bench (30, and 31 with `--release`). RTL freeze was declared at commit 99d1119, and the frozen RTL still rebuilds release 1.0.1. Later changes are patch sets applied to copies: `eco/` for releases 1.1 to 1.3.1, `eco/1.3.1/` for release 1.3.1's bench, `eco/orders/` for the order checks of both live releases and `eco/1.4/` for release 1.4. Figures through the register files rest on the kit's typical-only views and are estimates.

## Targets and results

Cells that read pending run are filled at sign-off. Release 1.2.1's layout figures are release 1.2's from run r14 at commit 445373d, since the layout is unchanged. Its bench figures (rate, latency, alerts, coverage, and the power and drop of the virus run) wait for the next run, because the bench has changed. The notes of every release, and the figures of the replaced releases 1.0.1 to 1.3.1, are in doc/releases.rst.

| Target | Limit | Release 1.4 | Release 1.2.1, DDR5-4800 (r14, 445373d) | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, every mode | 0.938 ns (0.833 ns for the grade) | pending run | +30.4 ps worst setup slack | sign-off |
| Hold at SS and FF | 0 ps | pending run | +9.0 ps worst | sign-off |
| Sustained rate, any mix | 4 cycles a line | pending run | pending run | `+test=virus` |
| Read return after the later channel's last beat | 8 cycles | pending run | pending run | `+test=skew` |
| Compare and select | one cycle | pending run | pending run | bench assertion |
| Alert outcome in every cycle from F - 5 to E + 3 of a replay | as specified | pending run | pending run | `+test=alert` |
| Every error-log event read or its loss counted | as specified | pending run | release 1.1's rules | release 1.4's bench |
| Core-clock skew | 80 ps | pending run | 23.2 ps (23.0 ps at SS by the project's script) | sign-off, project's checks |
| Port registers about their mean arrival | 30 ps | pending run | 12.7 ps | sign-off |
| Static IR drop at the virus load, TT | 2.4% per rail | pending run | pending run | sign-off |
| SLVT share | at most 25% | pending run | 4.9% | project's checks |
| Outline | fixed, at most 17,800 um2 | pending run | release 1.0.1's, pins copied and held by `frozen` | sign-off |
| Utilization | 54% at the floorplan | pending run | 54.11% at the floorplan, 58.55% after fill | project's checks |
| Placed cells | estimated at 50,000 | pending run | 45,335 | sign-off |
| Change against the base layout | the configuration's `frozen` table and goals | pending run | a layout of its own, ports, pins, pin order and outline kept | sign-off |
| Router violations, DRC beyond stock markers, LVS | 0 | pending run | 0, 0 (107,370 stock markers), pass | sign-off |
| Coverage, mutants | 90% lines and branches, 85% and 70% | pending run | pending run | sign-off |
| Netlist equal to RTL | proved | pending run | placed netlist equal to the patched RTL, final equal to its synthesis | sign-off, equivalence |
| Hand-off views equal to the committed ones | equal, Liberty within 1% | pending run | `views/ddr5_4800`: LEF (1.0.1's, byte for byte), three Liberty models | sign-off |
| Liberty models against flat timing | within 2 ps in every port group | pending run | 0.4 ps (TT) | project's checks |
| TAP and memory BIST on the final netlist | pass | pending run | 4 runs pass | project's checks |
| Spare cells | every unused spare tied, its output open | pending run | none in this layout | project's checks |
| Setup slack of each changed path before detailed routing | at least 5 ps (loss estimated at about 60 ps) | pending run | | ECO run record |
| Random test at seeds 1 to 200, every order judged | every run passes | pending run (0.938 ns) | pending run (0.833 ns) | bench |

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
- `doc/releases.rst`: the notes of every release and the figures of the replaced ones
- `doc/make_targets.rst`: every make target
- `runs/README.rst`: the run table and the record of each run that decided something
