// Sum of the lane products of one vector step, one adder level a cycle
module pbr_music_tree #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int TAG_BITS = 4,
  localparam int LEVELS = (LANES > 1) ? $clog2(LANES) : 1,
  localparam int WIDTH = 1 << LEVELS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic [LANES-1:0]           in_mask,
  input  logic [LANES-1:0][35:0]     in_re,
  input  logic [LANES-1:0][35:0]     in_im,
  output logic                       out_valid,
  output logic [TAG_BITS-1:0]        out_tag,
  output logic signed [38:0]         out_re,
  output logic signed [38:0]         out_im
);

  logic [WIDTH-1:0][38:0]   leaf_re;
  logic [WIDTH-1:0][38:0]   leaf_im;
  logic [WIDTH-2:0][38:0]   node_re;
  logic [WIDTH-2:0][38:0]   node_im;
  logic [LEVELS-1:0]        level_valid;
  logic [LEVELS-1:0][TAG_BITS-1:0] level_tag;

  // masked inputs
  always_comb begin
    leaf_re = '0;
    leaf_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_mask[lane]) begin
        leaf_re[lane] = 39'(signed'(in_re[lane]));
        leaf_im[lane] = 39'(signed'(in_im[lane]));
      end
    end
  end

  // Level l holds WIDTH >> l nodes from index WIDTH - (WIDTH >> (l - 1)).
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int BASE = WIDTH - (WIDTH >> (level - 1));

    if (level == 1) begin : g_first
      for (genvar n = 0; n < (WIDTH >> 1); n++) begin : g_node
        always_ff @(posedge clk) begin
          node_re[BASE + n] <= leaf_re[2 * n] + leaf_re[2 * n + 1];
          node_im[BASE + n] <= leaf_im[2 * n] + leaf_im[2 * n + 1];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          level_valid[0] <= 1'b0;
        end else begin
          level_valid[0] <= in_valid;
        end
      end

      always_ff @(posedge clk) begin
        level_tag[0] <= in_tag;
      end
    end else begin : g_next
      localparam int BELOW = WIDTH - (WIDTH >> (level - 2));

      for (genvar n = 0; n < (WIDTH >> level); n++) begin : g_node
        always_ff @(posedge clk) begin
          node_re[BASE + n] <= node_re[BELOW + 2 * n] + node_re[BELOW + 2 * n + 1];
          node_im[BASE + n] <= node_im[BELOW + 2 * n] + node_im[BELOW + 2 * n + 1];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          level_valid[level - 1] <= 1'b0;
        end else begin
          level_valid[level - 1] <= level_valid[level - 2];
        end
      end

      always_ff @(posedge clk) begin
        level_tag[level - 1] <= level_tag[level - 2];
      end
    end
  end

  assign out_valid = level_valid[LEVELS - 1];
  assign out_tag = level_tag[LEVELS - 1];
  assign out_re = node_re[WIDTH - 2];
  assign out_im = node_im[WIDTH - 2];

endmodule
