f01 Release 1.2.1 with every clock gate open, run r18
=====================================================

Run r17 left release 1.2.1's drop with every clock gate open unmeasured: ``make grade-check-virus`` was stopped after 30 minutes in the pass that bounds the logic below the opened registers. That pass raises each output through the pins of its net, and an output that drives no net had none, so it never rose and the pass never ended. Commit ea30a03 sets such an output on its own pin and fails the pass after 200 rounds.

Run r18 ran ``make grade-check-virus THREADS=4`` and ``make respin-check-virus THREADS=4`` side by side on the working build of run r17's layouts with the script of commit ea30a03, each in 7 min 44 s, kept bad inputs included (five fail as they must on each layout).

.. code-block:: text

   release 1.2.1 (build/ddr5_4800)
   load                                  mW      VDD mV         VSS mV         VDD at 1.25x  VSS at 1.25x
   bench activity                        84.89   7.99 (1.14%)   13.49 (1.93%)  1.43%         2.41%
   every clock gate open                 96.87   8.65 (1.24%)   14.05 (2.01%)  1.55%         2.51%
   gates open, logic below at its bound  108.26  10.33 (1.48%)  14.88 (2.13%)  1.85%         2.66%
   sign-off, bench activity              84.89   8.01 (1.14%)   13.50 (1.93%)
   virus: logic below the opened registers at its bound, 8 passes, 108.259 mW
   PASS correlation: at the bench's activity, against the sign-off: power +0.00%, VDD -0.30%, VSS -0.08% (at most 1%)
   VIRUS DROP PASS

   release 1.5 (build/respin)
   virus: logic below the opened registers at its bound, 7 passes, 97.273 mW
   every clock gate open                 87.30   8.16 (1.17%)   12.60 (1.80%)  1.46%         2.25%
   VIRUS DROP PASS

Release 1.5's figures equal run r17's in every digit, so the change alters nothing where every output drives a net. With ``VIRUS_MAX_PASSES=2`` the script stops on release 1.5's layout with "virus: the bound did not settle in 2 passes".

The same run tried the ``tool:`` row of ``signoff/pending`` again with signoff 1.6d: a configuration of release 1.5 with an ``[[inserted]]`` hold of every clock gate's SE pin at 1 ran ``--only power,ir``. Both passed, but at the bench's own load (76.417 mW, VSS 1.73%): the activity file shows SE at 0, since the sign-off holds only inputs that the netlist adds and the netlist drives SE. The row stays open.

Whole sign-off from a fresh clone
---------------------------------

The same run cloned commit 5b38659 into a new folder beside the project, linked ``build`` to an empty cache folder and ran ``make signoff`` with an empty ``HOME``: release 1.0.1's layout, the copies, the respin and both sign-offs side by side, in 56 min 22 s.

.. code-block:: text

   SIGNOFF PASS penpont_dmc_4800: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS penpont_dmc_respin: 31 passed; not applicable: antenna, levels, faults
   PASS  record       16 of 16 items passed
   CORRELATION PASS
   VIRUS DROP PASS

Both final DEFs equal the working build's of run r17 byte for byte (sha256 f81e27f5... for release 1.5, b082a66e... for release 1.2.1), and every sign-off figure is r17's: setup +117.2 and +30.4 ps, hold +14.7 and +9.0 ps, 76.42 and 84.89 mW, VSS 1.73% and 1.93%.

``signoff run signoff/penpont_dmc_respin.toml --release`` on the fresh clone's build then ended ``SIGNOFF PASS penpont_dmc_respin: 31 passed``.
