// Phase adder tree

module bwl_phase_sum #(
  parameter int TAPS = 16,
  localparam int K = TAPS / 2,
  localparam int SW = 25 + $clog2(K)
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            pp_valid,
  input  logic            csa_valid,
  input  logic            cpa_valid,
  input  logic [K*SW-1:0] pair_sum,
  input  logic [K*SW-1:0] pair_carry,
  output logic [11:0]     result
);

  // Each multiplier pair sums to its product plus 2^24. CORRECTION takes the
  // K offsets off modulo 2^SW, which is exact because the sum fits in SW bits.
  localparam logic [SW-1:0] CORRECTION = SW'(-(K * (1 << 24)));

  // Size the tree
  // The pairs and the correction give 2K+1 rows for the 3:2 levels. The csa
  // stage takes at most CSA_LIMIT levels, and any further level moves in front
  // of the carry-propagate adder. That is the seventh level at 20 taps.
  localparam int ROWS = 2 * K + 1;
  localparam int CSA_LIMIT = 6;

  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int levels_to_pair(int rows);
    int levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [SW-1:0] majority(logic [SW-1:0] a, logic [SW-1:0] b, logic [SW-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  localparam int LEVELS = levels_to_pair(ROWS);
  localparam int CSA_LEVELS = (LEVELS < CSA_LIMIT) ? LEVELS : CSA_LIMIT;
  localparam int CSA_ROWS = rows_at(CSA_LEVELS);

  // Find the constant bits of the csa rows
  // A bit that no operand can change gets no register. The multipliers leave
  // sum bits 24 and up and carry bits 0 to 3 of every pair at zero, and the
  // correction row is constant throughout. The result is {known, value}.
  localparam logic [SW-1:0] SUM_ZERO = ~SW'(24'hff_ffff);
  localparam logic [SW-1:0] CARRY_ZERO = ~SW'(25'h1ff_fff0);

  function automatic logic [2*SW-1:0] csa_row_constant(int row);
    logic [SW-1:0] known [ROWS];
    logic [SW-1:0] value [ROWS];
    logic [SW-1:0] zero [3];
    logic [SW-1:0] one [3];
    logic [SW-1:0] carry_zero;
    logic [SW-1:0] carry_one;
    logic [2*SW-1:0] state;
    int rows;
    int groups;
    state = '0;
    known[0] = '1;
    value[0] = CORRECTION;
    for (int j = 0; j < K; j++) begin
      known[2*j+1] = SUM_ZERO;
      value[2*j+1] = '0;
      known[2*j+2] = CARRY_ZERO;
      value[2*j+2] = '0;
    end
    rows = ROWS;
    for (int l = 0; l < CSA_LEVELS; l++) begin
      groups = rows / 3;
      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < 3; i++) begin
          zero[i] = known[3*g+i] & ~value[3*g+i];
          one[i] = known[3*g+i] & value[3*g+i];
        end
        carry_zero = majority(zero[0], zero[1], zero[2]);
        carry_one = majority(one[0], one[1], one[2]);
        known[2*g] = known[3*g] & known[3*g+1] & known[3*g+2];
        value[2*g] = (value[3*g] ^ value[3*g+1] ^ value[3*g+2]) & known[2*g];
        known[2*g+1] = ((carry_zero | carry_one) << 1) | SW'(1);
        value[2*g+1] = carry_one << 1;
      end
      for (int r = 3 * groups; r < rows; r++) begin
        known[r-groups] = known[r];
        value[r-groups] = value[r];
      end
      rows = rows_after(rows);
    end
    for (int r = 0; r < rows; r++) begin
      if (r == row) begin
        state = {known[r], value[r]};
      end
    end
    return state;
  endfunction

  function automatic int csa_index(int row, int bit_index);
    logic [2*SW-1:0] state;
    int count = 0;
    int found = -1;
    for (int r = 0; r < CSA_ROWS; r++) begin
      state = csa_row_constant(r);
      for (int b = 0; b < SW; b++) begin
        if (r == row && b == bit_index) begin
          found = count;
        end
        if (!state[SW+b]) begin
          count++;
        end
      end
    end
    return (found < 0) ? count : found;
  endfunction

  localparam int CSA_BITS = csa_index(CSA_ROWS, 0);

  logic           clk_csa;
  logic           clk_cpa;
  logic           clk_rnd;
  logic [SW-1:0]  tree_input [ROWS];
  logic [CSA_BITS-1:0] csa_next;
  logic [CSA_BITS-1:0] csa_bits;
  logic [SW-1:0]  csa_rows [CSA_ROWS];
  logic [SW-1:0]  final_rows [2];
  logic [SW-1:0]  cpa_sum;
  logic [SW-12:0] high;
  logic           round_up;
  logic [11:0]    low_rounded;
  logic           fits;
  logic           at_top;
  logic           in_range;
  logic [11:0]    limit;
  logic [11:0]    rnd_result;

  // Gate the stage clocks
  bwl_clock_gate gate_csa (
    .clk        (clk),
    .enable     (pp_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_csa)
  );

  bwl_clock_gate gate_cpa (
    .clk        (clk),
    .enable     (csa_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_cpa)
  );

  bwl_clock_gate gate_rnd (
    .clk        (clk),
    .enable     (cpa_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_rnd)
  );

  // Collect the rows
  assign tree_input[0] = CORRECTION;

  for (genvar j = 0; j < K; j++) begin : g_pair
    assign tree_input[2*j+1] = pair_sum[j*SW +: SW];
    assign tree_input[2*j+2] = pair_carry[j*SW +: SW];
  end

  // Reduce the rows
  // Level CSA_LEVELS starts from the csa registers.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = rows_at(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = rows_after(IN);
    logic [SW-1:0] from [IN];
    logic [SW-1:0] to [OUT];

    if (l == 0) begin : g_first
      assign from = tree_input;
    end else if (l == CSA_LEVELS) begin : g_registered
      assign from = csa_rows;
    end else begin : g_inner
      assign from = g_level[l-1].to;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign to[2*g] = from[3*g] ^ from[3*g+1] ^ from[3*g+2];
      assign to[2*g+1] = majority(from[3*g], from[3*g+1], from[3*g+2]) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign to[r-GROUPS] = from[r];
    end
  end

  // Register the variable csa bits
  for (genvar r = 0; r < CSA_ROWS; r++) begin : g_csa_row
    localparam logic [2*SW-1:0] STATE = csa_row_constant(r);
    for (genvar b = 0; b < SW; b++) begin : g_csa_bit
      if (STATE[SW+b]) begin : g_constant
        assign csa_rows[r][b] = STATE[b];
      end else begin : g_variable
        localparam int INDEX = csa_index(r, b);
        assign csa_next[INDEX] = g_level[CSA_LEVELS-1].to[r][b];
        assign csa_rows[r][b] = csa_bits[INDEX];
      end
    end
  end

  always_ff @(posedge clk_csa) begin
    csa_bits <= csa_next;
  end

  if (LEVELS > CSA_LEVELS) begin : g_late
    assign final_rows = g_level[LEVELS-1].to;
  end else begin : g_direct
    assign final_rows = csa_rows;
  end

  // Add the final pair
  always_ff @(posedge clk_cpa) begin
    cpa_sum <= final_rows[0] + final_rows[1];
  end

  // Round half away from zero
  // A negative sum rounds up only above the half, so its tie goes down.
  assign high = cpa_sum[SW-1:11];
  assign round_up = cpa_sum[10] & (~cpa_sum[SW-1] | (|cpa_sum[9:0]));
  assign low_rounded = high[11:0] + 12'(round_up);

  // Saturate to 12 bits
  // The range is judged before the increment. The increment takes 2047 out of
  // range, and takes -2049 to -2048, which equals the limit it would get.
  assign fits = (&high[SW-12:11]) | ~(|high[SW-12:11]);
  assign at_top = fits & ~high[11] & (&high[10:0]);
  assign in_range = fits & ~(at_top & round_up);
  assign limit = high[SW-12] ? 12'h800 : 12'h7ff;

  always_ff @(posedge clk_rnd) begin
    rnd_result <= in_range ? low_rounded : limit;
  end

  assign result = rnd_result;

endmodule
