// Channel bandwidth-limit filter

module bwl_fir #(
  parameter int TAPS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [39:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_marker,
  output logic [47:0] out_data,
  output logic        out_valid,
  output logic        out_marker,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int K = TAPS / 2;
  localparam int NB = (TAPS + 3) / 4;
  localparam int NH = (TAPS + 2) / 4;
  localparam int SW = 25 + $clog2(K);

  logic                   reset;
  logic                   in_valid;
  logic                   in_marker;
  logic [10*4*(NH+1)-1:0] window;
  logic [11*4*K-1:0]      pre_sum;
  logic                   pre_valid;
  logic                   pre_marker;
  logic                   pp_valid;
  logic                   pp_marker;
  logic                   csa_valid;
  logic                   csa_marker;
  logic                   cpa_valid;
  logic                   cpa_marker;
  logic                   rnd_valid;
  logic                   rnd_marker;
  logic [20:0]            booth [2*NB];
  logic [SW*K-1:0]        pair_sum [4];
  logic [SW*K-1:0]        pair_carry [4];
  logic [11:0]            result [4];
  logic                   switch_request;
  logic                   switch_now;
  logic                   switch_ack;
  logic                   shadow_load;
  logic [NB-1:0]          sram_ce;
  logic [NB-1:0]          sram_we;
  logic [5:0]             sram_addr;
  logic [27:0]            sram_wdata;
  logic [28*NB-1:0]       sram_rdata;
  logic                   out_clk;
  logic [47:0]            out_next;

  // Synchronize the sample clock reset
  bwl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Input and alignment registers
  bwl_align #(
    .TAPS (TAPS)
  ) u_align (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (reset),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .adc_marker (adc_marker),
    .in_valid   (in_valid),
    .in_marker  (in_marker),
    .window     (window)
  );

  // Symmetric pre-adders
  bwl_preadd #(
    .TAPS (TAPS)
  ) u_preadd (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .window   (window),
    .pre_sum  (pre_sum)
  );

  // Carry the valid bit and marker along the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      pre_valid <= 1'b0;
      pre_marker <= 1'b0;
      pp_valid <= 1'b0;
      pp_marker <= 1'b0;
      csa_valid <= 1'b0;
      csa_marker <= 1'b0;
      cpa_valid <= 1'b0;
      cpa_marker <= 1'b0;
      rnd_valid <= 1'b0;
      rnd_marker <= 1'b0;
    end else begin
      pre_valid <= in_valid;
      pre_marker <= in_marker;
      pp_valid <= pre_valid;
      pp_marker <= pre_marker;
      csa_valid <= pp_valid;
      csa_marker <= pp_marker;
      cpa_valid <= csa_valid;
      cpa_marker <= csa_marker;
      rnd_valid <= cpa_valid;
      rnd_marker <= cpa_marker;
    end
  end

  // Coefficient banks, one SRAM for each pair of taps
  for (genvar bank = 0; bank < NB; bank++) begin : g_bank
    bwl_coef_bank #(
      .TAPS (TAPS),
      .BANK (bank)
    ) u_bank (
      .hclk        (hclk),
      .sram_ce     (sram_ce[bank]),
      .sram_we     (sram_we[bank]),
      .sram_addr   (sram_addr),
      .sram_wdata  (sram_wdata),
      .sram_rdata  (sram_rdata[28*bank +: 28]),
      .shadow_load (shadow_load),
      .clk         (clk),
      .scan_en     (scan_en),
      .reset       (reset),
      .switch_now  (switch_now),
      .booth_even  (booth[2*bank]),
      .booth_odd   (booth[2*bank+1])
    );
  end

  // Response switch
  bwl_switch u_switch (
    .clk            (clk),
    .reset          (reset),
    .switch_request (switch_request),
    .in_valid       (in_valid),
    .in_marker      (in_marker),
    .switch_now     (switch_now),
    .switch_ack     (switch_ack)
  );

  // Register port
  bwl_ahb #(
    .TAPS (TAPS)
  ) u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .switch_ack     (switch_ack),
    .switch_request (switch_request),
    .shadow_load    (shadow_load),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata)
  );

  // Multipliers, each coefficient broadcast to the four phases
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    for (genvar tap = 0; tap < K; tap++) begin : g_tap
      bwl_multiplier #(
        .TAPS (TAPS)
      ) u_multiplier (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (pre_valid),
        .sample   (pre_sum[11*(phase*K+tap) +: 11]),
        .booth    (booth[tap]),
        .pp_sum   (pair_sum[phase][SW*tap +: SW]),
        .pp_carry (pair_carry[phase][SW*tap +: SW])
      );
    end

    bwl_phase_sum #(
      .TAPS (TAPS)
    ) u_phase_sum (
      .clk        (clk),
      .scan_en    (scan_en),
      .pp_valid   (pp_valid),
      .csa_valid  (csa_valid),
      .cpa_valid  (cpa_valid),
      .pair_sum   (pair_sum[phase]),
      .pair_carry (pair_carry[phase]),
      .result     (result[phase])
    );

    assign out_next[12*phase +: 12] = result[phase];
  end

  // Output registers, which hold the last valid word
  bwl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rnd_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_data <= '0;
      out_marker <= 1'b0;
    end else begin
      out_data <= out_next;
      out_marker <= rnd_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rnd_valid;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
