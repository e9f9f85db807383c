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
  logic [2:0]         exponent;         // n_k
  logic [12:0]        aligned;
  logic [5:0]         head;             // d_k >> n_k
  logic               round_up;
  logic [12:0]        square;
  logic [12:0]        square_s2;
  logic [2:0]         exponent_s2;
  logic [5:0]         neighbour_shift;  // t_k, two's complement
  logic [22:0]        rows [10];
  logic [22:0]        sum1a;
  logic [22:0]        carry1a;
  logic [22:0]        sum1b;
  logic [22:0]        carry1b;
  logic [22:0]        sum1c;
  logic [22:0]        carry1c;
  logic [22:0]        sum2a;
  logic [22:0]        carry2a;
  logic [22:0]        sum2b;
  logic [22:0]        carry2b;
  logic [22:0]        sum3;
  logic [22:0]        carry3;
  logic [22:0]        sum4;
  logic [22:0]        carry4;
  logic [22:0]        sum5;
  logic [22:0]        carry5;
  logic [22:0]        scaled_sum_s3;
  logic [22:0]        scaled_carry_s3;
  logic [5:0]         shift_s3;
  logic [22:0]        rounding;
  logic [22:0]        rounded_sum;
  logic [22:0]        rounded_carry;
  logic [22:0]        scaled_s4;
  logic [5:0]         shift_s4;
  logic [22:0]        quotient;
  logic [4:0]         index;
  logic signed [12:0] sample_s1;
  logic signed [12:0] sample_s2;
  logic signed [12:0] sample_s3;
  logic signed [12:0] sample_s4;
  logic signed [12:0] sample_s5;

  // 3:2 compressor, {carry, sum}
  function automatic logic [45:0] compress(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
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

  // STAGE 2: MANTISSA SQUARE
  always_comb begin
    exponent = 3'd0;
    for (int position = 6; position < 12; position++) begin
      if (distance_s1[position]) exponent = 3'(position - 5);
    end
  end

  // mantissa head and the bit below it
  assign aligned = {distance_s1, 1'b0} >> exponent;
  assign head = aligned[6:1];
  assign round_up = aligned[0];

  // Folded squarer of m = h + r. Row n holds h_n at bit 2n and h_n h_j at bit n + j + 1 for
  // j > n. The rounding bit r adds the row r (2h + 1), so no incrementer precedes the rows.
  always_comb begin
    square = 13'({head, 1'b1}) & {13{round_up}};
    for (int row = 0; row < 6; row++) begin
      square = square + ((13'({head >> (row + 1), 2'b01}) << (2 * row)) & {13{head[row]}});
    end
  end

  always_ff @(posedge stage_clk) begin
    square_s2 <= square;
    exponent_s2 <= exponent;
    sample_s2 <= sample_s1;
  end

  // STAGE 3: SCALE BY THE RECIPROCAL, CARRY-SAVE
  // The rows of m^2 R are reduced to a sum and a carry word, and the carry propagation is left
  // to the next stage. The product is below 2^22, so no carry is dropped.
  assign neighbour_shift = 6'(shift) - 6'({exponent_s2, 1'b0});

  always_comb begin
    for (int row = 0; row < 10; row++) begin
      rows[row] = (23'(square_s2) << row) & {23{recip[row]}};
    end
  end

  assign {carry1a, sum1a} = compress(rows[0], rows[1], rows[2]);
  assign {carry1b, sum1b} = compress(rows[3], rows[4], rows[5]);
  assign {carry1c, sum1c} = compress(rows[6], rows[7], rows[8]);
  assign {carry2a, sum2a} = compress(sum1a, carry1a, sum1b);
  assign {carry2b, sum2b} = compress(carry1b, sum1c, carry1c);
  assign {carry3, sum3} = compress(sum2a, carry2a, sum2b);
  assign {carry4, sum4} = compress(sum3, carry3, carry2b);
  assign {carry5, sum5} = compress(sum4, carry4, rows[9]);

  always_ff @(posedge stage_clk) begin
    scaled_sum_s3 <= sum5;
    scaled_carry_s3 <= carry5;
    shift_s3 <= neighbour_shift;
    sample_s3 <= sample_s2;
  end

  // STAGE 4: ROUNDING AND CARRY PROPAGATION
  // The rounding bit 2^(t_k - 1) joins here rather than in the multiplier, which keeps the
  // broadcast t off the stage 3 tree. It is dropped for t_k > 22, where q < 2^22 gives index 0
  // with or without it, so the sum stays below 2^23.
  assign rounding = shift_s3[5] ? 23'd0 : (23'd1 << shift_s3[4:0]) >> 1;
  assign {rounded_carry, rounded_sum} = compress(scaled_sum_s3, scaled_carry_s3, rounding);

  always_ff @(posedge stage_clk) begin
    scaled_s4 <= rounded_sum + rounded_carry;
    shift_s4 <= shift_s3;
    sample_s4 <= sample_s3;
  end

  // STAGE 5: TABLE INDEX AND WEIGHT
  // A negative t_k saturates the index, since q is then at least 526,336.
  assign quotient = scaled_s4 >> shift_s4[4:0];
  assign index = (shift_s4[5] | (|quotient[22:5])) ? 5'd31 : quotient[4:0];

  always_ff @(posedge stage_clk) begin
    weight <= table_entries[6*index +: 6];
    sample_s5 <= sample_s4;
  end

  // STAGE 6: WEIGHTED SAMPLE
  always_ff @(posedge stage_clk) begin
    product <= $signed({1'b0, weight}) * sample_s5;
  end

endmodule
