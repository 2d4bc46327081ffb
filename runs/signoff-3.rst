signoff-3: closure run on a clean build
=======================================

A fresh clone of commit 91d0ecf, with build/ a link to an empty folder and an empty HOME, ran ``make signoff`` on eight
threads: synthesis, the layout to GDS, the views and their QA, the project's own checks and the whole sign-off run. The
release run (``signoff run signoff/zumaia_hge.toml --release``, record release-1.0) then ran on the same build. The
layout came out byte for byte the same as that of a clean build of commit b435065 made earlier (the DEF's SHA-256
begins e1394455), from which the committed views were written. Timing closed with the committed flow, so no ECO was
added beyond the flow's own ECO stage (flow/eco.tcl, setup and hold repair on the extracted routed database).

The sign-off run of ``make signoff`` ended::

    OPEN  mutants      1 of 2 items passed, 981 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  faults       19 of 19 items passed, 66 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN zumaia_hge (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, levels

The release run on the same build, in which nothing may stay open, ended::

    FAIL  mutants      1 of 2 items passed, 1002 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  faults       19 of 19 items passed, 80 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL zumaia_hge (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

Every check but mutants passed, in both modes at SS, TT and FF, with the specification's margins (30 ps setup and
8 ps hold uncertainty on core_clk, 120 ps and 8 ps on reg_clk, 5% OCV, 10% on the SRAMs). The macro is therefore not
signed off: the mutant bar is missed by one.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, gatesim
     - passed; 12 runs, lane_rate 0.4988, 98.9% of lines and 98.0% of branches
   * - mutants
     - open: 25 of 30 over all modules (bar 26), 20 of 20 in control (bar 14)
   * - size, equiv, rtl, structure, crossings
     - passed; rtl proved 47,392 of 49,581 compare points and held the other 2,189 over 20,000 random cycles
   * - placement, macros, grid, routing
     - passed; 0 router violations
   * - power, ir
     - passed; 59.1 mW on the workload (37.9 mW SRAMs), drop 1.16% (8.1 mV)
   * - drc, lvs
     - passed; the deck ran on 96 of 480 windows, LVS traced metal to the cells' pins (the kit has no LVS deck)
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - passed; setup +0.034 ns (func, SS), +0.743 ns (shift, SS), hold +0.009 ns (FF, both modes), clock skew 31 ps,
       port skew 11 ps
   * - rebuilt, goals, faults, record
     - passed; the committed views equal the built ones, the bounding box is 46,084 um2 (goal at most 46,085), 19 of
       19 planted faults caught
   * - frozen, antenna, levels
     - not applicable: nothing is frozen, the kit has no antenna rules, and no block is hardened separately

Mutants
-------

Three tests were added against the survivors of signoff-2. The stopping rule's decision cycle is now exact in the
specification and asserted at the ports, which catches mutant 29. The first cycles after each reset are stated in the
interface and asserted, which does not catch mutant 26, because no port shows the core's own release. The fan-out of
the signals of mutants 15 and 27 was traced and reaches no port, status field or clock gate. Mutant 30 is redundant
logic: sign-off's proof left it undecided at patience 4 and again at patience 8 (a mutants run of its own), so
patience stays at 4, and ``make check-f2q`` proves the branch redundant on every input instead. The survivors of
this run, from mutants/mutants.csv::

    number,draw,verdict,run,change
    15,all,survived,,"rtl/front/hge_ingest.sv:114: the value after 'if (!rst_n) begin' inverted, in the logic of u_core.u_ingest.hold_wait"
    19,all,survived,,"rtl/ctrl/hge_stat_counter.sv:20: u_core.u_control.u_stat_rejects.value[27] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)"
    20,all,equivalent,,"rtl/ctrl/hge_lane_feed.sv:75: bit 11 of 'side_q[BANK_LATENCY]' stuck at 1 in ..., in the logic of u_core.u_broadcast.hyp_load"
    26,all,survived,,rtl/top/hge_reset_sync.sv:10: u_core_reset_sync.meta stuck at 1
    27,all,survived,,"rtl/solver/hge_solver.sv:241: u_core.u_solver.busy stuck at 0 in '~busy', in the logic of u_core.u_solver.idle"
    29,all,caught,test=refits,"rtl/ctrl/hge_control.sv:649: u_core.u_control.start_frame stuck at 1 as the condition of ..., in the logic of u_core.u_control.c4_valid"
    30,all,survived,,"rtl/solver/hge_f2q.sv:34: 'exponent == 8'd0' stuck at 0 as the condition of 'end else if (exponent == 8'd0) begin', in the logic of u_core.u_solver.u_f2q.code"

Of the 30 drawn over all modules, 19 were caught by a failing run and 6 by a hang; of the 20 in control, 13 and 7.
The row in signoff/pending gives each survivor's reason.

Worst paths
-----------

``make paths`` read the paths below from the release run's database and parasitics with the constraints of each mode
(``scripts/worst_paths.tcl``, one path a group; ``scripts/path_excerpt.py`` sums each). Times are in ps. Stages
count the cells of the data path from the launching pin, the launching flop or SRAM included. The summary of every
group is committed as runs/release-1.0-paths.txt.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 8 36

   * - Path
     - Start and end
     - Stages
     - Slack
     - What limits it, and what would gain 20 ps
   * - worst setup, func, SS
     - ``g_lane[0].u_lane.score_p1[0]`` to ``g_lane[0].u_lane.nu_q[31]``
     - 27
     - +34.2
     - Logic depth: the three-input 34-bit add into ``nu_q`` maps to a ripple of LVT full adders (853 ps of cells,
       6 ps of wire), and the launching flop is clocked about 50 ps after the capturing one net of pessimism
       removal. Next: SLVT on the carry chain (the share is 0.1% of 32%), or a carry-save form of the add.
   * - worst hold, FF
     - ``reg_wdata[24]`` to ``u_regport.wdata_in[24]``
     - 2
     - +9.1
     - The input budget: a minimum input delay of 0 against a ``reg_clk`` tree of 56 ps, so two delay buffers must
       cover the insertion. Next: a larger hold margin for the register port inputs in repair.
   * - worst through an SRAM, setup
     - ``g_bank[6].u_bank.u_ram`` read data to ``g_bank[6].u_bank.rd_data[5]``
     - 1
     - +657.3
     - The SRAM's clock-to-out (240 ps with the 10% derate, typical-only view), one short wire into the wrapper's
       fenced register. Nothing needed; a real slow-corner view would move it.
   * - worst into an SRAM, setup
     - ``u_core_reset_sync.rst_n`` to the schedule SRAM's read enable
     - 13
     - +197.9
     - Fanout of the core reset into the SRAM's enable gate (669 ps of cells, repair buffers). Next: a local copy of
       the reset beside the schedule SRAM.
   * - worst into an SRAM, hold, FF
     - ``u_core.u_sched.reg_pending`` to the schedule SRAM
     - 4
     - +17.4
     - The SRAM's hold requirement against a short path. Next: one more delay cell on that pin.
   * - match stream in, setup, SS
     - ``match_tdata[39]`` to ``u_ingest.beat_data[39]``
     - 7
     - +371.6
     - The 350 ps input budget; the rest is hold buffers (191 ps). Plenty left.
   * - match stream in, hold, FF
     - ``match_tdata[56]`` to ``u_ingest.beat_data[56]``
     - 6
     - +15.0
     - Minimum input delay of 0: the hold buffers cover the tree's insertion. Next: one more delay cell.
   * - ``match_tready`` out, setup, SS
     - ``u_core_port_reset_sync.rst_n`` to ``match_tready``
     - 4
     - +258.5
     - The reset gate in front of the port; clock-to-out of the synchronizer (122 ps). Plenty left.
   * - ``result_tready`` in, setup, SS
     - ``result_tready`` to ``u_result.result_tdata[9]``
     - 8
     - +89.5
     - The 550 ps input budget and the output enable logic (261 ps of cells). Next: move the enable decode into the
       flop's own enable pin, or LVT on the eight stages.
   * - result stream out, setup, SS
     - ``u_result.out_valid`` to ``result_tvalid``
     - 3
     - +137.5
     - The 550 ps output budget and the wire to the south edge (the flop sits 74 to 124 um from its pin). Next:
       place the result flops at the pins.
   * - register port in, setup, SS
     - ``reg_req`` to ``u_regport.req_in``
     - 3
     - +2116.9
     - The 1.6 ns input budget against a 4 ns period. Plenty left.
   * - register port out, setup, SS
     - ``u_regport.reg_rdata[4]`` to ``reg_rdata[4]``
     - 4
     - +2001.0
     - The 1.6 ns output budget. Plenty left.
   * - mode shift, setup, SS
     - ``u_regport.held_wdata[21]`` to ``u_regport_core.req_wdata[21]``
     - 3
     - +743.4
     - The 1.0 ns bound on the register port's qualified bus, not the 10 ns shift clock. Plenty left.
   * - mode shift, hold, FF
     - ``reg_wdata[24]`` to ``u_regport.wdata_in[24]``
     - 2
     - +9.1
     - As in mode func: the input's minimum delay of 0.

Placement to routing
--------------------

The flow's own timing after each stage (two corners loaded, SS for setup and FF for hold, ideal clocks before the
tree) against sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - detailed placement, after repair
     - +62.9
     - -6.5 (not yet repaired)
   * - clock tree
     - +25.1
     - +5.1
   * - global route
     - +21.7
     - +5.8
   * - detailed route
     - +26.9
     - -5.3
   * - ECO stage
     - +26.9
     - +9.5
   * - final
     - +26.7
     - +9.5
   * - sign-off, SS and FF
     - +34.2
     - +9.1

The clock tree takes 38 ps of the placed slack, as the ideal clocks give way to real skew. Global routing costs
3 ps more and detailed routing gives 5 ps back. The flow's final figure lies 7.5 ps below sign-off's for setup and
0.4 ps above for hold. Run H of the earlier layout gave +0.058 ns placed and +0.027 ns routed, the same pattern.

Not run or left out
-------------------

Mode shift's crossings were not searched, as sign-off says. The SRAM paths are estimates. ``scan_en`` changes are
not timed by either mode; ``make scan-enable-timing`` measured them for the integration notes. The rtl check's
2,189 compare points in the lanes were simulated, not proved.
