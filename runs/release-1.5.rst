Release 1.5 (commit b0e7a67): release runs on a clean build
===========================================================

Release 1.5 of Zumaia-HGE is commit b0e7a67: the 1.2 GHz grade of version 3, laid out afresh from RTL with
``core_clk`` at 833 ps on release 1.4's outline and pins (runs/grade-1.rst). Release 1.4 stays the 1.0 GHz part. The
release was reached in two steps on one clean build, given here as they happened.

1. A fresh clone of commit bfd9935 under /work, with build/ a link to an empty folder, HOME an empty folder and only
   PATH and the kit's variables set, ran ``make signoff RELEASE=1 THREADS=8`` with sign-off 1.6d on the 15-core
   machine from 17:39. It rebuilt releases 1.1 to 1.4, held their routed DEFs to runs/routed-defs.sha256, laid out the
   grade, ran the project's checks on the layouts of releases 1.4 and 1.5, and ran both sign-offs with ``--release -j
   5``: the grade's from 17:46 to 19:00 and release 1.4's from 17:50 to 19:06. It ended after 86 min with exit status
   2. Release 1.4 passed. The grade's run passed 31 checks and failed the frozen check, ``frozen.start: there is no
   file build/eco2/layout/final.def``: the target had started the grade's run before release 1.4's routed DEF, the
   start of the grade's frozen check, was built.
2. Commit b0e7a67 makes ``make signoff`` and ``make signoff-all`` start the grade's run once that DEF is built, and
   adds records. At 19:03 the clone was fast-forwarded to it (nothing that the grade's configuration reads changed),
   and the grade's release run ran on the same build with ``signoff run signoff/zumaia_hge_1g2.toml --release -j 8``,
   the command that ``make signoff RELEASE=1`` runs, with more jobs on the machine that had freed up.

``make signoff`` was not run again from the start on b0e7a67. Releases 1.1, 1.2 and 1.3 were rebuilt, byte for byte,
but not signed off in this build; ``make signoff-all`` signs off all five configurations and was not run for this
release.

Verdicts
--------

::

    make signoff RELEASE=1, release 1.4 (bfd9935):  SIGNOFF PASS zumaia_hge_eco2: 32 passed; not applicable: antenna,
                                                    levels (76 min)
    make signoff RELEASE=1, release 1.5 (bfd9935):  SIGNOFF FAIL zumaia_hge_1g2 (not signed off): 31 passed; failed:
                                                    frozen; not applicable: antenna, levels (74 min; step 1)
    release run, release 1.5 (b0e7a67):             SIGNOFF PASS zumaia_hge_1g2: 32 passed; not applicable: antenna, levels (48 min)

All project checks of ``make signoff`` passed. On the grade's layout: the view QA (102 items, the drop-in comparison
with release 1.4's abstract among them), the floorplan check, the clock-tree script (29.2 ps of skew at SS, bound
31 ps), the ``scan_en`` window, the SLVT share (9.8%, plan 20%) on every stage, the scan shift simulation (40 chains,
16,264 flops), the four-state reset check, version 3's core, port and result unit benches on the grade's copy, and
the stop bench on version 3's copy and the grade's (108 stops and 497,314 STAT_FRAMES reads each). On release 1.4's:
the view QA (100 items), held nets, the ECO 2 spare check, the mask list (12 metal and via layers differ), the
floorplan check, the clock-tree script, the SLVT share (0.1%), the scan shift simulation (40 chains, 16,261 flops),
the four-state reset check and ECO 2's unit benches.

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Release
     - Routed DEF
     - SHA-256
   * - 1.1 (and 1.0)
     - build/layout/final.def
     - e1394455d9d4c58f4f4f08be56c3c950bc8382ef45dac9904d2b89c144a1e5e9
   * - 1.2
     - build/eco/layout/final.def
     - a862c9a86226442f68ddf677c60b6ae86019d742ea7ec9afe861da4117312391
   * - 1.3
     - build/spares/layout/final.def
     - e74470a374c1e3f56359175dc815353510ce1724e00734cc0bfec2755bf4233f
   * - 1.4
     - build/eco2/layout/final.def
     - 33b4c72456271b9eb7a98440c70cfa9dfecbe81b78c3cc8f691b6d7448f45b07
   * - 1.5
     - build/grade/layout/final.def
     - 076a9a77dcea4e09e2c99d4f50ff59ccbe340ed51c3eedb49ceaac40db4f06ae

