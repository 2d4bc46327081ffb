synthesis-1: first full synthesis and the choice of LANES
=========================================================

The whole RTL was synthesized at the slow corner with RVT and LVT cells, registers kept and same polarity, once at
LANES = 4 and once at LANES = 3 (RTL of commit cd34a76, synthesis script of commit 705332f, 6 threads). SLVT was
left out for repair in layout. Scan flops are swapped in after the floorplan, so these counts already hold every
register that the chains will carry.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack, ideal (ps)
     - Layout estimate (ps)
   * - 4
     - 72,427
     - 18,015
     - 17,234
     - -245
     - -23
   * - 3
     - 64,065
     - 16,252
     - 15,944
     - -113
     - -27

Both exceed the planned 50,300 cells at LANES = 4. Flat synthesis leaves no module names on the combinational cells,
so the counts by unit below come from each unit synthesized alone with the same libraries and period (registers
kept), one synthesis run for each unit, and are estimates of their share of the whole. No make target repeats
these runs; the counting run of ``make synth`` (build/synth/units.rpt) took their place for the specification's
table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Measured cells
     - Registers
   * - ingest
     - 600
     - 447
     - 177
   * - match banks (8 wrappers)
     - 2,400
     - 1,472
     - 616
   * - schedule memory
     - 300
     - 162
     - 70
   * - sampler
     - 1,500
     - 1,347
     - 256
   * - gather
     - 1,500
     - 972
     - 262
   * - solver
     - 10,000
     - 17,403
     - 4,402
   * - hypothesis broadcast
     - 1,300
     - 2,879
     - 1,030
   * - lanes (each)
     - 6,000
     - 9,075
     - 1,681
   * - adder tree and accumulators (LANES = 4)
     - 6,500
     - 8,564
     - 2,301
   * - control, sequencing and result
     - 1,300
     - about 6,900
     - about 1,870
   * - register port
     - 900
     - 207
     - 207

The solver's register file of 88 words with its read multiplexers takes about 5,700 cells on its own, and each
lane's seven 16 x 16 multipliers about 4,000. The plan's per-lane figure assumed fewer multipliers than the refit
products need at one match every four cycles.

Decision. The statement of work asks for LANES between 3 and 6, chosen to come nearest 49,000 cells while the
measured solve schedule holds lane_rate. LANES = 3 gives 64,065 cells, the nearest of the four; LANES = 4 gives
72,427 and five or six lanes more still. With three lanes a pass over 2,048 matches takes 1,366 cycles, against
437 to 439 cycles for an accepted minimal solve and 22 for a pre-test reject (solver unit bench), so the solver
keeps the queue full with a wide margin. LANES = 3 was set as the top's default in commit cd34a76. The bank pairs no
longer map to lanes, so the floorplan is redrawn for three lanes.

Open: the count is 31% over the statement of work's 49,000 cells. The largest contributors against the plan are the
lanes, the solver's register file and the broadcast's hypothesis registers.

SCAN_CHAINS was set to 40 for at most 500 flops a chain. Of the 16,254 registers of the current netlist, 16,125 are
clocked by core_clk (the register port's core side among them) and 129 by reg_clk, so the 39 core chains hold about
413 flops each and the fortieth the reg_clk flops.
