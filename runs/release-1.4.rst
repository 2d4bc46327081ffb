Release 1.4 (commit 2dd4da9): release runs on a clean build
===========================================================

Release 1.4 of Zumaia-HGE is commit 2dd4da9: version 3 of the block, made by ECO 2 in metal and vias alone on
release 1.3's routed layout, with seven of its spare cells (runs/eco-2.rst). It was reached in steps on one clean
build, and the steps are given here as they happened, since the first commit's ``make signoff`` found a fault in the
target itself.

1. A fresh clone of commit 3839c92, with build/ a link to an empty folder and HOME an empty folder, ran ``make
   signoff THREADS=8`` with sign-off 1.6d from 06:56. Its spare stage was stopped from 07:17 to 07:45, while the
   development build's record run of ECO 2 was still going, to keep four sign-off runs from sharing the 47 GB of
   memory; the stage then went on from where it stood.
2. At 07:45, before the ECO 2 run began, the clone was fast-forwarded to 8ddfd6f, which adds the ECO 2
   configuration's rows of runs/signoff.csv (from its ``--record`` run on the development build), records,
   documents and the proofs under formal/, and nothing that ``make signoff`` builds.
3. ``make signoff`` ended after 2 h 29 min with exit status 2: releases 1.1, 1.2 and 1.3 passed, and ECO 2's run
   failed size, equiv and gatesim (``files.synth: there is no file build/eco2/synth/zumaia_hge.v``) and record
   (synth_cells not measured), with its other 28 checks passed. ECO 2's stage does not read its reference netlist,
   unlike ECO 1's, so nothing in ``make signoff`` built it; the development build had it from ``make eco2-synth``.
4. Release runs of releases 1.1, 1.2 and 1.3 started on that build once ``make signoff``'s run of each had ended,
   at 08:30, 09:03 and 09:25, with at most three sign-off runs at a time.
