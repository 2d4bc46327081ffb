Release 1.0 (commit 91d0ecf): release run on a clean build
==========================================================

Release 1.0 of Zumaia-HGE is commit 91d0ecf. A fresh clone of it, with build/ a link to an empty folder and an empty
HOME, ran these commands on eight threads, one after the other on the same build::

    make signoff THREADS=8
    signoff run signoff/zumaia_hge.toml --release
    signoff run signoff/zumaia_hge.toml --record

The release verdict is **SIGNOFF FAIL**: every check passed except mutants, which a release does not allow to stay
open. The macro is therefore not signed off. The closure record of the same build, with the worst paths and the
mutant survivors, is signoff-3.

::

    FAIL  mutants      1 of 2 items passed, 1002 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 1091 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       19 of 19 items passed, 80 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL zumaia_hge (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The record run renewed runs/signoff.csv: only the workload power moved (59.0221 to 59.1385 mW, after the bench's
new checks lengthened the workload run), and that run ended SIGNOFF OPEN with mutants the one open check. A first
attempt to give ``--record`` together with ``--release`` stopped at once, because sign-off records only in a run of
its own. ``make paths`` read the worst paths between the release run and the record run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Release run
   * - lock, rebuilt, design, bench, coverage, gatesim
     - passed
   * - mutants
     - failed: 25 of 30 over all modules (bar 26), 20 of 20 in control
   * - size, structure, equiv, rtl, crossings
     - passed
   * - placement, macros, grid, routing, power, ir
     - passed
   * - drc, lvs
     - passed
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - passed
   * - goals, faults, record
     - passed
   * - frozen, antenna, levels
     - not applicable

The project's own checks in ``make signoff`` passed: view QA (90 items), the zero-branch proof, the floorplan
check, the clock-tree script, the SLVT share, the scan shift simulation (40 chains, 16,240 flops) and the four-state
reset check at two ``reg_clk`` phases.

Figures
-------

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
   * - die bounding box (um2), utilization (%)
     - 46,084, 41.8
   * - wire length (um)
     - 582,904
   * - lane_rate
     - 0.4988
   * - coverage, lines / branches (%)
     - 98.9 / 98.0
   * - mutants, all / control (%)
     - 83.3 / 100

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff``: synthesis, layout to GDS, views, view QA, own checks and the whole sign-off run
     - 1,433 s
   * - of which synthesis and the layout to GDS
     - about 100 s
   * - of which the sign-off run
     - about 1,140 s
   * - ``signoff run --release``
     - 1,182 s
   * - ``signoff run --record``
     - 1,584 s (beside a CI trial)

Views
-----

The committed views, which the rebuilt check found equal to those of this build:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/zumaia_hge.lef
     - 2,173,783
     - cfa97a40ea572de698be0b01b0ab58d2913dacb60bb27e3d6b45fa452ff527c8
   * - views/zumaia_hge_SS.lib
     - 683,851
     - c0c20c03403f2530f8c427117b5c823dd8d6ee28082b3fad74a6b9ff020539b0
   * - views/zumaia_hge_FF.lib
     - 682,907
     - 259abf3f2c940ffdab73870451d6a19bc6ce3e3020f25939f093f9c01a4e410f
   * - views/zumaia_hge_func.sdc
     - 116,745
     - 9bb410c948f37f0974efc1fae4b08d3a20a1123abd9b634132669dd33c6457cb
   * - views/zumaia_hge_shift.sdc
     - 116,928
     - ea42c4e9d025dea02b83e9f90a7c3a85f6153d7af2a1ec8e419142da93a72721

The views that ``make views`` builds and the repository does not hold, from build/views/checksums.txt:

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

Open and not run
----------------

The mutant row of signoff/pending stays, with its figure and the reason for each survivor. The SRAM paths are
estimates on typical-only views. The DRC deck ran on 96 of the die's 480 windows. The rtl check held 2,189 of its
49,581 compare points over random cycles rather than by proof. A change of ``scan_en`` is not timed by either mode.
