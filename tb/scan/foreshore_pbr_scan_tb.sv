`timescale 1ns/1ps

// Scan shift through every chain of a gate-level netlist
module foreshore_pbr_scan_tb;
  import foreshore_pbr_scan_netlist_pkg::*;

  localparam real PERIOD = 40.0;
  localparam int COMPARED = 512;
  localparam int SHOWN = 3;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic tone_ready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic res_valid;
  logic [63:0] res_data;
  logic rej_valid;
  logic [1:0] rej_path;
  logic [6:0] rej_channel;

  // Shift mode, resets inactive, and all three clocks from one generator.
  foreshore_pbr dut (
    .eng_clk     (clock),
    .eng_rst_n   (1'b1),
    .hclk        (clock),
    .hresetn     (1'b1),
    .mdm_clk     (clock),
    .mdm_rst_n   (1'b1),
    .tone_valid  (1'b0),
    .tone_ready  (tone_ready),
    .tone_data   (80'd0),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .rej_valid   (rej_valid),
    .rej_path    (rej_path),
    .rej_channel (rej_channel),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Each chain gets its own pseudo-random stream, and the lag at which scan_out repeats it is the
  // chain's length.
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int measured [CHAINS];
  string reasons [$];

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int share = 0;
      for (int other = 0; other < CHAINS; other++) share += CHAIN_CLOCK[other] == CHAIN_CLOCK[chain];
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      longest = CLOCK_FLOPS[chain] / share > longest ? CLOCK_FLOPS[chain] / share : longest;
    end
    return longest;
  endfunction

  // smallest lag at which the rest of scan_out equals scan_in, or -1
  function automatic int lag_of(int chain);
    int cycles = seen[chain].size();
    for (int lag = 0; lag <= cycles - COMPARED; lag++) begin
      bit equal = 1'b1;
      for (int cycle = lag; cycle < cycles && equal; cycle++) equal = seen[chain][cycle] === sent[chain][cycle - lag];
      if (equal) return lag;
    end
    return -1;
  endfunction

  function automatic string tail_of(int chain);
    int cycles = seen[chain].size();
    int unknown = 0;
    int ones = 0;
    for (int cycle = cycles - COMPARED; cycle < cycles; cycle++) begin
      if ($isunknown(seen[chain][cycle])) unknown++;
      else if (seen[chain][cycle]) ones++;
    end
    return $sformatf("its last %0d bits hold %0d X or Z, %0d zeros and %0d ones", COMPARED, unknown,
                     COMPARED - unknown - ones, ones);
  endfunction

  initial begin
    int cycles;
    logic [31:0] state [CHAINS];
    string lengths;
    string counts;

    cycles = longest_chain() + longest_chain() / 8 + COMPARED;
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1ACE_0001 ^ (32'(chain + 1) * 32'h9E37_79B9);

    // Between the falling and the rising edge, read what the last rising edge shifted out, then
    // offer the next bit. The cells' unit clock-to-Q delay keeps every read clear of the edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = {state[chain][30:0], 1'b0} ^ (state[chain][31] ? 32'h0040_0007 : 32'h0);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = lag_of(chain);
      if (measured[chain] < 0) begin
        reasons.push_back($sformatf("chain %0d does not return the pattern of scan_in[%0d] within %0d shifts, %s",
                                    chain, chain, cycles, tail_of(chain)));
      end else if (CHAIN_LENGTH[chain] < 0) begin
        reasons.push_back($sformatf("chain %0d shifts through %0d flops, but the netlist trace finds it broken",
                                    chain, measured[chain]));
      end else if (measured[chain] != CHAIN_LENGTH[chain]) begin
        reasons.push_back($sformatf("chain %0d shifts through %0d flops, the netlist has %0d on it",
                                    chain, measured[chain], CHAIN_LENGTH[chain]));
      end
      $display("chain %0d on %s: %0d shifts, %0d flops in the netlist", chain, CHAIN_CLOCK[chain], measured[chain],
               CHAIN_LENGTH[chain]);
    end

    // every scan flop of a clock is on one of its chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int total = 0;
      automatic bit first = 1'b1;
      for (int other = 0; other < chain; other++) first &= CHAIN_CLOCK[other] != CHAIN_CLOCK[chain];
      if (!first) continue;
      for (int other = chain; other < CHAINS; other++) begin
        if (CHAIN_CLOCK[other] == CHAIN_CLOCK[chain]) total += measured[other] < 0 ? 0 : measured[other];
      end
      if (total != CLOCK_FLOPS[chain]) begin
        reasons.push_back($sformatf("the %s chains shift through %0d flops, the netlist has %0d scan flops on %s",
                                    CHAIN_CLOCK[chain], total, CLOCK_FLOPS[chain], CHAIN_CLOCK[chain]));
      end
      counts = {counts, counts == "" ? "" : ", ", $sformatf("%0d on %s", CLOCK_FLOPS[chain], CHAIN_CLOCK[chain])};
    end
    if (PROBLEMS > 0) reasons.push_back($sformatf("netlist trace: %s (%0d problems)", FIRST_PROBLEM, PROBLEMS));

    if (reasons.size() == 0) begin
      for (int chain = 0; chain < CHAINS; chain++) lengths = {lengths, $sformatf(" %0d", measured[chain])};
      $display("scan-sim: pass, %0d chains, lengths%s, matching the netlist's scan flops (%s)", CHAINS, lengths,
               counts);
    end else begin
      automatic string text = reasons[0];
      for (int index = 1; index < reasons.size() && index < SHOWN; index++) text = {text, "; ", reasons[index]};
      if (reasons.size() > SHOWN) text = {text, $sformatf("; and %0d more", reasons.size() - SHOWN)};
      $error("scan shift failed");
      $display("scan-sim: fail: %s", text);
    end
    $finish;
  end

endmodule
