e02 Every compare placed to the cycle
=====================================

Release 1.3.1's bench compares lines in RD order through the line buffer, but it could not place a compare to the cycle where the line was held back behind a waiting line, or where both places of the line buffer might be held under back-pressure on the read-data port (``sch_rd_ready`` high 40% to 90% of cycles in ``+test=random``). For such a line the model took the withholding at the arrival of the words or later, accepted either order wherever the 8-cycle band or the rule that an idle sequencer takes a waiting line at once would decide, and counted the order as not judged. Seeds 1 to 200 at 0.938 and 0.833 ns left 174 orders unjudged (:doc:`e00_diagnosis`).

Cause
-----

The specification said when a compare may start but not in which cycle it does. Read from the RTL of the line buffer, the compare pipeline and the slot state, and stated at the pins in doc/interface.rst (Read path), the block behaves as follows. A compare starts on time in the cycle in which word 0 of the next line is due at the trigger channel's pins, or from the return buffer in the cycle after one in which the line was next, its windows had ended, a place was free and no trigger word 0 was due. The line takes its place three cycles after the start and its verdict comes after six. A withheld line holds back younger compares from the seventh cycle. Two points were not written down anywhere before. A place frees in the cycle in which the line's last beat is first on the port, not when the scheduler accepts it. A line compared on time while both places are held is dropped at the place and compared again from the return buffer, with no counts from the first pass.

Fix
---

``eco/orders/01-compare-cycle-bench.patch`` applies after ``eco/`` and ``eco/1.3.1/``. The model decides each compare three cycles after its start, when the words and the port of those cycles are known, and follows the two places, the dropped compares and the waiting lines by those rules. Every line is judged in cycle s + 3 of its compare, which for a line compared on time is the cycle of its later word 3, as before. A new check times every returned line: its first beat must be on the port in the cycle after the later of its verdict (s + 6) and the acceptance of the previous line's last beat. The check that an alert near a withheld line gives the specified order now measures the 8-cycle band from cycle s + 3 of the compare that withheld the line, so lines compared late are judged too.

One case stays unplaced. The specification gives a fence no exact cycle on the read path (the bench allows 16 cycles), so the trigger channel of a compare that starts within 16 cycles of a fence is not known at the pins. Such a compare is judged at the model's cycle, counted as not placed, and its line is left out of the return timing. In the 400 runs this happened once (seed 60 at 0.938 ns), and it left no order unjudged.

Result
------

The runs were made on the working tree on top of 082e145, with the copy built as the Makefile's ``bench`` rule builds it (``eco/`` and ``eco/1.3.1/`` applied, then ``eco/orders/``), with ``scripts/random_seeds.sh`` on four threads. Release 1.3.1's bench was built and run the same way for the counts before. A build of the same copy with the C++ unoptimised gave the same 400 logs, line for line apart from the simulator's own report.

.. code-block:: text

   THREADS=4 scripts/random_seeds.sh BENCH OUT 1 200 0.938 0.833
   0.938 ns: 200 passed, 0 failed
   0.833 ns: 200 passed, 0 failed
   [4183] model: 10 lines compared late, 0 sequence orders not judged, 1 meetings, 0 compares dropped, 0 not placed, 69 returns timed
   [4183] 2 alerts near withheld lines, 1 orders checked, 0 not judged after a late compare

.. list-table::
   :header-rows: 1

   * - Count over 200 seeds
     - 1.3.1, 0.938 ns
     - Orders, 0.938 ns
     - 1.3.1, 0.833 ns
     - Orders, 0.833 ns
   * - Runs passed
     - 200
     - 200
     - 200
     - 200
   * - Lines compared late (held back or from the return buffer)
     - 1,291
     - 1,268
     - 1,289
     - 1,262
   * - Compares dropped at the place
     - not modelled
     - 28
     - not modelled
     - 22
   * - Compares not placed (fence)
     - not counted
     - 1
     - not counted
     - 0
   * - Returns timed to the cycle
     - none
     - 13,316
     - none
     - 13,464
   * - Sequence starts not judged
     - 49
     - 0
     - 43
     - 0
   * - Alerts beside withheld lines, placed
     - 499
     - 502
     - 492
     - 494
   * - Their orders judged outside the band
     - 80
     - 119
     - 66
     - 111
   * - Their orders not judged
     - 37
     - 0
     - 45
     - 0

The 174 unjudged orders (49 + 37 + 43 + 45) are now 0 at both periods. The stimulus reads the model's state, so the counts of lines compared late and of alerts placed move a little with the model. The twelve runs of the design description pass at 0.938 and 0.833 ns on the same copy.

Kept edits
----------

Each edit is a patch of the RTL of the copy, kept in ``tests/cases/``, and ``tests/bench_cases.sh`` runs it (``make orders-bench-cases`` at the grade's 0.833 ns). It was run with ``SOURCE`` set to the copy at 0.833 ns and at 0.938 ns, and every case failed as named at both periods. Release 1.3.1's bench, built with each edit as ``tests/bench_cases.sh`` builds, passes all 400 random runs on every one of them:

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - First failing line (0.938 ns)
   * - ``orders_stored_start_late``
     - a compare from the return buffer starts a cycle after the line could start
     - seed 1, ``line 0x06001083: first beat on the port in cycle 2300, expected 2299 from its compare``
   * - ``orders_place_free_early``
     - a place counts as free for a compare from the return buffer one cycle before the last beat is on the port
     - seed 1, ``line 0x06001083: first beat on the port in cycle 2298, expected 2299 from its compare``
   * - ``orders_place_free_at_accept``
     - a place frees when the last beat is accepted rather than when it is first on the port
     - seed 14, ``line 0x06001003: first beat on the port in cycle 3692, expected 3691 from its compare``

Not checked
-----------

On the committed sets (commit 001b7b9, benches built with ``BENCH_OPT=-O0``), ``make release121-seeds`` passed 200 of 200 at 0.833 ns with 111 alert orders judged, none unjudged and 13,464 returns timed, and ``make metal-seeds`` on release 1.4's copy, with ``eco/1.4/`` on top, passed 200 of 200 at 0.938 ns with 119 judged, none unjudged and 13,316 returns timed, the same counts as the runs above. The one compare left unplaced near a fence is in the second set. Two waiting re-issues of the same line still cannot be told apart at the pins. The order check near an alert has no kept edit of its own. Two sequencer edits in ``rtl/penpont_retry.sv`` (a re-issue taken only when the command bus is quiet, and a re-issue taken ahead of a waiting replay) failed 16 and 21 of seeds 1 to 200 at 0.833 ns, each first on the model's command check, and none printed the alert-order message with the error limit at 1,000. Outside its band the model allows one order only, so any other order is caught by the command check first. The edits were scratch copies and are not kept.
