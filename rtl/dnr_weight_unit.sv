// Range weight of one neighbour and its weighted sample, six stages deep.
module dnr_weight_unit (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_active,
  input  logic               advance,
  input  logic signed [12:0] neighbour,      // x_k, into stage 1
  input  logic signed [12:0] centre,         // x_c, into stage 1
  input  logic [9:0]         recip,          // R of v, into stage 3
  input  logic [4:0]         shift,          // t, into stage 3
  input  logic [32*6-1:0]    table_entries,  // level table, into stage 5
  output logic [5:0]         weight,         // stage 5
  output logic signed [18:0] product         // stage 6
);

  logic               stage_clk;
  logic signed [13:0] forward;
  logic signed [13:0] backward;
  logic [12:0]        magnitude;
  logic [11:0]        distance_s1;
  logic [23:0]        square;
  logic [23:0]        square_s2;
  logic [34:0]        rows [11];
  logic [34:0]        sum1a;
  logic [34:0]        carry1a;
  logic [34:0]        sum1b;
  logic [34:0]        carry1b;
  logic [34:0]        sum1c;
  logic [34:0]        carry1c;
  logic [34:0]        sum2a;
  logic [34:0]        carry2a;
  logic [34:0]        sum2b;
  logic [34:0]        carry2b;
  logic [34:0]        sum3a;
  logic [34:0]        carry3a;
  logic [34:0]        sum3b;
  logic [34:0]        carry3b;
  logic [34:0]        sum4;
  logic [34:0]        carry4;
  logic [34:0]        sum5;
  logic [34:0]        carry5;
  logic [34:0]        scaled_sum_s3;
  logic [34:0]        scaled_carry_s3;
  logic [4:0]         shift_s3;
  logic [34:0]        scaled_s4;
  logic [4:0]         shift_s4;
  logic [34:0]        quotient;
  logic [4:0]         index;
  logic signed [12:0] sample_s1;
  logic signed [12:0] sample_s2;
  logic signed [12:0] sample_s3;
  logic signed [12:0] sample_s4;
  logic signed [12:0] sample_s5;

  // 3:2 compressor, {carry, sum}
  function automatic logic [69:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // STAGE 1: DISTANCE
  assign forward = 14'(neighbour) - 14'(centre);
  assign backward = 14'(centre) - 14'(neighbour);
  assign magnitude = forward[13] ? 13'(backward) : 13'(forward);

  always_ff @(posedge stage_clk) begin
    distance_s1 <= magnitude[12] ? 12'd4095 : magnitude[11:0];
    sample_s1 <= neighbour;
  end

  // STAGE 2: SQUARE
  // Folded squarer: row n holds d_n at bit 2n and d_n d_m at bit n + m + 1 for m > n, which
  // is half the partial products of a general multiplier.
  always_comb begin
    square = '0;
    for (int row = 0; row < 12; row++) begin
      square = square + ((24'({distance_s1 >> (row + 1), 2'b01}) << (2 * row)) & {24{distance_s1[row]}});
    end
  end

  always_ff @(posedge stage_clk) begin
    square_s2 <= square;
    sample_s2 <= sample_s1;
  end

  // STAGE 3: SCALE BY THE RECIPROCAL, CARRY-SAVE
  // The rows of d^2 R and the rounding bit 2^(t - 1) are reduced to a sum and a carry word.
  // The carry propagation is left to the next stage because the whole multiplier does not fit
  // one cycle. No row or partial sum reaches 2^35, so no carry is dropped.
  always_comb begin
    for (int row = 0; row < 10; row++) begin
      rows[row] = (35'(square_s2) << row) & {35{recip[row]}};
    end
    rows[10] = (shift == 5'd0) ? 35'd0 : 35'd1 << (shift - 5'd1);
  end

  assign {carry1a, sum1a} = compress(rows[0], rows[1], rows[2]);
  assign {carry1b, sum1b} = compress(rows[3], rows[4], rows[5]);
  assign {carry1c, sum1c} = compress(rows[6], rows[7], rows[8]);
  assign {carry2a, sum2a} = compress(sum1a, carry1a, sum1b);
  assign {carry2b, sum2b} = compress(carry1b, sum1c, carry1c);
  assign {carry3a, sum3a} = compress(sum2a, carry2a, sum2b);
  assign {carry3b, sum3b} = compress(carry2b, rows[9], rows[10]);
  assign {carry4, sum4} = compress(sum3a, carry3a, sum3b);
  assign {carry5, sum5} = compress(sum4, carry4, carry3b);

  always_ff @(posedge stage_clk) begin
    scaled_sum_s3 <= sum5;
    scaled_carry_s3 <= carry5;
    shift_s3 <= shift;
    sample_s3 <= sample_s2;
  end

  // STAGE 4: CARRY PROPAGATION
  always_ff @(posedge stage_clk) begin
    scaled_s4 <= scaled_sum_s3 + scaled_carry_s3;
    shift_s4 <= shift_s3;
    sample_s4 <= sample_s3;
  end

  // STAGE 5: TABLE INDEX AND WEIGHT
  assign quotient = scaled_s4 >> shift_s4;
  assign index = (|quotient[34:5]) ? 5'd31 : quotient[4:0];

  always_ff @(posedge stage_clk) begin
    weight <= table_entries[6*index +: 6];
    sample_s5 <= sample_s4;
  end

  // STAGE 6: WEIGHTED SAMPLE
  always_ff @(posedge stage_clk) begin
    product <= $signed({1'b0, weight}) * sample_s5;
  end

endmodule
