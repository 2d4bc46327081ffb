Interface
=========

``zumaia_hge`` takes frames of feature matches on an AXI4-Stream slave port, estimates one homography for each frame and
returns its eight coefficients and inlier count on an AXI4-Stream master port. Both streams run on ``core_clk``. A
four-phase register port on ``reg_clk`` carries configuration, the sampling schedule and status. The two clocks are
asynchronous, and each has its own active-low reset.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``LANES``
     - 3
     - 3 to 6
     - Number of scoring lanes. It changes throughput only, never a result.
   * - ``SCAN_CHAINS``
     - 40
     -
     - Width of ``scan_in`` and ``scan_out``. Chains 0 to 38 hold ``core_clk`` flops, chain 39 the ``reg_clk`` flops.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 14 40

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz at most. It may run slower, and may stop low and start again.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 250 MHz at most, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``match_tdata``
     - in
     - 64
     - ``core_clk``
     - Match beat.
   * - ``match_tvalid``
     - in
     - 1
     - ``core_clk``
     - Match beat valid.
   * - ``match_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a frame.
   * - ``match_tready``
     - out
     - 1
     - ``core_clk``
     - Block accepts a match beat.
   * - ``result_tdata``
     - out
     - 32
     - ``core_clk``
     - Result beat.
   * - ``result_tvalid``
     - out
     - 1
     - ``core_clk``
     - Result beat valid.
   * - ``result_tlast``
     - out
     - 1
     - ``core_clk``
     - Ninth beat of a result.
   * - ``result_tready``
     - in
     - 1
     - ``core_clk``
     - Receiver accepts a result beat.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Register access request.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held at 0 in functional operation.
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - Scan chain outputs, constant 0 until the chains are stitched.

Every data input is captured by a flop at the boundary, and every output is driven by a flop. ``match_tready``,
``result_tvalid`` and ``reg_ack`` pass through one AND gate that forces them low while their own reset is asserted. No
combinational path runs from an input to an output, so ``match_tready`` never depends on ``match_tvalid`` in the same
cycle. ``result_tready`` is the one exception to boundary capture, because it loads the result output flops at the same
edge.

Match stream
------------

A beat moves at a rising edge of ``core_clk`` at which ``match_tvalid`` and ``match_tready`` are both high. Each beat holds
one match, and the beats of a frame are numbered from 0 in the order received.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - 15:0
     - X
     - First image, x. Signed 16-bit code, value = code x 2\ :sup:`-15`.
   * - 31:16
     - Y
     - First image, y, same format.
   * - 47:32
     - U
     - Second image, x, same format.
   * - 63:48
     - V
     - Second image, y, same format.

The matcher sends matches best first, because the sampler draws from the first n matches of a frame.

A frame ends at the beat that carries ``match_tlast`` or at its 2,048th beat, whichever comes first. N is the number of
beats in the frame (1 to 2,048). Estimation starts when the frame ends.

``match_tready`` is low in these cases:

* while a frame is being estimated, except while the tail of an overrun is discarded,
* between frames while CTRL.ENABLE is 0,
* from the moment ``core_rst_n`` is asserted until the core is out of reset.

At every other time, outside the pattern after a tlast beat, it is high, so a frame loads at one beat a cycle.

CTRL.ENABLE is sampled between frames. Clearing it during a frame stops no beat of that frame.

``match_tready`` is a flop output, so it falls one cycle after the beat that ends a frame. A beat accepted in that
cycle is held in the skid register and becomes beat 0 of the next frame, which is loaded once the estimation has
ended. While ENABLE is 0 it waits there, and its frame is loaded once ENABLE is 1. A source that must not run ahead of
the result holds ``match_tvalid`` low after the last beat of a frame.

After the edge at which a beat with ``match_tlast`` moves, whether it ends a frame or the discarded tail of an
overrun, one more beat can move at the next ``core_clk`` edge, and none at the second, third or fourth. While
CTRL.ENABLE is 1 and no earlier result waits on the result stream, ``match_tready`` rises again at the fourth edge
after the tlast beat or at the edge at which ``result_tvalid`` rises with the first beat of the frame's result,
whichever is later, and the next beat can move from the edge after that. When the tail of an overrun ends after the
overrun frame's result has appeared on the result stream, whether it has been sent or still waits for
``result_tready``, ``match_tready`` therefore rises at exactly the fourth edge after the tlast beat, and the first
beat of the next frame can move at the fifth.

