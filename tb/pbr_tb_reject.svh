// Reject latency of every rejected tone, counted from its pop

  // The sign-off also runs this testbench on netlists, so the pops are placed
  // from the ports alone. A tone can pop on the fourth engine edge after its
  // handshake, and pops come at least 11 cycles apart. Two models of the
  // intake run side by side, one popping whenever the ports allow it and one
  // only when they prove it, and each tone's pop lies between the two. They
  // agree while the queue, the enable, the slots and the link leave no doubt.
  localparam int POP_SPACING = 11;
  localparam int POP_CROSSING = 4;
  localparam int POP_STOP = 3;
  localparam int REJECT_QUEUE_WORDS = 4;
  localparam longint NO_POP = -1;

  int reject_limit = 12;

  // pops of each handshake, earliest and latest
  longint pop_visible [$];
  longint pop_early [$];
  longint pop_late [$];

  // model state, index 0 earliest and 1 latest
  longint model_edge = 0;
  realtime model_edge_time = -1.0;
  int model_next [2] = '{0, 0};
  longint model_last [2] = '{-100, -100};
  bit model_open [2] = '{1'b0, 1'b0};
  bit model_link_hold = 1'b0;
  int down_edges = 0;
  longint down_first_edge = 0;
  bit eng_was_low = 1'b1;

  // reject queue, with REJECT words counted exactly and ABORT words wherever they may be
  int queue_rejects = 0;
  int queue_aborts = 0;
  bit output_loading = 1'b0;

  // slots for the latest model, freed by an abort or by the HEADER of their procedure
  bit slot_busy [TONE_SLOTS] = '{default: 1'b0};
  int slot_number [TONE_SLOTS] = '{default: 0};
  int slot_ring = TONE_SLOTS - 1;
  int slot_last_number = 255;

  // CTRL.enable as the AHB port shows it (0 clear, 1 set, 2 unknown)
  int enable_value = 0;
  bit enable_writing = 1'b0;

  // rej_valid pulses and the tones of their REJECT words
  longint pulse_edge [$];
  realtime pulse_time [$];
  int pair_tone [$];
  longint pair_edge [$];
  realtime pair_time [$];
  logic [63:0] pair_word [$];

  initial begin : reject_settings
    if (!$value$plusargs("reject_limit=%d", reject_limit)) reject_limit = 12;
  end

  // CTRL writes
  // The engine takes a register write after its address phase and before its
  // response, so enable is unknown in between. A write that an AHB reset
  // cuts off leaves it unknown.
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (enable_writing) enable_value = 2;
      enable_writing = 1'b0;
    end else if (hready === 1'b1) begin
      if (enable_writing && hresp !== 1'b1) enable_value = (hwdata[0] === 1'b1) ? 1 : 0;
      enable_writing = (hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && haddr === REG_CTRL);
    end
  end

  function automatic void engine_state_clear();
    for (int m = 0; m < 2; m++) begin
      model_last[m] = -100;
      model_open[m] = 1'b0;
    end
    model_link_hold = 1'b0;
    queue_rejects = 0;
    queue_aborts = 0;
    foreach (slot_busy[s]) slot_busy[s] = 1'b0;
    slot_ring = TONE_SLOTS - 1;
    slot_last_number = 255;
    enable_value = 0;
  endfunction

  function automatic bit model_may_pop(input int m, input int tone);
    bit first;
    int needed;
    first = tone_log_word[tone][76];
    if (pop_visible[tone] > model_edge || model_edge < model_last[m] + POP_SPACING) return 1'b0;
    needed = 1 + int'(rej_valid === 1'b1);
    if (m == 0) return (enable_value != 0 || enable_writing) && queue_rejects + needed <= REJECT_QUEUE_WORDS;
    needed += int'(first && model_open[1]);
    if (enable_value != 1 || enable_writing || model_link_hold) return 1'b0;
    if (queue_rejects + queue_aborts + needed > REJECT_QUEUE_WORDS) return 1'b0;
    return !first || !slot_busy[(slot_ring + 1) % TONE_SLOTS];
  endfunction

  function automatic void model_pop(input int m, input int tone);
    bit first;
    bit last;
    first = tone_log_word[tone][76];
    last = tone_log_word[tone][77];
    if (m == 0) pop_early[tone] = model_edge;
    else pop_late[tone] = model_edge;
    model_last[m] = model_edge;
    model_next[m]++;
    if (first) begin
      if (m == 0 && model_open[0]) queue_aborts++;
      if (m == 1) begin
        if (model_open[1]) slot_busy[slot_ring] = 1'b0;
        slot_ring = (slot_ring + 1) % TONE_SLOTS;
        slot_last_number = (slot_last_number + 1) % 256;
        slot_busy[slot_ring] = 1'b1;
        slot_number[slot_ring] = slot_last_number;
      end
      model_open[m] = !last;
    end else if (last) begin
      model_open[m] = 1'b0;
    end
  endfunction

  // The read side stops two edges after a reset port falls, and the FIFO's
  // words are lost. A tone that only the earliest model popped may have
  // popped up to then.
  function automatic void model_flush();
    for (int m = 0; m < 2; m++) begin
      while (model_next[m] < pop_visible.size()) begin
        if (m == 0) begin
          pop_early[model_next[0]] = NO_POP;
        end else if (pop_early[model_next[1]] != NO_POP) begin
          pop_late[model_next[1]] = down_first_edge + 1;
          model_last[1] = down_first_edge + 1;
        end
        model_next[m]++;
      end
    end
  endfunction

  always @(posedge eng_clk) begin
    model_edge++;

    // Tones handshaked since the edge before. The synchronizer misses an
    // engine edge at the time of the handshake, and the half picosecond
    // absorbs the rounding of the logged time.
    while (pop_visible.size() < tone_log_time.size()) begin
      pop_visible.push_back(((model_edge_time > tone_log_time[pop_visible.size()] + 0.0005) ? model_edge - 1 : model_edge)
                            + POP_CROSSING - 1);
      pop_early.push_back(NO_POP);
      pop_late.push_back(NO_POP);
    end

    if (eng_rst_n === 1'b1 && eng_was_low) engine_state_clear();
    eng_was_low = (eng_rst_n !== 1'b1);

    // word loaded into the output register at the edge before
    if (output_loading && res_valid === 1'b1) begin
      case (res_data[63:60])
        WORD_REJECT: if (queue_rejects > 0) queue_rejects--;
        WORD_ABORT: if (queue_aborts > 0) queue_aborts--;
        WORD_HEADER: foreach (slot_busy[s]) if (slot_number[s] == int'(res_data[59:52])) slot_busy[s] = 1'b0;
        default: ;
      endcase
    end

    // link down, with the ABORT of an open procedure to come
    if (eng_rst_n !== 1'b1 || mdm_rst_n !== 1'b1) begin
      if (down_edges == 0) down_first_edge = model_edge;
      down_edges++;
    end else begin
      down_edges = 0;
    end
    if (down_edges == POP_STOP) begin
      if (model_open[0] || model_open[1]) queue_aborts++;
      model_open[0] = 1'b0;
      model_link_hold = model_open[1];
    end

    if (down_edges >= POP_STOP) begin
      model_flush();
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (model_next[m] < pop_visible.size() && model_may_pop(m, model_next[m])) model_pop(m, model_next[m]);
      end
    end

    // The open procedure ends as aborted once the link is down, the tone in
    // flight has been written and the queue has room.
    if (model_link_hold && model_edge >= down_first_edge + POP_STOP &&
        model_edge > model_last[1] + POP_SPACING && queue_rejects + queue_aborts < REJECT_QUEUE_WORDS) begin
      model_link_hold = 1'b0;
      model_open[1] = 1'b0;
      slot_busy[slot_ring] = 1'b0;
    end

    if (rej_valid === 1'b1) begin
      queue_rejects++;
      pulse_edge.push_back(model_edge);
      pulse_time.push_back($realtime);
    end
    output_loading = (res_valid !== 1'b1) || (res_ready === 1'b1);
    model_edge_time = $realtime;
  end

  // Pairs a REJECT word with its pulse and the latest handshake of its tone.
  function automatic void reject_pair(input logic [63:0] word, input realtime pulse_at);
    int pulse;
    int tone;
    pulse = -1;
    for (int k = pulse_time.size() - 1; k >= 0 && pulse < 0; k--) if (pulse_time[k] == pulse_at) pulse = k;
    tone = -1;
    for (int i = tone_log_time.size() - 1; i >= 0 && tone < 0; i--) begin
      if (tone_log_time[i] < pulse_at && tone_log_procedure[i] == int'(word[59:52]) &&
          tone_log_word[i][72:71] == word[51:50] && tone_log_word[i][70:64] == word[49:43] &&
          tone_log_step[i] == int'(word[42:36]))
        tone = i;
    end
    pair_tone.push_back(tone);
    pair_edge.push_back((pulse < 0) ? NO_POP : pulse_edge[pulse]);
    pair_time.push_back(pulse_at);
    pair_word.push_back(word);
  endfunction

  // Latency of every pulse paired with a REJECT word, in edges from the pop
  // to the edge that samples rej_valid high.
  function automatic void reject_latency_report();
    int checked;
    int ranged;
    longint worst;
    longint most;
    longint least;
    int tone;
    checked = 0;
    ranged = 0;
    worst = 0;
    foreach (pair_tone[k]) begin
      tone = pair_tone[k];
      if (tone < 0 || pair_edge[k] == NO_POP || pop_early[tone] == NO_POP || pop_early[tone] >= pair_edge[k]) begin
        fail($sformatf("reject latency: rej_valid at %0.1f ns matches no popped tone, its word is %s", pair_time[k],
                       describe(pair_word[k])));
        continue;
      end
      most = pair_edge[k] - pop_early[tone];
      least = (pop_late[tone] == NO_POP) ? 1 : pair_edge[k] - pop_late[tone];
      if (least < 1) least = 1;
      checked++;
      if (most != least) ranged++;
      if (most > worst) worst = most;
      if (most > reject_limit) begin
        if (most == least)
          fail($sformatf("reject latency: rej_valid at %0.1f ns comes %0d cycles after the pop of %s, limit %0d",
                         pair_time[k], most, describe(pair_word[k]), reject_limit));
        else
          fail($sformatf("reject latency: rej_valid at %0.1f ns comes %0d to %0d cycles after the pop of %s, limit %0d",
                         pair_time[k], least, most, describe(pair_word[k]), reject_limit));
      end
    end
    if (pair_tone.size() == 0)
      $display("CHECK reject latency: no tone was rejected in this run, so none was checked");
    else
      $display("CHECK reject latency: %0d tones, worst %0d cycles after the pop, limit %0d%s", checked, worst,
               reject_limit, (ranged > 0) ? $sformatf(", %0d pops placed within a range and judged by its start", ranged) : "");
    if (pulse_edge.size() > pair_tone.size())
      $display("CHECK reject latency: %0d rej_valid pulses have no REJECT word taken, so their tones are not checked",
               pulse_edge.size() - pair_tone.size());
  endfunction
