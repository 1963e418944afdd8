// Tone driver and tone port monitor

  logic tone_ready_s = 1'b0;
  logic tone_valid_s = 1'b0;
  realtime mdm_step_time = -1.0;
  bit tone_no_align = 1'b0;
  bit tone_stream_stop = 1'b0;
  tone_entry_t tone_queue [$];
  int tone_lists_posted = 0;
  int tone_lists_done = 0;
  int tone_list_sent = 0;
  bit tone_list_dropped = 1'b0;
  bit tone_list_first = 1'b1;
  int tone_list_resets = 0;
  int tone_block_run = 0;
  int tone_block_longest = 0;

  // handshake log
  logic [79:0] tone_log_word [$];
  realtime tone_log_time [$];
  int tone_log_procedure [$];
  int tone_log_step [$];

  // tone_ready must be low while the modem domain or the engine is down
  function automatic bit tone_port_down();
    realtime now;
    now = $realtime;
    if (mdm_rst_n !== 1'b1) return 1'b1;
    if (now <= mdm_rise_time + 2.0 * mdm_period) return 1'b1;
    if (now > eng_fall_time + 3.0 * mdm_period && now <= eng_rise_time + 18.0 * eng_period) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge mdm_clk) begin
    tone_ready_s <= tone_ready;
    tone_valid_s <= tone_valid;
    if (outputs_armed) begin
      if ($isunknown(tone_ready)) fail("tone_ready is X");
      else if (tone_ready === 1'b1 && tone_port_down())
        fail($sformatf("tone_ready high at %0.1f ns while a reset holds the tone port down", $realtime));
      if (tone_valid === 1'b1 && tone_ready !== 1'b1 && mdm_rst_n === 1'b1) begin
        tone_block_run++;
        if (tone_block_run > tone_block_longest) tone_block_longest = tone_block_run;
      end else begin
        tone_block_run = 0;
      end
    end
  end

  task automatic mdm_step();
    @(posedge mdm_clk);
    #(SETTLE);
    mdm_step_time = $realtime;
  endtask

  function automatic void take_predictions(input bit optional, input int group);
    expect_t entry;
    while (predictor.queue_words.size() > 0) begin
      entry = expect_exact(predictor.queue_words.pop_front());
      entry.optional = optional;
      entry.group = group;
      stream_expect[0].push_back(entry);
    end
    while (predictor.result_words.size() > 0) begin
      entry = expect_exact(predictor.result_words.pop_front());
      entry.optional = optional;
      stream_expect[1].push_back(entry);
    end
  endfunction

  function automatic void tone_taken(input logic [79:0] word);
    tone_log_word.push_back(word);
    tone_log_time.push_back($realtime - SETTLE);
    tracker.tone(word);
    tracker.queue_words.delete();
    tracker.result_words.delete();
    tone_log_procedure.push_back(tracker.tone_orphan ? -1 : tracker.tone_procedure);
    tone_log_step.push_back(tracker.tone_step);
    if (predict_on) begin
      predictor.tone(word);
      take_predictions(predict_optional || (eng_rst_n !== 1'b1), predict_group);
    end
  endfunction

  // Tones of a procedure that may still sit in the FIFO when the link goes
  // down. Only the last FIFO_WORDS + 2 handshakes can be there or in the
  // checker, and a tone counts as popped once 30 engine cycles have passed
  // after its own handshake and the popping of the tone before it.
  function automatic int tones_maybe_lost(input int procedure, input realtime link_time);
    realtime popped;
    int lost;
    popped = -1.0e9;
    lost = 0;
    foreach (tone_log_time[i]) begin
      popped = ((tone_log_time[i] > popped) ? tone_log_time[i] : popped) + 30.0 * eng_period;
      if (tone_log_procedure[i] == procedure && popped >= link_time && i >= tone_log_time.size() - FIFO_WORDS - 2)
        lost++;
    end
    return lost;
  endfunction

  // The open procedure closes as aborted with cause 1. Its accepted count
  // is bounded below by the tones that may have been lost in the FIFO, and
  // above by those that may still arrive while an engine reset drains.
  function automatic void link_down(input bit optional, input int group, input bit engine_reset);
    expect_t entry;
    int lost;
    if (!engine_reset) begin
      tracker.link_down();
      tracker.queue_words.delete();
    end
    if (!predict_on || !predictor.open) return;
    lost = tones_maybe_lost(predictor.current, $realtime);
    entry = expect_exact(abort_word(predictor.current, saturate(predictor.accepted, 511), 1'b1));
    if (!engine_reset) predictor.link_down();
    predictor.queue_words.delete();
    entry.optional = optional;
    entry.group = group;
    entry.ranged = 1'b1;
    entry.mask[51:43] = '0;
    entry.range_lsb = 43;
    entry.range_width = 9;
    entry.high = int'(entry.word[51:43]) + (engine_reset ? FIFO_WORDS + 2 : 0);
    entry.low = (int'(entry.word[51:43]) > lost) ? int'(entry.word[51:43]) - lost : 0;
    stream_expect[0].push_back(entry);
  endfunction

  function automatic int tone_gap(input int mode, input int min_gap);
    case (mode)
      GAP_RANDOM: begin
        if ($urandom_range(99) < 3) return int'($urandom_range(80, 20));
        return int'($urandom_range(3, 0));
      end
      GAP_SPACED: return min_gap + int'($urandom_range(4, 0));
      default: return 0;
    endcase
  endfunction

  // One driver process offers every tone, so its code exists once. It
  // holds a tone until it is taken, then waits the tone's gap. A modem reset
  // since the list began, or tone_stream_stop, drops the rest of the list.
  initial begin : tone_driver
    tone_entry_t entry;
    bit taken;
    forever begin
      while (tone_queue.size() == 0) @(tone_lists_posted);
      entry = tone_queue.pop_front();
      if (tone_list_first) tone_list_resets = mdm_reset_count;
      tone_list_first = entry.last;
      taken = 1'b0;
      if (!tone_list_dropped && !tone_stream_stop && mdm_rst_n === 1'b1 && mdm_reset_count == tone_list_resets) begin
        if (!tone_no_align && $realtime != mdm_step_time) mdm_step();
        tone_data = entry.word;
        tone_valid = 1'b1;
        forever begin
          mdm_step();
          if (mdm_rst_n !== 1'b1) break;
          if (tone_valid_s === 1'b1 && tone_ready_s === 1'b1) begin
            taken = 1'b1;
            tone_taken(entry.word);
            break;
          end
        end
        tone_valid = 1'b0;
        tone_data = {16'($urandom), $urandom, $urandom};
      end
      if (taken) begin
        tone_list_sent++;
        repeat (entry.gap) mdm_step();
      end else begin
        tone_list_dropped = 1'b1;
      end
      if (entry.last) begin
        tone_list_dropped = 1'b0;
        tone_lists_done++;
      end
    end
  end

  // Sends a list of tones through the driver and returns how many were taken.
  task automatic tone_stream(input tone_list_t words, input int gap_mode, input int min_gap, output int sent);
    tone_entry_t entry;
    if (words.size() == 0) begin
      sent = 0;
      return;
    end
    tone_list_sent = 0;
    foreach (words[i]) begin
      entry.word = words[i];
      entry.gap = tone_gap(gap_mode, min_gap);
      entry.last = (i == words.size() - 1);
      tone_queue.push_back(entry);
    end
    tone_lists_posted++;
    while (tone_lists_done < tone_lists_posted) @(tone_lists_done);
    sent = tone_list_sent;
  endtask

  task automatic tone_send(input logic [79:0] word, output bit taken);
    tone_list_t words;
    int sent;
    words.push_back(word);
    tone_stream(words, GAP_NONE, 0, sent);
    taken = (sent == 1);
  endtask
