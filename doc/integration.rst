Integration notes
=================

Zumaia-HGE is delivered as one flat hard macro for ASAP7. It is an L-shaped block of 237.06 × 194.40 µm with nine
SRAMs inside, two asynchronous clocks (``core_clk`` at 1.0 GHz and ``reg_clk`` at 250 MHz), one active-low reset for
each, and 40 scan chains. These notes give what a chip integrator needs beyond the ports, the register map and the
handshakes, which the Interface document specifies. The shipped parts are version 4: release 1.4.1 at 1.0 GHz and
release 1.5.1 at 1.2 GHz, each laid out from RTL on this outline and pin map. Section `Version 4`_ gives their
figures. The other sections give the figures of release 1.1's routed layout (commit ccce1d4), and sections `ECO 1`_,
`Spare cells`_, `Metal-only ECO 2`_ and `Speed grade 1.2 GHz`_ those of releases 1.2 to 1.5, where they moved.

Outline
-------

The die is the bounding box less a notch at the northeast corner, which is left for the matcher's descriptor buffer.
The vertices below are in µm from the lower left corner of the macro in orientation N, in which the notch is at the
northeast corner. The pin map is given for the same orientation.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Vertex
     - x (µm)
     - y (µm)
     - Corner
   * - 1
     - 0
     - 0
     - southwest
   * - 2
     - 237.06
     - 0
     - southeast
   * - 3
     - 237.06
     - 106.92
     - east arm, northeast
   * - 4
     - 142.02
     - 106.92
     - inner corner of the notch
   * - 5
     - 142.02
     - 194.40
     - north arm, northeast
   * - 6
     - 0
     - 194.40
     - northwest

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - bounding box
     - 237.06 × 194.40 µm (46,084 µm\ :sup:`2`)
   * - notch
     - 95.04 × 87.48 µm, from the inner corner (142.02, 106.92) to the northeast corner (237.06, 194.40)
   * - area of the L
     - 37,770.36 µm\ :sup:`2`
   * - core margin
     - 2.16 µm inside every edge, notch edges included

The macro has no cell, wire or pin in the notch. The two notch edges are the north arm's east face (x = 142.02 µm,
y from 106.92 to 194.40 µm) and the east arm's north face (y = 106.92 µm, x from 142.02 to 237.06 µm). The match
stream pins lie on them near the inner corner, so the descriptor buffer should be placed against these faces. The M9
supply straps over the east arm end at y = 105.92 µm, 1 µm below the notch.

Signals inside the macro are routed on M2 to M7, and M8 and M9 carry its supply mesh over the whole L, so the parent
should route no signal over the macro. The abstract obstructs M1 to M9 over the whole L except at the pins, and
leaves the notch free on every layer (section `Views`_). The parent reaches the macro's supplies on M9 (section
`Power`_).

Placement in the notch. A LEF macro is a rectangle, and the kit's technology LEF defines no OVERLAP layer that could
carry the L, so placers take the macro for its bounding box. Routers take its obstructions, which leave the notch
open. In OpenROAD the descriptor buffer is therefore placed as a fixed instance, with
``place_inst -name u_buffer -location {x y} -orientation R0 -status FIRM``, with ``setLocation`` and
``setPlacementStatus FIRM`` on its ``dbInst``, or as FIXED in the COMPONENTS of a DEF. ``place_macro`` refuses the
place with MPL-0041 (overlap with the macro). ``check_placement`` accepts a macro inside the bounding box, but reports
a standard cell there as an overlap with the macro (DPL-0005), and ``detailed_placement`` moves such a cell out of the
bounding box. With these tools the parent's logic beside the notch pins must therefore lie inside the buffer or
outside the bounding box.

Routing in the notch. The global and detailed routers route over the notch on every layer and reach the notch pins
on their own layers, M4 on the north arm's east face and M5 on the east arm's north face, from the notch side. A net
between cells west and east of the macro is routed around the L.

These steps were run in OpenROAD 26Q2 on a trial parent, which is not one of the project's checks. The die was
400 × 300 µm, with the macro at (17.28, 17.28) µm, a multiple of 8.64 µm that keeps its pins on the kit's track grid.
An 80 × 70 µm block in the notch had four M4 pins wired to ``match_tdata[0:3]`` through standard cells and four M5
pins wired to ``match_tdata[32:35]``, and signals were routed on M2 to M7. Global routing finished without overflow
and detailed routing with no violation, and no parent wire lay over the L beyond the pin openings.

Pins
----

The match stream pins are on the two notch edges. The result stream, the register port, the clocks and the resets
are on the south edge, and the scan ports are on the west edge in the north arm.
Every signal pin is a rectangle of 0.024 × 0.084 µm, on M5 on horizontal edges and on M4 on vertical edges, with its
long side across the edge. Pins on the south and west edges touch the die edge. Pins on the notch edges stand back
0.096 µm from it, the router's spacing to wide metal on M4 and M5, because the router takes the notch for a wide
obstruction. A wire from the matcher must therefore reach 0.096 µm into the macro's outline to land on them.

The tables are generated from the routed DEF by ``python3 scripts/pin_map.py build/layout/final.def`` and copied
here unchanged. An offset is the position of the pin's centre along its edge, in µm from the die origin: x on the
south edge and on the east arm's north face, y on the west edge and on the north arm's east face. A bus row names the
bit at the first offset first, so ``match_tdata[0:31]`` has bit 0 at 111.084 µm and bit 31 at 122.988 µm. The scan
inputs and outputs alternate along the west edge (``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on), which
gives each bus a pitch of twice the pin pitch.

.. list-table:: Match stream
   :header-rows: 1

   * - Pins
     - Dir
     - Edge
     - Layer
     - First (µm)
     - Last (µm)
     - Pitch (µm)
   * - ``match_tdata[0:31]``
     - input
     - notch, north arm's east face
     - M4
     - 111.084
     - 122.988
     - 0.384
   * - ``match_tvalid``
     - input
     - notch, north arm's east face
     - M4
     - 123.372
     -
     -
   * - ``match_tdata[32:63]``
     - input
     - notch, east arm's north face
     - M5
     - 146.172
     - 158.076
     - 0.384
   * - ``match_tlast``
     - input
     - notch, east arm's north face
     - M5
     - 158.460
     -
     -
   * - ``match_tready``
     - output
     - notch, east arm's north face
     - M5
     - 158.844
     -
     -

.. list-table:: Result stream
   :header-rows: 1

   * - Pins
     - Dir
     - Edge
     - Layer
     - First (µm)
     - Last (µm)
     - Pitch (µm)
   * - ``result_tdata[0:31]``
     - output
     - south
     - M5
     - 39.564
     - 51.468
     - 0.384
   * - ``result_tvalid``
     - output
     - south
     - M5
     - 51.852
     -
     -
   * - ``result_tlast``
     - output
     - south
     - M5
     - 52.236
     -
     -
   * - ``result_tready``
     - input
     - south
     - M5
     - 52.620
     -
     -

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Pins
     - Dir
     - Edge
     - Layer
     - First (µm)
     - Last (µm)
     - Pitch (µm)
   * - ``core_clk``
     - input
     - south
     - M5
     - 61.020
     -
     -
   * - ``core_rst_n``
     - input
     - south
     - M5
     - 61.404
     -
     -
   * - ``reg_clk``
     - input
     - south
     - M5
     - 68.988
     -
     -
   * - ``reg_rst_n``
     - input
     - south
     - M5
     - 69.372
     -
     -

