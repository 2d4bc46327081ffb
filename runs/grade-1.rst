Release 1.5: the 1.2 GHz grade of version 3
===========================================

Release 1.5 implements version 3 of the block (release 1.4's function) afresh from RTL with ``core_clk`` at 833 ps,
at the same SS corner, 5% OCV and uncertainties, on release 1.4's outline and pins. Its RTL is ECO 2's patched copy
with the grade's patch (grade/rtl.patch, applied by ``make grade-src`` into build/grade/src), its constraints are in
constraints/1g2/, its layout settings in flow/settings_1g2.tcl, and its configuration is
signoff/zumaia_hge_1g2.toml. The stage budget is derived in the specification, section Stage budget of the 1.2 GHz
grade.

Baseline
--------

Version 3 unchanged (ECO 2's copy) was synthesized and placed with the grade's constraints (``make grade-baseline``,
build/grade/baseline). Synthesis for 833 ps gave 69,277 cells, 16,275 of them registers, against 64,454 for 1.0 GHz.
Global placement with the scan flops in, the clock gates, 5% OCV, 30 ps of uncertainty and ideal clocks, read by
``scripts/endpoint_groups.tcl`` on the placed database before any repair, had 55 failing endpoints in 9 register
groups, with a worst slack of -32.0 ps and a total of -923 ps. Slack is at SS, stages are the cells on the worst path
of the group.

.. list-table:: Failing endpoints of version 3 at 833 ps after global placement
   :header-rows: 1
   :widths: 30 24 10 14 10

   * - Unit
     - Register group
     - Ends
     - Worst (ps)
     - Stages
   * - u_core.u_solver
     - s1_op
     - 3
     - -32.0
     - 23
   * - u_core.u_solver.u_fma
     - s3_product_high
     - 4
     - -22.3
     - 22
   * - u_core.u_result
     - result_tdata
     - 32
     - -22.1
     - 8
   * - u_core.u_solver
     - load_low
     - 2
     - -13.1
     - 22
   * - u_core.u_solver
     - load_high
     - 9
     - -10.9
     - 22
   * - u_core.u_solver.u_fma
     - s5_sticky
     - 1
     - -10.0
     - 30
   * - u_core.u_solver
     - load_high_negative
     - 1
     - -6.6
     - 21
   * - u_core.u_result
     - beat
     - 2
     - -1.4
     - 7
   * - u_core.u_solver.u_fma
     - s2_pinf
     - 1
     - -0.6
     - 15

Beside release 1.2's routed paths (runs/release-1.2-paths.txt), which come from a netlist synthesized for 1.0 GHz:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path
     - Release 1.2, routed, 1.0 GHz
     - Version 3 at 833 ps, placed
   * - lane ``score_p1`` to ``nu_q``
     - 853 ps of cells in 27 stages, +34.1 ps
     - 654 ps of logic after a 58 ps LVT clock to output, 19 stages, +35.5 ps
   * - ``result_tready`` to the result flops
     - 281.5 ps of cells in 12 stages, +53.2 ps
     - 8 stages, -22.1 ps before repair

No group needs more than 15% of the period (125 ps) beyond the budget: the worst misses by 3.8%. Synthesis for
833 ps mapped the lane's product stage to LVT and a wider adder tree, and that stage meets without a cut. By the rule
of the plan no pipeline stage is cut, and the fixed cycle counts stay untouched. Repair at placement then closed the
baseline at +24.4 ps, and the release's flow took it to a routed layout at +23.4 ps by its own extraction. A sign-off
run of timing and electrical checks on that layout (``--only``) passed setup at +0.031 ns and hold at +0.006 ns, and
failed the electrical check: four ports (``core_rst_n``, ``match_tvalid``, ``reg_req``, ``reg_rst_n``) had lost their
port buffers to the repairs behind the tree, and nine pins were over the slew limit by up to 5 ps.

Changes
-------

The grade's RTL changes the result stream alone, for the port paths of design review G-2 and G-6.

* ``result_tready`` selects between a taken and a held next value in the last multiplexer ahead of each output and
  beat flop. Both next values are kept as nets, so that synthesis does not fold the choice back into an enable. The
  first attempt without the keep came back from synthesis as an enable behind six gates, and the routed path had
  -9.8 ps.
* ``result_tdata``, ``result_tlast`` and the flop behind the ``result_tvalid`` gate drive only their ports, and
  internal copies of the valid and last flags serve the handshake and the frame count.
* STAT_FRAMES's clock gate took its enable from ``result_tready`` through one gate. The gate's setup (90 ps for the
  ICGx8 that repair picked) and its early clock left that path at -11.5 ps on the same layout. The register block now
  takes ``frame_sent`` into a flop before the gate, and its read adds the flop while the count has not yet moved, so a
  read returns version 3's value in every cycle.

The layout settings of the grade keep every port buffer (``set_opt_config -keep_port_buffers 1``) and bound the
clock tree's skew at 25 ps, where the release's bound of 40 ps gave 33.8 ps at the registers at SS against release
1.4's 30.9 ps. The grade's make holds every stage to the SLVT plan of 20%.

Placed timing
-------------

.. list-table:: Worst slack by stage, the flow's own reports at SS (setup) and FF (hold), ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Baseline setup
     - Baseline hold
     - Grade setup
     - Grade hold
   * - placement, repaired
     - +24.4
     - (ideal clocks)
     - +24.8
     - (ideal clocks)
   * - clock tree
     - +23.2
     - +5.1
     - +12.3
     - +5.1
   * - global route
     - +22.0
     - +5.4
     - +16.2
     - +6.5
   * - detailed route
     - +23.7
     - +3.0
     - +17.4
     - +6.9
   * - final
     - +23.4
     - +5.1
     - +17.2
     - +6.8

Placed and repaired, the grade meets the period at SS (+24.8 ps), inside the 5% (42 ps) that the plan allows before
routing. The ``result_tready`` path measured at placement has 170 ps from the pin to the flop's D at SS (+41 ps of
slack against the 177 ps budget) and 67 ps at FF, above the 41 ps that hold needs. Through the tree it is a port
buffer, three inverting and buffering stages and the multiplexer.

Closure
-------

SLVT came only from the repairs behind the tree: 0.1% of the cells after placement, 9.9% after the clock tree and
9.8% in the final layout, inside the plan of 20%. Of the 7,800 SLVT cells, 2,872 are inverters, 980 repair buffers
and 283 other buffers, and 823 are scan flops: 247 of the solver (the FMA's product and the operand and load
registers), 613 of the three lanes' product and accumulator registers and 39 of the result stage, the groups at the
top of the baseline table and the lanes just behind them. 147 are clock gates. The repair swaps threshold voltage on
late paths only, and the hold slack at FF stayed between +5 and +7 ps in every stage behind the tree, so no hold
padding was undone by a swap. No macro moved, since no path report named one. Skew at the registers is 29.2 ps at SS
(``make grade-clock-trees``), inside release 1.4's 30.9 ps.

The routed layout (``make doc/grade_routed.png``, drawn from the routed DEF 076a9a77, M1, M8 and M9 hidden) fills the
L like release 1.4's, with the SRAMs in their release places:

.. image:: ../doc/grade_routed.png
   :width: 560

Sign-off
--------

Unless a line names another, the figures below come from the grade's sign-off run with ``--record`` on the
development build of commit 1e567f5 (routed DEF 076a9a77): **SIGNOFF PASS** zumaia_hge_1g2, 31 passed, antenna,
levels and record not applicable, 66 minutes at ``-j 6``. Its figures are the configuration's rows of
runs/signoff.csv. A whole run before it, on the layout without the skew bound, had failed only the lock (flow/setup.tcl
and flow/views.tcl edited, since put back), power (the workload ran ``core_clk`` at 1 ns) and the record (no rows
yet), and passed its 24 faults and its mutants.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4, 1.0 GHz
     - Grade, 833 ps
     - Target
   * - setup slack, func, SS / TT / FF (ns)
     - +0.030 / +0.149 / +0.211
     - +0.027 / +0.090 / +0.122
     - at least 0
   * - setup slack, shift, SS (ns)
     - +0.738
     - +0.603
     - at least 0
   * - hold slack, FF (ns)
     - +0.009
     - +0.006
     - at least 0
   * - port registers from the mean clock arrival, SS (ps)
     - 11
     - 7.9
     - at most 5% of the period (41.7)
   * - mean insertion at the registers, SS, clock-tree script (ps)
     - 287
     - 339
     - none
   * - skew at the registers, SS, clock-tree script (ps)
     - 30.9
     - 29.2
     - at most 30.9
   * - cells synthesized, placed standard cells
     - 64,454, 75,773
     - 69,696, 79,366
     - at most 147,000 synthesized
   * - SLVT share
     - 0.1%
     - 9.8%
     - plan 20%, limit 32%
   * - power on the workload (mW)
     - 59.2
     - 73.4
     - none
   * - static drop, worse rail
     - 1.16% (8.1 mV)
     - 1.40% (9.8 mV)
     - at most 3%
   * - lane_rate
     - 0.4988
     - 0.4988
     - at least 0.475
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 26 of 30 / 14 of 20
   * - coverage, lines / branches
     - 98.9% / 98.0%
     - 98.9% / 97.9%
     - 90% / 90%

The frozen check held ports, pins, pin order and outline to release 1.4's routed DEF. Every other cell was free to
change, and the run counts 15,919 cells added, 12,326 removed, 45,409 resized and 63,372 moved against it.

The mutants are the grade's own draw on its patched RTL. The survivors are 19 (bit 27 of STAT_REJECTS stuck at 0),
27 (the solver's busy stuck at 0 in its idle flag) and 30 (the conversion's zero branch), the mutations of every
earlier draw. The grade leaves the units that hold them unchanged but for the control, which ECO 1 and ECO 2 changed:
``make grade-formal-mutants`` runs the proofs of 19 and 27 and the clock gate check on the grade's RTL and all pass
(27's miter in 14 s), and ``make check-f2q`` proves 30 redundant on the same conversion unit.

The project's checks on the grade's layout (``make grade-checks``) passed: the view QA with the drop-in comparison (the
size and 266 pins of release 1.4's abstract), the floorplan check, the clock-tree script with the 31 ps bound, the
``scan_en`` window, the SLVT share against the plan, the scan shift simulation through 40 chains of 16,264 flops, the
four-state check on the grade's RTL, version 3's core, port and result benches on the grade's copy, and the stop
bench on both copies (108 stops, 497,314 STAT_FRAMES reads). The placed netlist is equivalent to the grade's RTL
(``make grade-equivalence``, in CI).

Open points and weaknesses
--------------------------

* No RTL cut was made, because the measured baseline had no group over the 15% bar; the plan's named cut of the lane's
  product stage rested on a netlist synthesized for 1.0 GHz.
* The power figure comes from the workload run at 832 ps with ``reg_clk`` at 4.16 ns, because the locked bench stops
  on a ``core_clk`` edge within 120 ps of a ``reg_clk`` edge and at 833 ps and 4 ns the edges drift through each other.
  design.json, which the bench and the gate-level runs read, keeps version 3's period of 1 ns, so the function checks
  run the clock at 1 ns; the design is synchronous and every count is in cycles.
* The stop bench holds the stop count exactly where nothing is in flight at the stop, and only bounds it from below
  where draws or passes are drained. The STAT_FRAMES check reads back to back, which the register block allows but the
  register port never does.
* The survivors' proofs start from registers at zero in both copies.
