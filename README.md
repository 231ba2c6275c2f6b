# Penpont-DMC

Penpont-DMC is the lockstep dual-channel DDR5 data path of an automotive central-compute SoC. It takes one command stream and 64-byte lines from the DDR5 scheduler, mirrors every command onto two DFI 5.0 subchannels (40 bits, DDR5-4266, 1:2 ratio) in the same cycle, holds each write until both channels have retired it, and decodes, compares and selects every read beat in one cycle. A second copy of the decode, compare and select logic runs two cycles behind and reports any disagreement to the safety manager. Alerts are replayed, disagreeing reads re-issued, and a failing channel fenced so the block runs degraded on the other. The block is hardened flat in the ASAP7 PDK at 1.066 GHz with ten register-file macros, release 1.2 is its DDR5-4800 speed grade at 1.2 GHz, a layout of its own on the same die with the same pins and bumps, and release 1.3 is a respin of the 1.066 GHz product with spare cells and margin for metal-only changes.

![Layout](doc/layout.png)

The picture shows the routed release layout (runs r09 and r10, commits 22c6950 and 6f65168) with its standard cells coloured by unit, and without fill or wiring. The write buffer's four macros stand in two back-to-back pairs in the upper middle, and each channel's three return-buffer macros in its south corner. The decode, compare and checker logic fills the band between them, the command history and the retry controller take the north-east, and the write encoders sit between the two DFI channels above the clock pin. `make readme-picture` redraws it from `build/final/penpont_dmc.def`.

![Layout of the respin](doc/layout_respin.png)

The respin's routed layout (run s02, the same layout as r13) keeps the macros, the die and the pins. Its 63 spare-cell clusters are drawn in black: denser over the command history and the retry controller in the north, the register bank in the east and the lockstep checker in the decode band. `make respin-readme-picture README_PICTURE=doc/layout_respin.png` redraws it.

![Layout of the DDR5-4800 grade](doc/layout_4800.png)

The DDR5-4800 grade's routed layout (run g02, the same layout as r12) keeps the macros, the die and the pins. Placed for 0.833 ns, the command history and the retry controller move under the scheduler's pins along the north edge, and the host ports and the register bank take the east side. `make grade-picture` redraws it.

## Status

