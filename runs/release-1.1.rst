Release 1.1 (commit ccce1d4): release run on a clean build
==========================================================

Release 1.1 of Zumaia-HGE is commit ccce1d4. A fresh clone of it, with build/ a link to an empty folder and HOME an
empty folder, ran these commands on eight threads, one after the other on the same build, with sign-off 1.6d::

    make signoff THREADS=8
    signoff run signoff/zumaia_hge.toml --release

Both end in **SIGNOFF PASS**, so the macro is signed off at commit ccce1d4. signoff/pending is empty. The record
check passed against runs/signoff.csv with every figure unchanged, so no ``--record`` run was needed.

::

    PASS  mutants      2 of 2 items passed, 1201 s
    PASS  rtl          7 of 7 items passed, 1233 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       22 of 22 items passed, 118 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zumaia_hge: 31 passed; not applicable: frozen, antenna, levels

Changes since release 1.0
-------------------------

Release 1.0 (commit 91d0ecf) failed its release run on mutants alone, 25 of 30 against a bar of 26. The RTL, the
constraints and the layout scripts are unchanged since then, and the routed DEF of this build is byte for byte that
of release 1.0 (SHA-256 e1394455d9d4c58f...). What changed:

- The interface's section First cycles after a reset now gives the edges for any ratio of the clocks and with
  ``core_clk`` stopped across a release, and the minimum reset length also asks for five edges of each clock.
- The bench's resets runs check those edges exactly, with ``core_clk`` stopped across a release of ``core_rst_n``
  alone and at 10 ns against 4 ns. They catch mutant 26, which had survived every earlier run.
- The abstract leaves the notch free on every layer and covers the L on M1 to M9 with 306 rectangles, open only at
  the pins, in place of the routed shapes. The timing models give the L's area, 37,770.36 µm\ :sup:`2`, in place of
  the cells' area. View QA checks both, with four new planted faults (22 in all).

Mutants
-------

A mutants run of its own (``signoff run signoff/zumaia_hge.toml --only bench,coverage,mutants -j 12`` on another
output folder, on the same commit) and the release run drew the same 30 and 20 mutants and caught the same ones.
They part only in how a catch was seen: 21 failed and 5 hung over all modules in the run of its own, 23 and 3 in the
release run. The release run's mutants.csv, for the mutants that survived release 1.0:

::

    15,all,survived,,"rtl/front/hge_ingest.sv:114: the value after 'if (!rst_n) begin' inverted, in the logic of u_core.u_ingest.hold_wait"
    19,all,survived,,"rtl/ctrl/hge_stat_counter.sv:20: u_core.u_control.u_stat_rejects.value[27] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)"
    26,all,caught,"test=resets,seed=3",rtl/top/hge_reset_sync.sv:10: u_core_reset_sync.meta stuck at 1
    27,all,survived,,"rtl/solver/hge_solver.sv:241: u_core.u_solver.busy stuck at 0 in '~busy', in the logic of u_core.u_solver.idle"
    30,all,survived,,"rtl/solver/hge_f2q.sv:34: 'exponent == 8'd0' stuck at 0 as the condition of 'end else if (exponent == 8'd0) begin', in the logic of u_core.u_solver.u_f2q.code"

Over all modules 26 of 30 are caught (23 caught, 3 hung, one replaced as equivalent), against the bar of 26. In
control logic 20 of 20 are caught (14 caught, 6 hung). Mutant 26 makes the core leave reset one ``core_clk`` edge early.
Run resets seed 3 releases ``core_rst_n`` alone with ``core_clk`` stopped and a register access waiting, and then sees
``reg_ack`` one ``reg_clk`` edge early and ``match_tready`` one ``core_clk`` edge early. Survivor 30 is the redundant
zero branch of the FP32-to-Q2.13 conversion, which sign-off 1.6d still leaves undecided; ``make check-f2q`` proves it
redundant. Survivors 15 and 27 show at no port, and 19 needs 2\ :sup:`27` rejects in one frame.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Release run
   * - lock, rebuilt, design, bench, coverage, gatesim
     - passed
   * - mutants
     - passed: 26 of 30 over all modules (bar 26), 20 of 20 in control (bar 14)
   * - size, structure, equiv, rtl, crossings
     - passed
   * - placement, macros, grid, routing, power, ir
     - passed
   * - drc, lvs
     - passed
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - passed
   * - goals, faults (22 of 22), record
     - passed
   * - frozen, antenna, levels
     - not applicable

