// Coefficient bank

module bwl_coef_bank #(
  parameter int TAPS = 16,
  parameter int BANK = 0
) (
  input  logic        hclk,
  input  logic        sram_ce,
  input  logic        sram_we,
  input  logic [5:0]  sram_addr,
  input  logic [27:0] sram_wdata,
  output logic [27:0] sram_rdata,
  input  logic        shadow_load,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        switch_now,
  output logic [20:0] booth_even,
  output logic [20:0] booth_odd
);

  localparam int K = TAPS / 2;

  // The upper coefficient of the last bank is unused at TAPS = 14
  localparam int COEFS = (2 * BANK + 1 < K) ? 2 : 1;

  logic                shadow_clk;
  logic                active_clk;
  logic [14*COEFS-1:0] coef_shadow;
  logic [14*COEFS-1:0] shadow_next;
  logic [21*COEFS-1:0] booth_next;
  logic [21*COEFS-1:0] coef_active;

  // Coefficient memory
  bwl_sram u_sram (
    .clk          (hclk),
    .chip_enable  (sram_ce),
    .write_enable (sram_we),
    .address      (sram_addr),
    .write_data   (sram_wdata),
    .read_data    (sram_rdata)
  );

  // Shadow registers, loaded only by the switch sequence
  bwl_clock_gate u_shadow_gate (
    .clk         (hclk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  assign shadow_next = sram_rdata[14*COEFS-1:0];

  always_ff @(posedge shadow_clk) begin
    coef_shadow <= shadow_next;
  end

  // Recode each coefficient into radix-4 Booth digits
  for (genvar coef = 0; coef < COEFS; coef++) begin : g_coef
    logic [14:0] bits;

    assign bits = {coef_shadow[14*coef +: 14], 1'b0};

    for (genvar digit = 0; digit < 7; digit++) begin : g_digit
      logic high;
      logic middle;
      logic low;

      assign high = bits[2*digit+2];
      assign middle = bits[2*digit+1];
      assign low = bits[2*digit];
      assign booth_next[21*coef+3*digit+2] = high & ~(middle & low);
      assign booth_next[21*coef+3*digit+1] = (high & ~middle & ~low) | (~high & middle & low);
      assign booth_next[21*coef+3*digit] = middle ^ low;
    end
  end

  // Active registers, cleared by the sample clock reset
  bwl_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (switch_now | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      coef_active <= '0;
    end else begin
      coef_active <= booth_next;
    end
  end

  assign booth_even = coef_active[20:0];

  if (COEFS == 2) begin : g_odd
    assign booth_odd = coef_active[41:21];
  end else begin : g_no_odd
    assign booth_odd = '0;
  end

endmodule
