// Result stream, reject queue and reject flag
//
// REJECT and ABORT words from the intake wait in a four-entry queue. When
// the lanes offer a procedure's path results and the result buffer is empty,
// we copy them with the intake's counts of the procedure and send a HEADER
// and four PATH words from the buffer. At every word boundary of the output
// register a queued word goes first, and an offered word stays until taken.
module pbr_result (
  input  logic             clk,
  input  logic             rst_n,

  // reject queue
  input  logic             queue_push,
  /* verilator lint_off UNUSEDSIGNAL */
  // REJECT and ABORT words have no fields below bit 29, which the change order reserves
  input  logic [63:0]      queue_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]       queue_free,

  // reject flag
  input  logic             rej_event,
  input  logic [1:0]       rej_event_path,
  input  logic [6:0]       rej_event_channel,
  output logic             rej_valid,
  output logic [1:0]       rej_path,
  output logic [6:0]       rej_channel,

  // procedure results
  input  logic             music_results_valid,
  output logic             music_results_take,
  input  logic [3:0]       path_valid,
  input  logic [3:0][6:0]  path_m0,
  input  logic [3:0][6:0]  path_t1,
  input  logic [3:0][15:0] path_dmin,
  input  logic [3:0][6:0]  path_snapshots,
  input  logic [7:0]       proc_number,
  input  logic [8:0]       proc_accepted,
  input  logic [8:0]       proc_rejected,
  output logic             proc_release,
  output logic             event_done,

  // result stream
  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_LOW = 29;

  logic [QUEUE_DEPTH-1:0][63:QUEUE_LOW] queue_words;
  logic [1:0]                           queue_read;
  logic [1:0]                           queue_write;
  logic                                 queue_empty;
  logic                                 queue_pop;

  logic                                 take;
  logic                                 buffer_full;
  logic [2:0]                           word_index;
  logic [1:0]                           word_path;
  logic [7:0]                           buffer_number;
  logic [8:0]                           buffer_accepted;
  logic [8:0]                           buffer_rejected;
  logic [3:0]                           buffer_valid;
  logic [3:0][6:0]                      buffer_m0;
  logic [3:0][6:0]                      buffer_t1;
  logic [3:0][15:0]                     buffer_dmin;
  logic [3:0][6:0]                      buffer_snapshots;
  logic [63:0]                          header_word;
  logic [63:0]                          path_word;
  logic [63:0]                          buffer_word;

  logic                                 load;
  logic                                 buffer_send;

  // reject flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rej_valid <= 1'b0;
      rej_path <= 2'd0;
      rej_channel <= 7'd0;
    end else begin
      rej_valid <= rej_event;
      if (rej_event) begin
        rej_path <= rej_event_path;
        rej_channel <= rej_event_channel;
      end
    end
  end

  // reject queue
  assign queue_empty = (queue_free == 3'(QUEUE_DEPTH));
  assign load = !res_valid || res_ready;
  assign queue_pop = load && !queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_free <= 3'(QUEUE_DEPTH);
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_free <= queue_free - 3'(queue_push) + 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_words[queue_write] <= queue_word[63:QUEUE_LOW];
    end
  end

  // The intake keeps room for every tone in flight, so a push into a full
  // queue is a design error.
  always_ff @(posedge clk) begin
    assert ((queue_push && queue_free == 3'd0) !== 1'b1)
      else $error("%m: push into a full reject queue");
  end

  // result buffer
  assign take = music_results_take;
  assign buffer_send = load && queue_empty && buffer_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      music_results_take <= 1'b0;
      buffer_full <= 1'b0;
      word_index <= 3'd0;
    end else begin
      music_results_take <= music_results_valid && !buffer_full && !take;
      if (take) begin
        buffer_full <= 1'b1;
      end else if (buffer_send && word_index == 3'd4) begin
        buffer_full <= 1'b0;
      end
      if (take) begin
        word_index <= 3'd0;
      end else if (buffer_send) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      buffer_number <= proc_number;
      buffer_accepted <= proc_accepted;
      buffer_rejected <= proc_rejected;
      buffer_valid <= path_valid;
      buffer_m0 <= path_m0;
      buffer_t1 <= path_t1;
      buffer_dmin <= path_dmin;
      buffer_snapshots <= path_snapshots;
    end
  end

  assign proc_release = take;
  assign event_done = take;

  // result words
  assign word_path = 2'(word_index - 3'd1);

  assign header_word = {pbr_pkg::RES_HEADER, buffer_number, buffer_valid, buffer_accepted, buffer_rejected, 30'd0};
  assign path_word = {pbr_pkg::RES_PATH, buffer_number, word_path, buffer_valid[word_path], buffer_m0[word_path], buffer_t1[word_path], buffer_dmin[word_path], buffer_snapshots[word_path], 12'd0};
  assign buffer_word = (word_index == 3'd0) ? header_word : path_word;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else if (load) begin
      res_valid <= !queue_empty || buffer_full;
      if (!queue_empty) begin
        res_data <= {queue_words[queue_read], 29'd0};
      end else if (buffer_full) begin
        res_data <= buffer_word;
      end
    end
  end

endmodule
