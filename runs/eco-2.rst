ECO 2: version 3 in metal on release 1.3's routed layout
========================================================

ECO 2 makes version 3 of the block: bit 14 of the count beat carries the refined flag, and ID_STATUS reads version 3.
The change is made in metal and vias alone on the spare layout of release 1.3, with seven of its spare cells. The plan
is in the integration notes, section Metal-only ECO 2, and eco/eco2/changes.tsv; the stage is ``make eco2-layout``,
the configuration signoff/zumaia_hge_eco2.toml.

Unless a line names another, the figures below come from the ECO 2 configuration's sign-off run with ``--record`` on
a development build of commit 3839c92 (SIGNOFF PASS zumaia_hge_eco2, 31 passed, antenna, levels and record not
applicable, 51 minutes at ``-j 10`` beside two other sign-off runs). Its figures are the configuration's rows of
runs/signoff.csv. "Before" is release 1.3's release run
(runs/release-1.3.rst), on the start database.

Plan and targets
----------------

ECO 2's reference netlist against ECO 1's (``make eco2-count``)::

    new registers     2
    changed registers 2
    cone gates        230
    copied gates      6, 168 cone nets taken from the routed netlist
    new:     u_core.u_control.best_refined, u_core.u_result.refined
    changed: u_core.u_result.result_tdata[14]/D, u_regport.reg_rdata[4]/D

The targets were set from the change plan before the stage first ran, as [[goal]] entries of the configuration.

.. list-table::
   :header-rows: 1
   :widths: 24 38 18 20

   * - Figure
     - Target and its basis
     - ECO 2
     - State
   * - cells added, removed, resized, moved
     - 0 each: a metal-only change, fill included
     - 0, 0, 0, 0
     - met
   * - nets rerouted
     - at most 25, the plan's changed nets (7 new, 17 that gain or lose pins, ``eco1_net_72`` that loses its only
       load); every other net is held
     - 25
     - met

The frozen check kept ports, pins, pin order, outline, placement, base layers and clock tree against release 1.3's
DEF, with ``spare_res0_flop_0`` excepted: the result's flag register leaves its spare leaf for a leaf of the result
buffer's clock gate. The control's flag register, ``spare_res1_flop_0``, already sat on a leaf of the best model's
clock gate and kept it, so only two leaf nets changed, not the four that two moved flops would have changed.

The stage
---------

The whole stage takes under two minutes on four threads (``build/eco2/layout``)::

    eco2: 29 pin changes
    eco2: net eco1_net_72 keeps one pin and is left without wires
    eco2: 24 changed nets
    eco2 route: 79286 nets held as special wiring, 1496313 shapes; 24 nets to route
    eco2 route: 0 markers on changed nets
    splice: 24 nets spliced into build/eco2/layout/spliced.def
    [INFO DRT-9903] check_drc: 0 violations.

The detailed route of the 24 nets ended with 9 spacing markers after its first pass and none after the second. Its
last check also counts 80,838 markers on the held special wiring, which it judges box by box (minimum area, corners
between boxes of one wire); none touches a changed net, and the check of the assembled layout, with every net as a
wire again, found none. Two runs of the stage gave the same final DEF byte for byte (sha256 33b4c724...). held.py then
compared the final DEF with release 1.3's::

    PASS  section BLOCKAGES, COMPONENTS, GROUPS, HEADER, NONDEFAULTRULES, PINS, REGIONS, SPECIALNETS, VIAS
    PASS  held nets: 79278 of 79303 keep their entries, wires included; changed outside the plan: none
    PASS  nets added: eco2_best_refined_n eco2_id_bit4 eco2_load_refined eco2_refined eco2_refined_n
          eco2_tdata14_keep eco2_tdata14_keep_n; removed: none
    PASS  plan: 29 pins on their planned nets

The stage's own timing, with its extraction, read +25.4 ps of setup and +9.4 ps of hold, against +26.8 and +9.4 ps
on release 1.3's database.

Function
--------

The equivalence check proved the final netlist equal to ECO 2's reference netlist register by register, the two flag
registers included under their spare names, with their clock gates as enables (6 of 6 items; scan_en held at 0). The
rtl check and the gate-level simulation ran on the final netlist in the same run.

ECO 2's bench (bench.patch) checks bit 14 of every result against the model and reads ID_STATUS as version 3. Two new
cases join the small and the backpressure runs: ``refined`` (eleven frames, flags 1 0 1 0 1 0 1 0 0 0 0: refit bests
each followed by a frame that must clear the flag, frames of one to three matches and a frame whose best count stays
0, a minimal best after a refit best, refits that fail or do not improve) and ``held_refined`` (four frames, flags
1 0 1 0, each result held at the port while the next frame with the opposite flag is estimated, then released
alone). On ECO 2's copy, in the run ``--only design,bench,coverage,mutants -j 4`` (build/signoff/eco2_bench):

