// Tone FIFO from mdm_clk to eng_clk
//
// Eight tone words sit in flops without reset, written on mdm_clk and read
// on eng_clk. The binary pointers address the words, and their Gray copies
// cross through pbr_sync, so the read side uses a word only after the
// synchronized write pointer has passed it. Each side runs under an
// interface reset that also holds it while the partner domain is down.
module pbr_tone_fifo (
  // write side
  input  logic        mdm_clk,
  input  logic        mdm_rst_n,
  input  logic        eng_up_async,
  input  logic        tone_valid,
  input  logic [79:0] tone_data,
  output logic        tone_ready,

  // read side
  input  logic        eng_clk,
  input  logic        eng_rst_n,
  input  logic        mdm_up_async,
  output logic        head_valid,
  output logic [79:0] head_data,
  input  logic        pop,
  output logic        link_up,

  input  logic        scan_mode
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  logic             eng_up_mdm;
  logic             write_rst_n;
  logic             write_active;
  logic [3:0]       write_bin;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_mdm;
  logic             full;
  logic             push;
  logic [7:0][79:0] storage;

  logic             both_up;
  logic             both_up_eng;
  logic             read_rst_n;
  logic             read_active;
  logic [3:0]       read_bin;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_eng;
  logic [3:0]       write_gray_seen;

  // write side reset
  pbr_sync u_eng_up_sync (
    .clk   (mdm_clk),
    .rst_n (mdm_rst_n),
    .d     (eng_up_async),
    .q     (eng_up_mdm)
  );

  // Scan shift loads the partner-up flops with chain data, so scan_mode
  // keeps them off the interface resets.
  assign write_rst_n = mdm_rst_n && (eng_up_mdm || scan_mode);

  // write pointer
  pbr_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (mdm_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_mdm)
  );

  assign full = (write_gray == {~read_gray_mdm[3:2], read_gray_mdm[1:0]});
  assign tone_ready = write_active && !full;
  assign push = tone_valid && tone_ready;

  always_ff @(posedge mdm_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_active <= 1'b0;
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_active <= 1'b1;
      if (push) begin
        write_bin <= write_bin + 4'd1;
        write_gray <= to_gray(write_bin + 4'd1);
      end
    end
  end

  always_ff @(posedge mdm_clk) begin
    if (push) begin
      storage[write_bin[2:0]] <= tone_data;
    end
  end

  // read side reset
  // The read side also goes down with the engine's own up export. The write
  // side empties within three mdm_clk cycles of eng_rst_n falling, and a
  // read side still running through the engine drain would then see the
  // cleared write pointer and replay old words.
  // We join the two levels before one synchronizer, because two
  // synchronizers could turn in opposite directions on one edge and pulse
  // the reset.
  assign both_up = eng_up_async && mdm_up_async;

  pbr_sync u_up_sync (
    .clk   (eng_clk),
    .rst_n (eng_rst_n),
    .d     (both_up),
    .q     (both_up_eng)
  );

  assign read_rst_n = eng_rst_n && (both_up_eng || scan_mode);

  // read pointer
  pbr_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (eng_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_eng)
  );

  // The write pointer takes one register more than the modem's up level.
  // When mdm_rst_n clears the write pointer, the read side is then in
  // reset before it can compare against the cleared value.
  always_ff @(posedge eng_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_active <= 1'b0;
      write_gray_seen <= 4'd0;
      read_bin <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      read_active <= 1'b1;
      write_gray_seen <= write_gray_eng;
      if (pop) begin
        read_bin <= read_bin + 4'd1;
        read_gray <= to_gray(read_bin + 4'd1);
      end
    end
  end

  assign head_valid = (read_gray != write_gray_seen);
  assign head_data = storage[read_bin[2:0]];
  assign link_up = read_active;

  // pop only a shown word
  always_ff @(posedge eng_clk) begin
    assert ((pop && !head_valid) !== 1'b1)
      else $error("%m: pop while the FIFO is empty");
  end

endmodule
