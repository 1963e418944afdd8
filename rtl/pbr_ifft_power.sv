// Power of two IFFT outputs, min(65535, (i*i + q*q) >> 10), three register stages
module pbr_ifft_power (
  input  logic        clk,
  input  logic [31:0] bank0_value,
  input  logic [31:0] bank1_value,
  output logic [15:0] bank0_power,
  output logic [15:0] bank1_power
);

  // A 16 by 9 bit product always fits 24 bits here, so both factors are widened to 24 bits first.
  function automatic logic signed [23:0] times_byte(input logic signed [15:0] value, input logic signed [8:0] factor);
    times_byte = 24'(value) * 24'(factor);
  endfunction

  function automatic logic signed [23:0] square_high(input logic signed [15:0] value);
    square_high = times_byte(value, 9'($signed(value[15:8])));
  endfunction

  // The low two bits of value * value[7:0] are the low byte's square modulo 4, which is 0 or 1. Two such
  // bits carry nothing past bit 1 of the energy, so we drop them.
  function automatic logic signed [21:0] square_low(input logic signed [15:0] value);
    square_low = 22'(times_byte(value, {1'b0, value[7:0]}) >>> 2);
  endfunction

  // The sum of two squares lies in 0 to 2^31, so 32-bit arithmetic that wraps still gives it exactly.
  function automatic logic [31:0] energy(input logic signed [23:0] i_high, input logic signed [21:0] i_low,
                                         input logic signed [23:0] q_high, input logic signed [21:0] q_low);
    energy = (32'(i_high) << 8) + (32'(i_low) << 2) + (32'(q_high) << 8) + (32'(q_low) << 2);
  endfunction

  function automatic logic [15:0] saturate(input logic [21:0] value);
    saturate = (|value[21:16]) ? 16'hFFFF : value[15:0];
  endfunction

  // square halves
  logic signed [23:0] bank0_i_high;
  logic signed [21:0] bank0_i_low;
  logic signed [23:0] bank0_q_high;
  logic signed [21:0] bank0_q_low;
  logic signed [23:0] bank1_i_high;
  logic signed [21:0] bank1_i_low;
  logic signed [23:0] bank1_q_high;
  logic signed [21:0] bank1_q_low;

  always_ff @(posedge clk) begin
    bank0_i_high <= square_high(bank0_value[15:0]);
    bank0_i_low <= square_low(bank0_value[15:0]);
    bank0_q_high <= square_high(bank0_value[31:16]);
    bank0_q_low <= square_low(bank0_value[31:16]);
    bank1_i_high <= square_high(bank1_value[15:0]);
    bank1_i_low <= square_low(bank1_value[15:0]);
    bank1_q_high <= square_high(bank1_value[31:16]);
    bank1_q_low <= square_low(bank1_value[31:16]);
  end

  // energy, shifted by 10
  logic [31:0] bank0_energy;
  logic [31:0] bank1_energy;
  logic [21:0] bank0_scaled;
  logic [21:0] bank1_scaled;

  assign bank0_energy = energy(bank0_i_high, bank0_i_low, bank0_q_high, bank0_q_low);
  assign bank1_energy = energy(bank1_i_high, bank1_i_low, bank1_q_high, bank1_q_low);

  always_ff @(posedge clk) begin
    bank0_scaled <= 22'(bank0_energy >> 10);
    bank1_scaled <= 22'(bank1_energy >> 10);
  end

  // saturation
  always_ff @(posedge clk) begin
    bank0_power <= saturate(bank0_scaled);
    bank1_power <= saturate(bank1_scaled);
  end

endmodule
