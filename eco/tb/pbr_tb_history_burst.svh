// History ratio at the checker's minimum spacing, with a code write among the tones

  // The case generator keeps every tone from BURST_BEFORE tones ahead of the
  // write to BURST_AFTER tones after it to one verdict under both codes.
  localparam int BURST_BEFORE = 10;
  localparam int BURST_AFTER = 8;

  bit burst_watch = 1'b0;
  int burst_wait = 0;
  int burst_waits [$];

  // mdm_clk cycles that each taken tone waited with tone_ready low
  always @(posedge mdm_clk) begin
    if (burst_watch && tone_valid === 1'b1) begin
      if (tone_ready === 1'b1) begin
        burst_waits.push_back(burst_wait);
        burst_wait = 0;
      end else begin
        burst_wait++;
      end
    end
  end

  // A write inside the burst starts once the tone before it is taken. It can
  // meet any tone from the last FIFO_WORDS + 2 taken before its address phase
  // ends, which may still be in the FIFO or the checker, to the last one taken
  // before its response. Each of those may use the old or the new code, so
  // they must all lie where the case gives both codes the same verdict.
  task automatic burst_write(input int access, input int first);
    ahb_response_t response;
    int index;
    int started;
    int finished;
    int earliest;
    index = host_index(access);
    if (int'(case_host[access][79:76]) == HOST_READ)
      give_up($sformatf("history burst: host access %0d reads during the burst, where its value is not fixed", access));
    while (tone_log_time.size() < first + index) wait_eng_cycles(1);
    ahb_job(JOB_SINGLE, 1'b1, case_host[access][75:64], SIZE_WORD, case_host[access][63:32], CHECK_OKAY, 32'h0,
            32'h0, 1'b0, 0, $sformatf("host access %0d during the burst", access), response);
    started = 0;
    finished = 0;
    for (int i = first; i < tone_log_time.size(); i++) begin
      if (tone_log_time[i] < response.address_end) started++;
      if (tone_log_time[i] <= response.finish) finished++;
    end
    earliest = started - FIFO_WORDS - 2;
    if (earliest < index - BURST_BEFORE || finished > index + BURST_AFTER)
      fail($sformatf("history burst: the write before tone %0d can meet tones %0d to %0d, %s %0d to %0d",
                     index, earliest, finished - 1, "but both codes give one verdict only on tones",
                     index - BURST_BEFORE, index + BURST_AFTER - 1));
    note("history", $sformatf("write before tone %0d took %0.1f ns and can meet tones %0d to %0d", index,
                              response.finish - response.address_end, earliest, finished - 1));
  endtask

  task automatic test_history_burst(input string name);
    int sent;
    int headers;
    int access;
    int first;
    int burst_start;
    int unwaited;
    real gap;
    real shortest;
    real longest;
    predict_on = 1'b0;
    stream_clear();
    load_case(name);
    load_host(name);
    case_program(32'h0);
    sink_mode = SINK_READY;
    headers = case_words_of(WORD_HEADER);
    allow_time(case_time_ns(headers), {name, " tones"});

    // accesses before the first tone
    access = 0;
    while (access < case_host_count && host_index(access) == 0) begin
      host_access(access);
      access++;
    end

    // The tones go out with no gap, so the FIFO stays full and the intake
    // pops as fast as it can. The sink is always ready, so the reject queue
    // never holds the intake back.
    first = tone_log_time.size();
    burst_waits.delete();
    burst_watch = 1'b1;
    fork
      tone_stream(case_tone_list(), GAP_NONE, 0, sent);
      begin
        while (access < case_host_count && host_index(access) < case_tone_count) begin
          burst_write(access, first);
          access++;
        end
      end
    join
    burst_watch = 1'b0;
    if (sent != case_tone_count) fail($sformatf("history burst: %0d of %0d tones sent", sent, case_tone_count));

    // every tone of the second procedure waited for the FIFO
    burst_start = case_tone_count;
    for (int i = case_tone_count - 1; i > 0; i--) if (case_tones[i][76]) burst_start = i;
    unwaited = 0;
    for (int i = burst_start; i < burst_waits.size(); i++) if (burst_waits[i] == 0) unwaited++;
    if (burst_waits.size() != case_tone_count)
      fail($sformatf("history burst: %0d handshakes seen, %0d tones sent", burst_waits.size(), case_tone_count));
    if (unwaited > 0)
      fail($sformatf("history burst: %0d tones from tone %0d on were taken at once, so the FIFO may have run empty",
                     unwaited, burst_start));

    // accesses after the last tone, with the engine idle
    wait_engine_idle();
    while (access < case_host_count) begin
      host_access(access);
      if (case_host[access][75:64] == REG_STATUS) case_history_rejects = int'(case_host[access][55:48]);
      access++;
    end

    shortest = FAR;
    longest = 0.0;
    for (int i = 1; i < rej_events.size(); i++) begin
      gap = (rej_events[i].at - rej_events[i - 1].at) / eng_period;
      if (gap < shortest) shortest = gap;
      if (gap > longest) longest = gap;
    end
    note("history", $sformatf("%0d rej_valid pulses from tone %0d on, %0.0f to %0.0f engine cycles apart",
                              rej_events.size(), burst_start, shortest, longest));

    finish_streams(case_time_ns(headers), name);
    profile_check(name, 1'b0, 1);
    case_final_checks(0, name);
  endtask

  // The history case counts its procedures, histories and rejects from an
  // engine reset, so the burst's are cleared before it starts.
  task automatic history_engine_reset(input string name);
    allow_time(50000.0, {name, " engine reset"});
    pulse_eng_reset(250.0);
    wait_ports_up({name, " after eng_rst_n"});
    check_engine_cleared({name, " after eng_rst_n"});
    case_ctrl = '0;
    case_history_rejects = 0;
    note("history", $sformatf("%s: engine reset, STATUS and registers back to their reset values", name));
  endtask