A skid beat that carries ``match_tlast`` itself is a frame of one beat, and the pattern above does not hold after it.
That frame is taken in when the estimation before it ends, with ``match_tready`` high for that one cycle, as for the
first beat of any frame, and low from the next edge. A beat can then move as early as the fourth edge after the
one-beat frame's tlast, and it becomes the skid beat of the next frame.

A frame that ends while an earlier result is on the result stream is estimated at once. Its result passes to the
result unit as soon as the earlier result's ninth beat is presented, whether or not that beat has moved, and
``match_tready`` rises at the second edge after that. From the end of that estimation until then ``match_tready``
stays low, except while the tail of an overrun is discarded. While a ninth beat is held, one result can wait in the
result unit and one more in the estimator.

Result stream
-------------

Each frame gives exactly one result of nine beats. A beat moves at a rising edge of ``core_clk`` at which ``result_tvalid``
and ``result_tready`` are both high, and the next beat is presented from that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Beat
     - Content
     - Format
   * - 0
     - h11
     - FP32
   * - 1
     - h12
     - FP32
   * - 2
     - h13
     - FP32
   * - 3
     - h21
     - FP32
   * - 4
     - h22
     - FP32
   * - 5
     - h23
     - FP32
   * - 6
     - h31
     - FP32
   * - 7
     - h32
     - FP32
   * - 8
     - count beat
     - Fields below. ``result_tlast`` is high on this beat only.

h33 is 1 and is not sent. Each coefficient is a signed 16-bit code q with value q x 2\ :sup:`-13` (range -4 to just
below 4), converted exactly to FP32, and a zero code is sent as +0 (0x00000000). A frame of fewer than four matches gives
the identity (h11 = h22 = 1.0, all others +0) with count 0, without estimation. Its ``result_tvalid`` rises at the
fourth ``core_clk`` edge after its last beat moves, unless an earlier result still waits.

The count beat tells how the estimate ended, so that a reader can pair the stop with its result even after the
statistics registers have cleared for the next frame.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Value
   * - [11:0]
     - inlier count
     - Unsigned, the count of the result's coefficients.
   * - [13:12]
     - stop reason
     - 0: fewer than four matches, no estimation. 1: the stopping rule. 2: the draw limit (MAX_DRAWS draws made). 3 is
       never sent.
   * - [14]
     - refined
     - 1 when the result's coefficients were last written into the best model by a refit solve (its refit hypothesis
       beat the best count, specification section Refit iterations). 0 when they were last written from a
       minimal-sample hypothesis, for a frame whose best count stays 0 (the identity is sent), and for a frame of
       fewer than four matches.
   * - [15]
     - reserved
     - 0.
   * - [31:16]
     - hypotheses
     - Unsigned, the hypotheses compared outside refits in that frame, as STAT_HYPOTHESES counts them (the k of the
       stopping rule). 0 for a frame of fewer than four matches.

The refined flag follows the best model exactly, with the same priority: the frame's start clears it, a refit that
becomes the best sets it, and a minimal hypothesis that becomes the best clears it, so a minimal new best after a
refit best gives 0. When the hypothesis of the last draw that MAX_DRAWS allows meets the stopping rule, the reason is 1. MAX_DRAWS = 0 on a
frame of four or more matches gives reason 2 with no hypotheses. The hypothesis count never exceeds MAX_DRAWS (see the
specification, section Frames and results), so 16 bits hold it whole. The fields, the refined flag among them, are taken with the
result when the estimator hands it to the result unit, so a result that waits for ``result_tready`` while the next frame is estimated
keeps its own, and a frame of fewer than four matches sends zeros whatever the statistics hold. The coefficients and
every field of the count beat are bit-exact against the reference model.