.. list-table:: Register port
   :header-rows: 1

   * - Pins
     - Dir
     - Edge
     - Layer
     - First (µm)
     - Last (µm)
     - Pitch (µm)
   * - ``reg_req``
     - input
     - south
     - M5
     - 69.756
     -
     -
   * - ``reg_we``
     - input
     - south
     - M5
     - 70.140
     -
     -
   * - ``reg_addr[0:9]``
     - input
     - south
     - M5
     - 70.524
     - 73.980
     - 0.384
   * - ``reg_wdata[0:31]``
     - input
     - south
     - M5
     - 74.364
     - 86.268
     - 0.384
   * - ``reg_ack``
     - output
     - south
     - M5
     - 86.652
     -
     -
   * - ``reg_rdata[0:31]``
     - output
     - south
     - M5
     - 87.036
     - 98.940
     - 0.384

.. list-table:: Scan
   :header-rows: 1

   * - Pins
     - Dir
     - Edge
     - Layer
     - First (µm)
     - Last (µm)
     - Pitch (µm)
   * - ``scan_en``
     - input
     - west
     - M4
     - 110.940
     -
     -
   * - ``scan_in[0:39]``
     - input
     - west
     - M4
     - 111.324
     - 141.276
     - 0.768
   * - ``scan_out[0:39]``
     - output
     - west
     - M4
     - 111.708
     - 141.660
     - 0.768

.. list-table:: Supply
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (µm)
     - First x (µm)
     - Last x (µm)
     - Pitch (µm)
     - y (µm)
   * - ``VDD``
     - M9
     - 7
     - 1.600
     - 9.360
     - 138.960
     - 21.600
     - 2.151 to 192.249
   * - ``VDD``
     - M9
     - 4
     - 1.600
     - 160.560
     - 225.360
     - 21.600
     - 2.151 to 105.920
   * - ``VSS``
     - M9
     - 7
     - 1.600
     - 6.160
     - 135.760
     - 21.600
     - 2.151 to 192.249
   * - ``VSS``
     - M9
     - 4
     - 1.600
     - 157.360
     - 222.160
     - 21.600
     - 2.151 to 105.920

Port timing
-----------

Every data input is captured by a flop next to its pin, and every output is driven by a flop (``match_tready``,
``result_tvalid`` and ``reg_ack`` through the one gate that forces them low in reset), so no path runs from an input
to an output. The port budgets below are the external delays of the constraints, each counted from the mean arrival
of the port's clock at the macro's registers (section `Clocks`_).
Minimum delays are 0 on every port. The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Mode func
     - Mode shift
   * - ``match_tdata``, ``match_tvalid``, ``match_tlast`` in, ``match_tready`` out
     - ``core_clk``
     - 350 ps
     - 2.5 ns
   * - ``result_tready`` in, ``result_tdata``, ``result_tvalid``, ``result_tlast`` out
     - ``core_clk``
     - 550 ps
     - 2.5 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 1.6 ns
     - 2.5 ns
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``core_clk``
     - 250 ps
     - 2.5 ns
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``reg_clk``
     - 1.0 ns
     - 2.5 ns
   * - ``scan_en``
     - ``core_clk``
     - 250 ps, not timed
     - 2.5 ns, not timed
   * - ``core_rst_n``, ``reg_rst_n``
     -
     - at most 1 ns inside the macro, hold not checked
     - the same

``result_tready`` is the one input that is not captured at the boundary, because it enables the result output flops in
the same cycle. The part of the cycle left after its 550 ps budget covers that fan-out. The budgets were met in both
modes in run signoff-2, with the port registers within 11 ps of the mean clock arrival. ``scan_en`` has a budget in
both constraint sets, but each mode holds it constant, so no path from it is timed (section `Scan`_). The reset inputs
have no budget against a clock (section `Resets`_).

Clocks
------

Both clock trees are built inside the macro from their pins on the south edge, ``core_clk`` at x = 61.020 µm below
the hub and ``reg_clk`` at x = 68.988 µm next to the register port. The parent delivers each clock to its pin only.
The two clocks are asynchronous, and every path between them is a listed synchronizer or a qualified bus bounded to
one ``core_clk`` period. The SRAM clock pins are leaves of the ``core_clk`` tree.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Clock
     - Period, mode func
     - Period, mode shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps

