// Domain reset synchronizer with optional drain and partner-up export
//
// With DRAIN at 0 the domain reset asserts as soon as the port falls and
// releases after two clock edges. With DRAIN above 0 both edges of the port
// pass through two synchronizer stages and DRAIN further stages, so the
// domain stays running for 2 + DRAIN cycles after the port falls. The up
// export falls with the port and rises one cycle after the domain reset
// releases. The releasing export is high from the rise of the port until up
// rises.
module pbr_reset_sync #(
  parameter int DRAIN = 0
) (
  input  logic clk,
  input  logic rst_n_port,
  input  logic scan_mode,
  output logic rst_n,
  output logic up,
  output logic releasing
);

  logic sync_stage1;
  logic synced_n;
  logic up_flop;

  if (DRAIN == 0) begin : g_async
    logic sync_stage2;

    always_ff @(posedge clk or negedge rst_n_port) begin
      if (!rst_n_port) begin
        sync_stage1 <= 1'b0;
        sync_stage2 <= 1'b0;
      end else begin
        sync_stage1 <= 1'b1;
        sync_stage2 <= sync_stage1;
      end
    end

    assign synced_n = sync_stage2;
  end else begin : g_drain
    // The engine reset must not assert before the drain has run, so these
    // stages sample the port as data and have no reset of their own.
    logic [DRAIN:0] stages;

    always_ff @(posedge clk) begin
      sync_stage1 <= rst_n_port;
      stages <= {stages[DRAIN-1:0], sync_stage1};
    end

    assign synced_n = stages[DRAIN];
  end

  // scan shift passes the port through
  assign rst_n = scan_mode ? rst_n_port : synced_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_flop <= 1'b0;
    end else begin
      up_flop <= 1'b1;
    end
  end

  assign up = rst_n_port & up_flop;
  assign releasing = rst_n_port & ~up_flop;

endmodule
