D3, the released levels rebuilt after the low-power build's flow changes
========================================================================

The low-power build changed two shared stage scripts: the placement stage holds the SRAM read data
nets out of its repair (commit 18f0c27), and the tree stage gained the bank gate taps, the gate
leaf buffers, the gate branch buffers and the leaf sizing, the last only under the build's
``RBD_LEAF_SLEW_NS`` (commits 18f0c27 and 46b7764, and 3896000 and 3f1d5c9 inside the sizing). Run D3 rebuilt the
released levels on a clean clone with an empty build folder and compared their stage digests with
the committed ones (``scripts/compare_digests.py``):

* release 1.1 at commit 18f0c27, ``make digests`` from synthesis to detailed routing, against
  ``runs/r3_digests/``;
* the grade at commit 46b7764 (its synthesis began at 18f0c27, whose synthesis and placement
  scripts equal 46b7764's), its stages from placement to the clock leaf ECO, against
  ``runs/r6_digests/``.

Both passed. Every part of every stage is the same, except the trunk stage's pin access indexes,
the router's numbering of cell classes, which R7 and R8 showed differ between runs as well::

    compare_digests: 5_2_trunk ACCESS_INDEXES: differs (numbering only, not failed) (48713 and 48713 lines)
    compare_digests: 5_3_route ACCESS_INDEXES: same (185315 and 185315 lines)
    compare_digests: pass

    compare_digests: 5_2_trunk ACCESS_INDEXES: differs (numbering only, not failed) (58464 and 58464 lines)
    compare_digests: 5_5_leaf_eco ACCESS_INDEXES: same (191268 and 191268 lines)
    compare_digests: pass

A second rebuild on a clean clone of commit 8e72c34, which holds the tree stage's last changes
(commits 3896000 and 3f1d5c9, inside the code that runs only under the build's variable), gave the
same result for both levels: every part equal to R3's and R6's, except release 1.1's trunk stage
pin access indexes, which again differ in numbering only. ECO 1 and ECO 2 start from release 1.1's final database and run none of the changed
scripts. The release run of 1.5 compares every level again.
