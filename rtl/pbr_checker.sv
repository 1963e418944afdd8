// Tone checker
//
// For every tone that the intake hands over we form the two-way product,
// rotate it by the phase that the frequency offset has built up by the
// tone's step, and read the neighbors, the history word and the reflector
// history of the tone's path through port 1 of its banks. The tests run on
// the rotated product, and the reason bits come out in cycle 10 after the
// pop. The product and the reflector word stay in their registers for the
// intake's bank writes in cycle 11.
module pbr_checker
  import pbr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // tone from the intake, in the pop cycle
  input  logic             tone_load,
  input  logic [15:0]      tone_li,
  input  logic [15:0]      tone_lq,
  input  logic [15:0]      tone_ri,
  input  logic [15:0]      tone_rq,
  input  logic [6:0]       tone_channel,
  input  logic [1:0]       tone_path,
  input  logic [2:0]       tone_sequence,
  input  logic [6:0]       tone_step,
  input  logic [2:0]       tone_slot,
  input  logic [2:0]       history_slot,
  input  logic [1:0]       history_refl_slot,

  // register fields
  input  logic             hop_check,
  input  logic             amp_check,
  input  logic             slope_check,
  input  logic             replay_check,
  input  logic [15:0]      cfo_rate,
  input  logic [3:0]       amp_ratio,
  input  logic [3:0]       slope_tol,
  input  logic [7:0]       replay_tol,

  // received bits of channels k-1, k, k+1 and of k in the previous slot
  input  logic             received_low,
  input  logic             received_duplicate,
  input  logic             received_high,
  input  logic             received_history,

  // hop memory port 1
  output logic             hop_p1_req,
  output logic [9:0]       hop_p1_addr,
  input  logic             hop_p1_rvalid,
  input  logic [6:0]       hop_p1_rdata,

  // tone banks port 1
  output logic [3:0]       tone_p1_req,
  output logic [3:0][8:0]  tone_p1_addr,
  input  logic [3:0]       tone_p1_rvalid,
  input  logic [3:0][31:0] tone_p1_rdata,

  // reflector banks port 1
  output logic [3:0]       refl_p1_req,
  output logic [3:0][7:0]  refl_p1_addr,
  input  logic [3:0]       refl_p1_rvalid,
  input  logic [3:0][31:0] refl_p1_rdata,

  // verdict in cycle 10
  output logic             verdict_valid,
  output logic [5:0]       verdict_reasons,
  output logic             rej_event,
  output logic [1:0]       rej_event_path,
  output logic [6:0]       rej_event_channel,

  // words for the bank writes
  output logic [31:0]      product_word,
  output logic [31:0]      reflector_word
);

  localparam logic [6:0] LAST_CHANNEL = 7'(CHANNELS - 1);

  function automatic logic [8:0] tone_base(input logic [2:0] slot);
    return 9'(slot) * 9'(SLOT_WORDS);
  endfunction

  function automatic logic [7:0] refl_base(input logic [1:0] slot);
    return 8'(slot) * 8'(SLOT_WORDS);
  endfunction

  function automatic logic [15:0] saturate16(input logic [18:0] value);
    logic fits;
    fits = &value[18:15] || ~|value[18:15];
    return fits ? value[15:0] : (value[18] ? 16'h8000 : 16'h7fff);
  endfunction

  function automatic logic [15:0] absolute16(input logic [15:0] value);
    return value[15] ? 16'(~value + 16'd1) : value;
  endfunction

  function automatic logic [22:0] absolute23(input logic [22:0] value);
    return value[22] ? 23'(~value + 23'd1) : value;
  endfunction

  function automatic logic [15:0] rate_multiple(input logic [1:0] digit, input logic [15:0] rate,
                                                input logic [15:0] rate3);
    logic [15:0] odd;
    logic [15:0] even;
    odd = digit[1] ? rate3 : rate;
    even = digit[1] ? rate << 1 : 16'd0;
    return digit[0] ? odd : even;
  endfunction

  // The shift is the smallest that brings both parts into -512 to 511. It
  // takes bits 15:9 of each part, and the highest of bits 14:9 that differs
  // from the sign bit sets it.
  function automatic logic [2:0] reduce_shift(input logic [6:0] top_i, input logic [6:0] top_q);
    logic [5:0] reach;
    logic [2:0] shift;
    reach = (top_i[5:0] ^ {6{top_i[6]}}) | (top_q[5:0] ^ {6{top_q[6]}});
    shift = 3'd0;
    for (int b = 0; b < 6; b++) begin
      if (reach[b]) shift = 3'(b + 1);
    end
    return shift;
  endfunction

  function automatic logic [9:0] reduce_part(input logic [15:0] value, input logic [2:0] shift);
    return 10'($signed(value) >>> shift);
  endfunction

  function automatic logic within_tol(input logic [15:0] value, input logic [15:0] stored,
                                      input logic [7:0] tol);
    logic signed [17:0] distance;
    distance = 18'($signed(value)) - 18'($signed(stored));
    return (distance <= $signed({10'd0, tol})) && (distance >= -$signed({10'd0, tol}));
  endfunction

  // stage valid bits
  // stage[n] is high in cycle n after the pop. The datapath groups below
  // take one cycle each, from the step product in cycle 1 to the verdict in
  // cycle 10, and their registers hold until the next tone.
  logic [10:1] stage;

  // tone registers
  logic signed [15:0] li;
  logic signed [15:0] lq;
  logic signed [15:0] ri;
  logic signed [15:0] rq;
  logic [6:0]         channel;
  logic [1:0]         path;
  logic [2:0]         hop_sequence;
  logic [6:0]         step;
  logic [2:0]         slot;
  logic [2:0]         previous_slot;
  logic [1:0]         previous_refl_slot;
  logic               channel_ok;
  logic [15:0]        rate;
  logic [15:1]        rate3_high;
  logic               load_channel_ok;

  // read requests
  logic               hop_request;
  logic               tone_request;
  logic [8:0]         tone_address;
  logic               refl_request;
  logic [7:0]         refl_address;

  // read data
  logic [6:0]         hop_expected;
  logic [31:0]        low_word;
  logic               low_present;
  logic [31:0]        high_word;
  logic               high_present;
  logic [31:0]        history_word;
  logic               history_present;
  logic [31:0]        history_refl_word;

  assign load_channel_ok = (tone_channel <= LAST_CHANNEL);

  // tone registers
  always_ff @(posedge clk) begin
    if (tone_load) begin
      li <= tone_li;
      lq <= tone_lq;
      ri <= tone_ri;
      rq <= tone_rq;
      channel <= tone_channel;
      path <= tone_path;
      hop_sequence <= tone_sequence;
      step <= tone_step;
      slot <= tone_slot;
      previous_slot <= history_slot;
      previous_refl_slot <= history_refl_slot;
      channel_ok <= load_channel_ok;
      rate <= cfo_rate;
      rate3_high <= 15'((cfo_rate + (cfo_rate << 1)) >> 1);
    end
  end

  // stages and read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      hop_request <= 1'b0;
      tone_request <= 1'b0;
      refl_request <= 1'b0;
    end else begin
      stage <= {stage[9:1], tone_load};
      hop_request <= tone_load && load_channel_ok;
      tone_request <= (tone_load && load_channel_ok && tone_channel != 7'd0)
                   || (stage[1] && channel_ok && channel != LAST_CHANNEL)
                   || (stage[2] && channel_ok);
      refl_request <= stage[2] && channel_ok;
    end
  end

  // Channel k-1 is read in cycle 1, k+1 in cycle 2 and the history in
  // cycle 3, so the neighbors are back in time for the slope products.
  always_ff @(posedge clk) begin
    if (tone_load) begin
      tone_address <= tone_base(tone_slot) + 9'(tone_channel) - 9'd1;
    end else if (stage[1]) begin
      tone_address <= tone_base(slot) + 9'(channel) + 9'd1;
    end else begin
      tone_address <= tone_base(previous_slot) + 9'(channel);
    end
    refl_address <= refl_base(previous_refl_slot) + 8'(channel);
  end

  assign hop_p1_req = hop_request;
  assign hop_p1_addr = hop_request ? {hop_sequence, step} : 10'd0;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      tone_p1_req[p] = tone_request && (path == 2'(p));
      tone_p1_addr[p] = tone_p1_req[p] ? tone_address : 9'd0;
      refl_p1_req[p] = refl_request && (path == 2'(p));
      refl_p1_addr[p] = refl_p1_req[p] ? refl_address : 8'd0;
    end
  end

  // read returns
  always_ff @(posedge clk) begin
    if (hop_p1_rvalid) begin
      hop_expected <= hop_p1_rdata;
    end
    if (refl_p1_rvalid[path]) begin
      history_refl_word <= refl_p1_rdata[path];
    end
    if (stage[3]) begin
      low_word <= tone_p1_rdata[path];
      low_present <= tone_p1_rvalid[path];
    end
    if (stage[4]) begin
      high_word <= tone_p1_rdata[path];
      high_present <= tone_p1_rvalid[path];
    end
    if (stage[5]) begin
      history_word <= tone_p1_rdata[path];
      history_present <= tone_p1_rvalid[path];
    end
  end

  // step product
  // We keep three times the rate from the load, so that the step product is
  // a sum of four selected multiples and fits one cycle. Bit 0 of three times
  // the rate is bit 0 of the rate.
  logic [15:0]        rate3;
  logic [15:0]        multiple_low;
  logic [15:0]        multiple_middle;
  logic [15:0]        multiple_high;
  logic [15:0]        phase;
  logic [10:0]        theta;

  assign rate3 = {rate3_high, rate[0]};
  assign multiple_low = rate_multiple(step[1:0], rate, rate3);
  assign multiple_middle = rate_multiple(step[3:2], rate, rate3);
  assign multiple_high = rate_multiple(step[5:4], rate, rate3);
  assign phase = multiple_low + (multiple_middle << 2) + (multiple_high << 4) + (step[6] ? rate << 6 : 16'd0);

  always_ff @(posedge clk) begin
    theta <= 11'(phase >> 5);
  end

  // complex product bank
  // One tone is in the checker at a time, since the intake pops the next one
  // in cycle 11 at the earliest. Four of the complex products of a tone are
  // then made in different cycles, so that one bank of eight half products
  // (x and y by the low and high bytes of u and v) serves them all:
  //   cycle 1: the two-way product, x = li, y = lq, u = ri, v = rq
  //   cycle 3: the rotation, x = pi, y = pq, u = cos, v = sin
  //   cycle 6: the second slope, x = rhigh_i, y = rhigh_q, u = ry_i, v = ry_q
  //   cycle 8: the slope change, x = s1_i, y = s1_q, u = s2_i, v = s2_q
  // The four sums xu + yv, xu - yv, xv + yu and yu - xv are exact in 33
  // bits, and each user takes its sum in the cycle after and holds it until
  // the next tone.
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [15:0] u;
  logic signed [15:0] v;
  logic signed [23:0] xu_low;
  logic signed [23:0] xu_high;
  logic signed [23:0] yv_low;
  logic signed [23:0] yv_high;
  logic signed [23:0] xv_low;
  logic signed [23:0] xv_high;
  logic signed [23:0] yu_low;
  logic signed [23:0] yu_high;
  logic signed [32:0] xu;
  logic signed [32:0] yv;
  logic signed [32:0] xv;
  logic signed [32:0] yu;
  logic signed [32:0] xu_plus_yv;
  logic signed [32:0] xu_minus_yv;
  logic signed [32:0] xv_plus_yu;
  logic signed [32:0] yu_minus_xv;

  always_ff @(posedge clk) begin
    xu_low <= x * $signed({1'b0, u[7:0]});
    xu_high <= x * $signed(u[15:8]);
    yv_low <= y * $signed({1'b0, v[7:0]});
    yv_high <= y * $signed(v[15:8]);
    xv_low <= x * $signed({1'b0, v[7:0]});
    xv_high <= x * $signed(v[15:8]);
    yu_low <= y * $signed({1'b0, u[7:0]});
    yu_high <= y * $signed(u[15:8]);
  end

  assign xu = 33'(xu_low) + (33'(xu_high) <<< 8);
  assign yv = 33'(yv_low) + (33'(yv_high) <<< 8);
  assign xv = 33'(xv_low) + (33'(xv_high) <<< 8);
  assign yu = 33'(yu_low) + (33'(yu_high) <<< 8);
  assign xu_plus_yv = xu + yv;
  assign xu_minus_yv = xu - yv;
  assign xv_plus_yu = xv + yu;
  assign yu_minus_xv = yu - xv;

  // The bank holds the right terms only while tones come at least eleven
  // cycles apart, so that one stage at a time is busy.
  always_ff @(posedge clk) begin
    assert ((tone_load && |stage[10:1]) !== 1'b1)
      else $error("%m: tone loaded while the previous one is in stage %b", stage);
  end

  // two-way product and phase table
  logic signed [15:0] pi;
  logic signed [15:0] pq;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      pi <= saturate16(19'(xu_minus_yv >>> 15));
      pq <= saturate16(19'(xv_plus_yu >>> 15));
    end
  end

  pbr_phase_rom u_phase_rom (
    .clk       (clk),
    .theta     (theta),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // rotated product
  logic signed [15:0] yi;
  logic signed [15:0] yq;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      yi <= saturate16(19'(xu_plus_yv >>> 14));
      yq <= saturate16(19'(yu_minus_xv >>> 14));
    end
  end

  assign product_word = {yq, yi};
  assign reflector_word = {rq, ri};

  // absolute values and slope products
  logic [15:0] y_abs_i;
  logic [15:0] y_abs_q;
  logic [15:0] low_abs_i;
  logic [15:0] low_abs_q;
  logic [15:0] high_abs_i;
  logic [15:0] high_abs_q;
  logic [15:0] y_larger;
  logic [14:0] y_smaller_half;
  logic [15:0] low_larger;
  logic [14:0] low_smaller_half;
  logic [15:0] high_larger;
  logic [14:0] high_smaller_half;
  logic [15:0] history_abs_i;
  logic [15:0] history_abs_q;
  logic [15:0] history_larger;
  logic [14:0] history_smaller_half;

  assign y_abs_i = absolute16(yi);
  assign y_abs_q = absolute16(yq);
  assign low_abs_i = absolute16(low_word[15:0]);
  assign low_abs_q = absolute16(low_word[31:16]);
  assign high_abs_i = absolute16(high_word[15:0]);
  assign high_abs_q = absolute16(high_word[31:16]);
  assign history_abs_i = absolute16(history_word[15:0]);
  assign history_abs_q = absolute16(history_word[31:16]);

  always_ff @(posedge clk) begin
    y_larger <= (y_abs_i >= y_abs_q) ? y_abs_i : y_abs_q;
    y_smaller_half <= 15'(((y_abs_i >= y_abs_q) ? y_abs_q : y_abs_i) >> 1);
    low_larger <= (low_abs_i >= low_abs_q) ? low_abs_i : low_abs_q;
    low_smaller_half <= 15'(((low_abs_i >= low_abs_q) ? low_abs_q : low_abs_i) >> 1);
    high_larger <= (high_abs_i >= high_abs_q) ? high_abs_i : high_abs_q;
    high_smaller_half <= 15'(((high_abs_i >= high_abs_q) ? high_abs_q : high_abs_i) >> 1);
    history_larger <= (history_abs_i >= history_abs_q) ? history_abs_i : history_abs_q;
    history_smaller_half <= 15'(((history_abs_i >= history_abs_q) ? history_abs_q : history_abs_i) >> 1);
  end

  // reduced operands
  logic [2:0]         y_shift;
  logic [2:0]         low_shift;
  logic [2:0]         high_shift;
  logic signed [9:0]  ry_i;
  logic signed [9:0]  ry_q;
  logic signed [9:0]  rlow_i;
  logic signed [9:0]  rlow_q;
  logic signed [9:0]  rhigh_i;
  logic signed [9:0]  rhigh_q;

  assign y_shift = reduce_shift(yi[15:9], yq[15:9]);
  assign low_shift = reduce_shift(low_word[15:9], low_word[31:25]);
  assign high_shift = reduce_shift(high_word[15:9], high_word[31:25]);

  always_ff @(posedge clk) begin
    ry_i <= reduce_part(yi, y_shift);
    ry_q <= reduce_part(yq, y_shift);
    rlow_i <= reduce_part(low_word[15:0], low_shift);
    rlow_q <= reduce_part(low_word[31:16], low_shift);
    rhigh_i <= reduce_part(high_word[15:0], high_shift);
    rhigh_q <= reduce_part(high_word[31:16], high_shift);
  end

  // slope products
  logic signed [19:0] s1_ii;
  logic signed [19:0] s1_qq;
  logic signed [19:0] s1_qi;
  logic signed [19:0] s1_iq;

  always_ff @(posedge clk) begin
    s1_ii <= ry_i * rlow_i;
    s1_qq <= ry_q * rlow_q;
    s1_qi <= ry_q * rlow_i;
    s1_iq <= ry_i * rlow_q;
  end

  // magnitudes, reduced slopes and replay
  logic [15:0]        y_magnitude;
  logic [15:0]        low_magnitude;
  logic [15:0]        high_magnitude;
  logic [15:0]        history_magnitude;
  logic signed [20:0] s1_i_sum;
  logic signed [20:0] s1_q_sum;
  logic signed [10:0] s1_i;
  logic signed [10:0] s1_q;
  logic signed [10:0] s2_i;
  logic signed [10:0] s2_q;
  logic               replay_match;

  assign s1_i_sum = 21'(s1_ii) + 21'(s1_qq);
  assign s1_q_sum = 21'(s1_qi) - 21'(s1_iq);

  always_ff @(posedge clk) begin
    y_magnitude <= y_larger + 16'(y_smaller_half);
    low_magnitude <= low_larger + 16'(low_smaller_half);
    high_magnitude <= high_larger + 16'(high_smaller_half);
    history_magnitude <= history_larger + 16'(history_smaller_half);
    s1_i <= 11'(s1_i_sum >>> 10);
    s1_q <= 11'(s1_q_sum >>> 10);
    replay_match <= within_tol(yi, history_word[15:0], replay_tol)
                 && within_tol(yq, history_word[31:16], replay_tol)
                 && within_tol(ri, history_refl_word[15:0], replay_tol)
                 && within_tol(rq, history_refl_word[31:16], replay_tol);
  end

  // The second slope's sums are the bank's, 21 bits wide in the bank's 33.
  always_ff @(posedge clk) begin
    if (stage[7]) begin
      s2_i <= 11'(xu_plus_yv >>> 10);
      s2_q <= 11'(yu_minus_xv >>> 10);
    end
  end

  // amplitude bounds and slope change
  // 4*m(n) > A*m(y) holds exactly when m(n) > (A*m(y)) >> 2, so we keep the
  // quarters of the products.
  logic [19:0]        y_product;
  logic [19:0]        low_product;
  logic [19:0]        high_product;
  logic [19:0]        history_product;
  logic [17:0]        y_bound;
  logic [17:0]        low_bound;
  logic [17:0]        high_bound;
  logic [17:0]        history_bound;
  logic               slope_skip;

  assign y_product = amp_ratio * y_magnitude;
  assign low_product = amp_ratio * low_magnitude;
  assign high_product = amp_ratio * high_magnitude;
  assign history_product = amp_ratio * history_magnitude;

  always_ff @(posedge clk) begin
    y_bound <= 18'(y_product >> 2);
    low_bound <= 18'(low_product >> 2);
    high_bound <= 18'(high_product >> 2);
    history_bound <= 18'(history_product >> 2);
    slope_skip <= (s1_i == 11'sd0 && s1_q == 11'sd0) || (s2_i == 11'sd0 && s2_q == 11'sd0);
  end

  // amplitude compares and slope tolerance
  // 8*|cq| <= T*ci holds exactly when |cq| <= (T*ci) >>> 3, so we keep the
  // eighths of the product. The slope change C comes from the bank, with
  // ci = c_ii + c_qq and cq = c_qi - c_iq as the bank's sums, exact in 23
  // bits.
  logic               low_amplitude_fail;
  logic               high_amplitude_fail;
  logic               history_amplitude_fail;
  logic signed [22:0] ci;
  logic signed [22:0] cq;
  logic signed [26:0] ci_product;
  logic               ci_positive;
  logic signed [23:0] ci_bound;
  logic [22:0]        cq_magnitude;

  assign ci = 23'(xu_plus_yv);
  assign cq = 23'(yu_minus_xv);
  assign ci_product = 27'($signed({1'b0, slope_tol}) * ci);

  always_ff @(posedge clk) begin
    low_amplitude_fail <= (18'(y_magnitude) > low_bound) || (18'(low_magnitude) > y_bound);
    high_amplitude_fail <= (18'(y_magnitude) > high_bound) || (18'(high_magnitude) > y_bound);
    history_amplitude_fail <= (18'(y_magnitude) > history_bound) || (18'(history_magnitude) > y_bound);
  end

  always_ff @(posedge clk) begin
    if (stage[9]) begin
      ci_positive <= (ci > 23'sd0);
      ci_bound <= 24'(ci_product >>> 3);
      cq_magnitude <= absolute23(cq);
    end
  end

  // bank operands, one set a cycle
  logic two_way;

  assign two_way = !(stage[3] || stage[6] || stage[8]);
  assign x = ({16{two_way}} & li) | ({16{stage[3]}} & pi)
           | ({16{stage[6]}} & {{6{rhigh_i[9]}}, rhigh_i}) | ({16{stage[8]}} & {{5{s1_i[10]}}, s1_i});
  assign y = ({16{two_way}} & lq) | ({16{stage[3]}} & pq)
           | ({16{stage[6]}} & {{6{rhigh_q[9]}}, rhigh_q}) | ({16{stage[8]}} & {{5{s1_q[10]}}, s1_q});
  assign u = ({16{two_way}} & ri) | ({16{stage[3]}} & cos_value)
           | ({16{stage[6]}} & {{6{ry_i[9]}}, ry_i}) | ({16{stage[8]}} & {{5{s2_i[10]}}, s2_i});
  assign v = ({16{two_way}} & rq) | ({16{stage[3]}} & sin_value)
           | ({16{stage[6]}} & {{6{ry_q[9]}}, ry_q}) | ({16{stage[8]}} & {{5{s2_q[10]}}, s2_q});

  // verdict
  logic low_takes_part;
  logic high_takes_part;
  logic history_takes_part;
  logic slope_pass;

  assign low_takes_part = low_present && received_low;
  assign high_takes_part = high_present && received_high;
  assign history_takes_part = history_present && received_history;
  assign slope_pass = ci_positive && ($signed({1'b0, cq_magnitude}) <= ci_bound);

  always_comb begin
    verdict_reasons = '0;
    verdict_reasons[REASON_CHANNEL] = !channel_ok;
    verdict_reasons[REASON_HOP] = channel_ok && hop_check && (hop_expected != channel);
    verdict_reasons[REASON_DUPLICATE] = channel_ok && received_duplicate;
    verdict_reasons[REASON_AMPLITUDE] = channel_ok && amp_check
                                     && ((low_takes_part && low_amplitude_fail)
                                      || (high_takes_part && high_amplitude_fail)
                                      || (history_takes_part && history_amplitude_fail));
    verdict_reasons[REASON_SLOPE] = channel_ok && slope_check && low_takes_part && high_takes_part
                                 && !slope_skip && !slope_pass;
    verdict_reasons[REASON_REPLAY] = channel_ok && replay_check && history_takes_part && replay_match;
  end

  assign verdict_valid = stage[10];
  assign rej_event = stage[10] && (verdict_reasons != '0);
  assign rej_event_path = path;
  assign rej_event_channel = channel;

endmodule