5. Commit 2dd4da9 makes ``make signoff`` (and ``make eco2-signoff``) build ECO 2's reference netlist before the
   ECO 2 run. At 09:29 the clone was fast-forwarded to it, which also brings 76910b4, the ECO 2 bench's check that
   catches mutant 15 (runs/eco-2.rst), and documents; the runs of releases 1.2 and 1.3 were then under way, and none
   of the changed files is read by their configurations. ``make eco2-synth`` built the reference netlist
   (sha256 55641b0f..., byte for byte the development build's), and ECO 2's release run started at 09:29 on the same
   build. A first ECO 2 release run, started at 09:28 before the fix, was stopped after its first checks.

``make signoff`` was not run again on 2dd4da9; its ECO 2 sign-off run, with the reference netlist present, is
covered by ECO 2's release run, which runs every check with the release bars. The commands of the release runs::

    signoff run signoff/zumaia_hge.toml --release -j 5
    signoff run signoff/zumaia_hge_eco1.toml --release -j 5
    signoff run signoff/zumaia_hge_spares.toml --release -j 5
    signoff run signoff/zumaia_hge_eco2.toml --release -j 5

Verdicts
--------

::

    make signoff, release 1.1:   SIGNOFF PASS zumaia_hge: 31 passed; not applicable: frozen, antenna, levels
    make signoff, release 1.2:   SIGNOFF PASS zumaia_hge_eco1: 32 passed; not applicable: antenna, levels
    make signoff, release 1.3:   SIGNOFF PASS zumaia_hge_spares: 32 passed; not applicable: antenna, levels
    make signoff, release 1.4:   SIGNOFF FAIL zumaia_hge_eco2 (not signed off): 28 passed; failed: gatesim, size,
                                 equiv, record; not applicable: antenna, levels (no reference netlist, step 3)
    release run, release 1.1:    SIGNOFF PASS zumaia_hge: 31 passed; not applicable: frozen, antenna, levels (58 min)
    release run, release 1.2:    SIGNOFF PASS zumaia_hge_eco1: 32 passed; not applicable: antenna, levels (61 min)
    release run, release 1.3:    SIGNOFF PASS zumaia_hge_spares: 32 passed; not applicable: antenna, levels (58 min)
    release run, release 1.4:    SIGNOFF PASS zumaia_hge_eco2: 32 passed; not applicable: antenna, levels (62 min)

All four release runs end in **SIGNOFF PASS**, so the shipped block, release 1.4, is signed off at commit 2dd4da9,
and releases 1.1, 1.2 and 1.3 still rebuild and sign off. signoff/pending is empty. The record check passed in every
release run (16 of 16 figures each); ECO 2's figures equal those of its record run on the development build of
3839c92 to the last digit (setup +0.030332 ns, hold +0.008954 ns, 59.191 mW). The lock check found the 151 locked
files unchanged in every run. The project's own checks in ``make signoff`` passed on all four layouts; on release
1.4's: view QA (100 items), held nets, the ECO 2 spare check, the mask list, the floorplan check (90 items), the
clock-tree script, the SLVT share (0.1%), the scan shift simulation (40 chains, 16,261 flops), the four-state reset
check and the unit benches of ECO 2's copy.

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

Each is byte for byte that of the development builds and of the earlier releases.

ECO 2's release run, as it printed its checks (in the order they ended)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 158 s
    PASS  crossings    7 of 7 items passed, 176 s
    PASS  frozen       8 of 8 items passed, 203 s
    PASS  lvs          7 of 7 items passed, 311 s
    PASS  macros       11 of 11 items passed, 798 s
    PASS  electrical   13 of 13 items passed, 1187 s
    PASS  parasitics   3 of 3 items passed, 1188 s
    PASS  slack        42 of 42 items passed, 1192 s
    PASS  corners      11 of 11 items passed, 1192 s
    PASS  equiv        6 of 6 items passed, 1207 s
    PASS  power        4 of 4 items passed, 1379 s
    PASS  routing      6 of 6 items passed, 1545 s
    PASS  ir           2 of 2 items passed, 1846 s
    PASS  bench        16 of 16 items passed, 1935 s
    PASS  exceptions   3 of 3 items passed, 2008 s
    PASS  constrained  19 of 19 items passed, 2009 s
    PASS  clocks       16 of 16 items passed, 2009 s
    PASS  sdc          23 of 23 items passed, 2009 s
    PASS  coverage     3 of 3 items passed, 2134 s
    PASS  rtl          7 of 7 items passed, 2634 s
    PASS  gatesim      24 of 24 items passed, 3271 s
    PASS  drc          3 of 3 items passed, 3422 s
    PASS  mutants      2 of 2 items passed, 3585 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       27 of 27 items passed, 132 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zumaia_hge_eco2: 32 passed; not applicable: antenna, levels

Its mutants check caught 27 of 30 (bar 26) and 20 of 20 in the control; the survivors are 19, 27 and 30 (mutant 15
is caught by the overrun run's new check). Releases 1.1, 1.2 and 1.3 count 26 of 30 with their own benches.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO 1 on 1.1)
     - Release 1.3 (spares on 1.2)
     - Release 1.4 (ECO 2 on 1.3)
     - Target of release 1.4
   * - cells added
     - 116
     - 1,218
     - 0
     - 0
   * - cells removed
     - 26
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 317
     - 332
     - 25
     - at most 25

Figures
-------

From the release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - setup slack, func, SS / TT / FF (ns)
     - +0.034 / +0.191 / +0.243
     - +0.034 / +0.166 / +0.223
     - +0.034 / +0.167 / +0.222
     - +0.030 / +0.149 / +0.211
   * - setup slack, shift, SS (ns)
     - +0.743
     - +0.744
     - +0.744
     - +0.738
   * - hold slack, FF / SS (ns)
     - +0.009 / +0.025
     - +0.009 / +0.025
     - +0.009 / +0.025
     - +0.009 / +0.025
   * - power on the workload, TT (mW)
     - 59.139
     - 59.141
     - 59.192
     - 59.191
   * - static drop
     - 1.156%
     - 1.156%
     - 1.157%
     - 1.157%

Mask list
---------

``make eco2-masks`` in ``make signoff`` compared release 1.3's GDS with release 1.4's layer by layer (KLayout's XOR in
40 µm tiles)::


    layer  name  class  xor polygons  xor area (um2)
    20/0   M2    metal  295           1.2867
    21/0   V1    via    172           0.0557
    25/0   V2    via    424           0.1374
    30/0   M3    metal  317           2.1499
    35/0   V3    via    270           0.1166
    40/0   M4    metal  207           4.2547
    45/0   V4    via    239           0.1377
    50/0   M5    metal  104           6.3822
    55/0   V5    via    34            0.0261
    60/0   M6    metal  23            1.1556
    65/0   V6    via    19            0.0195
    70/0   M7    metal  7             3.2090
    PASS  masks: only metal and via layers differ

Only M2 to M7 and V1 to V6 differ; M1, V0, M8, M9 and every device layer are equal, so a mask order for release 1.4
needs those twelve layers.

Views
-----

views/ holds release 1.4's views, which the rebuilt check of the release run found equal to the built ones (sha256,
first 16 digits): zumaia_hge.lef ba9a2ec490b197e3 (equal to release 1.3's), zumaia_hge_FF.lib 14869373f6e538bb,
zumaia_hge_SS.lib 0d5d4e59afa54560, zumaia_hge_func.sdc 84e1f351ab811125, zumaia_hge_shift.sdc ee994714fd828271 and
zumaia_hge_spares.tsv d500ed41a7a39b59. The built GDS is 108,495,332 bytes (sha256 5699056c...).

Changes since release 1.3
-------------------------

* Version 3: bit 14 of the count beat is the refined flag and ID_STATUS reads 0x5A484731 with the core ready
  (eco/eco2/rtl.patch on ECO 1's copy), with the model, cases and benches for it (eco/eco2/model.patch,
  bench.patch, bench.mk).
* The ECO 2 stage (eco/eco2/layout.tcl, route.tcl, splice.py, assemble.tcl, finish.tcl, held.py) and its
  configuration signoff/zumaia_hge_eco2.toml with 27 faults, three of them on the ECO 2 spare check (the reach item
  among them) and one on the mask list.
* The ECO 2 spare check and release 1.4's spare list (eco/eco2/spare_check.py), the mask list (eco/eco2/masks.py),
  and the scan shift simulation, floorplan check and clock-tree script counting used spares as registers.
* views/ holds release 1.4's views and spare list; release 1.3's are in views/release-1.3/.
* ``make signoff`` builds and signs off four releases with at most three sign-off runs at a time; CI runs ECO 2's
  model tests, unit benches, bench, coverage and mutants in place of ECO 1's.
* formal/: sequential proofs from reset of mutants 19 and 27; mutant 15 is shown visible at a port.
