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
  logic [19:0] partial_triple;
  logic [23:0] trial;
  logic [23:0] test_one;
  logic [23:0] test_two;
  logic [23:0] test_three;
  logic [1:0]  digit;
  logic [23:0] take;

  // Candidate digit q costs q*(8*root + q), so we keep 3*root beside root
  // to form the cost of q = 3 without a multiply.
  assign trial = {remainder, operand[35:32]};
  assign test_one = 24'({partial, 3'b001});
  assign test_two = 24'({partial, 4'b0100});
  assign test_three = {1'b0, partial_triple, 3'b000} + 24'd9;

  always_comb begin
    if (trial >= test_three) begin
      digit = 2'd3;
      take = test_three;
    end else if (trial >= test_two) begin
      digit = 2'd2;
      take = test_two;
    end else if (trial >= test_one) begin
      digit = 2'd1;
      take = test_one;
    end else begin
      digit = 2'd0;
      take = 24'd0;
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

  always_ff @(posedge clk) begin
    if (start) begin
      operand <= {3'b000, value};
      remainder <= '0;
      partial <= '0;
      partial_triple <= '0;
    end else if (steps_left != 4'd0) begin
      operand <= {operand[31:0], 4'b0000};
      remainder <= 20'(trial - take);
      partial <= {partial[15:0], digit};
      partial_triple <= {partial_triple[17:0], 2'b00} + 20'(2'd3 * digit);
    end
  end

  assign root = partial[16:0];

endmodule
