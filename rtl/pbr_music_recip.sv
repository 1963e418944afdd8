// Reciprocal r = 2^30 // s of the column norm, two quotient bits a cycle
module pbr_music_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] divisor,
  output logic        done,
  output logic [17:0] quotient
);

  logic [3:0]  steps_left;
  logic [16:0] single;
  logic [17:0] double;
  logic [18:0] triple;
  logic [16:0] remainder;
  logic [19:0] trial;
  logic [1:0]  digit;
  logic [16:0] rest;
  logic        divisor_zero;

  // The norm of a normalized column is at least 2^13, so the quotient has
  // 18 bits and the division starts from 2^30 >> 18 = 2^12. The three trial
  // differences run side by side.
  assign trial = {1'b0, remainder, 2'b00};
  always_comb begin
    if (trial >= 20'(triple)) begin
      digit = 2'd3;
      rest = 17'(trial - 20'(triple));
    end else if (trial >= 20'(double)) begin
      digit = 2'd2;
      rest = 17'(trial - 20'(double));
    end else if (trial >= 20'(single)) begin
      digit = 2'd1;
      rest = 17'(trial - 20'(single));
    end else begin
      digit = 2'd0;
      rest = trial[16:0];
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
      single <= divisor;
      double <= {divisor, 1'b0};
      triple <= 19'(divisor) + {1'b0, divisor, 1'b0};
      remainder <= 17'd4096;
      quotient <= '0;
      divisor_zero <= divisor == 17'd0;
    end else if (steps_left != 4'd0) begin
      remainder <= rest;
      if (divisor_zero) begin
        quotient <= '0;
      end else begin
        quotient <= {quotient[15:0], digit};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      assert (divisor == 17'd0 || divisor > 17'd4096)
        else $error("%m: column norm %0d below 2^12", divisor);
    end
  end

endmodule
