// Subspace columns of the four paths, as Q, normalized Z or new columns
module pbr_music_qstore #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int RQ_STEPS = (32 + LANES - 1) / LANES,
  parameter int GROUPS = (8 + LANES - 1) / LANES,
  localparam int STEP_BITS = (RQ_STEPS > 1) ? $clog2(RQ_STEPS) : 1,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                     clk,

  // every path back to the first four columns of the identity
  input  logic                     init,

  // normalized Z from the lane accumulators, entry 4*i + c in lane
  // (4*i + c) mod LANES at step (4*i + c) / LANES
  input  logic                     rq_write,
  input  logic [1:0]               rq_path,
  input  logic [STEP_BITS-1:0]     rq_step,
  input  logic [LANES-1:0][31:0]   rq_data,

  // scaled column elements, element i in lane i mod LANES of group i / LANES
  input  logic                     scale_write,
  input  logic [1:0]               scale_path,
  input  logic [1:0]               scale_column,
  input  logic [GROUP_BITS-1:0]    scale_group,
  input  logic [LANES-1:0][31:0]   scale_data,

  // row bus
  input  logic [1:0]               row_path,
  input  logic [2:0]               row_index,
  output logic [3:0][31:0]         row_data,

  // vector bus
  input  logic [1:0]               column_path,
  input  logic [1:0]               column_index,
  output logic [7:0][31:0]         column_data,

  // each path's own column for its chain
  input  logic [3:0][1:0]          chain_column,
  output logic [3:0][7:0][31:0]    chain_data
);

  localparam logic [31:0] ONE = 32'h0000_4000;

  logic [3:0][7:0][3:0][31:0] entries;

  for (genvar path = 0; path < 4; path++) begin : g_path
    for (genvar i = 0; i < 8; i++) begin : g_row
      for (genvar c = 0; c < 4; c++) begin : g_entry
        localparam int RQ_LANE = (4 * i + c) % LANES;
        localparam int RQ_AT = (4 * i + c) / LANES;
        localparam int SCALE_LANE = i % LANES;
        localparam int SCALE_AT = i / LANES;

        always_ff @(posedge clk) begin
          if (init) begin
            entries[path][i][c] <= (i == c) ? ONE : 32'd0;
          end else if (rq_write && rq_path == 2'(path) && rq_step == STEP_BITS'(RQ_AT)) begin
            entries[path][i][c] <= rq_data[RQ_LANE];
          end else if (scale_write && scale_path == 2'(path) && scale_column == 2'(c)
                       && scale_group == GROUP_BITS'(SCALE_AT)) begin
            entries[path][i][c] <= scale_data[SCALE_LANE];
          end
        end
      end
    end
  end

  // reads
  assign row_data = entries[row_path][row_index];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_data[i] = entries[column_path][i][column_index];
      for (int path = 0; path < 4; path++) begin
        chain_data[path][i] = entries[path][i][chain_column[path]];
      end
    end
  end

endmodule