This is version 4 of the block (release 1.4.1 at 1.0 GHz and release 1.5.1 at 1.2 GHz). Version 3 (releases 1.4 and 1.5)
read ID_STATUS 0x5A484730, and in rare cases hung at the draw limit or lost the register port to a reset asserted close
to a clock edge (integration notes, section Version 4). Version 2 (releases 1.2 and 1.3) also sent bit 14 as 0 and
read 0x5A484720. Version 1 (release 1.1) also sent the inlier count zero-extended to 32 bits in beat 8, and read
0x5A484710. The interface is otherwise the same in all four versions.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid. These must stay stable until
   ``reg_ack`` is high.
2. The block raises ``reg_ack``. After a read, ``reg_rdata`` is valid while ``reg_ack`` stays high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host must not raise ``reg_req`` again until it has seen ``reg_ack`` low.

Every address is acknowledged, including unmapped ones. ID_STATUS is answered in the ``reg_clk`` domain alone, and
``reg_ack`` rises at the ``reg_clk`` edge after the one that first samples ``reg_req`` high. Every other address is
answered by the core. The request crosses to ``core_clk`` as a toggle with the address and write data held stable, and
the completion returns the same way with the read data. When the core answers within two ``core_clk`` cycles of
receiving the access, ``reg_ack`` rises at the clocks' own periods at the fifth ``reg_clk`` edge after the edge that
first samples ``reg_req`` high. Section First cycles after a reset gives the edges for any ratio of the clocks. A slower
answer from the core adds its own delay, so the host should wait for ``reg_ack`` without a time limit. ``reg_ack`` falls
at the second ``reg_clk`` edge after ``reg_req`` falls.

Register map
------------

Addresses are word addresses on ``reg_addr[9:0]``. Bits that a field does not cover read as 0 and ignore writes.
Registers marked RAZ/WI read as zero and ignore writes. Writes to read-only registers are ignored and acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID_STATUS
     - RO
     - 0x5A484740
     - [31:8] identifier 0x5A4847, [7:4] version 4, [3:1] 0, [0] CORE_READY
   * - 0x001
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE. Frames are accepted only while it is 1.
   * - 0x002
     - STATUS
     - RO, W1C [3]
     - 0x00000000
     - [0] LOADING, [1] ESTIMATING, [2] RESULT_PENDING, [3] OVERRUN (sticky, writing 1 clears it)
   * - 0x003
     - INLIER_THR
     - RW
     - 0x00000080
     - [15:0] inlier threshold on the scaled error
   * - 0x004
     - PIVOT_MIN
     - RW
     - 0x358637BD
     - [31:0] FP32 pivot limit (1e-6), positive
   * - 0x005
     - AREA_MIN
     - RW
     - 0x00010000
     - [31:0] unsigned limit of the collinearity pre-test
   * - 0x006
     - MAX_DRAWS
     - RW
     - 0x00000400
     - [15:0] draws per frame, rejected ones included
   * - 0x007
     - STOP_LOG
     - RW
     - 0x0000049B
     - [15:0] ln(1/eta) in unsigned Q8.8
   * - 0x008
     - SEED
     - RW
     - 0x2545F491
     - [31:0] sampler seed. 0 acts as 1.
   * - 0x009
     - SCHED_LEN
     - RW
     - 0x00000000
     - [8:0] schedule words in use. Values above 256 act as 256.
   * - 0x010
     - STAT_FRAMES
     - RO
     - 0x00000000
     - results sent since the core reset
   * - 0x011
     - STAT_DRAWS
     - RO
     - 0x00000000
     - draws made, including draws abandoned at a stop
   * - 0x012
     - STAT_REJECTS
     - RO
     - 0x00000000
     - minimal attempts rejected, by the pre-test or later
   * - 0x013
     - STAT_PRETEST_REJECTS
     - RO
     - 0x00000000
     - attempts rejected by the pre-test
   * - 0x014
     - STAT_HYPOTHESES
     - RO
     - 0x00000000
     - hypotheses scored outside refits
   * - 0x015
     - STAT_REFITS
     - RO
     - 0x00000000
     - refit solves
   * - 0x016
     - STAT_SCORE_CYCLES
     - RO
     - 0x00000000
     - scoring cycles
   * - 0x017
     - STAT_SCORE_TESTS
     - RO
     - 0x00000000
     - match tests completed in scoring passes
   * - 0x018
     - STAT_REFIT_CYCLES
     - RO
     - 0x00000000
     - refit cycles
   * - 0x019
     - STAT_SOLVE_CYCLES
     - RO
     - 0x00000000
     - solver cycles spent on minimal attempts
   * - 0x01A
     - STAT_ACCEPT_CYCLES
     - RO
     - 0x00000000
     - solver cycles spent on accepted minimal attempts
   * - 0x100 to 0x1FF
     - SCHEDULE[0..255]
     - RW
     - unknown
     - [31:12] T, [11:0] n
   * - all others
     -
     - RAZ/WI
     -
     -

