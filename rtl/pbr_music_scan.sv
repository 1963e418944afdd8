// MUSIC scan of the active paths and the first-path search.
//
// The 512 sums g[c] of a path (n = 4*t + c) go round the lanes, LANES of
// them in one slot of eight cycles. The lanes of a slot span at most TABLES
// points t, so that many phase tables give the steering vectors and each
// lane picks the one of its point. Slots alternate between two
// accumulators, so a slot's sums are read while the next one runs, and a
// serializer hands them one a cycle to the power pipeline. It forms D[t],
// writes D two to a profile word and keeps the first local minimum below
// the threshold and the first global minimum of every path.
module pbr_music_scan #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int ACTIVE_PATHS = 2,
  parameter int SCAN_SLOTS = (512 + LANES - 1) / LANES,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1,
  localparam int LOCAL_BITS = (ACTIVE_PATHS > 1) ? $clog2(ACTIVE_PATHS) : 1,
  localparam int TABLES = (LANES + 2) / 4 + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [1:0]             first_path,
  input  logic [3:0][6:0]        m0,
  input  logic [15:0]            threshold,
  output logic                   done,

  // lane steps
  output logic                   issue_valid,
  output logic [LOCAL_BITS-1:0]  issue_path,
  output logic [2:0]             issue_row,
  output logic                   issue_slot,
  output logic [LANES-1:0][3:0]  issue_a_select,
  output logic [LANES-1:0][1:0]  issue_mode,
  output logic [LANES-1:0][31:0] steer,

  // accumulator readout
  output logic                   read_active,
  output logic                   read_slot,
  input  logic [LANES-1:0][39:0] lane_acc_re,
  input  logic [LANES-1:0][39:0] lane_acc_im,

  // pseudo-spectrum words
  output logic                   profile_write,
  output logic [8:0]             profile_address,
  output logic [31:0]            profile_data,

  // first path of every path
  output logic [3:0][6:0]        t1,
  output logic [3:0][15:0]       dmin
);

  localparam logic [1:0] ACC_HOLD = 2'd0;
  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_ADD = 2'd2;

  // decide cycle of a slot's last step to its readout
  localparam int READ_DELAY = 7;

  // issue
  logic                   running;
  logic [LOCAL_BITS-1:0]  path;
  logic [1:0]             real_path;
  logic [9:0]             base;
  logic [7:0]             slot_count;
  logic [2:0]             row;
  logic                   parity;
  logic                   last_slot;
  logic [LOCAL_BITS-1:0]  next_path;
  logic [9:0]             next_base;
  logic [6:0]             next_m0;
  logic [TABLES-1:0][10:0] theta;
  logic [TABLES-1:0][10:0] tau;
  logic [TABLES-1:0][15:0] cos_value;
  logic [TABLES-1:0][15:0] sin_value;
  logic [LANES-1:0][1:0]  table_pick;

  // readout and serializer
  logic [READ_DELAY:0]        slot_done;
  logic [READ_DELAY:0]        slot_parity;
  logic [READ_DELAY:0][1:0]   slot_path;
  logic [READ_DELAY:0][9:0]   slot_base;
  logic [LANES-1:0][17:0]     held_re;
  logic [LANES-1:0][17:0]     held_im;
  logic [LANE_BITS:0]         held_count;
  logic [9:0]                 held_n;
  logic [1:0]                 held_path;

  // power pipeline
  logic               power_valid_1;
  logic               power_valid_2;
  logic               power_valid_3;
  logic               power_valid_4;
  logic [1:0]         power_c_1;
  logic [1:0]         power_c_2;
  logic [1:0]         power_c_3;
  logic [6:0]         power_t_1;
  logic [6:0]         power_t_2;
  logic [6:0]         power_t_3;
  logic [6:0]         power_t_4;
  logic [1:0]         power_path_1;
  logic [1:0]         power_path_2;
  logic [1:0]         power_path_3;
  logic [1:0]         power_path_4;
  logic signed [26:0] square_re_low;
  logic signed [26:0] square_re_high;
  logic signed [26:0] square_im_low;
  logic signed [26:0] square_im_high;
  logic [35:0]        square_re;
  logic [35:0]        square_im;
  logic [36:0]        energy;
  logic [37:0]        total;
  logic [37:0]        sum;
  logic signed [38:0] margin;
  logic [23:0]        scaled;

  // first path
  logic               spectrum_valid;
  logic [6:0]         spectrum_t;
  logic [1:0]         spectrum_path;
  logic [15:0]        spectrum;
  logic [15:0]        previous;
  logic [15:0]        before_previous;
  logic               found;
  logic [6:0]         found_t;
  logic [15:0]        found_d;
  logic [15:0]        lowest;
  logic [6:0]         lowest_t;
  logic               candidate;
  logic               lower;

  // slot and step counters
  assign last_slot = slot_count == 8'(SCAN_SLOTS - 1);
  assign issue_valid = running;
  assign issue_path = path;
  assign issue_row = row;
  assign issue_slot = parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      path <= '0;
      base <= '0;
      slot_count <= '0;
      row <= '0;
      parity <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      path <= '0;
      base <= '0;
      slot_count <= '0;
      row <= '0;
      parity <= 1'b0;
    end else if (running) begin
      row <= row + 3'd1;
      if (row == 3'd7) begin
        parity <= !parity;
        path <= next_path;
        base <= next_base;
        slot_count <= last_slot ? '0 : slot_count + 8'd1;
        if (last_slot && path == LOCAL_BITS'(ACTIVE_PATHS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign next_path = last_slot ? path + LOCAL_BITS'(1) : path;
  assign next_base = last_slot ? 10'd0 : base + 10'(LANES);
  assign real_path = first_path + 2'(path);
  assign next_m0 = start ? m0[first_path] : m0[first_path + 2'(next_path)];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_a_select[lane] = 4'(8 + (lane % 4 + int'(base[1:0])) % 4);
      if (int'(base) + lane >= 512) begin
        issue_mode[lane] = ACC_HOLD;
      end else if (row == 3'd0) begin
        issue_mode[lane] = ACC_LOAD;
      end else begin
        issue_mode[lane] = ACC_ADD;
      end
    end
  end

  // Table r serves point t = base / 4 + r of the slot, at phase i*tau, one
  // step of tau a cycle so that the table sees a register at its input.
  for (genvar r = 0; r < TABLES; r++) begin : g_table
    logic [6:0] next_t;

    assign next_t = 7'(((start ? 10'd0 : next_base) >> 2) + 10'(r));

    always_ff @(posedge clk) begin
      if (start || (running && row == 3'd7)) begin
        theta[r] <= '0;
        tau[r] <= {next_m0, 4'b0000} - 11'd64 + 11'(next_t);
      end else if (running) begin
        theta[r] <= theta[r] + tau[r];
      end
    end

    pbr_phase_rom u_phase_rom (
      .clk       (clk),
      .theta     (theta[r]),
      .cos_value (cos_value[r]),
      .sin_value (sin_value[r])
    );
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      table_pick[lane] <= 2'((int'(base[1:0]) + lane) >> 2);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      steer[lane] = '0;
      for (int r = 0; r < TABLES; r++) begin
        if (table_pick[lane] == 2'(r)) begin
          steer[lane] = {sin_value[r], cos_value[r]};
        end
      end
    end
  end

  // readout of a finished slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done <= '0;
    end else begin
      slot_done <= {slot_done[READ_DELAY-1:0], running && row == 3'd7};
    end
  end

  always_ff @(posedge clk) begin
    slot_parity <= {slot_parity[READ_DELAY-1:0], parity};
    slot_path <= {slot_path[READ_DELAY-1:0], real_path};
    slot_base <= {slot_base[READ_DELAY-1:0], base};
  end

  assign read_active = slot_done[READ_DELAY - 1];
  assign read_slot = slot_parity[READ_DELAY - 1];

  // g = sum >>> 14, then one a cycle to the power pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (slot_done[READ_DELAY]) begin
      held_count <= (LANE_BITS + 1)'(LANES);
    end else if (held_count != '0) begin
      held_count <= held_count - (LANE_BITS + 1)'(1);
    end
  end

  // A unit steering vector and unit columns keep g within 17 bits.
  always_ff @(posedge clk) begin
    if (slot_done[READ_DELAY]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (signed'(lane_acc_re[lane]) >>> 31 == 0 || signed'(lane_acc_re[lane]) >>> 31 == -1)
          else $error("%m: g of lane %0d out of range", lane);
        held_re[lane] <= 18'(signed'(lane_acc_re[lane]) >>> 14);
        held_im[lane] <= 18'(signed'(lane_acc_im[lane]) >>> 14);
      end
      held_n <= slot_base[READ_DELAY];
      held_path <= slot_path[READ_DELAY];
    end else if (held_count != '0) begin
      for (int lane = 0; lane + 1 < LANES; lane++) begin
        held_re[lane] <= held_re[lane + 1];
        held_im[lane] <= held_im[lane + 1];
      end
      held_n <= held_n + 10'd1;
    end
  end

  // squares over two stages, then the sum over the four columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid_1 <= 1'b0;
      power_valid_2 <= 1'b0;
      power_valid_3 <= 1'b0;
      power_valid_4 <= 1'b0;
    end else begin
      power_valid_1 <= held_count != '0 && held_n < 10'd512;
      power_valid_2 <= power_valid_1;
      power_valid_3 <= power_valid_2;
      power_valid_4 <= power_valid_3 && power_c_3 == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    square_re_low <= signed'(held_re[0]) * signed'({1'b0, held_re[0][8:0]});
    square_re_high <= signed'(held_re[0]) * signed'(held_re[0][17:9]);
    square_im_low <= signed'(held_im[0]) * signed'({1'b0, held_im[0][8:0]});
    square_im_high <= signed'(held_im[0]) * signed'(held_im[0][17:9]);
    power_c_1 <= held_n[1:0];
    power_t_1 <= held_n[8:2];
    power_path_1 <= held_path;

    square_re <= 36'((36'(square_re_high) <<< 9) + 36'(square_re_low));
    square_im <= 36'((36'(square_im_high) <<< 9) + 36'(square_im_low));
    power_c_2 <= power_c_1;
    power_t_2 <= power_t_1;
    power_path_2 <= power_path_1;

    energy <= 37'(square_re) + 37'(square_im);
    power_c_3 <= power_c_2;
    power_t_3 <= power_t_2;
    power_path_3 <= power_path_2;

    if (power_valid_3) begin
      sum <= total;
    end
    power_t_4 <= power_t_3;
    power_path_4 <= power_path_3;
  end

  assign total = ((power_c_3 == 2'd0) ? 38'd0 : sum) + 38'(energy);

  // D = min(65535, max(0, 2^31 - S) >> 15)
  assign margin = 39'd2147483648 - 39'(sum);
  assign scaled = 24'(margin >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_valid <= 1'b0;
    end else begin
      spectrum_valid <= power_valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (margin[38]) begin
      spectrum <= 16'd0;
    end else if (scaled > 24'd65535) begin
      spectrum <= 16'hFFFF;
    end else begin
      spectrum <= scaled[15:0];
    end
    spectrum_t <= power_t_4;
    spectrum_path <= power_path_4;
  end

  // first local minimum below the threshold, else the first global minimum
  assign candidate = spectrum_t >= 7'd2 && !found && previous < before_previous
                     && previous <= spectrum && previous < threshold;
  assign lower = spectrum_t == 7'd0 || spectrum < lowest;

  always_ff @(posedge clk) begin
    if (spectrum_valid) begin
      before_previous <= previous;
      previous <= spectrum;
      if (spectrum_t == 7'd0) begin
        found <= 1'b0;
      end else if (candidate) begin
        found <= 1'b1;
        found_t <= spectrum_t - 7'd1;
        found_d <= previous;
      end
      if (lower) begin
        lowest <= spectrum;
        lowest_t <= spectrum_t;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1 <= '0;
      dmin <= '0;
      done <= 1'b0;
    end else begin
      done <= spectrum_valid && spectrum_t == 7'd127 && spectrum_path == first_path + 2'(ACTIVE_PATHS - 1);
      if (spectrum_valid && spectrum_t == 7'd127) begin
        if (found) begin
          t1[spectrum_path] <= found_t;
          dmin[spectrum_path] <= found_d;
        end else if (candidate) begin
          t1[spectrum_path] <= 7'd126;
          dmin[spectrum_path] <= previous;
        end else if (lower) begin
          t1[spectrum_path] <= 7'd127;
          dmin[spectrum_path] <= spectrum;
        end else begin
          t1[spectrum_path] <= lowest_t;
          dmin[spectrum_path] <= lowest;
        end
      end
    end
  end

  // D[t-1] and D[t] of an odd t share one profile word
  assign profile_write = spectrum_valid && spectrum_t[0];
  assign profile_address = {1'b1, spectrum_path, spectrum_t[6:1]};
  assign profile_data = {spectrum, previous};

endmodule