The insertion delays below run from the clock port to the clock pins of the registers, midway between the early and
the late arrival, with the parasitics extracted from the routed layout. They were read with the clock-tree script
(``scripts/clock_tree.tcl``, which ``make clock-trees`` runs) on the routed DEF, and agree with the figures of run
signoff-2. SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C. The script drives each clock port with the
boundary constraints' BUFx4 cell, which adds about 25 ps at SS. From the pin itself with a 40 ps edge, as in the
timing models, the tree arcs of the models give ``core_clk`` 232.5 to 285.0 ps (mean 262 ps) at SS and 135.4 to
164.7 ps (mean 150 ps) at FF, and ``reg_clk`` 85.9 to 94.2 ps (mean 90 ps) at SS and 53.2 to 57.8 ps (mean 55 ps)
at FF. A parent's clock-tree builder should take these pin figures.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 14 14 12 20

   * - Clock
     - Corner
     - Registers
     - Least (ps)
     - Mean (ps)
     - Most (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
   * - ``core_clk``
     - SS
     - 16,134
     - 267.5
     - 286.8
     - 298.5
     - 31.0
     - 281.5 to 297.5
   * - ``core_clk``
     - TT
     - 16,134
     - 186.3
     - 197.3
     - 205.4
     - 19.1
     - 197.6 to 205.4
   * - ``core_clk``
     - FF
     - 16,134
     - 137.9
     - 146.9
     - 155.0
     - 17.1
     - 149.8 to 155.0
   * - ``reg_clk``
     - SS
     - 129
     - 109.8
     - 111.3
     - 111.9
     - 2.1
     -
   * - ``reg_clk``
     - TT
     - 129
     - 75.3
     - 76.1
     - 76.5
     - 1.2
     -
   * - ``reg_clk``
     - FF
     - 129
     - 55.6
     - 55.9
     - 56.4
     - 0.8
     -

The table is from release 1.1's layout. On release 1.2's layout (``make eco-clock-trees`` on the clean build of commit
7e18673) the script counts 16,153 ``core_clk`` registers, the 19 new ones included, and every least, mean and most
figure lies within 0.2 ps of the table's, with the same skew to 0.1 ps. Release 1.2's models give ``core_clk`` 232.5
to 284.9 ps at SS and 135.4 to 164.7 ps at FF, and ``reg_clk`` 86.1 to 94.4 ps at SS and 53.3 to 57.9 ps at FF, so
the pin figures above stand for both releases within 0.2 ps. On release 1.3's layout (``make spares-clock-trees``)
the 16,153 registers' least, mean and most figures and skew lie within 1.0 ps of release 1.2's at every corner;
the 86 spare flops are reported apart (runs/spares-1.rst).

The Liberty timing models are written from the routed database with the clocks propagated through these trees. Each
arc is therefore taken from the macro's clock pin, and the insertion delay is already in it. Clock-to-output times
include the delay of the tree, and setup and hold at an input are shifted by it, so that setup is smaller and hold
larger than at the port registers themselves. In the SS model, for example, ``match_tdata[0]`` has a setup time of
about -84 ps and a hold time of about 157 ps against ``core_clk``. The parent must not add the insertion delay again
as a clock latency on the macro. A parent that balances its own registers against the macro's should give its
clock-tree builder the macro's clock pin as a sink with the mean insertion delay of the table, not as a register
clock pin of zero delay, so that the matcher's and the warp engine's registers are clocked with the macro's port
registers and the port budgets hold as stated.

Resets
------

``core_rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low.

Assertion. Each reset may be asserted at any time, asynchronously to both clocks. ``match_tready`` and
``result_tvalid`` go low as soon as ``core_rst_n`` is low, and ``reg_ack`` as soon as ``reg_rst_n`` is low, through
one gate each. No port accepts a transfer while the logic behind it is in reset.

Minimum length. Each reset must stay low for at least 20 ns with both clocks running, and over at least five rising
edges of each clock, which at the clocks' own periods is 20 ``core_clk`` and 5 ``reg_clk`` cycles. After that
``core_clk`` may stop across the release, for example while a PLL locks. Every flop other than the synchronizers has a
synchronous reset, because the ASAP7 scan flop has no asynchronous reset, so the reset must be held while the clocks
run. The length follows from the register port crossing, whose toggle flops are each cleared only at an edge of their
own clock. The specification, section Minimum reset length, derives it.

Release. Each reset is released through a two-flop synchronizer in its own domain, and is also synchronized into the
other domain, where it asserts at once and releases two edges of that domain's clock after the reset pin rises. The
two resets may be released in either order or together. An access may be requested in the first ``reg_clk`` cycle
after either release. ID_STATUS is answered without waiting for the core, and any other access waits in the block
until both resets have ended in both domains. The Interface document, section First cycles after a reset, gives the
exact edges. ID_STATUS.CORE_READY reads 0 from the assertion of ``core_rst_n`` until two ``reg_clk`` edges
after its release, so software can poll it to learn that the core is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - In its own domain
     - In the other domain
   * - ``core_rst_n`` alone
     - All core state returns to its reset value, except the schedule SRAM, which no reset initializes and which keeps
       its words through either reset. A schedule write pending at the assertion may or may not take effect. The frame
       being loaded, the estimation and any result not yet sent are lost, and no result beat is presented again.
     - The ``reg_clk`` side of the crossing is cleared. ID_STATUS is still answered, with CORE_READY 0. An access to
       any other address that is pending at the assertion is not acknowledged, and is performed anew if ``reg_req``
       is still high after the reset ends. An access already acknowledged keeps ``reg_ack`` high until ``reg_req``
       falls.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is low, and a pending access is not acknowledged. It is performed anew if ``reg_req`` is still
       high after the reset ends.
     - The ``core_clk`` side of the crossing is cleared. The core keeps its configuration, its frame, its estimation
       and its result. An access that had already reached the core is completed there, so a write can take effect
       without an acknowledge.
   * - both
     - Both of the above.
     - Both of the above.

Because the crossing is cleared on both sides while either reset is low, a reset of one domain alone causes no
access that the host did not request and no acknowledge that the core did not give. A write that is performed anew
writes the same value to the same address a second time. The Interface document, section Resets, gives the full
rules.

Inside the macro each reset input is bounded by a maximum delay of 1.0 ns from its pin to its synchronizers, clock
latency ignored, with its hold check cut, since the release passes two synchronizer stages. The SDC of both modes
keeps this bound for flat timing. The timing models give each reset pin only a setup arc against ``core_clk`` and one
against ``reg_clk``, which is the recovery check at which the synchronizers see the release, with the macro's clock
tree counted in. They carry no removal arc, because the macro cuts hold on its resets, and they leave out the 1.0 ns
bound, because a timing model can't carry a path delay. Inside the macro the worst reset path uses 108 ps of the
bound at SS (``reg_rst_n``; 97 ps for ``core_rst_n``) and 55 ps at FF, at 40 ps of slew at the pin.

The parent must treat both pins as asynchronous to both clocks. It disables the models' reset checks and bounds the
path from its reset source to the pins with the 890 ps that the macro leaves, for an instance ``u_hge``::

    foreach reset {core_rst_n reg_rst_n} {
        foreach clock {core_clk reg_clk} {
            set_disable_timing -from $clock -to $reset [get_cells u_hge]
        }
    }
    set_max_delay 890 -ignore_clock_latency -to [get_pins {u_hge/core_rst_n u_hge/reg_rst_n}]

These lines are given here rather than in the views' SDC, because they name the parent's instance and reset source,
which no view of the block can. They were tried on a small test parent in the layout tool while the views were
written; that trial is not one of the project's checks, and no sign-off ran them.

Scan
----

Every flop except the two stages of each synchronizer is a scan flop, and the scan ports are separate from the
function ports. There are 40 chains, each from ``scan_in[i]`` to ``scan_out[i]``, and each chain holds flops of one
clock only. The figures below are read from the chain table that the stitching step writes with the routed layout,
and the inversions are counted again from the routed netlist by tracing each chain from its input to its output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 14 26

   * - Chains
     - Clock
     - Flops each
     - Inversions
     - ``scan_out`` returns
   * - 0 to 3, 5, 6, 8, 10 to 12, 14 to 19, 22, 24 to 27, 29 to 35, 37 (29 chains)
     - ``core_clk``
     - 413
     - 413
     - the complement
   * - 4, 7, 9, 13, 20, 21, 23, 28, 36, 38 (10 chains)
     - ``core_clk``
     - 414
     - 414
     - the value shifted in
   * - 39
     - ``reg_clk``
     - 123
     - 123
     - the complement

The 39 ``core_clk`` chains hold 16,117 flops and chain 39 holds the 123 ``reg_clk`` scan flops, 16,240 in all. The
shortest chain has 123 flops and the longest 414, against a limit of 500. The synchronizer flops are plain flops on
no chain, six of them in the ``reg_clk`` domain.

Release 1.2 adds ECO 1's 19 scan flops to five ``core_clk`` chains, 16,259 flops in all. Chain 22 then holds 417
flops, chain 23 417, chain 28 416, chain 29 421 and chain 30 415; the other chains are as in the table. Chain 23 turns
from even to odd, so in release 1.2 it returns the complement; the others keep their parity. The ECO stage writes the
chain table of release 1.2 with its layout, and the scan shift simulation on the ECO's routed netlist returned every
chain's pattern at these lengths.

Parity. The ASAP7 scan flop (SDFH) has only an inverted output, so every flop inverts the bit that it passes on. No
inverter lies on any chain between the flops, so a chain inverts once for each flop. A chain of odd length
returns the complement of the bit shifted in, and one of even length returns the bit itself. The flop at position p,
counted from 0 at ``scan_in``, holds the complement of the bit it received from ``scan_in`` when p is odd. The chain
table lists every register with its position and this inversion, which pattern generation needs.

Shift. Mode shift holds ``scan_en`` at 1, which selects the scan input of every scan flop and the test enable of every
clock gate, so every gated register shifts. Both clocks run at 10 ns (100 MHz). ``core_clk`` shifts chains 0 to 38
and ``reg_clk`` shifts chain 39, so the two clocks need no phase relation during shift. The shift constraints give
``scan_in`` and ``scan_out`` a budget of 2.5 ns, a quarter of the period, against the chain's own clock, and setup
was met with +0.743 ns of slack at SS in run signoff-2. The scan shift simulation on the routed netlist held both
resets low for 30 ns with both clocks running, released them, and shifted with both clocks in phase, driving
``scan_in`` and sampling ``scan_out`` at the falling edge. Every chain returned its pattern at its length and parity.

Capture. A capture cycle with ``scan_en`` at 0 is timed by mode func, at up to 1.0 GHz on ``core_clk`` and 250 MHz
on ``reg_clk``. The paths between the two clocks have no hold check in either mode, so a capture that pulses both
clocks in the same cycle is not timed across the register port crossing. Pattern generation should pulse one clock
at a time or mask the flops that capture from the other domain.

``scan_en`` timing. The constraints give ``scan_en`` a budget of 250 ps in mode func and 2.5 ns in mode shift, both
against the mean ``core_clk`` arrival. Each mode holds ``scan_en`` constant, however, so neither times a change of it,
and the timing models give the pin a capacitance but no arc. ``scan_en`` reaches the 16,466 scan enable pins of the
scan flops and clock gates through a buffer tree. ``make scan-enable-timing`` measures its arrival on the routed
parasitics of the clock-tree script, with both clocks at 10 ns, the 5% derates, no case analysis on ``scan_en`` and a
change of it launched at a ``core_clk`` edge at the pins (``scripts/scan_enable_timing.tcl``). The table gives it on
the layout of release 1.0, which release 1.1 equals byte for byte, and on ECO 1's layout (release 1.2, ``make
eco-scan-enable-timing`` on the clean build of commit 7e18673), whose 19 new scan flops bring the pins to 16,485. This
is no sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Earliest pin (ns)
     - Latest pin (ns)
     - Hold slack if launched at a ``core_clk`` edge (ns)
   * - SS, release 1.1
     - 0.014
     - 1.165
     - -0.259
   * - FF, release 1.1
     - 0.007
     - 0.531
     - -0.142
   * - SS, release 1.2
     - 0.020
     - 1.178
     - -0.251
   * - FF, release 1.2
     - 0.010
     - 0.536
     - -0.139
   * - SS, release 1.4
     - 0.020
     - 1.178
     - -0.253
   * - FF, release 1.4
     - 0.010
     - 0.536
     - -0.139