CORE_READY is 1 while the core is out of reset as seen in the ``reg_clk`` domain. It reads 0 from the assertion of
``core_rst_n`` until two ``reg_clk`` edges after its release. An ID_STATUS read returns CORE_READY as it stands just
before the edge that raises ``reg_ack``.

STATUS.LOADING is 1 while a frame is partly written to the banks, ESTIMATING from the estimation start until its
result passes to the result unit, and RESULT_PENDING from the end of an estimation until the ninth beat of the last
result has moved.

The schedule lives in an SRAM, which no reset initializes. The schedule keeps its words through either reset. A
schedule write pending when ``core_rst_n`` asserts may or may not take effect. Word p grows the sample pool: once the frame's draw count
reaches T\ :sub:`p`, the sampler moves on to word p + 1, and while word p is in use samples are drawn from the first
n\ :sub:`p` matches, taken as at least 4 and at most N. Past the last word in use the pool is all N matches. The
Specification, section Sampler, gives the exact rule.

The configuration registers (0x003 to 0x009) are copied when estimation starts, so a frame is estimated with the values
that held at its start. Estimation starts at the second ``core_clk`` edge after the edge at which the frame's last
beat, or its 2,048th, moves. The configuration is copied and the statistics clear at that edge. STAT_FRAMES counts from the core reset. The other statistics (0x011 to 0x01A) are per frame. They
clear when a frame ends and its estimation starts, a frame of fewer than four matches included, and hold their
values after it ends, so they can be read while the next frame loads.

Statistics
----------

The lane rate of a frame is STAT_SCORE_TESTS / (``LANES`` x STAT_SCORE_CYCLES).

A scoring pass tests every match of the frame against one hypothesis. STAT_SCORE_TESTS grows by N for each scoring pass
that completes outside refits. A pass abandoned by a freeze or a stop adds nothing, and refit passes count in neither
register.

Scoring cycles are the ``core_clk`` cycles from the first cycle of the frame's first scoring pass to the cycle in which
the count of the last hypothesis is known, less the refit cycles. Both the first cycle and the cycle in which the
count is known are counted, so k passes back to back give k P + 14 cycles (P from the specification, section Lane
rate), or k P + 15 when the pass's last match is issued in the second cycle of its group. Refit cycles run from the cycle after a count
comparison finds a new best until the cycle in which the frozen or next hypothesis restarts at match 0, or until
estimation ends if no hypothesis is left.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - SCHEDULE written while the sampler reads it
     - The write is performed. Whether the frame in progress reads the old or the new word is free.
   * - Configuration register written during estimation
     - The register takes the value, and a read returns it. The frame in progress keeps the copy taken at its start,
       so the value acts from the next frame.
   * - CTRL.ENABLE cleared during a frame
     - The frame is loaded and estimated to the end. No further frame is accepted until ENABLE is 1.
   * - Statistics read during estimation
     - The read returns the running value at the time the core performs the access.
   * - Result held by back-pressure while the next frame arrives
     - The next frame is loaded and estimated. Its result passes to the result unit once the previous result's ninth
       beat is presented and follows it without reordering. While a ninth beat is held, one result can wait in the
       result unit and one more in the estimator. No beat is dropped or repeated.
   * - A frame of more than 2,048 beats, or with ``match_tlast`` missing
     - The frame ends at its 2,048th beat, N = 2,048, and estimation starts. The following beats are accepted and
       discarded up to and including the next beat with ``match_tlast``. OVERRUN is set at the edge at which the
       overrun frame's estimation starts. ``match_tready`` stays high for the whole discard, although estimation runs,
       also while the overrun frame's result waits behind an earlier one. The next frame starts with the beat after
       that one.
   * - STATUS.OVERRUN set by a frame in the cycle in which a write of 1 clears it
     - The flag stays set, so the new overrun is not lost.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock through a two-flop synchronizer. Each
