// History ratio of the change order: a model case with host accesses between its tones

  localparam int MAX_HOST = 64;
  localparam int HOST_READ = 1;
  localparam int HISTORY_BIT = 29;
  localparam int HISTORY_IDLE_REJECTS = 7;

  logic [95:0] case_host [0:MAX_HOST-1];
  int case_host_count = 0;
  int history_idle_rejects = 0;

  task automatic load_host(input string name);
    string path;
    path = {case_root, "/", name, "/host.hex"};
    if (!file_present(path)) give_up($sformatf("case %s: %s is missing", name, path));
    foreach (case_host[i]) case_host[i] = '1;
    $readmemh(path, case_host);
    case_host_count = 0;
    while (case_host_count < MAX_HOST && case_host[case_host_count] !== '1) case_host_count++;
    if (case_host_count == MAX_HOST) give_up($sformatf("case %s: host.hex has no end marker", name));
    for (int i = 0; i < case_host_count; i++) begin
      if ($isunknown(case_host[i])) give_up($sformatf("case %s: host.hex line %0d is unreadable", name, i + 1));
    end
    note("history", $sformatf("%s: %0d host accesses between the tones", name, case_host_count));
  endtask

  function automatic int host_index(input int access);
    return int'(case_host[access][95:80]);
  endfunction

  // The engine has handled every tone sent and the sink has taken every REJECT announced.
  task automatic wait_engine_idle();
    realtime last;
    last = (tone_log_time.size() > 0) ? tone_log_time[tone_log_time.size() - 1] : 0.0;
    wait_eng_cycles(1);
    while ($realtime < last + 300.0 * eng_period || rej_matched != rej_events.size()) wait_eng_cycles(20);
  endtask

  task automatic host_access(input int access);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    address = case_host[access][75:64];
    data = case_host[access][63:32];
    mask = case_host[access][31:0];
    if (int'(case_host[access][79:76]) == HOST_READ) begin
      reg_check(address, data, mask, $sformatf("host access %0d before tone %0d", access, host_index(access)));
    end else begin
      reg_write(address, data);
      if (address == REG_CTRL) case_ctrl = data;
    end
  endtask

  // counts the tones after an idle engine that the history ratio rejects
  task automatic send_after_idle(input logic [79:0] word);
    bit taken;
    int pulses;
    logic [63:0] expected;
    bit history;
    pulses = rej_events.size();
    tone_send(word, taken);
    if (!taken) begin
      fail($sformatf("history: tone %h not taken", word));
      return;
    end
    wait_eng_cycles(40);
    if (rej_events.size() == pulses) return;
    history = 1'b0;
    for (int i = 0; i < case_queue_count; i++) begin
      expected = case_queue[i];
      if (expected[63:60] == WORD_REJECT && int'(expected[59:52]) == tracker.tone_procedure &&
          int'(expected[51:50]) == int'(word[72:71]) && int'(expected[42:36]) == tracker.tone_step)
        history = expected[HISTORY_BIT];
    end
    if (history) history_idle_rejects++;
  endtask

  task automatic test_history_case(input string name);
    tone_list_t words;
    int next;
    int access;
    int sent;
    int headers;
    predict_on = 1'b0;
    stream_clear();
    load_case(name);
    load_host(name);
    case_program(32'h0);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    sink_stall_permille = 0;
    headers = case_words_of(WORD_HEADER);
    allow_time(case_time_ns(headers) + real'(case_host_count) * 20000.0, {name, " tones"});
    history_idle_rejects = 0;

    // Tones go out in runs between the host accesses. Each access waits for
    // an idle engine, and the tone after it goes alone.
    next = 0;
    access = 0;
    while (next < case_tone_count || access < case_host_count) begin
      words.delete();
      while (next < case_tone_count && (access >= case_host_count || next < host_index(access))) begin
        words.push_back(case_tones[next]);
        next++;
      end
      if (words.size() > 0) begin
        tone_stream(words, GAP_RANDOM, 0, sent);
        if (sent != words.size()) fail($sformatf("history: %0d of %0d tones sent", sent, words.size()));
      end
      if (access < case_host_count) begin
        wait_engine_idle();
        while (access < case_host_count && host_index(access) == next) begin
          host_access(access);
          access++;
        end
        if (next < case_tone_count) begin
          send_after_idle(case_tones[next]);
          next++;
        end
      end
    end
    if (history_idle_rejects < HISTORY_IDLE_REJECTS)
      fail($sformatf("history: %0d tones rejected by the history ratio after an idle engine, expected at least %0d",
                     history_idle_rejects, HISTORY_IDLE_REJECTS));
    note("history", $sformatf("%0d history rejects after an idle engine", history_idle_rejects));

    finish_streams(case_time_ns(headers), name);
    profile_check(name, 1'b0, 1);
    for (int i = 0; i < case_host_count; i++) begin
      if (host_index(i) == case_tone_count && case_host[i][75:64] == REG_STATUS) case_history_rejects = int'(case_host[i][55:48]);
    end
    case_final_checks(0, name);
  endtask

  // +case may name several history cases, separated by commas. Each case
  // after the first starts from an engine reset of its own, because its
  // expected words number the procedures from 0.
  task automatic test_history();
    string names [$];
    int start;
    start = 0;
    for (int i = 0; i <= case_name.len(); i++) begin
      if (i == case_name.len() || case_name[i] == ",") begin
        names.push_back(case_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (names[i]) begin
      if (i > 0) history_engine_reset(names[i - 1]);
      test_history_case(names[i]);
    end
  endtask
