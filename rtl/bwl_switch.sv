// Response switch, sample clock side

module bwl_switch (
  input  logic clk,
  input  logic reset,
  input  logic switch_request,
  input  logic in_valid,
  input  logic in_marker,
  output logic switch_now,
  output logic switch_ack
);

  logic request_synced;

  // Synchronize the request from the bus clock
  bwl_sync u_request_sync (
    .clk      (clk),
    .data_in  (switch_request),
    .data_out (request_synced)
  );

  // Apply on the first valid marked word after arming
  assign switch_now = request_synced & ~switch_ack & in_valid & in_marker;

  // Hold the acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (reset) begin
      switch_ack <= 1'b0;
    end else if (switch_now) begin
      switch_ack <= 1'b1;
    end else if (!request_synced) begin
      switch_ack <= 1'b0;
    end
  end

endmodule
