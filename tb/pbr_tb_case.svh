// Model cases and the tests that run them

  localparam int MAX_TONES = 8192;
  localparam int MAX_WRITES = 256;
  localparam int MAX_WORDS = 4096;

  logic [7:0] case_hop [0:HOP_BYTES-1];
  logic [43:0] case_writes [0:MAX_WRITES-1];
  logic [79:0] case_tones [0:MAX_TONES-1];
  logic [63:0] case_queue [0:MAX_WORDS-1];
  logic [63:0] case_results [0:MAX_WORDS-1];
  logic [31:0] case_profile [0:PROFILE_WORDS-1];
  logic [31:0] case_counts [0:3];
  int case_tone_count = 0;
  int case_queue_count = 0;
  int case_result_count = 0;
  int case_write_count = 0;
  logic [31:0] case_ctrl = '0;
  logic [31:0] case_irq_enable = '0;
  logic [31:0] case_quality = 32'h1;

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [7];
    folder = {"tests/cases/", name, "/"};
    files = '{"counts.hex", "hop.hex", "writes.hex", "tones.hex", "expect_queue.hex", "expect_results.hex",
              "expect_profile.hex"};
    foreach (files[i]) begin
      if (!file_present({folder, files[i]})) give_up($sformatf("case %s: %s%s is missing", name, folder, files[i]));
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    foreach (case_counts[i]) begin
      if ($isunknown(case_counts[i])) give_up($sformatf("case %s: counts.hex line %0d is unreadable", name, i + 1));
    end
    case_tone_count = int'(case_counts[0]);
    case_queue_count = int'(case_counts[1]);
    case_result_count = int'(case_counts[2]);
    case_write_count = int'(case_counts[3]);
    if (case_tone_count > MAX_TONES || case_queue_count > MAX_WORDS || case_result_count > MAX_WORDS ||
        case_write_count >= MAX_WRITES)
      give_up($sformatf("case %s: counts %0d %0d %0d %0d exceed the bench's arrays", name, case_tone_count,
                        case_queue_count, case_result_count, case_write_count));
    allow_time(200000.0 + real'(case_tone_count) * 40.0 * mdm_period, {name, " programming"});
    $readmemh({folder, "hop.hex"}, case_hop);
    $readmemh({folder, "writes.hex"}, case_writes);
    $readmemh({folder, "tones.hex"}, case_tones);
    $readmemh({folder, "expect_queue.hex"}, case_queue);
    $readmemh({folder, "expect_results.hex"}, case_results);
    $readmemh({folder, "expect_profile.hex"}, case_profile);
    if (case_writes[case_write_count] !== 44'hFFF_0000_0000)
      give_up($sformatf("case %s: writes.hex has no end marker after %0d writes", name, case_write_count));
    for (int i = 0; i < case_queue_count; i++) stream_expect[0].push_back(expect_exact(case_queue[i]));
    for (int i = 0; i < case_result_count; i++) stream_expect[1].push_back(expect_exact(case_results[i]));
    note("case", $sformatf("%s: %0d tones, %0d queue words, %0d result words, %0d register writes", name,
                           case_tone_count, case_queue_count, case_result_count, case_write_count));
  endtask

  function automatic tone_list_t case_tone_list();
    tone_list_t words;
    for (int i = 0; i < case_tone_count; i++) words.push_back(case_tones[i]);
    return words;
  endfunction

  // Writes the hop sequences that the tones name, then the register writes.
  task automatic case_program(input logic [31:0] ctrl_extra);
    bit used [8];
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0] value;
    int index;
    int written;
    foreach (used[i]) used[i] = 1'b0;
    for (int i = 0; i < case_tone_count; i++) used[case_tones[i][75:73]] = 1'b1;
    written = 0;
    for (int sequence_index = 0; sequence_index < 8; sequence_index++) begin
      if (used[sequence_index]) begin
        for (int step = 0; step < HOP_STEPS; step++) begin
          hop_write(sequence_index * HOP_STEPS + step, case_hop[sequence_index * HOP_STEPS + step]);
          written++;
        end
        for (int probe = 0; probe < 4; probe++) begin
          index = sequence_index * HOP_STEPS + int'($urandom_range(HOP_STEPS - 1));
          hop_read(index, value);
          if (value !== case_hop[index])
            fail($sformatf("hop byte %0d read back %02h, written %02h", index, value, case_hop[index]));
        end
      end
    end
    for (int w = 0; w < case_write_count; w++) begin
      address = case_writes[w][43:32];
      data = case_writes[w][31:0];
      if (w == case_write_count - 1 && address == REG_CTRL) data |= ctrl_extra;
      if (address == REG_CTRL) case_ctrl = data;
      if (address == REG_IRQ_ENABLE) case_irq_enable = data;
      if (address == REG_QUALITY) case_quality = data;
      reg_write(address, data);
    end
    if (case_ctrl[0] !== 1'b1) fail("case writes: the last CTRL write does not set enable");
    note("case", $sformatf("%0d hop bytes and %0d registers written", written, case_write_count));
  endtask

  function automatic int case_words_of(input logic [3:0] kind);
    int count;
    count = 0;
    for (int i = 0; i < case_queue_count; i++) if (case_queue[i][63:60] == kind) count++;
    for (int i = 0; i < case_result_count; i++) if (case_results[i][63:60] == kind) count++;
    return count;
  endfunction

  // The zero profile is what a procedure without accepted tones leaves.
  task automatic profile_check_work(input string name, input bit zero_profile, input int stride);
    logic [31:0] data;
    logic [31:0] expected;
    int mismatches;
    int words;
    mismatches = 0;
    words = 0;
    for (int w = 0; w < PROFILE_WORDS; w += stride) begin
      reg_read(PROFILE_BASE + 12'(4 * w), data);
      expected = zero_profile ? ((w < 256) ? 32'h0 : 32'hFFFF_FFFF) : case_profile[w];
      words++;
      if (data !== expected) begin
        mismatches++;
        if (mismatches <= 8) fail($sformatf("%s: profile word %0d expected %08h, seen %08h", name, w, expected, data));
      end
    end
    if (mismatches > 8) fail($sformatf("%s: %0d more profile words differ", name, mismatches - 8));
    note(name, $sformatf("%0d profile words read, %0d differ", words, mismatches));
  endtask

  task automatic case_final_checks(input int extra_headers, input string name);
    logic [31:0] expected;
    logic [31:0] irq_expected;
    int headers;
    headers = case_words_of(WORD_HEADER) + extra_headers;
    expected = {8'(tracker.orphans), 8'h00, 8'(headers % 256), 4'h0, 1'b0, 3'(tracker.open)};
    reg_check(REG_STATUS, expected, 32'hFFFF_FFFF, {name, " final STATUS"});
    irq_expected = ((headers > 0) ? IRQ_DONE : 32'h0) | ((case_words_of(WORD_REJECT) > 0) ? IRQ_REJECT : 32'h0) |
                   ((case_words_of(WORD_ABORT) > 0) ? IRQ_ABORT : 32'h0);
    reg_check(REG_IRQ_STATUS, irq_expected, 32'hFFFF_FFFF, {name, " final IRQ_STATUS"});
    repeat (6) hclk_step();
    if (irq_s !== ((irq_expected & case_irq_enable) != 32'h0))
      fail($sformatf("%s: irq expected %0d with IRQ_STATUS %08h and IRQ_ENABLE %08h, seen %b", name,
                     (irq_expected & case_irq_enable) != 32'h0, irq_expected, case_irq_enable, irq_s));
    note(name, $sformatf("STATUS %08h and IRQ_STATUS %08h as expected", expected, irq_expected));
  endtask

  task automatic check_capability(input string name, output int lanes);
    logic [31:0] capability;
    reg_read(REG_CAPABILITY, capability);
    lanes = int'(capability[3:0]);
    if (lanes < 2 || lanes > 8 || capability[15:8] !== 8'd1 || capability[31:16] !== 16'h0 || capability[7:4] !== 4'h0)
      fail($sformatf("%s: CAPABILITY expected lanes 2 to 8 and version 1, seen %08h", name, capability));
  endtask

  function automatic real case_time_ns(input int procedures);
    return 400000.0 + real'(case_tone_count) * 40.0 * mdm_period + procedure_ns(procedures);
  endfunction

  task automatic test_workload();
    int lanes;
    int sent;
    int count;
    real mean;
    real limit;
    stream_clear();
    load_case(case_name);
    check_capability("workload", lanes);
    $display("FIGURE lanes %0d", lanes);
    case_program(32'h0);
    sink_mode = SINK_READY;
    allow_time(case_time_ns(case_words_of(WORD_HEADER)), "workload tones");
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    tone_stream(case_tone_list(), GAP_NONE, 0, sent);
    finish_streams(case_time_ns(case_words_of(WORD_HEADER)), "workload");
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    // steady state, from the second HEADER on where there are enough
    count = header_cycle.size();
    if (count < 2) begin
      fail($sformatf("workload: %0d HEADER words, at least two are needed for procedure_cycles", count));
    end else begin
      if (count >= 3) mean = real'(header_cycle[count - 1] - header_cycle[1]) / real'(count - 2);
      else mean = real'(header_cycle[1] - header_cycle[0]);
      $display("FIGURE procedure_cycles %0d", longint'(mean + 0.5));
      limit = 68000.0 / real'(lanes) + 2200.0;
      if (mean > limit) fail($sformatf("procedure_cycles %0.0f is above the limit of %0.0f for %0d lanes", mean, limit, lanes));
      note("workload", $sformatf("%0d procedures, %0.0f engine cycles each, limit %0.0f", count, mean, limit));
    end
    profile_check("workload", 1'b0, 1);
    case_final_checks(0, "workload");
  endtask

  logic [31:0] profile_before [0:PROFILE_WORDS/2-1];

  // The peak search holds host reads of the profile back for up to 64
  // cycles, longer than the bridge's round trip. A CAPABILITY read goes
  // before each profile read, so that an answer left from the previous
  // access cannot pass for a profile word.
  task automatic profile_poll(input string name);
    logic [31:0] capability;
    logic [31:0] value;
    realtime read_start;
    realtime longest;
    int reads;
    int w;
    reg_read(REG_CAPABILITY, capability);
    reads = 0;
    longest = 0.0;
    w = 0;
    while (header_time.size() == 0) begin
      reg_read(REG_CAPABILITY, value);
      if (value !== capability)
        fail($sformatf("%s: CAPABILITY read between profile reads: expected %08h, seen %08h", name, capability, value));
      read_start = $realtime;
      reg_read(PROFILE_BASE + 12'(4 * w), value);
      if ($realtime - read_start > longest) longest = $realtime - read_start;
      if (value !== profile_before[w] && value !== case_profile[w])
        fail($sformatf("%s: profile word %0d read during processing: expected %08h or %08h, seen %08h", name, w,
                       profile_before[w], case_profile[w], value));
      reads++;
      w = (w + 1) % (PROFILE_WORDS / 2);
    end
    note(name, $sformatf("%0d power profile reads during processing, the longest took %0.1f ns", reads, longest));
  endtask

  task automatic test_case();
    bit poll;
    int sent;
    stream_clear();
    load_case(case_name);
    case_program(32'h0);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    sink_stall_permille = 1;
    allow_time(case_time_ns(case_words_of(WORD_HEADER)), {case_name, " tones"});

    // With one procedure processed, each power profile word has two possible values
    poll = (case_words_of(WORD_HEADER) == 1);
    if (poll) for (int w = 0; w < PROFILE_WORDS / 2; w++) reg_read(PROFILE_BASE + 12'(4 * w), profile_before[w]);

    tone_stream(case_tone_list(), GAP_RANDOM, 0, sent);
    if (poll) profile_poll(case_name);
    finish_streams(case_time_ns(case_words_of(WORD_HEADER)), case_name);
    sink_mode = SINK_READY;
    if (case_words_of(WORD_HEADER) > 0) profile_check(case_name, 1'b0, 1);
    else note(case_name, "no procedure is processed, profile not compared");
    case_final_checks(0, case_name);
  endtask

  // The case fills every slot. A procedure of quality 0 tones behind it
  // overfills the FIFO, so tone_ready must fall while the seventh first tone
  // waits. Processing is held after the case's own procedures, so that the
  // profile can be compared before the extra one overwrites it.
  task automatic test_slots();
    tone_list_t words;
    int sent;
    int extra;
    int busy_seen;
    logic [31:0] status;
    stream_clear();
    load_case(case_name);
    case_program(32'h0);
    if (case_quality[1:0] == 2'd0) give_up("slots: the case sets QUALITY.min to 0, the bench's extra procedure needs it above 0");
    words = case_tone_list();
    for (int i = 0; i < 6; i++) words.push_back(zero_tone(i % PATHS, i, i == 0, i == 5, 0));
    extra = case_words_of(WORD_HEADER);
    stream_expect[1].push_back(expect_exact(header_word(extra, 4'h0, 0, 0)));
    for (int path = 0; path < PATHS; path++) stream_expect[1].push_back(expect_exact(path_word(extra, path, 1'b0, 0, 0, 65535, 0)));
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    sink_stall_permille = 0;
    busy_seen = -1;
    allow_time(case_time_ns(extra + 1), "slots");
    fork
      begin
        wait (tone_block_run >= 2 * FIFO_WORDS);
        reg_read(REG_STATUS, status);
        busy_seen = int'(status[2:0]);
      end
      begin
        while (header_cycle.size() < extra - 1) wait_eng_cycles(20);
        reg_write(REG_CTRL, case_ctrl | CTRL_HOLD);
      end
    join_none
    tone_stream(words, GAP_NONE, 0, sent);
    allow_time(case_time_ns(extra), "slots results");
    while (result_got.size() < case_result_count) wait_eng_cycles(50);
    wait_eng_cycles(200);
    reg_check(REG_STATUS, 32'h0000_0001, 32'h0000_000F, "slots, held after the case's procedures");
    profile_check("slots", 1'b0, 1);
    reg_write(REG_CTRL, case_ctrl);
    finish_streams(case_time_ns(2), "slots");
    profile_check("slots extra procedure", 1'b1, 16);
    if (tone_block_longest < 2 * FIFO_WORDS)
      fail($sformatf("slots: tone_ready held a waiting tone for at most %0d mdm_clk cycles, expected back-pressure",
                     tone_block_longest));
    if (busy_seen != TONE_SLOTS)
      fail($sformatf("slots: STATUS.busy_slots during back-pressure expected %0d, seen %0d", TONE_SLOTS, busy_seen));
    note("slots", $sformatf("back-pressure for %0d mdm_clk cycles with %0d busy slots", tone_block_longest, busy_seen));
    case_final_checks(1, "slots");
  endtask

  task automatic test_backpressure();
    int sent;
    int last_index;
    int held_rejects;
    realtime release_time;
    stream_clear();
    load_case(case_name);
    case_program(32'h0);
    last_index = -1;
    for (int i = 0; i < case_tone_count && last_index < 0; i++) if (case_tones[i][77]) last_index = i;
    if (last_index < 0) give_up("backpressure: the case has no complete procedure");
    sink_mode = SINK_HOLD;
    release_time = FAR;
    allow_time(case_time_ns(case_words_of(WORD_HEADER) + 1), "backpressure");

    // res_ready stays low through the first procedure's tones and processing
    fork
      begin
        fork
          begin
            while (tone_log_word.size() <= last_index) wait_eng_cycles(20);
            wait_eng_cycles(12000);
          end
          wait (tone_block_run >= 1000);
        join_any
        release_time = $realtime;
        sink_mode = SINK_READY;
      end
    join_none
    tone_stream(case_tone_list(), GAP_SPACED, 6, sent);
    finish_streams(case_time_ns(case_words_of(WORD_HEADER) + 1), "backpressure");
    held_rejects = 0;
    foreach (rej_events[i]) if (rej_events[i].at < release_time) held_rejects++;
    note("backpressure", $sformatf("res_ready low for %0.0f ns, %0d rejects meanwhile, tone port blocked for up to %0d cycles",
                                   release_time - tone_log_time[0], held_rejects, tone_block_longest));
    if (held_rejects == 0) fail("backpressure: no tone was rejected while res_ready was low");
    profile_check("backpressure", 1'b0, 1);
    case_final_checks(0, "backpressure");
  endtask
