Release 1.2 (commit 7e18673): release runs on a clean build
===========================================================

Release 1.2 of Zumaia-HGE is commit 7e18673: release 1.1's routed database with ECO 1, which makes version 2 of the
block (the count beat carries the stop reason and the hypothesis count). A fresh clone of it, with build/ a link to
an empty folder and HOME an empty folder, ran these commands with sign-off 1.6d on the same build::

    make signoff THREADS=8
    signoff run signoff/zumaia_hge.toml --release -j 6
    signoff run signoff/zumaia_hge_eco1.toml --release -j 8

The first release run started once ``make signoff`` had passed release 1.1's sign-off and went on beside the ECO's
part of ``make signoff``; the second started when ``make signoff`` had ended and went on beside the first. The
machine has 15 cores, so at most 14 threads ran at a time.

Verdicts
--------

::

    make signoff, release 1.1:   SIGNOFF PASS zumaia_hge: 31 passed; not applicable: frozen, antenna, levels
    make signoff, ECO 1:         SIGNOFF PASS zumaia_hge_eco1: 32 passed; not applicable: antenna, levels
    release run, release 1.1:    SIGNOFF PASS zumaia_hge: 31 passed; not applicable: frozen, antenna, levels
    release run, ECO 1:          SIGNOFF PASS zumaia_hge_eco1: 32 passed; not applicable: antenna, levels

All four end in **SIGNOFF PASS**, so the shipped block, version 2, is signed off at commit 7e18673.
signoff/pending is empty. The record check passed in every run, for both configurations, so no ``--record`` run was
needed. Its 16 figures equal those in runs/signoff.csv to the last digit: release 1.1's those of its own release
run, and ECO 1's those of the ECO's record run on the development build of commit 5681990 (setup +0.034148 ns, hold
+0.008962 ns). The record check does not compare the frozen figures, but they equal those of that development build
in runs/eco-1.rst (116 cells added, 26 removed, 317 nets rerouted).

