// Column chain of one path's subspace iteration.
//
// For each round the chain asks for the path's R*Q, then takes the four
// normalized columns of Z in turn. The head of the chain projects a column
// off every earlier new column with a dot product and an update and
// normalizes it again, and the tail forms its energy, square root and
// reciprocal and scales it to unit length. Head and tail work on different
// columns in two z registers, so the next column's early projections run
// while the tail waits for its square root. All vector steps run on the
// lanes, one group of LANES elements a cycle.
module pbr_music_column #(
  parameter int LANES = pbr_pkg::LANES,
  parameter int GROUPS = (8 + LANES - 1) / LANES,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   finished,

  // R*Q of the round
  output logic                   rq_request,
  input  logic                   rq_done,

  // own path's columns
  output logic [1:0]             column_select,
  input  logic [7:0][31:0]       column_data,

  // vector steps
  output logic                   op_request,
  output logic [2:0]             op_code,
  output logic [1:0]             op_column,
  input  logic                   op_grant,
  input  logic                   op_last,
  output logic [7:0][37:0]       z_vector,
  output logic [31:0]            scalar_a,
  output logic [37:0]            scalar_b,

  // element results of a group and lane sums
  input  logic                   result_valid,
  input  logic [2:0]             result_code,
  input  logic [GROUP_BITS-1:0]  result_group,
  input  logic [LANES-1:0][35:0] result_re,
  input  logic [LANES-1:0][35:0] result_im,
  input  logic                   sum_valid,
  input  logic                   sum_energy,
  input  logic                   sum_last,
  input  logic signed [38:0]     sum_re,
  input  logic signed [38:0]     sum_im
);

  localparam logic [2:0] OP_DOT = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_NORM = 3'd2;
  localparam logic [2:0] OP_ENERGY = 3'd3;
  localparam logic [2:0] OP_SCALE = 3'd4;

  typedef enum logic [3:0] {
    HEAD_IDLE,
    HEAD_PRODUCT,
    HEAD_LOAD,
    HEAD_NEXT,
    HEAD_DOT,
    HEAD_DOT_WAIT,
    HEAD_UPDATE,
    HEAD_UPDATE_WAIT,
    HEAD_PREPARE,
    HEAD_NORM,
    HEAD_NORM_WAIT,
    HEAD_HANDOVER,
    HEAD_ROUND_END,
    HEAD_DONE
  } head_state_t;

  typedef enum logic [2:0] {
    TAIL_IDLE,
    TAIL_ENERGY,
    TAIL_ENERGY_WAIT,
    TAIL_ROOT,
    TAIL_RECIPROCAL,
    TAIL_SCALE,
    TAIL_SCALE_WAIT
  } tail_state_t;

  head_state_t head_state;
  tail_state_t tail_state;
  logic [3:0]  round;
  logic [1:0]  head_column;
  logic [1:0]  earlier;
  logic [1:0]  tail_column;
  logic [2:0]  completed;
  logic        last_group;
  logic        norm_done;
  logic        handover;

  // step selection
  logic        head_wants;
  logic        tail_wants;
  logic        tail_picked;
  logic        pick_locked;
  logic        pick_tail;
  logic        head_bank;
  logic        tail_bank;
  logic        bank;

  logic [1:0][7:0][18:0] z_re;
  logic [1:0][7:0][18:0] z_im;
  logic signed [39:0] dot_re;
  logic signed [39:0] dot_im;
  logic signed [39:0] next_dot_re;
  logic signed [39:0] next_dot_im;
  logic [39:0] energy;
  logic [39:0] next_energy;
  logic signed [18:0] d_re;
  logic signed [18:0] d_im;
  logic [15:0] norm_factor;
  logic        norm_right;
  logic [18:0] magnitude;
  logic [4:0]  length;
  logic        root_start;
  logic        root_done;
  logic [16:0] root;
  logic        recip_start;
  logic        recip_done;
  logic [17:0] reciprocal;
  logic [17:0] r;

  logic               held_valid;
  logic               held_energy;
  logic               held_last;
  logic signed [38:0] held_re;
  logic signed [38:0] held_im;

  function automatic logic [18:0] abs19(input logic [18:0] value);
    abs19 = value[18] ? -value : value;
  endfunction

  assign last_group = result_group == GROUP_BITS'(GROUPS - 1);
  assign norm_done = head_state == HEAD_NORM_WAIT && result_valid && result_code == OP_NORM && last_group;

  // The tail takes the head's column as soon as both are done with theirs.
  assign handover = tail_state == TAIL_IDLE && (head_state == HEAD_HANDOVER || norm_done);
  assign head_bank = head_column[0];
  assign tail_bank = tail_column[0];

  // head: projections and the second norm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_IDLE;
      round <= '0;
      head_column <= '0;
      earlier <= '0;
    end else begin
      case (head_state)
        HEAD_IDLE, HEAD_DONE: begin
          if (start) begin
            head_state <= HEAD_PRODUCT;
            round <= '0;
          end
        end
        HEAD_PRODUCT: begin
          head_column <= '0;
          if (rq_done) begin
            head_state <= HEAD_LOAD;
          end
        end
        HEAD_LOAD: begin
          earlier <= '0;
          if (head_column == 2'd0) begin
            head_state <= HEAD_PREPARE;
          end else if (completed != 3'd0) begin
            head_state <= HEAD_DOT;
          end else begin
            head_state <= HEAD_NEXT;
          end
        end
        HEAD_NEXT: begin
          if (earlier == head_column) begin
            head_state <= HEAD_PREPARE;
          end else if (completed > 3'(earlier)) begin
            head_state <= HEAD_DOT;
          end
        end
        HEAD_DOT: begin
          if (op_grant && op_last && !pick_tail) begin
            head_state <= HEAD_DOT_WAIT;
          end
        end
        HEAD_DOT_WAIT: begin
          if (held_valid && !held_energy && held_last) begin
            head_state <= HEAD_UPDATE;
          end
        end
        HEAD_UPDATE: begin
          if (op_grant && op_last && !pick_tail) begin
            head_state <= HEAD_UPDATE_WAIT;
          end
        end
        HEAD_UPDATE_WAIT: begin
          if (result_valid && result_code == OP_UPDATE && last_group) begin
            earlier <= earlier + 2'd1;
            if (earlier + 2'd1 == head_column) begin
              head_state <= HEAD_PREPARE;
            end else if (completed > 3'(earlier + 2'd1)) begin
              head_state <= HEAD_DOT;
            end else begin
              head_state <= HEAD_NEXT;
            end
          end
        end
        HEAD_PREPARE: begin
          head_state <= HEAD_NORM;
        end
        HEAD_NORM: begin
          if (op_grant && op_last && !pick_tail) begin
            head_state <= HEAD_NORM_WAIT;
          end
        end
        HEAD_NORM_WAIT, HEAD_HANDOVER: begin
          if (handover) begin
            head_column <= head_column + 2'd1;
            head_state <= (head_column == 2'd3) ? HEAD_ROUND_END : HEAD_LOAD;
          end else if (norm_done) begin
            head_state <= HEAD_HANDOVER;
          end
        end
        default: begin
          if (completed == 3'd4) begin
            if (round == 4'd15) begin
              head_state <= HEAD_DONE;
            end else begin
              head_state <= HEAD_PRODUCT;
              round <= round + 4'd1;
            end
          end
        end
      endcase
    end
  end

  // tail: energy, square root, reciprocal and scaling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_state <= TAIL_IDLE;
      tail_column <= '0;
      completed <= '0;
    end else begin
      if (head_state == HEAD_PRODUCT) begin
        completed <= '0;
      end
      case (tail_state)
        TAIL_IDLE: begin
          if (handover) begin
            tail_state <= TAIL_ENERGY;
            tail_column <= head_column;
          end
        end
        TAIL_ENERGY: begin
          if (op_grant && op_last && pick_tail) begin
            tail_state <= TAIL_ENERGY_WAIT;
          end
        end
        TAIL_ENERGY_WAIT: begin
          if (held_valid && held_energy && held_last) begin
            tail_state <= TAIL_ROOT;
          end
        end
        TAIL_ROOT: begin
          if (root_done) begin
            tail_state <= TAIL_RECIPROCAL;
          end
        end
        TAIL_RECIPROCAL: begin
          if (recip_done) begin
            tail_state <= TAIL_SCALE;
          end
        end
        TAIL_SCALE: begin
          if (op_grant && op_last && pick_tail) begin
            tail_state <= TAIL_SCALE_WAIT;
          end
        end
        default: begin
          if (result_valid && result_code == OP_SCALE && last_group) begin
            tail_state <= TAIL_IDLE;
            completed <= completed + 3'd1;
          end
        end
      endcase
    end
  end

  assign finished = head_state == HEAD_DONE;
  assign rq_request = head_state == HEAD_PRODUCT;
  assign column_select = head_column;
  assign root_start = tail_state == TAIL_ENERGY_WAIT && held_valid && held_energy && held_last;
  assign recip_start = tail_state == TAIL_ROOT && root_done;

  // The tail goes first, and a step keeps its side for all of its groups.
  assign head_wants = head_state == HEAD_DOT || head_state == HEAD_UPDATE || head_state == HEAD_NORM;
  assign tail_wants = tail_state == TAIL_ENERGY || tail_state == TAIL_SCALE;
  assign pick_tail = pick_locked ? tail_picked : tail_wants;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_locked <= 1'b0;
      tail_picked <= 1'b0;
    end else if (op_grant) begin
      pick_locked <= !op_last;
      tail_picked <= pick_tail;
    end
  end

  assign op_request = head_wants || tail_wants;
  assign bank = pick_tail ? tail_bank : head_bank;

  always_comb begin
    if (pick_tail) begin
      op_code = (tail_state == TAIL_ENERGY) ? OP_ENERGY : OP_SCALE;
      op_column = tail_column;
    end else begin
      case (head_state)
        HEAD_DOT: op_code = OP_DOT;
        HEAD_UPDATE: op_code = OP_UPDATE;
        default: op_code = OP_NORM;
      endcase
      op_column = earlier;
    end
  end

  // Lane sums are registered here first, since the sum bus reaches every
  // chain and the 40-bit accumulate would not fit behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      held_energy <= sum_energy;
      held_last <= sum_last;
      held_re <= sum_re;
      held_im <= sum_im;
    end
  end

  // lane sums of the dot product and the energy
  assign next_dot_re = dot_re + 40'(held_re);
  assign next_dot_im = dot_im + 40'(held_im);
  assign next_energy = energy + 40'(held_re);

  always_ff @(posedge clk) begin
    if (head_state == HEAD_DOT) begin
      dot_re <= '0;
      dot_im <= '0;
    end else if (held_valid && !held_energy) begin
      dot_re <= next_dot_re;
      dot_im <= next_dot_im;
    end
    if (head_state == HEAD_DOT_WAIT && held_valid && !held_energy && held_last) begin
      assert (next_dot_re >>> 32 == 0 || next_dot_re >>> 32 == -1)
        else $error("%m: projection out of range");
      d_re <= 19'(next_dot_re >>> 14);
      d_im <= 19'(next_dot_im >>> 14);
    end
    if (tail_state == TAIL_ENERGY) begin
      energy <= '0;
    end else if (held_valid && held_energy) begin
      energy <= next_energy;
    end
  end

  // largest component magnitude of the head column and its bit length
  always_comb begin
    magnitude = '0;
    for (int i = 0; i < 8; i++) begin
      magnitude = magnitude | abs19(z_re[head_bank][i]) | abs19(z_im[head_bank][i]);
    end
    length = 5'd0;
    for (int b = 0; b < 19; b++) begin
      if (magnitude[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  // The lanes normalize z as a product with 2^(14 - b), or with 2^(28 - b)
  // and a shift by 14, so that the factor stays within the 16-bit operand.
  // A residue below 64 is rounding error only, so its factor is 0 and the
  // column drops out of Q.
  always_ff @(posedge clk) begin
    if (head_state == HEAD_PREPARE) begin
      norm_right <= length >= 5'd14;
      if (length < 5'd7) begin
        norm_factor <= '0;
      end else if (length >= 5'd14) begin
        norm_factor <= 16'd1 << (5'd28 - length);
      end else begin
        norm_factor <= 16'd1 << (5'd14 - length);
      end
    end
  end

  // z registers, one for the head column and one for the tail column
  always_ff @(posedge clk) begin
    if (head_state == HEAD_LOAD) begin
      for (int i = 0; i < 8; i++) begin
        z_re[head_bank][i] <= 19'(signed'(column_data[i][15:0]));
        z_im[head_bank][i] <= 19'(signed'(column_data[i][31:16]));
      end
    end else if (result_valid && (result_code == OP_UPDATE || result_code == OP_NORM)) begin
      for (int i = 0; i < 8; i++) begin
        if (result_group == GROUP_BITS'(i / LANES)) begin
          if (result_code == OP_UPDATE) begin
            z_re[head_bank][i] <= z_re[head_bank][i] - 19'(signed'(result_re[i % LANES]) >>> 14);
            z_im[head_bank][i] <= z_im[head_bank][i] - 19'(signed'(result_im[i % LANES]) >>> 14);
          end else if (norm_right) begin
            z_re[head_bank][i] <= 19'(signed'(result_re[i % LANES]) >>> 14);
            z_im[head_bank][i] <= 19'(signed'(result_im[i % LANES]) >>> 14);
          end else begin
            z_re[head_bank][i] <= 19'(result_re[i % LANES]);
            z_im[head_bank][i] <= 19'(result_im[i % LANES]);
          end
        end
      end
    end
  end

  // square root and reciprocal
  pbr_music_isqrt u_isqrt (
    .clk   (clk),
    .rst_n (rst_n),
    .start (root_start),
    .value (33'(next_energy)),
    .done  (root_done),
    .root  (root)
  );

  pbr_music_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .divisor  (root),
    .done     (recip_done),
    .quotient (reciprocal)
  );

  always_ff @(posedge clk) begin
    if (recip_done) begin
      r <= reciprocal;
    end
  end

  // bus contributions of the picked step
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      z_vector[i] = {z_im[bank][i], z_re[bank][i]};
    end
  end

  assign scalar_a = {16'd0, norm_factor};
  assign scalar_b = pick_tail ? {19'd0, 1'b0, r} : {d_im, d_re};

endmodule