The design is **signed off** at release 1.3.1 (release 1.3's respin layout, judged with a corrected bench) and at releases 1.2, 1.1 and 1.0.1. The whole sign-off run r14, `make signoff RECORD=--record` on a fresh clone of commit 445373d with its own empty `build/` (108 minutes), rebuilt release 1.0.1 and ended `SIGNOFF PASS penpont_dmc: 29 passed`, then built ECO 1, the DDR5-4800 grade and the respin side by side and ended `SIGNOFF PASS penpont_dmc_eco1: 30 passed`, `SIGNOFF PASS penpont_dmc_4800: 30 passed` and `SIGNOFF PASS penpont_dmc_respin: 30 passed`, each in the func, shift and mbist modes at SS, TT and FF; the respin's configuration reads release 1.3.1's bench. Of the 56 recorded sign-off figures of the four layouts, 55 equal run r13's to the last digit; the respin's power at the virus load moved from 76.4416 to 76.4403 mW with its bench (runs/e01_release_131.rst). `signoff run signoff/penpont_dmc_respin.toml --release` passed on the same build with its own `--out` and ended `SIGNOFF PASS penpont_dmc_respin: 31 passed`, its record within 2% of r14's rows. The project's own checks passed on the four layouts, and CI passed on commit 445373d. RTL freeze was declared at commit 99d1119; the release's RTL stays frozen, the function of releases 1.1 to 1.3.1 is the patch set of `eco/`, and release 1.3.1's bench adds the patches of `eco2/`, which change no RTL. The register files' timing and power rest on the kit's typical-only views, so figures through them are estimates.

Every figure below is from run r14 on commit 445373d: release 1.3.1's from the respin's layout (release 1.3's layout, judged with release 1.3.1's bench), release 1.2's from the grade's layout, release 1.1's from the ECO layout, and release 1.0.1's from the release layout. Release 1.3's own figures (run r13, commit 649a643) are those of release 1.3.1 but for coverage (98.5% and 96.1%) and power (76.4 mW), both from its bench.

| Target | Limit | Release 1.3.1 (release 1.3's respin layout) | Release 1.2, DDR5-4800 | Release 1.1 | Release 1.0.1 | Source |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, every mode | 0.938 ns, 0.833 ns for 1.2 | +106.0 ps worst setup slack (goal 70 ps) | +30.4 ps worst setup slack | +14.4 ps worst setup slack (func, shift, mbist at SS, TT, FF) | +46.4 ps | sign-off |
| Hold at SS and FF | 0 ps | +15.2 ps worst (goal 10 ps) | +9.0 ps worst | +7.7 ps worst | +8.4 ps | sign-off |
| Sustained rate, any mix | 4 cycles a line | 4.0 (`+test=virus`) | 4.0 (`+test=virus`) | 4.0 (`+test=virus`) | 4.0, and 4.0 at `HISTORY_DEPTH` 16 | sign-off bench, `make bench-depth16` |
| Read return after the later channel's last beat | 8 cycles | 7 at every skew 0 to 8 (same RTL) | 7 at every skew 0 to 8 (same RTL) | 7 at every skew 0 to 8 | 7 | bench assertion, `+test=skew` |
| Compare and select | one cycle | one cycle | one cycle | one cycle | one cycle | bench assertion |
| Alert outcome in every cycle from F - 5 to E + 3 of a replay | as specified | 100 of 100 placements (same RTL) | 100 of 100 placements (same RTL) | 100 of 100 placements | 80 of 100 (the reason for ECO 1) | `+test=alert`, `make eco-bench-frozen` |
| Core-clock skew | 80 ps | 29.7 ps (29.6 ps at SS by the project's script) | 23.2 ps (23.0 ps at SS by the project's script) | 27.6 ps (28.1 ps at SS by the project's script) | 27.6 ps | sign-off, `make respin-checks`, `make grade-checks`, `make eco1-checks` |
| Port registers about their mean arrival | 30 ps | 18.4 ps | 12.7 ps | 14.0 ps | 14.3 ps | sign-off |
| Static IR drop at the virus load, TT | 2.4% per rail | VDD 1.04%, VSS 1.72% (12.04 mV) at 76.4 mW | VDD 1.14%, VSS 1.93% (13.50 mV) at 84.9 mW, 1.2 GHz | VDD 1.03%, VSS 1.72% (12.06 mV) at 76.0 mW | VDD 1.03%, VSS 1.72% at 75.9 mW | sign-off |
| SLVT share | at most 25% | 1.4% | 4.9% | 3.4% | 3.1% | `make respin-checks`, `make grade-checks`, `make eco1-checks`, `make checks` |
| Outline | fixed, at most 17,800 um2 | the same, pins copied from the release and held by `frozen` | the same, pins copied from the release and held by `frozen` | 151.848 x 116.910 um, 17,752.5 um2 | the same | sign-off goal, `make check-floorplan` |
| Utilization | 54% at the floorplan | 54.10% at the floorplan, 60.87% after fill, spares included | 54.11% at the floorplan (release check, 54% within one point), 58.55% after fill | 58.6% with taps and macros after fill | 54.0% at the floorplan, 55.7% after placement, 57.5% after the tree, 58.5% after fill | `make check-floorplan-tree`, `make checks` |
| Placed cells | estimated at 50,000 | 49,473, of which 1,386 spare cells | 45,335 | 45,167 | 44,960 at `HISTORY_DEPTH` 32, the top of the accepted range; nothing added to reach the estimate | sign-off, runs/r01_sizing.rst |
| Change against release 1.0.1 | ports, pins, outline, placement and clock tree kept; at most 2,150 cells added and removed, 5,300 nets rerouted | a layout of its own; ports, pins, pin order and outline kept | a layout of its own; ports, pins, pin order and outline kept | 1,077 added, 870 removed, 129 resized, 4 moved by repair, 4,256 nets rerouted; 3 flip-flops join the tree | | sign-off `frozen` and goals |
| Router violations, DRC beyond stock markers, LVS | 0 | 0, 0 (108,151 stock markers), pass | 0, 0 (107,370 stock markers), pass | 0, 0 (109,680 stock markers), pass | 0, 0 (106,811), pass | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.4% and 95.8% with release 1.3.1's bench; 27 of 30 (90%) and 19 of 20 (95%) | 98.4% and 95.8%; 27 of 30 (90%) and 19 of 20 (95%) | 98.5% and 96.1%; 27 of 30 (90%) and 19 of 20 (95%) | the same | sign-off |
| Netlist equal to RTL | proved | placed netlist, spares included, equal to the patched RTL | placed netlist equal to the patched RTL; final equal to its synthesis | ECO netlist equal to the patched RTL's synthesis and to the patched RTL | equivalent | `make eco1-equiv`, `make eco1-equiv-rtl`, sign-off |
| Hand-off views equal to the committed ones | equal, Liberty within 1% | `views/respin`: LEF (as 1.0.1's, byte for byte) and the three Liberty models | `views/ddr5_4800`: LEF (as 1.0.1's, byte for byte) and the three Liberty models | `views/eco1`: LEF (as 1.0.1's, byte for byte) and the three Liberty models | `views/` | sign-off |
| Liberty models against flat timing | within 2 ps in every port group | largest difference 0.5 ps (SS) | largest difference 0.4 ps (TT) | largest difference 0.9 ps (SS) | 0.9 ps | `make respin-checks`, `make grade-checks`, `make eco1-checks`, `make check-model` |
| TAP and memory BIST on the final netlist | pass | 4 runs pass | 4 runs pass | 4 runs pass, the planted stuck bit reported for its macro | the same | `make respin-checks`, `make grade-checks`, `make eco1-checks`, `make check-netlist` |
| Spare cells | 1.5 to 3% of the placed cells; every control-unit register within about 15 um of a cluster | 1,386 in 63 clusters (2.80%); farthest register 14.0 um |  |  |  | `make respin-check-spares` |
| The router's timer against the sign-off, worst setup at SS and hold at FF | within 5 ps | 0.1 and 0.1 ps (the flow's extraction), 4.1 and 0.2 ps (the router's own) |  |  |  | `make respin-correlation` |
| Random test at seeds 1 to 200, at 0.938 and 0.833 ns | every run passes | 400 of 400 (release 1.3's bench: 16 failures, all traced to the bench and to open rules, none to the design) |  |  |  | `make eco2-seeds`, `make eco2-seeds-release`, runs/e00_diagnosis.rst |

## Release 1.3.1

Tag `v1.3.1` marks the release commit. Release 1.3.1 is release 1.3's layout and hand-off views, unchanged, judged with a corrected bench and a specification that fixes two rules it had left open. It replaces release 1.3 in the same slot, and nothing changes at the ports, pins, latencies or registers.

- What was wrong: random runs with seeds that the sign-off does not use failed on release 1.3's bench, 16 of 400 at seeds 1 to 200 at 0.938 and 0.833 ns (runs/e00_diagnosis.rst). Twelve were triple errors of the bench's own stimulus: a random bit flipped in a code word that the bench had already made uncorrectable, which SEC-DED miscorrects, as the specification allows. Four came from two rules that the specification did not fix, for which the bench's model assumed other ones: that a line behind a withheld line is compared at the arrival of its words, and that waiting lines are re-issued in the order they were withheld. No run showed a fault of the design, so there is no erratum for releases 1.0.1 to 1.3 and no metal-only change.
- What changed: doc/interface.rst now states that lines are compared in RD order through the two-entry line buffer, that no compare starts while a withheld line waits for its re-issue, so at most two lines wait, the two oldest not yet returned, and that the order between them is free; the block has always worked this way. The Murphi models of `make model` take any order among waiting lines, three withheld lines and a re-issue meeting a replay, and found no fault. The bench patches of `eco2/`, each with its reason (doc/verification.rst, Release 1.3.1), keep random flips out of planned code words, make the model follow the compare order, place random alerts while reads are in flight and within 10 cycles of a withheld line, and add the re-issue limit and lines waiting behind a replay to `+test=reissue`. They go on top of `eco/` in a copy of their own (`build/eco2`), so releases 1.0.1 to 1.3 still rebuild byte for byte. `make eco2-seeds` passes 400 of 400 runs on it.
- Cost and pool: none. The layout is release 1.3's, byte for byte; the 1,386 spare cells in 63 clusters are untouched, and so are the +106.0 ps of setup and +15.2 ps of hold that the respin holds for a metal-only change. The cost of such a change (the 60 ps estimate behind the 70 ps goal) is therefore still unmeasured.
- Sign-off: run r14 (table above) judged release 1.3's layout with the corrected bench in the respin's configuration, `signoff/penpont_dmc_respin.toml`, which now reads the design description of `build/eco2`: `SIGNOFF PASS penpont_dmc_respin: 30 passed`, with coverage 98.4% of lines and 95.8% of branches and the same four surviving mutants; every other figure, power aside (76.44 mW), equals release 1.3's to the last recorded digit (runs/e01_release_131.rst).
- Estimated: everything through the register files, as in release 1.3.
- Open: the model cannot place to the cycle the compare of a line held back behind a waiting line or under back-pressure, so for such lines it accepts either order where the 8-cycle band or the idle-sequencer rule would decide, and 174 orders in the 400 runs stayed unjudged. Two waiting re-issues of the same line cannot be told apart at the pins. The check that a re-issued line is one of the two oldest waiting, the end-of-run check and the check of a re-issue against unretired writes have not been seen to fail on an edit of the RTL. The sign-off of releases 1.0.1 to 1.2 still uses their bench as it was, with the two fixed random seeds, which pass. The items of release 1.3 stay open.

## Release 1.3, respin

Tag `v1.3` marks the release commit. Release 1.3 is an all-layer respin of the 1.066 GHz product: release 1.1's function (the frozen RTL with the patches of `eco/`, ECO 1's logic synthesized with the rest) in a new layout on release 1.0.1's die, with its pins, pin order and bumps. It replaces release 1.1 in the same slot. It is laid out for a later metal-only change, which can use only spare cells, wires and vias. `make respin` builds it in `build/respin` with the release's scripts, its repair target (`constraints/respin/repair.sdc`) and settings (`flow/respin.tcl`), and `make signoff` builds and judges it beside the three earlier releases with `signoff/penpont_dmc_respin.toml`.

- What it holds for a metal-only change: at least 70 ps of setup slack at SS in every mode and 10 ps of hold at SS and FF, the goals of its configuration (+106.0 and +15.2 ps), from synthesis and repair aimed at 0.850 ns. 1,386 spare cells in 63 clusters of 22 (2.80% of the placed cells): inverters, a buffer and delay cells, NAND2, NOR2, AND2, OR3, OR5, AOI21, OAI21, AO32, OA211, OA21, OA22, XOR2, an AO22 as multiplexer, a scan flip-flop and tie cells, placed after the first global placement on a 16 um grid over the control units, so that every register of the retry, history, host command, register bank and lockstep units lies within 14.0 um of a cluster. Every spare is fixed in place, gate inputs are tied, outputs open, and gates kept from sizing; the spare flip-flops are clocked from the tree and stitched into the chains. The mix is sized from ECO 1's patch cut at its divergence point (953 gates, runs/s00_divergence.rst) for two such changes, counting the cells that a change frees (doc/plan.rst, Respin with spare cells; doc/floorplan.rst, Spare clusters).
- Correlation: the flow extracts its routed layout as the sign-off does and times it within 0.1 ps of the sign-off's worst setup at SS and hold at FF. Its per-layer wire values, fitted once to the sign-off's extraction of release 1.0.1 and held as numbers in `flow/respin.tcl`, bring the global-route estimate within 2.6 ps (runs/s03_correlation.rst).
- For chip integration: outline, pins, pin order, bumps, supply pins and the LEF view are release 1.0.1's, byte for byte; clocks, port budgets and constraints are release 1.1's. The GDS, netlist, SPEF and Liberty models are new, in `views/respin/` and `make respin-handoff` (doc/integration.rst, Release 1.3). Every flip-flop on `clk` and `hclk` is in a scan chain, ECO 1's three and the 63 spares included. Power at the virus load is 76.4 mW, against the release's 75.9 mW.
- Estimated: everything through the register files, whose only view is typical; the respin's worst setup path starts at a return-buffer register file (+106.0 ps).
- Open: two changes of ECO 1's size fit in the pool only if each takes up the cells that it frees (about 800); made from spares alone they would need about 1,900 cells, beyond the 3% bound of the pool. The cost of a real metal-only change (the 60 ps estimate behind the 70 ps goal) is measured only by the next release. The same items as release 1.1 stay open (four mutants that no port can show, the CA opcodes not compared with a DRAM data sheet, the bench's sweep limits). Tracing the coverage difference between ECO 1's and the grade's runs (to the bench's random generator, doc/verification.rst) ran 120 random runs with seeds that the sign-off does not use, and five failed: one where three withheld lines wait for re-issue at once, whose order the specification does not fix, and four with read data a few bits off. Release 1.3.1 diagnoses these and every other failure of seeds 1 to 200 at both periods: none is a fault of the design (runs/e00_diagnosis.rst).

## Release 1.2, DDR5-4800

Tag `v1.2` marks the release commit. Release 1.2 is the DDR5-4800 speed grade: release 1.1's function (the frozen RTL with the patches of `eco/`) in a layout of its own with `clk` at 0.833 ns (1.2 GHz), on release 1.0.1's die with its pins, pin order and bumps, so that the SoC can place either grade in the same slot. `make grade` builds it in `build/ddr5_4800` with the release's scripts, its own constraints (`constraints/ddr5_4800`) and settings (`flow/ddr5_4800.tcl`), and `make signoff` builds and judges it beside releases 1.0.1 and 1.1 with `signoff/penpont_dmc_4800.toml`.

- What it took: synthesis for 0.833 ns with the release's recipe and each repair aimed at the new period, with threshold-voltage swaps where setup needed them (SLVT from 3.4% to 4.9% of the cells) and hold repaired at SS and FF at every stage. Release 1.1's layout misses 0.833 ns by 87.4 ps at 260 ends, nine in ten in the history and retry controller (runs/g00_start.rst); the grade meets it with +30.4 ps (runs/g01_synthesis.rst, runs/g02_release.rst). The floorplan, the macros, the tree's settings and the grid are the release's, since no path called for a change.
- For chip integration: die, pins, pin order, bumps, supply pins and the LEF view are release 1.0.1's, byte for byte; the GDS, netlist, SPEF, constraints and Liberty models are new, in `views/ddr5_4800/` and `make grade-handoff` (doc/integration.rst, Release 1.2). The port budgets keep the release's share of the period on the scheduler and DFI ports, and 515 ps on the error outputs. Every flip-flop on `clk` and `hclk` is in a scan chain, ECO 1's three included.
- DRAM register values: WRLAT, ALERT_WIN, the read latencies and the DRAM timing fields count DFI cycles, so for a DDR5-4800 part they come from its data sheet in cycles of 0.833 ns. `HISTORY_DEPTH` 32 covers WRLAT + ALERT_WIN up to 120 cycles at one line every four cycles (doc/interface.rst, Data formats). No DRAM figure is typed in.
- Estimated: everything through the register files, whose only view is typical. The grade's worst setup path starts at a return-buffer register file (+30.4 ps), so its margin rests on that view more than the release's did.
- Open: the same as release 1.1 (four mutants that no port can show, the CA opcodes not compared with a DRAM data sheet, the bench's sweep limits), and the inputs' hold slack at FF is small (`dfi0_*` 1.4 ps in the timing model), which a top that launches these inputs before its clock's mean arrival at the block must check.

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
| `make ci` | The test command, as CI runs it: sign-off of lock, design, bench, coverage and mutants; synthesis and the flow through placement; equivalence of the placed netlist with the RTL; early sign-off of the constraints on the placed layout; the floorplan and scan check; the four-state reset check; the lock checks of the DDR5-4800 grade's and the respin's configurations; beside these, every bench run on ECO 1's patched copy |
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
| `make grade` | The DDR5-4800 grade from synthesis of the patched sources to GDS, in `build/ddr5_4800` |
| `make grade-handoff`, `make grade-checks`, `make grade-equiv`, `make grade-pins-case`, `make grade-picture`, `make grade-ir-map` | The grade's views, the project's checks on its layout, equivalence of its placed netlist with the patched RTL, the pin copy seen to stop on a layout that lacks a pin, its picture and its drop map; `make grade-TARGET` runs any release rule on the grade's folder |
| `make grade-start-timing`, `make grade-start-classes`, `make grade-classes` | Release 1.1's layout timed at the grade's limits, and the setup paths of that layout and of the grade's by class (doc/plan.rst, DDR5-4800 speed grade) |
| `make respin` | The respin from synthesis of the patched sources to GDS, in `build/respin`, with the spare-cell stage in placement |
| `make respin-handoff`, `make respin-checks`, `make respin-check-spares`, `make respin-equiv`, `make respin-ir-map` | The respin's views, the project's checks on its layout, the spare-cell check (seen to fail with a cluster taken out), equivalence of its placed netlist with the patched RTL, and its drop map; `make respin-TARGET` runs any release rule on the respin's folder |
| `make respin-divergence`, `make respin-layer-rc`, `make respin-correlation` | ECO 1's patch cut at its divergence point; the per-layer wire values fitted to the sign-off's extraction of release 1.0.1, for a comparison with those of `flow/respin.tcl`; the router's timing of the respin's layout against its last sign-off, one corner a session |
| `make eco2-bench`, `make eco2-bench-cases` | Every bench run on the copy with the second patch set (`eco2/`, release 1.3.1's bench; in CI), and its new checks on the kept RTL edits that they must fail on (outside CI) |
| `make eco2-seeds`, `make eco2-seeds-release`, `make eco2-triple-errors` | The random test at seeds 1 to 200 at 0.938 and 0.833 ns on release 1.3.1's bench (all must pass) and on release 1.3's (failures listed, not judged), and the explanation of each data failure of the latter as a triple error (runs/e00_diagnosis.rst) |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views of releases 1.0.1, 1.1, 1.2 and 1.3, the respin judged with release 1.3.1's bench: release 1.0.1 first, then the four configurations side by side, each with the project's checks on its layout and its whole sign-off (about three hours) |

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
- `runs/README.rst`: the run table and the record of each run that decided something, the grade's runs g00 to g02, the respin's s00 to s03, the diagnosis e00 and release 1.3.1's sign-off e01 among them
