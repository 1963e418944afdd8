// Foreshore-PBR bench constants, word fields and the zero-data procedure predictor
package pbr_tb_pkg;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CFO = 12'h008;
  localparam logic [11:0] REG_AMP = 12'h00C;
  localparam logic [11:0] REG_SLOPE = 12'h010;
  localparam logic [11:0] REG_REPLAY = 12'h014;
  localparam logic [11:0] REG_PEAK = 12'h018;
  localparam logic [11:0] REG_MUSIC = 12'h01C;
  localparam logic [11:0] REG_QUALITY = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_CAPABILITY = 12'h02C;
  localparam int REGISTER_COUNT = 12;

  localparam logic [11:0] HOP_BASE = 12'h400;
  localparam logic [11:0] PROFILE_BASE = 12'h800;
  localparam int HOP_BYTES = 1024;
  localparam int HOP_STEPS = 128;
  localparam int PROFILE_WORDS = 512;

  // CTRL fields
  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] CTRL_HOLD = 32'h02;
  localparam logic [31:0] CTRL_HOP_CHECK = 32'h04;
  localparam logic [31:0] CTRL_AMP_CHECK = 32'h08;
  localparam logic [31:0] CTRL_SLOPE_CHECK = 32'h10;
  localparam logic [31:0] CTRL_REPLAY_CHECK = 32'h20;

  // interrupt bits
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_REJECT = 32'h2;
  localparam logic [31:0] IRQ_ABORT = 32'h4;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // result word types
  localparam logic [3:0] WORD_HEADER = 4'h1;
  localparam logic [3:0] WORD_PATH = 4'h2;
  localparam logic [3:0] WORD_REJECT = 4'h3;
  localparam logic [3:0] WORD_ABORT = 4'h4;

  // reject reasons
  localparam logic [5:0] REASON_CHANNEL = 6'h01;
  localparam logic [5:0] REASON_HOP = 6'h02;
  localparam logic [5:0] REASON_DUPLICATE = 6'h04;
  localparam logic [5:0] REASON_AMPLITUDE = 6'h08;
  localparam logic [5:0] REASON_SLOPE = 6'h10;
  localparam logic [5:0] REASON_REPLAY = 6'h20;

  // procedure geometry
  localparam int PATHS = 4;
  localparam int TONE_SLOTS = 6;
  localparam int LAST_CHANNEL = 78;
  localparam int SLOT_WORDS = 80;
  localparam int SNAPSHOTS = 72;
  localparam int ORDER = 8;
  localparam int FIFO_WORDS = 8;

  // sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;

  // offer of an announced REJECT
  localparam int REJECT_OFFER_CYCLES = 6;

  // tone gap modes
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_SPACED = 2;

  typedef logic [79:0] tone_list_t [$];

  typedef struct {
    logic [79:0] word;
    int gap;
    bit last;
  } tone_entry_t;

  typedef struct {
    bit sel;
    logic [1:0] trans;
    logic [11:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
  } ahb_request_t;

  // AHB jobs of the bench's bus driver
  localparam int JOB_SINGLE = 0;
  localparam int JOB_BATCH = 1;
  localparam int JOB_STRETCH = 2;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_DATA = 2;
  localparam int CHECK_ERROR = 3;
  localparam int CHECK_HOP = 4;

  typedef struct {
    int kind;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int check;
    logic [31:0] expected;
    logic [31:0] mask;
    bit no_align;
    int cycles;
    string what;
  } ahb_job_t;

  typedef struct {
    bit done;
    bit error;
    logic [31:0] rdata;
    int waits;
    realtime address_end;
    realtime finish;
  } ahb_response_t;

  // One expected stream word. Bits outside mask are free, a ranged entry also
  // bounds one field, and entries of one nonzero group may arrive in any order.
  typedef struct {
    logic [63:0] word;
    logic [63:0] mask;
    bit optional;
    int group;
    bit matched;
    bit ranged;
    int range_lsb;
    int range_width;
    int low;
    int high;
  } expect_t;

  typedef struct {
    int path;
    int channel;
    realtime at;
  } reject_event_t;

  function automatic ahb_request_t ahb_request(input bit sel, input logic [1:0] trans,
                                               input logic [11:0] addr, input bit write,
                                               input logic [2:0] size, input logic [31:0] wdata);
    ahb_request_t request;
    request.sel = sel;
    request.trans = trans;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    return request;
  endfunction

  function automatic expect_t expect_exact(input logic [63:0] word);
    expect_t entry;
    entry.word = word;
    entry.mask = '1;
    entry.optional = 1'b0;
    entry.group = 0;
    entry.matched = 1'b0;
    entry.ranged = 1'b0;
    entry.range_lsb = 0;
    entry.range_width = 0;
    entry.low = 0;
    entry.high = 0;
    return entry;
  endfunction

  function automatic bit expect_match(input expect_t entry, input logic [63:0] word);
    int field;
    if (((word ^ entry.word) & entry.mask) != 64'd0) return 1'b0;
    if (entry.ranged) begin
      field = int'((word >> entry.range_lsb) & ((64'd1 << entry.range_width) - 64'd1));
      if (field < entry.low || field > entry.high) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [11:0] register_address(input int index);
    return 12'(index * 4);
  endfunction

  function automatic string register_name(input int index);
    case (index)
      0: return "CTRL";
      1: return "STATUS";
      2: return "CFO";
      3: return "AMP";
      4: return "SLOPE";
      5: return "REPLAY";
      6: return "PEAK";
      7: return "MUSIC";
      8: return "QUALITY";
      9: return "IRQ_ENABLE";
      10: return "IRQ_STATUS";
      11: return "CAPABILITY";
      default: return "unmapped";
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      0: return 32'h0000_003C;
      3: return 32'h0000_000C;
      4: return 32'h0000_0008;
      6: return 32'h0000_0002;
      7: return 32'h0008_4000;
      8: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  // bits that a write sets, IRQ_STATUS being cleared by writes instead
  function automatic logic [31:0] register_writable(input int index);
    case (index)
      0: return 32'h0000_003F;
      2: return 32'h0000_FFFF;
      3: return 32'h0000_000F;
      4: return 32'h0000_000F;
      5: return 32'h0000_00FF;
      6: return 32'h0000_0007;
      7: return 32'h007F_FFFF;
      8: return 32'h0000_0003;
      9: return 32'h0000_0007;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string address_name(input logic [11:0] addr);
    if (addr < 12'h030 && addr[1:0] == 2'b00) return register_name(int'(addr) / 4);
    if (addr >= HOP_BASE && addr < PROFILE_BASE) return $sformatf("hop[%0d]", addr - HOP_BASE);
    if (addr >= PROFILE_BASE) return $sformatf("profile[%0d]", (addr - PROFILE_BASE) / 4);
    return $sformatf("0x%03h", addr);
  endfunction

  function automatic logic [79:0] tone_word(input int quality, input bit last, input bit first,
                                            input int hop_sequence, input int path, input int channel,
                                            input logic [15:0] rq, input logic [15:0] ri,
                                            input logic [15:0] lq, input logic [15:0] li);
    logic [79:0] word;
    word = '0;
    word[15:0] = li;
    word[31:16] = lq;
    word[47:32] = ri;
    word[63:48] = rq;
    word[70:64] = channel[6:0];
    word[72:71] = path[1:0];
    word[75:73] = hop_sequence[2:0];
    word[76] = first;
    word[77] = last;
    word[79:78] = quality[1:0];
    return word;
  endfunction

  function automatic logic [79:0] zero_tone(input int path, input int channel, input bit first,
                                            input bit last, input int quality);
    return {quality[1:0], last, first, 3'd0, path[1:0], channel[6:0], 64'h0};
  endfunction

  function automatic logic [63:0] word_head(input logic [3:0] kind, input int procedure);
    logic [63:0] word;
    word = '0;
    word[63:60] = kind;
    word[59:52] = procedure[7:0];
    return word;
  endfunction

  function automatic logic [63:0] reject_word(input int procedure, input int path, input int channel,
                                              input int step, input logic [5:0] reason);
    logic [63:0] word;
    word = word_head(WORD_REJECT, procedure);
    word[51:50] = path[1:0];
    word[49:43] = channel[6:0];
    word[42:36] = step[6:0];
    word[35:30] = reason;
    return word;
  endfunction

  function automatic logic [63:0] abort_word(input int procedure, input int accepted, input bit cause);
    logic [63:0] word;
    word = word_head(WORD_ABORT, procedure);
    word[51:43] = accepted[8:0];
    word[42] = cause;
    return word;
  endfunction

  function automatic logic [63:0] header_word(input int procedure, input logic [3:0] valid_paths,
                                              input int accepted, input int rejected);
    logic [63:0] word;
    word = word_head(WORD_HEADER, procedure);
    word[51:48] = valid_paths;
    word[47:39] = accepted[8:0];
    word[38:30] = rejected[8:0];
    return word;
  endfunction

  function automatic logic [63:0] path_word(input int procedure, input int path, input bit valid,
                                            input int m0, input int t1, input int d_value,
                                            input int valid_snapshots);
    logic [63:0] word;
    word = word_head(WORD_PATH, procedure);
    word[51:50] = path[1:0];
    word[49] = valid;
    word[48:42] = m0[6:0];
    word[41:35] = t1[6:0];
    word[34:19] = d_value[15:0];
    word[18:12] = valid_snapshots[6:0];
    return word;
  endfunction

  function automatic string describe(input logic [63:0] word);
    case (word[63:60])
      WORD_HEADER: return $sformatf("HEADER proc %0d valid %b accepted %0d rejected %0d (%016h)",
                                    word[59:52], word[51:48], word[47:39], word[38:30], word);
      WORD_PATH: return $sformatf("PATH proc %0d path %0d valid %0d m0 %0d t1 %0d D %0d snapshots %0d (%016h)",
                                  word[59:52], word[51:50], word[49], word[48:42], word[41:35],
                                  word[34:19], word[18:12], word);
      WORD_REJECT: return $sformatf("REJECT proc %0d path %0d channel %0d step %0d reason %02h (%016h)",
                                    word[59:52], word[51:50], word[49:43], word[42:36], word[35:30], word);
      WORD_ABORT: return $sformatf("ABORT proc %0d accepted %0d cause %0d (%016h)",
                                   word[59:52], word[51:43], word[42], word);
      default: return $sformatf("word of type %0h (%016h)", word[63:60], word);
    endcase
  endfunction

  function automatic int saturate(input int value, input int limit);
    return (value > limit) ? limit : value;
  endfunction

  // Follows the intake's flag rules for any tone stream, and predicts every
  // word of procedures whose tones carry zero data with the hop check off.
  // Zero products pass the amplitude and slope tests and give a zero
  // profile, so each PATH word has m0 0, t1 0 and D 65535.
  class pbr_tb_predictor;
    int next_procedure;
    int current;
    bit open;
    bit history;
    bit current_history;
    bit received [TONE_SLOTS][PATHS][SLOT_WORDS];
    int steps [PATHS];
    int accepted;
    int rejected;
    int orphans;
    int opened;
    int closed;
    int quality_min;
    int min_snapshots;
    bit replay_check;
    int tone_procedure;
    int tone_step;
    bit tone_orphan;
    bit tone_aborted;
    logic [63:0] queue_words [$];
    logic [63:0] result_words [$];

    function new();
      quality_min = 1;
      min_snapshots = 8;
      replay_check = 1'b0;
      engine_reset();
    endfunction

    function void engine_reset();
      next_procedure = 0;
      current = 0;
      open = 1'b0;
      history = 1'b0;
      current_history = 1'b0;
      accepted = 0;
      rejected = 0;
      orphans = 0;
      opened = 0;
      closed = 0;
      foreach (steps[path]) steps[path] = 0;
      foreach (received[slot, path, channel]) received[slot][path][channel] = 1'b0;
      queue_words.delete();
      result_words.delete();
    endfunction

    function void abort(input bit cause);
      queue_words.push_back(abort_word(current, saturate(accepted, 511), cause));
      open = 1'b0;
    endfunction

    function void link_down();
      if (open) abort(1'b1);
    endfunction

    function void open_procedure();
      int slot;
      current = next_procedure;
      next_procedure = (next_procedure + 1) % 256;
      slot = current % TONE_SLOTS;
      for (int path = 0; path < PATHS; path++) begin
        for (int channel = 0; channel < SLOT_WORDS; channel++) received[slot][path][channel] = 1'b0;
      end
      foreach (steps[path]) steps[path] = 0;
      accepted = 0;
      rejected = 0;
      open = 1'b1;
      current_history = history;
      history = 1'b1;
      opened++;
    endfunction

    function int snapshots(input int path);
      int count;
      bit complete;
      count = 0;
      for (int j = 0; j < SNAPSHOTS; j++) begin
        complete = 1'b1;
        for (int i = 0; i < ORDER; i++) begin
          if (!received[current % TONE_SLOTS][path][j + i]) complete = 1'b0;
        end
        if (complete) count++;
      end
      return count;
    endfunction

    function void close_procedure();
      logic [3:0] valid_paths;
      int count [PATHS];
      valid_paths = '0;
      for (int path = 0; path < PATHS; path++) begin
        count[path] = snapshots(path);
        valid_paths[path] = (count[path] >= min_snapshots);
      end
      result_words.push_back(header_word(current, valid_paths, saturate(accepted, 511), saturate(rejected, 511)));
      for (int path = 0; path < PATHS; path++) begin
        result_words.push_back(path_word(current, path, valid_paths[path], 0, 0, 65535, count[path]));
      end
      open = 1'b0;
      closed++;
    endfunction

    function void tone(input logic [79:0] word);
      int path;
      int channel;
      int slot;
      int previous;
      logic [5:0] reason;
      path = int'(word[72:71]);
      channel = int'(word[70:64]);
      tone_orphan = 1'b0;
      tone_aborted = 1'b0;
      if (word[76]) begin
        if (open) begin
          abort(1'b0);
          tone_aborted = 1'b1;
        end
        open_procedure();
      end else if (!open) begin
        if (orphans < 255) orphans++;
        tone_orphan = 1'b1;
        return;
      end
      slot = current % TONE_SLOTS;
      previous = ((current + 255) % 256) % TONE_SLOTS;
      tone_procedure = current;
      tone_step = steps[path];
      steps[path] = (steps[path] + 1) % HOP_STEPS;
      if (int'(word[79:78]) >= quality_min) begin
        reason = '0;
        if (channel > LAST_CHANNEL) begin
          reason = REASON_CHANNEL;
        end else begin
          if (received[slot][path][channel]) reason |= REASON_DUPLICATE;
          if (replay_check && current_history && received[previous][path][channel]) reason |= REASON_REPLAY;
        end
        if (reason != '0) begin
          rejected++;
          queue_words.push_back(reject_word(current, path, channel, tone_step, reason));
        end else begin
          received[slot][path][channel] = 1'b1;
          accepted++;
        end
      end
      if (word[77]) close_procedure();
    endfunction
  endclass

endpackage
