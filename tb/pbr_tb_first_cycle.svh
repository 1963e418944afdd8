// Accesses in the first hclk cycle after hresetn ends

  localparam int FIRST_ALONE = 0;
  localparam int FIRST_ENGINE_DOWN = 1;
  localparam int FIRST_TOGETHER = 2;

  int first_cycle_accesses = 0;
  int first_cycle_fewest = 1000;
  int first_cycle_most = 0;

  function automatic string first_cycle_mode(input int mode);
    case (mode)
      FIRST_ALONE: return "hresetn alone";
      FIRST_ENGINE_DOWN: return "hresetn inside eng_rst_n";
      default: return "eng_rst_n and hresetn together";
    endcase
  endfunction

  // hresetn rises phase ns after an hclk edge and the access is driven at
  // once, so its address phase ends on the first edge after the rise. In the
  // second mode eng_rst_n is low from 300 ns before hresetn falls until well
  // after the access has ended.
  task automatic first_cycle_access(input int mode, input real phase, input bit write, input logic [11:0] address,
                                    input logic [2:0] size, input logic [31:0] wdata, output ahb_response_t response);
    real shortest;
    real low;
    int cycles;
    if (mode == FIRST_ENGINE_DOWN) begin
      fork
        pulse_eng_reset(1000.0);
      join_none
      #(300.0);
    end
    hclk_step();
    shortest = (mode == FIRST_TOGETHER) ? 250.0 : 100.0;
    cycles = int'(shortest / hclk_period);
    if (real'(cycles) * hclk_period < shortest) cycles++;
    low = real'(cycles) * hclk_period + phase - SETTLE;
    if (mode == FIRST_TOGETHER) begin
      fork
        pulse_eng_reset(low);
        pulse_ahb_reset(low);
      join
    end else begin
      pulse_ahb_reset(low);
    end
    ahb_job(JOB_SINGLE, write, address, size, wdata, CHECK_NONE, 32'h0, 32'h0, 1'b1, 0, "", response);
    if (response.done && (response.address_end <= ahb_rise_time || response.address_end > ahb_rise_time + hclk_period))
      fail($sformatf("bench: address phase ended at %0.1f ns, not on the first edge after hresetn rose at %0.1f ns",
                     response.address_end, ahb_rise_time));
    if (mode == FIRST_ENGINE_DOWN) wait (eng_rst_n === 1'b1);
  endtask

  // The AHB side and the bridge are still in reset, so the access must end
  // with ERROR after wait states. A zero-wait OKAY means it was dropped.
  function automatic void first_cycle_judge(input string what, input ahb_response_t response, input bit read,
                                            input logic [31:0] expected, input logic [31:0] mask);
    first_cycle_accesses++;
    if (response.waits < first_cycle_fewest) first_cycle_fewest = response.waits;
    if (response.waits > first_cycle_most) first_cycle_most = response.waits;
    if (!response.done) begin
      fail($sformatf("%s: no response", what));
    end else if (!response.error && response.waits == 0) begin
      fail($sformatf("%s: zero-wait OKAY from logic still in reset, so the access was dropped (data %08h)", what,
                     response.rdata));
    end else if (!response.error) begin
      fail($sformatf("%s: expected ERROR, seen %s", what, response_text(response)));
      if (read && ((response.rdata ^ expected) & mask) !== 32'h0)
        fail($sformatf("%s: read data %08h is not the target's %08h", what, response.rdata, expected & mask));
    end
  endfunction

  // One write and one read, each in the first cycle after its own reset.
  // Even cases use CFO, odd ones a hop byte, which an engine reset keeps.
  task automatic first_cycle_case(input int mode, input int step, input real phase);
    string name;
    bit hop;
    int index;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] kept;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [7:0] value;
    ahb_response_t response;
    index = 4 * mode + step;
    hop = (mode + step) % 2 == 1;
    name = $sformatf("first_cycle %s, hresetn up %0.1f ns after an edge", first_cycle_mode(mode), phase);

    // target value before the reset
    if (hop) begin
      address = HOP_BASE + 12'(index);
      size = SIZE_BYTE;
      kept = 32'(8'h11 * (index % 7 + 1));
      hop_write(index, kept[7:0]);
      wdata = hop_lanes(index, ~kept[7:0]);
      expected = 32'(kept[7:0]) << (8 * index[1:0]);
      mask = 32'hFF << (8 * index[1:0]);
    end else begin
      address = REG_CFO;
      size = SIZE_WORD;
      kept = 32'h0000_1200 + 32'(index);
      reg_write(REG_CFO, kept);
      if (mode != FIRST_ALONE) kept = 32'h0;
      wdata = 32'h0000_ED00 + 32'(index);
      expected = kept;
      mask = 32'hFFFF_FFFF;
    end

    // write, which must leave the target as it was
    first_cycle_access(mode, phase, 1'b1, address, size, wdata, response);
    first_cycle_judge({name, ", write ", address_name(address)}, response, 1'b0, 32'h0, 32'h0);
    wait_ports_up({name, " write recovery"});
    if (hop) begin
      hop_read(index, value);
      if (value !== kept[7:0])
        fail($sformatf("%s: hop[%0d] expected %02h after the write, seen %02h", name, index, kept[7:0], value));
    end else begin
      reg_check(REG_CFO, kept, 32'hFFFF_FFFF, {name, " CFO after the write"});
    end

    // read
    first_cycle_access(mode, phase, 1'b0, address, size, 32'h0, response);
    first_cycle_judge({name, ", read ", address_name(address)}, response, 1'b1, expected, mask);
    wait_ports_up({name, " read recovery"});
  endtask

  task automatic test_first_cycle();
    real phases [4];
    allow_time(200000.0, "first_cycle");
    phases = '{SETTLE, 0.3 * hclk_period, 0.65 * hclk_period, hclk_period - 0.4};
    for (int mode = FIRST_ALONE; mode <= FIRST_TOGETHER; mode++) begin
      for (int step = 0; step < 4; step++) first_cycle_case(mode, step, phases[step]);
    end
    note("first_cycle", $sformatf("%0d accesses in the first hclk cycle after hresetn, %0d to %0d wait states each",
                                  first_cycle_accesses, first_cycle_fewest, first_cycle_most));
  endtask
