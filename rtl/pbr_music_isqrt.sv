// Integer square root of the column energy, two result bits a cycle
module pbr_music_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [32:0] value,
  output logic        done,
  output logic [16:0] root
);

  logic [3:0]  steps_left;
  logic [35:0] operand;
  logic [19:0] remainder;
  logic [17:0] partial;
  logic [20:0] triple_plus_one;
  logic [23:0] trial;
  logic [23:0] cost_one;
  logic [23:0] cost_two;
  logic [23:0] cost_three;
  logic [1:0]  digit;
  logic [19:0] rest;

  // Digit q costs q*(8*root + q): 8*root + 1, 16*root + 4 and 24*root + 9,
  // the last kept as 8*(3*root + 1) + 1 so that no cost needs an adder. The
  // three compares run side by side and the largest digit that fits wins.
  assign trial = {remainder, operand[35:32]};
  assign cost_one = 24'({partial, 3'b001});
  assign cost_two = 24'({partial, 4'b0100});
  assign cost_three = 24'({triple_plus_one, 3'b001});

  always_comb begin
    if (trial >= cost_three) begin
      digit = 2'd3;
      rest = 20'(trial - cost_three);
    end else if (trial >= cost_two) begin
      digit = 2'd2;
      rest = 20'(trial - cost_two);
    end else if (trial >= cost_one) begin
      digit = 2'd1;
      rest = 20'(trial - cost_one);
    end else begin
      digit = 2'd0;
      rest = trial[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= steps_left == 4'd1;
      if (start) begin
        steps_left <= 4'd9;
      end else if (steps_left != 4'd0) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  // 3*(4*root + q) + 1 = 4*(3*root + 1) + 3*q - 3
  always_ff @(posedge clk) begin
    if (start) begin
      operand <= {3'b000, value};
      remainder <= '0;
      partial <= '0;
      triple_plus_one <= 21'd1;
    end else if (steps_left != 4'd0) begin
      operand <= {operand[31:0], 4'b0000};
      remainder <= rest;
      partial <= {partial[15:0], digit};
      triple_plus_one <= {triple_plus_one[18:0], 2'b00} + 21'(2'd3 * digit) - 21'd3;
    end
  end

  assign root = partial[16:0];

endmodule
