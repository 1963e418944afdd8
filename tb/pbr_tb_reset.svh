// Reset tests, one domain at a time and all together

  bit poll_stop = 1'b0;
  int poll_count = 0;

  // Waits until the tone port and the register bridge both work again.
  task automatic wait_ports_up_work(input string name);
    ahb_response_t response;
    int tries;
    allow_time(40000.0, name);
    while (tone_ready_s !== 1'b1) mdm_step();
    tries = 0;
    forever begin
      ahb_single(1'b0, REG_CAPABILITY, SIZE_WORD, 32'h0, response);
      if (response.done && !response.error) break;
      tries++;
      if (tries > 200) give_up($sformatf("%s: the register bridge still answers %s", name, response_text(response)));
      hclk_step();
    end
  endtask

  // Register reads that run through whatever reset comes, judged by ahb_judge.
  task automatic host_poller();
    ahb_response_t response;
    poll_count = 0;
    while (!poll_stop) begin
      ahb_single(1'b0, REG_STATUS, SIZE_WORD, 32'h0, response);
      poll_count++;
      if (response.done && !response.error && (response.rdata[23:16] !== 8'h0 || response.rdata[7:4] !== 4'h0))
        fail($sformatf("STATUS reserved bits set: %08h", response.rdata));
      repeat (int'($urandom_range(6))) hclk_step();
    end
  endtask

  // Every access during the engine reset and the one in the first cycle after it get ERROR.
  task automatic engine_reset_probed(input real low_ns, input string name);
    ahb_response_t response;
    int probes;
    realtime stop;
    fork
      pulse_eng_reset(low_ns);
    join_none
    #(SETTLE);
    stop = eng_fall_time + low_ns - 6.0 * hclk_period;
    #(3.0 * hclk_period);
    probes = 0;
    while ($realtime < stop) begin
      ahb_single(1'b0, REG_CTRL, SIZE_WORD, 32'h0, response);
      probes++;
      if (!response.done || !response.error)
        fail($sformatf("%s: read during eng_rst_n expected ERROR, seen %s", name, response_text(response)));
    end
    wait (eng_rst_n === 1'b1);
    ahb_single_now(1'b0, REG_STATUS, 32'h0, response);
    if (!response.done || !response.error)
      fail($sformatf("%s: access in the first hclk cycle after eng_rst_n rises: expected ERROR, seen %s", name,
                     response_text(response)));
    note(name, $sformatf("%0d accesses during eng_rst_n and one in the cycle after it, all ERROR", probes + 1));
  endtask

  // CTRL.enable is clear after the reset, so no tone has been popped yet
  task automatic check_engine_cleared_work(input string name);
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {name, " STATUS"});
    for (int index = 0; index < REGISTER_COUNT - 1; index++) begin
      if (index != 1) reg_check(register_address(index), register_reset(index), 32'hFFFF_FFFF, {name, " reset value"});
    end
  endtask

  task automatic test_reset_eng();
    bit taken;
    int access_cycles;
    int sent;
    realtime start;
    int resets_seen;
    realtime delay;
    ahb_response_t response;
    tone_list_t words;
    predict_on = 1'b1;
    sink_mode = SINK_READY;

    // tone transfer, the port falling from 10 engine cycles before the handshake to 18 after
    for (int offset = -10; offset <= 18; offset++) begin
      allow_time(60000.0, $sformatf("reset_eng tone offset %0d", offset));
      set_ctrl(CTRL_ENABLE);
      reg_write(REG_CFO, 32'h0000_5A5A);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      tone_send(zero_tone(0, 5, 1'b1, 1'b0, 1), taken);
      wait_eng_cycles(30);
      mdm_step();
      delay = 8.0 * mdm_period - SETTLE + real'(offset) * eng_period + 0.37;
      resets_seen = eng_reset_count;
      predict_group = offset + 200;
      fork
        begin
          #(delay);
          pulse_eng_reset(250.0);
        end
      join_none
      repeat (7) mdm_step();
      predict_optional = 1'b1;
      tone_send(zero_tone(1, 100, 1'b0, 1'b0, 1), taken);
      predict_optional = 1'b0;
      while (eng_reset_count <= resets_seen) @(eng_reset_count);
      predict_group = 0;
      wait_ports_up($sformatf("reset_eng tone offset %0d recovery", offset));
      check_engine_cleared($sformatf("reset_eng tone offset %0d", offset));
    end
    note("reset_eng", "tone transfer swept over 29 engine cycles, engine cleared each time");

    // register access, the port falling in every engine cycle of it
    set_ctrl(CTRL_ENABLE);
    hclk_step();
    start = $realtime;
    reg_write(REG_CFO, 32'h0000_1111);
    access_cycles = int'(($realtime - start) / eng_period) + 1;
    for (int offset = -6; offset <= access_cycles + 4; offset++) begin
      allow_time(60000.0, $sformatf("reset_eng access offset %0d", offset));
      set_ctrl(CTRL_ENABLE);
      reg_write(REG_CFO, 32'h0000_2222);
      hclk_step();
      delay = 100.0 + real'(offset) * eng_period + 0.29;
      resets_seen = eng_reset_count;
      fork
        begin
          #(delay);
          pulse_eng_reset(250.0);
        end
      join_none
      repeat (5) hclk_step();
      if (offset % 2 == 0) begin
        ahb_single(1'b1, REG_CFO, SIZE_WORD, 32'h0000_3000 + 32'(offset + 6), response);
      end else begin
        ahb_single(1'b0, REG_CTRL, SIZE_WORD, 32'h0, response);
        if (response.done && !response.error && response.rdata !== CTRL_ENABLE)
          fail($sformatf("reset_eng access offset %0d: CTRL read OKAY with %08h, expected %08h", offset,
                         response.rdata, CTRL_ENABLE));
      end
      if (!response.done) fail($sformatf("reset_eng access offset %0d: no response", offset));
      while (eng_reset_count <= resets_seen) @(eng_reset_count);
      wait_ports_up($sformatf("reset_eng access offset %0d recovery", offset));
      check_engine_cleared($sformatf("reset_eng access offset %0d", offset));
    end
    note("reset_eng", $sformatf("register access of %0d engine cycles swept, registers back to reset values",
                                access_cycles));

    // one procedure processing, the next streaming and the host polling
    allow_time(procedure_ns(2), "reset_eng traffic");
    set_ctrl(CTRL_ENABLE);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    send_procedure(zero_procedure(1'b1, 1'b1), GAP_NONE, "reset_eng first procedure");
    poll_stop = 1'b0;
    fork
      host_poller();
      begin
        wait_eng_cycles(2800);
        words = zero_procedure(1'b0, 1'b1);
        tone_stream(words, GAP_RANDOM, 0, sent);
      end
      begin
        wait_eng_cycles(3000 + int'($urandom_range(200)));
        poll_stop = 1'b1;
        tone_stream_stop = 1'b1;
        engine_reset_probed(250.0 + real'($urandom_range(100)), "reset_eng traffic");
      end
    join
    tone_stream_stop = 1'b0;
    wait_ports_up("reset_eng traffic recovery");
    check_engine_cleared("reset_eng traffic");
    note("reset_eng", $sformatf("%0d host reads and %0d tones around the reset", poll_count, sent));

    // the first procedure after the reset is number 0 and has no history
    set_ctrl(CTRL_ENABLE | CTRL_REPLAY_CHECK);
    send_procedure(zero_procedure(1'b1, 1'b1), GAP_RANDOM, "reset_eng procedure after the reset");
    finish_streams(procedure_ns(1), "reset_eng");
    profile_check("reset_eng", 1'b1, 16);
  endtask

  task automatic test_reset_mdm();
    bit taken;
    int sent;
    int tones_logged;
    int resets;
    realtime delay;
    tone_list_t words;
    predict_on = 1'b1;
    sink_mode = SINK_READY;
    set_ctrl(CTRL_ENABLE);
    reg_write(REG_CFO, 32'h0000_3C3C);

    // tone transfer, the port falling from 60 ns before the handshake to 180 ns after
    for (int offset = -6; offset <= 18; offset++) begin
      allow_time(60000.0, $sformatf("reset_mdm offset %0d", offset));
      tone_send(zero_tone(0, 1, 1'b1, 1'b0, 1), taken);
      tone_no_align = 1'b0;
      if (!taken) fail($sformatf("reset_mdm offset %0d: first tone not taken", offset));
      repeat (8) mdm_step();
      tone_send(zero_tone(1, 2, 1'b0, 1'b0, 1), taken);
      repeat (8) mdm_step();
      tone_send(zero_tone(2, 3, 1'b0, 1'b0, 1), taken);
      repeat (8) mdm_step();
      delay = 5.0 * mdm_period - SETTLE + real'(offset) * 10.0 + 0.41;
      resets = mdm_reset_count;
      fork
        begin
          #(delay);
          pulse_mdm_reset(150.0, 1'b0);
        end
      join_none
      repeat (4) mdm_step();
      predict_group = offset + 100;
      predict_optional = 1'b1;
      tone_send(zero_tone(3, 100, 1'b0, 1'b0, 1), taken);
      predict_optional = 1'b0;
      while (mdm_reset_count <= resets) @(mdm_reset_count);
      predict_group = 0;
      tone_no_align = 1'b1;
    end
    tone_no_align = 1'b0;
    finish_streams(100000.0, "reset_mdm sweep");
    reg_check(REG_CFO, 32'h0000_3C3C, 32'hFFFF_FFFF, "reset_mdm CFO kept");
    reg_check(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "reset_mdm CTRL kept");
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "reset_mdm STATUS after aborted procedures");
    reg_check(REG_IRQ_STATUS, IRQ_ABORT, IRQ_ABORT | IRQ_DONE, "reset_mdm IRQ_STATUS");
    note("reset_mdm", "tone transfer swept over 250 ns, each open procedure aborted with cause 1");

    // one procedure processing and the next cut by the modem reset
    allow_time(procedure_ns(2), "reset_mdm traffic");
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    send_procedure(zero_procedure(1'b0, 1'b1), GAP_NONE, "reset_mdm first procedure");
    words = zero_procedure(1'b0, 1'b1);
    tones_logged = tone_log_word.size();
    fork
      tone_stream(words, GAP_NONE, 0, sent);
      begin
        tones_logged += 8 + int'($urandom_range(12));
        while (tone_log_word.size() < tones_logged) mdm_step();
        #(real'($urandom_range(30)));
        pulse_mdm_reset(150.0, 1'b0);
      end
    join

    wait_ports_up("reset_mdm traffic recovery");
    send_procedure(zero_procedure(1'b1, 1'b1), GAP_RANDOM, "reset_mdm procedure after the reset");
    finish_streams(procedure_ns(2), "reset_mdm traffic");
    reg_check(REG_STATUS, 32'h0000_0200, 32'hFFFF_FFFF, "reset_mdm STATUS at the end");
    reg_check(REG_CFO, 32'h0000_3C3C, 32'hFFFF_FFFF, "reset_mdm CFO at the end");
    profile_check("reset_mdm", 1'b1, 16);
  endtask

  task automatic test_reset_ahb();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] status;
    int access_cycles;
    int tries;
    int sent;
    int tones_logged;
    int resets;
    realtime start;
    realtime delay;
    ahb_response_t response;
    ahb_response_t probe;
    tone_list_t words;
    predict_on = 1'b1;
    sink_mode = SINK_READY;
    allow_time(200000.0, "reset_ahb setup");
    set_ctrl(CTRL_ENABLE);
    reg_write(REG_PEAK, 32'h5);
    reg_write(REG_REPLAY, 32'h33);
    reg_write(REG_IRQ_ENABLE, IRQ_REJECT);

    // rejects set IRQ_STATUS.reject, which must survive every hresetn
    send_procedure(zero_procedure(1'b1, 1'b0), GAP_NONE, "reset_ahb open procedure");
    wait_streams(100000.0, "reset_ahb rejects");
    expect_irq(1'b1, "reset_ahb IRQ_STATUS.reject");

    // a procedure streams slowly through both sweeps and is then processed
    words = zero_procedure(1'b0, 1'b1);
    tones_logged = tone_log_word.size();
    fork
      tone_stream(words, GAP_SPACED, 30, sent);
    join_none

    // register write, hresetn falling in every half hclk cycle of it
    hclk_step();
    start = $realtime;
    reg_write(REG_MUSIC, 32'h0008_4000);
    access_cycles = int'(($realtime - start) / 10.0) + 1;
    old_value = 32'h0008_4000;
    for (int offset = -4; offset <= access_cycles + 4; offset++) begin
      allow_time(60000.0, $sformatf("reset_ahb write offset %0d", offset));
      new_value = {9'h0, 7'd8, 16'(16'hA5A5 ^ (offset * 16'h0101))};
      hclk_step();
      delay = 60.0 + real'(offset) * 10.0 + 0.23;
      resets = ahb_reset_count;
      fork
        begin
          #(delay);
          pulse_ahb_reset(100.0);
        end
      join_none
      repeat (3) hclk_step();
      ahb_single(1'b1, REG_MUSIC, SIZE_WORD, new_value, response);
      while (ahb_reset_count <= resets) @(ahb_reset_count);

      // a write in the first cycle after the reset must have no effect
      ahb_single_now(1'b1, REG_MUSIC, 32'h007F_FFFF, probe);
      if (probe.done && !probe.error && probe.waits != 0)
        fail($sformatf("reset_ahb offset %0d: write in the first cycle after hresetn: %s", offset, response_text(probe)));
      tries = 0;
      forever begin
        ahb_single(1'b0, REG_MUSIC, SIZE_WORD, 32'h0, probe);
        if (probe.done && !probe.error && probe.waits != 0) break;
        tries++;
        if (tries > 100) give_up($sformatf("reset_ahb offset %0d: the bridge never answered OKAY again", offset));
      end
      seen = probe.rdata;
      if (seen !== old_value && seen !== new_value)
        fail($sformatf("reset_ahb offset %0d: MUSIC expected %08h or %08h, seen %08h", offset, old_value, new_value, seen));
      else if (response.done && !response.error && seen !== new_value)
        fail($sformatf("reset_ahb offset %0d: MUSIC write got OKAY, but MUSIC holds %08h", offset, seen));
      else if (response.done && response.error && seen !== old_value)
        fail($sformatf("reset_ahb offset %0d: MUSIC write got ERROR, but MUSIC holds %08h", offset, seen));
      reg_check(REG_PEAK, 32'h5, 32'hFFFF_FFFF, "reset_ahb PEAK kept");
      reg_check(REG_REPLAY, 32'h33, 32'hFFFF_FFFF, "reset_ahb REPLAY kept");
      expect_irq(1'b1, $sformatf("reset_ahb offset %0d irq after hresetn", offset));
      old_value = seen;
    end
    note("reset_ahb", $sformatf("register write of %0d half cycles swept, MUSIC never corrupted", access_cycles));

    // register read, the dropped request must not answer the next one
    reg_write(REG_CFO, 32'h0000_1357);
    for (int offset = -4; offset <= access_cycles + 4; offset++) begin
      allow_time(60000.0, $sformatf("reset_ahb read offset %0d", offset));
      hclk_step();
      delay = 60.0 + real'(offset) * 10.0 + 0.31;
      resets = ahb_reset_count;
      fork
        begin
          #(delay);
          pulse_ahb_reset(100.0);
        end
      join_none
      repeat (3) hclk_step();
      ahb_single(1'b0, REG_CFO, SIZE_WORD, 32'h0, response);
      if (response.done && !response.error && response.rdata !== 32'h0000_1357)
        fail($sformatf("reset_ahb read offset %0d: CFO read %s", offset, response_text(response)));
      while (ahb_reset_count <= resets) @(ahb_reset_count);
      ahb_single_now(1'b0, REG_PEAK, 32'h0, probe);
      tries = 0;
      forever begin
        ahb_single(1'b0, REG_PEAK, SIZE_WORD, 32'h0, probe);
        if (probe.done && !probe.error && probe.waits != 0) break;
        tries++;
        if (tries > 100) give_up($sformatf("reset_ahb read offset %0d: the bridge never answered OKAY again", offset));
      end
      if (probe.rdata !== 32'h5)
        fail($sformatf("reset_ahb read offset %0d: PEAK read after hresetn returned %08h", offset, probe.rdata));
    end
    note("reset_ahb", "register read swept, no stale read data after hresetn");

    allow_time(procedure_ns(1), "reset_ahb end");
    reg_check(REG_IRQ_ENABLE, IRQ_REJECT, 32'hFFFF_FFFF, "reset_ahb IRQ_ENABLE kept");
    reg_check(REG_IRQ_STATUS, IRQ_REJECT, IRQ_REJECT, "reset_ahb IRQ_STATUS kept");
    reg_check(REG_CFO, 32'h0000_1357, 32'hFFFF_FFFF, "reset_ahb CFO kept");
    while (tone_log_word.size() < tones_logged + words.size()) wait_eng_cycles(100);
    finish_streams(procedure_ns(1), "reset_ahb");
    reg_read(REG_STATUS, status);
    if (status !== 32'h0000_0100) fail($sformatf("reset_ahb final STATUS expected 00000100, seen %08h", status));
  endtask

  task automatic test_reset_all();
    logic [31:0] status;
    ahb_response_t response;
    int sent;
    tone_list_t words;
    allow_time(400000.0, "reset_all");
    check_reset_values("reset_all after power-on");
    expect_irq(1'b0, "reset_all after power-on");
    predict_on = 1'b1;
    sink_mode = SINK_READY;

    // two procedures held before processing, the second replays the first
    set_ctrl(CTRL_ENABLE | CTRL_REPLAY_CHECK | CTRL_HOLD);
    send_procedure(zero_procedure(1'b1, 1'b1), GAP_RANDOM, "reset_all first procedure");
    send_procedure(zero_procedure(1'b1, 1'b0), GAP_RANDOM, "reset_all second procedure");
    allow_time(100000.0, "reset_all replays");
    while (!stream_complete(0)) wait_eng_cycles(50);
    reg_check(REG_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "reset_all STATUS with two busy slots");
    note("reset_all", $sformatf("%0d queue words before the resets", queue_got.size()));

    // all resets at once in mid-traffic
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    poll_stop = 1'b0;
    words = zero_procedure(1'b0, 1'b1);
    fork
      host_poller();
      tone_stream(words, GAP_RANDOM, 0, sent);
      begin
        wait_eng_cycles(100 + int'($urandom_range(300)));
        poll_stop = 1'b1;
        pulse_all_resets(1'b1);

        // an access in the first hclk cycle after the last reset ends
        ahb_single_now(1'b0, REG_STATUS, 32'h0, response);
        if (!response.done || !response.error)
          fail($sformatf("reset_all: access right after eng_rst_n rises: expected ERROR, seen %s", response_text(response)));
      end
    join
    wait_ports_up("reset_all recovery");
    check_engine_cleared("reset_all");
    expect_irq(1'b0, "reset_all after the resets");
    note("reset_all", $sformatf("%0d host reads and %0d tones before the resets", poll_count, sent));

    // the same channels again find no history
    sink_mode = SINK_READY;
    set_ctrl(CTRL_ENABLE | CTRL_REPLAY_CHECK);
    send_procedure(zero_procedure(1'b1, 1'b1), GAP_NONE, "reset_all procedure after the resets");
    finish_streams(procedure_ns(1), "reset_all");
    reg_read(REG_STATUS, status);
    if (status !== 32'h0000_0100) fail($sformatf("reset_all STATUS after the resets expected 00000100, seen %08h", status));
    profile_check("reset_all", 1'b1, 16);

    reset_all_tone_sweep();
    reset_all_access_sweep();
    reset_all_alone();
    reset_all_cases();
  endtask

  // all three ports falling together, from 10 engine cycles before a tone handshake to 18 after
  task automatic reset_all_tone_sweep();
    bit taken;
    int resets_seen;
    realtime delay;
    predict_on = 1'b1;
    sink_mode = SINK_READY;
    for (int offset = -10; offset <= 18; offset++) begin
      allow_time(60000.0, $sformatf("reset_all tone offset %0d", offset));
      set_ctrl(CTRL_ENABLE);
      tone_send(zero_tone(0, 5, 1'b1, 1'b0, 1), taken);
      wait_eng_cycles(30);
      mdm_step();
      delay = 8.0 * mdm_period - SETTLE + real'(offset) * eng_period + 0.43;
      resets_seen = eng_reset_count;
      predict_group = offset + 300;
      fork
        begin
          #(delay);
          pulse_all_resets(1'b1);
        end
      join_none
      repeat (7) mdm_step();
      predict_optional = 1'b1;
      tone_send(zero_tone(1, 100, 1'b0, 1'b0, 1), taken);
      predict_optional = 1'b0;
      while (eng_reset_count <= resets_seen) @(eng_reset_count);
      predict_group = 0;
      wait_ports_up($sformatf("reset_all tone offset %0d recovery", offset));
      check_engine_cleared($sformatf("reset_all tone offset %0d", offset));
    end
    note("reset_all", "all resets together swept over 29 engine cycles of a tone transfer, engine cleared each time");
  endtask

  // all three ports falling together in every half hclk cycle of a register write and of a read
  task automatic reset_all_access_sweep();
    int access_cycles;
    int resets_seen;
    realtime start;
    realtime delay;
    ahb_response_t response;
    hclk_step();
    start = $realtime;
    reg_write(REG_CFO, 32'h0000_4444);
    access_cycles = int'(($realtime - start) / 10.0) + 1;
    for (int offset = -4; offset <= access_cycles + 4; offset++) begin
      allow_time(60000.0, $sformatf("reset_all access offset %0d", offset));
      set_ctrl(CTRL_ENABLE);
      hclk_step();
      delay = 60.0 + real'(offset) * 10.0 + 0.27;
      resets_seen = eng_reset_count;
      fork
        begin
          #(delay);
          pulse_all_resets(1'b1);
        end
      join_none
      repeat (3) hclk_step();
      if (offset % 2 == 0) begin
        ahb_single(1'b1, REG_CFO, SIZE_WORD, 32'h0000_5000 + 32'(offset + 4), response);
      end else begin
        ahb_single(1'b0, REG_CTRL, SIZE_WORD, 32'h0, response);
        if (response.done && !response.error && response.rdata !== CTRL_ENABLE)
          fail($sformatf("reset_all access offset %0d: CTRL read OKAY with %08h, expected %08h", offset,
                         response.rdata, CTRL_ENABLE));
      end
      while (eng_reset_count <= resets_seen) @(eng_reset_count);
      wait_ports_up($sformatf("reset_all access offset %0d recovery", offset));
      check_engine_cleared($sformatf("reset_all access offset %0d", offset));
    end
    note("reset_all", $sformatf("all resets together swept over %0d half hclk cycles of register accesses",
                                access_cycles + 9));
  endtask

  // each reset alone at its minimum length, the engine's while the lanes are busy
  task automatic reset_all_alone();
    int sent;
    int tones_logged;
    logic [31:0] status;
    tone_list_t words;
    predict_on = 1'b1;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    set_ctrl(CTRL_ENABLE);

    allow_time(procedure_ns(1), "reset_all hresetn alone");
    words = zero_procedure(1'b1, 1'b1);
    fork
      tone_stream(words, GAP_RANDOM, 0, sent);
      begin
        wait_eng_cycles(100 + int'($urandom_range(200)));
        pulse_ahb_reset(100.0);
      end
    join
    wait_ports_up("reset_all hresetn alone recovery");
    finish_streams(procedure_ns(1), "reset_all hresetn alone");
    reg_check(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "reset_all CTRL kept through hresetn");

    allow_time(procedure_ns(2), "reset_all mdm_rst_n alone");
    words = zero_procedure(1'b0, 1'b1);
    tones_logged = tone_log_word.size() + 6 + int'($urandom_range(20));
    fork
      tone_stream(words, GAP_NONE, 0, sent);
      begin
        while (tone_log_word.size() < tones_logged) mdm_step();
        #(real'($urandom_range(30)));
        pulse_mdm_reset(150.0, 1'b0);
      end
    join
    wait_ports_up("reset_all mdm_rst_n alone recovery");
    send_procedure(zero_procedure(1'b0, 1'b1), GAP_RANDOM, "reset_all procedure after mdm_rst_n");
    finish_streams(procedure_ns(2), "reset_all mdm_rst_n alone");
    reg_check(REG_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF, "reset_all CTRL kept through mdm_rst_n");

    // the subspace rounds of paths 0 and 1 run from about 8,000 to 15,000 cycles into processing
    allow_time(procedure_ns(1), "reset_all eng_rst_n alone");
    send_procedure(zero_procedure(1'b0, 1'b1), GAP_NONE, "reset_all procedure cut by eng_rst_n");
    do begin
      wait_eng_cycles(20);
      reg_read(REG_STATUS, status);
    end while (status[3] !== 1'b1);
    wait_eng_cycles(8000 + int'($urandom_range(6000)));
    engine_reset_probed(250.0, "reset_all eng_rst_n alone");
    wait_ports_up("reset_all eng_rst_n alone recovery");
    check_engine_cleared("reset_all eng_rst_n alone");
    note("reset_all", "each reset alone at its minimum length, the engine's during processing");
  endtask

  // A model case after the last engine reset shows that nothing of the
  // random start or of the resets reaches the results.
  task automatic reset_all_case(input string name);
    int sent;
    predict_on = 1'b0;
    stream_clear();
    load_case(name);
    case_program(32'h0);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    allow_time(case_time_ns(case_words_of(WORD_HEADER)), {name, " after the resets"});
    tone_stream(case_tone_list(), GAP_RANDOM, 0, sent);
    finish_streams(case_time_ns(case_words_of(WORD_HEADER)), name);
    sink_mode = SINK_READY;
    profile_check(name, 1'b0, 1);
    case_final_checks(0, name);
  endtask

  // +case may name several cases, separated by commas. Each case after the
  // first starts from an engine reset of its own, because its expected words
  // number the procedures from 0.
  task automatic reset_all_cases();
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
      if (i > 0) begin
        allow_time(50000.0, {names[i], " engine reset"});
        pulse_eng_reset(250.0);
        wait_ports_up({names[i], " after eng_rst_n"});
        check_engine_cleared({names[i], " after eng_rst_n"});
      end
      reset_all_case(names[i]);
    end
  endtask
