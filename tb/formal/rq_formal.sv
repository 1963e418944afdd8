// R*Q unit with free inputs, from reset
module rq_formal (
  input logic                                clk,
  input logic                                rst_n,
  input logic [1:0]                          first_path,
  input logic [1:0]                          request,
  input logic                                grant_offer,
  input logic [1:0][31:0]                    work_rdata,
  input logic [pbr_pkg::LANES-1:0][39:0]     lane_acc_re,
  input logic [pbr_pkg::LANES-1:0][39:0]     lane_acc_im
);

  logic started = 1'b0;
  logic issue_want;
  logic issue_grant;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // pbr_music grants a step only while the unit wants one
  assign issue_grant = grant_offer && issue_want;

  pbr_music_rq u_rq (
    .clk            (clk),
    .rst_n          (rst_n),
    .first_path     (first_path),
    .request        (request),
    .done           (),
    .issue_want     (issue_want),
    .issue_grant    (issue_grant),
    .issue_path     (),
    .issue_row      (),
    .issue_step     (),
    .issue_a_select (),
    .issue_b_select (),
    .issue_mode     (),
    .r_column       (),
    .r_conj         (),
    .work_req       (),
    .work_addr      (),
    .work_rdata     (work_rdata),
    .read_active    (),
    .read_slot      (),
    .lane_acc_re    (lane_acc_re),
    .lane_acc_im    (lane_acc_im),
    .q_write        (),
    .q_path         (),
    .q_step         (),
    .q_data         ()
  );

endmodule
