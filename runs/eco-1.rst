ECO 1: the count beat tells how each estimate ended
===================================================

ECO 1 makes version 2 of the block. Beat 8 of each result carries the inlier count in bits 11 to 0, the stop reason in
bits 13 and 12 and the hypotheses compared outside refits in bits 31 to 16, and ID_STATUS reads version 2. The RTL,
model, bench and case changes are patches in eco/ (eco/README.rst), applied by make to a copy under build/eco/src.
The layout change is the scripted stage ``eco/layout.tcl`` on the routed database of release 1.1 (commit ccce1d4),
whose DEF is the start of the frozen check. Figures below are from the ECO's sign-off run on commit COMMIT, whose
layout is the one ``make eco-layout`` builds from that database; the stage gives the same DEF byte for byte on each
run.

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
hold ID_STATUS's version. A simulation finds a difference but proves no sameness. A changed register that it missed would
keep its old cone in the layout, and the equivalence check of the final netlist with the reference netlist would fail
on it; that check passed (6 of 6 items). An earlier draw of 256 uniform
patterns missed ``reg_rdata`` 4 and 5, whose change shows only at address 0; the biased patterns found them. The
targets are twice the count, as [[goal]] entries of signoff/zumaia_hge_eco1.toml.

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
     - 116 (92 copied gates, 19 scan flops, 5 repair and hold buffers)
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
ahead of it: chain 22 took 4, chain 23 took 3, chain 28 took 2, chain 29 took 8 and chain 30 took 2. The longest
chain holds 432 flops. The reg_clk chain (39) is never a candidate, and the stage stops if a new register lands on it
or on no chain. With the candidate turned to chain 39 in a copy of the script, the stage stopped with ``new register
u_core.u_result.hyps[7]$_SDFF_PP0_ is on the reg_clk chain``. The scan shift simulation passes through all 40 chains
(16,259 flops).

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

The worst func path at FF and TT now runs from ``result_tready`` to ``result_tdata``: the count beat's new gates load
the net behind that port. No setup or hold repair changed an uncertainty, a margin or a constraint; the stage repairs
with the release flow's margins (10 ps setup, 5 ps hold).

Picture
-------

doc/eco1_cells.png marks the added cells in red on the cells of the routed layout (``make doc/eco1_cells.png``).
They gather at the result unit and the control, west of the middle of the L's long arm.

Not checked
-----------

- The repair's own choice of cells was not compared with a repair run on the whole design.
- Sizing a start cell was not tried, so the rule that a larger size must fit in place was never exercised.
