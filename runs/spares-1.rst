Spares 1: spare cells on release 1.2's routed layout
====================================================

Release 1.3 adds spare cells to the routed database of release 1.2 (ECO 1's final layout), so that a later functional
fix can be made in metal and vias alone. The function does not change: design, bench, model, cases and reference
netlist are ECO 1's. The plan and the rules are in the integration notes, section Spare cells; the stage is
``spares/layout.tcl`` (``make spares-layout``), the configuration signoff/zumaia_hge_spares.toml.

Unless a line names another, the figures below come from the spare configuration's sign-off run with ``--record`` on a
development build of commit e41b3b6 (SIGNOFF PASS zumaia_hge_spares, 31 passed, antenna, levels and record not
applicable, 38 minutes at ``-j 8``), whose routed DEF (sha256 e74470a3...) the later commit 9a22847 rebuilds byte for
byte. "Before" is release 1.2's release run (runs/release-1.2.rst), on the same start database.

Plan and targets
----------------

``make spares-plan`` on release 1.2's routed DEF::

    plan: 40 groups on the lattice, 29 more for the points that it leaves out
    plan: 86 groups (8 fence, 69 grid, 9 unit), 1054 spare cells and 164 tie cells, 1218 cells added;
          74555 placed cells at the start, spares 1.41%
    plan: farthest open row point 21.98 um from a group target, at (46.413, 24.435)

The targets were set from the plan before the first sign-off run, as [[goal]] entries of the configuration.

.. list-table::
   :header-rows: 1
   :widths: 24 38 18 20

   * - Figure
     - Target and its basis
     - Spares 1
     - State
   * - cells added
     - at most 1,218, the plan's 1,054 spares and 164 ties
     - 1,218
     - met
   * - cells removed, resized, moved
     - 0 each: every start cell is locked
     - 0, 0, 0
     - met
   * - nets rerouted
     - at most 1,366: the plan's 250 new or changed nets (164 tie nets, 86 clock leaves that gain a flop) at ECO 1's
       317 rerouted nets for 116 added cells give 683, doubled
     - 332 (250 changed, 82 neighbours whose wires the router moved)
     - met

The frozen check kept ports, pins, pin order, outline, placement, clock tree and logic against release 1.2's DEF, with
the spare flops (``spare_*_flop_*``) excepted: each is an added sink of the clock tree, and the logic check counts it
as an added register (86 changes allowed in each). The spare gates and ties counted as no change of logic.

The stage
---------

The stage log (``build/spares/layout/spares.log``) of the same layout::

    spares: start 196093 cells, 79141 nets
    spares: 838 core_clk leaves
    spares: 1218 cells in 86 groups
    spares: every spare within 4.37 um of its group's target
    spares: 250 nets to route

The legalizer moved three cells of one group (g50) up to 4.1 µm from their target, where no nearer site was free.
The incremental detailed route of the 250 nets ended with no violation after three passes, and the stage's own
timing read +26.8 ps of setup and +9.4 ps of hold, as on release 1.2's database. The whole stage takes under a minute
on eight threads, and two runs gave the same DEF byte for byte (the runs of commits e41b3b6 and 9a22847).

A first stage chose each spare flop's leaf by the distance from the group to the leaf's buffer. That took leaf wires
of up to 63 µm, raised core_clk's skew at the registers at SS from 31.0 to 33.7 ps and lowered the stage's hold
estimate from 9.4 to 8.2 ps; its sign-off run (on commit fa8e495, 29 passed) read a hold slack of +7.6 ps at FF. The
stage now joins each flop, once placed, to the leaf with the register nearest it: median 1.4 µm, 90% within 15.1 µm,
at most 50.3 µm (a north-arm group far from any register). 65 of the 86 leaves are behind a clock gate.

The spare check
---------------

``make spares-check`` on the final DEF::

    kind	planned	found
    aoi21	78	78
    aoi22	86	86
    buf	78	78
    flop	86	86
    inv	164	164
    nand2	164	164
    nor2	164	164
    oai21	78	78
    oai22	78	78
    tielo	164	164
    xor2	78	78
    PASS  count: 1218 spare and tie cells in 86 groups, each kind as planned
    PASS  keep-out: no spare outside the fence groups lies in a macro's halo, a fence or a placement blockage
    PASS  ties: every input of every spare gate and flop is tied within its group
    PASS  flops: 86 spare flops on core_clk leaves, each with SI, SE and D tied and QN open, in no chain
    PASS  reach: 1857448 open row points, the farthest 20.79 um from a spare group (at 34.69, 100.58; limit 25.0)
    spare check: PASS

It was seen to fail on both faults of the configuration, each a sed on a copy of the final DEF: with
``spare_g10_nand2_0/A`` cut from its tie net (``FAIL  tie: spare_g10_nand2_0/A is not tied by a tie cell of group
g10``) and with group g20 deleted (``FAIL  count: 15 planned spare cells are not in the layout``). Deleting g20 left
the reach rule met (its neighbours still reach every point within 25 µm), so the reach item was not seen to fail on
that input.

Timing, power and clocks, before and after
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Release 1.2
     - Spares 1
     - Change
   * - setup slack, func, SS
     - +34.148 ps
     - +34.110 ps
     - −0.04 ps
   * - setup slack, func, FF
     - +222.7 ps
     - +221.8 ps
     - −0.8 ps
   * - hold slack, func and shift, SS
     - +24.97 ps
     - +24.97 ps
     - 0
   * - hold slack, func and shift, FF
     - +8.962 ps
     - +8.961 ps
     - −0.001 ps
   * - setup slack, shift, SS
     - +743.5 ps
     - +743.5 ps
     - 0
   * - total power on the workload (TT)
     - 59.141 mW
     - 59.192 mW
     - +0.051 mW (clock +0.013, sequential +0.037)
   * - leakage (TT)
     - 1.19697 mW
     - 1.19711 mW
     - +0.14 µW
   * - static drop
     - 1.156%
     - 1.157%
     - +0.001 points
   * - cell area, utilization
     - 12,373 µm², 41.80%
     - 12,515 µm², 42.12%
     - +141.5 µm²
   * - wire length, vias
     - 585,280 µm, 793,492
     - 586,482 µm, 798,425
     - +1,202 µm, +4,933

Leakage is sign-off's figure at the typical corner; the spares are RVT and stand at constant inputs. The SLVT share
stays at 0.1% (90 of 75,773 cells, ``make spares-slvt-share``).

``make spares-clock-trees`` against ``make eco-clock-trees`` (the spare flops in rows of their own, registers
16,153)::

    corner  clock            least   mean   most   skew     release 1.2: least  mean   most   skew
    SS      core_clk         267.4  286.8  298.3   30.9                  267.3  286.7  298.3   31.0
    TT      core_clk         186.2  197.3  206.2   20.0                  186.1  197.2  205.2   19.1
    FF      core_clk         137.9  146.9  155.4   17.5                  137.9  146.8  154.9   17.1
    SS      core_clk spares  273.3  286.8  297.6      -
    reg_clk                  unchanged at every corner

Skew and insertion at the registers moved by 1.0 ps at most. Register by register the change is larger where a leaf
took a distant spare flop: at SS 506 of the 16,153 registers moved by more than 1 ps and 55 by more than 5 ps, the
most +10.0 ps at bank 4's read registers, whose leaf took the flop of a north-arm group 50 µm from its nearest
register (TT at most +6.3 ps, FF +4.4 ps). Sign-off's slack and clock checks passed with those arrivals.

Trial of a metal-only change
----------------------------

``make spares-trial`` (outside ``make signoff`` and CI) copies nothing of the spare layout but reads its database and
writes a scratch layout in build/spares/trial: the NAND2 ``spare_ctl0_nand2_0`` takes the outputs of the two
registers nearest it, and the group's flop ``spare_ctl0_flop_0`` takes the NAND2's output::

    trial: spare_ctl0_nand2_0/A cut from its tie and joined to _000217_ (QN of
           u_core.u_control.u_stat_refit_cycles.value\[15\]$_SDFF_PP0_, 0.7 um away)
    trial: spare_ctl0_nand2_0/B cut from its tie and joined to _000474_ (QN of u_core.u_regs.frames\[16\]$_SDFF_PP0_, 1.8 um away)
    trial: spare_ctl0_flop_0/D cut from its tie and joined to spare_ctl0_nand2_0/Y by trial_ctl0_nand_y
    trial: 5 nets to route
    trial: done, no cell added, moved or removed

The fill stayed in place and the router routed the five nets over it: the incremental detailed route ended with no
violation, and the router moved no other net's wires. signoff/zumaia_hge_spares_trial.toml, with start at the spare
layout's DEF and keep of base_layers, placement, pins, pin_order and outline, no except, run with ``--only
frozen,routing,drc,lvs --out build/signoff/spares_trial -j 4`` on the layout of commit e41b3b6::

    PASS  frozen       5 of 5 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  routing      6 of 6 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1279 s
    SIGNOFF PARTIAL zumaia_hge_spares_trial (not signed off): 4 passed; not run: ...

The frozen figures were 0 cells added, removed, resized and moved and 5 nets rerouted; base_layers found 0 changes.
The same trial on the first stage's layout (commit fa8e495) passed the same four checks. The trial's new connections
load two functional nets and its flop drives nothing; it shows that the spares can be reached in metal alone, and is
not a functional change.

Picture
-------

doc/spares_cells.png (``make doc/spares_cells.png``) shows the routed layout of release 1.3 with each group's cells
drawn as one box grown by 1 µm, among release 1.2's cells.

.. image:: ../doc/spares_cells.png
   :width: 600
