module slot_lanes3;

  tb_core #(.LANES(3)) bench ();

endmodule

module slot_lanes4;

  tb_core #(.LANES(4)) bench ();

endmodule

module slot_lanes5;

  tb_core #(.LANES(5)) bench ();

endmodule

module slot_lanes6;

  tb_core #(.LANES(6)) bench ();

endmodule
