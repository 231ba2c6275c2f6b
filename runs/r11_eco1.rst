r11 ECO 1: the replay's alert window at the pins
================================================

Release 1.0.1 took the window in which an alert counts as during a replay at the replay sequencer, where the replay starts and ends three cycles earlier than at the pins (two cycles from the sequencer to the CA pins, one from the alert pin to the sampled edge). An alert one to three cycles before the replay's first PREA at the pins therefore fenced its channel, and an alert in the issue cycle of the replay's last command started a second replay. The specification now states the window at the pins, from F (the first PREA's issue cycle) to E (the last command of the row restore), and what an alert does before, inside and after it (Interface, Alerts, replay and re-issue). The change is made as an ECO on the routed database of release 1.0.1: the frozen RTL and scripts still rebuild that database, and the patches of ``eco/`` are applied to a copy.

Run r11 is ``make signoff RECORD=--record`` on a fresh clone of commit a73c419 with a plain, empty ``build/``. It rebuilt release 1.0.1 and judged it, then built the ECO on its routed database, checked the ECO layout with the project's checks and judged it with ``signoff/penpont_dmc_eco1.toml``.

Failing output on the frozen RTL
--------------------------------

The bench patch (``eco/02-alert-edges-bench.patch``) sweeps an alert over every cycle from F - 5 to E + 3 on each channel, with an empty replay set, with a write in the set, and with the other channel fenced, 100 placements in all. ``make eco-bench-frozen`` runs it on the frozen RTL, which is the reason for the change:

.. code-block:: text

   +test=alert: 83588 failure lines, last line 'BENCH FAIL' (build/frozen/alert.log)
   BENCH FAIL cycle 3863: err_degraded is 1, expected 0
   alert sweep: channel 0, empty replay set, alert at F-3 (E is F+2): not as specified
   alert sweep: channel 0, empty replay set, alert at F-2 (E is F+2): not as specified
   alert sweep: channel 0, empty replay set, alert at F-1 (E is F+2): not as specified
   alert sweep: channel 0, empty replay set, alert at F+2 (E is F+2): not as specified
   alert sweep: channel 1, empty replay set, alert at F-3 (E is F+4): not as specified
   alert sweep: channel 1, empty replay set, alert at F-2 (E is F+4): not as specified
   alert sweep: channel 1, empty replay set, alert at F-1 (E is F+4): not as specified
   alert sweep: channel 1, empty replay set, alert at F+4 (E is F+4): not as specified
   alert sweep: channel 0, a write in the replay set, alert at F-3 (E is F+10): not as specified
   alert sweep: channel 0, a write in the replay set, alert at F-2 (E is F+10): not as specified
   alert sweep: channel 0, a write in the replay set, alert at F-1 (E is F+10): not as specified
   alert sweep: channel 1, a write in the replay set, alert at F-3 (E is F+10): not as specified
   alert sweep: channel 1, a write in the replay set, alert at F-2 (E is F+10): not as specified
   alert sweep: channel 1, a write in the replay set, alert at F-1 (E is F+10): not as specified
   alert sweep: channel 0, a write in the replay set, other channel fenced, alert at F-3 (E is F+10): not as specified
   alert sweep: channel 0, a write in the replay set, other channel fenced, alert at F-2 (E is F+10): not as specified
   alert sweep: channel 0, a write in the replay set, other channel fenced, alert at F-1 (E is F+10): not as specified
   alert sweep: channel 1, a write in the replay set, other channel fenced, alert at F-3 (E is F+10): not as specified
   alert sweep: channel 1, a write in the replay set, other channel fenced, alert at F-2 (E is F+10): not as specified
   alert sweep: channel 1, a write in the replay set, other channel fenced, alert at F-1 (E is F+10): not as specified
   alert sweep: 100 placements, 20 not as specified
   +test=reissue: 0 failure lines, last line 'BENCH PASS' (build/frozen/reissue.log)
   +test=fence: 0 failure lines, last line 'BENCH PASS' (build/frozen/fence.log)

Every set-up fences at F - 3 to F - 1, which becomes a stop where the other channel is already fenced, and with an empty set an alert at E starts a second replay. With a write in the set, the replayed write's window makes an alert at E fence in either RTL. The runs of a replay and a re-issue that meet and of alerts that reach ``ERR_THRESH`` pass on the frozen RTL, and each of their checks fails on a kept edit of the patched RTL (``make eco-bench-cases``, four of four).

The patch
---------

``eco/01-replay-window-rtl.patch`` (15 lines added, 1 removed, in ``penpont_retry.sv``) delays the sequencer's emitting window by three flip-flops (``replay_window``), so that the fence rule sees the window at the pins. The emitting window runs from the first PREA's emit to the last command's emit, and leaves out the cycle in which the row restore finds no bank left. ``eco/02-alert-edges-bench.patch`` (427 lines added, 42 removed) adds the checks and brings the reference model to the new rules. The bench keeps its 12 runs, and ``make eco-bench`` passes 12 of 12 on the patched copy.

Synthesis of the patched copy with the release's script and settings gives 37,287 cells (release 37,374). The changed logic is found by comparing every endpoint of the two syntheses (``scripts/eco_cones.py``): equal cone hashes, then random patterns, then a SAT miter for each remaining endpoint. 274 of 12,296 endpoints changed, all in the history and the retry controller, none was left unproved, and three registers are new. Cut at gates that the release layout already has, the patch is 1,073 cells. The fan-out is wide because the alert's fence decision feeds the stop, the sequencer's state, the error counts, the log and the history's freeze.

The ECO stage
-------------

``flow/eco1.tcl`` opens the routed database of release 1.0.1, removes the fill, brings in the patch cells with an ``eco1_`` prefix, rewires the 277 changed endpoints, removes the gates that then drive nothing (870), hangs each new flip-flop on the leaf clock net of its nearest register, places the new cells with every other cell locked, reroutes the nets whose pins changed, repairs timing in up to three rounds on extracted wires, and fills and writes the database, DEF, netlist and SPEF. The GDS is streamed as the release's is. The three new flip-flops are not in the scan chains, because adding them at a chain's end would move a ``scan_out`` net across the die.

Equivalence proves the ECO netlist equal to the patched RTL's synthesis, register by register with scan held off (``make eco1-equiv``), after a kept bad edit of the netlist (an AND of the patch made an OR) has been seen to fail. The release's RTL-to-netlist job also proves it equal to the patched RTL (``make eco1-equiv-rtl``).

.. list-table:: Frozen figures, sign-off of r11
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 1,077
     - at most 2,150
   * - ``cells_removed``
     - 870
     - at most 2,150
   * - ``cells_resized``
     - 129
     -
   * - ``cells_moved``
     - 4 (resized by repair)
     -
   * - ``nets_rerouted``
     - 4,256
     - at most 5,300

The goals bound the change at about twice the patch that the comparison takes from synthesis (1,073 cells on 2,381 nets, with 277 endpoints). The sign-off counts more rerouted nets than the stage (2,859), because the router also moves neighbouring wires. The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and clock tree, and its ``except`` list, written by ``scripts/eco_frozen.py`` from the stage's cell lists, names the three new flip-flops, the 870 removed gates and the four cells that repair moved.

.. image:: r11_eco_change.png
   :alt: cells added by the ECO in red and removed in blue, over the release layout

The picture (``make eco1-picture``) shows the window that holds every changed cell: the patch lies mostly in the retry controller and the command history in the north, with a second group in the east, among the open-row table and the row restore's flags.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (r10, r11)
     - ECO 1 (r11)
   * - Setup slack, worst (SS)
     - +46.4 ps
     - +14.4 ps
   * - Hold slack, worst (FF)
     - +8.4 ps
     - +7.7 ps
   * - Power at the virus load, TT
     - 75.93 mW
     - 75.97 mW
   * - Static drop, worst rail (VSS)
     - 12.06 mV (1.72%)
     - 12.06 mV (1.72%)
   * - Core-clock skew, port registers from their mean
     - 27.6 ps, 14.3 ps
     - 27.6 ps, 14.0 ps
   * - Placed cells, registers
     - 44,960, 10,061
     - 45,167, 10,064
   * - Signal wire
     - 318,208 um
     - 333,065 um
   * - Router violations, DRC beyond stock markers, LVS
     - 0, 0, pass
     - 0, 0 (109,680 stock markers), pass

The router's own timer read -2.2 ps of setup at the slow corner after the third repair round (one endpoint, ``reissue_req[15]``), where the sign-off reads +14.4 ps; the sign-off is the measure. The setup slack falls because the patch's cells are placed into the gaps that the locked layout leaves, and the paths through the new fence logic are up to 17 levels deep.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS penpont_dmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ...
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  frozen       7 of 7 items passed, 262 s
           note: placement: frozen.except allows 874 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        63 of 63 items passed, 305 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  bench        17 of 17 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1190 s
   PASS  power        5 of 5 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1307 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS penpont_dmc_eco1: 30 passed; not applicable: antenna, levels, faults, record

The whole run took 96 minutes. The release's layout came out byte for byte as in r10 (DEF, and GDS apart from its dates), and so did its figures. The ECO's DEF, netlist and ``[frozen]`` table came out byte for byte as in the working build from which the configuration's committed copy was written. Before the ECO's sign-off, the project's checks passed on its layout (``make eco1-checks``: skew 28.1 ps at SS by the project's script, layout with SLVT at 3.4%, scan shift of all 16 chains, TAP and memory BIST on the final netlist, and the Liberty models within 0.9 ps of flat timing), each after failing on its kept bad inputs. Coverage of the patched copy is 98.5% of lines and 96.1% of branches, and 27 of 30 and 19 of 20 mutants are caught, the release's four survivors.

``signoff run signoff/penpont_dmc_eco1.toml --release`` on the same build, with its own output folder, ran every check of the ECO's configuration again:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 374 s
   PASS  power        5 of 5 items passed, 1133 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS penpont_dmc_eco1: 31 passed; not applicable: antenna, levels, faults

``record`` found every figure within 2% of the ones that r11 wrote. Release 1.1 is tagged ``v1.1``.

Not checked
-----------

The sign-off's mutants of the patched copy include none of the new window logic, so the evidence that the bench catches a misplaced window is the frozen-RTL run above. The sweep uses one SEQ_GAP, one replayed write and at most one restored bank, and puts the second alert on the channel of the first. The three new flip-flops are outside scan.
