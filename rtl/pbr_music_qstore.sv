// Subspace columns of the active paths, as Q, normalized Z or new columns
module pbr_music_qstore #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int ACTIVE_PATHS = 2,
  parameter int RQ_STEPS = (32 + LANES - 1) / LANES,
  parameter int GROUPS = (8 + LANES - 1) / LANES,
  localparam int STEP_BITS = (RQ_STEPS > 1) ? $clog2(RQ_STEPS) : 1,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1,
  localparam int LOCAL_BITS = (ACTIVE_PATHS > 1) ? $clog2(ACTIVE_PATHS) : 1
) (
  input  logic                                clk,

  // Z or the identity by steps, entry 4*i + c in lane (4*i + c) mod LANES
  // at step (4*i + c) / LANES
  input  logic                                rq_write,
  input  logic [LOCAL_BITS-1:0]               rq_path,
  input  logic [STEP_BITS-1:0]                rq_step,
  input  logic [LANES-1:0][31:0]              rq_data,

  // scaled column elements, element i in lane i mod LANES of group i / LANES
  input  logic                                scale_write,
  input  logic [LOCAL_BITS-1:0]               scale_path,
  input  logic [1:0]                          scale_column,
  input  logic [GROUP_BITS-1:0]               scale_group,
  input  logic [LANES-1:0][31:0]              scale_data,

  // row bus
  input  logic [LOCAL_BITS-1:0]               row_path,
  input  logic [2:0]                          row_index,
  output logic [3:0][31:0]                    row_data,

  // vector bus
  input  logic [LOCAL_BITS-1:0]               column_path,
  input  logic [1:0]                          column_index,
  output logic [7:0][31:0]                    column_data,

  // each path's own column for its chain
  input  logic [ACTIVE_PATHS-1:0][1:0]        chain_column,
  output logic [ACTIVE_PATHS-1:0][7:0][31:0]  chain_data
);

  logic [ACTIVE_PATHS-1:0][7:0][3:0][31:0] entries;

  for (genvar path = 0; path < ACTIVE_PATHS; path++) begin : g_path
    for (genvar i = 0; i < 8; i++) begin : g_row
      for (genvar c = 0; c < 4; c++) begin : g_entry
        localparam int RQ_LANE = (4 * i + c) % LANES;
        localparam int RQ_AT = (4 * i + c) / LANES;
        localparam int SCALE_LANE = i % LANES;
        localparam int SCALE_AT = i / LANES;

        always_ff @(posedge clk) begin
          if (rq_write && rq_path == LOCAL_BITS'(path) && rq_step == STEP_BITS'(RQ_AT)) begin
            entries[path][i][c] <= rq_data[RQ_LANE];
          end else if (scale_write && scale_path == LOCAL_BITS'(path) && scale_column == 2'(c)
                       && scale_group == GROUP_BITS'(SCALE_AT)) begin
            entries[path][i][c] <= scale_data[SCALE_LANE];
          end
        end
      end
    end
  end

  // reads
  always_comb begin
    row_data = '0;
    column_data = '0;
    for (int path = 0; path < ACTIVE_PATHS; path++) begin
      if (row_path == LOCAL_BITS'(path)) begin
        row_data = entries[path][row_index];
      end
      for (int i = 0; i < 8; i++) begin
        if (column_path == LOCAL_BITS'(path)) begin
          column_data[i] = entries[path][i][column_index];
        end
        chain_data[path][i] = entries[path][i][chain_column[path]];
      end
    end
  end

endmodule
