// Tone checker against the checker of the frozen release
//
// Both checkers take the same inputs in every cycle: tones at random gaps of
// at least eleven cycles, as the intake pops them, and random register
// fields, received bits and bank words. Some bank words are the reference's
// own product and reflector words with a small offset, so that the replay,
// amplitude and slope tests both pass and fail. The bench compares every
// output in every cycle, the reasons in the verdict cycle and the product
// word from the first tone's cycle 4 on, and counts each reason bit seen
// high and low in verdicts. It ends with a verdict line, checker-compare: pass or fail.
//
// +tones=N sets the number of tones. With +define+CHECKER_COMPARE_CLOSE, one
// gap in 64 is three to ten cycles, which the intake never gives; the bench
// must then fail.
module checker_compare_tb;
  import pbr_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;

  logic             tone_load;
  logic [15:0]      tone_li;
  logic [15:0]      tone_lq;
  logic [15:0]      tone_ri;
  logic [15:0]      tone_rq;
  logic [6:0]       tone_channel;
  logic [1:0]       tone_path;
  logic [2:0]       tone_sequence;
  logic [6:0]       tone_step;
  logic [2:0]       tone_slot;
  logic [2:0]       history_slot;
  logic [1:0]       history_refl_slot;
  logic             hop_check;
  logic             amp_check;
  logic             slope_check;
  logic             replay_check;
  logic [15:0]      cfo_rate;
  logic [3:0]       amp_ratio;
  logic [3:0]       slope_tol;
  logic [7:0]       replay_tol;
  logic             received_low;
  logic             received_duplicate;
  logic             received_high;
  logic             received_history;
  logic             hop_p1_rvalid;
  logic [6:0]       hop_p1_rdata;
  logic [3:0]       tone_p1_rvalid;
  logic [3:0][31:0] tone_p1_rdata;
  logic [3:0]       refl_p1_rvalid;
  logic [3:0][31:0] refl_p1_rdata;

  typedef struct packed {
    logic             hop_p1_req;
    logic [9:0]       hop_p1_addr;
    logic [3:0]       tone_p1_req;
    logic [3:0][8:0]  tone_p1_addr;
    logic [3:0]       refl_p1_req;
    logic [3:0][7:0]  refl_p1_addr;
    logic             verdict_valid;
    logic             rej_event;
    logic [1:0]       rej_event_path;
    logic [6:0]       rej_event_channel;
    logic [31:0]      reflector_word;
  } outputs_t;

  outputs_t    new_out;
  outputs_t    ref_out;
  logic [5:0]  new_reasons;
  logic [5:0]  ref_reasons;
  logic [31:0] new_product;
  logic [31:0] ref_product;

  pbr_checker u_new (
    .clk, .rst_n, .tone_load, .tone_li, .tone_lq, .tone_ri, .tone_rq, .tone_channel, .tone_path,
    .tone_sequence, .tone_step, .tone_slot, .history_slot, .history_refl_slot, .hop_check, .amp_check,
    .slope_check, .replay_check, .cfo_rate, .amp_ratio, .slope_tol, .replay_tol, .received_low,
    .received_duplicate, .received_high, .received_history,
    .hop_p1_req (new_out.hop_p1_req), .hop_p1_addr (new_out.hop_p1_addr), .hop_p1_rvalid, .hop_p1_rdata,
    .tone_p1_req (new_out.tone_p1_req), .tone_p1_addr (new_out.tone_p1_addr), .tone_p1_rvalid, .tone_p1_rdata,
    .refl_p1_req (new_out.refl_p1_req), .refl_p1_addr (new_out.refl_p1_addr), .refl_p1_rvalid, .refl_p1_rdata,
    .verdict_valid (new_out.verdict_valid), .verdict_reasons (new_reasons), .rej_event (new_out.rej_event),
    .rej_event_path (new_out.rej_event_path), .rej_event_channel (new_out.rej_event_channel),
    .product_word (new_product), .reflector_word (new_out.reflector_word)
  );

  pbr_checker_reference u_ref (
    .clk, .rst_n, .tone_load, .tone_li, .tone_lq, .tone_ri, .tone_rq, .tone_channel, .tone_path,
    .tone_sequence, .tone_step, .tone_slot, .history_slot, .history_refl_slot, .hop_check, .amp_check,
    .slope_check, .replay_check, .cfo_rate, .amp_ratio, .slope_tol, .replay_tol, .received_low,
    .received_duplicate, .received_high, .received_history,
    .hop_p1_req (ref_out.hop_p1_req), .hop_p1_addr (ref_out.hop_p1_addr), .hop_p1_rvalid, .hop_p1_rdata,
    .tone_p1_req (ref_out.tone_p1_req), .tone_p1_addr (ref_out.tone_p1_addr), .tone_p1_rvalid, .tone_p1_rdata,
    .refl_p1_req (ref_out.refl_p1_req), .refl_p1_addr (ref_out.refl_p1_addr), .refl_p1_rvalid, .refl_p1_rdata,
    .verdict_valid (ref_out.verdict_valid), .verdict_reasons (ref_reasons), .rej_event (ref_out.rej_event),
    .rej_event_path (ref_out.rej_event_path), .rej_event_channel (ref_out.rej_event_channel),
    .product_word (ref_product), .reflector_word (ref_out.reflector_word)
  );

  always #5 clk = ~clk;

  // random words
  function automatic logic [15:0] near(input logic [15:0] value, input int spread);
    return 16'($signed(value) + $signed(16'($urandom_range(2 * spread) - spread)));
  endfunction

  function automatic logic [15:0] sample16();
    case ($urandom_range(3))
      0: return 16'($urandom);
      1: return 16'($signed(12'($urandom)));
      2: return 16'($signed(8'($urandom)));
      default: return $urandom_range(1) ? 16'h7fff - 16'($urandom_range(3)) : 16'h8000 + 16'($urandom_range(3));
    endcase
  endfunction

  function automatic logic [31:0] scaled(input logic [31:0] word);
    int shift;
    shift = $urandom_range(2);
    case ($urandom_range(2))
      0: return {16'($signed(word[31:16]) >>> shift), 16'($signed(word[15:0]) >>> shift)};
      1: return {near(word[31:16], 64), near(word[15:0], 64)};
      default: return {16'($signed(word[31:16]) <<< shift), 16'($signed(word[15:0]) <<< shift)};
    endcase
  endfunction

  // bank words: random, tiny (so that the slope products are small and their
  // compare often meets its bound exactly), a step away from the last
  // product, or the reference's own words
  logic [31:0] last_product;
  int unsigned replay_spread;

  function automatic logic [31:0] bank_word();
    case ($urandom_range(5))
      0: return {sample16(), sample16()};
      1: return {16'($signed(5'($urandom))), 16'($signed(5'($urandom)))};
      2: return scaled(last_product);
      default: return {near(ref_product[31:16], replay_spread), near(ref_product[15:0], replay_spread)};
    endcase
  endfunction

  // counts
  int unsigned tones;
  int unsigned verdicts;
  int unsigned errors;
  int unsigned seen_high[6];
  int unsigned seen_low[6];
  logic        product_compared;
  int          since_load;

  initial begin
    last_product = '0;
    replay_spread = 4;
    product_compared = 1'b0;
    since_load = -1;
    errors = 0;
    verdicts = 0;
  end

  // one cycle of inputs, driven after the clock edge
  task automatic drive(input logic load);
    tone_load = load;
    if (load || $urandom_range(3) == 0) begin
      tone_li = sample16();
      tone_lq = sample16();
      tone_ri = sample16();
      tone_rq = sample16();
      tone_channel = ($urandom_range(15) == 0) ? 7'(79 + $urandom_range(48)) : 7'($urandom_range(78));
      tone_path = 2'($urandom);
      tone_sequence = 3'($urandom);
      tone_step = 7'($urandom);
      tone_slot = 3'($urandom_range(5));
      history_slot = 3'($urandom_range(5));
      history_refl_slot = 2'($urandom_range(2));
      cfo_rate = 16'($urandom);
    end
    hop_check = $urandom_range(7) != 0;
    amp_check = $urandom_range(7) != 0;
    slope_check = $urandom_range(7) != 0;
    replay_check = $urandom_range(7) != 0;
    if ($urandom_range(7) == 0) begin
      amp_ratio = 4'($urandom);
      slope_tol = 4'($urandom);
      replay_tol = 8'($urandom_range(1) ? $urandom_range(16) : $urandom);
      replay_spread = $urandom_range(1) ? 4 : 300;
    end
    received_low = $urandom_range(7) != 0;
    received_duplicate = $urandom_range(7) == 0;
    received_high = $urandom_range(7) != 0;
    received_history = $urandom_range(7) != 0;
    hop_p1_rvalid = $urandom_range(15) != 0;
    hop_p1_rdata = ($urandom_range(1) == 0) ? tone_channel : 7'($urandom);
    for (int p = 0; p < 4; p++) begin
      tone_p1_rvalid[p] = $urandom_range(15) != 0;
      tone_p1_rdata[p] = bank_word();
      refl_p1_rvalid[p] = $urandom_range(15) != 0;
      refl_p1_rdata[p] = ($urandom_range(1) == 0) ? {near(ref_out.reflector_word[31:16], replay_spread),
                                                      near(ref_out.reflector_word[15:0], replay_spread)}
                                                   : {sample16(), sample16()};
    end
  endtask

  // comparison, just before each clock edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (new_out !== ref_out) begin
        errors++;
        if (errors <= 10) $display("checker compare: outputs differ at %0t: new %h, reference %h", $time, new_out, ref_out);
      end
      if (ref_out.verdict_valid) begin
        verdicts++;
        if (new_reasons !== ref_reasons) begin
          errors++;
          if (errors <= 10) $display("checker compare: reasons differ at %0t: new %b, reference %b", $time, new_reasons, ref_reasons);
        end
        for (int r = 0; r < 6; r++) begin
          if (ref_reasons[r] === 1'b1) seen_high[r]++;
          if (ref_reasons[r] === 1'b0) seen_low[r]++;
        end
      end
      if (product_compared && new_product !== ref_product) begin
        errors++;
        if (errors <= 10) $display("checker compare: product words differ at %0t: new %h, reference %h", $time, new_product, ref_product);
      end
      if (since_load == 4) product_compared = 1'b1;
    end
  end

  initial begin
    int unsigned goal;
    int gap;
    if (!$value$plusargs("tones=%d", goal)) goal = 20000;
    amp_ratio = 4'd8;
    slope_tol = 4'd4;
    replay_tol = 8'd8;
    drive(1'b0);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    tones = 0;
    while (tones < goal) begin
      @(posedge clk);
      #1;
      drive(1'b1);
      tones++;
      since_load = 0;
      gap = 11 + (($urandom_range(3) == 0) ? $urandom_range(20) : 0);
`ifdef CHECKER_COMPARE_CLOSE
      if ($urandom_range(63) == 0) gap = 3 + $urandom_range(7);
`endif
      for (int c = 1; c < gap; c++) begin
        @(posedge clk);
        #1;
        if (since_load >= 0) since_load++;
        if (since_load == 11) last_product = ref_product;
        drive(1'b0);
      end
    end
    repeat (20) @(posedge clk);
    for (int r = 0; r < 6; r++) begin
      $display("checker compare: reason %0d high in %0d verdicts, low in %0d", r, seen_high[r], seen_low[r]);
      if (seen_high[r] == 0 || seen_low[r] == 0) begin
        $display("checker compare: reason %0d was not seen both high and low", r);
        errors++;
      end
    end
    if (errors == 0 && verdicts == tones) begin
      $display("checker-compare: pass: %0d tones, %0d verdicts, every output equal in every cycle", tones, verdicts);
    end else begin
      $display("checker-compare: fail: %0d tones, %0d verdicts, %0d differences", tones, verdicts, errors);
    end
    $finish;
  end

endmodule
