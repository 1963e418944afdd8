// Tone intake
//
// We pop at most one tone every 11 cycles. A first tone opens the next of
// the six tone slots in its pop cycle and aborts the open procedure, and a
// last tone queues its procedure for processing once the tone itself has been
// handled. The checker tests every tone of an open procedure, and in cycle 11
// we write an accepted tone with its received bit to the banks of its path,
// or queue the REJECT word of a rejected one.
module pbr_intake
  import pbr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // tone FIFO read side
  input  logic             head_valid,
  input  logic [79:0]      head_data,
  output logic             pop,
  input  logic             link_up,

  // register fields
  input  logic             enable,
  input  logic             hop_check,
  input  logic             amp_check,
  input  logic             slope_check,
  input  logic             replay_check,
  input  logic [15:0]      cfo_rate,
  input  logic [3:0]       amp_ratio,
  input  logic [3:0]       slope_tol,
  input  logic [7:0]       replay_tol,
  input  logic [1:0]       quality_min,

  // procedures for processing
  output logic             proc_valid,
  output logic [2:0]       proc_slot,
  output logic [7:0]       proc_number,
  output logic [8:0]       proc_accepted,
  output logic [8:0]       proc_rejected,
  input  logic             proc_start,
  input  logic             proc_release,
  output logic [3:0][79:0] proc_received,

  // rejects and the reject queue
  output logic             rej_event,
  output logic [1:0]       rej_event_path,
  output logic [6:0]       rej_event_channel,
  output logic             queue_push,
  output logic [63:0]      queue_word,
  input  logic [2:0]       queue_free,

  // status fields and interrupt events
  output logic [2:0]       busy_slots,
  output logic [7:0]       orphans,
  output logic             event_reject,
  output logic             event_abort,

  // hop memory port 1
  output logic             hop_p1_req,
  output logic [9:0]       hop_p1_addr,
  input  logic             hop_p1_rvalid,
  input  logic [6:0]       hop_p1_rdata,

  // tone banks
  output logic [3:0]       tone_p1_req,
  output logic [3:0][8:0]  tone_p1_addr,
  input  logic [3:0]       tone_p1_rvalid,
  input  logic [3:0][31:0] tone_p1_rdata,
  output logic [3:0]       tone_p0_req,
  output logic [3:0]       tone_p0_we,
  output logic [3:0][3:0]  tone_p0_wmask,
  output logic [3:0][8:0]  tone_p0_addr,
  output logic [3:0][31:0] tone_p0_wdata,

  // reflector banks
  output logic [3:0]       refl_p1_req,
  output logic [3:0][7:0]  refl_p1_addr,
  input  logic [3:0]       refl_p1_rvalid,
  input  logic [3:0][31:0] refl_p1_rdata,
  output logic [3:0]       refl_p0_req,
  output logic [3:0]       refl_p0_we,
  output logic [3:0][3:0]  refl_p0_wmask,
  output logic [3:0][7:0]  refl_p0_addr,
  output logic [3:0][31:0] refl_p0_wdata
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_QUEUED = 2'd2;
  localparam logic [1:0] SLOT_PROCESSING = 2'd3;

  localparam logic [2:0] LAST_SLOT = 3'(TONE_SLOTS - 1);
  localparam logic [1:0] LAST_REFL_SLOT = 2'(REFL_SLOTS - 1);
  localparam logic [8:0] COUNT_LIMIT = 9'd511;
  localparam logic [7:0] ORPHAN_LIMIT = 8'd255;

  // The checker gives its verdict in cycle 10 and we write in cycle 11. The
  // next tone pops in cycle 11 at the earliest, so its reads in cycles 1 to 3
  // find the word and received bit already written.
  localparam logic [3:0] WRITE_STAGE = 4'd11;

  function automatic logic [8:0] tone_base(input logic [2:0] slot);
    return 9'(slot) * 9'(SLOT_WORDS);
  endfunction

  function automatic logic [7:0] refl_base(input logic [1:0] slot);
    return 8'(slot) * 8'(SLOT_WORDS);
  endfunction

  function automatic logic [2:0] slot_after(input logic [2:0] slot, input logic [2:0] offset);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(offset);
    return (sum > 4'(LAST_SLOT)) ? 3'(sum - 4'(TONE_SLOTS)) : 3'(sum);
  endfunction

  // Slot indexes stay below 6, and these selects give 0 for the two codes
  // above, so no read of a slot array runs past its end.
  function automatic logic [TONE_SLOTS-1:0] slot_bit(input logic [2:0] slot);
    return TONE_SLOTS'(1) << slot;
  endfunction

  function automatic logic [7:0] number_at(input logic [TONE_SLOTS-1:0][7:0] numbers,
                                           input logic [2:0] slot);
    logic [7:0] value;
    value = 8'd0;
    for (int s = 0; s < TONE_SLOTS; s++) begin
      value = value | (numbers[s] & {8{slot == 3'(s)}});
    end
    return value;
  endfunction

  function automatic logic [8:0] count_at(input logic [TONE_SLOTS-1:0][8:0] counts,
                                          input logic [2:0] slot);
    logic [8:0] value;
    value = 9'd0;
    for (int s = 0; s < TONE_SLOTS; s++) begin
      value = value | (counts[s] & {9{slot == 3'(s)}});
    end
    return value;
  endfunction

  function automatic logic [CHANNELS-1:0] row_at(input logic [TONE_SLOTS-1:0][CHANNELS-1:0] rows,
                                                 input logic [2:0] slot);
    logic [CHANNELS-1:0] value;
    value = '0;
    for (int s = 0; s < TONE_SLOTS; s++) begin
      value = value | (rows[s] & {CHANNELS{slot == 3'(s)}});
    end
    return value;
  endfunction

  // head fields
  logic [15:0] head_li;
  logic [15:0] head_lq;
  logic [15:0] head_ri;
  logic [15:0] head_rq;
  logic [6:0]  head_channel;
  logic [1:0]  head_path;
  logic [2:0]  head_sequence;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_quality;

  assign head_li = head_data[15:0];
  assign head_lq = head_data[31:16];
  assign head_ri = head_data[47:32];
  assign head_rq = head_data[63:48];
  assign head_channel = head_data[70:64];
  assign head_path = head_data[72:71];
  assign head_sequence = head_data[75:73];
  assign head_first = head_data[76];
  assign head_last = head_data[77];
  assign head_quality = head_data[79:78];

  // procedure state
  logic [2:0]                          ring;
  logic [1:0]                          refl_ring;
  logic [7:0]                          last_number;
  logic                                open;
  logic                                link_lost;
  logic [TONE_SLOTS-1:0][1:0]          slot_state;
  logic [TONE_SLOTS-1:0][7:0]          slot_number;
  logic [TONE_SLOTS-1:0][8:0]          slot_accepted;
  logic [TONE_SLOTS-1:0][8:0]          slot_rejected;
  logic [PATHS-1:0][6:0]               step_count;
  logic [PATHS-1:0][TONE_SLOTS-1:0][CHANNELS-1:0] received;

  logic [TONE_SLOTS-1:0] slot_free;
  logic [TONE_SLOTS-1:0] slot_queued;
  logic [TONE_SLOTS-1:0] slot_processing;
  logic [2:0]            next_slot;
  logic [2:0]            previous_slot;
  logic [1:0]            next_refl_slot;
  logic [1:0]            previous_refl_slot;

  always_comb begin
    for (int s = 0; s < TONE_SLOTS; s++) begin
      slot_free[s] = (slot_state[s] == SLOT_FREE);
      slot_queued[s] = (slot_state[s] == SLOT_QUEUED);
      slot_processing[s] = (slot_state[s] == SLOT_PROCESSING);
    end
  end

  assign next_slot = slot_after(ring, 3'd1);
  assign previous_slot = slot_after(ring, LAST_SLOT);
  assign next_refl_slot = (refl_ring == LAST_REFL_SLOT) ? 2'd0 : refl_ring + 2'd1;
  assign previous_refl_slot = (refl_ring == 2'd0) ? LAST_REFL_SLOT : refl_ring - 2'd1;

  // tone in flight
  // tone_stage counts the cycles after the pop and is 0 when no tone is in flight.
  logic [3:0] tone_stage;
  logic       tone_busy;
  logic       write_stage;

  assign tone_busy = (tone_stage != 4'd0) && (tone_stage != WRITE_STAGE);
  assign write_stage = (tone_stage == WRITE_STAGE);

  // pop
  // A tone can add a REJECT word, and a first tone also the ABORT of the
  // open procedure. A push in this cycle is not in queue_free yet.
  logic [2:0] words_needed;
  logic       queue_room;
  logic       next_slot_free;
  logic       in_procedure;
  logic       opening;
  logic       aborting;
  logic       counting;
  logic       discarding;
  logic       checking;
  logic       closing;
  logic       link_abort;

  assign words_needed = 3'd1 + 3'(head_first && open) + 3'(queue_push);
  assign queue_room = (queue_free >= words_needed);
  assign next_slot_free = |(slot_free & slot_bit(next_slot));
  assign pop = head_valid && enable && link_up && !link_lost && !tone_busy && queue_room
            && (!head_first || next_slot_free);

  assign in_procedure = head_first || open;
  assign opening = pop && head_first;
  assign aborting = opening && open;
  assign counting = pop && in_procedure;
  assign discarding = pop && !in_procedure;
  assign checking = counting && (head_quality >= quality_min);
  assign closing = counting && head_last;

  // An open procedure ends as aborted once the link has gone down and the
  // tone in flight has been written, so its ABORT word counts that tone.
  assign link_abort = open && link_lost && (tone_stage == 4'd0) && (queue_free != 3'd0);

  // slot and step of the popped tone
  logic [6:0] head_step;
  logic [2:0] head_slot;
  logic [2:0] head_history_slot;
  logic [1:0] head_refl_slot;
  logic [1:0] head_history_refl_slot;

  assign head_step = head_first ? 7'd0 : step_count[head_path];
  assign head_slot = head_first ? next_slot : ring;
  assign head_history_slot = head_first ? ring : previous_slot;
  assign head_refl_slot = head_first ? next_refl_slot : refl_ring;
  assign head_history_refl_slot = head_first ? refl_ring : previous_refl_slot;

  // tone registers
  logic [1:0] tone_path;
  logic [6:0] tone_channel;
  logic [6:0] tone_step;
  logic [2:0] tone_slot;
  logic [2:0] tone_history_slot;
  logic [1:0] tone_refl_slot;
  logic       tone_closes;
  logic       tone_aborts;

  always_ff @(posedge clk) begin
    if (pop) begin
      tone_path <= head_path;
      tone_channel <= head_channel;
      tone_step <= head_step;
      tone_slot <= head_slot;
      tone_history_slot <= head_history_slot;
      tone_refl_slot <= head_refl_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_stage <= 4'd0;
      tone_closes <= 1'b0;
      tone_aborts <= 1'b0;
    end else begin
      if (pop) begin
        tone_stage <= 4'd1;
      end else if (write_stage) begin
        tone_stage <= 4'd0;
      end else if (tone_stage != 4'd0) begin
        tone_stage <= tone_stage + 4'd1;
      end
      if (pop) begin
        tone_closes <= closing;
      end
      tone_aborts <= aborting;
    end
  end

  // checker
  logic        received_low;
  logic        received_duplicate;
  logic        received_high;
  logic        received_history;
  logic        verdict_valid;
  logic [5:0]  verdict_reasons;
  logic [31:0] product_word;
  logic [31:0] reflector_word;

  pbr_checker u_checker (
    .clk                (clk),
    .rst_n              (rst_n),
    .tone_load          (checking),
    .tone_li            (head_li),
    .tone_lq            (head_lq),
    .tone_ri            (head_ri),
    .tone_rq            (head_rq),
    .tone_channel       (head_channel),
    .tone_path          (head_path),
    .tone_sequence      (head_sequence),
    .tone_step          (head_step),
    .tone_slot          (head_slot),
    .history_slot       (head_history_slot),
    .history_refl_slot  (head_history_refl_slot),
    .hop_check          (hop_check),
    .amp_check          (amp_check),
    .slope_check        (slope_check),
    .replay_check       (replay_check),
    .cfo_rate           (cfo_rate),
    .amp_ratio          (amp_ratio),
    .slope_tol          (slope_tol),
    .replay_tol         (replay_tol),
    .received_low       (received_low),
    .received_duplicate (received_duplicate),
    .received_high      (received_high),
    .received_history   (received_history),
    .hop_p1_req         (hop_p1_req),
    .hop_p1_addr        (hop_p1_addr),
    .hop_p1_rvalid      (hop_p1_rvalid),
    .hop_p1_rdata       (hop_p1_rdata),
    .tone_p1_req        (tone_p1_req),
    .tone_p1_addr       (tone_p1_addr),
    .tone_p1_rvalid     (tone_p1_rvalid),
    .tone_p1_rdata      (tone_p1_rdata),
    .refl_p1_req        (refl_p1_req),
    .refl_p1_addr       (refl_p1_addr),
    .refl_p1_rvalid     (refl_p1_rvalid),
    .refl_p1_rdata      (refl_p1_rdata),
    .verdict_valid      (verdict_valid),
    .verdict_reasons    (verdict_reasons),
    .rej_event          (rej_event),
    .rej_event_path     (rej_event_path),
    .rej_event_channel  (rej_event_channel),
    .product_word       (product_word),
    .reflector_word     (reflector_word)
  );

  // received bits for the checker
  // We read the map in two registered steps, first the rows of the tone's
  // path and slots, then the channels.
  logic [TONE_SLOTS-1:0][CHANNELS-1:0] path_rows;
  logic [CHANNELS-1:0]                 current_row;
  logic [CHANNELS-1:0]                 history_row;
  logic [CHANNELS-1:0]                 channel_select;

  assign path_rows = received[tone_path];
  assign channel_select = CHANNELS'(1) << tone_channel;

  always_ff @(posedge clk) begin
    current_row <= row_at(path_rows, tone_slot);
    history_row <= row_at(path_rows, tone_history_slot);
    received_low <= |(current_row & (channel_select >> 1));
    received_duplicate <= |(current_row & channel_select);
    received_high <= |(current_row & (channel_select << 1));
    received_history <= |(history_row & channel_select);
  end

  // verdict
  logic       write_accept;
  logic       write_reject;
  logic [5:0] reject_reasons;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      write_reject <= 1'b0;
    end else begin
      write_accept <= verdict_valid && (verdict_reasons == '0);
      write_reject <= verdict_valid && (verdict_reasons != '0);
    end
  end

  always_ff @(posedge clk) begin
    reject_reasons <= verdict_reasons;
  end

  // bank writes in cycle 11
  // A slot base is a multiple of 16, so only the upper address bits take the
  // sum and the lower four are those of the channel.
  logic [8:4] tone_write_high;
  logic [7:4] refl_write_high;
  logic [8:0] tone_write_address;
  logic [7:0] refl_write_address;

  always_ff @(posedge clk) begin
    tone_write_high <= 5'(tone_base(tone_slot) >> 4) + 5'(tone_channel[6:4]);
    refl_write_high <= 4'(refl_base(tone_refl_slot) >> 4) + 4'(tone_channel[6:4]);
  end

  assign tone_write_address = {tone_write_high, tone_channel[3:0]};
  assign refl_write_address = {refl_write_high, tone_channel[3:0]};

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      tone_p0_req[p] = write_accept && (tone_path == 2'(p));
      tone_p0_we[p] = tone_p0_req[p];
      tone_p0_wmask[p] = {4{tone_p0_req[p]}};
      tone_p0_addr[p] = tone_p0_req[p] ? tone_write_address : 9'd0;
      tone_p0_wdata[p] = tone_p0_req[p] ? product_word : 32'd0;
      refl_p0_req[p] = tone_p0_req[p];
      refl_p0_we[p] = tone_p0_req[p];
      refl_p0_wmask[p] = {4{tone_p0_req[p]}};
      refl_p0_addr[p] = tone_p0_req[p] ? refl_write_address : 8'd0;
      refl_p0_wdata[p] = tone_p0_req[p] ? reflector_word : 32'd0;
    end
  end

  // received map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        for (int s = 0; s < TONE_SLOTS; s++) begin
          if (opening && next_slot == 3'(s)) begin
            received[p][s] <= '0;
          end else if (write_accept && tone_path == 2'(p) && tone_slot == 3'(s)) begin
            received[p][s] <= received[p][s] | channel_select;
          end
        end
      end
    end
  end

  // ring, steps and orphans
  logic [7:0] orphan_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= LAST_SLOT;
      refl_ring <= LAST_REFL_SLOT;
      last_number <= 8'hff;
      open <= 1'b0;
      link_lost <= 1'b0;
      step_count <= '0;
      orphan_count <= 8'd0;
    end else begin
      if (opening) begin
        ring <= next_slot;
        refl_ring <= next_refl_slot;
        last_number <= last_number + 8'd1;
      end

      if (link_abort) begin
        open <= 1'b0;
      end else if (opening) begin
        open <= !head_last;
      end else if (closing) begin
        open <= 1'b0;
      end

      link_lost <= !link_abort && (link_lost || (open && !link_up));

      for (int p = 0; p < PATHS; p++) begin
        if (opening) begin
          step_count[p] <= (head_path == 2'(p)) ? 7'd1 : 7'd0;
        end else if (counting && head_path == 2'(p)) begin
          step_count[p] <= step_count[p] + 7'd1;
        end
      end

      if (discarding && orphan_count != ORPHAN_LIMIT) begin
        orphan_count <= orphan_count + 8'd1;
      end
    end
  end

  // slot states and counts
  logic       processing_active;
  logic [2:0] processing_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_number <= '0;
      slot_accepted <= '0;
      slot_rejected <= '0;
    end else begin
      for (int s = 0; s < TONE_SLOTS; s++) begin
        if (opening && next_slot == 3'(s)) begin
          slot_state[s] <= SLOT_FILLING;
          slot_number[s] <= last_number + 8'd1;
          slot_accepted[s] <= 9'd0;
          slot_rejected[s] <= 9'd0;
        end else begin
          if ((aborting || link_abort) && ring == 3'(s)) begin
            slot_state[s] <= SLOT_FREE;
          end else if (write_stage && tone_closes && tone_slot == 3'(s)) begin
            slot_state[s] <= SLOT_QUEUED;
          end else if (proc_start && proc_slot == 3'(s)) begin
            slot_state[s] <= SLOT_PROCESSING;
          end else if (proc_release && slot_processing[s]) begin
            slot_state[s] <= SLOT_FREE;
          end
          if (write_accept && tone_slot == 3'(s) && slot_accepted[s] != COUNT_LIMIT) begin
            slot_accepted[s] <= slot_accepted[s] + 9'd1;
          end
          if (write_reject && tone_slot == 3'(s) && slot_rejected[s] != COUNT_LIMIT) begin
            slot_rejected[s] <= slot_rejected[s] + 9'd1;
          end
        end
      end
    end
  end

  // queue of procedures for processing
  // Slots open in ring order, so the first queued slot after the newest one
  // is the oldest procedure waiting.
  logic       head_found;
  logic [2:0] head_queued_slot;
  logic [2:0] shown_slot;
  logic [2:0] busy_count;

  always_comb begin
    head_found = 1'b0;
    head_queued_slot = 3'd0;
    for (int offset = TONE_SLOTS; offset >= 1; offset--) begin
      if (|(slot_queued & slot_bit(slot_after(ring, 3'(offset))))) begin
        head_found = 1'b1;
        head_queued_slot = slot_after(ring, 3'(offset));
      end
    end
  end

  always_comb begin
    processing_active = 1'b0;
    processing_slot = 3'd0;
    busy_count = 3'd0;
    for (int s = 0; s < TONE_SLOTS; s++) begin
      if (slot_processing[s]) begin
        processing_active = 1'b1;
        processing_slot = 3'(s);
      end
      if (!slot_free[s]) begin
        busy_count = busy_count + 3'd1;
      end
    end
  end

  assign shown_slot = processing_active ? processing_slot : head_queued_slot;

  // All proc outputs are registered from one slot choice, so proc_received
  // is aligned with proc_valid and proc_slot.
  logic [PATHS-1:0][CHANNELS-1:0] shown_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_valid <= 1'b0;
      proc_slot <= 3'd0;
      proc_number <= 8'd0;
      proc_accepted <= 9'd0;
      proc_rejected <= 9'd0;
      shown_rows <= '0;
      busy_slots <= 3'd0;
    end else begin
      proc_valid <= head_found && !processing_active && !proc_start;
      proc_slot <= shown_slot;
      proc_number <= number_at(slot_number, shown_slot);
      proc_accepted <= count_at(slot_accepted, shown_slot);
      proc_rejected <= count_at(slot_rejected, shown_slot);
      for (int p = 0; p < PATHS; p++) begin
        shown_rows[p] <= row_at(received[p], shown_slot);
      end
      busy_slots <= busy_count;
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      proc_received[p] = {1'b0, shown_rows[p]};
    end
  end

  assign orphans = orphan_count;

  // REJECT and ABORT words
  logic        abort_push;
  logic [7:0]  abort_number;
  logic [8:0]  abort_accepted;
  logic        abort_cause;
  logic [63:0] abort_word;
  logic [63:0] reject_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_push <= 1'b0;
    end else begin
      abort_push <= tone_aborts || link_abort;
    end
  end

  // The first tone's ABORT word is built in cycle 1, after the last tone of
  // the aborted procedure has been counted in cycle 11 before it.
  always_ff @(posedge clk) begin
    if (tone_aborts) begin
      abort_number <= number_at(slot_number, tone_history_slot);
      abort_accepted <= count_at(slot_accepted, tone_history_slot);
      abort_cause <= 1'b0;
    end else if (link_abort) begin
      abort_number <= number_at(slot_number, ring);
      abort_accepted <= count_at(slot_accepted, ring);
      abort_cause <= 1'b1;
    end
  end

  assign abort_word = {RES_ABORT, abort_number, abort_accepted, abort_cause, 42'd0};
  assign reject_word = {RES_REJECT, number_at(slot_number, tone_slot), tone_path, tone_channel, tone_step,
                        reject_reasons, 30'd0};
  assign queue_push = abort_push || write_reject;
  assign queue_word = abort_push ? abort_word : reject_word;
  assign event_reject = write_reject;
  assign event_abort = abort_push;

  // checks
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      assert ((tone_p0_req[p] && tone_p1_req[p] && tone_p0_addr[p] == tone_p1_addr[p]) !== 1'b1)
        else $error("%m: tone bank %0d written and read at word %0d in one cycle", p, tone_p0_addr[p]);
    end
    assert ((queue_push && queue_free == 3'd0) !== 1'b1)
      else $error("%m: reject queue push without room");
    assert ((proc_start && !proc_valid) !== 1'b1)
      else $error("%m: proc_start without a waiting procedure");
    assert ((proc_release && !processing_active) !== 1'b1)
      else $error("%m: proc_release without a procedure in processing");
  end

endmodule
