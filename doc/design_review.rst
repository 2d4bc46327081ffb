Design review
=============

The findings below were raised against the plan before design work, from the statement of work and the plan alone.
Each finding carries the failing case that shows it, its severity, the fix taken into the plan and the
specification, and the test or run that covers it. The state column gives the result of the last run of that test or
run, which is the release run of release 1.1 (commit ccce1d4) unless the row names another. On a clean build of
release 1.2 (commit 7e18673), ``make signoff`` and the release runs repeated the sign-off checks, bench runs and
project checks that the rows name, on release 1.1 and on the ECO's patched copy, and all passed
(runs/release-1.2.rst); the unit benches of tests/unit ran in the CI trial of commit 645389f and passed
(runs/ci-checks.rst). On a clean build of release 1.3 (commit ae533df), ``make signoff`` and the release runs of
all three configurations repeated them on the layouts of releases 1.1, 1.2 and 1.3 and passed, the spare check and
the project's checks on the spare layout among them (runs/release-1.3.rst).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - DR-1
     - Solves of 800 cycles with one hypothesis slot and one sample in five rejected keep the lanes only 87% busy
       (lane_rate 0.434 at LANES = 4 and 2,048 matches).
     - high
     - Integer pre-test rejects collinear samples within 40 cycles, a budget of 450 cycles per attempt, a queue of two
       ready hypotheses, and the largest LANES derived from the measured solve schedule (specification, Solver).
     - Bench run ``workload`` prints ``FIGURE lane_rate`` and the solver's cycles per attempt and per rejection.
       State: lane_rate 0.4988; accepted attempts 437 to 439 cycles, pre-test rejects 22 (solver unit bench).
   * - DR-2
     - A new best is known about 12 cycles after the lanes moved on, so its coefficients are gone or the next hypothesis is
       overwritten.
     - medium
     - Refit source register in the broadcast, the next hypothesis frozen during the refit and restarted at match 0.
     - Bench run ``refits``, results bit-exact with the model. State: passed.
   * - DR-3
     - With ``result_tready`` only registered, a beat held at tready low is sent twice.
     - high
     - ``result_tready`` drives the load enable of the result flops in the same cycle.
     - Bench monitor on every run (nine beats once each, tlast on the ninth) with tready toggling every cycle; sign-off
       sdc and slack on ``result_tready``. State: passed.
   * - DR-4
     - Counting refit-pass tests over non-refit cycles reports 0.500 for lanes only 85% busy.
     - medium
     - Only tests of completed scoring passes count, over scoring cycles (Interface, Statistics).
     - Bench run ``workload`` checks STAT_SCORE_TESTS against hypotheses scored times N on a frame with new bests.
       State: passed (32,768 tests = 16 x 2,048).
   * - DR-5
     - Refit products at the scoring rate need about 14 multipliers a lane; the tree was budgeted at half its size.
     - medium
     - Refit passes at one match per lane every four cycles, the tree recounted at 6,500 cells.
     - Per-unit cell and flop counts of the first synthesis against the plan (run record synthesis-1). State: the
       lanes (9,075 cells each) and the tree exceed the plan; the planned size is corrected to 65,000 cells in the
       specification, section Cells, and the design stands at 64,865 (release run of release 1.1).
   * - DR-6
     - The kit's SRAM models OR each write into the old word and start at X.
     - high
     - The project's own macro models (replacing writes, X after a cycle with ``ce_in`` low, corruption on an X address),
       ``ce_in`` low in reset.
     - Bench run ``overwrite`` (a second frame writes 0 over 1 in every bit of every bank row) and the schedule written
       and read back in run ``regs``. State: passed.
   * - DR-7
     - ``reg_rst_n`` alone clears the request toggle and makes a phantom access; ``core_rst_n`` alone acknowledges an
       access while the core is in reset.
     - high
     - Each reset synchronized into the other domain, the crossing cleared on both sides while either reset is asserted,
       no acknowledge while the core is in reset.
     - Bench runs ``resets`` and ``crossing``: each reset alone and both together at minimum length, asserted in
       each cycle of a transfer. The resets runs also release ``core_rst_n`` alone with ``core_clk`` stopped and at
       10 ns against 4 ns, and check the edges of the access that waits for the core. State: passed.
   * - DR-8
     - Gated flops get no edge during reset and stay X; ``match_tready`` high at the first edge after reset lets a beat in.
     - medium
     - Clock gates enabled during reset; ``match_tready``, ``result_tvalid`` and ``reg_ack`` forced low as soon as their
       reset asserts.
     - Four-state reset check (``make xcheck``) from all-X with resets at minimum length; bench run ``resets``
       asserts reset in each phase of a beat. State: passed.
   * - DR-9
     - N = 3, four collinear or 2,048 identical matches never end estimation; a schedule beyond N draws stale rows.
     - medium
     - Immediate result for N < 4, n clamped to N, a configured draw limit.
     - Bench runs ``small`` and ``schedule``. State: passed.
   * - DR-10
     - 820 ps of logic per stage is 20 to 55 ps too generous at SS with RVT scan flops.
     - medium
     - 765 ps of logic per stage, multipliers and FMA stages mapped to LVT.
     - Slow-corner timing after synthesis and at placement with the Vt mix (run record layout-1). State: placed WNS
       +0.058 ns, routed setup slack +0.034 ns, SLVT 0.1%.
   * - DR-11
     - The result flops' output delay fails with a 311 ps tree insertion against 550 ps.
     - none
     - No change: port budgets count from the mean clock arrival at the registers.
     - Sign-off sdc, clocks and slack on ``result_*`` after clock tree synthesis. State: passed, port registers
       within 11 ps of the mean arrival.
   * - DR-12
     - The east arm holds two bank pairs and two lanes in a 29 um strip at 73 to 89% density.
     - medium
     - Bounding box of aspect about 0.82, giving a 38 um strip.
     - Placement density and the floorplan check in CI. State: passed; box 237.06 x 194.40 um at aspect 0.82.

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - RC-1
     - A reset of one domain alone, in the few cycles around a completion toggle, lets the register port acknowledge a
       read with cleared data or lets a write reach a cleared address.
     - high
     - Held address, write data and read data have no reset. Each side blocks its toggle detector as soon as either
       reset asserts (the other domain's reset arrives through an asynchronous-assertion synchronizer), and the toggles
       are cleared only behind that block.
     - Port unit bench and bench run ``crossing``: each reset asserted in each cycle of a transfer. These runs see
       every flop take the reset at once, so they could not show a capture split by a reset inside the capture
       window, which version 3 had (V4-2). ``make v4-crossing`` takes each flop's value from before or after the
       reset, subset by subset. State: passed on version 4; version 3 fails it (``make v4-crossing-broken``).
   * - RC-2
     - On short frames three hypotheses start back to back, and a new best is lost because one refit source register
       serves two hypotheses awaiting their counts.
     - medium
     - A scoring pass starts only when at most one earlier hypothesis awaits its count comparison.
     - Bench run ``small`` (frames of 5 and 8 matches) bit-exact with the model. State: passed.
   * - RC-3
     - The solver, the hypothesis queue and the lanes wait for each other during a refit, and the block hangs.
     - high
     - A sample is drawn only after a queue slot is reserved for its hypothesis, and a pending refit gets the solver
       before any new attempt.
     - Bench runs ``workload`` and ``refits`` with their watchdogs. Neither met a reject and a pass start in one
       cycle before the draw limit, where version 3 hung (V4-1). The cases slot_long and slot_short do, in the core
       unit bench at LANES 3 to 6 (``make v4-slot-bench``) and at the end of bench run ``refits``. State: passed on
       version 4; version 3 hangs (``make v4-slot-bench-broken``).

Findings from later work
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - LW-1
     - The tree clears its inlier tallies together with the refit sums, so a refit pass started while an earlier pass
       still awaits its count wipes that count on short frames.
     - medium
     - A refit pass waits until every earlier pass has returned its count.
     - Bench run ``small`` and the core bring-up bench on frames of 4 to 8 matches. State: passed.

Hazards of ECO 1
----------------

ECO 1 (version 2 of the block) makes the count beat carry the stop reason and the hypothesis count. Its hazards were
worked through against the change before the patch was laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - EC-1
     - A frame ends while the previous result waits for ``result_tready``, so the next estimation starts and clears
       the statistics before that result has left. Fields read from the statistics at the count beat would be the
       next frame's.
     - high
     - The reason and the count enter the result unit with the coefficients, in the cycle in which the estimator
       hands the result over, behind the unit's own clock gate.
     - ECO bench run ``backpressure``, case ``held_results``: four frames whose results are let out one at a time,
       so that each waits while the next frame is estimated, ending by different reasons and counts. State: passed.
   * - EC-2
     - The bench's cases stop within 18 hypotheses, so bits [31:21] of the count beat are 0 in every run. A patch that
       kept twelve bits of the count or swapped two high bits would pass the bench, coverage and both equivalence
       checks.
     - medium
     - Two tests that reach the high bits.
     - The result stage's unit bench (random 16-bit counts with each reason, beat 8 checked bit for bit) and the
       RTL run that drives the count to 65,535 (``make eco-count-max``, outside CI and gate-level simulation). Each
       fails on a copy that keeps twelve bits of the count; only the unit bench fails on two swapped top bits.
       State: passed.
   * - EC-3
     - The four-state reset check and the register port's unit bench expect ID_STATUS version 1, and would fail on
       the ECO's copy, or pass on a copy that still read version 1.
     - low
     - The ECO's bench patch sets both to version 2, and the four-state check runs on the patched RTL.
     - ``make eco-xcheck`` and ``make eco-unit-benches``; both fail on the version-1 RTL. State: passed.
   * - EC-4
     - Both releases build their views in one build folder, so one configuration's rebuilt check could compare the
       other's views.
     - medium
     - Release 1.1 builds into build/views/ and keeps its committed views in views/release-1.1/. The ECO builds into
       build/eco/views/, and its views are the shipped ones under views/. Each configuration's [[rebuilt]] entries
       name its own pair.
     - The rebuilt check of both configurations in ``make signoff`` and in both release runs on one build: each
       found its own committed views equal to its own build folder's (runs/release-1.2.rst). State: passed.
   * - EC-5
     - The mutants are drawn from the patched RTL, so the draw differs from release 1.1's, which met the bar exactly.
     - medium
     - The ECO's mutants run on their own, and each survivor is examined for a better test. None was written,
       because none of the four was found to change what a port can show (runs/eco-1.rst, section Tests): 15 and
       27 show at no port by the reasoning given there, which is no proof, 19 needs more rejects in a frame than
       MAX_DRAWS allows, and ``make check-f2q`` proves 30 redundant.
     - ``signoff run signoff/zumaia_hge_eco1.toml --only bench,coverage,mutants`` and both release runs of release
       1.2: 26 of 30 over all modules (bar 26), 20 of 20 in control. The four survivors are those of release 1.1
       (15, 19, 27, 30), none in the new logic. State: passed at the bar, with no better test for the
       survivors. The reasoning for 15 was wrong: it shows at a port, and ECO 2's bench now catches it (row E2-11).
   * - EC-6
     - Timing repair resizes a start cell to a wider ASAP7 size, or its legalizer shifts a start cell to make room,
       so a start cell moves.
     - medium
     - Start cells and their unchanged nets are held from the repair, which only sizes and buffers new cells and the
       nets whose pins changed. After the repair every start cell is put back in its place and the new cells are
       legalized around the locked start cells. The stage stops if a start cell has moved.
     - [frozen] placement and the goal cells_moved 0; the frozen check's cells_resized, which has no target, reads
       0. State: passed (runs/eco-1.rst). No start cell is ever resized, so the case of a wider size that fits in
       place is not used and was never exercised.
   * - EC-7
     - A new register joins the reg_clk chain of the register port, whose shift runs on the other clock.
     - medium
     - New registers join the nearest core_clk chain. The reg_clk chain is never a candidate, and the stage stops
       if a new register is on it or on no chain.
     - ECO stage check, seen to fail with the choice turned to the reg_clk chain; scan shift through every chain of
       the ECO's layout. State: passed (runs/eco-1.rst).

Hazards of the spare cells
--------------------------

Release 1.3 adds spare cells to release 1.2's routed layout (integration notes, section Spare cells). Each hazard
below names the test or run that covers it; the states are those of the runs in runs/spares-1.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - SP-1
     - A spare gate input floats: the gate draws crowbar current, its output toggles and the spare leaks or adds
       noise.
     - high
     - Every input of every spare gate and flop, but the flop's clock, is on a tie net of its own group, driven by a
       TIELO cell of that group.
     - ``make spares-check`` (ties), seen to fail with one input cut from its tie net (fault
       ``spare_input_untied``); sign-off lvs and routing (no open net). State: passed (runs/spares-1.rst); the fault was seen to fail the check.
   * - SP-2
     - A spare flop with its clock pin tied is an unclocked register, which the constrained check fails; a spare flop
       in a scan chain lengthens the chain and flips its parity before any fix uses it.
     - high
     - Each spare flop is clocked from the nearest core_clk leaf net, with D, SI and SE tied low and QN open, and is in
       no chain. The floorplan check and the scan shift simulation leave spare flops out of their chain items and
       count them.
     - Sign-off constrained and clocks; ``make spares-check`` (flops: each on a core_clk leaf, SI on its tie, QN
       open); ``make spares-scan-shift`` (40 chains, lengths as in release 1.2). State: passed: constrained and clocks in the sign-off run of e41b3b6, 86 flops on core_clk leaves in no chain, scan shift
       through all 40 chains with 123 to 421 flops as in release 1.2.
   * - SP-3
     - The added spare flops load the clock leaves, so the registers on those leaves see their clock later, and skew
       and insertion move.
     - medium
     - One spare flop to a leaf, on the leaf with the register nearest the flop once it is placed, so that the leaf
       gains the shortest wire. A first choice by the distance to the leaf buffer took buffers up to 63 µm away and
       raised the SS skew of core_clk from 31.0 to 33.7 ps.
     - ``make spares-clock-trees`` against ``make eco-clock-trees``, with the spare flops in rows of their own and
       each register's arrival compared. State: skew and insertion at the registers within 1.0 ps of release 1.2 at SS, TT and FF; register by register up to
       +10.0 ps at SS (55 registers over 5 ps, the bank 4 read registers the most), which sign-off's slack and clock
       checks passed. Not unchanged register by register; listed as a weakness.
   * - SP-4
     - A tie net reaches across groups, so a metal-only change that cuts one group's tie disturbs another, or a long
       tie net crowds the routing.
     - low
     - The plan gives each group its own tie cells and nets (``spare_<group>_tie_<n>``), 16 inputs a net at most.
     - ``make spares-check`` (ties: each tie cell drives only its own group). State: passed.
   * - SP-5
     - Spares crowd the congested area by the notch's inner corner or stand where they block the pins' access.
     - medium
     - Group places keep 3 µm from every macro halo, fence and placement blockage (the blockages by the inner corner
       among them) and 4 µm from the core's edges.
     - ``make spares-check`` (keep-out); the stage's incremental route and sign-off routing with no marker; the
       floorplan check (pins). State: passed: no spare in a halo, fence or blockage, the 250 nets routed with no marker, the floorplan check
       90 of 90.
   * - SP-6
     - Spares of a faster flavour move the SLVT share, and spare leakage raises the block's power.
     - low
     - All spares and ties are RVT, the flavour of 73% of release 1.2's cells.
     - ``make spares-slvt-share``; sign-off power before and after (runs/spares-1.rst). State: passed: SLVT 0.1% as before; leakage +0.14 µW, total power +0.051 mW at TT (runs/spares-1.rst).
   * - SP-7
     - Routing the tie nets and the clock leaves moves signed-off wires of other nets and costs them timing.
     - medium
     - Only nets whose pins changed lose their wires; the router may still move neighbours, which the frozen check
       counts against a target set from the plan.
     - Sign-off frozen and goals (nets rerouted against at most 1,366), slack at SS and FF before and after.
       State: passed: 332 nets rerouted (82 neighbours), setup at SS −0.04 ps and hold at FF −0.001 ps.
   * - SP-8
     - Fill or another base-layer shape stands where a later metal-only change needs to work, so that change would
       have to touch a base layer.
     - high
     - The fill is filler and decap cells only, which the change routes over; the block has no metal fill. A trial
       wires one spare NAND2 and one spare flop in metal and vias alone.
     - ``make spares-trial``: its configuration keeps base_layers, placement, pins, pin order and outline against
       the spare layout, with --only frozen,routing,drc,lvs. State: passed: 0 base-layer changes, 5 nets rerouted, routing, DRC and LVS
       clean on the trial layout of commit e41b3b6 (runs/spares-1.rst).

Hazards of ECO 2
----------------

ECO 2 (version 3 of the block) puts the refined flag in bit 14 of the count beat and makes the change in metal and
vias alone on release 1.3's routed layout (integration notes, section Metal-only ECO 2). Each hazard below names the
test or run that covers it; the states are those of the runs in runs/eco-2.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - E2-1
     - A used spare flop stays on its spare leaf, a free-running core_clk leaf, so the flag is written on every edge
       instead of with the best model or the result buffer (a wrong enable).
     - high
     - The control's flag sits on a leaf of the best model's clock gate, and the result's flag is moved to a leaf of
       the result buffer's gate. The change plan names each flop's leaf.
     - The equivalence check against the resynthesized netlist proves both registers' next state with their clock
       gates as enables, and held.py and the spare check hold each CLK pin to the plan. State: passed on the
       development layout (equiv 6 of 6, spare check, held nets).
   * - E2-2
     - The flag is not cleared by a minimal new best that follows a refit best in the same frame, so the result
       claims a refit that its coefficients do not come from.
     - high
     - The flag is written from the best model's own refit select, behind its gate, so it follows every write of the
       best model with the same priority.
     - Bench case with a refit best and a later minimal best in one frame (1, then 0 at the end), checked against the
       model on every result; the equivalence check. State: see runs/eco-2.rst, section Bench.
   * - E2-3
     - A result that waits for ``result_tready`` while the next frame is estimated sends that frame's flag.
     - high
     - The result unit holds the flag behind the result buffer's gate, taken in the cycle of the hand-over.
     - Bench cases with a held result and a next frame of the opposite flag, in both orders, released one result at a
       time; a broken copy that sends the live flag must fail. State: see runs/eco-2.rst, section Bench.
   * - E2-4
     - The new paths through x1 spares miss setup, the hold select into bit 14 above all, which is a
       ``result_tready`` path, the block's tightest port paths.
     - high
     - Spares of the groups beside each tapped net; timing repaired only by rewiring further spares.
     - Placement estimate in the stage before routing, and the sign-off's slack check after. State: passed; the
       ``result_tready`` path into bit 14 is the block's worst setup path at +30.3 ps at SS (+92.5 ps before),
       runs/eco-2.rst.
   * - E2-5
     - A tap loads a signed-off net that cannot be resized (the refit select ``_061551_``, the beat 8 select
       ``net12661``, the hold select ``net2708``), slowing its other paths.
     - medium
     - One x1 input per tap, from the nearest group; no BUFx6f, whose input is larger.
     - Sign-off slack and electrical checks on the ECO 2 layout. State: passed (setup +30.3 ps, hold +9.0 ps, no
       slew or load violation).
   * - E2-6
     - The router moves a net beyond the change, a clock trunk or a neighbour of a changed net, and shifts timing
       that was signed off.
     - high
     - The changed nets are routed in a scratch session in which every other net is special wiring, and only their
       wiring is spliced back.
     - held.py compares every net's entry with release 1.3's; the frozen check's nets_rerouted goal is the plan's 25.
       State: passed (79,278 nets unchanged, 25 rerouted).
   * - E2-7
     - A base-layer shape is touched: a cell, a fill cell or a decap moved or changed, so that a base mask would need
       a new order.
     - high
     - No placement step; the fill stays.
     - The frozen check keeps placement and base_layers (with the result flag excepted for its clock pin), and the
       mask list compares the GDS layer by layer and fails on a device layer. State: passed; only M2 to M7 and V1
       to V6 differ from release 1.3.
   * - E2-8
     - A used spare flop joins a chain that then exceeds 500 flops, or the scan shift expects the old length or
       parity.
     - medium
     - Chains 29 and 22 each take one flop (422 and 418), and the chain table is written from the final database.
     - ``make eco2-scan-shift`` through all 40 chains with the new lengths and the flipped scan_out parity. State:
       passed (16,261 flops).
   * - E2-9
     - A used spare is still counted as free by the spare list or the checks, so a later fix takes it again, or a
       check leaves it out.
     - medium
     - Release 1.4's spare list marks the used spares, and the checks count a spare whose SE is off its tie net as
       a register.
     - ``make eco2-spare-check`` and ``make eco2-spare-list`` (7 used); scan shift, floorplan check and clock-tree
       script count the two flops as registers. State: passed.
   * - E2-10
     - The two flops' SE pins add load to the scan_en tree, so its change window at the registers moves.
     - low
     - Each SE joins the scan-enable net of the flop ahead of it in its chain.
     - ``make eco2-scan-enable-timing`` measures the window again (scan_en untimed by sign-off). State: see
       runs/eco-2.rst.
   * - E2-11
     - The four survivors of every draw so far (15, 19, 27, 30) stood on arguments. A sequential proof from reset
       finds 15's wrong: the mutation inverts ``hold_wait``'s next value in every cycle, not only its reset value,
       so the ingest's HOLD state lasts one cycle instead of two, and after a frame of more than 2,048 matches whose
       result has already gone ``match_tready`` rises a cycle early. No bench run sends such a frame.
     - high
     - A bench test of the cycle in which ``match_tready`` rises after such a frame; 19 and 27 proved unobservable by
       invariants from reset; 30 proved redundant by ``make check-f2q``.
     - ``make formal-mutants``: 19 proved by k-induction (SymbiYosys), and 27 by a two-copy miter of the control and
       the solver that compares every shared register and output in every cycle, reset included (k-induction from
       reset on z3, about 20 s in each of three runs), with the invariant that a control busy flag covers the
       solver's busy proved in the same run. Both start from registers at zero, and a register without a reset is
       taken at zero in both copies. Each harness is seen to fail on its bad input (``make formal-mutants-broken``).
       ``make formal-mutant15`` keeps 15's ingest harness, undecided (the induction step fails at depth 20), and
       prints its recorded outcome: 15 is shown at the ports by simulating sign-off's mutant netlist. ECO 2's overrun run checks the cycle in which ``match_tready`` rises after an overrun tail
       whose result has gone (interface, section Match stream), and fails on sign-off's netlist with mutant 15.
       State: passed on the development build of commit 76910b4 and in release 1.4's release run (commit 2dd4da9):
       27 of 30 caught, the survivors 19 and 27 proved and 30 redundant (runs/eco-2.rst).

Findings on the 1.2 GHz grade
-----------------------------

Release 1.5 implements version 3 afresh from RTL with ``core_clk`` at 833 ps on release 1.4's outline and pins
(specification, section Stage budget of the 1.2 GHz grade). The findings G-1 to G-5 were raised against its plan, and
G-6 and G-7 came up in the work. The states are those of the runs in the grade's run record (runs/grade-1.rst) unless
the row names another.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - G-1
     - The plan's 680 ps of logic a stage at 833 ps leaves out the RVT scan flop's 106 ps clock-to-output and 37 ps
       setup that the 765 ps at 1.0 GHz counts. The same derivation gives about 606 ps, so a stage cut to 680 ps
       misses at SS by up to 74 ps.
     - high
     - 606 ps is the stage budget for RTL cuts and for placed timing, and the 15% triage uses slack measured at
       833 ps on a fresh synthesis and placement of version 3.
     - The baseline table of the run record (version 3 at 833 ps, placed): 55 endpoints in 9 groups fail before
       repair, the worst by 32 ps (3.8% of the period), so no group calls for a cut. Placed timing of the grade: +24.8 ps
       at SS. State: sign-off slack passed (see the run record for the figures).
   * - G-2
     - ``result_tready`` has about 177 ps at SS to the capturing flops, and hold at FF needs at least 41 ps on the
       same path. It enables 39 output and beat flops and the frame count, whose 12 stages are that fan-out's buffers.
     - high
     - ``result_tready`` selects the last multiplexer before each D input, the output flops drive only the ports,
       and the frame count takes the flag through a flop, off the tree. The path is measured at placement.
     - At placement 170 ps from the pin to the flop at SS (slack +41 ps) and 67 ps at FF. State: sign-off setup
       and hold passed on the grade's layout.
   * - G-3
     - Cutting long groups in RTL can reach the cycle counts that the interface fixes (the core out of reset at the
       second edge, the stop decision to ``result_tvalid`` in four cycles, ENABLE to the first beat in six, the
       ``match_tready`` pattern after ``tlast``). The locked bench sees a slip of the stop count only when a
       statistics read meets that edge.
     - medium
     - No pipeline stage is added. A unit bench of the control and the result unit checks the count at every stop.
     - ``make grade-stop-bench`` on version 3's copy and the grade's: 108 stops of six kinds, each count exact or
       bounded as the interface gives it; it fails on a copy whose drain ends a cycle late (27 errors) and on one whose
       result comes a cycle late (85). State: passed.
   * - G-4
     - The locked shift constraints source the locked crossing file, whose bounds are 1,000 ps, so a shift mode reused
       from release 1.4 fails the limit of 0.833 ns on the longest ``set_max_delay``.
     - medium
     - The grade has its own func, shift and crossing constraints with the bounds at 833 ps.
     - Sign-off's sdc and constrained checks on the grade, and CI's early run. State: passed.
   * - G-5
     - The SRAMs' power is energy per clock edge, so it grows with the clock: the grade draws about 71 mW, and the
       drop assumption of 1.5 and 0.5 mW per SRAM is a 1.0 GHz figure.
     - medium
     - The grade's limits take 1.8 and 0.6 mW, and the integration notes restate the drop and the parent's share.
     - Sign-off's power and ir checks on the grade. State: see the run record.
   * - G-6
     - With ``result_tready`` on the enable of STAT_FRAMES's clock gate, the gate's setup (up to 90 ps for the
       gate that repair picks) and its early clock leave the path short by 11 ps on one layout. A flop ahead of the
       gate makes the count move a cycle late, which a read in that cycle would see.
     - medium
     - The read adds the flop while the count has not yet moved, so STAT_FRAMES returns version 3's value in every
       cycle.
     - The grade's stop bench reads STAT_FRAMES in every cycle around each ninth beat (offsets -2 to +3, 108 reads
       each) and fails on a copy without the correction (108 wrong reads at +1). State: passed.
   * - G-7
     - Version 3's result unit bench checks ``frame_sent`` in the cycle of the ninth beat's acceptance, so a grade
       that registers the flag inside the result unit changes that unit's port.
     - low
     - The flop stands in the register block, and the result unit's ports behave as version 3's.
     - ``make grade-unit-benches``: version 3's core, port and result benches on the grade's copy. State: passed.

