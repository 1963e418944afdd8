// AHB-Lite master, response judge and bus monitor

  logic ahb_ready_s = 1'b0;
  logic ahb_resp_s = 1'b0;
  logic [31:0] ahb_rdata_s = '0;
  logic irq_s = 1'b0;
  realtime ahb_step_time = -1.0;
  bit ahb_no_align = 1'b0;
  bit hready_hold = 1'b0;
  bit ahb_error_first = 1'b0;
  bit irq_low_required = 1'b0;
  realtime irq_rise_time = 0.0;
  ahb_request_t ahb_requests [$];
  ahb_response_t ahb_responses [$];
  int ahb_wait_limit = 400;
  int ahb_access_count = 0;
  int ahb_jobs_posted = 0;
  int ahb_jobs_done = 0;
  ahb_job_t ahb_jobs [$];
  ahb_response_t ahb_job_response [int];
  ahb_request_t ahb_batch [$];
  ahb_response_t ahb_batch_responses [$];

  // another slave's wait states reach the design through hready
  assign hready = hready_hold ? 1'b0 : hreadyout;

  always @(posedge hclk) begin
    ahb_ready_s <= hready;
    ahb_resp_s <= hresp;
    ahb_rdata_s <= hrdata;
    irq_s <= irq;
    if (irq === 1'b1 && irq_s !== 1'b1) irq_rise_time = $realtime;
    if (outputs_armed) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq))
        fail($sformatf("X on hreadyout %b, hresp %b or irq %b", hreadyout, hresp, irq));
      if (hresetn !== 1'b1) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hresetn low: expected hreadyout 1 and hresp OKAY, seen %b %b", hreadyout, hresp));
        if (irq !== 1'b0) fail("hresetn low: expected irq 0, seen 1");
        ahb_error_first = 1'b0;
      end else begin
        if (ahb_error_first) begin
          if (hresp !== 1'b1 || hreadyout !== 1'b1)
            fail($sformatf("ERROR response: expected a second cycle with hresp 1 and hreadyout 1, seen %b %b", hresp, hreadyout));
        end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
          fail("ERROR response without its first cycle of hreadyout low");
        end
        ahb_error_first = (hresp === 1'b1 && hreadyout === 1'b0);
        if (irq_low_required && irq === 1'b1) fail("irq high while every IRQ_ENABLE bit is clear");
      end
    end
  end

  task automatic hclk_step();
    @(posedge hclk);
    #(SETTLE);
    ahb_step_time = $realtime;
  endtask

  function automatic void ahb_drive_address(input ahb_request_t request);
    hsel = request.sel;
    haddr = request.addr;
    htrans = request.trans;
    hwrite = request.write;
    hsize = request.size;
  endfunction

  function automatic void ahb_drive_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = SIZE_WORD;
  endfunction

  function automatic string response_text(input ahb_response_t response);
    if (!response.done) return "no response before hresetn";
    if (response.error) return $sformatf("ERROR after %0d wait states", response.waits);
    return $sformatf("OKAY data %08h after %0d wait states", response.rdata, response.waits);
  endfunction

  function automatic string request_text(input ahb_request_t request);
    return $sformatf("%s %s size %0d at %s", request.sel ? "" : "unselected",
                     request.trans[1] ? (request.write ? "write" : "read") : (request.trans[0] ? "BUSY" : "IDLE"),
                     request.size, address_name(request.addr));
  endfunction

  // Checks of one finished transfer against the outcome rules and reset windows.
  function automatic void ahb_judge(input ahb_request_t request, input ahb_response_t response);
    bit access;
    bit leaving_reset;
    realtime fall_seen;
    if (!response.done) return;
    access = request.sel && request.trans[1];
    leaving_reset = (response.address_end >= ahb_rise_time) &&
                    (response.address_end <= ahb_rise_time + 3.0 * hclk_period);
    if (!access) begin
      if (response.error || response.waits != 0)
        fail($sformatf("%s: expected a zero-wait OKAY, seen %s", request_text(request), response_text(response)));
      return;
    end
    ahb_access_count++;
    if (!response.error && response.waits == 0 && !leaving_reset)
      fail($sformatf("%s: OKAY with no wait state", request_text(request)));
    if (!response.error && leaving_reset)
      fail($sformatf("%s: address phase within three hclk cycles of hresetn rising, expected ERROR, seen %s",
                     request_text(request), response_text(response)));
    fall_seen = eng_fall_time + 3.0 * hclk_period;
    if (!response.error && response.address_end > fall_seen && response.address_end <= eng_rise_time + 18.0 * eng_period)
      fail($sformatf("%s at %0.1f ns while the engine is in reset: expected ERROR, seen %s",
                     request_text(request), response.address_end, response_text(response)));
    if (response.address_end <= fall_seen && response.finish > fall_seen + hclk_period) begin
      if (!response.error)
        fail($sformatf("%s waiting when eng_rst_n fell at %0.1f ns: expected ERROR, seen %s",
                       request_text(request), eng_fall_time, response_text(response)));
      if (response.finish > fall_seen + 2.0 * hclk_period)
        fail($sformatf("%s waiting when eng_rst_n fell at %0.1f ns: ended at %0.1f ns, later than three hclk cycles",
                       request_text(request), eng_fall_time, response.finish));
    end
  endfunction

  // Runs ahb_requests as one pipelined sequence and fills ahb_responses.
  task automatic ahb_execute();
    int address_index;
    int data_index;
    int waits;
    ahb_response_t response;
    ahb_response_t missing;
    missing = '{done: 1'b0, error: 1'b0, rdata: '0, waits: 0, address_end: 0.0, finish: 0.0};
    ahb_responses.delete();
    if (!ahb_no_align && $realtime != ahb_step_time) hclk_step();
    if (hresetn !== 1'b1) begin
      hclk_step();
      foreach (ahb_requests[i]) ahb_responses.push_back(missing);
      return;
    end
    address_index = 0;
    data_index = -1;
    waits = 0;
    response = missing;
    ahb_drive_address(ahb_requests[0]);
    forever begin
      hclk_step();
      if (hresetn !== 1'b1) begin
        ahb_drive_idle();
        break;
      end
      if (ahb_ready_s === 1'b1) begin
        if (data_index >= 0) begin
          response.done = 1'b1;
          response.error = (ahb_resp_s === 1'b1);
          response.rdata = ahb_rdata_s;
          response.waits = waits;
          response.finish = $realtime - SETTLE;
          ahb_responses.push_back(response);
          ahb_judge(ahb_requests[data_index], response);
        end
        if (address_index >= ahb_requests.size()) begin
          hwdata = $urandom;
          break;
        end
        data_index = address_index;
        address_index++;
        response = missing;
        response.address_end = $realtime - SETTLE;
        waits = 0;
        hwdata = ahb_requests[data_index].wdata;
        if (address_index < ahb_requests.size()) ahb_drive_address(ahb_requests[address_index]);
        else ahb_drive_idle();
      end else begin
        waits++;
        if (waits > ahb_wait_limit)
          give_up($sformatf("%s: no response after %0d hclk cycles", request_text(ahb_requests[data_index]), waits));
      end
    end
    while (ahb_responses.size() < ahb_requests.size()) ahb_responses.push_back(missing);
  endtask

  function automatic string access_text(input ahb_job_t job);
    return $sformatf("%s: %s size %0d at %s", job.what, job.write ? "write" : "read", job.size, address_name(job.address));
  endfunction

  function automatic void ahb_check_job(input ahb_job_t job, input ahb_response_t response);
    logic [31:0] others;
    case (job.check)
      CHECK_OKAY, CHECK_DATA, CHECK_HOP: begin
        if (!response.done || response.error)
          fail($sformatf("%s expected OKAY, seen %s", access_text(job), response_text(response)));
        else if (job.check == CHECK_DATA && ((response.rdata ^ job.expected) & job.mask) !== 32'h0)
          fail($sformatf("%s expected %08h (mask %08h), seen %08h", access_text(job), job.expected, job.mask,
                         response.rdata));
        else if (job.check == CHECK_HOP) begin
          others = response.rdata;
          others[8 * job.address[1:0] +: 8] = 8'h00;
          if (others !== 32'h0)
            fail($sformatf("%s other byte lanes expected 0, seen %08h", access_text(job), response.rdata));
        end
      end
      CHECK_ERROR: begin
        if (!response.done || !response.error)
          fail($sformatf("%s expected ERROR, seen %s", access_text(job), response_text(response)));
      end
      default: ;
    endcase
  endfunction

  // An address phase that waits behind another slave's wait states.
  task automatic ahb_stretched(input ahb_job_t job, output ahb_response_t response);
    int waits;
    if ($realtime != ahb_step_time) hclk_step();
    hready_hold = 1'b1;
    ahb_drive_address(ahb_request(1'b1, TRANS_NONSEQ, job.address, job.write, job.size, job.wdata));
    repeat (job.cycles) begin
      hclk_step();
      if (hreadyout !== 1'b1) fail("hreadyout fell for an address phase that hready had not accepted");
    end
    hready_hold = 1'b0;
    hclk_step();
    ahb_drive_idle();
    hwdata = job.wdata;
    waits = 0;
    forever begin
      hclk_step();
      if (ahb_ready_s === 1'b1) break;
      waits++;
      if (waits > ahb_wait_limit) give_up($sformatf("%s: no response", access_text(job)));
    end
    response.done = 1'b1;
    response.error = (ahb_resp_s === 1'b1);
    response.rdata = ahb_rdata_s;
    response.waits = waits;
    if (waits == 0) fail($sformatf("%s: OKAY with no wait state", access_text(job)));
    hwdata = $urandom;
  endtask

  // One driver process runs every job, so the bus code exists once. Tests
  // post jobs and wait for their ticket.
  initial begin : ahb_driver
    ahb_job_t job;
    ahb_response_t response;
    forever begin
      while (ahb_jobs.size() == 0) @(ahb_jobs_posted);
      job = ahb_jobs.pop_front();
      if (job.kind == JOB_STRETCH) begin
        ahb_stretched(job, response);
      end else begin
        ahb_requests.delete();
        if (job.kind == JOB_BATCH) ahb_requests = ahb_batch;
        else ahb_requests.push_back(ahb_request(1'b1, TRANS_NONSEQ, job.address, job.write, job.size, job.wdata));
        ahb_no_align = job.no_align;
        ahb_execute();
        ahb_no_align = 1'b0;
        ahb_batch_responses = ahb_responses;
        response = ahb_responses[0];
      end
      ahb_check_job(job, response);
      ahb_job_response[ahb_jobs_done] = response;
      ahb_jobs_done++;
    end
  end

  task automatic ahb_job(input int kind, input bit write, input logic [11:0] address, input logic [2:0] size,
                         input logic [31:0] wdata, input int check, input logic [31:0] expected,
                         input logic [31:0] mask, input bit no_align, input int cycles, input string what,
                         output ahb_response_t response);
    int ticket;
    ticket = ahb_jobs_posted;
    ahb_jobs.push_back('{kind, write, address, size, wdata, check, expected, mask, no_align, cycles, what});
    ahb_jobs_posted++;
    while (ahb_jobs_done <= ticket) @(ahb_jobs_done);
    response = ahb_job_response[ticket];
    ahb_job_response.delete(ticket);
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output ahb_response_t response);
    ahb_job(JOB_SINGLE, write, address, size, wdata, CHECK_NONE, 32'h0, 32'h0, 1'b0, 0, "", response);
  endtask

  // an access whose address phase starts at once, not at the next edge
  task automatic ahb_single_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output ahb_response_t response);
    ahb_job(JOB_SINGLE, write, address, SIZE_WORD, wdata, CHECK_NONE, 32'h0, 32'h0, 1'b1, 0, "", response);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_response_t response;
    ahb_job(JOB_SINGLE, 1'b1, address, SIZE_WORD, data, CHECK_OKAY, 32'h0, 32'h0, 1'b0, 0, "register write", response);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_response_t response;
    ahb_job(JOB_SINGLE, 1'b0, address, SIZE_WORD, 32'h0, CHECK_OKAY, 32'h0, 32'h0, 1'b0, 0, "register read", response);
    data = (response.done && !response.error) ? response.rdata : 'x;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    ahb_response_t response;
    ahb_job(JOB_SINGLE, 1'b0, address, SIZE_WORD, 32'h0, CHECK_DATA, expected, mask, 1'b0, 0, what, response);
  endtask

  task automatic access_check_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                    input string what);
    ahb_response_t response;
    ahb_job(JOB_SINGLE, write, address, size, 32'hFFFF_FFFF, CHECK_ERROR, 32'h0, 32'h0, 1'b0, 0, what, response);
  endtask

  function automatic logic [31:0] hop_lanes(input int index, input logic [7:0] value);
    logic [31:0] data;
    data = {4{~value}};
    data[8 * index[1:0] +: 8] = value;
    return data;
  endfunction

  task automatic hop_write(input int index, input logic [7:0] value);
    ahb_response_t response;
    ahb_job(JOB_SINGLE, 1'b1, HOP_BASE + 12'(index), SIZE_BYTE, hop_lanes(index, value), CHECK_OKAY, 32'h0, 32'h0,
            1'b0, 0, "hop byte write", response);
  endtask

  task automatic hop_read(input int index, output logic [7:0] value);
    ahb_response_t response;
    ahb_job(JOB_SINGLE, 1'b0, HOP_BASE + 12'(index), SIZE_BYTE, 32'h0, CHECK_HOP, 32'h0, 32'h0, 1'b0, 0,
            "hop byte read", response);
    value = response.rdata[8 * index[1:0] +: 8];
  endtask

  // the caller fills ahb_batch and reads ahb_batch_responses
  task automatic ahb_batch_run();
    ahb_response_t response;
    ahb_job(JOB_BATCH, 1'b0, 12'h0, SIZE_WORD, 32'h0, CHECK_NONE, 32'h0, 32'h0, 1'b0, 0, "batch", response);
  endtask

  task automatic ahb_stretched_write(input logic [11:0] address, input logic [31:0] data, input int cycles);
    ahb_response_t response;
    ahb_job(JOB_STRETCH, 1'b1, address, SIZE_WORD, data, CHECK_OKAY, 32'h0, 32'h0, 1'b0, cycles,
            "write behind hready low", response);
  endtask
