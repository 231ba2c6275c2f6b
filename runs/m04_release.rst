m04 Release 1.4 and release 1.2.1, whole sign-off and release bars, run r16
===========================================================================

Run r16 is ``make signoff`` on a fresh clone of commit 4be996d, with ``build/`` a link to an empty folder. It is the first whole run with four configurations at a time (commit bb35c7a), after run r15 lost ECO 1's sign-off to the kernel with five side by side. The release bars of releases 1.4 and 1.2.1 were then run on the same build, each with its own ``--out``.

How the run went
----------------

The first recipe line of ``make signoff``, which builds release 1.0.1 with its views and checks, the respin and the patched copies one after another, was run by hand first (19:33 to 19:55). The full ``make signoff`` followed once the release bars on run r15's build had ended (below), so that no more than four sign-off runs shared the memory. It found that step up to date and ran the five configurations four at a time, each building its layout and running the project's checks before its sign-off, from 19:58 to 23:24. Release 1.2.1's release bars ran beside release 1.4's sign-off for its last hour. The most memory seen in use was 31 GB of 47, with four sign-off runs at once. No run was killed.

.. code-block:: text

   SIGNOFF PASS penpont_dmc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS penpont_dmc_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS penpont_dmc_respin: 31 passed; not applicable: antenna, levels, faults
   CORRELATION PASS
   SIGNOFF PASS penpont_dmc_4800: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS penpont_dmc_metal: 31 passed; not applicable: antenna, levels, faults

Each run compared its figures with the rows of ``runs/signoff.csv`` that run r15 recorded (the ``record`` check, one more than in r15, which recorded), and every one passed. The figures that the five runs printed equal r15's to the digits printed.

Byte for byte
-------------

The final DEF and netlist of all five layouts have the sha256 sums of run r15's build, release 1.4's among them:

.. code-block:: text

   d2d72292557e6d48465792deade0748652a10ccaf252385e71ae48cda685a0dd  build/metal/final/penpont_dmc.def
   5fde34a5674869274c73fad4f42838d7651fd6a6f8674d427e9662a5ca91ba71  build/metal/final/penpont_dmc.v

Release bars
------------

``signoff run CONFIG --release -j 8`` with an ``--out`` folder of its own:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Build
     - Result
   * - ``signoff/penpont_dmc_metal.toml``
     - run r15's build, its clone brought to commit 4be996d (no build input changed since bb35c7a), 32 minutes
     - ``SIGNOFF PASS penpont_dmc_metal: 31 passed``
   * - ``signoff/penpont_dmc_4800.toml``
     - run r16's build, 35 minutes
     - ``SIGNOFF PASS penpont_dmc_4800: 31 passed``
   * - ``signoff/penpont_dmc_metal.toml``
     - run r16's build
     - ``SIGNOFF PASS penpont_dmc_metal: 31 passed``, 32 minutes

The release bars of release 1.4's run on r16's build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  design       14 of 14 items passed, 210 s
   PASS  frozen       9 of 9 items passed, 249 s
   PASS  placement    4 of 4 items passed, 285 s
   PASS  grid         7 of 7 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  parasitics   3 of 3 items passed, 523 s
   PASS  electrical   19 of 19 items passed, 524 s
   PASS  corners      14 of 14 items passed, 531 s
   PASS  slack        63 of 63 items passed, 531 s
   PASS  rtl          6 of 6 items passed, 885 s
   PASS  equiv        6 of 6 items passed, 950 s
   PASS  crossings    9 of 9 items passed, 1018 s
   PASS  bench        17 of 17 items passed, 1059 s
   PASS  macros       11 of 11 items passed, 1261 s
   PASS  coverage     3 of 3 items passed, 1385 s
   PASS  routing      6 of 6 items passed, 1624 s
   PASS  gatesim      24 of 24 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  power        5 of 5 items passed, 1709 s
   PASS  mutants      2 of 2 items passed, 1845 s
   PASS  ir           2 of 2 items passed, 1859 s
   PASS  exceptions   3 of 3 items passed, 1915 s
   PASS  constrained  26 of 26 items passed, 1916 s
   PASS  clocks       33 of 33 items passed, 1917 s
   PASS  sdc          31 of 31 items passed, 1920 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS penpont_dmc_metal: 31 passed; not applicable: antenna, levels, faults

Tags ``v1.4`` and ``v1.2.1`` mark the commit that records this run.

CI (``.ci/run`` with an empty ``HOME``, on a fresh clone of commit d5bbc69, which changes only documents after 4be996d) passed in 18 minutes 13 seconds while release 1.4's release bars ran beside it.

Not run or not judged
---------------------

The release bars of releases 1.0.1, 1.1 and 1.3.1, which are replaced, were not run again. The DRC check draws 39 of the die's 192 windows, as in every run. The items left open at release 1.4 are listed in the README and in :doc:`../doc/releases`.