Findings of version 4
---------------------

Version 4 mends three faults of version 3 in both parts, releases 1.4.1 (1.0 GHz) and 1.5.1 (1.2 GHz), each laid out
afresh from RTL. V4-4 came up in the layout. The states are those of the run record (runs/version-4.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - V4-1
     - A reject that ends in the cycle in which a queued hypothesis starts its pass returns one queue reservation for
       the two events. The count stays one high, and a frame ended by the draw limit never finishes.
     - high
     - The reservation count subtracts the reject and the pass start separately. No other counter or flag of the
       control takes two events in one cycle into one term.
     - ``make v4-slot-bench`` (slot_long and slot_short at LANES 3 to 6 on both parts' RTL) and bench run
       ``refits``; fault ``v4_lost_slot``. State: passed.
   * - V4-2
     - A reset of one domain that asserts just before the other domain's edge reaches the flops of that edge at
       different times. The core side can keep an access outstanding that it never performs, or perform one with a
       mixed address or data, and the register side can acknowledge a read of a mixed word.
     - high
     - The other domain's reset term reaches only flops that it also clears, and the acknowledge, which it blocks.
       The held words, the request and the read data load without it, and the core side marks an access
       outstanding from its ``req_valid`` cycle.
     - ``make v4-crossing`` (5,408 trials at the take-in and completion edges, each reset alone, reads and writes);
       fault ``v4_take_in_split``. Metastability and a release inside the window are not modelled. State: passed.
   * - V4-3
     - The schedule SRAM's ``ce_in`` took the core reset synchronizer's output, which falls between edges, so a reset
       could change ``ce_in`` inside the macro's 50 ps window and corrupt a schedule word.
     - high
     - ``ce_in`` and ``we_in`` come from flops alone. The match banks keep their reset term, since a core reset
       discards their frame.
     - ``make v4-sched-enable`` (120 resets 0.05 to 0.95 ns after an edge during schedule reads and writes);
       fault ``v4_sched_enable``. State: passed.
   * - V4-4
     - Timing repair of the 1.2 GHz part put a CKINVDC inverter between the last register of a scan chain and its
       scan output. The final stage traces chains through BUF, HB and INV cells only and stopped.
     - medium
     - Both parts' repair goes without CKINVDC cells (flow/settings_v4.tcl).
     - The final stage's chain trace and ``make v4g-scan-shift``. State: passed.
