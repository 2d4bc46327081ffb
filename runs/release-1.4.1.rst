Releases 1.4.1 and 1.5.1 (commit 4b540e3): release run on a clean build
======================================================================

Releases 1.4.1 (1.0 GHz) and 1.5.1 (1.2 GHz) of Zumaia-HGE are commit 4b540e3: version 4 of the block, laid out
afresh from RTL in both parts on the outline and pins of releases 1.4 and 1.5 (runs/version-4.rst). A fresh clone of
4b540e3 under /work, with build/ a link to an empty folder, HOME an empty folder and only PATH and the kit's variables
set, ran ``make signoff RELEASE=1 THREADS=8`` with sign-off 1.6d on the 15-core machine from 05:39 to 07:00 (81 min,
exit status 0). It built both copies, synthesized and laid out both parts, wrote their views, started the 1.0 GHz
part's release run at 05:43 and the 1.2 GHz part's at 05:47 (after the 1.0 GHz part's routed DEF, its frozen start,
was built), and ran the project's checks and version 4's benches while they went. A CI trial of a clean clone of the
same commit (``.ci/run``, HOME empty) passed in 1,701 s beside it.

Verdicts
--------

::

    SIGNOFF PASS zumaia_hge_v4: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS zumaia_hge_v4g: 32 passed; not applicable: antenna, levels

Both runs had the release bars (``--release``), no check left out and nothing pending. The record check passed 16 of
16 on each: every figure equals the row that the development --record runs wrote. The faults check passed 26 of 26 on
each, the three mends taken out again (``v4_lost_slot``, ``v4_take_in_split``, ``v4_sched_enable``) among them.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - zumaia_hge_v4, release 1.4.1
     - zumaia_hge_v4g, release 1.5.1
   * - setup, func at SS
     - +0.039707 ns, a lane's multiply (``g_mul[4].operand_a[2]`` to ``vxx[27]``)
     - +0.019074 ns, ``result_tready`` to ``u_result.out_last``
   * - setup, shift at SS
     - +0.75089 ns
     - +0.58558 ns
   * - hold at FF
     - +0.007923 ns, ``reg_wdata[5]`` to ``u_regport.wdata_in[5]``
     - +0.005068 ns, ``u_ingest.bank_wdata[52]`` into bank 3
   * - power on the workload, TT
     - 59.413 mW at 1 ns
     - 72.924 mW at 832 ps
   * - static drop, VDD and VSS
     - 1.09% and 1.31%
     - 1.18% and 1.38%
   * - synthesized cells
     - 64,152
     - 67,509
   * - lane rate
     - 0.4988
     - 0.4988
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - run time
     - 74 min (05:43 to 06:57)
     - 73 min (05:47 to 07:00)

Project checks
--------------

Every project check of ``make signoff`` passed on both layouts: the view QA (102 items each, the drop-in comparison
with release 1.4's abstract among them), the floorplan check, the clock-tree script, the ``scan_en`` window, the SLVT
share (0.1% and 10.7%, plan 20%) on every stage, the scan shift simulation (16,261 and 16,264 flops in 40 chains), the
four-state check, the core, port and result unit benches on each copy, and ``make v4-tests``: the reservation cases at
LANES 3 to 6 on both parts' RTL (16 runs), the crossing bench, the schedule enable check and the stop bench (108 stops
and 497,314 STAT_FRAMES reads on each part).

Routed DEFs and views
---------------------

The routed DEFs equal those of the development builds byte for byte: release 1.4.1 3e136a8b..., release 1.5.1
9ab23757.... The views built from them equal the committed ones (views/release-1.4.1/ and views/release-1.5.1/, sign-off's
rebuilt check), and the netlist, GDS and SPEF files that are built, not committed, have the sizes and checksums of the
development builds (build/v4/views/checksums.txt and build/v4g/views/checksums.txt).
