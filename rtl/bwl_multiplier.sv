// Booth multiplier

module bwl_multiplier #(
  parameter int TAPS = 16,
  localparam int SW = 25 + $clog2(TAPS / 2)
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic [10:0]   sample,
  input  logic [20:0]   booth,
  output logic [SW-1:0] pp_sum,
  output logic [SW-1:0] pp_carry
);

  // Each row keeps its sign bit inverted, which adds 2^(11+2i) to row i.
  // OFFSET is 2^24 less those seven weights, so the rows add up to the product
  // plus 2^24. That lies in 0 .. 2^25-1 for every operand, and the pair is
  // exact as two unsigned 25-bit words that are never sign-extended.
  // bwl_phase_sum removes the K offsets with one constant.
  localparam logic [24:0] OFFSET = 25'h055_5800;

  logic        clk_pp;
  logic [11:0] multiple [7];
  logic [11:0] complemented [7];
  logic [24:0] row [8];
  logic [24:0] level1 [6];
  logic [24:0] level2 [4];
  logic [24:0] level3 [3];
  logic [23:0] total_sum;
  logic [24:4] total_carry;
  logic [23:0] pp_sum_q;
  logic [24:4] pp_carry_q;

  function automatic logic [24:0] majority(logic [24:0] a, logic [24:0] b, logic [24:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Gate the stage clock
  bwl_clock_gate gate_pp (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (clk_pp)
  );

  // Select partial products
  // The negate bit of digit i-1 fills the free column 2i-2 of row i, and that
  // of digit 6 the free column 12 of row 0, so no row is added for them.
  for (genvar i = 0; i < 7; i++) begin : g_row
    localparam int PREVIOUS = (i + 6) % 7;
    localparam int NEGATE_COLUMN = (i == 0) ? 12 : 2 * i - 2;
    assign multiple[i] = ({12{booth[3*i]}} & {sample[10], sample}) | ({12{booth[3*i+1]}} & {sample, 1'b0});
    assign complemented[i] = multiple[i] ^ {12{booth[3*i+2]}};
    assign row[i] = (25'({~complemented[i][11], complemented[i][10:0]}) << (2 * i)) | (25'(booth[3*PREVIOUS+2]) << NEGATE_COLUMN);
  end

  assign row[7] = OFFSET;

  // Reduce eight rows to six
  // Every row stays below 2^25 because the rows add up to less than 2^25, so
  // the carry out of bit 24 is always zero and is dropped.
  assign level1[0] = row[0] ^ row[1] ^ row[7];
  assign level1[1] = majority(row[0], row[1], row[7]) << 1;
  assign level1[2] = row[2] ^ row[3] ^ row[4];
  assign level1[3] = majority(row[2], row[3], row[4]) << 1;
  assign level1[4] = row[5];
  assign level1[5] = row[6];

  // Reduce six rows to four
  assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
  assign level2[1] = majority(level1[0], level1[1], level1[2]) << 1;
  assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
  assign level2[3] = majority(level1[3], level1[4], level1[5]) << 1;

  // Reduce four rows to three
  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = majority(level2[0], level2[1], level2[2]) << 1;
  assign level3[2] = level2[3];

  // Reduce three rows to two
  assign total_sum = 24'(level3[0] ^ level3[1] ^ level3[2]);
  assign total_carry = 21'(majority(level3[0], level3[1], level3[2]) >> 3);

  // Register the pair
  // Bit 24 of the sum and bits 0 to 3 of the carry are zero for every operand
  // pair, so they have no register.
  always_ff @(posedge clk_pp) begin
    pp_sum_q <= total_sum;
    pp_carry_q <= total_carry;
  end

  assign pp_sum = SW'(pp_sum_q);
  assign pp_carry = SW'({pp_carry_q, 4'b0000});

endmodule
