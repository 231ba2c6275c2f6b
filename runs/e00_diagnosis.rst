e00 Random runs of release 1.3 diagnosed
========================================

The sign-off runs the random test at two seeds. Tracing the coverage difference of the grade ran 120 more and five failed, so run e00 runs seeds 1 to 200 at both periods on release 1.3's function and traces every failure to its cause. ``make eco2-seeds-release`` builds release 1.3's bench (the frozen RTL with the patches of ``eco/``, as ``build/eco1/design.json`` describes it) and runs ``+test=random`` at each seed with ``+period_ns`` 0.938 (the release's design description) and 0.833 (the grade's, whose only difference is the period). It ran with the scripts of commit 91167ce, on release 1.3's bench as release 1.3 (commit 03916a4) builds it, eight runs at a time, and the runs took under a minute. ``make eco2-triple-errors`` then reads the logs.

16 of the 400 runs failed, 5 at 0.938 ns and 11 at 0.833 ns, in two classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Runs
     - First failing line (example)
   * - Data
     - 0.938 ns seeds 67, 117, 167; 0.833 ns seeds 17, 29, 37, 43, 79, 84, 151, 190, 196
     - seed 17 at 0.833 ns, cycle 1467: ``line 0x02001003 beat 2 holds 0xa22af963...e841f9c3 in the DRAM, the last write was 0xa22af963...e84df9c0``
   * - Order
     - 0.938 ns seeds 14, 133; 0.833 ns seeds 62, 70
     - seed 14 at 0.938 ns, cycle 2566: ``sequencer CA 0x0080/0x0002, expected ACT bank 1 row 0x21 col 0x0``

Data: stimulus beyond SEC-DED
-----------------------------

The message comes from the model's own check of each line it accepts. The design and the model do not part here: both take the same word. The bench plants an uncorrectable word by flipping bits 0 and 1 of the beat's first 40-bit code word, and the DRAM model also flips one random bit in 8% of the beats. When the random flip lands in the same code word, three bits are wrong, and SEC-DED takes the syndrome for a single error and corrects a fourth bit. The word reads as corrected with wrong data. Where the other channel's word is uncorrectable (both channels carry the planned flips) or the other channel is fenced, the select rules return it, as the specification says they must.

``scripts/triple_errors.py`` reads the code's columns from the bench package and, for each such failure, finds the third flip that turns the written word into the one the model read. All 12 are explained, each by a flip in the planned code word (seed 17 at 0.833 ns: bits 0 and 1 planned and bit 18 or 19 flipped, the other of the two miscorrected). A log whose difference is not a triple error is reported as unexplained and fails the script.

Fix: ``eco2/01-planned-flips-bench.patch`` draws the random flip as before, so that the rest of the stream is unchanged, and applies it only where the code word carries no planned flip. With it all 12 runs pass. Of the sign-off's twelve runs at 0.938 ns, only the two random ones change, and only in their counts of corrected words (seed 1: 31 in place of 33 on channel 1; seed 2: 19 in place of 17 on channel 0 and 4 in place of 6 on channel 1).

Order: what the specification did not fix
------------------------------------------

The design and the model part at the first command of a re-issue that names a line: in seed 14 at 0.938 ns, the ACT in cycle 2566. The model had taken three lines as withheld at the arrival of their words (cycles 2465, 2483 and 2501) and expected their re-issues in that order. A copy of the bench with a monitor on the line buffer's verdicts and the retry controller's choice shows what the block did:

.. code-block:: text

   2468 result slot 8 withheld
   2469 re-issue taken, history entry 0
   2537 result slot 8 done (its re-issue)
   2542 result slot 9 withheld
   2548 result slot 10 withheld
   2549 re-issue taken, history entry 1 (waiting entries 1 and 3)

The block compares lines in RD order through its two-entry line buffer, and no compare starts while a withheld line waits for its re-issue, so slots 9 and 10 were compared only behind slot 8's re-issue. Both were then withheld, and the retry controller took the waiting line in the lower history entry, slot 10. The specification said that lines behind a withheld line wait, but not that their compare waits, and fixed no order among waiting re-issues. The model assumed compares at arrival and the order of withholding. Seeds 133, 62 and 70 part in the same way.

Fix: doc/interface.rst now states the compare order of the line buffer (at most two lines wait for re-issue, the two oldest not yet returned, and a line held back gets its counts, its withholding and any fence it causes when it is compared) and that the order between two waiting re-issues is free. The order changes no data, because a withheld line never shares its line with an unretired write and returns keep RD order. The block's choice follows the history entry, which no port shows, and fixing an order would put a comparison of slot ages in front of the retry entry, the block's slowest path, for no change at the ports. ``eco2/02-reissue-order-bench.patch`` makes the model check exactly that. The Murphi models take the case first (doc/model_checking.rst): any order among waiting lines, three lines waiting at once in the message model, and a re-issue meeting a replay in either order. They found no fault.

Wider stimulus
--------------

The random test kept alerts away from reads in flight, so a replay met a re-issue only in the four cases of ``+test=reissue``. ``eco2/03-alert-read-stimulus-bench.patch`` places alerts while reads are in flight, and alerts from 10 cycles before to 10 cycles after word 3 of a line that the bench makes withheld, and checks that each such alert gives one replay, one count and no fence, in the order the specification fixes outside the 8-cycle band. With 01 and 03 and the first form of 02, seed 62 at 0.938 ns failed in cycle 348: the model took slot 3 as waiting from the arrival of its words in cycle 282, while the block compared it only in cycle 329, behind slot 2's re-issue. This is the compare order above again, and 02 was revised to follow it.

Result
------

With the four patches of ``eco2/`` (commit 53bb43c), ``make eco2-seeds`` runs the same 400 seeds on the corrected bench, and all pass. ``make eco2-bench`` passes the twelve sign-off runs at 0.938 ns, and ``make eco2-bench-cases`` sees each of the three kept RTL edits fail as named. The bench counts what it could and could not judge:

.. list-table::
   :header-rows: 1

   * - Period
     - Runs passed
     - Alerts beside withheld lines, placed
     - Orders judged outside the band
     - Orders not judged (late compare)
     - Lines compared late
     - Replay and re-issue meetings
   * - 0.938 ns
     - 200 of 200
     - 499
     - 80
     - 37 and 49 sequence starts
     - 1,291
     - 368
   * - 0.833 ns
     - 200 of 200
     - 492
     - 66
     - 45 and 43 sequence starts
     - 1,289
     - 384

A line compared late is one whose compare the model cannot place to the cycle: held back behind a waiting line, or with both places of the line buffer possibly taken under back-pressure on the read-data port (``sch_rd_ready`` high 40% to 90% of cycles). For such a line the model accepts either order where the 8-cycle band or the rule that an idle sequencer takes a waiting line at once would decide, and counts it.

No run showed a fault of the design, so no layout changes: the corrections are release 1.3.1, release 1.3's layout judged with the corrected bench, and the metal-only margin of the respin is still unmeasured.
