// The intake's received bits, as the RTL holds them
module pbr_reset_probe;

  localparam string VIEW = "RTL";
  localparam int BITS = pbr_pkg::PATHS * pbr_pkg::TONE_SLOTS * pbr_pkg::CHANNELS;

  wire [BITS-1:0] received_bits = foreshore_pbr_reset_tb.dut.u_intake.received;

endmodule
