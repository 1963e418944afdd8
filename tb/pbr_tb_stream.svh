// Result sink, reject flag monitor and stream scoreboards

  // stream 0 holds REJECT and ABORT words, stream 1 HEADER and PATH words
  expect_t stream_expect [2][$];
  int stream_index [2] = '{0, 0};
  logic [63:0] queue_got [$];
  logic [63:0] result_got [$];
  realtime header_time [$];
  longint header_cycle [$];
  realtime done_offer_time = 0.0;
  realtime abort_offer_time = 0.0;
  reject_event_t rej_events [$];
  int rej_matched = 0;
  int structure_next = 0;
  int structure_procedure = 0;

  // sink control
  int sink_mode = SINK_READY;
  int sink_ready_percent = 100;
  int sink_stall_permille = 0;
  int sink_stall_left = 0;
  int sink_burst_left = 0;
  int sink_burst_kind = 0;
  bit sink_toggle = 1'b0;

  longint eng_cycle = 0;
  bit stream_prev_valid = 1'b0;
  bit stream_prev_ready = 1'b0;
  logic [63:0] stream_prev_data = '0;
  bit rej_prev = 1'b0;
  realtime offer_time = 0.0;
  int reject_unoffered = 0;

  function automatic string stream_name(input int stream);
    return (stream == 0) ? "queue" : "results";
  endfunction

  function automatic void stream_skip_matched(input int stream);
    while (stream_index[stream] < stream_expect[stream].size() && stream_expect[stream][stream_index[stream]].matched)
      stream_index[stream]++;
  endfunction

  function automatic bit group_required_done(input int stream, input int first, input int stop);
    for (int i = first; i < stop; i++) begin
      if (!stream_expect[stream][i].matched && !stream_expect[stream][i].optional) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void stream_compare(input int stream, input logic [63:0] word);
    int index;
    int group;
    int stop;
    forever begin
      stream_skip_matched(stream);
      index = stream_index[stream];
      if (index >= stream_expect[stream].size()) begin
        fail($sformatf("%s stream: unexpected word %s", stream_name(stream), describe(word)));
        return;
      end
      group = stream_expect[stream][index].group;
      if (group != 0) begin
        stop = index;
        while (stop < stream_expect[stream].size() && stream_expect[stream][stop].group == group) stop++;
        for (int i = index; i < stop; i++) begin
          if (!stream_expect[stream][i].matched && expect_match(stream_expect[stream][i], word)) begin
            stream_expect[stream][i].matched = 1'b1;
            return;
          end
        end
        if (group_required_done(stream, index, stop)) begin
          for (int i = index; i < stop; i++) stream_expect[stream][i].matched = 1'b1;
          continue;
        end
      end else if (expect_match(stream_expect[stream][index], word)) begin
        stream_expect[stream][index].matched = 1'b1;
        return;
      end else if (stream_expect[stream][index].optional) begin
        stream_expect[stream][index].matched = 1'b1;
        continue;
      end
      while (index < stream_expect[stream].size() &&
             (stream_expect[stream][index].matched || stream_expect[stream][index].optional)) index++;
      if (index >= stream_expect[stream].size()) begin
        fail($sformatf("%s stream: unexpected word %s", stream_name(stream), describe(word)));
        return;
      end
      fail($sformatf("%s stream word %0d: expected %s, seen %s", stream_name(stream),
                     (stream == 0) ? queue_got.size() - 1 : result_got.size() - 1,
                     describe(stream_expect[stream][index].word), describe(word)));
      stream_expect[stream][index].matched = 1'b1;
      return;
    end
  endfunction

  function automatic bit stream_complete(input int stream);
    for (int i = stream_index[stream]; i < stream_expect[stream].size(); i++) begin
      if (!stream_expect[stream][i].matched && !stream_expect[stream][i].optional) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int stream_missing(input int stream);
    int count;
    count = 0;
    for (int i = stream_index[stream]; i < stream_expect[stream].size(); i++) begin
      if (!stream_expect[stream][i].matched && !stream_expect[stream][i].optional) begin
        if (count == 0)
          fail($sformatf("%s stream: expected %s, never seen", stream_name(stream), describe(stream_expect[stream][i].word)));
        count++;
      end
    end
    return count;
  endfunction

  function automatic void stream_clear();
    for (int stream = 0; stream < 2; stream++) begin
      stream_expect[stream].delete();
      stream_index[stream] = 0;
    end
    queue_got.delete();
    result_got.delete();
    header_time.delete();
    header_cycle.delete();
    rej_events.delete();
    rej_matched = 0;
    structure_next = 0;
  endfunction

  // Words that the engine had not sent when its reset acted are dropped.
  function automatic void score_engine_reset();
    for (int stream = 0; stream < 2; stream++) begin
      stream_skip_matched(stream);
      while (stream_expect[stream].size() > stream_index[stream]) void'(stream_expect[stream].pop_back());
    end
    rej_matched = rej_events.size();
    structure_next = 0;
  endfunction

  function automatic void engine_epoch_reset();
    predictor.engine_reset();
    predictor.quality_min = 1;
    predictor.min_snapshots = 8;
    predictor.replay_check = 1'b1;
    tracker.engine_reset();
    score_engine_reset();
  endfunction

  function automatic void check_structure(input logic [63:0] word);
    if (word[63:60] == WORD_HEADER) begin
      if (structure_next != 0) fail($sformatf("HEADER %s arrived before the PATH words of procedure %0d ended",
                                              describe(word), structure_procedure));
      structure_procedure = int'(word[59:52]);
      structure_next = 1;
    end else begin
      if (structure_next == 0) fail($sformatf("PATH word %s without its HEADER", describe(word)));
      else if (int'(word[59:52]) != structure_procedure || int'(word[51:50]) != structure_next - 1)
        fail($sformatf("PATH word %s: expected path %0d of procedure %0d", describe(word), structure_next - 1,
                       structure_procedure));
      structure_next = (structure_next == 4) ? 0 : structure_next + 1;
    end
  endfunction

  function automatic void take_word(input logic [63:0] word, input realtime offered);
    reject_event_t event_seen;
    case (word[63:60])
      WORD_REJECT, WORD_ABORT: begin
        queue_got.push_back(word);
        stream_compare(0, word);
        if (word[63:60] == WORD_ABORT) abort_offer_time = offered;
        if (word[63:60] == WORD_REJECT) begin
          if (rej_matched >= rej_events.size()) begin
            fail($sformatf("%s taken with no rej_valid pulse before it", describe(word)));
          end else begin
            event_seen = rej_events[rej_matched];
            rej_matched++;
            reject_pair(word, event_seen.at);
            if (event_seen.path != int'(word[51:50]) || event_seen.channel != int'(word[49:43]))
              fail($sformatf("rej_valid at %0.1f ns gave path %0d channel %0d, its word is %s", event_seen.at,
                             event_seen.path, event_seen.channel, describe(word)));
          end
        end
      end
      WORD_HEADER, WORD_PATH: begin
        result_got.push_back(word);
        stream_compare(1, word);
        check_structure(word);
        if (word[63:60] == WORD_HEADER) begin
          header_time.push_back($realtime);
          header_cycle.push_back(eng_cycle);
        end
        if (word[63:60] == WORD_PATH && word[51:50] == 2'd3) done_offer_time = offered;
      end
      default: fail($sformatf("result stream: %s has no known type", describe(word)));
    endcase
  endfunction

  function automatic bit sink_next_ready();
    case (sink_mode)
      SINK_HOLD: return 1'b0;
      SINK_RANDOM: begin
        // Short bursts of strict patterns, so that words are loaded in the
        // cycle that the previous one is taken and in the cycle after.
        if (sink_burst_left > 0) begin
          sink_burst_left--;
          sink_toggle = !sink_toggle;
          case (sink_burst_kind)
            0: return sink_toggle;
            1: return (sink_burst_left % 3) != 0;
            default: return (sink_burst_left % 4) < 2;
          endcase
        end
        if (int'($urandom_range(999)) < 5) begin
          sink_burst_left = int'($urandom_range(120, 30));
          sink_burst_kind = int'($urandom_range(2));
        end
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          return 1'b0;
        end
        if (int'($urandom_range(999)) < sink_stall_permille) begin
          sink_stall_left = int'($urandom_range(1500, 100));
          return 1'b0;
        end
        return int'($urandom_range(99)) < sink_ready_percent;
      end
      default: return 1'b1;
    endcase
  endfunction

  // the engine domain reset is surely asserted, so both engine outputs are low
  function automatic bit engine_surely_reset(input realtime now);
    if (eng_rst_n !== 1'b1) return now >= eng_fall_time + 20.0 * eng_period;
    return (now <= eng_rise_time + 17.0 * eng_period) && (eng_rise_time - eng_fall_time >= 20.0 * eng_period);
  endfunction

  // an engine reset may be dropping the word on offer
  function automatic bit engine_reset_near(input realtime now);
    return (now >= eng_fall_time) && (now <= eng_rise_time + 40.0 * eng_period);
  endfunction

  always @(posedge eng_clk) begin
    eng_cycle++;
    if (outputs_armed) begin
      if ($isunknown(res_valid) || $isunknown(rej_valid))
        fail($sformatf("X on res_valid %b or rej_valid %b", res_valid, rej_valid));
      if (engine_surely_reset($realtime) && (res_valid === 1'b1 || rej_valid === 1'b1))
        fail($sformatf("res_valid %b rej_valid %b at %0.1f ns while the engine is in reset", res_valid, rej_valid, $realtime));
      if (stream_prev_valid && !stream_prev_ready && !engine_reset_near($realtime)) begin
        if (res_valid !== 1'b1) fail($sformatf("res_valid fell before %s was taken", describe(stream_prev_data)));
        else if (res_data !== stream_prev_data)
          fail($sformatf("res_data changed from %s to %s before it was taken", describe(stream_prev_data), describe(res_data)));
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data %h has X while res_valid", res_data));
      if (rej_valid === 1'b1) begin
        if (rej_prev) fail("rej_valid high in two successive cycles");
        if ($isunknown({rej_path, rej_channel})) fail("X on rej_path or rej_channel with rej_valid");
        rej_events.push_back('{path: int'(rej_path), channel: int'(rej_channel), at: $realtime});
      end
      // A source does not wait for ready, so a REJECT that rej_valid has
      // announced is on offer a few cycles later even while res_ready is low.
      if (res_valid !== 1'b1 && rej_matched < rej_events.size() && !engine_reset_near($realtime)) begin
        reject_unoffered++;
        if (reject_unoffered == REJECT_OFFER_CYCLES)
          fail($sformatf("res_valid low for %0d cycles with the REJECT of rej_valid at %0.1f ns not yet offered",
                         reject_unoffered, rej_events[rej_matched].at));
      end else begin
        reject_unoffered = 0;
      end
      if (res_valid === 1'b1 && !(stream_prev_valid && !stream_prev_ready)) offer_time = $realtime;
      if (res_valid === 1'b1 && res_ready === 1'b1) take_word(res_data, offer_time);
    end
    stream_prev_valid = (res_valid === 1'b1);
    stream_prev_ready = (res_ready === 1'b1);
    stream_prev_data = res_data;
    rej_prev = (rej_valid === 1'b1);
    res_ready <= sink_next_ready();
  end

  task automatic wait_streams(input real limit_ns, input string name);
    allow_time(limit_ns, name);
    while (!stream_complete(0) || !stream_complete(1)) wait_eng_cycles(50);
  endtask

  // Waits for every expected word, then checks that nothing more comes.
  task automatic finish_streams_work(input real limit_ns, input string name);
    int missing;
    wait_streams(limit_ns, name);
    wait_eng_cycles(400);
    missing = stream_missing(0) + stream_missing(1);
    if (rej_matched != rej_events.size())
      fail($sformatf("%0d rej_valid pulses have no REJECT word", rej_events.size() - rej_matched));
    if (structure_next != 0) fail("results stopped inside a procedure");
    note(name, $sformatf("%0d queue words and %0d result words match, %0d rej_valid pulses",
                         queue_got.size(), result_got.size(), rej_events.size()));
  endtask
