s00 ECO 1's patch at its divergence point
=========================================

The respin carries spare cells for a later metal-only change in the control logic (retry and fence, command history, host command, register bank, lockstep first-cause and the error outputs). The pool is sized from ECO 1, the one functional change the block has had. ECO 1's patch (runs/r11) was cut at gates that the release layout already had. Run s00 cuts it where the patched functions first differ from the release's, which gives the logic that such a change adds when every equal net of the release is reused.

``scripts/eco_divergence.py`` takes the synthesis of the frozen RTL, the synthesis of the patched copy and the changed endpoints of the cone comparison (``build/eco1/cones/changed.txt``: 274 changed, 3 new, none unproved). Every gate output in the changed endpoints' cones of the patched netlist is compared with the nets of the release netlist over the shared leaves (register outputs matched by name, macro outputs and input ports). Equal structure is taken as equal. Otherwise random patterns (4,096) pair the net with release nets of the same signature, and the equivalence checker's SAT solver (``$(SAT)``) proves or parts each pair, one candidate per net in each round. Every solution that parts a pair is checked by simulation and added as a pattern, which drops the other candidates that it parts. The patch is every gate between a changed endpoint and the first nets that have an equal in the release, plus the new registers.

Run s00 is the command of ``make respin-divergence``, run by hand at commit 070ed46 on the existing synthesis of release 1.0.1 and ECO 1's synthesis and cone comparison, with 4 threads. It took 204 s, of which 83 s went to reading the Liberty files and netlists:

.. code-block:: text

   round 1: 1978 miters, 637 patterns from solutions, 21550 candidates dropped, 188 s
   round 2: 141 miters, 649 patterns from solutions, 18 candidates dropped, 202 s
   round 3: 3 miters, 649 patterns from solutions, 0 candidates dropped, 202 s
   cone_nets 3787
   nets_equal_structure 758
   nets_equal_solver 1473
   nets_without_equal 1556
   nets_without_candidate 1051
   nets_undecided 0
   nets_candidates_cut 0
   cut_points 714
   patch_gates 953
   registers_new 3
   release_gates_unused 808

No miter ran out of time, and no net was left with an untried candidate. Of the 1,556 nets without an equal, 1,051 have a signature that no release net shares, and the rest were parted by the solver. The patch is cut at 714 release nets (204 equal in structure, 510 proved by the solver). The folder ``build/respin/divergence`` holds the counts, the table by master, the patch's gates and the cut points.

Patch by family
---------------

The family is the master without its drive strength and threshold voltage. ECO 1's added cells are the 1,073 gates of its patch, its three flip-flops and one buffer that repair put in for slew. Its removed cells are layout cells, and the release column here counts the synthesis gates that nothing reads once the changed endpoints take their new sources. The last column is the proposed pool, derived below.

========  ===========  ========  ============  ========  ============
Family    Divergence   ECO 1     Release       ECO 1     Pool, two
          patch        added     synthesis,    removed   changes
                                 unused
========  ===========  ========  ============  ========  ============
AO32      215          219       202           178       430
INV       182          210       146           167       364
OA211     104          104       64            61        208
OA332     47           47        51            51        94
OA331     43           43        50            50        86
OA22      41           43        24            25        82
OA21      39           39        18            21        78
AO21      30           29        35            47        60
NAND2     28           30        13            16        56
OAI21     24           24        22            21        48
AND3      23           28        17            20        46
AND2      21           41        6             19        42
OR3       18           21        10            12        36
OR5       17           22        1             3         34
AO221     14           15        20            20        28
NOR2      14           19        11            15        28
AO332     14           14        12            12        28
OR4       13           20        22            23        26
OR2       13           49        15            17        26
AND4      11           14        19            21        22
OAI22     11           11        15            18        22
AOI21     10           10        19            23        20
AO331     9            9         5             5         18
AND5      5            5         8             8         10
OA33      3            3         2             2         6
DFFHQN    3            3         0             0         6
XOR2      3            3         0             0         6
AO33      1            1         1             1         2
AO31      0            0         0             7         0
AO22      0            0         0             3         0
AOI211    0            0         0             2         0
BUF       0            1         0             2         277
HB1       0            0         0             0         277
Total     956          1,077     808           870       2,466
========  ===========  ========  ============  ========  ============

Why the two cuts differ
-----------------------

Both patches share 946 gates. ECO 1's comparison cut at nets of the release layout's netlist and tried at most the first three layout nets of the same signature. 55 nets of its patch have an equal in the release synthesis that it did not find. For 47 of them the release net is also in the layout's netlist, in a signature class of 5 to 244 layout nets whose functions differ only where random patterns never go, but not among the first three. The other 8 have no net of that name and signature in the layout's netlist. Those 55 gates and the 75 gates below them are ECO 1's extra 130 (37 OR2, 30 INV and 22 AND2 among them). In the other direction, 10 gates here lie under nets at which ECO 1 cut. Those nets equal nets of the layout's netlist but none of the release synthesis, because the layout's timing repair rewrites logic. The removed counts were not traced cell by cell. ECO 1's cut reuses fewer release nets, so more release cells drive nothing, and 14 of its removed cells are of families (AO31, AO22, AOI211, BUF) that the synthesis count does not hold.

Spare pool proposal
-------------------

The logic part is the divergence patch twice, family by family, so that two changes of ECO 1's size fit: 1,912 cells, six of them flip-flops. The six are scan flip-flops (SDFHx1), as every register of the layout is.

For hold, one cell is kept for every changed endpoint of each change, 277 a change and 554 in all, half buffers and half delay cells. This is generous against the data. ECO 1's stage inserted no hold buffer (hold at FF went from +8.6 to +8.1 ps by the stage's own timer). The release's hold repair left 2,645 buffers (1,652 BUFx2, 993 BUFx4), none of them on the 274 endpoints that ECO 1 changed. On the data pins of the control units it put 329 buffers on 167 of the host command's 249 registers, which capture scheduler inputs, 3 on 2 of the retry controller's 250, 5 on 5 of the lockstep checker's 1,358, and none in the command history or register bank. The rule therefore covers every control unit at the release's own rate, except a change that rewires most of the host command's input registers. The release's repair used no delay cell because the kit's delay cells are on the synthesis and repair dont-use list, whereas the spare stage places them by name.

The pool is 2,466 cells of about 237 um2 (200 um2 of logic at the patch's own masters, 37 um2 of BUFx2 and HB1xp67), 3.3% of release 1.0.1's standard-cell area of 7,103 um2. 681 of the patch's 956 cells belong to families that the respin's spare kinds (``flow/respin.tcl``) lack (AO32, OA211, the other AO and OA cells, and every AND and OR gate). A metal-only change must build these from the simple spare gates, so a pool of those kinds needs more cells than the counts above.

Not checked
-----------

The solver's proofs were taken on its exit code, its answer line and a non-empty proof file, and were not checked by a separate checker. Each of its solutions was checked by simulation. The script was seen to stop with a stand-in solver that exits 1, one that answers UNSATISFIABLE without a proof, and one whose solution does not part the nets. With a stand-in that never answers, every miter counted as not equal and the patch grew to 3,028 gates. These stand-ins are not kept in the project. The overlap with ECO 1's patch, the signature classes of the layout and the hold-buffer counts were taken once from the netlists of the release layout and ECO 1's patch list, and no make target repeats them. No layout was built with the proposed pool.
