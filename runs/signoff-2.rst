signoff-2: whole sign-off run after the port-buffer fix
=======================================================

The layout was rebuilt from the netlist with the port buffers of commit b8014a8 into a second layout folder and the
whole sign-off run repeated there in both modes at SS, TT and FF, with ``--record`` (RTL and flow of commit
b8014a8). The verdict was SIGNOFF OPEN: 27 checks passed, and the one that failed, mutants, is listed in
signoff/pending. The macro is therefore not signed off.

::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: ...]
    SIGNOFF OPEN zumaia_hge (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (run H)
     - signoff-2
   * - setup slack, func SS (ns)
     - +0.034
     - +0.034
   * - hold slack, FF (ns)
     - +0.009
     - +0.009
   * - setup slack, shift SS (ns)
     - +0.743
     - +0.743
   * - clock skew / port skew (ps)
     - 31 / 11
     - 31 / 11
   * - power on the workload (mW)
     - 59.0
     - 59.0
   * - static drop (% of supply)
     - 1.16
     - 1.16
   * - structure, equiv, rtl
     - failed
     - passed

The paths through the SRAMs are estimates, because the kit's SRAM views are typical only (10% derate applied). The
DRC deck ran on 96 of the die's 480 windows, as sign-off chooses; LVS traced metal and vias to the cells' pins, since
the kit has no LVS deck, and took the SRAMs as their LEF pins. The drop figure rests on the feed assumption of the
integration notes (every M9 strap fed along its length). The record of this run is runs/signoff.csv.

The project's own checks on the same layout passed: the scan shift simulation (40 chains, 16,240 flops, 123 to 414 a
chain), the four-state reset check at two reg_clk phases, the SLVT share (0.1% of 74,465 cells, limit 32%), the
floorplan check (89 of 89, 48.9% of the L) and the clock-tree script (core_clk skew 31.0, 19.1 and 17.1 ps at SS,
TT and FF, mean insertion 287, 197 and 147 ps).
