// Lanes phases of a procedure: covariance, subspace iteration and MUSIC scan.
//
// The covariance of the four paths is built on the lanes from the snapshot
// window and written as R to both work memories. Then ACTIVE_PATHS paths at
// a time (paths 0 and 1, then 2 and 3, or all four) run their 16 subspace
// rounds together: one column chain per path sequences its dot products,
// updates, norms and scaling on the lanes, and the R*Q of a path whose chain
// waits fills the lane cycles in between. The scan of those paths follows,
// writes their pseudo-spectra to the profile memory and finds their first
// paths, and after the last group the results wait for the result unit.
module pbr_music #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int ACTIVE_PATHS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // start from the IFFT
  input  logic                  ifft_done,
  input  logic [3:0][6:0]       peak_m0,
  input  logic [2:0]            proc_slot,
  input  logic [3:0][79:0]      proc_received,

  // register fields
  input  logic [6:0]            min_snapshots,
  input  logic [15:0]           music_threshold,

  // tone banks, port 0 reads
  output logic [3:0]            tone_p0_req,
  output logic [3:0][8:0]       tone_p0_addr,
  input  logic [3:0]            tone_p0_grant,
  input  logic [3:0][31:0]      tone_p0_rdata,

  // work memories, port 0 writes of R
  output logic [1:0]            work_p0_req,
  output logic [1:0]            work_p0_we,
  output logic [1:0][3:0]       work_p0_wmask,
  output logic [1:0][7:0]       work_p0_addr,
  output logic [1:0][31:0]      work_p0_wdata,

  // work memories, port 1 reads of R
  output logic [1:0]            work_p1_req,
  output logic [1:0][7:0]       work_p1_addr,
  input  logic [1:0][31:0]      work_p1_rdata,

  // profile memory, port 0 writes of D
  output logic                  profile_p0_req,
  output logic                  profile_p0_we,
  output logic [3:0]            profile_p0_wmask,
  output logic [8:0]            profile_p0_addr,
  output logic [31:0]           profile_p0_wdata,

  // path results
  output logic                  music_results_valid,
  input  logic                  music_results_take,
  output logic [3:0]            path_valid,
  output logic [3:0][6:0]       path_m0,
  output logic [3:0][6:0]       path_t1,
  output logic [3:0][15:0]      path_dmin,
  output logic [3:0][6:0]       path_snapshots,
  output logic                  music_idle,
  output logic                  music_busy
);

  localparam int COV_STEPS = (36 + LANES - 1) / LANES;
  localparam int RQ_STEPS = (32 + LANES - 1) / LANES;
  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int SLOTS = COV_STEPS;
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int COV_STEP_BITS = (COV_STEPS > 1) ? $clog2(COV_STEPS) : 1;
  localparam int RQ_STEP_BITS = (RQ_STEPS > 1) ? $clog2(RQ_STEPS) : 1;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int LOCAL_BITS = (ACTIVE_PATHS > 1) ? $clog2(ACTIVE_PATHS) : 1;
  localparam int TAG_BITS = LOCAL_BITS + 2;
  localparam int INIT_STEPS = ACTIVE_PATHS * RQ_STEPS;

  // product stage of the lanes, counted from the issue registers
  localparam int PRODUCT_DELAY = 4;

  localparam logic [2:0] OP_DOT = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_NORM = 3'd2;
  localparam logic [2:0] OP_ENERGY = 3'd3;
  localparam logic [2:0] OP_SCALE = 3'd4;

  localparam logic [3:0] A_VECTOR = 4'd0;
  localparam logic [3:0] A_SCALAR = 4'd12;
  localparam logic [3:0] B_Z = 4'd0;
  localparam logic [3:0] B_SCALAR = 4'd12;
  localparam logic [3:0] B_STEER = 4'd13;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_COVARIANCE,
    PHASE_SUBSPACE,
    PHASE_SCAN,
    PHASE_RESULTS
  } phase_t;

  phase_t phase;
  logic                    cov_start;
  logic                    sub_start;
  logic                    scan_start;
  logic                    second_group;
  logic [1:0]              first_path;
  logic [6:0]              init_count;
  logic                    init_write;
  logic [LOCAL_BITS-1:0]   init_path;
  logic [RQ_STEP_BITS-1:0] init_step;
  logic [LANES-1:0][31:0]  init_data;
  logic                    chains_start;
  logic [2:0]              slot;
  logic [3:0][79:0]        received;
  logic [3:0][6:0]         m0;
  logic                    lanes_enable;
  logic                    window_enable;

  // covariance
  logic                    cov_done;
  logic                    stream_start;
  logic [1:0]              stream_path;
  logic [8:0]              stream_base;
  logic [79:0]             stream_received;
  logic                    window_advance;
  logic                    window_ready;
  logic                    snapshot_valid;
  logic [7:0][31:0]        window_words;
  logic                    cov_issue;
  logic [COV_STEP_BITS-1:0] cov_step;
  logic [LANES-1:0][3:0]   cov_a_select;
  logic [LANES-1:0][3:0]   cov_b_select;
  logic [LANES-1:0][1:0]   cov_mode;
  logic                    cov_read;
  logic [COV_STEP_BITS-1:0] cov_read_slot;
  logic                    cov_write;
  logic [7:0]              cov_write_address;
  logic [31:0]             cov_write_data;
  logic [3:0][6:0]         snapshots;

  // R*Q
  logic [ACTIVE_PATHS-1:0] rq_request;
  logic [ACTIVE_PATHS-1:0] rq_done;
  logic                    rq_want;
  logic                    rq_grant;
  logic [LOCAL_BITS-1:0]   rq_path;
  logic [2:0]              rq_row;
  logic [RQ_STEP_BITS-1:0] rq_step;
  logic [LANES-1:0][3:0]   rq_a_select;
  logic [LANES-1:0][3:0]   rq_b_select;
  logic [LANES-1:0][1:0]   rq_mode;
  logic [7:0][31:0]        r_column;
  logic [7:0]              r_conj;
  logic                    rq_read;
  logic [RQ_STEP_BITS-1:0] rq_read_slot;
  logic                    rq_q_write;
  logic [LOCAL_BITS-1:0]   rq_q_path;
  logic [RQ_STEP_BITS-1:0] rq_q_step;
  logic [LANES-1:0][31:0]  rq_q_data;

  // column chains
  logic [ACTIVE_PATHS-1:0] chain_finished;
  logic [ACTIVE_PATHS-1:0][1:0]       chain_column;
  logic [ACTIVE_PATHS-1:0][7:0][31:0] chain_data;
  logic [ACTIVE_PATHS-1:0] chain_request;
  logic [ACTIVE_PATHS-1:0][2:0]       chain_code;
  logic [ACTIVE_PATHS-1:0][1:0]       chain_op_column;
  logic [ACTIVE_PATHS-1:0] chain_grant;
  logic [ACTIVE_PATHS-1:0][7:0][37:0] chain_z;
  logic [ACTIVE_PATHS-1:0][31:0]      chain_scalar_a;
  logic [ACTIVE_PATHS-1:0][37:0]      chain_scalar_b;
  logic [ACTIVE_PATHS-1:0] chain_result;
  logic [ACTIVE_PATHS-1:0] chain_sum;
  logic                    chain_pick;
  logic [LOCAL_BITS-1:0]   pick_path;
  logic                    locked;
  logic [LOCAL_BITS-1:0]   lock_path;
  logic [GROUP_BITS-1:0]   group;
  logic                    group_last;
  logic [2:0]              pick_code;
  logic [1:0]              pick_column;

  // subspace columns
  logic [LOCAL_BITS-1:0]   row_path;
  logic [2:0]              row_index;
  logic [3:0][31:0]        row_data;
  logic [7:0][31:0]        column_data;
  logic                    scale_write;
  logic                    store_write;
  logic [LOCAL_BITS-1:0]   store_path;
  logic [RQ_STEP_BITS-1:0] store_step;
  logic [LANES-1:0][31:0]  store_data;
  logic [LANES-1:0][31:0]  scale_data;

  // scan
  logic                    scan_done;
  logic                    scan_issue;
  logic [LOCAL_BITS-1:0]   scan_path;
  logic [2:0]              scan_row;
  logic                    scan_slot;
  logic [LANES-1:0][3:0]   scan_a_select;
  logic [LANES-1:0][1:0]   scan_mode;
  logic [LANES-1:0][31:0]  steer;
  logic                    scan_read;
  logic                    scan_read_slot;
  logic                    profile_write;
  logic [8:0]              profile_address;
  logic [31:0]             profile_data;
  logic [3:0][6:0]         scan_t1;
  logic [3:0][15:0]        scan_dmin;

  // decided step, before the issue registers
  logic [LANES-1:0][3:0]   next_a_select;
  logic [LANES-1:0][3:0]   next_b_select;
  logic [LANES-1:0][1:0]   next_mode;
  logic                    next_conj_a;
  logic                    next_conj_b;
  logic [SLOT_BITS-1:0]    next_slot;
  logic [7:0][31:0]        next_x;
  logic [7:0]              next_x_conj;
  logic [3:0][31:0]        next_y;
  logic [7:0][37:0]        next_z;
  logic [31:0]             next_scalar_a;
  logic [37:0]             next_scalar_b;

  // issue registers
  logic [LANES-1:0][3:0]   a_select;
  logic [LANES-1:0][3:0]   b_select;
  logic [LANES-1:0][1:0]   lane_mode;
  logic                    conj_a;
  logic                    conj_b;
  logic [SLOT_BITS-1:0]    lane_slot;
  logic [7:0][31:0]        x_bus;
  logic [7:0]              x_conj;
  logic [3:0][31:0]        y_bus;
  logic [7:0][37:0]        z_bus;
  logic [31:0]             scalar_a;
  logic [37:0]             scalar_b;

  // chain step tags, from the issue registers to the lane products
  logic [PRODUCT_DELAY:0]                 tag_valid;
  logic [PRODUCT_DELAY:0][LOCAL_BITS-1:0] tag_path;
  logic [PRODUCT_DELAY:0][2:0]            tag_code;
  logic [PRODUCT_DELAY:0][1:0]            tag_column;
  logic [PRODUCT_DELAY:0][GROUP_BITS-1:0] tag_group;
  logic                    product_valid;
  logic [LOCAL_BITS-1:0]   product_path;
  logic [2:0]              product_code;
  logic [1:0]              product_column;
  logic [GROUP_BITS-1:0]   product_group;
  logic                    product_last;
  logic                    sum_in;
  logic [LANES-1:0]        sum_mask;
  logic                    sum_valid;
  logic [TAG_BITS-1:0]     sum_tag;
  logic signed [38:0]      sum_re;
  logic signed [38:0]      sum_im;

  // lanes
  logic [LANES-1:0][15:0]  lane_a_re;
  logic [LANES-1:0][15:0]  lane_a_im;
  logic [LANES-1:0][18:0]  lane_b_re;
  logic [LANES-1:0][18:0]  lane_b_im;
  logic [LANES-1:0]        lane_conj_a;
  logic [LANES-1:0]        lane_conj_in;
  logic [SLOT_BITS-1:0]    read_slot;
  logic [LANES-1:0][35:0]  product_re;
  logic [LANES-1:0][35:0]  product_im;
  logic [LANES-1:0][39:0]  acc_re;
  logic [LANES-1:0][39:0]  acc_im;

  // phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      second_group <= 1'b0;
      cov_start <= 1'b0;
      sub_start <= 1'b0;
      scan_start <= 1'b0;
      path_valid <= '0;
    end else begin
      cov_start <= 1'b0;
      sub_start <= 1'b0;
      scan_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (ifft_done) begin
            phase <= PHASE_COVARIANCE;
            cov_start <= 1'b1;
          end
        end
        PHASE_COVARIANCE: begin
          second_group <= 1'b0;
          if (cov_done) begin
            phase <= PHASE_SUBSPACE;
            sub_start <= 1'b1;
          end
        end
        PHASE_SUBSPACE: begin
          if (!sub_start && init_count == 7'd0 && !chains_start && chain_finished == '1) begin
            phase <= PHASE_SCAN;
            scan_start <= 1'b1;
          end
        end
        PHASE_SCAN: begin
          if (scan_done) begin
            if (ACTIVE_PATHS == 2 && !second_group) begin
              phase <= PHASE_SUBSPACE;
              sub_start <= 1'b1;
              second_group <= 1'b1;
            end else begin
              phase <= PHASE_RESULTS;
              for (int path = 0; path < 4; path++) begin
                path_valid[path] <= snapshots[path] >= min_snapshots;
              end
            end
          end
        end
        default: begin
          if (music_results_take) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && ifft_done) begin
      slot <= proc_slot;
      received <= proc_received;
      m0 <= peak_m0;
    end
  end

  assign first_path = (ACTIVE_PATHS == 2 && second_group) ? 2'd2 : 2'd0;

  // Each group of paths starts from the identity, written into the column
  // store through its R*Q port before the chains start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      chains_start <= 1'b0;
    end else begin
      chains_start <= init_count == 7'd1;
      if (sub_start) begin
        init_count <= 7'(INIT_STEPS);
      end else if (init_count != 7'd0) begin
        init_count <= init_count - 7'd1;
      end
    end
  end

  assign init_write = init_count != 7'd0;
  assign init_path = LOCAL_BITS'((init_count - 7'd1) / 7'(RQ_STEPS));
  assign init_step = RQ_STEP_BITS'((init_count - 7'd1) % 7'(RQ_STEPS));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      init_data[lane] = '0;
      for (int step = 0; step < RQ_STEPS; step++) begin
        if (init_step == RQ_STEP_BITS'(step) && (step * LANES + lane) < 32
            && (step * LANES + lane) / 4 == (step * LANES + lane) % 4) begin
          init_data[lane] = 32'h0000_4000;
        end
      end
    end
  end

  assign lanes_enable = phase == PHASE_COVARIANCE || phase == PHASE_SUBSPACE || phase == PHASE_SCAN;
  assign window_enable = phase == PHASE_COVARIANCE;
  assign music_results_valid = phase == PHASE_RESULTS;
  assign music_idle = phase == PHASE_IDLE;
  assign music_busy = phase != PHASE_IDLE;
  assign path_m0 = m0;
  assign path_t1 = scan_t1;
  assign path_dmin = scan_dmin;
  assign path_snapshots = snapshots;

  // covariance
  pbr_music_cov #(
    .LANES (LANES)
  ) u_cov (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (cov_start),
    .slot            (slot),
    .received        (received),
    .done            (cov_done),
    .stream_start    (stream_start),
    .stream_path     (stream_path),
    .stream_base     (stream_base),
    .stream_received (stream_received),
    .window_advance  (window_advance),
    .window_ready    (window_ready),
    .snapshot_valid  (snapshot_valid),
    .issue_valid     (cov_issue),
    .issue_step      (cov_step),
    .issue_a_select  (cov_a_select),
    .issue_b_select  (cov_b_select),
    .issue_mode      (cov_mode),
    .read_active     (cov_read),
    .read_slot       (cov_read_slot),
    .lane_acc_re     (acc_re),
    .lane_acc_im     (acc_im),
    .write_valid     (cov_write),
    .write_address   (cov_write_address),
    .write_data      (cov_write_data),
    .snapshots       (snapshots)
  );

  // R*Q
  pbr_music_rq #(
    .LANES        (LANES),
    .ACTIVE_PATHS (ACTIVE_PATHS)
  ) u_rq (
    .clk            (clk),
    .rst_n          (rst_n),
    .first_path     (first_path),
    .request        (rq_request),
    .done           (rq_done),
    .issue_want     (rq_want),
    .issue_grant    (rq_grant),
    .issue_path     (rq_path),
    .issue_row      (rq_row),
    .issue_step     (rq_step),
    .issue_a_select (rq_a_select),
    .issue_b_select (rq_b_select),
    .issue_mode     (rq_mode),
    .r_column       (r_column),
    .r_conj         (r_conj),
    .work_req       (work_p1_req),
    .work_addr      (work_p1_addr),
    .work_rdata     (work_p1_rdata),
    .read_active    (rq_read),
    .read_slot      (rq_read_slot),
    .lane_acc_re    (acc_re),
    .lane_acc_im    (acc_im),
    .q_write        (rq_q_write),
    .q_path         (rq_q_path),
    .q_step         (rq_q_step),
    .q_data         (rq_q_data)
  );

  // column chains
  for (genvar path = 0; path < ACTIVE_PATHS; path++) begin : g_chain
    pbr_music_column #(
      .LANES (LANES)
    ) u_column (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (chains_start),
      .finished      (chain_finished[path]),
      .rq_request    (rq_request[path]),
      .rq_done       (rq_done[path]),
      .column_select (chain_column[path]),
      .column_data   (chain_data[path]),
      .op_request    (chain_request[path]),
      .op_code       (chain_code[path]),
      .op_column     (chain_op_column[path]),
      .op_grant      (chain_grant[path]),
      .op_last       (group_last),
      .z_vector      (chain_z[path]),
      .scalar_a      (chain_scalar_a[path]),
      .scalar_b      (chain_scalar_b[path]),
      .result_valid  (chain_result[path]),
      .result_code   (product_code),
      .result_group  (product_group),
      .result_re     (product_re),
      .result_im     (product_im),
      .sum_valid     (chain_sum[path]),
      .sum_energy    (sum_tag[1]),
      .sum_last      (sum_tag[0]),
      .sum_re        (sum_re),
      .sum_im        (sum_im)
    );
  end

  // A chain holds the lanes for all groups of its step, and the lowest
  // requesting path goes first. R*Q takes the cycles that no chain wants.
  always_comb begin
    chain_pick = 1'b0;
    pick_path = '0;
    if (locked) begin
      chain_pick = 1'b1;
      pick_path = lock_path;
    end else if (phase == PHASE_SUBSPACE) begin
      for (int path = ACTIVE_PATHS - 1; path >= 0; path--) begin
        if (chain_request[path]) begin
          chain_pick = 1'b1;
          pick_path = LOCAL_BITS'(path);
        end
      end
    end
    chain_grant = '0;
    chain_grant[pick_path] = chain_pick;
  end

  assign group_last = group == GROUP_BITS'(GROUPS - 1);
  assign pick_code = chain_code[pick_path];
  assign pick_column = chain_op_column[pick_path];
  assign rq_grant = phase == PHASE_SUBSPACE && !chain_pick && rq_want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_path <= '0;
      group <= '0;
    end else if (chain_pick) begin
      locked <= !group_last;
      lock_path <= pick_path;
      group <= group_last ? '0 : group + GROUP_BITS'(1);
    end
  end

  // subspace columns
  assign row_path = (phase == PHASE_SCAN) ? scan_path : rq_path;
  assign row_index = (phase == PHASE_SCAN) ? scan_row : rq_row;
  assign scale_write = product_valid && product_code == OP_SCALE;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scale_data[lane] = {product_im[lane][31:16], product_re[lane][31:16]};
    end
  end

  assign store_write = init_write || rq_q_write;
  assign store_path = init_write ? init_path : rq_q_path;
  assign store_step = init_write ? init_step : rq_q_step;
  assign store_data = init_write ? init_data : rq_q_data;

  pbr_music_qstore #(
    .LANES        (LANES),
    .ACTIVE_PATHS (ACTIVE_PATHS)
  ) u_qstore (
    .clk          (clk),
    .rq_write     (store_write),
    .rq_path      (store_path),
    .rq_step      (store_step),
    .rq_data      (store_data),
    .scale_write  (scale_write),
    .scale_path   (product_path),
    .scale_column (product_column),
    .scale_group  (product_group),
    .scale_data   (scale_data),
    .row_path     (row_path),
    .row_index    (row_index),
    .row_data     (row_data),
    .column_path  (pick_path),
    .column_index (pick_column),
    .column_data  (column_data),
    .chain_column (chain_column),
    .chain_data   (chain_data)
  );

  // scan
  pbr_music_scan #(
    .LANES        (LANES),
    .ACTIVE_PATHS (ACTIVE_PATHS)
  ) u_scan (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (scan_start),
    .first_path      (first_path),
    .m0              (m0),
    .threshold       (music_threshold),
    .done            (scan_done),
    .issue_valid     (scan_issue),
    .issue_path      (scan_path),
    .issue_row       (scan_row),
    .issue_slot      (scan_slot),
    .issue_a_select  (scan_a_select),
    .issue_mode      (scan_mode),
    .steer           (steer),
    .read_active     (scan_read),
    .read_slot       (scan_read_slot),
    .lane_acc_re     (acc_re),
    .lane_acc_im     (acc_im),
    .profile_write   (profile_write),
    .profile_address (profile_address),
    .profile_data    (profile_data),
    .t1              (scan_t1),
    .dmin            (scan_dmin)
  );

  // the step of this cycle
  always_comb begin
    next_a_select = '0;
    next_b_select = '0;
    next_mode = '0;
    next_conj_a = 1'b0;
    next_conj_b = 1'b0;
    next_slot = '0;
    next_x = '0;
    next_x_conj = '0;
    next_y = '0;
    next_z = '0;
    next_scalar_a = '0;
    next_scalar_b = '0;
    if (phase == PHASE_COVARIANCE && cov_issue) begin
      next_a_select = cov_a_select;
      next_b_select = cov_b_select;
      next_mode = cov_mode;
      next_conj_b = 1'b1;
      next_slot = SLOT_BITS'(cov_step);
      for (int n = 0; n < 8; n++) begin
        next_x[n] = window_words[n];
        next_z[n] = {{3{window_words[n][31]}}, window_words[n][31:16],
                     {3{window_words[n][15]}}, window_words[n][15:0]};
      end
    end else if (chain_pick) begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (pick_code)
          OP_DOT: begin
            next_a_select[lane] = A_VECTOR + 4'((int'(group) * LANES + lane) % 8);
            next_b_select[lane] = B_Z + 4'((int'(group) * LANES + lane) % 8);
          end
          OP_UPDATE: begin
            next_a_select[lane] = A_VECTOR + 4'((int'(group) * LANES + lane) % 8);
            next_b_select[lane] = B_SCALAR;
          end
          OP_NORM: begin
            next_a_select[lane] = A_SCALAR;
            next_b_select[lane] = B_Z + 4'((int'(group) * LANES + lane) % 8);
          end
          OP_ENERGY: begin
            next_a_select[lane] = A_VECTOR + 4'((int'(group) * LANES + lane) % 8);
            next_b_select[lane] = B_Z + 4'((int'(group) * LANES + lane) % 8);
          end
          default: begin
            next_a_select[lane] = A_VECTOR + 4'((int'(group) * LANES + lane) % 8);
            next_b_select[lane] = B_SCALAR;
          end
        endcase
      end
      next_conj_a = pick_code == OP_DOT;
      next_conj_b = pick_code == OP_ENERGY;
      for (int n = 0; n < 8; n++) begin
        if (pick_code == OP_ENERGY || pick_code == OP_SCALE) begin
          next_x[n] = {chain_z[pick_path][n][34:19], chain_z[pick_path][n][15:0]};
        end else begin
          next_x[n] = column_data[n];
        end
      end
      next_z = chain_z[pick_path];
      next_scalar_a = chain_scalar_a[pick_path];
      next_scalar_b = chain_scalar_b[pick_path];
    end else if (rq_grant) begin
      next_a_select = rq_a_select;
      next_b_select = rq_b_select;
      next_mode = rq_mode;
      next_slot = SLOT_BITS'(rq_step);
      next_x = r_column;
      next_x_conj = r_conj;
      next_y = row_data;
    end else if (phase == PHASE_SCAN && scan_issue) begin
      next_a_select = scan_a_select;
      for (int lane = 0; lane < LANES; lane++) begin
        next_b_select[lane] = B_STEER;
      end
      next_mode = scan_mode;
      next_conj_a = 1'b1;
      next_conj_b = 1'b1;
      next_slot = SLOT_BITS'(scan_slot);
      next_y = row_data;
    end
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_mode <= '0;
    end else begin
      lane_mode <= next_mode;
    end
  end

  always_ff @(posedge clk) begin
    a_select <= next_a_select;
    b_select <= next_b_select;
    conj_a <= next_conj_a;
    conj_b <= next_conj_b;
    lane_slot <= next_slot;
    x_bus <= next_x;
    x_conj <= next_x_conj;
    y_bus <= next_y;
    z_bus <= next_z;
    scalar_a <= next_scalar_a;
    scalar_b <= next_scalar_b;
  end

  // chain step tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[PRODUCT_DELAY-1:0], chain_pick};
    end
  end

  always_ff @(posedge clk) begin
    tag_path <= {tag_path[PRODUCT_DELAY-1:0], pick_path};
    tag_code <= {tag_code[PRODUCT_DELAY-1:0], pick_code};
    tag_column <= {tag_column[PRODUCT_DELAY-1:0], pick_column};
    tag_group <= {tag_group[PRODUCT_DELAY-1:0], group};
  end

  assign product_valid = tag_valid[PRODUCT_DELAY];
  assign product_path = tag_path[PRODUCT_DELAY];
  assign product_code = tag_code[PRODUCT_DELAY];
  assign product_column = tag_column[PRODUCT_DELAY];
  assign product_group = tag_group[PRODUCT_DELAY];
  assign product_last = product_group == GROUP_BITS'(GROUPS - 1);

  always_comb begin
    chain_result = '0;
    chain_result[product_path] = product_valid
                                 && (product_code == OP_UPDATE || product_code == OP_NORM
                                     || product_code == OP_SCALE);
  end

  // lane sums of the dot products and energies
  assign sum_in = product_valid && (product_code == OP_DOT || product_code == OP_ENERGY);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_mask[lane] = int'(product_group) * LANES + lane < 8;
    end
  end

  pbr_music_tree #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_in),
    .in_tag    ({product_path, product_code == OP_ENERGY, product_last}),
    .in_mask   (sum_mask),
    .in_re     (product_re),
    .in_im     (product_im),
    .out_valid (sum_valid),
    .out_tag   (sum_tag),
    .out_re    (sum_re),
    .out_im    (sum_im)
  );

  always_comb begin
    chain_sum = '0;
    chain_sum[sum_tag[TAG_BITS-1:2]] = sum_valid;
  end

  // window and crossbar
  assign lane_conj_in = {LANES{conj_a}};

  pbr_window #(
    .LANES (LANES)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .window_enable   (window_enable),
    .stream_start    (stream_start),
    .stream_path     (stream_path),
    .stream_base     (stream_base),
    .stream_received (stream_received),
    .window_advance  (window_advance),
    .window_ready    (window_ready),
    .snapshot_valid  (snapshot_valid),
    .window_words    (window_words),
    .tone_req        (tone_p0_req),
    .tone_addr       (tone_p0_addr),
    .tone_grant      (tone_p0_grant),
    .tone_rdata      (tone_p0_rdata),
    .x_bus           (x_bus),
    .x_conj          (x_conj),
    .y_bus           (y_bus),
    .z_bus           (z_bus),
    .scalar_a        (scalar_a),
    .scalar_b        (scalar_b),
    .steer           (steer),
    .a_select        (a_select),
    .b_select        (b_select),
    .conj_a_in       (lane_conj_in),
    .lane_a_re       (lane_a_re),
    .lane_a_im       (lane_a_im),
    .lane_b_re       (lane_b_re),
    .lane_b_im       (lane_b_im),
    .lane_conj_a     (lane_conj_a)
  );

  // lanes
  always_comb begin
    read_slot = '0;
    if (cov_read) begin
      read_slot = SLOT_BITS'(cov_read_slot);
    end else if (rq_read) begin
      read_slot = SLOT_BITS'(rq_read_slot);
    end else if (scan_read) begin
      read_slot = SLOT_BITS'(scan_read_slot);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pbr_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .lane_enable (lanes_enable),
      .a_re        (lane_a_re[lane]),
      .a_im        (lane_a_im[lane]),
      .b_re        (lane_b_re[lane]),
      .b_im        (lane_b_im[lane]),
      .conj_a      (lane_conj_a[lane]),
      .conj_b      (conj_b),
      .acc_mode    (lane_mode[lane]),
      .acc_slot    (lane_slot),
      .read_slot   (read_slot),
      .product_re  (product_re[lane]),
      .product_im  (product_im[lane]),
      .acc_re      (acc_re[lane]),
      .acc_im      (acc_im[lane])
    );
  end

  // memory requests, all zero while idle
  for (genvar bank = 0; bank < 2; bank++) begin : g_work
    assign work_p0_req[bank] = cov_write;
    assign work_p0_we[bank] = cov_write;
    assign work_p0_wmask[bank] = {4{cov_write}};
    assign work_p0_addr[bank] = cov_write ? cov_write_address : 8'd0;
    assign work_p0_wdata[bank] = cov_write ? cov_write_data : 32'd0;
  end

  assign profile_p0_req = profile_write;
  assign profile_p0_we = profile_write;
  assign profile_p0_wmask = {4{profile_write}};
  assign profile_p0_addr = profile_write ? profile_address : 9'd0;
  assign profile_p0_wdata = profile_write ? profile_data : 32'd0;

endmodule
