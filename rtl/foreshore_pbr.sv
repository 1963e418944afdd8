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


  import pbr_pkg::*;

  // domain resets
  logic eng_reset_n;
  logic eng_up;
  logic h_reset_n;
  logic h_up;
  logic h_releasing;
  logic mdm_reset_n;
  logic mdm_up;

  pbr_reset_sync #(.DRAIN(16)) u_eng_reset (
    .clk        (eng_clk),
    .rst_n_port (eng_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (eng_reset_n),
    .up         (eng_up),
    .releasing  ()
  );

  pbr_reset_sync #(.DRAIN(0)) u_h_reset (
    .clk        (hclk),
    .rst_n_port (hresetn),
    .scan_mode  (scan_mode),
    .rst_n      (h_reset_n),
    .up         (h_up),
    .releasing  (h_releasing)
  );

  pbr_reset_sync #(.DRAIN(0)) u_mdm_reset (
    .clk        (mdm_clk),
    .rst_n_port (mdm_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (mdm_reset_n),
    .up         (mdm_up),
    .releasing  ()
  );

  // tone FIFO
  logic        head_valid;
  logic [79:0] head_data;
  logic        pop;
  logic        link_up;

  pbr_tone_fifo u_tone_fifo (
    .mdm_clk      (mdm_clk),
    .mdm_rst_n    (mdm_reset_n),
    .eng_up_async (eng_up),
    .tone_valid   (tone_valid),
    .tone_data    (tone_data),
    .tone_ready   (tone_ready),
    .eng_clk      (eng_clk),
    .eng_rst_n    (eng_reset_n),
    .mdm_up_async (mdm_up),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .pop          (pop),
    .link_up      (link_up),
    .scan_mode    (scan_mode)
  );

  // host front end
  logic        host_req;
  logic [11:0] host_addr;
  logic        host_write;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_up;
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        irq_level;

  pbr_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (h_reset_n),
    .releasing  (h_releasing),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .host_req   (host_req),
    .host_addr  (host_addr),
    .host_write (host_write),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_rdata (host_rdata),
    .host_up    (host_up)
  );

  pbr_reg_bridge u_reg_bridge (
    .hclk          (hclk),
    .hresetn       (h_reset_n),
    .eng_up_async  (eng_up),
    .host_req      (host_req),
    .host_addr     (host_addr),
    .host_write    (host_write),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata),
    .host_up       (host_up),
    .irq           (irq),
    .eng_clk       (eng_clk),
    .eng_rst_n     (eng_reset_n),
    .hclk_up_async (h_up),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .irq_level     (irq_level),
    .scan_mode     (scan_mode)
  );

  // register fields
  logic        enable;
  logic        hold;
  logic        hop_check;
  logic        amp_check;
  logic        slope_check;
  logic        replay_check;
  logic [15:0] cfo_rate;
  logic [3:0]  amp_ratio;
  logic [3:0]  slope_tol;
  logic [7:0]  replay_tol;
  logic [2:0]  peak_shift;
  logic [15:0] music_threshold;
  logic [6:0]  min_snapshots;
  logic [1:0]  quality_min;

  // status and events
  logic [2:0]  busy_slots;
  logic [7:0]  orphans;
  logic        ifft_busy;
  logic        music_busy;
  logic        event_done;
  logic        event_reject;
  logic        event_abort;

  // procedure hand-over
  logic             proc_valid;
  logic [2:0]       proc_slot;
  logic [7:0]       proc_number;
  logic [8:0]       proc_accepted;
  logic [8:0]       proc_rejected;
  logic             proc_start;
  logic             proc_release;
  logic [3:0][79:0] proc_received;
  logic             ifft_done;
  logic [3:0][6:0]  peak_m0;
  logic             music_idle;

  // rejects and results
  logic             rej_event;
  logic [1:0]       rej_event_path;
  logic [6:0]       rej_event_channel;
  logic             queue_push;
  logic [63:0]      queue_word;
  logic [2:0]       queue_free;
  logic             music_results_valid;
  logic             music_results_take;
  logic [3:0]       path_valid;
  logic [3:0][6:0]  path_m0;
  logic [3:0][6:0]  path_t1;
  logic [3:0][15:0] path_dmin;
  logic [3:0][6:0]  path_snapshots;

  // tone and reflector bank ports
  logic [3:0]       intake_tone_p1_req;
  logic [3:0][8:0]  intake_tone_p1_addr;
  logic [3:0]       intake_tone_p0_req;
  logic [3:0]       intake_tone_p0_we;
  logic [3:0][3:0]  intake_tone_p0_wmask;
  logic [3:0][8:0]  intake_tone_p0_addr;
  logic [3:0][31:0] intake_tone_p0_wdata;
  logic [3:0]       ifft_tone_req;
  logic [3:0][8:0]  ifft_tone_addr;
  logic [3:0]       music_tone_req;
  logic [3:0][8:0]  music_tone_addr;
  logic [3:0]       tone_p0_grant;
  logic [3:0][31:0] tone_p0_rdata;
  logic [3:0]       tone_p1_rvalid;
  logic [3:0][31:0] tone_p1_rdata;
  logic [3:0]       refl_p1_req;
  logic [3:0][7:0]  refl_p1_addr;
  logic [3:0]       refl_p1_rvalid;
  logic [3:0][31:0] refl_p1_rdata;
  logic [3:0]       refl_p0_req;
  logic [3:0]       refl_p0_we;
  logic [3:0][3:0]  refl_p0_wmask;
  logic [3:0][7:0]  refl_p0_addr;
  logic [3:0][31:0] refl_p0_wdata;

  // work memory ports
  logic [1:0]       ifft_work_p0_req;
  logic [1:0]       ifft_work_p0_we;
  logic [1:0][3:0]  ifft_work_p0_wmask;
  logic [1:0][7:0]  ifft_work_p0_addr;
  logic [1:0][31:0] ifft_work_p0_wdata;
  logic [1:0]       ifft_work_p1_req;
  logic [1:0][7:0]  ifft_work_p1_addr;
  logic [1:0]       music_work_p0_req;
  logic [1:0]       music_work_p0_we;
  logic [1:0][3:0]  music_work_p0_wmask;
  logic [1:0][7:0]  music_work_p0_addr;
  logic [1:0][31:0] music_work_p0_wdata;
  logic [1:0]       music_work_p1_req;
  logic [1:0][7:0]  music_work_p1_addr;
  logic [1:0][31:0] work_p1_rdata;

  // profile memory ports
  logic        ifft_profile_p0_req;
  logic        ifft_profile_p0_we;
  logic [3:0]  ifft_profile_p0_wmask;
  logic [8:0]  ifft_profile_p0_addr;
  logic [31:0] ifft_profile_p0_wdata;
  logic        music_profile_p0_req;
  logic        music_profile_p0_we;
  logic [3:0]  music_profile_p0_wmask;
  logic [8:0]  music_profile_p0_addr;
  logic [31:0] music_profile_p0_wdata;
  logic        ifft_profile_p1_req;
  logic [8:0]  ifft_profile_p1_addr;
  logic        host_profile_req;
  logic [8:0]  host_profile_addr;
  logic        profile_p1_grant;
  logic [31:0] profile_p1_rdata;

  // hop memory ports
  logic        host_hop_req;
  logic        host_hop_we;
  logic [0:0]  host_hop_wmask;
  logic [9:0]  host_hop_addr;
  logic [7:0]  host_hop_wdata;
  logic        host_hop_grant;
  logic [7:0]  host_hop_rdata;
  logic        hop_p1_req;
  logic [9:0]  hop_p1_addr;
  logic        hop_p1_rvalid;
  logic [7:0]  hop_p1_rdata;

  pbr_regs u_regs (
    .clk              (eng_clk),
    .rst_n            (eng_reset_n),
    .reg_req          (reg_req),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .irq_level        (irq_level),
    .enable           (enable),
    .hold             (hold),
    .hop_check        (hop_check),
    .amp_check        (amp_check),
    .slope_check      (slope_check),
    .replay_check     (replay_check),
    .cfo_rate         (cfo_rate),
    .amp_ratio        (amp_ratio),
    .slope_tol        (slope_tol),
    .replay_tol       (replay_tol),
    .peak_shift       (peak_shift),
    .music_threshold  (music_threshold),
    .min_snapshots    (min_snapshots),
    .quality_min      (quality_min),
    .busy_slots       (busy_slots),
    .orphans          (orphans),
    .ifft_busy        (ifft_busy),
    .music_busy       (music_busy),
    .event_done       (event_done),
    .event_reject     (event_reject),
    .event_abort      (event_abort),
    .hop_req          (host_hop_req),
    .hop_we           (host_hop_we),
    .hop_wmask        (host_hop_wmask),
    .hop_addr         (host_hop_addr),
    .hop_wdata        (host_hop_wdata),
    .hop_grant        (host_hop_grant),
    .hop_rdata        (host_hop_rdata),
    .ifft_profile_req (ifft_profile_p1_req),
    .profile_req      (host_profile_req),
    .profile_addr     (host_profile_addr),
    .profile_grant    (profile_p1_grant),
    .profile_rdata    (profile_p1_rdata)
  );

  // intake and checker
  pbr_intake u_intake (
    .clk               (eng_clk),
    .rst_n             (eng_reset_n),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .pop               (pop),
    .link_up           (link_up),
    .enable            (enable),
    .hop_check         (hop_check),
    .amp_check         (amp_check),
    .slope_check       (slope_check),
    .replay_check      (replay_check),
    .cfo_rate          (cfo_rate),
    .amp_ratio         (amp_ratio),
    .slope_tol         (slope_tol),
    .replay_tol        (replay_tol),
    .quality_min       (quality_min),
    .proc_valid        (proc_valid),
    .proc_slot         (proc_slot),
    .proc_number       (proc_number),
    .proc_accepted     (proc_accepted),
    .proc_rejected     (proc_rejected),
    .proc_start        (proc_start),
    .proc_release      (proc_release),
    .proc_received     (proc_received),
    .rej_event         (rej_event),
    .rej_event_path    (rej_event_path),
    .rej_event_channel (rej_event_channel),
    .queue_push        (queue_push),
    .queue_word        (queue_word),
    .queue_free        (queue_free),
    .busy_slots        (busy_slots),
    .orphans           (orphans),
    .event_reject      (event_reject),
    .event_abort       (event_abort),
    .hop_p1_req        (hop_p1_req),
    .hop_p1_addr       (hop_p1_addr),
    .hop_p1_rvalid     (hop_p1_rvalid),
    .hop_p1_rdata      (hop_p1_rdata[6:0]),
    .tone_p1_req       (intake_tone_p1_req),
    .tone_p1_addr      (intake_tone_p1_addr),
    .tone_p1_rvalid    (tone_p1_rvalid),
    .tone_p1_rdata     (tone_p1_rdata),
    .tone_p0_req       (intake_tone_p0_req),
    .tone_p0_we        (intake_tone_p0_we),
    .tone_p0_wmask     (intake_tone_p0_wmask),
    .tone_p0_addr      (intake_tone_p0_addr),
    .tone_p0_wdata     (intake_tone_p0_wdata),
    .refl_p1_req       (refl_p1_req),
    .refl_p1_addr      (refl_p1_addr),
    .refl_p1_rvalid    (refl_p1_rvalid),
    .refl_p1_rdata     (refl_p1_rdata),
    .refl_p0_req       (refl_p0_req),
    .refl_p0_we        (refl_p0_we),
    .refl_p0_wmask     (refl_p0_wmask),
    .refl_p0_addr      (refl_p0_addr),
    .refl_p0_wdata     (refl_p0_wdata)
  );

  // IFFT and coarse peak
  pbr_ifft u_ifft (
    .clk                 (eng_clk),
    .rst_n               (eng_reset_n),
    .scan_en             (scan_en),
    .proc_valid          (proc_valid),
    .proc_slot           (proc_slot),
    .proc_received       (proc_received),
    .proc_start          (proc_start),
    .hold                (hold),
    .music_idle          (music_idle),
    .peak_shift          (peak_shift),
    .tone_read_req       (ifft_tone_req),
    .tone_read_addr      (ifft_tone_addr),
    .tone_read_grant     (tone_p0_grant),
    .tone_read_data      (tone_p0_rdata),
    .work_write_req      (ifft_work_p0_req),
    .work_write_we       (ifft_work_p0_we),
    .work_write_wmask    (ifft_work_p0_wmask),
    .work_write_addr     (ifft_work_p0_addr),
    .work_write_data     (ifft_work_p0_wdata),
    .work_read_req       (ifft_work_p1_req),
    .work_read_addr      (ifft_work_p1_addr),
    .work_read_data      (work_p1_rdata),
    .profile_write_req   (ifft_profile_p0_req),
    .profile_write_we    (ifft_profile_p0_we),
    .profile_write_wmask (ifft_profile_p0_wmask),
    .profile_write_addr  (ifft_profile_p0_addr),
    .profile_write_data  (ifft_profile_p0_wdata),
    .profile_read_req    (ifft_profile_p1_req),
    .profile_read_addr   (ifft_profile_p1_addr),
    .profile_read_grant  (profile_p1_grant),
    .profile_read_data   (profile_p1_rdata),
    .ifft_busy           (ifft_busy),
    .ifft_done           (ifft_done),
    .peak_m0             (peak_m0)
  );

  // lanes phases
  pbr_music u_music (
    .clk                 (eng_clk),
    .rst_n               (eng_reset_n),
    .scan_en             (scan_en),
    .ifft_done           (ifft_done),
    .peak_m0             (peak_m0),
    .proc_slot           (proc_slot),
    .proc_received       (proc_received),
    .min_snapshots       (min_snapshots),
    .music_threshold     (music_threshold),
    .tone_p0_req         (music_tone_req),
    .tone_p0_addr        (music_tone_addr),
    .tone_p0_grant       (tone_p0_grant),
    .tone_p0_rdata       (tone_p0_rdata),
    .work_p0_req         (music_work_p0_req),
    .work_p0_we          (music_work_p0_we),
    .work_p0_wmask       (music_work_p0_wmask),
    .work_p0_addr        (music_work_p0_addr),
    .work_p0_wdata       (music_work_p0_wdata),
    .work_p1_req         (music_work_p1_req),
    .work_p1_addr        (music_work_p1_addr),
    .work_p1_rdata       (work_p1_rdata),
    .profile_p0_req      (music_profile_p0_req),
    .profile_p0_we       (music_profile_p0_we),
    .profile_p0_wmask    (music_profile_p0_wmask),
    .profile_p0_addr     (music_profile_p0_addr),
    .profile_p0_wdata    (music_profile_p0_wdata),
    .music_results_valid (music_results_valid),
    .music_results_take  (music_results_take),
    .path_valid          (path_valid),
    .path_m0             (path_m0),
    .path_t1             (path_t1),
    .path_dmin           (path_dmin),
    .path_snapshots      (path_snapshots),
    .music_idle          (music_idle),
    .music_busy          (music_busy)
  );

  // result stream and reject flag
  pbr_result u_result (
    .clk                 (eng_clk),
    .rst_n               (eng_reset_n),
    .queue_push          (queue_push),
    .queue_word          (queue_word),
    .queue_free          (queue_free),
    .rej_event           (rej_event),
    .rej_event_path      (rej_event_path),
    .rej_event_channel   (rej_event_channel),
    .rej_valid           (rej_valid),
    .rej_path            (rej_path),
    .rej_channel         (rej_channel),
    .music_results_valid (music_results_valid),
    .music_results_take  (music_results_take),
    .path_valid          (path_valid),
    .path_m0             (path_m0),
    .path_t1             (path_t1),
    .path_dmin           (path_dmin),
    .path_snapshots      (path_snapshots),
    .proc_number         (proc_number),
    .proc_accepted       (proc_accepted),
    .proc_rejected       (proc_rejected),
    .proc_release        (proc_release),
    .event_done          (event_done),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data)
  );

  // tone and reflector banks, one pair per path
  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic        tone_p0_req;
    logic        tone_p0_we;
    logic [3:0]  tone_p0_wmask;
    logic [8:0]  tone_p0_addr;
    logic [31:0] tone_p0_wdata;
    logic        tone_p0_rvalid;
    logic        tone_p0_taken;
    logic        tone_p1_grant;
    logic        refl_p0_grant;
    logic        refl_p0_rvalid;
    logic [31:0] refl_p0_rdata;
    logic        refl_p1_grant;

    // An intake write takes port 0 first, and the IFFT or window read waits.
    assign tone_p0_req = intake_tone_p0_req[path] | ifft_tone_req[path] | music_tone_req[path];
    assign tone_p0_we = intake_tone_p0_we[path];
    assign tone_p0_wmask = intake_tone_p0_wmask[path];
    assign tone_p0_addr = intake_tone_p0_req[path] ? intake_tone_p0_addr[path] : (ifft_tone_addr[path] | music_tone_addr[path]);
    assign tone_p0_wdata = intake_tone_p0_wdata[path];
    assign tone_p0_grant[path] = tone_p0_taken & !intake_tone_p0_req[path];

    pbr_sram_512x32 #(.POLICY(1)) u_tone_bank (
      .clk       (eng_clk),
      .scan_en   (scan_en),
      .p0_req    (tone_p0_req),
      .p0_we     (tone_p0_we),
      .p0_wmask  (tone_p0_wmask),
      .p0_addr   (tone_p0_addr),
      .p0_wdata  (tone_p0_wdata),
      .p0_grant  (tone_p0_taken),
      .p0_rvalid (tone_p0_rvalid),
      .p0_rdata  (tone_p0_rdata[path]),
      .p1_req    (intake_tone_p1_req[path]),
      .p1_addr   (intake_tone_p1_addr[path]),
      .p1_grant  (tone_p1_grant),
      .p1_rvalid (tone_p1_rvalid[path]),
      .p1_rdata  (tone_p1_rdata[path])
    );

    pbr_sram_256x32 #(.POLICY(0)) u_refl_bank (
      .clk       (eng_clk),
      .scan_en   (scan_en),
      .p0_req    (refl_p0_req[path]),
      .p0_we     (refl_p0_we[path]),
      .p0_wmask  (refl_p0_wmask[path]),
      .p0_addr   (refl_p0_addr[path]),
      .p0_wdata  (refl_p0_wdata[path]),
      .p0_grant  (refl_p0_grant),
      .p0_rvalid (refl_p0_rvalid),
      .p0_rdata  (refl_p0_rdata),
      .p1_req    (refl_p1_req[path]),
      .p1_addr   (refl_p1_addr[path]),
      .p1_grant  (refl_p1_grant),
      .p1_rvalid (refl_p1_rvalid[path]),
      .p1_rdata  (refl_p1_rdata[path])
    );
  end

  // IFFT work memories, shared with the lanes phases
  for (genvar bank = 0; bank < 2; bank++) begin : g_work
    logic        work_p0_grant;
    logic        work_p0_rvalid;
    logic [31:0] work_p0_rdata;
    logic        work_p1_grant;
    logic        work_p1_rvalid;

    pbr_sram_256x32 #(.POLICY(0)) u_fft_work (
      .clk       (eng_clk),
      .scan_en   (scan_en),
      .p0_req    (ifft_work_p0_req[bank] | music_work_p0_req[bank]),
      .p0_we     (ifft_work_p0_we[bank] | music_work_p0_we[bank]),
      .p0_wmask  (ifft_work_p0_wmask[bank] | music_work_p0_wmask[bank]),
      .p0_addr   (ifft_work_p0_addr[bank] | music_work_p0_addr[bank]),
      .p0_wdata  (ifft_work_p0_wdata[bank] | music_work_p0_wdata[bank]),
      .p0_grant  (work_p0_grant),
      .p0_rvalid (work_p0_rvalid),
      .p0_rdata  (work_p0_rdata),
      .p1_req    (ifft_work_p1_req[bank] | music_work_p1_req[bank]),
      .p1_addr   (ifft_work_p1_addr[bank] | music_work_p1_addr[bank]),
      .p1_grant  (work_p1_grant),
      .p1_rvalid (work_p1_rvalid),
      .p1_rdata  (work_p1_rdata[bank])
    );
  end

  // profile memory; the peak search has port 1 before the host
  logic        profile_p0_grant;
  logic        profile_p0_rvalid;
  logic [31:0] profile_p0_rdata;
  logic        profile_p1_rvalid;

  pbr_sram_512x32 #(.POLICY(3)) u_profile (
    .clk       (eng_clk),
    .scan_en   (scan_en),
    .p0_req    (ifft_profile_p0_req | music_profile_p0_req),
    .p0_we     (ifft_profile_p0_we | music_profile_p0_we),
    .p0_wmask  (ifft_profile_p0_wmask | music_profile_p0_wmask),
    .p0_addr   (ifft_profile_p0_addr | music_profile_p0_addr),
    .p0_wdata  (ifft_profile_p0_wdata | music_profile_p0_wdata),
    .p0_grant  (profile_p0_grant),
    .p0_rvalid (profile_p0_rvalid),
    .p0_rdata  (profile_p0_rdata),
    .p1_req    (ifft_profile_p1_req | host_profile_req),
    .p1_addr   (ifft_profile_p1_addr | host_profile_addr),
    .p1_grant  (profile_p1_grant),
    .p1_rvalid (profile_p1_rvalid),
    .p1_rdata  (profile_p1_rdata)
  );

  // hop memory; the host waits for the intake's lookup
  logic        host_hop_rvalid;
  logic        hop_p1_grant;

  pbr_sram_1024x8 #(.POLICY(2)) u_hop (
    .clk       (eng_clk),
    .scan_en   (scan_en),
    .p0_req    (host_hop_req),
    .p0_we     (host_hop_we),
    .p0_wmask  (host_hop_wmask),
    .p0_addr   (host_hop_addr),
    .p0_wdata  (host_hop_wdata),
    .p0_grant  (host_hop_grant),
    .p0_rvalid (host_hop_rvalid),
    .p0_rdata  (host_hop_rdata),
    .p1_req    (hop_p1_req),
    .p1_addr   (hop_p1_addr),
    .p1_grant  (hop_p1_grant),
    .p1_rvalid (hop_p1_rvalid),
    .p1_rdata  (hop_p1_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
