ECO 1: the count beat tells how each estimate ended
===================================================

ECO 1 makes version 2 of the block. Beat 8 of each result carries the inlier count in bits 11 to 0, the stop reason in
bits 13 and 12 and the hypotheses compared outside refits in bits 31 to 16, and ID_STATUS reads version 2. The RTL,
model, bench and case changes are patches in eco/ (eco/README.rst), applied by make to a copy under build/eco/src. The
layout change is the scripted stage ``eco/layout.tcl`` on the routed database of release 1.1 (commit ccce1d4), whose
DEF is the start of the frozen check. Figures below are from the ECO's sign-off record run on a development build of
commit 5681990, whose layout is the one ``make eco-layout`` builds from that database. The clean build of release 1.2
(commit 7e18673) built the ECO again and gave the same sign-off figures to the last digit (runs/release-1.2.rst).

Difference from the release netlist
-----------------------------------

The patched RTL went through the synthesis script with the release's settings. ``make eco-count`` (``eco/cones.py``)
compares it with the release netlist endpoint by endpoint: each register input, clock-gate enable, memory input and
output port is simulated over 6,144 patterns of its cone's boundary (registers, memory outputs and input ports, named
alike in both netlists), a third of them uniform and two thirds biased to sparse and dense words. ::

    endpoints compared 17487, 6144 patterns each
    new registers     19
    changed registers 20
    changed ports     0
    removed endpoints 0
    cone gates        519
    count             558
    target            cells_added <= 1116, cells_removed <= 1116, nets_rerouted <= 1116, cells_moved = 0

The new registers are the result unit's ``reason[1:0]`` and ``hyps[15:0]`` and the control's ``rule_stop``. The
changed ones are ``result_tdata`` bits 12, 13 and 16 to 31 and the register port's ``reg_rdata`` bits 4 and 5, which
hold ID_STATUS's version. A simulation finds a difference but proves no sameness. A changed register that it missed
would keep its old cone in the layout, and the equivalence check of the final netlist with the reference netlist would
fail on it; that check passed (6 of 6 items). An earlier draw of 256 uniform patterns missed ``reg_rdata`` 4 and 5,
whose change shows only at address 0; the biased patterns found them. The targets are twice the count, as [[goal]]
entries of signoff/zumaia_hge_eco1.toml.

The stage copies the 519 cone gates less those whose output equals a net of the routed database: 338 cone nets
depend on the same registers and ports as a routed net and agree with it on the 6,144 patterns and on eight further
families of them, so 92 gates were copied. The first try of that reuse matched on patterns alone and took a net of
the stopping rule's multiplier for the sign of the count beat; the equivalence check then failed three registers
(``result_tdata`` 20, 22 and 31), and the support test was added.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Target
   * - cells added
     - 116 (92 copied gates, 19 scan flops, 5 buffers of the repair)
     - at most 1,116
   * - cells removed
     - 26 gates of the old cones, left without a load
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

The frozen check keeps ports, pins, pin order, outline, placement and clock tree, and passes with 45 named exceptions:
the 26 removed gates (placement) and the 19 new registers (clock tree). ``make eco-except`` holds that list to the
stage's own list of added and removed cells; with one name taken out of the configuration it failed (``missing
['_116251_']``).

The repair held every start cell and every unchanged net. Its legalizer had shifted eight start cells by a site in
an earlier try; the stage now puts every start cell back after the repair, legalizes the new cells again around them,
and stops if a start cell has moved. No start cell was resized, so no larger size had to fit in place.

Scan and clocks
---------------

Each new register is an SDFH scan flop on scan_en and joins the core_clk chain of its nearest start register, just
ahead of it: chain 22 took 4, chain 23 took 3, chain 28 took 2, chain 29 took 8 and chain 30 took 2. The longest chain
holds 421 flops (chain 29). The reg_clk chain (39) is never a candidate, and the stage stops if a new register lands
on it or on no chain. With the candidate turned to chain 39 in a copy of the script, the stage stopped with ``new
register u_core.u_result.hyps[7]$_SDFF_PP0_ is on the reg_clk chain``. The scan shift simulation passes through all 40
chains (16,259 flops).

The result unit's new registers take leaves of its existing clock gate ``u_core.u_result.u_cg_buffer``, at most two
to a leaf (nine leaves), and ``rule_stop`` takes a core_clk leaf beside the control. Each register is placed beside
its leaf's buffer. A first try put all eighteen on one leaf, which raised that leaf's insertion delay by 45 ps at SS
and the skew to 97 ps in the router's own report; a second spread them but left them beside their data, with clock
wires up to 20 µm and the skew at 42 ps. The clock-tree script now reads 31.0 ps of core_clk skew at SS, as in release
1.1.

Timing
------

