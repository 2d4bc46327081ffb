Runs
====

One row for each run that reached a result. Setup slack figures are at the slow corner (SS, 0.63 V, 100 C) and hold
figures at the fast corner (FF), in ns. The
SRAMs have only a typical timing view, so every figure that rests on their timing is an estimate. Each run has a
record below the table where it decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synthesis-1, LANES = 4
     - cd34a76 RTL, 705332f script
     - synthesis
     - -0.245 (ideal clocks), -0.023 (layout estimate)
     - -87.45 (ideal)
     - not run
     - not run
     - not run
     - 72,427 cells, 17,234 um2
   * - synthesis-1, LANES = 3
     - cd34a76 RTL, 705332f script
     - synthesis
     - -0.113 (ideal clocks), -0.027 (layout estimate)
     - -45.36 (ideal)
     - not run
     - not run
     - not run
     - 64,065 cells, 15,944 um2
   * - layout run 8 (placement)
     - b33a7da
     - detailed placement
     - +0.058
     - 0
     - -0.008 (ideal clocks, unrepaired)
     - 0
     - not run
     - 47.0% of the L
   * - layout run H
     - a1ed182
     - routed, ECO, GDS
     - +0.027 (flow), +0.034 (sign-off)
     - 0
     - +0.010 (flow), +0.009 (sign-off, FF)
     - 0
     - 0 router markers, DRC passed
     - 18,479 um2 of cells, 48.9% of the L
   * - signoff-1 (whole run on run H)
     - a1ed182
     - whole sign-off, both modes
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF FAIL: structure, equiv, rtl, record
   * - signoff-2 (whole run, layout rebuilt after the fix)
     - b8014a8
     - whole sign-off, both modes
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF OPEN: mutants (pending); 12,360 um2 of cells, 48.9% of the L
   * - signoff-3 (make signoff on a clean build)
     - 91d0ecf
     - whole sign-off, both modes, views and own checks
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF OPEN: mutants (pending, 25 of 30)
   * - release-1.0 (release run of release 1.0 on the same build)
     - 91d0ecf
     - release sign-off
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF FAIL: mutants (25 of 30, bar 26)
   * - mutants-1.1 (bench, coverage and mutants on an output folder of their own)
     - fe30469
     - function checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - SIGNOFF PARTIAL: mutants 26 of 30 passed, so the pending row was removed (ccce1d4)
   * - make signoff on a clean build of release 1.1
     - ccce1d4
     - whole sign-off, both modes, views and own checks
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS (mutants 26 of 30)
   * - release run of release 1.1 on the same build
     - ccce1d4
     - release sign-off
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS
   * - ECO 1, first try (equivalence and frozen only)
     - 9181cfa
     - ECO stage, routed
     - not run
     - not run
     - not run
     - 0
     - not run
     - SIGNOFF FAIL: equivalence, three registers differ (a reused net of the multiplier); fixed in the next commit
   * - ECO 1, whole sign-off run of the ECO configuration
     - 5681990
     - ECO stage, routed, GDS
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS with --record (116 cells added, 26 removed, 317 nets rerouted)
   * - make signoff on a clean build of release 1.2 (both configurations)
     - 7e18673
     - whole sign-off of release 1.1 and of ECO 1, views and own checks
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS in both configurations (release 1.1: 31 passed; ECO 1: 32 passed)
   * - release runs of release 1.2 on the same build (both configurations)
     - 7e18673
     - release sign-off
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS in both configurations with --release (release 1.1: 31 passed; ECO 1: 32 passed); record unchanged
   * - spares 1, first whole sign-off run of the spare configuration (leaves chosen by their buffer's distance)
     - fa8e495
     - spare stage, routed, GDS
     - +0.034
     - 0
     - +0.008
     - 0
     - DRC and LVS passed
     - SIGNOFF FAIL: rebuilt (views not yet committed), faults (the scan shift simulation failed on the spare flops
       outside the chains), record (no row yet); fixed in the next commits
   * - spares 1, whole sign-off run with --record (leaves chosen by their nearest register)
     - e41b3b6
     - spare stage, routed, GDS
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS with --record (1,218 cells added, 0 removed, 332 nets rerouted)
   * - spares 1, metal-only trial (frozen, routing, drc, lvs only)
     - e41b3b6
     - trial layout, routed, GDS
     - not run
     - not run
     - not run
     - 0
     - DRC and LVS passed
     - SIGNOFF PARTIAL with 4 of 4 checks passed (0 base-layer changes, 5 nets rerouted)
   * - make signoff on a clean build of release 1.3 (three configurations)
     - ae533df
     - whole sign-off of releases 1.1, 1.2 and 1.3, views and own checks
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS in all three configurations (1.1: 31 passed; 1.2: 32; 1.3: 32)
   * - release runs of release 1.3 on the same build (three configurations)
     - ae533df
     - release sign-off
     - +0.034
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS in all three configurations with --release; record unchanged
   * - ECO 2, layout checks of the first ECO 2 layout (--only, no bench or faults)
     - 9104e9c
     - ECO 2 stage, routed, GDS
     - +0.030
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF FAIL on goals alone (the lane rate needs the bench, which was left out); 0 cells changed, 25 nets
       rerouted, equiv passed
   * - ECO 2, design, bench, coverage and mutants on ECO 2's copy
     - 9d21dd5 (run before the commit, same patches)
     - RTL and bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - SIGNOFF PARTIAL with 4 of 4 passed; mutants 26 of 30 (bar 26), 20 of 20 in control
   * - ECO 2, whole sign-off run with --record
     - 3839c92
     - ECO 2 stage, routed, GDS
     - +0.030
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS with --record (0 cells added, removed, resized or moved, 25 nets rerouted)
   * - ECO 2, design, bench, coverage and mutants with the overrun run's new check
     - 76910b4
     - RTL and bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - SIGNOFF PARTIAL with 4 of 4 passed; mutants 27 of 30 (mutant 15 caught)
   * - make signoff on a clean build (four configurations)
     - 3839c92, then 8ddfd6f
     - whole sign-off of releases 1.1 to 1.4, views and own checks
     - +0.030
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS for 1.1 (31 passed), 1.2 (32) and 1.3 (32); 1.4 SIGNOFF FAIL on size, equiv, gatesim and record
       alone (ECO 2's reference netlist not built by make signoff; fixed in 2dd4da9)
   * - release runs of release 1.4 on the same build (four configurations)
     - 2dd4da9 (1.1 to 1.3 on the tree of 8ddfd6f)
     - release sign-off
     - +0.030
     - 0
     - +0.009
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS in all four configurations with --release; record unchanged
   * - grade baseline: version 3 unchanged at 833 ps, synthesized and laid out with the release's flow
     - 411ab51 with the grade's constraints and flow, uncommitted (committed in 7420fa7)
     - routed (flow), then sign-off's timing and electrical checks (--only)
     - -0.032 after global placement, +0.024 repaired, +0.031 (sign-off)
     - -0.923 after global placement, 0 repaired
     - +0.006 (sign-off)
     - 0
     - not run
     - 69,277 cells synthesized; electrical failed on four unbuffered ports and nine slews
   * - grade, whole sign-off run before the skew bound
     - tree of c06aa74 (started before its commit)
     - routed, GDS, views
     - +0.024
     - 0
     - +0.006
     - 0
     - DRC and LVS passed
     - SIGNOFF FAIL on lock (flow/setup.tcl and flow/views.tcl edited), power (workload at 1 ns) and record (no
       rows); faults 24 of 24, mutants 27 of 30 and 20 of 20
   * - grade, timing and layout checks with the 25 ps skew bound (--only)
     - tree of d02ec4d (started before its commit)
     - routed, GDS
     - +0.027
     - 0
     - +0.006
     - 0
     - DRC and LVS passed
     - 20 checks passed; power, ir and goals failed on the old workload setting, passed in a run of their own
       (73.4 mW, 1.40%)
   * - grade, whole sign-off run with --record
     - 1e567f5
     - routed, GDS, views
     - +0.027
     - 0
     - +0.006
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS with --record, 31 passed
   * - make signoff RELEASE=1 on a clean build (releases 1.4 and 1.5)
     - bfd9935
     - rebuild of releases 1.1 to 1.5, project checks, release sign-off of 1.4 and 1.5
     - +0.030 (1.4), +0.027 (1.5)
     - 0
     - +0.009 (1.4), +0.006 (1.5)
     - 0
     - DRC and LVS passed
     - 1.4 SIGNOFF PASS (32 passed); 1.5 SIGNOFF FAIL on frozen alone (its start DEF not yet built; fixed in
       b0e7a67); routed DEFs of 1.1 to 1.4 as recorded
   * - release run of release 1.5 on the same build
     - b0e7a67
     - release sign-off of the grade
     - +0.027
     - 0
     - +0.006
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS with --release, 32 passed; not applicable: antenna, levels
   * - version 4, 1.0 GHz part, first whole sign-off run (stopped after the timing checks)
     - 05f69fc
     - layout from RTL, sign-off through timing
     - +0.024 (final stage)
     - 0
     - passed (slack check)
     - 0
     - LVS passed
     - electrical failed: both reset pins met two synchronizer flops and a buffer (port_buffers)
   * - version 4, 1.2 GHz part, whole sign-off run with --record
     - 05f69fc (layout equal to a47b046's)
     - layout from RTL, sign-off
     - +0.019
     - 0
     - +0.005
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS, 31 passed; record written
   * - version 4, 1.0 GHz part, whole sign-off run with --record after the reset port buffers
     - a47b046
     - layout from RTL, sign-off
     - +0.040
     - 0
     - +0.008
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS, 30 passed; record written
   * - make signoff RELEASE=1 on a clean build (releases 1.4.1 and 1.5.1)
     - 4b540e3
     - layouts from RTL, project checks, release sign-off of both parts
     - +0.040 (1.4.1), +0.019 (1.5.1)
     - 0
     - +0.008 (1.4.1), +0.005 (1.5.1)
     - 0
     - DRC and LVS passed
     - SIGNOFF PASS with --release: zumaia_hge_v4 31 passed, zumaia_hge_v4g 32 passed; routed DEFs equal the
       development builds'

Records
-------

- ``synthesis-1.rst``: the first full synthesis, the per-unit counts against the plan, and the choice of LANES.
- ``signoff-1.rst``: the first whole sign-off run, the port-buffer fault it found, and the fix.
- ``layout-1.rst``: the placement and back-end runs and what each decided.
- ``signoff-2.rst``: the whole run after the fix, SIGNOFF OPEN with mutants the only open check.
- ``signoff-3.rst``: the closure run on a clean build: verdicts, the check table, the mutant survivors, the worst
  paths by group and the slack from placement to sign-off.
- ``release-1.0.rst``: the release run: commit, verdict, figures, run times and the views' checksums.
- ``release-1.0-paths.txt``: the summary of every path group of the release run, written by ``make paths``.
- ``release-1.1.rst``: release 1.1, signed off: what changed since 1.0, the mutants, the check table, figures, run
  times and the views' checksums.
- ``ci-checks.rst``: the flow's CI checks seen failing on bad inputs, and the CI run time.
- ``eco-1.rst``: ECO 1 on release 1.1's routed database: the count and targets, the frozen figures, scan and clocks,
  timing before and after, the tests and mutants, and the picture.
- ``release-1.2.rst``: release 1.2: both configurations' verdicts, check tables, frozen figures, run times and the
  views' checksums.
- ``release-1.2-paths.txt``: the worst paths by group of release 1.2's ECO configuration, written by ``make paths``
  from its release run (generated, with its command in the first line).
- ``spares-1.rst``: release 1.3's spare cells on release 1.2's routed database: the plan against the targets, the
  frozen figures, the spare check, timing, power and clocks before and after, the metal-only trial and the picture.
- ``release-1.3.rst``: release 1.3: the three configurations' verdicts, check tables, frozen figures, run times, the
  views' checksums and the routed DEFs' checksums of all three releases.
- ``eco-2.rst``: ECO 2 in metal on release 1.3's routed layout: the count and targets, the stage and its held nets,
  function and mutants, timing, power and clocks before and after, the chains, the spares, the mask list, the
  picture and the survivors' proofs.
- ``release-1.4.rst``: release 1.4: the steps on the clean build, the verdicts of ``make signoff`` and the four release
  runs, the routed DEFs' checksums of all four releases, ECO 2's check table, frozen figures, figures, the mask list
  and the views.
- ``grade-1.rst``: release 1.5, the 1.2 GHz grade of version 3: the baseline table at 833 ps beside release 1.2's
  paths, the changes and why, placed timing against the budget, closure, the sign-off figures beside release 1.4's,
  and the open points.
- ``release-1.5.rst``: release 1.5: the steps on the clean build, the verdicts, the routed DEFs' checksums of all five
  releases, the grade's check table, figures, the views and what changed since 1.4.
- ``version-4.rst``: version 4 in both parts: the faults and mends, the tests against version 3 and version 4, the
  two layout faults and their settings, the development sign-off figures.
- ``release-1.4.1.rst``: releases 1.4.1 and 1.5.1: the steps on the clean build, the verdicts of ``make signoff``,
  the figures and the views.