is also brought into the other clock domain, asserting there at once and releasing after two edges of that domain's
clock. Every flop other than those of the synchronizers is reset synchronously, so the reset must be held while the
clocks run.

Each reset must stay low for at least 20 ns with both clocks running, and over at least five rising edges of each
clock. At the clocks' own periods the 20 ns give 20 ``core_clk`` and 5 ``reg_clk`` edges. Once that is met, ``core_clk``
may stop and start again before or after the release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - All core state returns to its reset value: the registers of the map (except the schedule SRAM, which keeps its
       words, and a schedule write pending at the assertion may or may not take effect), the frame being loaded, the estimation and any result not yet sent. ``match_tready`` and
       ``result_tvalid`` are low from the assertion. A result beat is never presented again after the reset. ID_STATUS
       is still answered, with CORE_READY 0. A register access to any other address that is pending when the reset
       asserts is not acknowledged. If ``reg_req`` is still high after the reset ends, the access is performed anew.
       An access acknowledged before the reset keeps ``reg_ack`` high until ``reg_req`` falls.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is low from the assertion, and a pending access is not acknowledged. The core keeps its
       configuration, its frame, its estimation and its result. An access that had already reached the core is
       completed there, so a write can take effect without an acknowledge. If ``reg_req`` is still high after the reset
       ends, the access is performed anew.
   * - both
     - Both of the above.

No core register access is acknowledged while the core is in reset. The crossing is cleared on both sides while either
reset is asserted, so a reset of one domain alone causes no access that the host did not request and no acknowledge
that the core did not give. A write may reach the core twice, once before the reset and once when it is performed anew,
and in both cases it writes the same value to the same address.

An access may be requested in the first ``reg_clk`` cycle after either reset is released. An access to ID_STATUS is
answered without waiting for the core, and any other access waits in the block until both resets have ended in both
domains. The next section gives the exact edges.

First cycles after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of this section hold for any periods of the two clocks within their limits, and with ``core_clk`` stopped
across a release. Edges are rising edges, and an edge counted after an event is the first one later than the event.

The port samples ``reg_req`` at every ``reg_clk`` edge from the third edge after ``reg_rst_n`` rises. A core access
starts at the ``reg_clk`` edge after the one that first samples ``reg_req`` high, and not before the third ``reg_clk``
edge after ``core_rst_n`` rises, since CORE_READY rises in the ``reg_clk`` domain at the second.
The core takes the access in at the first ``core_clk`` edge after the start edge, but not before the third ``core_clk``
edge after ``core_rst_n`` rises, nor before the third ``core_clk`` edge after ``reg_rst_n`` rises. The core leaves reset
at the second ``core_clk`` edge after ``core_rst_n`` rises, the copy of ``reg_rst_n`` in the ``core_clk`` domain is
released at the second edge after ``reg_rst_n`` rises, and the core side of the crossing samples the request from the
next edge on.

The core performs the access at the third ``core_clk`` edge after the edge that takes it in. A read returns the value
held just before that edge, and a write takes effect at it. For every address but the schedule, the core answers at
the next ``core_clk`` edge, and ``reg_ack`` rises at the third ``reg_clk`` edge after that answer. A write that sets
CTRL.ENABLE while the ingest is idle raises ``match_tready`` at the second ``core_clk`` edge after the one that performs
it, so the first beat can be taken at the third. A write that clears it lowers ``match_tready`` at the second edge after
the one that performs it. A beat that moves at the first edge after the perform edge starts a frame that is loaded to
its end, and one that moves at the second waits as a skid beat until ENABLE is 1.

