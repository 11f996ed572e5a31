// Switch alignment monitor

module switch_alignment_monitor;

  timeunit 1ns;
  timeprecision 100fs;

  // Switch unit of the filter under test
  wire request_synced = bwl_fir_tb.dut.u_switch.request_synced;
  wire switch_ack = bwl_fir_tb.dut.u_switch.switch_ack;
  wire switch_now = bwl_fir_tb.dut.u_switch.switch_now;
  wire in_valid = bwl_fir_tb.dut.u_switch.in_valid;
  wire in_marker = bwl_fir_tb.dut.u_switch.in_marker;
  wire reset = bwl_fir_tb.dut.reset;

  longint edge_count = 0;
  real    clk_rise_ns = -1.0;
  real    phase_min_ps = 1.0e9;
  real    phase_max_ps = -1.0e9;
  longint hclk_rises = 0;

  bit     armed = 1'b0;
  longint arm_edge = 0;
  bit     arm_by_reset = 1'b0;
  bit     marked_at_arming = 1'b0;
  int     invalid_marked = 0;
  bit     last_armed = 1'b0;
  bit     last_request = 1'b0;
  bit     last_marked = 1'b0;

  bit     open_switch = 1'b0;
  longint switch_edge = 0;
  real    switch_ns = 0.0;
  real    ack_to_hclk_ps = -1.0;
  int     held = 0;

  int     arms = 0;
  int     switches = 0;
  int     withdrawn = 0;

  // Count clk edges and note the time of the switch edge
  always @(posedge bwl_fir_tb.clk) begin
    edge_count++;
    clk_rise_ns = $realtime;
    if (open_switch && edge_count == switch_edge) switch_ns = $realtime;
  end

  // Time each hclk edge against clk, and the first one after the acknowledge rises
  always @(posedge bwl_fir_tb.hclk) begin
    real phase_ps;
    if (clk_rise_ns >= 0.0) begin
      phase_ps = ($realtime - clk_rise_ns) * 1000.0;
      if (phase_ps < phase_min_ps) phase_min_ps = phase_ps;
      if (phase_ps > phase_max_ps) phase_max_ps = phase_ps;
      hclk_rises++;
    end
    if (open_switch && ack_to_hclk_ps < 0.0 && edge_count >= switch_edge) begin
      ack_to_hclk_ps = ($realtime - switch_ns) * 1000.0;
    end
  end

  // Name a cause with an if, because some simulators pad a choice between two literals to the longer one
  function automatic string cause(input bit by_reset);
    if (by_reset) return "reset";
    return "request";
  endfunction

  function automatic void close_switch(input string how);
    $display("switch_alignment: switch edge=%0d armed=%0d by=%s at_arming=%0d invalid_marked=%0d held=%0d ack_to_hclk_ps=%.1f closed=%s",
             switch_edge, arm_edge, cause(arm_by_reset), marked_at_arming, invalid_marked, held, ack_to_hclk_ps, how);
    open_switch = 1'b0;
  endfunction

  // Sample on the falling edge of clk, where the switch unit has settled after the rising edge. A word seen
  // there enters pre on the next rising edge.
  always @(negedge bwl_fir_tb.clk) begin
    bit now_armed;
    now_armed = request_synced && !switch_ack && !reset;

    // Close the handshake of the last switch
    if (open_switch && reset) close_switch("reset");
    else if (open_switch && !switch_ack) close_switch("release");

    // Arm on the edge that made the switch ready
    if (now_armed && !last_armed) begin
      armed = 1'b1;
      arm_edge = edge_count;
      arm_by_reset = last_request;
      marked_at_arming = last_marked && !last_request;
      invalid_marked = 0;
      arms++;
    end

    // Take the switch, or count a marker on an invalid word that the switch must pass over
    if (armed && switch_now && !reset) begin
      armed = 1'b0;
      open_switch = 1'b1;
      switch_edge = edge_count + 1;
      ack_to_hclk_ps = -1.0;
      held = 0;
      switches++;
    end else if (armed && !now_armed) begin
      $display("switch_alignment: withdrawn edge=%0d armed=%0d by=%s cause=%s", edge_count, arm_edge,
               cause(arm_by_reset), cause(reset));
      armed = 1'b0;
      withdrawn++;
    end else if (armed && in_marker && !in_valid) begin
      invalid_marked++;
    end

    // Count marked words that arrive while the acknowledge is still high
    if (open_switch && switch_ack && request_synced && in_valid && in_marker) held++;

    last_armed = now_armed;
    last_request = request_synced;
    last_marked = in_valid && in_marker;
  end

  final begin
    if (open_switch) close_switch("end");
    $display("switch_alignment: hclk rises=%0d phase_min_ps=%.1f phase_max_ps=%.1f", hclk_rises, phase_min_ps,
             phase_max_ps);
    $display("switch_alignment: end edges=%0d arms=%0d switches=%0d withdrawn=%0d", edge_count, arms, switches,
             withdrawn);
  end

endmodule

// Attach to the testbench's top without a change to its source
bind bwl_fir_tb switch_alignment_monitor switch_alignment ();
