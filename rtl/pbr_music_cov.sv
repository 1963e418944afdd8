// Covariance of the four paths on the lanes.
//
// Entry e of the 36 upper-triangle entries lives in accumulator e / LANES of
// lane e mod LANES, so a snapshot takes COV_STEPS cycles and the window
// moves on by one word after each. When a path's 72 snapshots are in, we
// read the eight diagonal sums for the forward-backward maximum and its
// shift, then every pair F[a][b], F[7-b][7-a], and write the shifted sum to
// both entries of R in the work memories. The next path's window fills
// during that readout.
module pbr_music_cov #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int COV_STEPS = (36 + LANES - 1) / LANES,
  localparam int STEP_BITS = (COV_STEPS > 1) ? $clog2(COV_STEPS) : 1,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [2:0]                  slot,
  input  logic [3:0][79:0]            received,
  output logic                        done,

  // window
  output logic                        stream_start,
  output logic [1:0]                  stream_path,
  output logic [8:0]                  stream_base,
  output logic [79:0]                 stream_received,
  output logic                        window_advance,
  input  logic                        window_ready,
  input  logic                        snapshot_valid,

  // lane steps
  output logic                        issue_valid,
  output logic [STEP_BITS-1:0]        issue_step,
  output logic [LANES-1:0][3:0]       issue_a_select,
  output logic [LANES-1:0][3:0]       issue_b_select,
  output logic [LANES-1:0][1:0]       issue_mode,

  // accumulator readout
  output logic                        read_active,
  output logic [STEP_BITS-1:0]        read_slot,
  input  logic [LANES-1:0][39:0]      lane_acc_re,
  input  logic [LANES-1:0][39:0]      lane_acc_im,

  // R words for both work memories
  output logic                        write_valid,
  output logic [7:0]                  write_address,
  output logic [31:0]                 write_data,

  output logic [3:0][6:0]             snapshots
);

  localparam logic [1:0] ACC_HOLD = 2'd0;
  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_ADD = 2'd2;
  localparam logic [1:0] ACC_CLEAR = 2'd3;

  // lane latency from the step to the last accumulator write
  localparam int DRAIN = 6;
  localparam int WRITE_DELAY = 5;

  typedef logic [63:0][2:0] entry_rows_t;
  typedef logic [63:0][5:0] read_order_t;

  function automatic entry_rows_t entry_rows(input logic first);
    int e;
    entry_rows = '0;
    e = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a; b < 8; b++) begin
        entry_rows[e] = first ? 3'(a) : 3'(b);
        e++;
      end
    end
  endfunction

  function automatic int entry_of(input int a, input int b);
    return 8 * a - (a * (a - 1)) / 2 + (b - a);
  endfunction

  localparam entry_rows_t ENTRY_A = entry_rows(1'b1);
  localparam entry_rows_t ENTRY_B = entry_rows(1'b0);

  // pass one reads the diagonal pairs, pass two every pair and each
  // self-paired entry twice
  function automatic read_order_t read_order(input logic diagonal);
    int r;
    int a;
    int b;
    int partner;
    read_order = '0;
    r = 0;
    if (diagonal) begin
      for (int n = 0; n < 4; n++) begin
        read_order[r] = 6'(entry_of(n, n));
        read_order[r + 1] = 6'(entry_of(7 - n, 7 - n));
        r += 2;
      end
    end else begin
      for (int e = 0; e < 36; e++) begin
        a = int'(ENTRY_A[e]);
        b = int'(ENTRY_B[e]);
        partner = entry_of(7 - b, 7 - a);
        if (partner >= e) begin
          read_order[r] = 6'(e);
          read_order[r + 1] = 6'(partner);
          r += 2;
        end
      end
    end
  endfunction

  localparam read_order_t PASS_ONE = read_order(1'b1);
  localparam read_order_t PASS_TWO = read_order(1'b0);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_DRAIN,
    READ_DIAGONAL,
    READ_PAIRS,
    READ_FLUSH
  } read_state_t;

  // issue side
  logic                 issuing;
  logic [1:0]           issue_path;
  logic [6:0]           position;
  logic [6:0]           valid_count;
  logic                 last_step;
  logic                 last_position;
  logic [LANES-1:0][5:0] lane_entry;

  // readout side
  read_state_t          read_state;
  logic [1:0]           read_path;
  logic [5:0]           read_index;
  logic [2:0]           wait_count;
  logic [5:0]           read_entry;
  logic                 readout_busy;
  logic                 read_pairs;
  logic                 read_second;
  logic                 read_skip;
  logic                 tag_valid;
  logic                 tag_pairs;
  logic                 tag_second;
  logic [LANE_BITS-1:0] tag_lane;
  logic                 data_valid;
  logic                 data_pairs;
  logic                 data_second;
  logic signed [39:0]   data_re;
  logic signed [39:0]   data_im;
  logic signed [39:0]   first_re;
  logic signed [39:0]   first_im;
  logic signed [40:0]   pair_re;
  logic signed [40:0]   pair_im;
  logic signed [40:0]   diagonal;
  logic signed [40:0]   largest;
  logic [5:0]           largest_length;
  logic [5:0]           shift;
  logic signed [15:0]   r_re;
  logic signed [15:0]   r_im;
  logic [WRITE_DELAY-1:0]      pending_valid;
  logic [WRITE_DELAY-1:0][5:0] pending_entry;

  // issue of the snapshot steps
  assign last_step = issue_step == STEP_BITS'(COV_STEPS - 1);
  assign last_position = position == 7'd71;
  assign issue_valid = issuing && window_ready && !readout_busy;
  assign window_advance = issue_valid && last_step && !last_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_path <= '0;
      issue_step <= '0;
      position <= '0;
      valid_count <= '0;
      snapshots <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_path <= '0;
      issue_step <= '0;
      position <= '0;
      valid_count <= '0;
    end else if (issue_valid) begin
      if (issue_step == '0 && snapshot_valid) begin
        valid_count <= valid_count + 7'd1;
      end
      if (!last_step) begin
        issue_step <= issue_step + STEP_BITS'(1);
      end else begin
        issue_step <= '0;
        position <= position + 7'd1;
        if (last_position) begin
          position <= '0;
          valid_count <= '0;
          snapshots[issue_path] <= valid_count;
          issue_path <= issue_path + 2'd1;
          if (issue_path == 2'd3) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // A new path's stream starts as soon as the last snapshot of the previous
  // one is issued, so that its words arrive during the readout.
  assign stream_start = start || (issue_valid && last_step && last_position && issue_path != 2'd3);
  assign stream_path = start ? 2'd0 : issue_path + 2'd1;
  assign stream_base = 9'(slot) * 9'd80;
  assign stream_received = received[stream_path];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = 6'(lane) + 6'(LANES) * 6'(issue_step);
      issue_a_select[lane] = {1'b0, ENTRY_A[lane_entry[lane]]};
      issue_b_select[lane] = {1'b0, ENTRY_B[lane_entry[lane]]};
      if (lane_entry[lane] >= 6'd36) begin
        issue_mode[lane] = ACC_HOLD;
      end else if (position == 7'd0) begin
        issue_mode[lane] = snapshot_valid ? ACC_LOAD : ACC_CLEAR;
      end else begin
        issue_mode[lane] = snapshot_valid ? ACC_ADD : ACC_HOLD;
      end
    end
  end

  // readout sequencing
  assign readout_busy = read_state != READ_IDLE && read_state != READ_FLUSH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_path <= '0;
      read_index <= '0;
      wait_count <= '0;
    end else begin
      case (read_state)
        READ_IDLE, READ_FLUSH: begin
          if (issue_valid && last_step && last_position) begin
            read_state <= READ_DRAIN;
            read_path <= issue_path;
            wait_count <= 3'(DRAIN - 1);
          end else if (pending_valid == '0) begin
            read_state <= READ_IDLE;
          end
        end
        READ_DRAIN: begin
          wait_count <= wait_count - 3'd1;
          read_index <= '0;
          if (wait_count == 3'd0) begin
            read_state <= READ_DIAGONAL;
          end
        end
        READ_DIAGONAL: begin
          read_index <= read_index + 6'd1;
          if (read_index == 6'd7) begin
            read_state <= READ_PAIRS;
            read_index <= '0;
          end
        end
        default: begin
          read_index <= read_index + 6'd1;
          if (read_index == 6'd39) begin
            read_state <= READ_FLUSH;
          end
        end
      endcase
    end
  end

  assign done = read_state == READ_FLUSH && read_path == 2'd3 && pending_valid == '0;

  assign read_active = read_state == READ_DIAGONAL || read_state == READ_PAIRS;
  assign read_pairs = read_state == READ_PAIRS;
  assign read_entry = read_pairs ? PASS_TWO[read_index] : PASS_ONE[read_index[2:0]];
  assign read_slot = STEP_BITS'(int'(read_entry) / LANES);
  assign read_second = read_index[0];

  // A self-paired entry is read twice for its doubled sum and written once.
  assign read_skip = !read_pairs || (read_second && read_entry == PASS_TWO[read_index - 6'd1]);

  // The lanes register the slot, then we pick the lane, so a read comes
  // back two cycles after its request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      tag_valid <= read_active;
      data_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_pairs <= read_pairs;
    tag_second <= read_second;
    tag_lane <= LANE_BITS'(int'(read_entry) % LANES);
    data_pairs <= tag_pairs;
    data_second <= tag_second;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tag_lane == LANE_BITS'(lane)) begin
        data_re <= lane_acc_re[lane];
        data_im <= lane_acc_im[lane];
      end
    end
  end

  // forward-backward sums
  assign diagonal = 41'(first_re) + 41'(data_re);

  always_ff @(posedge clk) begin
    if (data_valid && !data_second) begin
      first_re <= data_re;
      first_im <= data_im;
    end
    if (data_valid && data_second && data_pairs) begin
      pair_re <= 41'(first_re) + 41'(data_re);
      pair_im <= 41'(first_im) + 41'(data_im);
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_DRAIN) begin
      largest <= '0;
    end else if (data_valid && data_second && !data_pairs && diagonal > largest) begin
      largest <= diagonal;
    end
  end

  // shift = max(0, bitlength(dmax) - 15)
  always_comb begin
    largest_length = '0;
    for (int b = 0; b < 41; b++) begin
      if (largest[b]) begin
        largest_length = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift <= (largest_length > 6'd15) ? largest_length - 6'd15 : 6'd0;
  end

  always_ff @(posedge clk) begin
    r_re <= 16'(pair_re >>> shift);
    r_im <= 16'(pair_im >>> shift);
  end

  // The write pipeline carries each read five cycles, to the cycle where the
  // shifted sum of its pair is in r_re and r_im.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[WRITE_DELAY-2:0], read_active && !read_skip};
    end
  end

  always_ff @(posedge clk) begin
    pending_entry <= {pending_entry[WRITE_DELAY-2:0], read_entry};
  end

  assign write_valid = pending_valid[WRITE_DELAY-1];
  assign write_address = {read_path, pending_entry[WRITE_DELAY-1]};
  assign write_data = {r_im, r_re};

endmodule
