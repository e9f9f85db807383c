// Weighted mean of the window by the table reciprocal of the weight sum, stages 6 to 10.
module dnr_normalize (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_active,
  input  logic               advance,
  input  logic [9*6-1:0]     weights,    // centre and eight neighbours, into stage 6
  input  logic [9*19-1:0]    products,   // signed, into stage 7
  input  logic signed [12:0] centre,     // x_c, into stage 6
  input  logic               positive,   // clamp to 0..4095, into stage 10
  output logic signed [12:0] sample      // stage 10
);

  logic               stage_clk;
  logic [9:0]         weight_sum;
  logic [9:0]         weight_sum_s6;
  logic signed [22:0] weighted_sum;
  logic signed [22:0] weighted_sum_s7;
  logic [9:0]         recip;
  logic [3:0]         exponent;
  logic [9:0]         recip_s7;
  logic [3:0]         exponent_s7;
  logic               empty_s7;
  logic [32:0]        rows [11];
  logic [32:0]        sum1a;
  logic [32:0]        carry1a;
  logic [32:0]        sum1b;
  logic [32:0]        carry1b;
  logic [32:0]        sum1c;
  logic [32:0]        carry1c;
  logic [32:0]        sum2a;
  logic [32:0]        carry2a;
  logic [32:0]        sum2b;
  logic [32:0]        carry2b;
  logic [32:0]        sum3a;
  logic [32:0]        carry3a;
  logic [32:0]        sum3b;
  logic [32:0]        carry3b;
  logic [32:0]        sum4;
  logic [32:0]        carry4;
  logic [32:0]        sum5;
  logic [32:0]        carry5;
  logic [32:0]        scaled_sum_s8;
  logic [32:0]        scaled_carry_s8;
  logic [3:0]         exponent_s8;
  logic               empty_s8;
  logic signed [32:0] scaled;
  logic signed [22:0] rounded_s9;
  logic               empty_s9;
  logic signed [12:0] clamped;
  logic signed [12:0] centre_clamped;
  logic signed [12:0] centre_s6;
  logic signed [12:0] centre_s7;
  logic signed [12:0] centre_s8;
  logic signed [12:0] centre_s9;

  // 3:2 compressor, {carry, sum}
  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // STAGE 6: WEIGHT SUM
  always_comb begin
    weight_sum = '0;
    for (int tap = 0; tap < 9; tap++) begin
      weight_sum = weight_sum + 10'(weights[6*tap +: 6]);
    end
  end

  always_ff @(posedge stage_clk) begin
    weight_sum_s6 <= weight_sum;
    centre_s6 <= centre;
  end

  // STAGE 7: WEIGHTED SUM AND RECIPROCAL OF THE WEIGHT SUM
  always_comb begin
    weighted_sum = '0;
    for (int tap = 0; tap < 9; tap++) begin
      weighted_sum = weighted_sum + 23'($signed(products[19*tap +: 19]));
    end
  end

  dnr_recip_table u_recip (
    .value   (16'(weight_sum_s6)),
    .recip   (recip),
    .exponent(exponent)
  );

  always_ff @(posedge stage_clk) begin
    weighted_sum_s7 <= weighted_sum;
    recip_s7 <= recip;
    exponent_s7 <= exponent;
    empty_s7 <= weight_sum_s6 == 10'd0;
    centre_s7 <= centre_s6;
  end

  // STAGE 8: PRODUCT, CARRY-SAVE
  // Rows are sign-extended to 33 bits and summed modulo 2^33, which holds every product. The
  // rounding bit 2^(e + 9) goes in as one more row.
  always_comb begin
    for (int row = 0; row < 10; row++) begin
      rows[row] = (33'(weighted_sum_s7) << row) & {33{recip_s7[row]}};
    end
    rows[10] = 33'd1 << (5'(exponent_s7) + 5'd9);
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
    scaled_sum_s8 <= sum5;
    scaled_carry_s8 <= carry5;
    exponent_s8 <= exponent_s7;
    empty_s8 <= empty_s7;
    centre_s8 <= centre_s7;
  end

  // STAGE 9: CARRY PROPAGATION AND SHIFT
  assign scaled = $signed(scaled_sum_s8 + scaled_carry_s8);

  always_ff @(posedge stage_clk) begin
    rounded_s9 <= 23'((scaled >>> 10) >>> exponent_s8);
    empty_s9 <= empty_s8;
    centre_s9 <= centre_s8;
  end

  // STAGE 10: CLAMP
  always_comb begin
    if (rounded_s9 > 23'sd4095) clamped = 13'sd4095;
    else if (positive && rounded_s9 < 23'sd0) clamped = 13'sd0;
    else if (rounded_s9 < -23'sd4096) clamped = -13'sd4096;
    else clamped = 13'(rounded_s9);
  end

  assign centre_clamped = (positive && centre_s9 < 13'sd0) ? 13'sd0 : centre_s9;

  always_ff @(posedge stage_clk) begin
    sample <= empty_s9 ? centre_clamped : clamped;
  end

endmodule