A change of ``scan_en`` must therefore keep clear of the rising edges of both clocks. At the macro's pins it must
come at least 0.3 ns after a rising edge of either clock and, for releases 1.2 and 1.4, at least 1.25 ns before the next one:
the latest pin at SS plus the constraints' 30 ps of setup uncertainty, with no credit taken for the clock's insertion
delay. Release 1.1 needed 1.2 ns. A change at the falling edge of a 10 ns test clock meets both with several nanoseconds
to spare.

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``, at the kit's nominal 0.70 V (0.63 V at SS, 0.77 V at FF).
Its block pins are the M9 straps in the supply table above, 1.6 µm wide. Each ``VSS`` strap runs 3.2 µm west of a
``VDD`` strap, and the pairs repeat at a pitch of 21.6 µm. The seven pairs over the west part of the L run from
y = 2.151 to 192.249 µm, and the four pairs over the east arm from y = 2.151 to 105.920 µm.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Layer
     - Use
     - Width and pitch
   * - M1, M2
     - rails on every cell row
     - 0.018 µm
   * - M5
     - vertical straps over the core and the SRAMs, joining the SRAMs' M4 supply stripes
     - 0.12 µm, pitch 5.4 µm
   * - M6
     - horizontal straps
     - 0.288 µm, pitch 5.4 µm
   * - M7
     - sparse vertical straps joining M6 to M8
     - 0.544 µm, pitch 21.6 µm
   * - M8, M9
     - horizontal and vertical mesh, block supply pins on M9
     - 1.6 µm, pitch 21.6 µm

Feed assumption. The parent's grid joins every M9 strap of the macro along its whole length, as a continuous top
mesh over the macro would. The static IR-drop check of run signoff-2 used this feed, with every pin shape on M9
taken as an ideal supply. A parent that feeds the macro at discrete bumps or at its edges alone will see a larger
drop and must check it again with its own feed points.

Workload power. On the bench's workload run (frames of 2,048 matches, 99,980 ns) the macro draws 59.1 mW at TT in
mode func, with ``core_clk`` at 1.0 GHz and ``reg_clk`` at 250 MHz. The split is given below. The SRAMs' share is
what their Liberty views and the specification's figures of 1.5 mW for each match bank and 0.5 mW for the schedule
SRAM state, and the activity comes from a simulation without cell delays, which leaves out glitch power, so the figures
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Power (mW)
   * - SRAMs
     - 37.9
   * - flops
     - 8.7
   * - combinational logic
     - 8.0
   * - clock network
     - 4.5
   * - total, leakage of 1.2 mW included
     - 59.1

Drop. The specification limits the static drop to 3% of the supply per rail, with 1.5 mW for each match bank and
0.5 mW for the schedule SRAM. The drops of the parent's grid and of the macro add, so this limit is shared between
them. Run signoff-2 measured 0.99% (6.96 mV) on ``VDD`` and 1.16% (8.09 mV) on ``VSS``, both worst at the clock
buffer of bank 1 near the north edge (76.8, 191.4 µm), and the release run gives the same worst rail, 1.16%
(8.10 mV). That leaves the parent 2.01% (14.1 mV) on ``VDD`` and 1.84%
(12.9 mV) on ``VSS`` between the supply and the macro's M9 straps.

Views
-----

The macro is handed over as an abstract LEF, Liberty timing models at SS and FF, the routed netlist, SPEF at SS and
FF, an SDC for each mode and the GDS. The shipped block is release 1.3, version 2 of the block with spare cells,
whose layout is release 1.2's (ECO 1 on the routed database of release 1.1, section `ECO 1`_) with the spare groups
(section `Spare cells`_). Its views are committed under views/, with the list of spare cells
(views/zumaia_hge_spares.tsv), and built into build/spares/views/ by ``make spares-views``. Release 1.2's views stay
committed under views/release-1.2/ and are built into build/eco/views/ by ``make eco-views``; release 1.1's stay under
views/release-1.1/ and are built into build/views/ by ``make views``. Each configuration's rebuilt check compares its
own set, so that no set overwrites another in one build. The spares drive nothing and stand inside the macro, so
release 1.3's abstract equals release 1.2's byte for byte; its models and SDC files differ only in the clock
arrivals that the spare flops' load moved. The steps are the same for all three: the
abstract from the routed DEF (``scripts/abstract_lef.py``), and each timing model in a session with one corner loaded
and from an SDC without the input driving cells, which the writer would count into every arc. ``make check-views``
holds them to the routed DEF and to flat timing of the routed netlist with its SPEF at each corner
(``scripts/check_views.py``). The LEF, the two models and the two SDC files are
committed, and sign-off compares them with those just built. The netlist, SPEF and GDS are not committed; the
release record lists their sizes and SHA-256 checksums from the checksums.txt of each view folder. The table names
the shipped set.

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - View
     - File
     - Contents
     - Left out
   * - Abstract
     - views/zumaia_hge.lef
     - SIZE 237.06 × 194.40 µm, class BLOCK. 264 signal pins at their DEF places (114 on M4, 150 on M5), VDD
       (USE POWER) and VSS (USE GROUND) on their eleven M9 straps each. Obstructions on M1 to M9 cover the L except
       at the pins. The notch is free on every layer.
     - The L as a shape, since a LEF macro is a rectangle (section `Outline`_). Device, cut and Pad layers, antenna
       data.
   * - Timing models
     - views/zumaia_hge_SS.lib (0.63 V, 100 C), views/zumaia_hge_FF.lib (0.77 V, 0 C)
     - Mode func. Setup and hold of each input against its clock, clock to output early and late, insertion delay
       minimum and maximum, pulse width and period limits. Setup and hold include the macro's 5% derate; the delays
       do not, so the parent applies its own OCV to them. An output's tables count its pin capacitance, the macro's
       own net, into the load. The area of the L as ``area``.
     - Mode shift, internal paths and the reset bound (section Resets).
   * - Constraints
     - views/zumaia_hge_func.sdc, views/zumaia_hge_shift.sdc
     - Each mode's constraints in ps and fF, clocks propagated, port delays referred to the register nearest the mean
       clock arrival.
     - Nothing.
   * - Netlist
     - build/spares/views/zumaia_hge.v
     - Flat routed gate netlist.
     - Taps, fillers, decaps and supply connections.
   * - Parasitics
     - build/spares/views/zumaia_hge_SS.spef, build/spares/views/zumaia_hge_FF.spef
     - Extraction with the kit's one set of rules, so every net has the same total capacitance in both.
     - Nothing.
   * - Layout
     - build/spares/views/zumaia_hge.gds
     - Merged GDS, written without time stamps.
     - The SRAMs' contents, since the kit's memories are empty cells.
   * - Spare cells
     - views/zumaia_hge_spares.tsv
     - Every spare and tie cell with its master, place, orientation, group and the net on each pin (section
       `Spare cells`_).
     - Nothing.

