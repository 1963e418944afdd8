// Snapshot window over one path's tone bank, and the lane operand crossbar.
//
// A stream reads channels 0 to 78 of one slot in order, one request a cycle
// while a four-word queue has room, and puts 0 in place of a channel that
// was not received without reading it. The window holds the last eight words
// with their received bits. It is ready when it holds the eight words of the
// current snapshot and moves on by one word when the sequencer advances it.
// A read that waits for its grant only delays the queue, so the sequencer
// sees a late ready and never a wrong snapshot. The sequencer registers the
// window words onto its vector and z buses, and the crossbar gives every
// lane its operand a from the vector bus, the row bus or a scalar, and
// operand b from the z bus, the row bus, a scalar or the lane's own steering
// value.
module pbr_window #(
  parameter int LANES = pbr_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   window_enable,

  // stream control
  input  logic                   stream_start,
  input  logic [1:0]             stream_path,
  input  logic [8:0]             stream_base,
  input  logic [79:0]            stream_received,
  input  logic                   window_advance,
  output logic                   window_ready,
  output logic                   snapshot_valid,
  output logic [7:0][31:0]       window_words,

  // tone bank port 0 reads
  output logic [3:0]             tone_req,
  output logic [3:0][8:0]        tone_addr,
  input  logic [3:0]             tone_grant,
  input  logic [3:0][31:0]       tone_rdata,

  // crossbar sources
  input  logic [7:0][31:0]       x_bus,
  input  logic [7:0]             x_conj,
  input  logic [3:0][31:0]       y_bus,
  input  logic [7:0][37:0]       z_bus,
  input  logic [31:0]            scalar_a,
  input  logic [37:0]            scalar_b,
  input  logic [LANES-1:0][31:0] steer,

  // crossbar selects and lane operands
  input  logic [LANES-1:0][3:0]  a_select,
  input  logic [LANES-1:0][3:0]  b_select,
  input  logic [LANES-1:0]       conj_a_in,
  output logic [LANES-1:0][15:0] lane_a_re,
  output logic [LANES-1:0][15:0] lane_a_im,
  output logic [LANES-1:0][18:0] lane_b_re,
  output logic [LANES-1:0][18:0] lane_b_im,
  output logic [LANES-1:0]       lane_conj_a
);

  localparam int QUEUE_DEPTH = 4;

  logic gclk;

  // stream state
  logic                   active;
  logic [1:0]             path;
  logic [8:0]             base;
  logic [79:0]            received;
  logic [127:0]           received_padded;
  logic [6:0]             channel;
  logic                   channel_received;
  logic                   want;
  logic                   taken;
  logic                   flight_valid_1;
  logic                   flight_valid_2;
  logic                   flight_received_1;
  logic                   flight_received_2;
  logic [31:0]            arriving;

  // word queue
  logic [QUEUE_DEPTH-1:0][32:0] queue;
  logic [2:0]             queue_count;
  logic [2:0]             credit_used;
  logic                   push;
  logic                   pop;
  logic [32:0]            head;

  // window
  logic [7:0][31:0]       words;
  logic [7:0]             word_received;
  logic [3:0]             filled;
  logic                   drop_pending;

  // crossbar
  logic [15:0][31:0]      a_sources;
  logic [15:0]            a_conj_sources;
  logic [LANES-1:0][15:0][37:0] b_sources;

  pbr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (window_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // read requests
  assign received_padded = {48'd0, received};
  assign channel_received = received_padded[channel];
  assign credit_used = queue_count + 3'(flight_valid_1) + 3'(flight_valid_2);
  assign want = active && channel < 7'd79 && credit_used < 3'(QUEUE_DEPTH);
  assign taken = want && (!channel_received || tone_grant[path]);

  always_comb begin
    tone_req = '0;
    tone_addr = '0;
    if (want && channel_received) begin
      tone_req[path] = 1'b1;
      tone_addr[path] = base + 9'(channel);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      channel <= '0;
      flight_valid_1 <= 1'b0;
      flight_valid_2 <= 1'b0;
    end else if (stream_start) begin
      active <= 1'b1;
      channel <= '0;
      flight_valid_1 <= 1'b0;
      flight_valid_2 <= 1'b0;
    end else begin
      if (taken) begin
        channel <= channel + 7'd1;
      end
      flight_valid_1 <= taken;
      flight_valid_2 <= flight_valid_1;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream_start) begin
      path <= stream_path;
      base <= stream_base;
      received <= stream_received;
    end
    flight_received_1 <= channel_received;
    flight_received_2 <= flight_received_1;
  end

  // The bank's output register holds our word two cycles after the take.
  assign arriving = flight_received_2 ? tone_rdata[path] : 32'd0;
  assign push = flight_valid_2;
  assign head = queue[0];
  assign pop = queue_count != 3'd0 && (filled != 4'd8 || drop_pending || window_advance);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (stream_start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < QUEUE_DEPTH; n++) begin
      if (pop) begin
        if (n + 1 < QUEUE_DEPTH && 3'(n + 1) < queue_count) begin
          queue[n] <= queue[n + 1];
        end
        if (push && 3'(n + 1) == queue_count) begin
          queue[n] <= {flight_received_2, arriving};
        end
      end else if (push && 3'(n) == queue_count) begin
        queue[n] <= {flight_received_2, arriving};
      end
    end
  end

  // sliding window
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      drop_pending <= 1'b0;
    end else if (stream_start) begin
      filled <= '0;
      drop_pending <= 1'b0;
    end else begin
      if (pop && filled != 4'd8) begin
        filled <= filled + 4'd1;
      end
      if (pop) begin
        drop_pending <= 1'b0;
      end else if (window_advance) begin
        drop_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      for (int n = 0; n < 7; n++) begin
        words[n] <= words[n + 1];
        word_received[n] <= word_received[n + 1];
      end
      words[7] <= head[31:0];
      word_received[7] <= head[32];
    end
  end

  assign window_ready = filled == 4'd8 && !drop_pending;
  assign snapshot_valid = &word_received;

  assign window_words = words;

  // Operand a has 13 sources and b has 14, padded with zeros to 16 so that
  // every select reads a defined entry.
  always_comb begin
    a_sources = '0;
    a_conj_sources = '0;
    for (int n = 0; n < 8; n++) begin
      a_sources[n] = x_bus[n];
      a_conj_sources[n] = x_conj[n];
    end
    for (int n = 0; n < 4; n++) begin
      a_sources[8 + n] = y_bus[n];
    end
    a_sources[12] = scalar_a;
  end

  always_comb begin
    b_sources = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 8; n++) begin
        b_sources[lane][n] = z_bus[n];
      end
      for (int n = 0; n < 4; n++) begin
        b_sources[lane][8 + n] = {{3{y_bus[n][31]}}, y_bus[n][31:16], {3{y_bus[n][15]}}, y_bus[n][15:0]};
      end
      b_sources[lane][12] = scalar_b;
      b_sources[lane][13] = {{3{steer[lane][31]}}, steer[lane][31:16],
                             {3{steer[lane][15]}}, steer[lane][15:0]};
    end
  end

  // per-lane selection
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_a_re[lane] = a_sources[a_select[lane]][15:0];
      lane_a_im[lane] = a_sources[a_select[lane]][31:16];
      lane_conj_a[lane] = conj_a_in[lane] ^ a_conj_sources[a_select[lane]];
      lane_b_re[lane] = b_sources[lane][b_select[lane]][18:0];
      lane_b_im[lane] = b_sources[lane][b_select[lane]][37:19];
    end
  end

endmodule
