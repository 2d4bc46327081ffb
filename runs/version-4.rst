Version 4: releases 1.4.1 and 1.5.1
===================================

Version 4 mends three faults of version 3 in one RTL patch (v4/rtl.patch) and lays out both parts afresh from RTL:
release 1.4.1 at 1.0 GHz (``make v4-layout``, build/v4, signoff/zumaia_hge_v4.toml) and release 1.5.1 at 1.2 GHz
(``make v4g-layout``, build/v4g, signoff/zumaia_hge_v4g.toml). Both keep the outline, pins and pin order of releases
1.4 and 1.5. Version 3's layouts were not patched in metal. Each fix changes the D logic of registers across the core
and the register port, and ECO 2 had used the spares that stand near them, while a fresh layout closes in minutes.

Faults and mends
----------------

Lost queue reservation. ``hge_control`` returned one reservation for a reject and a pass start in the same cycle::

    reserved <= reserved + {1'b0, do_draw} - {1'b0, (rejected & (est_state == E_RUN)) | do_normal};

The count then stayed one above the slots in use, and the end of a run waits for it to reach 0, so a frame ended by
the draw limit never finished. Both terms are now subtracted separately. The other counters and flags of the control
were read for the same pattern: ``outstanding`` adds draws and subtracts attempts separately, the pending count is
built up term by term, the pass pointers and the broadcast's queue count are pointer differences, and the
busy and refit flags never take a set and a clear in one cycle (a new attempt or refit needs the solver free), so
none of them had the fault.

Register port under a reset. In both ``hge_regport_core`` and ``hge_regport`` the other domain's reset copy, which
asserts between edges, reached flops that it does not clear (``outstanding``, the held and request words, the read
data) through the toggle detectors. The take-in and completion events are now formed without the term for those
flops, the term stays on the flops that it clears and on the acknowledge, and ``outstanding`` is set from
``req_valid``.

Schedule SRAM enables. ``hge_sched_mem`` gated ``ce_in`` with the core reset synchronizer's output, which falls at
once. Both enables now come from ``sp_rd_en`` and ``reg_pending``, which are reset synchronously.

Tests
-----

Each test was run on version 3's RTL first and failed there.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Version 3 (build/eco2/src)
     - Version 4, both parts
   * - ``make v4-slot-bench``: slot_long, slot_short at LANES 3 to 6
     - slot_long hangs at LANES 3 and slot_short at LANES 6 (``BENCH FAIL watchdog at cycle 100001, frame 0, 0 result
       words``); the other six runs pass
     - 16 of 16 pass; slot_long's result 3,967 to 3,985 cycles after its last beat, slot_short's 1,784 to 1,790
   * - bench run ``refits``, which ends with both cases at LANES 3
     - slot_long sends no result within 100 us, STAT_DRAWS 20, STATUS ESTIMATING
     - passes (8,361 ``core_clk`` cycles for the two cases)
   * - ``make v4-crossing``
     - 3,608 of 13,856 trials fail: the port stuck with ``outstanding`` 1 and ``req_valid`` 0, accesses the host did
       not request, acknowledged reads of mixed words
     - 5,408 trials, 0 failing
   * - ``make v4-sched-enable``
     - ``ce_in`` changes 40 times and ``we_in`` 16 times between edges
     - 120 resets, 0 changes between edges, every schedule word read back

The model writes the slot cases from the settings of the issue, and its results equal the ones stated there: h =
[2925 4991 -1087 -3672 -7126 246 -2688 -22430] with count beat 0x00072005 for slot_long, and h = [9225 2358 182 -2313
8883 -1119 -262 408] with 0x00022005 for slot_short. The crossing bench reads its flop table from the copy's RTL (25
variables, 207 bits) and takes each flop from before or after the reset. It does not model metastability, a release
inside the window or both resets at once.

Layouts
-------

Both parts ran the release's stage scripts from synthesis, eight threads, about four minutes each. Two layout faults
came up, and each was mended in version 4's settings (flow/settings_v4.tcl, read by both parts).

* The 1.2 GHz part's first layout stopped in the final stage: ``chain 6 has 0 successors after stage 414``. Timing
  repair had put ``CKINVDCx14_ASAP7_75t_L rebuffer6372`` between the chain's last register and ``scan_out[6]``, and the
  chain trace follows BUF, HB and INV cells alone. Repair now goes without CKINVDC cells.
* The 1.0 GHz part's first sign-off failed the electrical check: ``port_buffers: 2 ports meet logic with no buffer or
  pad between: core_rst_n, reg_rst_n``. The port buffer step passes over ports that meet only buffers and registers,
  and the placed repair had split each reset input's six synchronizer loads, leaving two flops and a ``load_slew``
  buffer on the pin. Each reset input now gets a port buffer ahead of that repair (``repair: core_rst_n buffered``).
  The 1.2 GHz part's reset pins already met one buffer each after placement, and its layout came out byte for byte
  the same with the new settings (routed DEF 9ab23757).

.. list-table:: Final stage and sign-off, development builds
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 GHz, first layout
     - 1.0 GHz, a47b046
     - 1.2 GHz, a47b046
   * - setup at the final stage (ps)
     - +23.7
     - +30.4
     - +11.6
   * - hold at the final stage (ps)
     - +7.2
     - +8.6
     - +7.3
   * - sign-off setup, SS func (ns)
     - passed (run stopped)
     - +0.039707
     - +0.019074
   * - sign-off hold, FF (ns)
     - passed (run stopped)
     - +0.007923
     - +0.005068
   * - placed standard cells
     - 75,105
     - 74,725
     - 78,879
   * - power on the workload (mW)
     - not reached
     - 59.41
     - 72.92
   * - verdict
     - electrical failed (port buffers)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

The 1.2 GHz part's worst setup path is release 1.5's, from ``result_tready`` to ``u_core.u_result.out_last``
(+0.019 ns, +0.027 in release 1.5), and its worst hold path runs into a match bank's write data at FF (+0.005 ns). The
1.0 GHz part's worst setup path is a lane's multiply (+0.040 ns). Both --record runs wrote the rows of runs/signoff.csv.
Both parts passed every project check (``make v4-checks``, ``make v4g-checks``): view QA 102 items with the drop-in
comparison, skew 24.6 and 25.0 ps at SS, SLVT 0.1% and 10.7%, scan shift through 16,261 and 16,264 flops, and the
four-state check. CI's run of a clean clone of 1c49dda passed in 1,892 s with the machine loaded by both sign-offs, and one of
4b540e3 in 1,701 s beside the release run (runs/release-1.4.1.rst).