Release 1.1 still rebuilds from the frozen sources: its routed DEF is byte for byte that of releases 1.0 and 1.1
(SHA-256 e1394455d9d4c58f...), its views equal those in views/release-1.1/, and the lock check found the 144 locked
files unchanged. The ECO's routed DEF has SHA-256 a862c9a86226442f....

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO 1 (shipped)
   * - lock, rebuilt, design, bench, coverage, gatesim
     - passed
     - passed; gatesim on the ECO's final netlist
   * - mutants
     - passed: 26 of 30 over all modules (bar 26), 20 of 20 in control (bar 14)
     - passed: 26 of 30 over all modules (bar 26), 20 of 20 in control, drawn from the patched RTL
   * - size, structure, equiv, rtl, crossings
     - passed
     - passed; equivalence of the final netlist with the reference netlist and with the patched RTL
   * - frozen
     - not applicable
     - passed: ports, pins, pin order, outline, placement and clock tree unchanged but for the 45 listed exceptions
   * - placement, macros, grid, routing, power, ir
     - passed
     - passed
   * - drc, lvs
     - passed
     - passed
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - passed
     - passed
   * - goals, faults (22 of 22), record
     - passed (2 goals)
     - passed (6 goals: lane rate, die area and the ECO's four targets)
   * - antenna, levels
     - not applicable
     - not applicable

The release run of the ECO configuration, as it printed its checks (sign-off 1.6d, in the order they ended)::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  crossings    7 of 7 items passed, 186 s
    PASS  frozen       7 of 7 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  lvs          7 of 7 items passed, 348 s
    PASS  electrical   13 of 13 items passed, 380 s
    PASS  parasitics   3 of 3 items passed, 381 s
    PASS  slack        42 of 42 items passed, 386 s
    PASS  corners      11 of 11 items passed, 387 s
    PASS  macros       11 of 11 items passed, 874 s
    PASS  exceptions   3 of 3 items passed, 976 s
    PASS  constrained  19 of 19 items passed, 976 s
    PASS  clocks       16 of 16 items passed, 976 s
    PASS  sdc          23 of 23 items passed, 976 s
    PASS  bench        16 of 16 items passed, 1115 s
    PASS  coverage     3 of 3 items passed, 1197 s
    PASS  power        4 of 4 items passed, 1237 s
    PASS  routing      6 of 6 items passed, 1242 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  rtl          7 of 7 items passed, 1727 s
    PASS  gatesim      24 of 24 items passed, 1994 s
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  mutants      2 of 2 items passed, 2221 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       22 of 22 items passed, 116 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zumaia_hge_eco1: 32 passed; not applicable: antenna, levels

Release 1.1's release run printed the same checks but for frozen, which is not applicable to it, with lock at 3 of 3
items and goals at 2 of 2: 31 passed.

The project's own checks in ``make signoff`` passed on both layouts. On release 1.1's: view QA (100 items), the
zero-branch proof, the floorplan check (89 items), the clock-tree script, the SLVT share (0.1%), the scan shift
simulation (40 chains, 16,240 flops) and the four-state reset check at two ``reg_clk`` phases. On the ECO's: view QA
(100 items), the frozen exceptions against the stage's own list of added and removed cells (45), the floorplan check
(89 items), the clock-tree script (core_clk skew 31.0 ps at SS), the SLVT share (0.1%, 90 cells), the scan shift
simulation through all 40 chains with the new flops (16,259 flops, 123 to 421 a chain), the four-state reset check
on the patched RTL at two ``reg_clk`` phases, the unit benches of the patched copy (core, register port, result
stage: 3,000 results, 1,000 of each reason) and the run that drives the hypothesis count to 65,535 (28,825,845
cycles, 55 s).

After the release runs, ``make scan-enable-timing`` ran on the ECO's layout of this build, with the ECO's folders
given to make (LAYOUT_STAGES=0 LAYOUT_DIR=build/eco/layout), and again as ``make eco-scan-enable-timing``, the target
added for it in the next commit, with the same figures: a change of ``scan_en`` reaches its 16,485 pins between
0.020 and 1.178 ns at SS (release 1.1: 0.014 and 1.165), and the integration notes' window for it follows.

``make paths`` on both configurations' release runs gave the worst path of each group. Release 1.1's equal
runs/release-1.0-paths.txt line for line, and the ECO's are in runs/release-1.2-paths.txt. Beyond the paths from
``result_tready`` (runs/eco-1.rst, section Timing), the ECO moved three groups by more than 2 ps. The reset
synchronizer's path to the schedule SRAM lost 19 ps in its cells, to +179 ps at SS, and the cause was not traced.
The register port's worst output path now starts at ``reg_rdata[4]``, one of the two read-data registers that
the version changed, and lost 35 ps of its 2 ns margin at SS. The SRAM group lost 9 ps at FF.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Target
   * - cells added
     - 116
     - at most 1,116
   * - cells removed
     - 26
     - at most 1,116
   * - cells resized
     - 0
     - (none set)
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 317
     - at most 1,116

The targets are twice the count of 558 (19 new and 20 changed registers, 519 cone gates) that ``make eco-count``
gave on this build, as on the development build.

Figures
-------

From the release runs; each equals the figure of ``make signoff`` on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1 (shipped)
   * - setup slack, func, SS / TT / FF (ns)
     - +0.034 / +0.191 / +0.243
     - +0.034 / +0.166 / +0.223
   * - setup slack, shift, SS (ns)
     - +0.743
     - +0.744
   * - hold slack, FF / TT / SS, both modes (ns)
     - +0.009 / +0.015 / +0.025
     - +0.009 / +0.015 / +0.025
   * - clock skew, port skew (ps)
     - 31, 11
     - 31, 11
   * - clock slew (ps)
     - 34
     - 35
   * - core_clk insertion at SS (ns)
     - 0.294
     - 0.294
   * - power on the workload at TT (mW)
     - 59.1
     - 59.1
   * - static drop (% of supply)
     - 1.16 (8.1 mV)
     - 1.16 (8.1 mV)
   * - cells after synthesis, placed instances, registers
     - 64,865, 74,465, 16,254
     - 64,697 (reference netlist), 74,555, 16,273
   * - die bounding box (µm\ :sup:`2`), utilization (%)
     - 46,084, 41.8
     - 46,084, 41.8
   * - wire length (µm)
     - 582,904
     - 585,280
   * - lane_rate
     - 0.4988
     - 0.4988
   * - coverage, lines / branches (%)
     - 98.9 / 98.0
     - 98.9 / 98.0
   * - mutants, all / control (%)
     - 86.7 / 100
     - 86.7 / 100

The ECO's setup slack at TT and FF is lower because its worst path there runs from ``result_tready`` through the
buffer that the ECO's repair put on that net (runs/eco-1.rst, section Timing); at SS the worst path is the one of
release 1.1. The reference netlist has 168 fewer cells than the release netlist although it adds logic: synthesis
maps the patched RTL afresh, and where the difference lies was not traced. The layout keeps release 1.1's cells but
for the ECO's changes, and the equivalence check holds it to the reference netlist.

Mutants
-------

The release run of the ECO drew the same 30 and 20 mutants from the patched RTL as ``make signoff`` and the ECO's
earlier runs. The survivors are 15, 19, 27 and 30 in both configurations, the same four as in release 1.1, and none
is in the ECO's new logic (runs/eco-1.rst, section Tests).

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff``: both configurations, from synthesis to the ECO's sign-off run
     - 4,642 s (1 h 17 min), the last 40 minutes beside release 1.1's release run
   * - release 1.1's part of ``make signoff``: synthesis, layout to GDS, views, own checks, sign-off run
     - about 2,150 s (17:44 to 18:20 UTC)
   * - ``signoff run signoff/zumaia_hge.toml --release -j 6``
     - 3,300 s (55 min), beside the ECO's part of ``make signoff`` and then the ECO's release run
   * - ``signoff run signoff/zumaia_hge_eco1.toml --release -j 8``
     - 2,352 s (39 min), its first 13 minutes beside release 1.1's release run

Views
-----

Each configuration's rebuilt check found its committed views equal to those of this build: release 1.2's (shipped)
in views/ against build/eco/views/, release 1.1's in views/release-1.1/ against build/views/.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/zumaia_hge.lef
     - 53,781
     - ba9a2ec490b197e3dd1dd90588b85377117584b812af8f0a8d5f3c2ed2a7153e
   * - views/zumaia_hge_SS.lib
     - 683,932
     - b81236714a1c1a1651bad0c06d9d4e340aa5d5225f6087b6476b5cdebb06549e
   * - views/zumaia_hge_FF.lib
     - 682,548
     - c408db7f30162509af11f44872477007836fa8452b9cbf5ed482df1af6ea5307
   * - views/zumaia_hge_func.sdc
     - 117,107
     - 82206a48239eccd4935d1370984a05384db7ce9e96f27bec316d7889ac799af4
   * - views/zumaia_hge_shift.sdc
     - 117,290
     - 6d0eab7c0c953d0c5f570e16e19e3288958970abb2abac903f3b74b8984743ec

The abstract is the same file in both releases, since the ECO changes no pin, outline or supply shape. The files of
views/release-1.1/ keep the checksums of runs/release-1.1.rst.

The views of release 1.2 that are not committed, from build/eco/views/checksums.txt of this build:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - zumaia_hge.v
     - 9,981,949
     - 4af0e307b1b9f5cc1ef91de79ef2fe05bc9068416506be04da6f9e8869bd322e
   * - zumaia_hge.gds
     - 107,845,380
     - a38911ce40b4e5403462e5b5d06dc6d707d42eabdbbad4b97a5a5a49a8ab95bc
   * - zumaia_hge_SS.spef
     - 89,210,097
     - bfcfc13de05500545265f6de8238eb71a45faae79d2c81912a700fd4bcd62c92
   * - zumaia_hge_FF.spef
     - 89,210,295
     - 1b2f165028e794bb77e99db3beb3cd5cb13f918ed69d6ed3efa0986417f636bf

Release 1.1's uncommitted views in build/views/checksums.txt equal those listed in runs/release-1.1.rst.

Changes since release 1.1
-------------------------

- Function: version 2 of the block. Beat 8 of each result carries the inlier count in [11:0], the stop reason in
  [13:12] (0: fewer than four matches, 1: stopping rule, 2: draw limit) and the hypotheses compared outside refits in
  [31:16], taken with the result when the estimator hands it over; ID_STATUS reads version 2 (doc/interface.rst,
  section Result stream).
- ECO 1: the RTL, model and bench changes as patches in eco/, applied by make to a copy; the reference netlist and
  its count; the scripted ECO stage on release 1.1's routed database; the ECO's sign-off configuration with its
  [frozen] table and targets (runs/eco-1.rst).
- Tests: the bench checks the new fields on every result, with cases for each stop reason, the rule met on the last
  draw, MAX_DRAWS = 0 and results held while later frames are estimated; a unit bench of the result stage on random
  16-bit counts; the run to 65,535 hypotheses; the four-state check and the register port's unit bench at version 2.
- Views: release 1.2's views are the shipped ones in views/; release 1.1's moved to views/release-1.1/.
- ``make signoff`` runs both configurations; CI adds the ECO's model tests, design, bench, coverage and mutants.
- Documents: the interface, the specification, the design review (hazards EC-1 to EC-7) and the integration notes
  describe version 2 and the ECO.

Not checked
-----------

- A start cell was never resized, so the rule that a larger size must fit in place without moving a neighbour was
  not exercised.
- The ECO's repair was not compared with a repair on the whole design.
- The routed DEF of the ECO was built twice (the development build and this one) with equal sign-off figures; the
  two DEFs were not compared byte for byte, since the development build is gone.
