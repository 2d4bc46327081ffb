Release 1.3 (commit ae533df): release runs on a clean build
===========================================================

Release 1.3 of Zumaia-HGE is commit ae533df: release 1.2's routed database with 1,054 spare cells and 164 tie cells
in 86 groups, for a later fix in metal and vias alone (runs/spares-1.rst). The function is version 2, as in release
1.2. A fresh clone of it, with build/ a link to an empty folder and HOME an empty folder, ran these commands with
sign-off 1.6d on the same build::

    make signoff THREADS=8
    signoff run signoff/zumaia_hge.toml --release -j 5
    signoff run signoff/zumaia_hge_eco1.toml --release -j 5
    signoff run signoff/zumaia_hge_spares.toml --release -j 5

``make signoff`` ran the three configurations' sign-offs side by side, each with five jobs, as their layouts and views
were ready. Each release run started once ``make signoff``'s run of the same configuration had ended (its out folder
is the same), so that at most three sign-off runs went at a time on the 15-core machine.

An earlier clean build, of commit e46b2d5, ran ``make signoff`` to the end: releases 1.1 and 1.2 passed, and the spare
configuration failed its rebuilt check alone (31 passed), because its run, started in the background, compared the
list of spare cells before the project's checks had written it. Commit ae533df builds the list before that run
starts and changes nothing else that ``make signoff`` builds; its release runs were not started on that build.

Verdicts
--------

::

    make signoff, release 1.1:   SIGNOFF PASS zumaia_hge: 31 passed; not applicable: frozen, antenna, levels
    make signoff, release 1.2:   SIGNOFF PASS zumaia_hge_eco1: 32 passed; not applicable: antenna, levels
    make signoff, release 1.3:   SIGNOFF PASS zumaia_hge_spares: 32 passed; not applicable: antenna, levels
    release run, release 1.1:    SIGNOFF PASS zumaia_hge: 31 passed; not applicable: frozen, antenna, levels
    release run, release 1.2:    SIGNOFF PASS zumaia_hge_eco1: 32 passed; not applicable: antenna, levels
    release run, release 1.3:    SIGNOFF PASS zumaia_hge_spares: 32 passed; not applicable: antenna, levels

All six end in **SIGNOFF PASS**, so the shipped block, release 1.3, is signed off at commit ae533df, and releases 1.1
and 1.2 still rebuild and sign off. ``make signoff`` ended with exit status 0. signoff/pending is empty. The record
check passed in every run of every configuration (16 of 16 figures each), so no ``--record`` run was needed; the
spare configuration's figures are those of its record run on the development build of commit e41b3b6
(runs/spares-1.rst), to the last digit (setup +0.034110 ns, hold +0.008961 ns, 59.192 mW). The lock check found the
locked files unchanged in every run.

All three routed DEFs are byte for byte those of the development builds and of the earlier releases:

.. list-table::
   :header-rows: 1

   * - Release
     - Routed DEF
     - SHA-256
   * - 1.1 (and 1.0)
     - build/layout/final.def
     - e1394455d9d4c58f4f4f08be56c3c950bc8382ef45dac9904d2b89c144a1e5e9
   * - 1.2
     - build/eco/layout/final.def
     - a862c9a86226442f68ddf677c60b6ae86019d742ea7ec9afe861da4117312391
   * - 1.3
     - build/spares/layout/final.def
     - e74470a374c1e3f56359175dc815353510ce1724e00734cc0bfec2755bf4233f

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2 (ECO 1)
     - Release 1.3 (spares, shipped)
   * - lock, rebuilt, design, bench, coverage, gatesim
     - passed
     - passed; gatesim on the ECO's final netlist
     - passed; rebuilt also compares the list of spare cells; gatesim on the spare layout's netlist
   * - mutants
     - passed: 26 of 30 (bar 26), 20 of 20 in control
     - passed: 26 of 30, 20 of 20, drawn from the patched RTL
     - passed: 26 of 30, 20 of 20, drawn from the patched RTL
   * - size, structure, equiv, rtl, crossings
     - passed
     - passed; equivalence with the reference netlist and the patched RTL
     - passed; equivalence with ECO 1's reference netlist and the patched RTL
   * - frozen
     - not applicable
     - passed: against release 1.1's routed DEF, 45 listed exceptions
     - passed: ports, pins, pin order, outline, placement, clock tree and logic against release 1.2's routed DEF,
       with the spare flops (``spare_*_flop_*``) excepted
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - passed
     - passed
     - passed
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - passed
     - passed
     - passed
   * - goals, faults, record
     - passed (2 goals, 22 faults)
     - passed (6 goals, 22 faults)
     - passed (7 goals: lane rate, die area and the five targets of the spares; 24 faults, the two of the spare check
       among them)
   * - antenna, levels
     - not applicable
     - not applicable
     - not applicable

