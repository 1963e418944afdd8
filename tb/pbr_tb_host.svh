// Host interface test and the zero-data procedures it shares with the reset tests

  // A procedure of zero-data tones on all four paths. Path 0 has 16
  // consecutive channels (9 snapshots), path 1 has 8 (1 snapshot), path 2
  // channels 70 to 78 (2 snapshots) and path 3 one tone. With rejects it
  // adds an illegal channel, a duplicate and a tone of quality 0. The four
  // variants are built once.
  tone_list_t zero_procedures [4];

  initial begin : zero_procedure_lists
    int count [PATHS];
    int start [PATHS];
    tone_list_t words;
    count = '{16, 8, 9, 1};
    start = '{0, 20, 70, 40};
    for (int variant = 0; variant < 4; variant++) begin
      words.delete();
      for (int step = 0; step < 16; step++) begin
        for (int path = 0; path < PATHS; path++) begin
          if (step < count[path]) words.push_back(zero_tone(path, start[path] + step, 1'b0, 1'b0, 1));
        end
        if (variant[1] && step == 4) begin
          words.push_back(zero_tone(1, 100, 1'b0, 1'b0, 1));
          words.push_back(zero_tone(0, 2, 1'b0, 1'b0, 1));
          words.push_back(zero_tone(3, 41, 1'b0, 1'b0, 0));
        end
      end
      words[0][76] = 1'b1;
      if (variant[0]) words[words.size() - 1][77] = 1'b1;
      zero_procedures[variant] = words;
    end
  end

  function automatic tone_list_t zero_procedure(input bit with_rejects, input bit closed);
    return zero_procedures[{with_rejects, closed}];
  endfunction

  // CTRL for zero-data procedures keeps the hop check off
  task automatic set_ctrl(input logic [31:0] value);
    reg_write(REG_CTRL, value);
    predictor.replay_check = value[5];
    if (value[2]) fail("bench: zero-data procedures need CTRL.hop_check clear");
  endtask

  task automatic send_procedure(input tone_list_t words, input int gap_mode, input string name);
    int sent;
    tone_stream(words, gap_mode, 2, sent);
    if (sent != words.size()) fail($sformatf("%s: %0d of %0d tones sent", name, sent, words.size()));
  endtask

  task automatic check_reset_values_work(input string name);
    for (int index = 0; index < REGISTER_COUNT - 1; index++) begin
      reg_check(register_address(index), register_reset(index), 32'hFFFF_FFFF, {name, " reset value"});
    end
  endtask

  task automatic expect_irq(input bit level, input string name);
    repeat (5) hclk_step();
    if (irq_s !== level) fail($sformatf("%s: irq expected %0d within four hclk cycles, seen %b", name, level, irq_s));
  endtask

  task automatic host_registers();
    logic [31:0] value;
    int errors_seen;
    check_reset_values("host");

    // read-only registers
    access_check_error(1'b1, REG_STATUS, SIZE_WORD, "STATUS write");
    access_check_error(1'b1, REG_CAPABILITY, SIZE_WORD, "CAPABILITY write");
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");

    // writable fields, reserved bits and W1C
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (register_writable(index) == 32'h0) continue;
      reg_write(register_address(index), 32'hFFFF_FFFF);
      reg_check(register_address(index), register_writable(index), 32'hFFFF_FFFF, "all ones written");
      reg_write(register_address(index), 32'h0);
      reg_check(register_address(index), 32'h0, 32'hFFFF_FFFF, "zero written");
      reg_write(register_address(index), register_reset(index));
    end
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones with no bit set");
    note("host", "reset values, writable fields, reserved bits and read-only registers");

    // sizes and alignment
    reg_write(REG_CFO, 32'h0000_1234);
    for (int size = 0; size < 2; size++) begin
      for (int offset = 0; offset < 4; offset++) begin
        access_check_error(1'b1, REG_CFO + 12'(offset), 3'(size), "register write of a small size");
        access_check_error(1'b0, REG_CFO + 12'(offset), 3'(size), "register read of a small size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      access_check_error(1'b1, REG_CFO + 12'(offset), SIZE_WORD, "unaligned register write");
      access_check_error(1'b0, REG_CFO + 12'(offset), SIZE_WORD, "unaligned register read");
    end
    access_check_error(1'b0, REG_CFO, 3'd3, "register read of 64 bits");
    reg_check(REG_CFO, 32'h0000_1234, 32'hFFFF_FFFF, "CFO after refused accesses");
    reg_write(REG_CFO, 32'h0);

    // unmapped register space
    errors_seen = 0;
    for (int address = 'h030; address < 'h400; address += 4) begin
      access_check_error(1'b0, 12'(address), SIZE_WORD, "unmapped read");
      errors_seen++;
    end
    access_check_error(1'b1, 12'h030, SIZE_WORD, "unmapped write");
    access_check_error(1'b1, 12'h0FC, SIZE_WORD, "unmapped write");
    access_check_error(1'b1, 12'h100, SIZE_WORD, "unmapped write");
    access_check_error(1'b1, 12'h3FC, SIZE_WORD, "unmapped write");
    check_reset_values("host after unmapped writes");
    note("host", $sformatf("sizes, alignment and %0d unmapped addresses", errors_seen));

    // hop window, byte lanes
    for (int i = 0; i < 16; i++) hop_write(i < 8 ? i : HOP_BYTES - 16 + i, 8'((i * 37 + 5) ^ 8'h5A));
    for (int i = 0; i < 16; i++) begin
      hop_read(i < 8 ? i : HOP_BYTES - 16 + i, value[7:0]);
      if (value[7:0] !== 8'((i * 37 + 5) ^ 8'h5A))
        fail($sformatf("hop byte %0d: expected %02h, seen %02h", i < 8 ? i : HOP_BYTES - 16 + i, 8'((i * 37 + 5) ^ 8'h5A), value[7:0]));
    end
    access_check_error(1'b1, HOP_BASE, SIZE_HALF, "hop halfword write");
    access_check_error(1'b1, HOP_BASE, SIZE_WORD, "hop word write");
    access_check_error(1'b0, HOP_BASE + 12'd2, SIZE_HALF, "hop halfword read");
    access_check_error(1'b0, HOP_BASE + 12'd4, SIZE_WORD, "hop word read");
    hop_read(0, value[7:0]);
    if (value[7:0] !== 8'h5F) fail($sformatf("hop byte 0 after refused writes: expected 5F, seen %02h", value[7:0]));

    // profile window
    reg_read(PROFILE_BASE, value);
    reg_read(12'hFFC, value);
    access_check_error(1'b0, PROFILE_BASE, SIZE_BYTE, "profile byte read");
    access_check_error(1'b0, PROFILE_BASE + 12'd2, SIZE_HALF, "profile halfword read");
    access_check_error(1'b0, PROFILE_BASE + 12'd2, SIZE_WORD, "unaligned profile read");
    access_check_error(1'b1, PROFILE_BASE, SIZE_WORD, "profile write");
    access_check_error(1'b1, 12'hFFF, SIZE_BYTE, "profile byte write");
    note("host", "hop and profile windows");
  endtask

  // Pipelined transfers, IDLE and BUSY, unselected transfers and a stretched address phase.
  task automatic host_pipeline();
    logic [31:0] expected [$];
    bit error_expected [$];
    ahb_batch.delete();
    expected.delete();
    error_expected.delete();
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, REG_CFO, 1'b1, SIZE_WORD, 32'h0000_A5A5));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, REG_CFO, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, REG_PEAK, 1'b1, SIZE_WORD, 32'h0000_0005));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, REG_PEAK, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, 12'h030, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, REG_CFO, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_IDLE, REG_CFO, 1'b1, SIZE_WORD, 32'h0000_1111));
    ahb_batch.push_back(ahb_request(1'b0, TRANS_NONSEQ, REG_CFO, 1'b1, SIZE_WORD, 32'h0000_DEAD));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, REG_CFO, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_NONSEQ, REG_CTRL, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_BUSY, REG_STATUS, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_SEQ, REG_STATUS, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_BUSY, REG_CFO, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_SEQ, REG_CFO, 1'b0, SIZE_WORD, 32'h0));
    ahb_batch.push_back(ahb_request(1'b1, TRANS_SEQ, REG_AMP, 1'b0, SIZE_WORD, 32'h0));
    expected = '{32'h0, 32'h0000_A5A5, 32'h0, 32'h0000_0005, 32'h0, 32'h0000_A5A5, 32'h0, 32'h0, 32'h0000_A5A5,
                 32'h0000_003C, 32'h0, 32'h0, 32'h0, 32'h0000_A5A5, 32'h0000_000C};
    error_expected = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    ahb_batch_run();
    foreach (ahb_batch[i]) begin
      if (!ahb_batch_responses[i].done || ahb_batch_responses[i].error != error_expected[i])
        fail($sformatf("pipelined transfer %0d, %s: expected %s, seen %s", i, request_text(ahb_batch[i]),
                       error_expected[i] ? "ERROR" : "OKAY", response_text(ahb_batch_responses[i])));
      else if (!ahb_batch[i].write && ahb_batch[i].trans[1] && ahb_batch[i].sel && !error_expected[i] &&
               ahb_batch_responses[i].rdata !== expected[i])
        fail($sformatf("pipelined transfer %0d, %s: expected data %08h, seen %08h", i, request_text(ahb_batch[i]),
                       expected[i], ahb_batch_responses[i].rdata));
    end
    ahb_stretched_write(REG_REPLAY, 32'h0000_0077, 3);
    reg_check(REG_REPLAY, 32'h0000_0077, 32'hFFFF_FFFF, "write behind three cycles of hready low");
    reg_write(REG_REPLAY, 32'h0);
    reg_write(REG_CFO, 32'h0);
    reg_write(REG_PEAK, 32'h2);
    note("host", $sformatf("%0d pipelined transfers with IDLE, BUSY and an unselected one, stretched address phase",
                           ahb_batch.size()));
  endtask

  // Interrupts, and host accesses while procedures are processed.
  task automatic host_procedures();
    tone_list_t first_procedure;
    tone_list_t second_procedure;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] capability;
    logic [7:0] byte_value;
    bit processing_seen;
    int reads;
    realtime rise_limit;

    set_ctrl(CTRL_ENABLE);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    predict_on = 1'b1;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 60;
    sink_stall_permille = 0;

    // a procedure with rejects, interrupts masked
    irq_low_required = 1'b1;
    first_procedure = zero_procedure(1'b1, 1'b1);
    allow_time(procedure_ns(1), "host first procedure");
    send_procedure(first_procedure, GAP_RANDOM, "host first procedure");
    finish_streams(procedure_ns(1), "host first procedure");
    irq_low_required = 1'b0;
    reg_check(REG_IRQ_STATUS, IRQ_DONE | IRQ_REJECT, 32'hFFFF_FFFF, "IRQ_STATUS after a procedure with rejects");
    reg_check(REG_STATUS, 32'h0000_0100, 32'hFFFF_FFFF, "STATUS after the first procedure");

    // enable, W1C and irq
    reg_write(REG_IRQ_ENABLE, IRQ_REJECT);
    expect_irq(1'b1, "IRQ_ENABLE.reject set");
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    reg_check(REG_IRQ_STATUS, IRQ_REJECT, 32'hFFFF_FFFF, "IRQ_STATUS after clearing done");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_check(REG_IRQ_STATUS, IRQ_REJECT, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    expect_irq(1'b1, "IRQ_STATUS.reject still set");
    reg_write(REG_IRQ_STATUS, IRQ_REJECT);
    reg_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing reject");
    expect_irq(1'b0, "IRQ_STATUS cleared");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT);
    note("host", "IRQ_ENABLE, IRQ_STATUS write-one-to-clear and irq");

    // profile and hop accesses while the second procedure is processed
    second_procedure = zero_procedure(1'b0, 1'b1);
    allow_time(procedure_ns(1), "host second procedure");
    send_procedure(second_procedure, GAP_NONE, "host second procedure");
    processing_seen = 1'b0;
    for (int poll = 0; poll < 40 && !processing_seen; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[23:16] !== 8'h0 || status[7:4] !== 4'h0) fail($sformatf("STATUS reserved bits set: %08h", status));
      processing_seen = (status[3] === 1'b1);
    end
    if (!processing_seen) fail("STATUS.processing never seen while the second procedure was processed");

    // Every profile word of a zero procedure reads 0 or all ones, so a
    // CAPABILITY read goes between them to make a stale answer visible.
    reg_read(REG_CAPABILITY, capability);
    reads = 0;
    for (int w = 0; w < PROFILE_WORDS; w += 7) begin
      reg_read(REG_CAPABILITY, value);
      if (value !== capability)
        fail($sformatf("CAPABILITY read between profile reads: expected %08h, seen %08h", capability, value));
      reg_read(PROFILE_BASE + 12'(4 * w), value);
      reads++;
      if (value !== ((w < 256) ? 32'h0 : 32'hFFFF_FFFF))
        fail($sformatf("profile word %0d read during processing: expected %08h, seen %08h", w,
                       (w < 256) ? 32'h0 : 32'hFFFF_FFFF, value));
    end
    access_check_error(1'b1, PROFILE_BASE + 12'h010, SIZE_WORD, "profile write during processing");
    for (int i = 0; i < 8; i++) hop_write(7 * HOP_STEPS + i, 8'(8'h40 + i));
    for (int i = 0; i < 8; i++) begin
      hop_read(7 * HOP_STEPS + i, byte_value);
      if (byte_value !== 8'(8'h40 + i))
        fail($sformatf("hop byte %0d written during processing: expected %02h, seen %02h", 7 * HOP_STEPS + i, 8'(8'h40 + i), byte_value));
    end
    reg_read(REG_STATUS, status);
    if (status[3] !== 1'b1) fail($sformatf("STATUS %08h: the host accesses outlasted processing, the test lost its point", status));
    note("host", $sformatf("STATUS, %0d profile reads, a profile write and hop accesses during processing", reads));

    // hop writes to the sequence in use while tones look it up
    fork
      begin
        for (int i = 0; i < 24; i++) hop_write(i, 8'(i));
      end
      send_procedure(zero_procedure(1'b0, 1'b0), GAP_NONE, "host open procedure");
    join
    finish_streams(procedure_ns(1), "host second procedure");
    rise_limit = done_offer_time + 5.0 * hclk_period + 2.0 * eng_period;
    if (irq_s !== 1'b1 || irq_rise_time > rise_limit)
      fail($sformatf("irq for done: expected a rise by %0.1f ns, seen %b since %0.1f ns", rise_limit, irq_s, irq_rise_time));
    reg_check(REG_IRQ_STATUS, IRQ_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after the second procedure");
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    expect_irq(1'b0, "done cleared");
    profile_check("host after the second procedure", 1'b1, 1);

    // an open procedure cut by a new first tone gives ABORT cause 0
    send_procedure(zero_procedure(1'b0, 1'b0), GAP_NONE, "host procedure after the open one");
    finish_streams(100000.0, "host abort");
    rise_limit = abort_offer_time + 5.0 * hclk_period + 2.0 * eng_period;
    if (irq_s !== 1'b1 || irq_rise_time > rise_limit)
      fail($sformatf("irq for abort: expected a rise by %0.1f ns, seen %b since %0.1f ns", rise_limit, irq_s, irq_rise_time));
    reg_check(REG_IRQ_STATUS, IRQ_ABORT, 32'hFFFF_FFFF, "IRQ_STATUS after an ABORT");
    reg_check(REG_STATUS, 32'h0000_0201, 32'hFFFF_FFFF, "STATUS with one procedure open");
    note("host", "done and abort interrupts");
  endtask

  task automatic host_engine_reset();
    reg_write(REG_CFO, 32'h0000_4321);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    engine_reset_probed(250.0, "host");
    wait_ports_up("host after eng_rst_n");
    check_reset_values("host after eng_rst_n");
  endtask

  task automatic test_host();
    int lanes;
    allow_time(300000.0, "host registers");
    check_capability("host", lanes);
    note("host", $sformatf("CAPABILITY lanes %0d version 1", lanes));
    host_registers();
    host_pipeline();
    host_procedures();
    allow_time(100000.0, "host engine reset");
    host_engine_reset();
  endtask