* design 14 of 14, bench 16 of 16 (lane rate 0.4988), coverage 98.92% of lines and 97.98% of branches;
* mutants 26 of 30 caught against a bar of 26, and 20 of 20 in the control against 14. The draw holds none of the
  new logic, and its four survivors are release 1.1's: 15, 19, 27 and 30 (below);
* the bad copies of ``make eco2-result-broken`` and ``make eco2-bench-broken`` (the flag sent live from the load
  input, on bit 15, kept over a minimal new best, kept over a frame's start) each fail at least one bench;
* ``make eco2-unit-benches`` (core, port, result) and ``make eco2-xcheck`` pass, and the four-state check fails
  on its broken variant.

Timing, power and clocks, before and after
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Release 1.3
     - ECO 2
     - Change
   * - setup slack, func, SS
     - +34.110 ps
     - +30.332 ps
     - −3.8 ps
   * - setup slack, func, TT
     - +166.8 ps
     - +149.1 ps
     - −17.7 ps
   * - setup slack, func, FF
     - +221.8 ps
     - +211.0 ps
     - −10.8 ps
   * - hold slack, func and shift, SS
     - +24.97 ps
     - +24.97 ps
     - 0
   * - hold slack, func and shift, FF
     - +8.961 ps
     - +8.954 ps
     - −0.007 ps
   * - setup slack, shift, SS
     - +743.5 ps
     - +737.7 ps
     - −5.8 ps
   * - total power on the workload (TT)
     - 59.192 mW
     - 59.191 mW
     - −0.001 mW
   * - leakage (TT)
     - 1.197113 mW
     - 1.197111 mW
     - 0
   * - static drop
     - 1.157%
     - 1.157%
     - 0
   * - wire length, vias
     - 586,482 µm, 798,425
     - 586,569 µm, 798,727
     - +87 µm, +302

The worst setup path of the block is now the new one: from ``result_tready`` through the hold select ``net2708``,
the AOI22 and the inverter into ``result_tdata[14]``'s D, at +30.3 ps at SS. The same path had +92.5 ps on release
1.3 (its sign-off parasitics, read with OpenSTA); the two x1 spares add 58 ps with the slower slew that they give the
AO222. The stage's placement estimate had put it at +7.8 ps. The new paths, read the same way from the sign-off run's
database and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Through
     - Ends at
     - Setup, SS
     - Hold, FF
   * - ``spare_res0_aoi22_0``, ``spare_res0_inv_1`` (hold select)
     - ``result_tdata[14]`` D
     - +30.3 ps
     - +57.2 ps
   * - ``net12661`` into the AOI22 (beat 8 select)
     - ``result_tdata[14]`` D
     - +38.6 ps
     - +57.2 ps
   * - ``spare_res0_flop_0``, ``spare_res0_inv_0``
     - ``result_tdata[14]`` D
     - +682.6 ps
     - +57.2 ps
   * - ``spare_res1_flop_0``, ``spare_res1_inv_0`` (hand-over, 49 µm)
     - ``spare_res0_flop_0`` D
     - +721.7 ps
     - +40.1 ps
   * - ``_061551_`` (refit select)
     - ``spare_res1_flop_0`` D
     - +285.6 ps (worst through the select)
     - +97.9 ps
   * - chain links
     - ``best[85]`` SI, ``cfg_inlier_thr[4]`` SI, the spares' SI
     - in shift mode
     - +22.6 to +28.7 ps
   * - ``spare_reg1_nand2_0``
     - ``reg_rdata[4]`` D
     - +737.7 ps
     - +109.9 ps

``make eco2-clock-trees`` counts the two used spare flops as registers (16,155; 84 spares in rows of their own).
Skew and insertion at the registers are those of release 1.3 within 0.1 ps at every corner (SS 30.9 ps of skew, mean
286.8 ps). Register by register, at SS 16 registers moved by more than 1 ps, the most +4.5 ps at ``count[11]`` on the
rerouted leaf ``clknet_leaf_1__016820_`` (FF +2.0 ps).

``make eco2-scan-enable-timing`` measures the ``scan_en`` window again: the earliest and latest pins are 20 ps and
1,178 ps at SS and 10 and 536 ps at FF, as for release 1.2, and a change launched at a core_clk edge would miss hold
by 253 ps at SS (251 on release 1.2). The integration notes, section Scan, give the window.

Chains
------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Chain
     - Inserted
     - Flops
     - scan_out inverted
   * - 29
     - ``spare_res1_flop_0`` between ``best[48]`` and ``best[85]``, SE on ``net659``
     - 421 to 422
     - 1 to 0
   * - 22
     - ``spare_res0_flop_0`` between ``count[11]`` and ``hold10162`` (then ``cfg_inlier_thr[4]``), SE on ``net199``
     - 417 to 418
     - 1 to 0

``make eco2-scan-shift`` shifted through all 40 chains with the chain table of the final database: SCAN SHIFT PASS,
40 chains, 16,261 flops, 123 to 422 a chain.

Spares and the mask list
------------------------

``make eco2-spare-check`` held the seven used spares and the four rewired start cells to the change plan, and every
other spare to the spare plan through the locked check on a copy with the plan undone (reach: the farthest open row
point 20.79 µm from a group). It was seen to fail on a used spare left on its tie net, a free spare untied, a
connection beyond the plan, and, with groups g33 and g40 removed, on reach (``FAIL  reach: open row point (33.561,
95.175) lies 27.54 um from the nearest spare group (limit 25.0)``), the item not seen to fail before. Each is a
fault of the configuration. ``make eco2-spare-list`` writes release 1.4's list, views/zumaia_hge_spares.tsv, with
the seven used spares marked by the part they serve.

``make eco2-masks`` compares release 1.3's and 1.4's GDS layer by layer (KLayout's XOR, 40 µm tiles); it fails if any
layer but metal and via differs, and did so on release 1.2's and 1.3's GDS (GCut, Active, LIG, LISD, SDT, LVT and two
pin-label layers, from the spare cells).

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Layer
     - Class
     - XOR polygons
     - XOR area (µm²)
   * - M2, M3, M4, M5, M6, M7
     - metal
     - 295, 317, 207, 104, 23, 7
     - 1.287, 2.150, 4.255, 6.382, 1.156, 3.209
   * - V1, V2, V3, V4, V5, V6
     - via
     - 172, 424, 270, 239, 34, 19
     - 0.056, 0.137, 0.117, 0.138, 0.026, 0.020

M1, V0, M8, M9 and every device layer are equal, so a mask order for release 1.4 needs M2 to M7 and V1 to V6.

doc/eco2_cells.png shows the change: the used spares in red, the rewired start cells in orange and the changed
signal nets' wires in blue.

.. image:: ../doc/eco2_cells.png
   :width: 400

Survivors and open points
-------------------------

* The draw's survivors are release 1.1's. ``make formal-mutants`` (formal/, SymbiYosys with k-induction from
  reset, the reset low for its first five cycles and every input free after it) proved 19 (the invariant
  rejects ≤ draws ≤ MAX_DRAWS ≤ 65,535 keeps the mutated bit 27 at 0, and the mutated counter equals the original
  in every cycle) and 27 (whenever the solver is busy, one of the control's busy flags is up, and the mutant's idle
  differs only then). Each harness fails on a bad input (``make formal-mutants-broken``). The machine's equivalence
  tool was tried first in its reset mode and gave no answer on either unit, so the open tools stand in. The
  two-copy miter of control and solver for 27 passed once (19 minutes) and then reached its 30-minute limit, so
  27 rests on the invariant.
* Mutant 15 is not proved, and its argument was wrong. The mutation inverts ``hold_wait``'s next value in every
  cycle, so the ingest's HOLD state lasts one cycle instead of two; the induction step fails at depth 20
  (undecided), and simulating sign-off's mutant netlist shows ``match_tready`` rising three cycles after the tlast
  beat of a frame of 5,048 matches with MAX_DRAWS = 0, against four cycles in the RTL. No bench run sends such a
  frame. A better test now catches it: ECO 2's overrun run sends the overrun case's frame again, holds the tail
  back until the result has gone, and requires ``match_tready`` to read 1, 0, 0, 0, 1, 1 at the six edges after
  the tlast beat, then checks the next frame's rise against its result (interface, section Match stream). On
  sign-off's mutant netlist with mutant 15 it fails (``overrun tail: match_tready at the six edges after the tlast
  beat ... was 100111, expected 100011``), and without it passes. The sign-off run ``--only
  design,bench,coverage,mutants -j 3`` on the development build of commit 76910b4 then caught 27 of 30 (bar 26),
  20 of 20 in the control, with bench 16 of 16 and coverage unchanged, and ECO 2's release run on commit 2dd4da9
  did the same (runs/release-1.4.rst). Mutant 30 is proved redundant by ``make check-f2q``.
* The block's worst setup path is now the ECO's, +30.3 ps at SS; every timing check passed, and no further spare
  was rewired to gain on it.
* ``eco1_cell_53``, an inverter of ECO 1, keeps its input and drives nothing; a metal-only change cannot remove it.
* The count_max run (65,535 hypotheses) was not repeated on ECO 2's copy; its case is unchanged.
