// Engine registers and the host's memory windows
//
// Each request pulse from the bridge reads or writes one register at once,
// or starts one host access to the hop memory on port 0 of u_hop or to the
// profile memory on its share of port 1 of u_profile. A memory access waits
// for its grant, and a profile read also waits while the IFFT requests port
// 1. The done pulse returns with the read data when the access ends.
module pbr_regs (
  input  logic              clk,
  input  logic              rst_n,

  // bridge
  input  logic              reg_req,
  input  logic [11:0]       reg_addr,
  input  logic              reg_write,
  input  logic [31:0]       reg_wdata,
  output logic              reg_done,
  output logic [31:0]       reg_rdata,
  output logic              irq_level,

  // register fields
  output logic              enable,
  output logic              hold,
  output logic              hop_check,
  output logic              amp_check,
  output logic              slope_check,
  output logic              replay_check,
  output logic [15:0]       cfo_rate,
  output logic [3:0]        amp_ratio,
  output logic [3:0]        slope_tol,
  output logic [7:0]        replay_tol,
  output logic [2:0]        peak_shift,
  output logic [15:0]       music_threshold,
  output logic [6:0]        min_snapshots,
  output logic [1:0]        quality_min,

  // status and events
  input  logic [2:0]        busy_slots,
  input  logic [7:0]        orphans,
  input  logic              ifft_busy,
  input  logic              music_busy,
  input  logic              event_done,
  input  logic              event_reject,
  input  logic              event_abort,

  // u_hop port 0
  output logic              hop_req,
  output logic              hop_we,
  output logic [0:0]        hop_wmask,
  output logic [9:0]        hop_addr,
  output logic [7:0]        hop_wdata,
  input  logic              hop_grant,
  input  logic [7:0]        hop_rdata,

  // u_profile port 1, host share
  input  logic              ifft_profile_req,
  output logic              profile_req,
  output logic [8:0]        profile_addr,
  input  logic              profile_grant,
  input  logic [31:0]       profile_rdata
);

  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int CFO = 2;
  localparam int AMP = 3;
  localparam int SLOPE = 4;
  localparam int REPLAY = 5;
  localparam int PEAK = 6;
  localparam int MUSIC = 7;
  localparam int QUALITY = 8;
  localparam int IRQ_ENABLE = 9;
  localparam int IRQ_STATUS = 10;
  localparam int CAPABILITY = 11;

  localparam logic [7:0] VERSION_FIELD = 8'(pbr_pkg::VERSION);
  localparam logic [3:0] LANES_FIELD = 4'(pbr_pkg::LANES);

  logic              register_space;
  logic              hop_space;
  logic              profile_space;
  logic [11:0]       write_word;
  logic [15:0][31:0] read_words;
  logic [5:0]        ctrl;
  logic [7:0]        done_count;
  logic [2:0]        irq_enable;
  logic [2:0]        irq_status;
  logic [2:0]        irq_enable_next;
  logic [2:0]        irq_status_next;
  logic [2:0]        irq_events;
  logic [2:0]        irq_clear;
  logic              hop_pending;
  logic              hop_take;
  logic              profile_pending;
  logic              profile_take;
  logic [1:0]        read_stage;
  logic [31:0]       hop_lanes;

  // decode
  // The AHB slave lets through only listed registers, byte accesses of the
  // hop window and word reads of the profile window.
  assign register_space = (reg_addr[11:10] == 2'b00);
  assign hop_space = (reg_addr[11:10] == 2'b01);
  assign profile_space = reg_addr[11];

  for (genvar index = 0; index < 12; index++) begin : g_write
    assign write_word[index] = reg_req && register_space && reg_write && (reg_addr[5:2] == index);
  end

  // interrupt status
  assign irq_events = {event_abort, event_reject, event_done};
  assign irq_clear = write_word[IRQ_STATUS] ? reg_wdata[2:0] : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = write_word[IRQ_ENABLE] ? reg_wdata[2:0] : irq_enable;

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 6'h3c;
      cfo_rate <= 16'd0;
      amp_ratio <= 4'hc;
      slope_tol <= 4'h8;
      replay_tol <= 8'd0;
      peak_shift <= 3'd2;
      music_threshold <= 16'h4000;
      min_snapshots <= 7'd8;
      quality_min <= 2'd1;
      irq_enable <= 3'd0;
      irq_status <= 3'd0;
      irq_level <= 1'b0;
      done_count <= 8'd0;
    end else begin
      if (write_word[CTRL]) begin
        ctrl <= reg_wdata[5:0];
      end
      if (write_word[CFO]) begin
        cfo_rate <= reg_wdata[15:0];
      end
      if (write_word[AMP]) begin
        amp_ratio <= reg_wdata[3:0];
      end
      if (write_word[SLOPE]) begin
        slope_tol <= reg_wdata[3:0];
      end
      if (write_word[REPLAY]) begin
        replay_tol <= reg_wdata[7:0];
      end
      if (write_word[PEAK]) begin
        peak_shift <= reg_wdata[2:0];
      end
      if (write_word[MUSIC]) begin
        music_threshold <= reg_wdata[15:0];
        min_snapshots <= reg_wdata[22:16];
      end
      if (write_word[QUALITY]) begin
        quality_min <= reg_wdata[1:0];
      end
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq_level <= |(irq_status_next & irq_enable_next);
      if (event_done) begin
        done_count <= done_count + 8'd1;
      end
    end
  end

  assign enable = ctrl[0];
  assign hold = ctrl[1];
  assign hop_check = ctrl[2];
  assign amp_check = ctrl[3];
  assign slope_check = ctrl[4];
  assign replay_check = ctrl[5];

  // read words
  assign read_words[CTRL] = {26'd0, ctrl};
  assign read_words[STATUS] = {orphans, 8'd0, done_count, 4'd0, ifft_busy || music_busy, busy_slots};
  assign read_words[CFO] = {16'd0, cfo_rate};
  assign read_words[AMP] = {28'd0, amp_ratio};
  assign read_words[SLOPE] = {28'd0, slope_tol};
  assign read_words[REPLAY] = {24'd0, replay_tol};
  assign read_words[PEAK] = {29'd0, peak_shift};
  assign read_words[MUSIC] = {9'd0, min_snapshots, music_threshold};
  assign read_words[QUALITY] = {30'd0, quality_min};
  assign read_words[IRQ_ENABLE] = {29'd0, irq_enable};
  assign read_words[IRQ_STATUS] = {29'd0, irq_status};
  assign read_words[CAPABILITY] = {16'd0, VERSION_FIELD, 4'd0, LANES_FIELD};
  assign read_words[15:12] = '0;

  // memory windows
  assign hop_take = hop_req && hop_grant;
  assign profile_take = profile_req && profile_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_pending <= 1'b0;
      profile_pending <= 1'b0;
      read_stage <= 2'd0;
    end else begin
      if (reg_req && hop_space) begin
        hop_pending <= 1'b1;
      end else if (hop_take) begin
        hop_pending <= 1'b0;
      end
      if (reg_req && profile_space) begin
        profile_pending <= 1'b1;
      end else if (profile_take) begin
        profile_pending <= 1'b0;
      end
      read_stage <= {read_stage[0], (hop_take && !reg_write) || profile_take};
    end
  end

  assign hop_req = hop_pending;
  assign hop_we = hop_pending && reg_write;
  assign hop_wmask = hop_we;
  assign hop_addr = hop_pending ? reg_addr[9:0] : 10'd0;
  assign hop_wdata = hop_we ? reg_wdata[8*reg_addr[1:0] +: 8] : 8'd0;

  assign profile_req = profile_pending && !ifft_profile_req;
  assign profile_addr = profile_req ? reg_addr[10:2] : 9'd0;

  // answer
  assign hop_lanes = {24'd0, hop_rdata} << (8*reg_addr[1:0]);
  assign reg_done = (reg_req && register_space) || (hop_take && reg_write) || read_stage[1];

  always_comb begin
    if (hop_space) begin
      reg_rdata = hop_lanes;
    end else if (profile_space) begin
      reg_rdata = profile_rdata;
    end else begin
      reg_rdata = read_words[reg_addr[5:2]];
    end
  end

endmodule
