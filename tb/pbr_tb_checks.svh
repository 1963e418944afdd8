// Checks on the RTL's lanes, from inside the design

  // covariance, subspace and scan, the phases in which pbr_music enables the lanes
  function automatic bit lanes_phase(input logic [2:0] phase);
    return phase == 3'd1 || phase == 3'd2 || phase == 3'd3;
  endfunction

  logic [2:0] music_phase_s = '0;
  bit eng_reset_s = 1'b1;
  bit lanes_moving_s = 1'b0;
  bit [pbr_pkg::LANES-1:0] lane_moving = '0;
  int lanes_idle_cycles = 0;
  int lanes_reset_cycles = 0;
  int lanes_busy_resets = 0;

  // Sampled mid-cycle, so the phase is the one that set each gate's enable
  // for the next rising edge.
  always @(negedge eng_clk) begin
    if (outputs_armed) begin
      if (!lanes_phase(music_phase_s)) lanes_idle_cycles++;
      if (dut.eng_reset_n === 1'b0) begin
        lanes_reset_cycles++;
        if (eng_reset_s && lanes_moving_s) lanes_busy_resets++;
      end
    end
    music_phase_s = dut.u_music.phase;
    eng_reset_s = (dut.eng_reset_n === 1'b1);
    lanes_moving_s = |lane_moving;
  end

  for (genvar lane = 0; lane < pbr_pkg::LANES; lane++) begin : g_lane_checks
    logic [9:0] modes;

    assign modes = {dut.u_music.g_lane[lane].u_lane.mode_s4, dut.u_music.g_lane[lane].u_lane.mode_s3,
                    dut.u_music.g_lane[lane].u_lane.mode_s2, dut.u_music.g_lane[lane].u_lane.mode_s1,
                    dut.u_music.g_lane[lane].u_lane.mode_s0};

    // A lane's gated clock stays still while the lanes are idle.
    always @(posedge dut.u_music.g_lane[lane].u_lane.gclk) begin
      if (outputs_armed && scan_en === 1'b0 && !lanes_phase(music_phase_s))
        fail($sformatf("lane %0d: gated clock ran at %0.1f ns with the MUSIC unit in phase %0d", lane, $realtime,
                       music_phase_s));
    end

    // Every stage of the accumulate mode holds while the engine reset is asserted.
    always @(negedge eng_clk) begin
      lane_moving[lane] = (modes != '0);
      if (outputs_armed && dut.eng_reset_n === 1'b0 && modes !== '0)
        fail($sformatf("lane %0d: accumulate modes %b in the engine reset at %0.1f ns", lane, modes, $realtime));
    end
  end

  final begin
    note("lanes", $sformatf("gated clocks still for %0d idle cycles, modes clear in %0d reset cycles, %0d resets with modes in flight",
                            lanes_idle_cycles, lanes_reset_cycles, lanes_busy_resets));
  end