The release run of the spare configuration, as it printed its checks (in the order they ended)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  structure    6 of 6 items passed, 100 s
    PASS  design       14 of 14 items passed, 148 s
    PASS  frozen       8 of 8 items passed, 329 s
    PASS  crossings    7 of 7 items passed, 413 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  equiv        6 of 6 items passed, 774 s
    PASS  parasitics   3 of 3 items passed, 816 s
    PASS  electrical   13 of 13 items passed, 816 s
    PASS  slack        42 of 42 items passed, 820 s
    PASS  corners      11 of 11 items passed, 820 s
    PASS  exceptions   3 of 3 items passed, 1684 s
    PASS  constrained  19 of 19 items passed, 1685 s
    PASS  clocks       16 of 16 items passed, 1686 s
    PASS  sdc          23 of 23 items passed, 1686 s
    PASS  macros       11 of 11 items passed, 1722 s
    PASS  routing      6 of 6 items passed, 1905 s
    PASS  bench        16 of 16 items passed, 1922 s
    PASS  coverage     3 of 3 items passed, 2140 s
    PASS  rtl          7 of 7 items passed, 2169 s
    PASS  power        4 of 4 items passed, 2534 s
    PASS  ir           2 of 2 items passed, 2760 s
    PASS  gatesim      24 of 24 items passed, 3477 s
    PASS  drc          3 of 3 items passed, 3774 s
    PASS  mutants      2 of 2 items passed, 3955 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       24 of 24 items passed, 76 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zumaia_hge_spares: 32 passed; not applicable: antenna, levels

The project's own checks in ``make signoff`` passed on all three layouts. On release 1.1's: view QA (100 items),
the zero-branch proof, the floorplan check (89 items), the clock-tree script, the SLVT share (0.1%), the scan shift
simulation (40 chains, 16,240 flops) and the four-state reset check at two ``reg_clk`` phases. On release 1.2's:
view QA (100 items), the frozen exceptions against the ECO stage's list (45), the floorplan check (89 items), the
clock-tree script, the SLVT share (0.1%), the scan shift simulation (16,259 flops, 123 to 421 a chain), the
four-state reset check, the unit benches of the patched copy and the run to 65,535 hypotheses (28,825,845 cycles,
48 s). On release 1.3's: view QA (100 items), the spare check (every item, the farthest open row point 20.79 µm from
a group), the floorplan check (90 items, the spare flops counted apart), the clock-tree script (the registers'
figures as on the development build, runs/spares-1.rst), the SLVT share (0.1% of 75,773 cells), the scan shift
simulation (40 chains, 16,259 flops, 123 to 421 a chain, the 86 spare flops left out) and the four-state reset check
of the patched RTL.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO 1 on 1.1)
     - Release 1.3 (spares on 1.2)
     - Target of release 1.3
   * - cells added
     - 116
     - 1,218
     - at most 1,218
   * - cells removed
     - 26
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 317
     - 332
     - at most 1,366

Figures
-------

From the release runs; each equals the figure of ``make signoff`` on the same build, and those of release 1.3 equal
its record run on the development build of commit e41b3b6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - setup slack, func, SS / TT / FF (ns)
     - +0.034 / +0.191 / +0.243
     - +0.034 / +0.166 / +0.223
     - +0.034 / +0.167 / +0.222
   * - hold slack, FF / TT / SS, both modes (ns)
     - +0.009 / +0.015 / +0.025
     - +0.009 / +0.015 / +0.025
     - +0.009 / +0.015 / +0.025
   * - power on the workload at TT (mW), leakage (mW)
     - 59.14
     - 59.14, 1.1970
     - 59.19, 1.1971
   * - static drop (% of supply)
     - 1.16
     - 1.16
     - 1.16
   * - placed cells, cell area (µm\ :sup:`2`)
     - 74,465
     - 74,555, 12,373
     - 75,773 (74,555 and 1,218 spare and tie cells), 12,515
   * - wire length (µm)
     - 582,904
     - 585,280
     - 586,482
   * - lane_rate, coverage lines / branches (%), mutants all / control (%)
     - 0.4988, 98.9 / 98.0, 86.7 / 100
     - 0.4988, 98.9 / 98.0, 86.7 / 100
     - 0.4988, 98.9 / 98.0, 86.7 / 100

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff``: the three releases from synthesis, the project's checks and the three sign-off runs side by
       side (``SIGNOFF_JOBS`` = 5)
     - 4,797 s (1 h 20 min), 01:01 to 02:21 UTC; peak memory of one process 10 GB
   * - ``signoff run signoff/zumaia_hge.toml --release -j 5``
     - 3,631 s (1 h 1 min), from 02:07, beside the other sign-off runs
   * - ``signoff run signoff/zumaia_hge_eco1.toml --release -j 5``
     - 3,888 s (1 h 5 min), from 02:17
   * - ``signoff run signoff/zumaia_hge_spares.toml --release -j 5``
     - 4,047 s (1 h 7 min), from 02:25