Releases 1.1 to 1.4 equal their recorded checksums (``make signoff`` checks them against runs/routed-defs.sha256),
and the grade's equals the development build's.

The grade's release run
-----------------------

The grade's release run, as it printed its checks (in the order they ended)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 74 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  structure    6 of 6 items passed, 117 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  frozen       4 of 4 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  crossings    7 of 7 items passed, 339 s
    PASS  parasitics   3 of 3 items passed, 449 s
    PASS  electrical   13 of 13 items passed, 450 s
    PASS  slack        42 of 42 items passed, 455 s
    PASS  corners      11 of 11 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  macros       11 of 11 items passed, 866 s
    PASS  bench        16 of 16 items passed, 1239 s
    PASS  coverage     3 of 3 items passed, 1310 s
    PASS  power        4 of 4 items passed, 1483 s
    PASS  exceptions   3 of 3 items passed, 1515 s
    PASS  constrained  19 of 19 items passed, 1516 s
    PASS  clocks       16 of 16 items passed, 1516 s
    PASS  sdc          23 of 23 items passed, 1516 s
    PASS  rtl          7 of 7 items passed, 1829 s
    PASS  ir           2 of 2 items passed, 1877 s
    PASS  routing      6 of 6 items passed, 2159 s
    PASS  drc          3 of 3 items passed, 2668 s
    PASS  gatesim      24 of 24 items passed, 2776 s
    PASS  mutants      2 of 2 items passed, 2832 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       24 of 24 items passed, 83 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zumaia_hge_1g2: 32 passed; not applicable: antenna, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 1.0 GHz
     - Release 1.5, 1.2 GHz
   * - setup slack, func, SS (ns)
     - +0.030332
     - +0.027387
   * - hold slack, FF (ns)
     - +0.008954
     - +0.006396
   * - power on the workload (mW)
     - 59.19
     - 73.39
   * - static drop, worse rail
     - 1.157%
     - 1.397%
   * - lane_rate
     - 0.4988
     - 0.4988
   * - SLVT share (project script)
     - 0.1%
     - 9.8%
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

Release 1.4's figures equal those of its release 1.4 run, and the grade's those of its ``--record`` run on the
development build of 1e567f5, to the last digit. The record check passed in both configurations (16 of 16 each), and
the lock check found the 161 locked files unchanged.

Views
-----

The grade's LEF, Liberty at SS and FF and SDC of both modes are committed under views/release-1.5/, and the rebuilt
check found them equal to those just built. Its netlist, parasitics and GDS are built, not committed:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - build/grade/views/zumaia_hge.v
     - 10,408,636
     - a0f27a34e39deb6fe7c45535203aeedf021662dd833b3aeb88145a5ca11b0dfb
   * - build/grade/views/zumaia_hge.gds
     - 110,065,920
     - 9bd3bc7a9c192ee5524f6a27b9136915c17f2baf016702bb4fb84255fb59869a
   * - build/grade/views/zumaia_hge_SS.spef
     - 91,619,539
     - 39caca05efb21e4f5ea6eb5e1ccb438614dbeeeee8cfc57196f71d52cf8a19b5
   * - build/grade/views/zumaia_hge_FF.spef
     - 91,619,654
     - 52914d8fa7bc3df9d9861cb010a439313db83824c1cde8f10e5f0be61cb4047e

Release 1.4's built views are byte for byte those of runs/release-1.4.rst (GDS 108,495,332 bytes, sha256
5699056c...).

What changed since 1.4
----------------------

Release 1.5 adds the 1.2 GHz grade: grade/rtl.patch on ECO 2's copy (the result stage and the frame count), the
grade's constraints under constraints/1g2/, its layout settings and view script under flow/, grade/grade.mk and its
unit bench, signoff/zumaia_hge_1g2.toml, views/release-1.5/ and the documents. The release's own flow scripts are
unchanged, and releases 1.1 to 1.4 rebuild byte for byte. ``make signoff`` now signs off the two parts that ship and
holds releases 1.1 to 1.3 to their recorded DEFs; ``make signoff-all`` signs off all five. CI runs the grade's flow
in place of release 1.1's. ECO copies are made again only when their sources change. The mutant proofs now include a
miter for 27 that closes in about 20 s, and mutant 15's harness stands under a target of its own.
