// Complex multiply-accumulate lane of the MUSIC phases.
//
// Each cycle the lane takes a 16-bit operand a and a 19-bit operand b, either
// of them conjugated, and forms a*b over three stages: the four real products
// split into three parts of b, their sums, and the complex combination.
// Operand b is 19 bits wide so that it holds the signed 18-bit z and d as
// well as the unsigned 18-bit reciprocal r. The product can be added
// into one of SLOTS accumulators of 40 bits, wide enough for 72 covariance
// products of 2^31, whose adder is split into two 20-bit halves.
module pbr_lane #(
  parameter int SLOTS = 6,
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lane_enable,

  // operands, captured at the lane input
  input  logic signed [15:0]   a_re,
  input  logic signed [15:0]   a_im,
  input  logic signed [18:0]   b_re,
  input  logic signed [18:0]   b_im,
  input  logic                 conj_a,
  input  logic                 conj_b,
  input  logic [1:0]           acc_mode,
  input  logic [SLOT_BITS-1:0] acc_slot,

  // results
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic signed [35:0]   product_re,
  output logic signed [35:0]   product_im,
  output logic signed [39:0]   acc_re,
  output logic signed [39:0]   acc_im
);

  localparam logic [1:0] ACC_HOLD = 2'd0;
  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_ADD = 2'd2;

  logic gclk;

  // operand stage
  logic signed [15:0]   a_re_q;
  logic signed [15:0]   a_im_q;
  logic signed [18:0]   b_re_q;
  logic signed [18:0]   b_im_q;
  logic                 conj_a_q;
  logic                 conj_b_q;
  logic [1:0]           mode_s0;
  logic [SLOT_BITS-1:0] slot_s0;

  // partial product stage
  logic signed [21:0]   rr_low;
  logic signed [21:0]   rr_middle;
  logic signed [22:0]   rr_high;
  logic signed [21:0]   ii_low;
  logic signed [21:0]   ii_middle;
  logic signed [22:0]   ii_high;
  logic signed [21:0]   ri_low;
  logic signed [21:0]   ri_middle;
  logic signed [22:0]   ri_high;
  logic signed [21:0]   ir_low;
  logic signed [21:0]   ir_middle;
  logic signed [22:0]   ir_high;
  logic                 conj_a_s1;
  logic                 conj_b_s1;
  logic [1:0]           mode_s1;
  logic [SLOT_BITS-1:0] slot_s1;

  // real product stage
  logic signed [34:0]   rr;
  logic signed [34:0]   ii;
  logic signed [34:0]   ri;
  logic signed [34:0]   ir;
  logic                 negate_ii;
  logic                 negate_ri;
  logic                 negate_ir;
  logic [1:0]           mode_s2;
  logic [SLOT_BITS-1:0] slot_s2;

  // complex product stage
  logic [1:0]           mode_s3;
  logic [SLOT_BITS-1:0] slot_s3;

  // accumulators, low half then high half
  logic [SLOTS-1:0][19:0] acc_low_re;
  logic [SLOTS-1:0][19:0] acc_low_im;
  logic [SLOTS-1:0][19:0] acc_high_re;
  logic [SLOTS-1:0][19:0] acc_high_im;
  logic [39:0]          addend_re;
  logic [39:0]          addend_im;
  logic [19:0]          base_low_re;
  logic [19:0]          base_low_im;
  logic [20:0]          sum_low_re;
  logic [20:0]          sum_low_im;
  logic [19:0]          addend_high_re;
  logic [19:0]          addend_high_im;
  logic                 carry_re;
  logic                 carry_im;
  logic [1:0]           mode_s4;
  logic [SLOT_BITS-1:0] slot_s4;
  logic [19:0]          base_high_re;
  logic [19:0]          base_high_im;
  logic [39:0]          read_re;
  logic [39:0]          read_im;

  pbr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // operand registers
  always_ff @(posedge gclk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    conj_a_q <= conj_a;
    conj_b_q <= conj_b;
    slot_s0 <= acc_slot;
  end

  // partial products of the low, middle and high six or seven bits of b
  always_ff @(posedge gclk) begin
    rr_low <= a_re_q * signed'({1'b0, b_re_q[5:0]});
    rr_middle <= a_re_q * signed'({1'b0, b_re_q[11:6]});
    rr_high <= a_re_q * signed'(b_re_q[18:12]);
    ii_low <= a_im_q * signed'({1'b0, b_im_q[5:0]});
    ii_middle <= a_im_q * signed'({1'b0, b_im_q[11:6]});
    ii_high <= a_im_q * signed'(b_im_q[18:12]);
    ri_low <= a_re_q * signed'({1'b0, b_im_q[5:0]});
    ri_middle <= a_re_q * signed'({1'b0, b_im_q[11:6]});
    ri_high <= a_re_q * signed'(b_im_q[18:12]);
    ir_low <= a_im_q * signed'({1'b0, b_re_q[5:0]});
    ir_middle <= a_im_q * signed'({1'b0, b_re_q[11:6]});
    ir_high <= a_im_q * signed'(b_re_q[18:12]);
    conj_a_s1 <= conj_a_q;
    conj_b_s1 <= conj_b_q;
    slot_s1 <= slot_s0;
  end

  // Conjugation only flips signs of the real products. We invert a term
  // here and add its carry in the next stage, rather than negate an operand,
  // which would overflow at -2^15, and the flags meet the end of the adders.
  always_ff @(posedge gclk) begin
    rr <= (35'(rr_high) <<< 12) + (35'(rr_middle) <<< 6) + 35'(rr_low);
    ii <= ((35'(ii_high) <<< 12) + (35'(ii_middle) <<< 6) + 35'(ii_low))
          ^ {35{conj_a_s1 == conj_b_s1}};
    ri <= ((35'(ri_high) <<< 12) + (35'(ri_middle) <<< 6) + 35'(ri_low))
          ^ {35{conj_b_s1}};
    ir <= ((35'(ir_high) <<< 12) + (35'(ir_middle) <<< 6) + 35'(ir_low))
          ^ {35{conj_a_s1}};
    negate_ii <= conj_a_s1 == conj_b_s1;
    negate_ri <= conj_b_s1;
    negate_ir <= conj_a_s1;
    slot_s2 <= slot_s1;
  end

  // complex product
  always_ff @(posedge gclk) begin
    product_re <= 36'(rr) + 36'(ii) + 36'(negate_ii);
    product_im <= 36'(ri) + 36'(ir) + 36'({1'b0, negate_ri} + {1'b0, negate_ir});
    slot_s3 <= slot_s2;
  end

  // mode pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode_s0 <= ACC_HOLD;
      mode_s1 <= ACC_HOLD;
      mode_s2 <= ACC_HOLD;
      mode_s3 <= ACC_HOLD;
      mode_s4 <= ACC_HOLD;
    end else begin
      mode_s0 <= acc_mode;
      mode_s1 <= mode_s0;
      mode_s2 <= mode_s1;
      mode_s3 <= mode_s2;
      mode_s4 <= mode_s3;
    end
  end

  // accumulator selection, by a compare per slot since SLOTS need not be a
  // power of two
  always_comb begin
    base_low_re = '0;
    base_low_im = '0;
    base_high_re = '0;
    base_high_im = '0;
    read_re = '0;
    read_im = '0;
    for (int n = 0; n < SLOTS; n++) begin
      if (mode_s3 == ACC_ADD && slot_s3 == SLOT_BITS'(n)) begin
        base_low_re = acc_low_re[n];
        base_low_im = acc_low_im[n];
      end
      if (mode_s4 == ACC_ADD && slot_s4 == SLOT_BITS'(n)) begin
        base_high_re = acc_high_re[n];
        base_high_im = acc_high_im[n];
      end
      if (read_slot == SLOT_BITS'(n)) begin
        read_re = {acc_high_re[n], acc_low_re[n]};
        read_im = {acc_high_im[n], acc_low_im[n]};
      end
    end
  end

  // low half of the accumulate
  assign addend_re = (mode_s3 == ACC_LOAD || mode_s3 == ACC_ADD) ? 40'(product_re) : 40'd0;
  assign addend_im = (mode_s3 == ACC_LOAD || mode_s3 == ACC_ADD) ? 40'(product_im) : 40'd0;
  assign sum_low_re = {1'b0, base_low_re} + {1'b0, addend_re[19:0]};
  assign sum_low_im = {1'b0, base_low_im} + {1'b0, addend_im[19:0]};

  always_ff @(posedge gclk) begin
    for (int n = 0; n < SLOTS; n++) begin
      if (mode_s3 != ACC_HOLD && slot_s3 == SLOT_BITS'(n)) begin
        acc_low_re[n] <= sum_low_re[19:0];
        acc_low_im[n] <= sum_low_im[19:0];
      end
    end
    carry_re <= sum_low_re[20];
    carry_im <= sum_low_im[20];
    addend_high_re <= addend_re[39:20];
    addend_high_im <= addend_im[39:20];
    slot_s4 <= slot_s3;
  end

  // high half of the accumulate, one cycle later
  always_ff @(posedge gclk) begin
    for (int n = 0; n < SLOTS; n++) begin
      if (mode_s4 != ACC_HOLD && slot_s4 == SLOT_BITS'(n)) begin
        acc_high_re[n] <= base_high_re + addend_high_re + 20'(carry_re);
        acc_high_im[n] <= base_high_im + addend_high_im + 20'(carry_im);
      end
    end
  end

  // readout
  always_ff @(posedge gclk) begin
    acc_re <= read_re;
    acc_im <= read_im;
  end

endmodule
