// Run settings, reporting, watchdog, clocks and resets

  // run settings
  string test_name = "";
  string case_name = "";
  int seed = 1;
  real eng_period = 10.0;
  real hclk_period = 20.0;
  real mdm_period = 31.25;
  real hclk_phase = 0.0;
  real mdm_phase = 0.0;
  bit settings_ready = 1'b0;

  // flag tracking of every tone, and prediction of zero-data procedures
  pbr_tb_predictor predictor = new();
  pbr_tb_predictor tracker = new();
  bit predict_on = 1'b0;
  bit predict_optional = 1'b0;
  int predict_group = 0;

  // reporting
  int errors = 0;
  bit outputs_armed = 1'b0;
  realtime deadline = 0.0;
  string stage = "start";

  // latest edge of each reset port
  realtime eng_fall_time = 0.0;
  realtime eng_rise_time = FAR;
  realtime ahb_fall_time = 0.0;
  realtime ahb_rise_time = FAR;
  realtime mdm_fall_time = 0.0;
  realtime mdm_rise_time = FAR;
  int eng_reset_count = 0;
  int ahb_reset_count = 0;
  int mdm_reset_count = 0;

  function automatic void read_settings();
    real value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", value)) eng_period = value;
    hclk_period = 2.0 * eng_period;
    mdm_period = 3.125 * eng_period;
    if ($value$plusargs("hclk_ns=%f", value)) hclk_period = value;
    if ($value$plusargs("mdm_ns=%f", value)) mdm_period = value;
    hclk_phase = hclk_period * (0.13 + 0.71 * real'((seed * 37) % 100) / 100.0);
    mdm_phase = mdm_period * (0.29 + 0.61 * real'((seed * 53) % 100) / 100.0);
    void'($urandom(seed));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void note(input string group, input string message);
    string label;
    label = group;
    while (label.len() < 12) label = {label, " "};
    $display("CHECK %s %s", label, message);
  endfunction

  task automatic finish_bench();
    reject_latency_report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic give_up(input string message);
    fail(message);
    finish_bench();
  endtask

  // time allowed for processing, over twice the required cycles at two lanes
  function automatic real procedure_ns(input int procedures);
    return 100000.0 + real'(procedures) * 80000.0 * eng_period;
  endfunction

  function automatic void allow_time(input real nanoseconds, input string name);
    deadline = $realtime + nanoseconds;
    stage = name;
  endfunction

  // STATUS and the port levels help to tell a hang of the design from one of the bench
  task automatic watchdog_status();
    ahb_response_t response;
    fork
      begin
        ahb_single(1'b0, REG_STATUS, SIZE_WORD, 32'h0, response);
        $display("watchdog: STATUS %s", response_text(response));
      end
      #(5000.0);
    join_any
    $display("watchdog: tone_valid %b tone_ready %b res_valid %b res_ready %b hreadyout %b", tone_valid, tone_ready,
             res_valid, res_ready, hreadyout);
  endtask

  initial begin : watchdog
    wait (settings_ready);
    forever begin
      #1000.0;
      if ($realtime > deadline) begin
        void'(stream_missing(0));
        void'(stream_missing(1));
        watchdog_status();
        give_up($sformatf("watchdog: stage '%s' did not finish by %0.0f ns", stage, deadline));
      end
    end
  end

  // clocks
  initial begin : engine_clock
    wait (settings_ready);
    forever begin
      #(eng_period / 2.0);
      eng_clk = ~eng_clk;
    end
  end

  initial begin : host_clock
    wait (settings_ready);
    #(hclk_phase);
    forever begin
      hclk = ~hclk;
      #(hclk_period / 2.0);
    end
  end

  initial begin : modem_clock
    wait (settings_ready);
    #(mdm_phase);
    forever begin
      mdm_clk = ~mdm_clk;
      #(mdm_period / 2.0);
    end
  end

  task automatic wait_eng_cycles(input int count);
    repeat (count) @(posedge eng_clk);
    #(SETTLE);
  endtask

  // Every reset starts low at time zero and ends at its minimum length. The
  // design's assertions are off until then, because its state before the
  // engine reset asserts is undefined and a random start trips them.
  task automatic power_on_reset();
    $assertoff;
    fork
      begin
        #(100.0);
        hresetn = 1'b1;
        ahb_rise_time = $realtime;
      end
      begin
        #(150.0);
        mdm_rst_n = 1'b1;
        mdm_rise_time = $realtime;
      end
      begin
        #(250.0);
        eng_rst_n = 1'b1;
        eng_rise_time = $realtime;
      end
    join
    $asserton;
  endtask

  // A procedure whose last tone was taken may still be open in the engine
  // while that tone waits in the FIFO, and a link going down then closes it
  // as aborted instead. Its ABORT is optional and its results are too.
  function automatic void link_down_closing(input int group);
    expect_t entry;
    int lost;
    int number;
    if (!predict_on || predictor.open || tracker.open || predictor.closed == 0) return;
    lost = tones_maybe_lost(tracker.current, $realtime);
    if (lost == 0) return;
    number = predictor.current;
    entry = expect_exact(abort_word(number, saturate(predictor.accepted, 511), 1'b1));
    entry.optional = 1'b1;
    entry.group = group;
    entry.ranged = 1'b1;
    entry.mask[51:43] = '0;
    entry.range_lsb = 43;
    entry.range_width = 9;
    entry.high = int'(entry.word[51:43]);
    entry.low = (entry.high > lost) ? entry.high - lost : 0;
    stream_expect[0].push_back(entry);
    for (int i = stream_index[1]; i < stream_expect[1].size(); i++) begin
      if (int'(stream_expect[1][i].word[59:52]) == number) stream_expect[1][i].optional = 1'b1;
    end
  endfunction

  // The engine may close an open procedure as aborted while its reset
  // drains, so that ABORT is optional and may pass a reject in flight.
  task automatic pulse_eng_reset(input real low_ns);
    eng_rst_n = 1'b0;
    eng_fall_time = $realtime;
    eng_rise_time = FAR;
    link_down_closing((predict_group != 0) ? predict_group : 1);
    link_down(1'b1, (predict_group != 0) ? predict_group : 1, 1'b1);
    #(low_ns);
    eng_rst_n = 1'b1;
    eng_rise_time = $realtime;
    engine_epoch_reset();
    eng_reset_count++;
  endtask

  // The bench's AHB master is in the same reset and goes idle with it.
  task automatic pulse_ahb_reset(input real low_ns);
    hresetn = 1'b0;
    ahb_fall_time = $realtime;
    ahb_rise_time = FAR;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    #1.0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)
      fail($sformatf("1 ns into hresetn: expected hreadyout 1, hresp 0, irq 0, seen %b %b %b", hreadyout, hresp, irq));
    #(low_ns - 1.0);
    hresetn = 1'b1;
    ahb_rise_time = $realtime;
    ahb_reset_count++;
  endtask

  // The bench's modem is in the same reset and drops its tone.
  task automatic pulse_mdm_reset(input real low_ns, input bit abort_optional);
    mdm_rst_n = 1'b0;
    mdm_fall_time = $realtime;
    mdm_rise_time = FAR;
    tone_valid = 1'b0;
    link_down_closing(predict_group);
    link_down(abort_optional, predict_group, 1'b0);
    #1.0;
    if (tone_ready !== 1'b0) fail($sformatf("1 ns into mdm_rst_n: expected tone_ready 0, seen %b", tone_ready));
    #(low_ns - 1.0);
    mdm_rst_n = 1'b1;
    mdm_rise_time = $realtime;
    mdm_reset_count++;
  endtask

  // All three ports fall together and each rises at its own minimum length.
  task automatic pulse_all_resets(input bit abort_optional);
    fork
      pulse_eng_reset(250.0);
      pulse_ahb_reset(100.0);
      pulse_mdm_reset(150.0, abort_optional);
    join
  endtask

  // Long checks run in one helper process, so their code exists once
  // however often the tests call them.
  localparam int HELP_PORTS_UP = 0;
  localparam int HELP_PROFILE = 1;
  localparam int HELP_RESET_VALUES = 2;
  localparam int HELP_ENGINE_CLEARED = 3;
  localparam int HELP_FINISH_STREAMS = 4;

  int help_posted = 0;
  int help_done = 0;
  int help_kind = 0;
  string help_name = "";
  bit help_flag = 1'b0;
  int help_number = 0;
  real help_limit = 0.0;

  initial begin : helper
    forever begin
      while (help_done == help_posted) @(help_posted);
      case (help_kind)
        HELP_PORTS_UP: wait_ports_up_work(help_name);
        HELP_PROFILE: profile_check_work(help_name, help_flag, help_number);
        HELP_RESET_VALUES: check_reset_values_work(help_name);
        HELP_ENGINE_CLEARED: check_engine_cleared_work(help_name);
        default: finish_streams_work(help_limit, help_name);
      endcase
      help_done++;
    end
  end

  task automatic help(input int kind, input string name, input bit flag, input int number, input real limit);
    help_kind = kind;
    help_name = name;
    help_flag = flag;
    help_number = number;
    help_limit = limit;
    help_posted++;
    while (help_done < help_posted) @(help_done);
  endtask

  task automatic wait_ports_up(input string name);
    help(HELP_PORTS_UP, name, 1'b0, 0, 0.0);
  endtask

  task automatic profile_check(input string name, input bit zero_profile, input int stride);
    help(HELP_PROFILE, name, zero_profile, stride, 0.0);
  endtask

  task automatic check_reset_values(input string name);
    help(HELP_RESET_VALUES, name, 1'b0, 0, 0.0);
  endtask

  task automatic check_engine_cleared(input string name);
    help(HELP_ENGINE_CLEARED, name, 1'b0, 0, 0.0);
  endtask

  task automatic finish_streams(input real limit_ns, input string name);
    help(HELP_FINISH_STREAMS, name, 1'b0, 0, limit_ns);
  endtask
