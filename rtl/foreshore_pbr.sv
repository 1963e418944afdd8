// Foreshore-PBR phase-based ranging engine, top level
module foreshore_pbr (
  // clocks and resets
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        mdm_clk,
  input  logic        mdm_rst_n,

  // tone stream, mdm_clk
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [79:0] tone_data,

  // AHB-Lite slave, hclk
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // interrupt, hclk
  output logic        irq,

  // result stream, eng_clk
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // reject flag, eng_clk
  output logic        rej_valid,
  output logic [1:0]  rej_path,
  output logic [6:0]  rej_channel,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);
endmodule
