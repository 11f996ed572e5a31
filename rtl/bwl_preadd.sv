// Symmetric pre-adders

module bwl_preadd #(
  parameter int TAPS = 16,
  localparam int K = TAPS / 2,
  localparam int NH = (TAPS + 2) / 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [40*(NH+1)-1:0]  window,
  output logic [44*K-1:0]       pre_sum
);

  logic            clk_pre;
  logic [44*K-1:0] sums;

  // Gate the stage clock
  bwl_clock_gate gate_pre (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_pre)
  );

  // Add the sample pairs of equal coefficient
  // Window place i holds x[4m+3-i], so output n = 4m+p finds x[n-j] at place
  // 3-p+j and its mirror x[n-(TAPS-1-j)] at place TAPS+2-p-j.
  for (genvar p = 0; p < 4; p++) begin : g_phase
    for (genvar j = 0; j < K; j++) begin : g_tap
      localparam int NEAR = 3 - p + j;
      localparam int FAR = TAPS + 2 - p - j;
      logic [9:0] near_sample;
      logic [9:0] far_sample;
      assign near_sample = window[10*NEAR +: 10];
      assign far_sample = window[10*FAR +: 10];
      assign sums[11*(p*K+j) +: 11] = {near_sample[9], near_sample} + {far_sample[9], far_sample};
    end
  end

  // Register the sums
  always_ff @(posedge clk_pre) begin
    pre_sum <= sums;
  end

endmodule
