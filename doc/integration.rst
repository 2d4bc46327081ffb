Integration notes
=================

Zumaia-HGE is delivered as one flat hard macro for ASAP7. This note gives what chip integration needs beyond the
ports and registers, which doc/interface.rst specifies.

Outline and pins
----------------

The die is an L, a bounding box of 237.06 x 194.40 um less a northeast notch from (142.02, 106.92) to the
northeast corner, left for the matcher's descriptor buffer. The polygon, in um from the lower left corner, is
(0, 0), (237.06, 0), (237.06, 106.92), (142.02, 106.92), (142.02, 194.40), (0, 194.40).

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - match stream
     - the two notch edges, near the inner corner, so that the matcher abuts
   * - result stream, register port, clocks and resets
     - south edge
   * - scan
     - west edge

Signal pins lie on M4 and M5, stood back 0.096 um from the notch edges. Signals inside the macro use M2 to M7,
so the parent may route over it on M8 and M9 only where it joins the supply mesh.

Power
-----

The macro has one supply, VDD, and one ground, VSS, at the kit's 0.7 V nominal (0.63 V at the slow corner). The
grid has M1 and M2 rails, M5 and M6 straps over the core and the SRAMs (the SRAMs' M4 supply stripes join the M5
straps), sparse M7 straps that join M6 to M8, and an M8 and M9 mesh. The block pins are the M9 straps, 1.6 um wide at
a 21.6 um pitch, VDD and VSS alternating.

Feed assumption. The SoC's grid joins every M9 strap of the macro along its whole length, as a continuous top
mesh over the macro would. The sign-off IR-drop check uses exactly this feed (every block pin on its highest layer)
with 1.5 mW for each match-bank SRAM and 0.5 mW for the schedule SRAM added to the workload's power. A feed at
discrete bumps or at the macro's edge alone drops more, and such a parent must check the drop again with its own
feed points. The static drop limit is 3% of the supply for the macro alone, so a parent whose own grid drops in
series must share the budget with it.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``reg_clk`` (250 MHz) are asynchronous, and both trees are built inside the macro from
their south-edge pins, so the parent delivers each clock to its pin only. Insertion delay at the slow corner is
about 0.29 ns for ``core_clk`` and 0.12 ns for ``reg_clk``; the port budgets count from the mean arrival at the
port registers, so the parent's budgets at the pins are those of the specification. Each reset is asserted
asynchronously and must stay low for at least 20 ns with both clocks running.

Scan
----

``scan_en`` selects shift in every scan flop and the test enable of every clock gate. There are 40 chains from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 38 hold ``core_clk`` flops and chain 39 the ``reg_clk`` flops. The
scan flops have only an inverted output, so a chain returns its pattern inverted when it holds an odd number of
flops; build/layout/chains.tsv, written by the flow, gives each chain's length and parity. Shift runs both clocks
at 10 ns.

Hand-off views
--------------

``make gds`` writes the routed database, DEF, netlist and GDS into build/layout/, and ``make views`` the abstract
LEF, Liberty models at SS and FF, the SDC as read and the extracted SPEF into build/views/. The Liberty models
leave out the exceptions on the reset inputs, so a parent should keep the specification's bound on those inputs
itself.
