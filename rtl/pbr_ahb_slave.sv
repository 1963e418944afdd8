// AHB-Lite slave of the register, hop and profile windows
//
// The slave decodes each address phase at once. An access that the
// interface rules refuse, or that arrives while the bridge is down, gets the
// two-cycle ERROR response without reaching the engine. Every other access
// waits with hreadyout low while the bridge carries it to the engine and
// back, and ends with ERROR if the bridge goes down on the way. An access
// taken in the first edges after hresetn rises, while the slave itself is
// still in reset, waits the same way and ends with ERROR.
module pbr_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        releasing,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // NONSEQ and SEQ transfers are handled alike, so htrans[0] is not needed
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // bridge
  output logic        host_req,
  output logic [11:0] host_addr,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata,
  input  logic        host_up
);

  localparam logic [3:0] REGISTERS = 4'd12;
  localparam logic [3:0] STATUS_INDEX = 4'd1;
  localparam logic [3:0] CAPABILITY_INDEX = 4'd11;

  logic       access;
  logic [3:0] word_index;
  logic       word_size;
  logic       byte_size;
  logic       aligned;
  logic       register_listed;
  logic       read_only;
  logic       register_ok;
  logic       hop_ok;
  logic       profile_ok;
  logic       accept;
  logic       ready;
  logic [2:0] taken_in_reset;
  logic       pending;

  assign access = hsel && hready && htrans[1];

  // decode
  assign word_index = haddr[5:2];
  assign word_size = (hsize == 3'd2);
  assign byte_size = (hsize == 3'd0);
  assign aligned = (haddr[1:0] == 2'b00);
  assign register_listed = (haddr[11:6] == 6'd0) && (word_index < REGISTERS);
  assign read_only = (word_index == STATUS_INDEX) || (word_index == CAPABILITY_INDEX);
  assign register_ok = register_listed && word_size && aligned && !(hwrite && read_only);
  assign hop_ok = (haddr[11:10] == 2'b01) && byte_size;
  assign profile_ok = haddr[11] && word_size && aligned && !hwrite;
  assign accept = (register_ok || hop_ok || profile_ok) && host_up;

  // accesses taken in reset
  // The domain reset releases on the second edge after hresetn rises, or on
  // the third if the synchronizer misses the first, but the master may start
  // a transfer on the first. These flops have no reset, so they can take
  // that access and hold it until the response logic below is out of reset.
  // The master keeps htrans IDLE while hresetn is low, which clears them.
  always_ff @(posedge hclk) begin
    taken_in_reset <= {taken_in_reset[1:0], access} & {3{!hresetn}};
  end

  assign pending = |taken_in_reset;

  // From power-up until the clock has cleared them the flops hold any
  // value, so they act on hreadyout only while releasing is high.
  assign hreadyout = ready && !(pending && releasing);

  // response
  // ready and hresp are the whole state. Both low means the access waits
  // for the bridge, hresp alone marks the first ERROR cycle, and both high
  // mark the last one.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else if (ready) begin
      if (access || pending) begin
        ready <= 1'b0;
        hresp <= !accept || pending;
      end else begin
        hresp <= 1'b0;
      end
    end else if (hresp) begin
      ready <= 1'b1;
    end else if (!host_up) begin
      hresp <= 1'b1;
    end else if (host_done) begin
      ready <= 1'b1;
      hrdata <= host_rdata;
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (ready && access) begin
      host_addr <= haddr;
      host_write <= hwrite;
    end
  end

  assign host_req = !ready && !hresp;
  assign host_wdata = hwdata;

endmodule
