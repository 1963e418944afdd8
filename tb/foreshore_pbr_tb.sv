`timescale 1ns/1ps

// Foreshore-PBR top-level bench. Each run is one test chosen by +test, with
// model cases read from tests/cases and zero-data procedures predicted here.
// Stream, AHB and tone port rules and the latency of every rejected tone
// are checked in every run.
module foreshore_pbr_tb;
  import pbr_tb_pkg::*;

  // Bench inputs change this long after a clock edge, and design outputs are
  // read from copies taken at the edge, so no process races the design's flops.
  localparam real SETTLE = 0.1;
  localparam real FAR = 1.0e15;

  // clocks and resets
  logic eng_clk = 1'b0;
  logic eng_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic mdm_clk = 1'b0;
  logic mdm_rst_n = 1'b0;

  // tone stream
  logic tone_valid = 1'b0;
  logic tone_ready;
  logic [79:0] tone_data = '0;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;

  // result stream and reject flag
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic rej_valid;
  logic [1:0] rej_path;
  logic [6:0] rej_channel;

  // scan, idle in mission mode
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  foreshore_pbr dut (
    .eng_clk     (eng_clk),
    .eng_rst_n   (eng_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .mdm_clk     (mdm_clk),
    .mdm_rst_n   (mdm_rst_n),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_data   (tone_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .rej_valid   (rej_valid),
    .rej_path    (rej_path),
    .rej_channel (rej_channel),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "pbr_tb_util.svh"
  `include "pbr_tb_ahb.svh"
  `include "pbr_tb_stream.svh"
  `include "pbr_tb_tone.svh"
  `include "pbr_tb_case.svh"
  `include "pbr_tb_host.svh"
  `include "pbr_tb_reset.svh"
  `include "pbr_tb_first_cycle.svh"

  // These checks name signals inside the RTL, which a netlist does not have,
  // so only RTL runs built with PBR_TB_RTL_CHECKS take them.
`ifdef PBR_TB_RTL_CHECKS
  `include "pbr_tb_checks.svh"
`endif

  bit tests_start = 1'b0;
  int tests_claimed = 0;

  initial begin : main
    read_settings();
    ahb_drive_idle();
    settings_ready = 1'b1;
    allow_time(50000.0, "power-on reset");
    power_on_reset();
    wait_ports_up("power-on");
    outputs_armed = 1'b1;
    note("reset", $sformatf("test %s, tone port and register bridge up at %0.1f ns", test_name, $realtime));
    tests_start = 1'b1;
    #(SETTLE);
    if (tests_claimed == 0) give_up($sformatf("unknown test '%s'", test_name));
  end

  // Each test runs in a process of its own, which keeps every generated
  // function small enough to build quickly.
  initial begin : workload_test
    wait (tests_start);
    if (test_name == "workload") begin
      tests_claimed++;
      test_workload();
      finish_bench();
    end
  end

  initial begin : case_test
    wait (tests_start);
    if (test_name == "case") begin
      tests_claimed++;
      test_case();
      finish_bench();
    end
  end

  initial begin : slots_test
    wait (tests_start);
    if (test_name == "slots") begin
      tests_claimed++;
      test_slots();
      finish_bench();
    end
  end

  initial begin : backpressure_test
    wait (tests_start);
    if (test_name == "backpressure") begin
      tests_claimed++;
      test_backpressure();
      finish_bench();
    end
  end

  initial begin : host_test
    wait (tests_start);
    if (test_name == "host") begin
      tests_claimed++;
      test_host();
      finish_bench();
    end
  end

  initial begin : reset_eng_test
    wait (tests_start);
    if (test_name == "reset_eng") begin
      tests_claimed++;
      test_reset_eng();
      finish_bench();
    end
  end

  initial begin : reset_ahb_test
    wait (tests_start);
    if (test_name == "reset_ahb") begin
      tests_claimed++;
      test_reset_ahb();
      test_first_cycle();
      finish_bench();
    end
  end

  initial begin : reset_mdm_test
    wait (tests_start);
    if (test_name == "reset_mdm") begin
      tests_claimed++;
      test_reset_mdm();
      finish_bench();
    end
  end

  initial begin : reset_all_test
    wait (tests_start);
    if (test_name == "reset_all") begin
      tests_claimed++;
      test_reset_all();
      finish_bench();
    end
  end

  // The reject latency monitor comes last, so that its processes leave the
  // random seeds of the processes above as they were.
  `include "pbr_tb_reject.svh"

endmodule