Sign-off slack before (release 1.1) and after (ECO 1), in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO 1
   * - setup, func, SS
     - +0.034
     - +0.034
   * - setup, func, FF
     - +0.243
     - +0.223
   * - hold, SS
     - +0.025
     - +0.025
   * - hold, FF
     - +0.009
     - +0.009
   * - setup, shift, SS
     - +0.743
     - +0.744
   * - setup from ``result_tready``, func, SS
     - +0.090 (to ``result_tdata[9]``)
     - +0.053 (to ``beat[3]``)
   * - setup from ``result_tready``, func, FF
     - +0.243
     - +0.223
   * - hold from ``result_tready``, func, FF
     - +0.024
     - +0.024

The worst func path at FF and TT runs from ``result_tready`` into the result unit, as in release 1.1. The count
beat's new gates load the net behind that port, and the repair buffered it for them (``rebuffer13580``), which costs
the port's paths 20 to 36 ps. The SS model's setup time of ``result_tready`` rises with it, from 36.7 to 77.8 ps at
the first point of its table. The port figures of both releases are from ``make paths`` and its func_TT case on the
clean build of release 1.2 (commit 7e18673), one run on each configuration's release run. Release 1.1's equal
runs/release-1.0-paths.txt, and the ECO's are in runs/release-1.2-paths.txt.

The repair ran on estimated wires with the release flow's margins (10 ps setup, 5 ps hold), and no setup or hold
repair changed an uncertainty, a margin or a constraint. Its setup pass began with 8 endpoints under the margin, at
clock-gate enables in the control and the lanes (the worst ``u_core.u_control.u_cg_score.u_icg/ENA``), and ended
with none. It sized 5 of the new cells (3 up, 2 down) and inserted 5 buffers: two on ``scan_en`` for the scan
enables of the 19 new flops, and three on nets that the new gates load, which now also carry some start-cell loads.
The hold pass found nothing to repair. The frozen check counts no resized start cell, so the 5 sizes were all of new
cells.

Tests
-----

The bench patch checks every field of every count beat against the model, with bits 15 and 14 at 0 and reason 3
never sent, and holds STAT_HYPOTHESES to the count that the result carried. Sign-off allows twelve bench runs and
release 1.1 already had twelve, so the new cases joined existing runs: ``small`` takes stop_reasons, last_draw and
no_draws, and ``backpressure`` takes held_results.

.. list-table::
   :header-rows: 1

   * - Case
     - MAX_DRAWS
     - Frames: matches, reason, hypotheses, count
   * - stop_reasons
     - 16
     - 10: 1, 5, 10. 1: 0. 40: 2, 13, 24. 2: 0. 4 collinear: 2, 0, 0. 3: 0
   * - last_draw
     - 6
     - 16: 1, 6, 12. 20: 1, 6, 17 (a new best on the last draw). 24: 2, 5, 18 (the rule would fire at draw 7)
   * - no_draws
     - 0
     - 4: 2, 0. 2: 0. 40: 2, 0
   * - held_results
     - 12
     - 10: 1, 4, 10. 30: 2, 10, 4. 16: 1, 9, 11. 2: 0. Each result waits while the next frame is estimated.
   * - count_max (``make eco-count-max`` only)
     - 65,535
     - 4 matches, INLIER_THR 0: 2, 65,535, 0, so the count beat reads 0xFFFF2000 (28,825,845 cycles, 41 s)

The twelve runs take 16 to 18 s together. Coverage is 98.9% of lines and 98.0% of branches, with every line of the
new logic covered. Each new check was seen to fail on a bad copy of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Seen
   * - result stage keeping twelve bits of the count
     - result unit bench and count_max fail; every sign-off bench run passes
   * - two top bits of the count swapped
     - result unit bench fails; count_max (0xFFFF reads the same) and every bench run pass
   * - result stage sending its load inputs instead of the values taken at the load
     - result unit bench fails; backpressure fails at all three held results
   * - control answering the draw limit before the rule
     - small, workload, refits and backpressure fail
   * - version-1 RTL
     - every bench run, the port unit bench and the four-state check fail on ID_STATUS
   * - result stage without the reset of ``out_valid`` (``make eco-xcheck-broken``)
     - the four-state check fails

``make eco-result-broken`` and ``make eco-count-max-broken`` (with ECO_BROKEN = twelve, swap or live) repeat the
first three; the control and version-1 rows were one-off runs.

Mutants on the patched RTL (``--only bench,coverage,mutants``): 26 of 30 over all modules against a bar of 26, and
20 of 20 in control. The survivors are 15, 19, 27 and 30, those of release 1.1, none in the new logic. No better test
was found for them, because none changes what a port shows: 15 is a reset value overwritten before its first read,
19 a bit of STAT_REJECTS that a frame can't reach (rejects are at most MAX_DRAWS), 27 an idle flag whose every use
the control's own busy flags cover, and 30 the conversion's zero branch, which ``make check-f2q`` proves redundant.

Picture
-------

doc/eco1_cells.png marks the added cells in red on the cells of the routed layout (``make doc/eco1_cells.png``).
They gather at the result unit and the control, west of the middle of the L's long arm.

Not checked
-----------

- The repair's own choice of cells was not compared with a repair run on the whole design.
- Sizing a start cell was not tried, so the rule that a larger size must fit in place was never exercised.