Abstract. Each routing layer that the macro uses is obstructed over the L less one opening for each pin shape on
that layer. A signal pin's opening runs from the pin out to the die edge that it faces, and stands off the pin and
that path by the widest spacing of the layer in the kit's technology LEF, 0.072 µm on M4 and M5. That LEF sets
USEMINSPACING OBS OFF, so a router spaces its wires from the obstructions as from wide metal. A wire therefore reaches
a signal pin on the pin's own layer from outside the outline, and has room to land on it. Each M9 strap is opened by
1.0 µm, the widest M9 spacing, on every side, and is reached from above or along the strap. The obstructions are 306
rectangles (two for each layer without pins). ``make check-views`` holds the abstract to the DEF: the pins, no
obstruction in the notch or outside the L on any layer, no device layer, every layer that the DEF routes on covered
up to exactly these openings, and the file read back on the technology LEF alone without a warning.

Area. The models give as ``area`` the area of the L, 37,770.36 µm\ :sup:`2`, which the views step computes from the die
outline of the routed database. A parent that sums its floorplan from the macros' Liberty areas places the descriptor
buffer in the notch and counts the buffer's own area, so the bounding box (46,084.46 µm\ :sup:`2`) would count the notch
(8,314.10 µm\ :sup:`2`) twice. A parent that leaves the notch empty must add it. The macro's cells, as the model writer
sums them, take 18,208 µm\ :sup:`2`, 48% of the L.

