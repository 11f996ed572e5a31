// Input and history registers

module bwl_align #(
  parameter int TAPS = 16,
  localparam int NH = (TAPS + 2) / 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic [39:0]           adc_data,
  input  logic                  adc_valid,
  input  logic                  adc_marker,
  output logic                  in_valid,
  output logic                  in_marker,
  output logic [40*(NH+1)-1:0]  window
);

  logic        clk_in;
  logic        load;
  logic [39:0] in_data;
  logic [39:0] in_history [NH];
  logic [39:0] word [NH+1];

  // Gate the word registers
  // The gate opens on reset as well, so an idle input still gets cleared.
  assign load = adc_valid | reset;

  bwl_clock_gate gate_in (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (clk_in)
  );

  // Take valid words and shift the history
  always_ff @(posedge clk_in) begin
    if (reset) begin
      in_data <= '0;
      in_history <= '{default: '0};
    end else begin
      in_data <= adc_data;
      in_history[0] <= in_data;
      for (int i = 1; i < NH; i++) begin
        in_history[i] <= in_history[i-1];
      end
    end
  end

  // Flag valid and marked words
  // These run on the free clock because in_valid must fall when a word is missing.
  // The marker is read only together with in_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_marker <= 1'b0;
    end else begin
      in_valid <= adc_valid;
      in_marker <= adc_marker;
    end
  end

  // Order the window newest sample first
  assign word[0] = in_data;

  for (genvar w = 1; w <= NH; w++) begin : g_history
    assign word[w] = in_history[w-1];
  end

  for (genvar w = 0; w <= NH; w++) begin : g_word
    for (genvar p = 0; p < 4; p++) begin : g_phase
      assign window[10*(4*w+3-p) +: 10] = word[w][10*p +: 10];
    end
  end

endmodule
