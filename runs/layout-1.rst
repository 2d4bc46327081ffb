layout-1: from the first floorplan to the routed macro
======================================================

Placement (commit b33a7da). Eight runs took the netlist of 64,874 cells from the floorplan to detailed placement,
each at SS with scan flops, clock gates, 5% derates and 30 ps uncertainty. Setup and hold are in ps. Runs 2, 5
and 6 have no row, because no figure of theirs was kept in this record.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at placement
     - WNS after repair
     - Hold
     - SLVT
   * - 1
     - first run, repair free to swap threshold voltages
     - +39.5
     - +30.4
     - -8.1
     - 0.02%
   * - 3
     - routing layers set in every stage, inclusive regions
     - +1.0
     - +25.7
     - -8.2
     - 15.2%
   * - 4
     - run 3 with no threshold-voltage swaps in repair
     - +1.0
     - +72.5
     - -8.2
     - 2 cells
   * - 7, 8
     - the bank wrappers' registers fenced beside their SRAM pins
     - -3.5
     - +58.4
     - -8.2
     - 3 cells

Repair with swaps allowed moved about 10,000 cells to SLVT and ended with less slack than repair without them, so
SLVT stays barred until after the clock tree. The placer ignores inclusive regions once the scan swap replaces the
flops, so the bank registers are held by exclusive fences instead. Hold at placement is with ideal clocks at the
unstitched scan inputs.

Back end (commit a1ed182). Runs A to H went on from run 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Reached
     - Change
     - Result
   * - A
     - clock tree
     - SRAM clock pins hung on the nearest free register leaf after the tree
     - north banks clocked at 442 ps against 259 to 321 ps for the registers: rejected
   * - B
     - clock tree
     - an SRAM buffer fed one level up
     - 393 ps: rejected
   * - C
     - global route
     - a buffer beside each SRAM clock pin before the tree, which balances it
     - WNS +22.6, hold +5.2, no overflow; SRAM arrival 282 to 298 ps within the registers' 268 to 299
   * - D
     - detailed route
     - match pins at the notch edges
     - 134 router markers at the notch
   * - E
     - detailed route
     - pins stood back 0.048 um, M5 straps offset 0.7 um
     - 67 markers; the PDN-0110 warnings of straps covering only the ends of the SRAM supply pins gone
   * - F
     - GDS
     - pins stood back 0.096 um
     - no markers, WNS +29.95, hold +9.66; sign-off failed port_buffers on 6 ports
   * - G
     - GDS
     - a buffer on all 150 data ports
     - WNS +26.95, hold +7.12
   * - H
     - GDS
     - a buffer only where a port meets logic (41 ports)
     - WNS +26.84, hold +9.90, no overflow, no markers, 48.9% of the L, SLVT 0.1%

Run H passed sign-off's slack, electrical, clocks, routing, grid, placement and drc checks when run alone. The
whole run on it (signoff-1) then found the port-buffer netlist fault.
