// The R*Q unit's row guard binds only at the first step of a path, so the
// bit 1 of rows_needed never changes issue_want.
module rq_guard_check (
  input logic            rst_n,
  input logic            running,
  input logic [4:0]      hold_off,
  input logic [2:0]      row,
  input logic [1:0][3:0] rows_ready,
  input logic [2:0]      rows_needed,
  input logic            issue_want
);

  logic [2:0] rows_needed_bit1_clear;

  assign rows_needed_bit1_clear = {rows_needed[2], 1'b0, rows_needed[0]};

  always_comb begin
    if (rst_n) begin
`ifdef RQ_GUARD_REMOVED
      assert (issue_want == (running && hold_off == 5'd0));
`else
      assert (issue_want == (running && hold_off == 5'd0 && rows_ready[row[0]] > {1'b0, rows_needed_bit1_clear}));
`endif
    end
  end

endmodule

bind pbr_music_rq rq_guard_check u_guard_check (.*);