Every arc of both models agrees with flat timing within 5 ps at one point of its table (40 ps slew at each input,
2.88 fF plus the pin's own capacitance at each output). The largest difference is 3.7 ps, on the setup of inputs
with long pin wires (``reg_*``, ``match_tlast``), where the model reads optimistic. The models' pulse-width and
period limits, output transitions and pin capacitances are read but not compared, and the rest of each table is not
checked.

ECO 1
-----

Release 1.2 is release 1.1 with one functional change made as an ECO: the count beat of each result carries the stop
reason and the hypothesis count (Interface, section Result stream). The RTL, scripts and database of release 1.1 stay
as they are and still rebuild. The change is a patch in eco/ that make applies to a copy under build/eco/src, and a
scripted stage (``eco/layout.tcl``) on the routed database of release 1.1, judged by a sign-off configuration of its
own with the same limits.

The patched RTL was synthesized with the release's script and settings into the reference netlist. Against the
release netlist it has 19 new registers (the result unit's reason and hypothesis count, behind the unit's existing
clock gate, and the control's flag of a rule stop) and 20 changed ones (bits 12, 13 and 16 to 31 of the count beat's
``result_tdata`` and bits 4 and 5 of the register port's read data, for the version), with 519 gates in their cones.
The stage copies those cones into the database, except where a net of the routed database depends on the same
registers and equals the cone's net on every simulated pattern, which it takes instead. It then removes the gates
left without a load, places the new cells in free sites beside their connections with every start cell locked,
makes the new registers scan flops in the nearest core_clk chains, repairs timing and hold on the new cells only,
and routes the changed nets again. No start cell moved or changed size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - ECO 1
     - Target
   * - cells added
     - 116
     - at most 1,116
   * - cells removed
     - 26
     - at most 1,116
   * - cells resized, cells moved
     - 0, 0
     - 0 moved
   * - nets rerouted
     - 317
     - at most 1,116

The new registers hang on nine leaves of the result unit's gated clock tree, two to a leaf, and one on a core_clk
leaf beside the control. Each sits beside its leaf buffer, so the core_clk skew stays at 31 ps at SS. The count beat's
new gates load the nets behind ``result_tready``, and the repair buffered that net for them: the port's worst setup
slack at SS went from +0.090 ns to +0.053 ns within the same 550 ps budget. The timing models of release 1.2 differ
from those of release 1.1 in that port's arcs: the SS model's setup time of ``result_tready`` rose from 36.7 to
77.8 ps at the first point of its table. runs/eco-1.rst records the ECO's figures and timing before and
after, and doc/eco1_cells.png shows its cells on the routed layout.

Spare cells
-----------

Release 1.3 is release 1.2 with spare cells, so that a functional fix after tape-out can be made in metal and vias
alone. The groups are added by a scripted stage (``spares/layout.tcl``) on release 1.2's routed database, the ECO's
final layout, and judged by a sign-off configuration of their own (signoff/zumaia_hge_spares.toml) with the same
limits. The function does not change: the design, bench, model and cases are ECO 1's patched copy, version 2.

The plan
~~~~~~~~

The plan is computed from release 1.2's routed DEF by ``spares/spares.py plan`` (``make spares-plan``), which
writes the groups, the place aimed at for each, and every cell with its master and the tie net of each input. The
stage builds exactly that, and ``make spares-check`` holds the final layout to it.

*The group.* A standard group has 13 spare cells and 2 tie cells, all of the RVT flavour (``_ASAP7_75t_R``), which 73%
of release 1.2's cells use, so that the SLVT share does not move. Every kind is a cell the netlist already uses, and
none is on the flow's don't-use list.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Kind (name, master)
     - Number
     - Why
   * - ``nand2``, NAND2x1
     - 2
     - an enable or a qualified select (with an inverter, an AND); two, since an enable and its complement or two
       qualified terms are the commonest fix
   * - ``nor2``, NOR2x1
     - 2
     - an OR of two conditions, a clear term; two for the same reason
   * - ``inv``, INVx1
     - 2
     - an inversion, the complement of a select, and the inverter that turns an AOI22 into a 2:1 multiplexer
   * - ``aoi21``, AOI21x1 and ``oai21``, OAI21x1
     - 1 each
     - a gated enable or a set/clear term in one cell (an AND-OR or OR-AND with inversion)
   * - ``aoi22``, AOI22x1 and ``oai22``, OAI22x1
     - 1 each
     - a select between two sources (with the inverter a 2:1 multiplexer), or a compare of two bit pairs
   * - ``xor2``, XOR2x1
     - 1
     - a compare bit or a conditional inversion; with an inverter an XNOR
   * - ``buf``, BUFx6f
     - 1
     - a driver for a few hundred µm of wire, for a fix whose source or load lies beyond the group
   * - ``flop``, SDFHx1
     - 1
     - a held bit, the scan flop that the design's registers use
   * - ``tielo``, TIELOx1
     - 2
     - the constants of the group's inputs, 16 inputs on each tie net at most

*Count and spread.* The open row points are the centres of the row sites that an ordinary cell may take: every row
site outside the macros and their 1.08 µm halos, the bank fences and the two placement blockages by the notch's inner
corner (the notch itself has no rows). Every such point must lie within 25 µm (Manhattan) of a cell of a group. The
plan places groups on a diamond lattice of 22 µm (rows of points 22 µm apart, 44 µm along a row, every other row
shifted by 22 µm), moves each lattice point to the nearest site that is at least 4 µm from the core's edges
(the pins' access) and 3 µm from a halo, a fence or a blockage, and adds a group where points are then left farther
than 22 µm from every group, which leaves 3 µm for the spread of a group's cells. It then adds three groups beside
each unit where functional fixes land (ECO 1's cells, doc/eco1_cells.png), at the centres of three clusters of the
unit's cells: the control (``ctl0`` to ``ctl2``), the result unit (``res0`` to ``res2``) and the register port
(``reg0`` to ``reg2``). That gives 69 lattice groups and 9 unit groups of the standard mix. With 8 fence groups (below)
there are 86 groups, 1,054 spare cells (1.41% of release 1.2's 74,555 placed cells) and 164 tie cells, 1,218 cells
in all. None lies in the notch, a halo or a blockage.

*Fenced channels.* The bank channels are exclusive fences of the bank read registers (section `Outline`_ and the
floorplan script), so the 25 µm rule does not reach into them, and no group of the standard mix may enter them. Each
of the eight fences takes one small group as a member of its region (``bank0`` to ``bank7``, after the bank): a
NAND2, a NOR2, an inverter, an AOI22 and a scan flop, with one tie cell. A fix to a bank's read path is made with its
own fence's group; the two fences of a channel abut, so a fix may also reach the other fence's group in metal. A
larger fix in a channel draws on the lattice groups beside the channel's mouth, which stand within 25 µm of its ends.

*Ties.* Every input of a spare gate and of a spare flop, but the flop's clock, is on a tie net of its own group
(``spare_<group>_tie_<n>``), driven by a TIELO cell of that group; no tie net reaches another group. Every output is
left unconnected, and with all inputs low each output stands at a constant (NAND2, NOR2, INV, AOI and OAI at 1, XOR2
and the buffer at 0, the flop's QN at 1 after the first edge).

*Spare flops.* A register whose clock pin is tied is unclocked to the timer, which the constrained check fails, and
the constraints are locked, so each spare flop is clocked from the nearest core_clk leaf net: once the flop has its
place, it joins the leaf with the register nearest it, one spare flop to a leaf, so that the leaf gains the shortest
wire. D, SI and SE are tied low, QN is open, and the flop is in no scan chain. Of the 86 leaves taken, 65 are behind
a clock gate (the nearest leaf is most often a gated one); the stage's log says which, and the list names each
flop's leaf. The
clock-tree script counts the added load and skew (section `Clocks`_ and runs/spares-1.rst).

*A metal-only change with the spares.* The cells stay in place, so only metal and vias change:

* A gate: cut the input's connection to the group's tie net (the tie net is routed again without that pin), join the
  input to the functional net, and join the output to the load that the fix drives, cut from its old driver. An
  input that the fix does not need stays tied.
* The buffer: as a gate; it drives a fix's long wire, or takes over loads of a net that the fix extends.
* A spare flop: cut D from the tie and join it to the fix's logic. If its function needs another clock (the leaf of a
  clock gate, or a free-running leaf), cut CLK from its leaf and join it to a leaf net of that clock gate nearby. To
  put it in a core_clk chain: cut SI and SE from the tie, join SI to the QN net of the flop ahead of it in the chain,
  SE to ``scan_en``, and move the next flop's SI from that net to the spare's QN. The chain grows by one flop and,
  since SDFHx1 has QN only, returns the complement of what it did, so the chain table for pattern generation changes
  with it (as chain 23's did in ECO 1, section `ECO 1`_).
* Fill, decaps and taps are base layers and stay: a metal-only change routes over them. The stage's fill is filler and
  decap cells; the block has no metal fill.

*Names and the list.* Spare cells are named ``spare_<group>_<kind>_<n>`` (``spare_g07_nand2_1``, ``spare_res0_flop_0``),
tie cells ``spare_<group>_tielo_<n>``, and tie nets ``spare_<group>_tie_<n>``. The number follows an underscore,
because several kinds end in a digit. views/zumaia_hge_spares.tsv lists every spare and tie cell with its master,
place, orientation, group and the net on each pin (for the flop's clock, its leaf); it is generated by
``spares/spares.py list`` (``make spares-list``) from the stage's final DEF, and the sign-off's rebuilt check compares it
with the one built.

The stage
~~~~~~~~~

The stage reads release 1.2's routed database, records every cell's place and every net's pins, removes the fill,
creates each group's cells at the group's place with the fence groups added to their regions, connects the tie nets,
and legalizes the new cells with every start cell locked. It stops if any start cell moved, changed master or
disappeared. It then joins each spare flop to its leaf, destroys the wires of every signal net whose pins changed
(the 164 tie nets and the 86 leaves that gained a flop), routes them globally and in detail as an incremental route,
fills again, checks the routing and writes the database, the DEF, the netlist, the chains and the list of the cells
it added (``make spares-layout``, then ``make spares-gds`` and ``make spares-views``).

The targets were set from the plan before the first sign-off run: cells added at most the plan's 1,218; no cell
removed, resized or moved; and nets rerouted at most 1,366, twice an estimate of 683, which is the plan's 250 new or
changed nets (164 tie nets and 86 clock leaves) at ECO 1's measured 317 rerouted nets for 116 added cells, since the
router also moves neighbours' wires. runs/spares-1.rst gives the figures.

Metal-only ECO 2
----------------

Release 1.4 is version 3 of the block, made in metal and vias alone on release 1.3's routed layout, as after
tape-out when the base masks are fixed. Beat 8 of each result carries the ``refined`` flag in bit 14, 1 when the
result's coefficients were last written into the best model by a refit solve, and ID_STATUS reads version 3
(Interface, section Result stream). The RTL, model and bench changes are patches on ECO 1's patched copy
(eco/eco2), and the layout change is a scripted stage on the spare layout, judged by signoff/zumaia_hge_eco2.toml with
the same limits. The change plan, eco/eco2/changes.tsv, was fixed before the stage first ran, and this section
gives its reasons.

The reference netlist
~~~~~~~~~~~~~~~~~~~~~

ECO 2's patched RTL goes through the release's synthesis script with the same settings (``make eco2-synth``), and
the result, 64,463 cells, is files.synth of the ECO 2 configuration. Against ECO 1's reference netlist
(``make eco2-count``, eco/cones.py) it has two new registers, ``u_core.u_control.best_refined`` and
``u_core.u_result.refined``, and two changed endpoints, ``u_core.u_result.result_tdata[14]/D`` and
``u_regport.reg_rdata[4]/D``, with 230 gates in their cones. The routed netlist already holds every cone net but
those of 6 gates, so a cell patch like ECO 1's would add two registers and six gates. The plan below does it with two
spare flops and five spare gates.

The change, gate by gate
~~~~~~~~~~~~~~~~~~~~~~~~

The spares come from the list of release 1.3 (views/release-1.3/zumaia_hge_spares.tsv), from the groups beside the
units: ``res1`` lies beside the best model's registers (65.6, 114.2 µm), ``res0`` beside the result's output
registers (49.2, 81.1 µm) and ``reg1`` beside the register port's read data (38.0, 64.7 µm). eco/eco2/changes.tsv
gives every pin with its net before and after; the table gives each function.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Function
     - Spare cells
     - Nets tapped, pins cut and rejoined
     - Logic
   * - Flag register in the control
     - ``spare_res1_flop_0``
     - D from its tie to ``_061551_``, the best model's refit select (INVx6 ``_110382_``, on the B2 or A1 pin of the
       best register's 39 input multiplexers); CLK stays on ``clknet_leaf_2__016821_``
     - ``best_refined <= ~start_frame & take_best_refit`` at each edge of the best model's gated clock, which is the
       refit select whenever the gate is open; QN is ``eco2_best_refined_n``
   * - Hand-over
     - ``spare_res1_inv_0``
     - A from its tie to ``eco2_best_refined_n``; Y drives ``eco2_load_refined``, 49 µm to ``res0``
     - the flag, as the result unit loads it
   * - Flag register in the result unit
     - ``spare_res0_flop_0``
     - D from its tie to ``eco2_load_refined``; CLK cut from ``clknet_leaf_143_core_clk`` and joined to
       ``clknet_leaf_1__016820_``, a leaf of the result buffer's clock gate
     - ``refined <= load_refined`` when the buffer loads; QN is ``eco2_refined_n``, and ``spare_res0_inv_0`` makes
       ``eco2_refined``
   * - Bit 14 of beat 8
     - ``spare_res0_aoi22_0``, ``spare_res0_inv_1``
     - AOI22 inputs from their ties to ``net2708`` (hold select), ``result_tdata_14_core`` (the output register's Q),
       ``net12661`` (beat 8 load select) and ``eco2_refined``; the inverter's output ``eco2_tdata14_keep`` replaces
       ``net2708`` on A1 and ``result_tdata_14_core`` on A2 of ``_116253_``, the AO222 that forms the register's D
     - the AO222's first term becomes ``hold & tdata[14] | load_beat8 & refined``; its other two terms are 0 in
       beat 8, so bit 14 of beat 8 is the held flag and every other beat is unchanged
   * - Identifier bit 4
     - ``spare_reg1_nand2_0``
     - A from its tie to ``_000037_`` (QN of ``u_regport_core.complete_rdata[4]``), B to ``_030966_`` (0 when an
       identifier read is answered); Y ``eco2_id_bit4`` replaces ``eco1_net_72`` on A1 and ``_030966_`` on A3 of
       ``eco1_cell_54``, the AO32 that forms ``reg_rdata[4]``'s D
     - ``complete_rdata[4] | answer_id`` while the register loads, so ID_STATUS reads 0x5A484731 with the core
       ready; ``eco1_cell_53`` (INVx1) keeps its input and drives nothing

The control's flag is clocked like the best model, from a leaf of its clock gate, and not from a free-running leaf
with a hold select. Behind the same gate it is written exactly when the best model is, with no hold term, and its D is
the select that already picks the refit's coefficients, so it takes one flop and no gate. A free-running leaf would
need a multiplexer (an AOI22 and an inverter) and a tap on the gate's enable. The spare stage put
``spare_res1_flop_0`` on the leaf of its nearest register, ``best[48]`` 0.6 µm away, which is a leaf of that gate, so
the flop keeps its leaf. The result flag must load with the result buffer, so ``spare_res0_flop_0`` moves to a leaf
of that gate: the leaf whose nearest sink (``count[11]``, 7.4 µm) is closest. Two leaf nets change, not four.

Every spare input that the change does not use stays on its tie net, and every tie net keeps a load. The four start
cells keep every input connected.

*Scan.* Each used flop joins a core_clk chain next to a flop on its own leaf, so that the shift path needs no hold
buffer: SI on the QN net of the flop ahead, SE on that flop's scan-enable net, and the next stage's input moved to the
spare's QN. No spare joins the reg_clk chain. Each chain grows by one flop, and its output returns the complement of
what it returned before, which the chain table of the scan shift simulation (build/eco2/layout/chains.tsv) carries.

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 15 15

   * - Chain
     - Order
     - Scan enable
     - Length
     - scan_out inverted
   * - 29
     - ``best[48]``, ``spare_res1_flop_0``, ``best[85]``
     - ``net659``
     - 421 to 422
     - 1 to 0
   * - 22
     - ``count[11]``, ``spare_res0_flop_0``, ``hold10162``, ``cfg_inlier_thr[4]``
     - ``net199``
     - 417 to 418
     - 1 to 0

*Timing before routing.* The stage estimates every path through the plan's cells and the tapped nets' drivers with
placement parasitics, on the start database and on the patched one (layout.log). The new nets are short but for the
hand-over (49 µm, half a cycle of slack). The tightest is the hold select into bit 14: the AOI22 and the inverter add
about 35 ps to the path from ``result_tready`` through ``net2708``, which the estimate gives at +7.8 ps at SS; the
same path had +92.5 ps with release 1.3's sign-off parasitics, whose estimates run pessimistic here. ``net12661``
gains one AOI22 input (0.6 fF) 8 µm from its buffer, and ``_061551_`` one flop input. Each spare BUFx6f has 1.12 fF
of input at SS, more than the gates' own inputs, and no group lies beside a tapped net, so no tap is isolated by a
buffer. At FF the new flops' paths hold by +23 ps (the chain links) and more.

*Rules and targets.* No cell is added, removed, resized or moved, fill included, and timing is mended only by rewiring
further spares. The targets, set before the first run, are cells added, removed, resized and moved 0, and nets
rerouted at most the plan's 25 changed nets: 7 new nets, 17 nets that gain or lose pins (the tapped nets, the five
tie nets and the two clock leaves) and ``eco1_net_72``, which loses its only load.

The stage
~~~~~~~~~

``make eco2-layout`` runs the stage on release 1.3's routed database, into build/eco2/layout. layout.tcl checks that
every start connection is the plan's, rewires the pins and cuts the tie pins by name, with no placement step, and
removes the wires of the changed nets. The router would otherwise move neighbours' wires and clock trunks to make way
(the spare stage's route moved 82 nets beyond its 250), so the changed nets are routed in a scratch session from the
patched DEF (route.tcl): every other net becomes a special net, with its wires and vias as special wiring, and only
the changed nets are routed. splice.py puts their wiring into the patched DEF, and finish.tcl reads the result,
checks placement, supplies and the routing of the whole layout, and writes the database, DEF, netlist and chains.
held.py then compares the final DEF with release 1.3's: every section but the nets equal, every net outside the plan
with its entry and wires exactly, and every planned pin on its planned net. The mask list (``make eco2-masks``)
compares the two GDS files layer by layer.

Sign-off
--------

Release 1.3, the shipped block, is commit ae533df. A clean build of it ran ``make signoff``, which builds release 1.1,
applies ECO 1 to its routed database (release 1.2) and adds the spare cells to the ECO's routed database (release
1.3), runs the project's checks on each layout and the three configurations' sign-offs side by side, and then the
release run of sign-off on each configuration on the same build. All six ended in SIGNOFF PASS, so version 2 of the
macro with spare cells is signed off at that commit (runs/release-1.3.rst). The spare configuration,
signoff/zumaia_hge_spares.toml, holds the same limits as the others and adds the frozen check against release 1.2's
routed database, with the spare stage's targets as goals.

Release 1.2 (commit 7e18673) was signed off the same way before the spares, and its configuration still passes on
the rebuilt layout, byte for byte that of release 1.2.

Release 1.1 (commit ccce1d4) was signed off the same way before the ECO, and its configuration still passes on the
rebuilt layout, which is byte for byte that of release 1.0. Release 1.0 (commit 91d0ecf) had failed its release run
on mutants alone, 25 of 30 caught against a bar of 26; release 1.1 added the bench's reset tests at other clock
ratios, which catch a 26th, and the reworked abstract and models' area.

The table gives the checks of release 1.2's release run; release 1.1's are the same but for frozen, which does not
apply to it, and its goals, which are the lane rate and the die area. Release 1.3's are those of release 1.2 but for
frozen, which holds it to release 1.2's routed database (ports, pins, pin order, outline, placement, clock tree and
logic, with the spare flops excepted), its goals (the lane rate, the die area and the five targets of the spare
stage), the rebuilt check, which also compares the list of spare cells, and its faults (24, the spare check's two
among them); runs/release-1.3.rst gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Area
     - Checks run
     - Result
   * - function
     - lock, design, bench, coverage, gatesim on the ECO's final netlist, rtl and equiv (equivalence with ``scan_en``
       at 0, with the reference netlist of the patched RTL), goals
     - passed, lane rate 0.4988
   * - ECO
     - frozen (ports, pins, pin order, outline, placement, clock tree against release 1.1's routed DEF), goals on
       cells added, removed and moved and nets rerouted
     - passed, 116 added, 26 removed, 0 moved, 317 nets rerouted, against at most 1,116, 1,116, 0 and 1,116
   * - mutants
     - mutants
     - passed, 26 of 30 caught over all modules, 20 of 20 in control
   * - crossings
     - crossings, with the synchronizers and qualified buses of the register port and both resets
     - passed
   * - timing
     - slack, corners, parasitics, clocks, constrained, exceptions, sdc, electrical, in modes func and shift at SS,
       TT and FF with 5% OCV
     - passed, setup +0.034 ns (func, SS), hold +0.009 ns (FF)
   * - layout
     - placement, size, structure, grid, macros, routing, DRC on 96 of the die's 480 windows, LVS
     - passed
   * - power
     - power, ir
     - passed, 59.1 mW, drop 1.16%
   * - views and project
     - rebuilt (the committed views equal those built), faults (22 planted faults), record
     - passed
   * - not applicable
     - antenna (the kit has no antenna rules), levels
     -

The project's own checks passed on the same build, on the ECO's layout: the view QA, the frozen exceptions against the
ECO stage's own list, the scan shift simulation through all 40 chains with the new flops, the four-state reset check
on the patched RTL at two ``reg_clk`` phases, the unit benches of the patched copy, the run that drives the hypothesis
count to 65,535, the SLVT share (0.1% of the cells), the floorplan check and the clock-tree script; and on release
1.1's layout, the same checks of that release and the proof that the conversion's zero branch is redundant. LVS traced
the metal and vias of the GDS to the cells' pins, because the kit has no LVS deck, and took the SRAMs as their LEF
pins. Every path through an SRAM rests on the kit's typical-only SRAM views with a 10% derate and is an estimate.
Speed grade 1.2 GHz
-------------------

Release 1.5 is the block's 1.2 GHz part: version 3 implemented from RTL with ``core_clk`` at 833 ps, on release
1.4's outline, with the same pin positions, layers and supply straps, so that it drops into the same place in the
parent's floorplan. Release 1.4 stays the 1.0 GHz part. The interface document, section Speed grade 1.2 GHz, gives
what changes at the ports.

Timing models. The grade's views are committed under views/release-1.5/ and built into build/grade/views/ by ``make
grade-views``, in the same steps as release 1.4's. Its abstract has the size and every pin of release 1.4's
(``make grade-check-views`` compares them pin by pin), and its Liberty models and SDC files are its own. The port
budgets are those of release 1.4 in nanoseconds, and the scan ports take a quarter of the 833 ps period (208 ps).

Power. On the bench's workload run at 832 ps (83,421 ns of activity, ``reg_clk`` at 4.16 ns) the grade draws
73.4 mW at TT in mode func, against 59.2 mW for release 1.4 at 1.0 GHz. The SRAMs take 45.3 mW, since their power is
energy per clock edge. The estimate leaves out glitch power, like release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Release 1.5 (mW)
     - Release 1.4 (mW)
   * - SRAMs
     - 45.3
     - 37.9
   * - flops
     - 10.8
     - 8.7
   * - combinational logic
     - 10.8
     - 8.0
   * - clock network
     - 6.6
     - 4.5
   * - total, leakage included
     - 73.4
     - 59.2

Leakage by threshold voltage (``make grade-leakage``, the kit's Liberty per instance):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Cells
     - Count
     - Leakage at TT (mW)
     - Leakage at SS (mW)
   * - RVT
     - 52,084
     - 0.008
     - 0.103
   * - LVT
     - 19,482
     - 0.018
     - 0.176
   * - SLVT
     - 7,800
     - 0.095
     - 0.572
   * - SRAMs
     - 9
     - 1.160
     - 1.160

Threshold voltages. Synthesis maps RVT and LVT, and SLVT comes only from the repairs behind the clock tree, at 9.8% of
the cells against a plan of 20% and the limit of 32%. SLVT holds 79% of the standard cells' leakage at TT.

Drop. The grade's limits take 1.8 mW for each match bank and 0.6 mW for the schedule SRAM, release 1.4's figures
scaled to 1.2 GHz. With the feed of section `Power`_ the static drop is 1.40% (9.78 mV) on the worse rail, against
the limit of 3%, which leaves the parent 1.60% (11.2 mV) between the supply and the macro's M9 straps.

Reset bound. Each reset input is bounded inside the macro by 833 ps, one ``core_clk`` cycle, from its pin to its
synchronizers. The grade's worst reset path uses 131 ps of it at SS (``core_rst_n``; 81 ps for ``reg_rst_n``, and
66 and 42 ps at FF), so the parent bounds its reset paths to the pins by 702 ps in place of release 1.4's 890 ps
(``make grade-reset-bound`` on the grade's views), with the same disabled checks as in section `Resets`_::

    set_max_delay 702 -ignore_clock_latency -to [get_pins {u_hge/core_rst_n u_hge/reg_rst_n}]

Register port. The answer of the core reaches the ``reg_clk`` side sooner at 833 ps, so at some phases of
``reg_clk`` the acknowledge comes one ``reg_clk`` edge earlier. Version 3's register port bench run with
``core_clk`` at 833 ps (``make grade-port-latency``, five phases) measured the core's answer to ``reg_ack`` at 2 to 3
``reg_clk`` cycles at a phase of 0.5 ns, and 3 at the other phases, as at 1.0 GHz.

Scan. The grade has 40 chains of its own, stitched on its own placement: chains 0 to 38 hold 413 or 414 ``core_clk``
flops (16,141 in all) and chain 39 holds 123 ``reg_clk`` flops, 16,264 in all. The chain table that the final stage
writes gives each register's chain, position and inversion, and the parity rule of section `Scan`_ holds. Measured
on the grade's routed parasitics as for release 1.4 (``make grade-scan-enable-timing``), a ``scan_en`` change reaches
the scan enable pins between 0.012 and 1.215 ns at SS and between 0.005 and 0.544 ns at FF, and one launched at a
``core_clk`` edge would miss hold by 0.332 ns at SS. At the macro's pins a change must therefore come at least 0.35 ns
after a rising edge of either clock and at least 1.25 ns before the next one, which a change at the falling edge of a
10 ns test clock meets.

Version 4
---------

Releases 1.4.1 (1.0 GHz) and 1.5.1 (1.2 GHz) are version 4 of the block, ID_STATUS 0x5A484740 (0x5A484741 with the
core out of reset). Each is laid out afresh from RTL on the outline, pins, pin order and supply straps of releases 1.4
and 1.5, which it replaces as a drop-in: the abstract of each has the size and every pin of release 1.4's (``make
v4-check-views``, ``make v4g-check-views``). Their views are committed under views/release-1.4.1/ and
views/release-1.5.1/. The ports, cycle counts and registers are those of version 3, and three faults are mended.

* A frame ended by the draw limit always finishes. In version 3 a reject and a pass start in the same cycle could
  leave it estimating for good.
* A reset of one domain that asserts close to an edge of the other leaves the register port answering every later
  access, and an access that it hits is performed whole or not at all.
* The schedule keeps its words through either reset, and a schedule write pending at a core reset may or may not take
  effect.

The figures below come from the development sign-off runs recorded in runs/signoff.csv and runs/version-4.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4.1, 1.0 GHz
     - Release 1.5.1, 1.2 GHz
   * - setup slack at SS, mode func
     - +0.040 ns
     - +0.019 ns
   * - hold slack at FF
     - +0.008 ns
     - +0.005 ns
   * - power on the workload at TT
     - 59.4 mW at 1.0 GHz
     - 72.9 mW at 832 ps
   * - static drop, worse rail
     - 1.31% (9.14 mV)
     - 1.38% (9.69 mV)
   * - clock skew at the registers, SS
     - 24.6 ps
     - 25.0 ps
   * - SLVT share of the cells
     - 0.1%
     - 10.7% (plan 20%)
   * - scan flops in 40 chains
     - 16,261
     - 16,264
   * - reset pin to synchronizer, worst at SS
     - 85 ps (``core_rst_n``)
     - 242 ps (``core_rst_n``)

Reset bound. Within the macro's bound of one ``core_clk`` period on each reset input, the parent bounds its reset paths
to the pins by 915 ps for release 1.4.1 and by 591 ps for release 1.5.1 (``make grade-reset-bound`` with each part's
views), with the disabled checks of section `Resets`_.

Scan enable. Measured on each part's routed parasitics (``make v4-scan-enable-timing``, ``make
v4g-scan-enable-timing``), a ``scan_en`` change reaches the scan enable pins by 1.376 ns at SS in release 1.4.1 and by
1.686 ns in release 1.5.1, and one launched at a ``core_clk`` edge would miss hold by up to 0.313 ns. At the macro's
pins a change must come at least 0.35 ns after a rising edge of either clock and at least 1.75 ns before the next one,
which a change at the falling edge of a 10 ns test clock meets.
