// Register access crossing between hclk and eng_clk
//
// The hclk side holds the address and write data in registers without reset
// and raises a request level, which the engine side turns into one request
// pulse to the registers. The engine side holds the read data and answers
// with an acknowledge level, and each side waits for the other to return to
// zero before the next access. The interrupt level crosses the other way.
module pbr_reg_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        eng_up_async,
  input  logic        host_req,
  input  logic [11:0] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,
  output logic        host_up,
  output logic        irq,

  // eng_clk side
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  input  logic        hclk_up_async,
  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        irq_level,

  input  logic        scan_mode
);

  logic        eng_up_hclk;
  logic        host_rst_n;
  logic        acknowledge_hclk;
  logic        request;
  logic        launch;
  logic        irq_hclk;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  logic        hclk_up_eng;
  logic        engine_rst_n;
  logic        request_eng;
  logic        busy;
  logic        serving;
  logic        answered;
  logic        owned;
  logic        busy_next;
  logic        serving_next;
  logic        answered_next;
  logic        acknowledge;
  logic [31:0] hold_rdata;

  // hclk side reset
  pbr_sync u_eng_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (eng_up_async),
    .q     (eng_up_hclk)
  );

  // Scan shift loads the partner-up flops with chain data, so scan_mode
  // keeps them off the interface resets.
  assign host_rst_n = hresetn && (eng_up_hclk || scan_mode);

  // The acknowledge synchronizer runs on the domain reset. When the
  // interface leaves reset it already shows an engine side that is still
  // finishing an access from before hresetn, and no new access starts
  // until that one is over.
  pbr_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  // request level
  assign launch = host_req && host_up && !request && !acknowledge_hclk;
  assign host_done = request && acknowledge_hclk;

  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_up <= 1'b0;
      request <= 1'b0;
    end else begin
      host_up <= 1'b1;
      if (launch) begin
        request <= 1'b1;
      end else if (host_done) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_addr <= host_addr;
      hold_write <= host_write;
      hold_wdata <= host_wdata;
    end
  end

  assign reg_addr = hold_addr;
  assign reg_write = hold_write;
  assign reg_wdata = hold_wdata;
  assign host_rdata = hold_rdata;

  // interrupt
  pbr_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (host_rst_n),
    .d     (irq_level),
    .q     (irq_hclk)
  );

  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_hclk;
    end
  end

  // engine side reset
  pbr_sync u_hclk_up_sync (
    .clk   (eng_clk),
    .rst_n (eng_rst_n),
    .d     (hclk_up_async),
    .q     (hclk_up_eng)
  );

  assign engine_rst_n = eng_rst_n && (hclk_up_eng || scan_mode);

  pbr_sync u_request_sync (
    .clk   (eng_clk),
    .rst_n (engine_rst_n),
    .d     (request),
    .q     (request_eng)
  );

  // access to the registers
  // busy follows the access in the registers and has only the domain reset,
  // so an access already started when hclk goes down runs to its end.
  // serving and answered tie it to the live request and clear with the
  // interface.
  assign reg_req = request_eng && !busy && !answered;
  assign owned = reg_req || serving;
  assign busy_next = (reg_req || busy) && !reg_done;
  assign serving_next = owned && !reg_done;
  assign answered_next = (reg_done && owned) || (answered && request_eng);

  always_ff @(posedge eng_clk or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      busy <= busy_next;
      acknowledge <= answered_next || (busy_next && !serving_next);
    end
  end

  always_ff @(posedge eng_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      serving <= 1'b0;
      answered <= 1'b0;
    end else begin
      serving <= serving_next;
      answered <= answered_next;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (reg_done && owned) begin
      hold_rdata <= reg_rdata;
    end
  end

endmodule
