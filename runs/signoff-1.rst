signoff-1: first whole sign-off run, both modes
===============================================

The first whole run of the sign-off command, in modes func and shift at SS, TT and FF, read the routed layout of
run H (flow of commit a1ed182, RTL of commit 706805a) from build/layout. It gave SIGNOFF FAIL with 24 checks
passed. Setup slack was +0.034 ns at SS, hold slack +0.009 ns at FF, port skew 11 ps, clock skew 31 ps, static
drop 1.16% (8.1 mV), power 59.0 mW on the workload (37.9 mW of it the SRAMs), DRC, LVS, routing, grid, placement,
gate-level simulation, crossings and coverage all passed.

Three checks failed on the same fault, and one because the project had no record yet::

    FAIL  structure    3 of 6 items passed
            fail loop: 38 combinational loops not listed under [[allow]] what = "loop": (_078811_), ...
            fail undriven: 3 undriven nets and pins ...: match_tvalid_port_buffer.A, reg_req_port_buffer.A, result_tready_port_buffer.A
            fail drivers: 41 nets with drivers that can fight ...: match_tready, match_tvalid, reg_ack, reg_rdata[10], ...
    FAIL  equiv        4 of 7 items passed
            fail outputs: 38 of 68 outputs differ from the synthesised netlist: match_tready, reg_ack, result_tlast, ...
    FAIL  rtl          4 of 7 items passed
            fail outputs: 38 of 68 outputs differ from the RTL: match_tready, reg_ack, result_tlast, result_tvalid, ...
    FAIL  record

Diagnosis. The repair stage puts a buffer on each of the 41 data ports that meet logic. It moved the port to a new
net and left the old net, which carries the port's name, on the logic. The written netlist then names the port and
that wire alike, so in the netlist they are one signal: each output is driven by its buffer and by the logic
behind it (a fight and a loop through the buffer), and each input buffer's input is undriven. The timing checks,
which read the database, saw the buffers correctly and passed.

Fix (commit of "Port buffers keep the port's own net"). The port keeps its net, the pins of the logic move to a new
net, and the buffer joins the two. The written netlist then drives ``match_tready`` from
``match_tready_port_buffer`` alone. The layout was rebuilt from the netlist into a second layout folder, with
setup +0.027 ns and hold +0.010 ns by the flow's own report, and the whole run repeated there as signoff-2.

The record check had nothing to compare against, since runs/signoff.csv did not exist; the next whole run is made
with ``--record``.
