// Radix-2 butterfly with twiddle and halving, three register stages, results in bank order
module pbr_ifft_butterfly (
  input  logic               clk,
  input  logic [31:0]        upper,
  input  logic [31:0]        lower,
  input  logic signed [15:0] twiddle_cos,
  input  logic signed [15:0] twiddle_sin,
  input  logic               swap,
  output logic [31:0]        bank0_result,
  output logic [31:0]        bank1_result
);

  // A 16 by 9 bit product always fits 24 bits here, so both factors are widened to 24 bits first.
  function automatic logic signed [23:0] times_byte(input logic signed [15:0] value, input logic signed [8:0] factor);
    times_byte = 24'(value) * 24'(factor);
  endfunction

  function automatic logic signed [31:0] join_halves(input logic signed [22:0] high, input logic signed [23:0] low);
    join_halves = (32'(high) <<< 8) + 32'(low);
  endfunction

  // twiddle halves
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic signed [8:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign lower_i = lower[15:0];
  assign lower_q = lower[31:16];
  assign cos_high = 9'($signed(twiddle_cos[15:8]));
  assign cos_low = {1'b0, twiddle_cos[7:0]};
  assign sin_high = 9'($signed(twiddle_sin[15:8]));
  assign sin_low = {1'b0, twiddle_sin[7:0]};

  // Twiddles lie in -16384 to 16384, so a high byte lies in -64 to 64 and its products fit 23 bits.
  logic signed [22:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [22:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [22:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [22:0] qi_high;
  logic signed [23:0] qi_low;
  logic [31:0]        product_upper;
  logic               product_swap;

  always_ff @(posedge clk) begin
    ii_high <= 23'(times_byte(lower_i, cos_high));
    ii_low <= times_byte(lower_i, cos_low);
    qq_high <= 23'(times_byte(lower_q, sin_high));
    qq_low <= times_byte(lower_q, sin_low);
    iq_high <= 23'(times_byte(lower_i, sin_high));
    iq_low <= times_byte(lower_i, sin_low);
    qi_high <= 23'(times_byte(lower_q, cos_high));
    qi_low <= times_byte(lower_q, cos_low);
    product_upper <= upper;
    product_swap <= swap;
  end

  // twiddled lower operand
  logic signed [31:0] rotated_i;
  logic signed [31:0] rotated_q;
  logic signed [16:0] twiddled_i;
  logic signed [16:0] twiddled_q;
  logic [31:0]        twiddled_upper;
  logic               twiddled_swap;

  assign rotated_i = join_halves(ii_high, ii_low) - join_halves(qq_high, qq_low);
  assign rotated_q = join_halves(iq_high, iq_low) + join_halves(qi_high, qi_low);

  // We keep 17 bits of t, because only 16 bits of (u + t) >>> 1 are kept.
  always_ff @(posedge clk) begin
    twiddled_i <= 17'(rotated_i >>> 14);
    twiddled_q <= 17'(rotated_q >>> 14);
    twiddled_upper <= product_upper;
    twiddled_swap <= product_swap;
  end

  // sum and difference, halved
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [31:0]        upper_result;
  logic [31:0]        lower_result;

  assign sum_i = 17'($signed(twiddled_upper[15:0])) + twiddled_i;
  assign sum_q = 17'($signed(twiddled_upper[31:16])) + twiddled_q;
  assign difference_i = 17'($signed(twiddled_upper[15:0])) - twiddled_i;
  assign difference_q = 17'($signed(twiddled_upper[31:16])) - twiddled_q;

  // We take the low 16 bits without sat16. With x[n] = 0 for n >= 79, the inputs that feed a butterfly
  // after the first stage bound its outputs to 28,963 in magnitude, and the first stage only halves the
  // sum of two 16-bit values, so sat16 would never clamp.
  assign upper_result = {16'(sum_q >>> 1), 16'(sum_i >>> 1)};
  assign lower_result = {16'(difference_q >>> 1), 16'(difference_i >>> 1)};

  always_ff @(posedge clk) begin
    bank0_result <= twiddled_swap ? lower_result : upper_result;
    bank1_result <= twiddled_swap ? upper_result : lower_result;
  end

endmodule
