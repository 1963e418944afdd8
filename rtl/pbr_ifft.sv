// The IFFT unit turns the tone products of each path of a procedure into a power profile and a coarse peak.
// For paths 0 to 3 in turn it loads the tone bank in bit-reversed order as the first butterfly stage and then
// runs six stages of one butterfly per cycle through the two work banks, where point i lives in bank parity(i)
// at word i >> 1. The last stage goes to the power pipeline, which writes the profile two values to a word, and
// the peak search of a path reads that profile back while the next path is being transformed.
module pbr_ifft
  import pbr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // procedure queue and register fields
  input  logic              proc_valid,
  input  logic [2:0]        proc_slot,
  input  logic [3:0][79:0]  proc_received,
  output logic              proc_start,
  input  logic              hold,
  input  logic              music_idle,
  input  logic [2:0]        peak_shift,

  // tone banks, port 0 reads
  output logic [3:0]        tone_read_req,
  output logic [3:0][8:0]   tone_read_addr,
  input  logic [3:0]        tone_read_grant,
  input  logic [3:0][31:0]  tone_read_data,

  // work banks, port 0 writes
  output logic [1:0]        work_write_req,
  output logic [1:0]        work_write_we,
  output logic [1:0][3:0]   work_write_wmask,
  output logic [1:0][7:0]   work_write_addr,
  output logic [1:0][31:0]  work_write_data,

  // work banks, port 1 reads
  output logic [1:0]        work_read_req,
  output logic [1:0][7:0]   work_read_addr,
  input  logic [1:0][31:0]  work_read_data,

  // profile memory, port 0 writes
  output logic              profile_write_req,
  output logic              profile_write_we,
  output logic [3:0]        profile_write_wmask,
  output logic [8:0]        profile_write_addr,
  output logic [31:0]       profile_write_data,

  // profile memory, port 1 reads
  output logic              profile_read_req,
  output logic [8:0]        profile_read_addr,
  input  logic              profile_read_grant,
  input  logic [31:0]       profile_read_data,

  // status and peaks
  output logic              ifft_busy,
  output logic              ifft_done,
  output logic [3:0][6:0]   peak_m0
);

  // stage geometry
  function automatic logic [5:0] twiddle_mask(input logic [2:0] stage);
    twiddle_mask = 6'((7'd1 << (stage - 3'd1)) - 7'd1);
  endfunction

  function automatic logic [6:0] upper_point(input logic [2:0] stage, input logic [5:0] butterfly);
    logic [5:0] mask;
    mask = twiddle_mask(stage);
    upper_point = {butterfly & ~mask, 1'b0} | {1'b0, butterfly & mask};
  endfunction

  function automatic logic [6:0] lower_point(input logic [2:0] stage, input logic [5:0] butterfly);
    lower_point = upper_point(stage, butterfly) | (7'd1 << (stage - 3'd1));
  endfunction

  // Word addresses of both operands, bank 1 in the upper half. The upper point is in bank 1 when the
  // butterfly number has odd parity, because inserting a zero bit keeps the parity.
  function automatic logic [11:0] bank_words(input logic [2:0] stage, input logic [5:0] butterfly);
    logic [5:0] upper_word;
    logic [5:0] lower_word;
    upper_word = upper_point(stage, butterfly)[6:1];
    lower_word = lower_point(stage, butterfly)[6:1];
    if (^butterfly) begin
      bank_words = {upper_word, lower_word};
    end else begin
      bank_words = {lower_word, upper_word};
    end
  endfunction

  // The twiddle index e = 16 * k * (64 / h) is below 1024 and a multiple of 16, so we keep bits 9:4 only.
  function automatic logic [5:0] twiddle_angle(input logic [2:0] stage, input logic [5:0] butterfly);
    twiddle_angle = (butterfly & twiddle_mask(stage)) << (3'd7 - stage);
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    reverse6 = {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // start and busy
  logic busy;
  logic start_now;
  logic start_wait;

  assign start_now = !busy && proc_valid && !hold && music_idle;
  assign ifft_busy = busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      proc_start <= 1'b0;
      start_wait <= 1'b0;
    end else begin
      busy <= start_now || (busy && !ifft_done);
      proc_start <= start_now;
      start_wait <= proc_start;
    end
  end

  // datapath clock
  logic gclk;

  pbr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // slot * 80 in units of 16 words
  logic [4:0] slot_base;

  always_ff @(posedge gclk) begin
    if (proc_start) begin
      slot_base <= 5'(proc_slot) * 5'(SLOT_WORDS / 16);
    end
  end

  // issue counters
  logic       issue_active;
  logic [1:0] issue_path;
  logic [2:0] issue_stage;
  logic [6:0] issue_index;
  logic       issue_stage_end;
  logic       tone_wait;
  logic [3:0] tone_request;

  assign tone_wait = |(tone_request & ~tone_read_grant);
  assign issue_stage_end = (issue_stage == 3'd1) ? (issue_index == 7'd127) : (issue_index == 7'd63);

  // proc_received shows the slot in processing from the second cycle after proc_start, so issue starts then.
  // Stages follow each other without a drain. A point that butterfly b of one stage writes is read by
  // butterfly b - 32 or later of the next, which issues at least 32 cycles later, while the write lands
  // 6 cycles after its own issue. The hazard check at the end of this module asserts the order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_path <= 2'd0;
      issue_stage <= 3'd1;
      issue_index <= 7'd0;
    end else if (start_wait) begin
      issue_active <= 1'b1;
      issue_path <= 2'd0;
      issue_stage <= 3'd1;
      issue_index <= 7'd0;
    end else if (issue_active && !tone_wait) begin
      if (!issue_stage_end) begin
        issue_index <= issue_index + 7'd1;
      end else if (issue_stage != 3'd7) begin
        issue_index <= 7'd0;
        issue_stage <= issue_stage + 3'd1;
      end else begin
        issue_index <= 7'd0;
        issue_stage <= 3'd1;
        issue_path <= issue_path + 2'd1;
        issue_active <= issue_path != 2'd3;
      end
    end
  end

  // Butterfly j of the first stage takes A[2j] = x[rev7(2j)] and A[2j+1] = x[rev7(2j) + 64], so its
  // elements are channels rev6(j) and rev6(j) + 64, one tone bank read each.
  logic [5:0]   issue_butterfly;
  logic [6:0]   issue_channel;
  logic [127:0] issue_received;
  logic         issue_tone;

  assign issue_butterfly = (issue_stage == 3'd1) ? issue_index[6:1] : issue_index[5:0];
  assign issue_channel = {issue_index[0], reverse6(issue_index[6:1])};
  assign issue_received = {49'd0, proc_received[issue_path][CHANNELS-1:0]};
  assign issue_tone = issue_active && (issue_stage == 3'd1) && issue_received[issue_channel];

  // read requests
  logic        read_valid;
  logic        work_request;
  logic [2:0]  read_stage;
  logic [5:0]  read_butterfly;
  logic        read_half;
  logic [8:0]  read_tone_addr;
  logic [11:0] read_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tone_request <= 4'd0;
      work_request <= 1'b0;
    end else if (!tone_wait) begin
      read_valid <= issue_active;
      tone_request <= issue_tone ? (4'b0001 << issue_path) : 4'b0000;
      work_request <= issue_active && (issue_stage != 3'd1);
    end
  end

  always_ff @(posedge gclk) begin
    if (!tone_wait) begin
      read_stage <= issue_stage;
      read_butterfly <= issue_butterfly;
      read_half <= issue_index[0];
      read_tone_addr <= {slot_base, 4'b0000} + 9'(issue_channel);
      read_words <= bank_words(issue_stage, issue_butterfly);
    end
  end

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      tone_read_req[path] = tone_request[path];
      tone_read_addr[path] = tone_request[path] ? read_tone_addr : 9'd0;
    end
  end

  assign work_read_req = {2{work_request}};
  assign work_read_addr[0] = work_request ? {2'b00, read_words[5:0]} : 8'd0;
  assign work_read_addr[1] = work_request ? {2'b00, read_words[11:6]} : 8'd0;

  // read wait
  logic       wait_valid;
  logic [3:0] wait_tone;
  logic [2:0] wait_stage;
  logic [5:0] wait_butterfly;
  logic       wait_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_tone <= 4'd0;
    end else begin
      wait_valid <= read_valid && !tone_wait;
      wait_tone <= tone_request & tone_read_grant;
    end
  end

  // The phase table registers its output, so the twiddle is looked up one cycle ahead of the operands.
  logic [5:0]         angle;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  always_ff @(posedge gclk) begin
    wait_stage <= read_stage;
    wait_butterfly <= read_butterfly;
    wait_half <= read_half;
    angle <= twiddle_angle(wait_stage, wait_butterfly);
  end

  pbr_phase_rom u_phase_rom (
    .clk       (gclk),
    .theta     ({1'b0, angle, 4'b0000}),
    .cos_value (twiddle_cos),
    .sin_value (twiddle_sin)
  );

  // read data
  logic        data_valid;
  logic [3:0]  data_tone;
  logic [2:0]  data_stage;
  logic [5:0]  data_butterfly;
  logic        data_half;
  logic        data_element;
  logic        data_pair;
  logic [31:0] tone_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_tone <= 4'd0;
    end else begin
      data_valid <= wait_valid;
      data_tone <= wait_tone;
    end
  end

  always_ff @(posedge gclk) begin
    data_stage <= wait_stage;
    data_butterfly <= wait_butterfly;
    data_half <= wait_half;
  end

  assign data_element = data_valid && (data_stage == 3'd1);
  assign data_pair = data_valid && (data_stage != 3'd1);

  // An element that was not read takes zero, since data_tone is clear for it.
  always_comb begin
    tone_word = 32'd0;
    for (int path = 0; path < PATHS; path++) begin
      tone_word = tone_word | (data_tone[path] ? tone_read_data[path] : 32'd0);
    end
  end

  // operands
  logic        operand_valid;
  logic [2:0]  operand_stage;
  logic [5:0]  operand_butterfly;
  logic [31:0] operand_upper;
  logic [31:0] operand_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= data_pair || (data_element && data_half);
    end
  end

  always_ff @(posedge gclk) begin
    if (data_pair) begin
      operand_upper <= (^data_butterfly) ? work_read_data[1] : work_read_data[0];
      operand_lower <= (^data_butterfly) ? work_read_data[0] : work_read_data[1];
    end else if (data_element && !data_half) begin
      operand_upper <= tone_word;
    end else if (data_element) begin
      operand_lower <= tone_word;
    end
    operand_stage <= data_stage;
    operand_butterfly <= data_butterfly;
  end

  // butterfly pipeline
  logic [31:0] bank0_result;
  logic [31:0] bank1_result;

  pbr_ifft_butterfly u_butterfly (
    .clk          (gclk),
    .upper        (operand_upper),
    .lower        (operand_lower),
    .twiddle_cos  (twiddle_cos),
    .twiddle_sin  (twiddle_sin),
    .swap         (^operand_butterfly),
    .bank0_result (bank0_result),
    .bank1_result (bank1_result)
  );

  logic        product_valid;
  logic        twiddled_valid;
  logic [2:0]  product_stage;
  logic [5:0]  product_butterfly;
  logic [2:0]  twiddled_stage;
  logic [5:0]  twiddled_butterfly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      twiddled_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      twiddled_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    product_stage <= operand_stage;
    product_butterfly <= operand_butterfly;
    twiddled_stage <= product_stage;
    twiddled_butterfly <= product_butterfly;
  end

  // work writes and power input
  logic        result_write;
  logic        result_final;
  logic [5:0]  result_butterfly;
  logic [11:0] write_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      result_final <= 1'b0;
    end else begin
      result_write <= twiddled_valid && (twiddled_stage != 3'd7);
      result_final <= twiddled_valid && (twiddled_stage == 3'd7);
    end
  end

  always_ff @(posedge gclk) begin
    result_butterfly <= twiddled_butterfly;
    write_words <= bank_words(twiddled_stage, twiddled_butterfly);
  end

  assign work_write_req = {2{result_write}};
  assign work_write_we = {2{result_write}};
  assign work_write_wmask = {8{result_write}};
  assign work_write_addr[0] = result_write ? {2'b00, write_words[5:0]} : 8'd0;
  assign work_write_addr[1] = result_write ? {2'b00, write_words[11:6]} : 8'd0;
  assign work_write_data[0] = result_write ? bank0_result : 32'd0;
  assign work_write_data[1] = result_write ? bank1_result : 32'd0;

  // power pipeline
  logic [15:0] bank0_power;
  logic [15:0] bank1_power;

  pbr_ifft_power u_power (
    .clk         (gclk),
    .bank0_value (bank0_result),
    .bank1_value (bank1_result),
    .bank0_power (bank0_power),
    .bank1_power (bank1_power)
  );

  logic       square_valid;
  logic       energy_valid;
  logic       power_valid;
  logic [5:0] square_butterfly;
  logic [5:0] energy_butterfly;
  logic [5:0] power_butterfly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      square_valid <= result_final;
      energy_valid <= square_valid;
      power_valid <= energy_valid;
    end
  end

  always_ff @(posedge gclk) begin
    square_butterfly <= result_butterfly;
    energy_butterfly <= square_butterfly;
    power_butterfly <= energy_butterfly;
  end

  // Butterfly b of the last stage gives pw[b] and pw[b+64], so an odd b completes words b/2 and 32 + b/2.
  logic [15:0] power_low;
  logic [15:0] power_high;
  logic        power_odd;

  assign power_low = (^power_butterfly) ? bank1_power : bank0_power;
  assign power_high = (^power_butterfly) ? bank0_power : bank1_power;
  assign power_odd = power_valid && power_butterfly[0];

  // profile writes
  logic [1:0]  profile_path;
  logic        profile_request;
  logic        upper_pending;
  logic [7:0]  profile_word;
  logic [31:0] profile_data;
  logic [15:0] even_low;
  logic [15:0] even_high;
  logic [15:0] odd_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_request <= 1'b0;
      upper_pending <= 1'b0;
    end else begin
      profile_request <= power_odd || upper_pending;
      upper_pending <= power_odd;
    end
  end

  always_ff @(posedge gclk) begin
    if (power_valid && !power_butterfly[0]) begin
      even_low <= power_low;
      even_high <= power_high;
    end
    if (power_odd) begin
      odd_high <= power_high;
      profile_word <= {profile_path, 1'b0, power_butterfly[5:1]};
      profile_data <= {power_low, even_low};
    end else if (upper_pending) begin
      profile_word <= {profile_path, 1'b1, profile_word[4:0]};
      profile_data <= {odd_high, even_high};
    end
  end

  assign profile_write_req = profile_request;
  assign profile_write_we = profile_request;
  assign profile_write_wmask = {4{profile_request}};
  assign profile_write_addr = profile_request ? {1'b0, profile_word} : 9'd0;
  assign profile_write_data = profile_request ? profile_data : 32'd0;

  // running maximum
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [15:0] pair_max;
  logic [15:0] running_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= power_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pair_first <= power_butterfly == 6'd0;
    pair_last <= power_butterfly == 6'd63;
    pair_max <= (power_low > power_high) ? power_low : power_high;
    if (pair_valid && (pair_first || (pair_max > running_max))) begin
      running_max <= pair_max;
    end
  end

  // peak search
  logic        search_armed;
  logic        search_running;
  logic [6:0]  search_count;
  logic        search_request;
  logic [1:0]  search_pending;
  logic        return_valid;
  logic [5:0]  search_return;
  logic [5:0]  search_word;
  logic [15:0] threshold;
  logic        hit_even;
  logic        hit_odd;
  logic        found;
  logic        search_free;
  logic        search_launch;

  assign found = return_valid && search_running && (hit_even || hit_odd);
  assign search_free = !search_request || profile_read_grant;
  assign search_launch = search_free && search_running && !found && (search_count != 7'd64);

  // The running maximum is final one cycle after the last pair, so the search is armed first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_armed <= 1'b0;
      search_running <= 1'b0;
      search_count <= 7'd0;
      search_request <= 1'b0;
      search_pending <= 2'd0;
      return_valid <= 1'b0;
      search_return <= 6'd0;
      profile_path <= 2'd0;
      ifft_done <= 1'b0;
    end else begin
      search_armed <= pair_valid && pair_last;
      search_pending <= {search_pending[0], search_request && profile_read_grant};
      return_valid <= search_pending[1];
      ifft_done <= found && (profile_path == 2'd3);
      if (search_armed) begin
        search_running <= 1'b1;
        search_count <= 7'd0;
        search_return <= 6'd0;
      end else if (found) begin
        search_running <= 1'b0;
        profile_path <= profile_path + 2'd1;
      end else begin
        search_count <= search_count + 7'(search_launch);
        search_return <= search_return + 6'(return_valid);
      end
      if (found || search_free) begin
        search_request <= search_launch;
      end
    end
  end

  // Read data is compared in the cycle it returns, and the decision is taken in the next.
  always_ff @(posedge gclk) begin
    if (search_armed) begin
      threshold <= running_max >> peak_shift;
    end
    if (search_launch) begin
      search_word <= search_count[5:0];
    end
    hit_even <= profile_read_data[15:0] >= threshold;
    hit_odd <= profile_read_data[31:16] >= threshold;
  end

  assign profile_read_req = search_request;
  assign profile_read_addr = search_request ? {1'b0, profile_path, search_word} : 9'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak_m0 <= '0;
    end else if (found) begin
      peak_m0[profile_path] <= {search_return, !hit_even};
    end
  end

  // hazard checks
  function automatic logic [5:0] producer(input logic [2:0] stage, input logic [6:0] point);
    logic [5:0] mask;
    mask = twiddle_mask(stage);
    producer = (point[6:1] & ~mask) | (point[5:0] & mask);
  endfunction

  function automatic logic pending_write(input logic valid, input logic [2:0] stage, input logic [5:0] butterfly,
                                         input logic [2:0] read_stage_now, input logic [5:0] read_butterfly_now);
    logic [2:0] previous;
    previous = read_stage_now - 3'd1;
    pending_write = valid && (stage == previous)
                    && ((butterfly == producer(previous, upper_point(read_stage_now, read_butterfly_now)))
                    || (butterfly == producer(previous, lower_point(read_stage_now, read_butterfly_now))));
  endfunction

  logic read_hazard;

  logic same_word;

  assign same_word = (read_words[5:0] == write_words[5:0]) || (read_words[11:6] == write_words[11:6]);
  assign read_hazard = pending_write(wait_valid, wait_stage, wait_butterfly, read_stage, read_butterfly)
                       || pending_write(data_valid, data_stage, data_butterfly, read_stage, read_butterfly)
                       || pending_write(operand_valid, operand_stage, operand_butterfly, read_stage, read_butterfly)
                       || pending_write(product_valid, product_stage, product_butterfly, read_stage, read_butterfly)
                       || pending_write(twiddled_valid, twiddled_stage, twiddled_butterfly, read_stage,
                                        read_butterfly)
                       || (result_write && same_word);

  // The checks wait for the first reset, since the state before it is undefined and a random start
  // can hold any mix of valid flags.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // A stage reads a point only after the previous stage has written it.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      if (work_request) begin
        assert (!read_hazard)
          else $error("pbr_ifft: stage %0d butterfly %0d reads an operand before it is written",
                      read_stage, read_butterfly);
      end
      if (power_valid) begin
        assert (!search_running)
          else $error("pbr_ifft: last stage of the next path starts before the peak search ends");
      end
      if (return_valid && search_running && (search_return == 6'd63)) begin
        assert (hit_even || hit_odd)
          else $error("pbr_ifft: peak search found no value at or above the threshold");
      end
    end
  end

endmodule