Each sign-off run took about an hour with two others beside it; alone at ``-j 8`` the spare configuration's took 38
minutes on the development build.

Views
-----

Each configuration's rebuilt check found its committed views equal to those of this build: release 1.3's (shipped)
in views/ against build/spares/views/ (and the list of spare cells against build/spares/spares.tsv), release 1.2's in
views/release-1.2/ against build/eco/views/, and release 1.1's in views/release-1.1/ against build/views/.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - views/zumaia_hge.lef
     - 53,781
     - ba9a2ec490b197e3dd1dd90588b85377117584b812af8f0a8d5f3c2ed2a7153e
   * - views/zumaia_hge_SS.lib
     - 683,970
     - 80da49aa7901608d31c0da7880c74f57aca91812af8fe97f055d5d2d7b164015
   * - views/zumaia_hge_FF.lib
     - 682,484
     - 39276db84d951e29340bfdf6f89f47b9754775a8f96d6070b2f98d8b9dc18126
   * - views/zumaia_hge_func.sdc
     - 117,153
     - b4d91c8e74b779a5dabb1e09d1931433b3f21d38eed8d82bdeda282d9ef1ade3
   * - views/zumaia_hge_shift.sdc
     - 117,336
     - 2bcc694a1b7dc9b672e5fd5de6803a996130c5307d7fe0534f19ed7b811c15e8
   * - views/zumaia_hge_spares.tsv
     - 132,560
     - e5c758b0243760b2bfb8657484a492c232648000c63cb4cb57f1af1ac00ebc5a

The abstract is the same file as in release 1.2. The files of views/release-1.2/ keep the checksums of
runs/release-1.2.rst, and those of views/release-1.1/ those of runs/release-1.1.rst.

The views of release 1.3 that are not committed, from build/spares/views/checksums.txt of this build:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - zumaia_hge.v
     - 10,098,954
     - 8f4c53e1ee4988bad462e0015aa33a4bdc2572be3e18d51c0628775527ca1efa
   * - zumaia_hge.gds
     - 108,455,676
     - 33d59423a6f2f7a3f001e3c9977e8320f6355a6c0828a06ae9341a1d42bb8ea1
   * - zumaia_hge_SS.spef
     - 89,695,398
     - 5a56a11b19cd134ba07bc66d2d0c6fde2195af5db0c2404ca63a233abc828477
   * - zumaia_hge_FF.spef
     - 89,695,595
     - 59675ca33458e7b99f7126374d499960ca1c57e67a47511f1fd9a0df4a055af5

The uncommitted views of releases 1.2 (build/eco/views/checksums.txt) and 1.1 (build/views/checksums.txt) equal
those listed in runs/release-1.2.rst and runs/release-1.1.rst.

Changes since release 1.2
-------------------------

- Layout: 86 groups of spare cells on release 1.2's routed database (69 on a lattice, three each beside the control,
  the result unit and the register port, one in each bank fence), 1,054 RVT spare cells and 164 tie cells, by the
  scripted stage ``spares/layout.tcl``; every start cell in place, 250 nets routed again (runs/spares-1.rst).
- Sign-off: signoff/zumaia_hge_spares.toml with the frozen check against release 1.2's routed DEF and the stage's
  targets; signoff/zumaia_hge_spares_trial.toml for the metal-only trial (``make spares-trial``, not shipped).
- Checks: the spare check (``make spares-check``) with its two faults; the floorplan check, the scan shift simulation
  and the clock-tree script count spare flops apart.
- Views: release 1.3's views and the list of spare cells are the shipped ones in views/; release 1.2's moved to
  views/release-1.2/.
- ``make signoff`` builds releases 1.1, 1.2 and 1.3 and runs the three sign-offs side by side; CI is unchanged.
- Documents: the integration notes (section Spare cells), the design review (SP-1 to SP-8), spares/README.rst.

Not checked
-----------

- The metal-only trial ran on the development build of commit e41b3b6, whose spare layout this build's equals byte for
  byte; it was not run again on this build.
- The spare flops' clock arrivals and those of the registers on their leaves were compared with release 1.2 by the
  clock-tree script only; a register's arrival moved by up to 10.0 ps at SS (runs/spares-1.rst).
- No functional change was made with the spares; the trial wired a NAND2 and a flop that drive nothing.
