// Port arbitration and read registers around one 512x32 SRAM macro
//
// Both macro ports run on clk. A port is taken in a cycle where its request
// and grant are both high, and POLICY chooses the port that waits when both
// address the same word. The macro launches read data after the falling
// edge, and we register it at the pins on the next rising edge, so rvalid
// follows a taken read by two cycles.
module pbr_sram_512x32 #(
  parameter int POLICY = 0
) (
  input  logic        clk,
  input  logic        scan_en,

  // port 0, read and write
  input  logic        p0_req,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic        p0_grant,
  output logic        p0_rvalid,
  output logic [31:0] p0_rdata,

  // port 1, read
  input  logic        p1_req,
  input  logic [8:0]  p1_addr,
  output logic        p1_grant,
  output logic        p1_rvalid,
  output logic [31:0] p1_rdata
);

  logic        same_word;
  logic        p0_take;
  logic        p1_take;
  logic        meeting;
  logic        p0_launch;
  logic        p1_launch;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  assign same_word = (p0_addr == p1_addr);

  // grants
  if (POLICY == 1) begin : g_policy
    assign p0_grant = !(p1_req && !p0_we && same_word);
    assign p1_grant = 1'b1;
  end else if (POLICY == 2) begin : g_policy
    assign p0_grant = !(p1_req && same_word);
    assign p1_grant = 1'b1;
  end else if (POLICY == 3) begin : g_policy
    assign p0_grant = 1'b1;
    assign p1_grant = !(p0_req && p0_we && same_word);
  end else begin : g_policy
    assign p0_grant = 1'b1;
    assign p1_grant = 1'b1;
  end

  assign p0_take = p0_req && p0_grant && !scan_en;
  assign p1_take = p1_req && p1_grant && !scan_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!p0_take),
    .web0   (!p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (!p1_take),
    .addr1  (p1_addr),
    .dout1  (macro_dout1)
  );

  // read returns
  always_ff @(posedge clk) begin
    p0_launch <= p0_take && !p0_we;
    p1_launch <= p1_take;
    p0_rvalid <= p0_launch;
    p1_rvalid <= p1_launch;
  end

  always_ff @(posedge clk) begin
    if (p0_launch) begin
      p0_rdata <= macro_dout0;
    end
    if (p1_launch) begin
      p1_rdata <= macro_dout1;
    end
  end

  // same-word check
  if (POLICY == 0) begin : g_meeting
    assign meeting = p0_take && p1_take && p0_we && same_word;
  end else begin : g_meeting
    assign meeting = p0_take && p1_take && same_word;
  end

  // We compare with !== so that the unknown requests before the engine
  // reset has drained after power-up do not count as a meeting.
  always_ff @(posedge clk) begin
    assert (meeting !== 1'b1)
      else $error("%m: ports 0 and 1 address word %0d in one cycle", p0_addr);
  end

endmodule
