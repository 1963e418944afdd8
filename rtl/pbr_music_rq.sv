// R*Q of one path at a time, with the first normalization of Z.
//
// Entry Z[i][c] (n = 4*i + c) is summed in accumulator n / LANES of lane
// n mod LANES, one step of RQ_STEPS cycles for every k, with R[i][k] on the
// vector bus and row k of Q on the row bus. Column k of R is read from the
// two work memories, even rows from bank 0 and odd rows from bank 1, into
// one of two buffers while the lanes use the other. When the sums are in we
// read them twice: once for the largest magnitude of each column, once to
// shift each entry and write it over its Q entry.
module pbr_music_rq #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int ACTIVE_PATHS = 2,
  parameter int RQ_STEPS = (32 + LANES - 1) / LANES,
  localparam int STEP_BITS = (RQ_STEPS > 1) ? $clog2(RQ_STEPS) : 1,
  localparam int LOCAL_BITS = (ACTIVE_PATHS > 1) ? $clog2(ACTIVE_PATHS) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             first_path,
  input  logic [ACTIVE_PATHS-1:0] request,
  output logic [ACTIVE_PATHS-1:0] done,

  // lane steps
  output logic                   issue_want,
  input  logic                   issue_grant,
  output logic [LOCAL_BITS-1:0]  issue_path,
  output logic [2:0]             issue_row,
  output logic [STEP_BITS-1:0]   issue_step,
  output logic [LANES-1:0][3:0]  issue_a_select,
  output logic [LANES-1:0][3:0]  issue_b_select,
  output logic [LANES-1:0][1:0]  issue_mode,
  output logic [7:0][31:0]       r_column,
  output logic [7:0]             r_conj,

  // R reads, port 1 of both work memories
  output logic [1:0]             work_req,
  output logic [1:0][7:0]        work_addr,
  input  logic [1:0][31:0]       work_rdata,

  // accumulator readout
  output logic                   read_active,
  output logic [STEP_BITS-1:0]   read_slot,
  input  logic [LANES-1:0][39:0] lane_acc_re,
  input  logic [LANES-1:0][39:0] lane_acc_im,

  // normalized Z over Q
  output logic                   q_write,
  output logic [LOCAL_BITS-1:0]  q_path,
  output logic [STEP_BITS-1:0]   q_step,
  output logic [LANES-1:0][31:0] q_data
);

  localparam logic [1:0] ACC_HOLD = 2'd0;
  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_ADD = 2'd2;
  localparam int DRAIN = 6;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_COLLECT,
    READ_SHIFT,
    READ_FINISH
  } read_state_t;

  // issue of the steps
  logic                 running;
  logic [LOCAL_BITS-1:0] path;
  logic [2:0]           row;
  logic [STEP_BITS-1:0] step;
  logic [4:0]           hold_off;
  logic                 last_step;
  logic                 last_grant;
  logic                 rows_needed_ok;
  logic [2:0]           rows_needed;
  logic [ACTIVE_PATHS-1:0] waiting;
  logic [LOCAL_BITS-1:0] next_path;
  logic [LOCAL_BITS-1:0] candidate;
  logic [1:0]           real_path;

  // column fetch
  logic [3:0]           fetch_column;
  logic [1:0]           fetch_pair;
  logic                 fetch;
  logic                 fetch_valid_1;
  logic                 fetch_valid_2;
  logic [1:0]           fetch_pair_1;
  logic [1:0]           fetch_pair_2;
  logic                 fetch_buffer_1;
  logic                 fetch_buffer_2;
  logic [1:0][7:0][31:0] buffer;
  logic [1:0][3:0]      rows_ready;

  // readout
  read_state_t          read_state;
  logic [LOCAL_BITS-1:0] read_path;
  logic [2:0]           wait_count;
  logic [STEP_BITS-1:0] read_step;
  logic                 read_last;
  logic [DRAIN:0]       largest_pending;
  logic [DRAIN:0][STEP_BITS-1:0] largest_slot;
  logic                 largest_valid;
  logic                 shift_valid;
  logic [STEP_BITS-1:0] data_step;
  logic [LANES-1:0][5:0] data_entry;
  logic [3:0][39:0]     slot_bits;
  logic [3:0][39:0]     column_bits;
  logic [3:0][5:0]      column_length;

  function automatic logic [5:0] entry_of(input logic [2:0] a, input logic [2:0] b);
    logic [5:0] low;
    logic [5:0] high;
    low = (a < b) ? 6'(a) : 6'(b);
    high = (a < b) ? 6'(b) : 6'(a);
    entry_of = 6'd8 * low - (low * (low - 6'd1)) / 6'd2 + (high - low);
  endfunction

  function automatic logic [39:0] magnitude(input logic [39:0] value);
    magnitude = value[39] ? -value : value;
  endfunction

  // The next path's steps may start while this path is read out, late
  // enough that its first writes to a slot follow the last read of it.
  assign last_step = step == STEP_BITS'(RQ_STEPS - 1);
  assign last_grant = running && issue_grant && last_step && row == 3'd7;
  always_comb begin
    waiting = request;
    if (read_state != READ_IDLE) begin
      waiting[read_path] = 1'b0;
    end
  end

  // paths take turns after the one served last
  always_comb begin
    next_path = path;
    for (int offset = ACTIVE_PATHS; offset >= 1; offset--) begin
      candidate = path + LOCAL_BITS'(offset);
      if (waiting[candidate]) begin
        next_path = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      path <= '0;
      row <= '0;
      step <= '0;
      hold_off <= '0;
    end else begin
      if (hold_off != 5'd0) begin
        hold_off <= hold_off - 5'd1;
      end
      if (!running) begin
        row <= '0;
        step <= '0;
        if (waiting != '0) begin
          running <= 1'b1;
          path <= next_path;
        end
      end else if (issue_grant) begin
        step <= last_step ? '0 : step + STEP_BITS'(1);
        if (last_step) begin
          row <= row + 3'd1;
        end
        if (last_grant) begin
          running <= 1'b0;
          hold_off <= 5'd3;
        end
      end
    end
  end

  // The first read of a slot follows its last step by DRAIN + 1 cycles, so
  // the largest magnitudes are known soon after the last step. The second
  // read shifts every entry by the bit length of its column.
  assign read_last = read_step == STEP_BITS'(RQ_STEPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest_pending <= '0;
    end else begin
      largest_pending <= {largest_pending[DRAIN-1:0], running && issue_grant && row == 3'd7};
    end
  end

  always_ff @(posedge clk) begin
    largest_slot <= {largest_slot[DRAIN-1:0], step};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_path <= '0;
      wait_count <= '0;
      read_step <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          read_step <= '0;
          if (last_grant) begin
            read_state <= READ_COLLECT;
            read_path <= path;
            wait_count <= 3'(DRAIN + 1);
          end
        end
        READ_COLLECT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            read_state <= READ_SHIFT;
          end
        end
        READ_SHIFT: begin
          read_step <= read_step + STEP_BITS'(1);
          if (read_last) begin
            read_state <= READ_FINISH;
            wait_count <= 3'd1;
          end
        end
        default: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // The rows of a step are needed in order, so a step may start as soon as
  // its own rows of the column have arrived.
  assign rows_needed = 3'((((int'(step) + 1) * LANES - 1) / 4 > 7) ? 7 : ((int'(step) + 1) * LANES - 1) / 4);
  assign rows_needed_ok = rows_ready[row[0]] > 4'(rows_needed);
  assign issue_want = running && rows_needed_ok && hold_off == 5'd0;
  assign issue_path = path;
  assign real_path = first_path + 2'(path);
  assign issue_row = row;
  assign issue_step = step;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_a_select[lane] = 4'((lane + LANES * int'(step)) / 4 % 8);
      issue_b_select[lane] = 4'(8 + (lane + LANES * int'(step)) % 4);
      if (lane + LANES * int'(step) >= 32) begin
        issue_mode[lane] = ACC_HOLD;
      end else if (row == 3'd0) begin
        issue_mode[lane] = ACC_LOAD;
      end else begin
        issue_mode[lane] = ACC_ADD;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      r_column[i] = buffer[row[0]][i];
      r_conj[i] = 3'(i) > row;
    end
  end

  // column fetch, one row pair a cycle
  assign fetch = running && fetch_column < 4'd8 && fetch_column <= {1'b0, row} + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_column <= '0;
      fetch_pair <= '0;
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
      rows_ready <= '0;
    end else begin
      if (!running) begin
        fetch_column <= '0;
        fetch_pair <= '0;
      end else if (fetch) begin
        fetch_pair <= fetch_pair + 2'd1;
        if (fetch_pair == 2'd3) begin
          fetch_column <= fetch_column + 4'd1;
        end
      end
      fetch_valid_1 <= fetch;
      fetch_valid_2 <= fetch_valid_1;
      for (int n = 0; n < 2; n++) begin
        if (running && issue_grant && last_step && row[0] == 1'(n)) begin
          rows_ready[n] <= '0;
        end else if (fetch_valid_2 && fetch_buffer_2 == 1'(n)) begin
          rows_ready[n] <= rows_ready[n] + 4'd2;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      work_req[bank] = fetch;
      work_addr[bank] = fetch ? {real_path, entry_of({fetch_pair, 1'(bank)}, fetch_column[2:0])} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_pair_1 <= fetch_pair;
    fetch_pair_2 <= fetch_pair_1;
    fetch_buffer_1 <= fetch_column[0];
    fetch_buffer_2 <= fetch_buffer_1;
    if (fetch_valid_2) begin
      buffer[fetch_buffer_2][{fetch_pair_2, 1'b0}] <= work_rdata[0];
      buffer[fetch_buffer_2][{fetch_pair_2, 1'b1}] <= work_rdata[1];
    end
  end

  // readout
  assign read_active = largest_pending[DRAIN] || read_state == READ_SHIFT;
  assign read_slot = largest_pending[DRAIN] ? largest_slot[DRAIN] : read_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      largest_valid <= largest_pending[DRAIN];
      shift_valid <= read_state == READ_SHIFT;
    end
  end

  always_ff @(posedge clk) begin
    data_step <= read_slot;
  end

  // entry 4*i + c of each lane in the slot being read
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      data_entry[lane] = 6'(lane) + 6'(LANES) * 6'(data_step);
    end
  end

  // largest magnitude of each column, as the OR of the magnitudes
  always_comb begin
    slot_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (data_entry[lane] < 6'd32) begin
        slot_bits[data_entry[lane][1:0]] = slot_bits[data_entry[lane][1:0]]
                                           | magnitude(lane_acc_re[lane])
                                           | magnitude(lane_acc_im[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (largest_valid && data_step == '0) begin
      column_bits <= slot_bits;
    end else if (largest_valid) begin
      column_bits <= column_bits | slot_bits;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_length[c] <= '0;
      for (int b = 0; b < 40; b++) begin
        if (column_bits[c][b]) begin
          column_length[c] <= 6'(b + 1);
        end
      end
    end
  end

  // Shifting v << 14 right by the bit length b gives v >> (b - 14) for a
  // long column and v << (14 - b) for a short one with a single shifter.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      q_data[lane][15:0] <= 16'((54'(signed'(lane_acc_re[lane])) <<< 14)
                                >>> column_length[data_entry[lane][1:0]]);
      q_data[lane][31:16] <= 16'((54'(signed'(lane_acc_im[lane])) <<< 14)
                                 >>> column_length[data_entry[lane][1:0]]);
    end
    q_step <= data_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_write <= 1'b0;
    end else begin
      q_write <= shift_valid;
    end
  end

  assign q_path = read_path;

  always_comb begin
    done = '0;
    done[read_path] = q_write && q_step == STEP_BITS'(RQ_STEPS - 1);
  end

endmodule
