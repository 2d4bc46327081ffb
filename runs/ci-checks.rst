ci-checks: the flow's own checks on bad inputs
==============================================

Each check that the flow makes in CI was run once on a bad input, in a scratch clone of commit 648093d
with the netlist of the current synthesis, and each stopped make with an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What the flow printed
   * - a constraint that matches nothing
     - ``set_input_delay 10 -clock core_clk [get_ports no_such_port]`` added to constraints/func.sdc
     - ``[WARNING STA-0366] port 'no_such_port' not found.``, then the floorplan stage failed on that line
   * - an unconstrained endpoint
     - the result stream's output delays removed from constraints/func.sdc
     - ``Error: place.tcl, 2 untimed endpoints or unclocked registers, see build/layout/unconstrained.rpt``
   * - an illegal macro
     - a bank channel of 120 um in flow/settings.tcl, which pushes banks past the core
     - ``Error: floorplan.tcl, 88 MPL-0034`` (the macro placement refused the location before the flow's own
       outside-the-core and overlap test was reached; that test itself was not seen failing)
   * - an unconnected supply
     - the ground's global connection given a pattern that matches no pin
     - ``Error: power.tcl, 41 69997 supply pins are unconnected, such as _069186_/VSS ...``

The scan shift simulation and the four-state reset check have targets that must fail (``scan-shift-broken`` and
``xcheck-broken`` in tools/checks.mk). The floorplan check, the SLVT share, the scan chain length check, the view QA and
the zero-branch proof are each planted with a fault under [[fault]] in signoff/zumaia_hge.toml, which sign-off's faults
check runs (19 of 19 caught in the release run of release 1.0, and 22 of 22 in that of release 1.1, whose view QA has
three faults more and one replaced). The clock-tree script has no planted fault. The equivalence job gave exit 2 (no
answer) on a netlist with one AND2 changed to OR2, which fails make, since only exit 0 passes.

A clean clone of commit ccce1d4, release 1.1, ran .ci/run in 509 s on this machine, with an environment of only
PATH and CI=true and on 8 threads, and passed. Its mutants check now passes as well (279 s). A clean clone of commit
08bce84 had run it in 445 s, and one of commit 72dd03d in 625 s beside a whole sign-off run.

From ECO 1 on, CI also applies the ECO's patches to a copy, runs the copy's model tests (95) and sign-off's design,
bench, coverage and mutants on signoff/zumaia_hge_eco1.toml. A clean clone of commit 5681990 ran .ci/run in 1,082 s
(18 minutes) and passed, with an environment of only PATH and CI=true, while a whole sign-off run of the ECO held
eight further cores. The ECO's sign-off part took 409 s of it, and the mutants of both configurations passed. That
commit was not run on an idle machine; the next trial was.

A clean clone of commit 645389f (release 1.2's record on top of commit 7e18673, with nothing that CI builds changed)
ran .ci/run in 1,020 s (17 minutes) on this machine while nothing else ran, with an environment of only PATH and
CI=true, and passed. Sign-off's part for release 1.1 took 310 s and the ECO's 420 s, and the mutants of both
configurations passed; the flow through placement, the equivalence proof, the early sign-off and the floorplan and
SLVT checks took the rest. In this trial the lock check was not applicable: sign-off found no locked copies beside the
clone, which was made in a folder of its own. The release runs, made from a clone beside them, compared them and
passed (runs/release-1.2.rst). CI's budget is 20 minutes, so the margin is three minutes on this machine.

A clean clone of commit bce48d5, which adds records, documents and one make target outside CI, ran .ci/run the same
way in 963 s and passed.

A clean clone of commit ae533df, release 1.3, ran .ci/run in 1,101 s (18 minutes) and passed, with an environment
of only PATH, the kit and flow paths and an empty HOME (CI was not set), while the release runs of releases 1.2 and
1.3 held ten further cores; the mutants of both configurations passed. It was not run on an idle machine. CI is the
same target as in release 1.2: the spare configuration is no part of it.

A clean clone of commit 9f222f2 (two document passages on top of releases 1.4.1 and 1.5.1, commit 4b540e3, with
nothing that CI builds changed) ran .ci/run from 08:25:37 to 08:47:28 UTC on 2026-12-27 (1,311 s, 22 minutes) and
exited 0, with an environment of only PATH, the kit and flow paths and an empty HOME, while nothing else ran.