At the clocks' own periods the core takes an access in at the first ``core_clk`` edge after the start edge. It performs
the access at the fourth ``core_clk`` edge after the start edge, and ``reg_ack`` rises at the fourth ``reg_clk`` edge
after the start edge. When ``core_clk`` is slower than ``reg_clk``, or stopped while ``core_rst_n`` is released, an
access can start before the third ``core_clk`` edge after the release and wait for it. The core then takes the access in
at the third ``core_clk`` edge after ``core_rst_n`` rises and performs it at the sixth, and ``reg_ack`` rises at the
third ``reg_clk`` edge after the seventh. An ENABLE write that waited raises ``match_tready`` at the eighth ``core_clk``
edge after the release, and the first beat is taken at the ninth. When ``reg_rst_n`` is released within the same
``core_clk`` cycle as ``core_rst_n``, or later, its copy sets the edges in the same way.

The counts hold when the release and the edges of the two clocks are apart by more than 120 ps, which covers the
setup, hold and recovery times of the kit's flops at the slow corner. A release or a crossing that falls within that
window can take one edge more.

The table gives the ``reg_clk`` edges at the clocks' own periods, counted from the release, the first edge after it
being edge 1, for an access whose ``reg_req`` is raised before edge 1.

.. list-table::
   :header-rows: 1
   :widths: 18 20 24 38

   * - Reset released
     - ``reg_ack`` for ID_STATUS
     - ``reg_ack`` for a core register
     - ``match_tready``
   * - ``core_rst_n`` alone
     - edge 2, CORE_READY 0
     - edge 7, the transfer starting at edge 3
     - low until CTRL.ENABLE is written. An ENABLE write raised before edge 1 lets the first beat in at the seventh
       ``core_clk`` edge after edge 3.
   * - ``reg_rst_n`` alone
     - edge 4, CORE_READY 1
     - edge 8, ``reg_req`` first sampled at edge 3
     - unchanged. The match and result streams go on through the reset.
   * - both
     - edge 4, CORE_READY 1
     - edge 8
     - as for ``core_rst_n`` alone, with the ENABLE write starting at edge 4.

At the clocks' own periods no port shows the edge at which the core leaves reset, because ``match_tready`` stays low
until CTRL.ENABLE is written and no access reaches the core before the third ``reg_clk`` edge. Counted in ``core_clk``
cycles, the first beat after a core reset, with the ENABLE write raised at once, is taken 15 to 19 edges after the
release, and the first core register access is acknowledged 24 to 28 ns after it. The spread is the phase of
``reg_clk``, which is asynchronous to ``core_clk``. With ``core_clk`` slower than ``reg_clk`` or stopped across the
release, the access waits for the core, and both ``reg_ack`` and ``match_tready`` follow the core's own release.

Speed grade 1.2 GHz
-------------------

Release 1.5.1 is the block's 1.2 GHz part. It has the ports, pin positions, outline and function of release 1.4.1
(version 4, ID_STATUS 0x5A484741 once the core is out of reset), and it drops into the same place in the parent's floorplan. ``core_clk`` runs at
833 ps. ``reg_clk`` and the test clocks are unchanged. The port budgets stay in nanoseconds (350 ps on the match
stream, 550 ps on the result stream, 1.6 ns each way on the register port), and the scan ports have a quarter of the
period (208 ps of ``core_clk``).

Every cycle count of this document holds in ``core_clk`` cycles, the stop decision to the first result beat, the
ENABLE write to the first match beat, the edge at which the core leaves reset and the ``match_tready`` pattern after a
``tlast`` beat included. STAT_FRAMES returns the value of the 1.0 GHz part in every cycle. The counts in nanoseconds of
section `First cycles after a reset`_ are those of the 1.0 GHz part. The reset lengths are unchanged, and at 833 ps the
20 ns span 24 ``core_clk`` edges.

The register port's handshake is unchanged, but the core's answer reaches the ``reg_clk`` side earlier, so at some
phases of ``reg_clk`` ``reg_ack`` rises one ``reg_clk`` edge earlier than at 1.0 GHz. The host waits for ``reg_ack``
as before. The 1.2 GHz part has timing models of its own (LEF, Liberty at SS and FF, and the SDC of each mode in
views/release-1.5.1), whose arcs differ from release 1.4.1's.