The project's own checks in ``make signoff`` passed: view QA (100 items), the zero-branch proof, the floorplan
check, the clock-tree script, the SLVT share (0.1%), the scan shift simulation (40 chains, 16,240 flops) and the
four-state reset check at two ``reg_clk`` phases. The four-state check runs its own bench, not the top-level bench
that changed in this release.

Figures
-------

Every figure equals that of release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ns)
     - +0.034 / +0.191 / +0.243
   * - setup slack, shift, SS (ns)
     - +0.743
   * - hold slack, FF / TT / SS, both modes (ns)
     - +0.009 / +0.015 / +0.025
   * - clock skew, port skew (ps)
     - 31, 11
   * - core_clk insertion at SS (ns)
     - 0.294 (sign-off's mean arrival)
   * - power on the workload at TT (mW)
     - 59.1, of which the SRAMs 37.9
   * - static drop (% of supply)
     - 1.16 (8.1 mV)
   * - cells after synthesis, placed instances, registers
     - 64,865, 74,465, 16,254
   * - die bounding box (µm\ :sup:`2`), utilization (%)
     - 46,084, 41.8
   * - wire length (µm)
     - 582,904
   * - lane_rate
     - 0.4988
   * - coverage, lines / branches (%)
     - 98.9 / 98.0
   * - mutants, all / control (%)
     - 86.7 / 100

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff``: synthesis, layout to GDS, views, view QA, own checks and the whole sign-off run
     - 1,891 s
   * - ``signoff run --release``
     - 1,366 s
   * - mutants run of its own (bench, coverage and mutants, 12 cores)
     - 337 s

Views
-----

The committed views, which the rebuilt check found equal to those of this build:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/zumaia_hge.lef
     - 53,781
     - ba9a2ec490b197e3dd1dd90588b85377117584b812af8f0a8d5f3c2ed2a7153e
   * - views/zumaia_hge_SS.lib
     - 683,852
     - 9e8cdbd180319888096c6f2fbc6666bf1fb35e2176babb748675c5a962b54893
   * - views/zumaia_hge_FF.lib
     - 682,908
     - bbb3c70f311764ec174da8339537adf19e450fbd07506f84edd1c024987449a4
   * - views/zumaia_hge_func.sdc
     - 116,745
     - 9bb410c948f37f0974efc1fae4b08d3a20a1123abd9b634132669dd33c6457cb
   * - views/zumaia_hge_shift.sdc
     - 116,928
     - ea42c4e9d025dea02b83e9f90a7c3a85f6153d7af2a1ec8e419142da93a72721

The views that are not committed, from build/views/checksums.txt of this build, which equal those of release 1.0:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - zumaia_hge.v
     - 9,969,378
     - 154f6149ba2c1b83cf9a1433d04d56fbaa514bdf918f229318c6cf3cc27caebc
   * - zumaia_hge.gds
     - 107,637,806
     - b45c474a5d110e345074c3d2648a7fb092dacbc7994178e3d1e3a21f2c242c9f
   * - zumaia_hge_SS.spef
     - 88,954,816
     - 5ebdf1c158ca21bbaf78c9f62d35451aad678546e1399266ff65f8d37135e0bf
   * - zumaia_hge_FF.spef
     - 88,955,015
     - cc2cd4b6728f13d20899d65742a3d58f6de6d05e7030ac145894e112f67309e9

Not checked
-----------

- The parent placement of the descriptor buffer in the notch was tried in the layout tool on a trial parent, which
  is no project check (integration notes, section Outline). A parent power grid on the opened M9 straps and router
  access to the south and west pins were not tried.
- The mutants of release 1.0 were drawn again with the same seed; no other draw was run.
