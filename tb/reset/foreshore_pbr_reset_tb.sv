`timescale 1ns/1ps

// Power-up reset in four states, of the netlist or the RTL
module foreshore_pbr_reset_tb;

  localparam real ENG_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real MDM_PERIOD = 31.25;

  // minimum reset lengths and the engine's synchronizer and drain
  localparam real ENG_LOW = 250.0;
  localparam real HCLK_LOW = 100.0;
  localparam real MDM_LOW = 150.0;
  localparam int ENG_STAGES = 18;

  localparam real ASYNC_SETTLE = 3.0;
  localparam real RUN = 2500.0;
  localparam real FAR = 1.0e9;
  localparam int OUTPUTS = 6;
  localparam int SHOWN = 4;

  logic eng_clk = 1'b0;
  logic hclk = 1'b0;
  logic mdm_clk = 1'b0;
  logic eng_rst_n;
  logic hresetn;
  logic mdm_rst_n;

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
  logic [7:0] scan_out;

  // mission mode with idle ports
  foreshore_pbr dut (
    .eng_clk     (eng_clk),
    .eng_rst_n   (eng_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .mdm_clk     (mdm_clk),
    .mdm_rst_n   (mdm_rst_n),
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
    .res_ready   (1'b1),
    .res_data    (res_data),
    .rej_valid   (rej_valid),
    .rej_path    (rej_path),
    .rej_channel (rej_channel),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  pbr_reset_probe u_probe ();

  always #(ENG_PERIOD / 2) eng_clk = ~eng_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(MDM_PERIOD / 2) mdm_clk = ~mdm_clk;

  // Driven at time 0 rather than declared low, so the cells see the resets fall.
  initial begin
    eng_rst_n = 1'b0;
    hresetn = 1'b0;
    mdm_rst_n = 1'b0;
    fork
      #(HCLK_LOW) hresetn = 1'b1;
      #(MDM_LOW) mdm_rst_n = 1'b1;
      #(ENG_LOW) eng_rst_n = 1'b1;
    join
  end

  // The engine reset asserts and releases 18 eng_clk edges after its port; allow half a cycle.
  real engine_in_reset = FAR;
  real engine_up = FAR;

  initial begin
    repeat (ENG_STAGES) @(posedge eng_clk);
    engine_in_reset = $realtime + ENG_PERIOD / 2;
    wait (eng_rst_n === 1'b1);
    repeat (ENG_STAGES) @(posedge eng_clk);
    engine_up = $realtime + ENG_PERIOD / 2;
  end

  string names [OUTPUTS] = '{"tone_ready", "hreadyout", "hresp", "irq", "res_valid", "rej_valid"};
  logic reset_values [OUTPUTS] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};

  function automatic logic output_value(int index);
    case (index)
      0: return tone_ready;
      1: return hreadyout;
      2: return hresp;
      3: return irq;
      4: return res_valid;
      default: return rej_valid;
    endcase
  endfunction

  // tone_ready and the AHB outputs are reset asynchronously by their ports, which fall at time 0.
  // The reset passes the synchronizer's flop and then the output's own, each a unit delay in the
  // cell models, so these outputs are checked from 3 ns.
  function automatic real defined_from(int index);
    return index >= 4 ? engine_in_reset : ASYNC_SETTLE;
  endfunction

  // tone_ready stays low until both sides of the tone FIFO are up, then it is free to rise.
  function automatic real held_until(int index);
    return index == 0 ? engine_up : FAR;
  endfunction

  string reasons [$];
  bit failed [OUTPUTS];
  bit received_failed;
  real tone_ready_rise = -1.0;
  real first_known [OUTPUTS] = '{default: -1.0};

  task automatic sample();
    real now = $realtime;
    for (int index = 0; index < OUTPUTS; index++) begin
      logic value = output_value(index);
      if (!$isunknown(value) && first_known[index] < 0.0) first_known[index] = now;
      if (failed[index] || now < defined_from(index)) continue;
      if ($isunknown(value)) begin
        reasons.push_back($sformatf("%s is %b at %.1f ns, known from %.1f ns", names[index], value, now,
                                    defined_from(index)));
        failed[index] = 1'b1;
      end else if (value !== reset_values[index] && now < held_until(index)) begin
        reasons.push_back($sformatf("%s is %b at %.1f ns, %b until %.1f ns", names[index], value, now,
                                    reset_values[index], held_until(index)));
        failed[index] = 1'b1;
      end
    end
    if (tone_ready === 1'b1 && tone_ready_rise < 0.0) tone_ready_rise = now;
    if (!received_failed && now >= engine_in_reset && u_probe.received_bits !== '0) begin
      reasons.push_back($sformatf("%0d of %0d received bits are unknown and %0d set at %.1f ns",
                                  $countbits(u_probe.received_bits, 1'bx, 1'bz), u_probe.BITS,
                                  $countones(u_probe.received_bits), now));
      received_failed = 1'b1;
    end
  endtask

  // Samples fall 0.3 ns past each whole nanosecond, clear of every clock edge and output change.
  initial begin
    string known;
    string text;

    $display("reset-sim: %s, resets low for %.0f ns (eng_rst_n), %.0f ns (hresetn) and %.0f ns (mdm_rst_n) from 0 ns",
             u_probe.VIEW, ENG_LOW, HCLK_LOW, MDM_LOW);
    #0.3;
    while ($realtime < RUN) begin
      sample();
      #1.0;
    end
    $display("reset-sim: %s, engine reset from %.1f ns to %.1f ns, tone_ready high from %.1f ns", u_probe.VIEW,
             engine_in_reset, engine_up, tone_ready_rise);
    for (int index = 0; index < OUTPUTS; index++) begin
      known = {known, $sformatf(" %s %.1f", names[index], first_known[index])};
    end
    $display("reset-sim: %s, first known (ns):%s", u_probe.VIEW, known);
    if (engine_up >= FAR) reasons.push_back("the engine reset never released");
    else if (tone_ready_rise < 0.0) reasons.push_back($sformatf("tone_ready is still low at %.0f ns", RUN));

    if (reasons.size() == 0) begin
      text = $sformatf("tone_ready, hreadyout, hresp and irq known from %.1f ns, res_valid and rej_valid from %.1f ns",
                       ASYNC_SETTLE, engine_in_reset);
      $display("reset-sim: pass, %s, %s, all at their reset values, %0d received bits clear from %.1f ns to %.0f ns",
               u_probe.VIEW, text, u_probe.BITS, engine_in_reset, RUN);
    end else begin
      text = reasons[0];
      for (int index = 1; index < reasons.size() && index < SHOWN; index++) text = {text, "; ", reasons[index]};
      if (reasons.size() > SHOWN) text = {text, $sformatf("; and %0d more", reasons.size() - SHOWN)};
      $error("reset check failed");
      $display("reset-sim: fail: %s, %s", u_probe.VIEW, text);
    end
    $finish;
  end

endmodule
