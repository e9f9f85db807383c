// Upsample-and-add: a denoised Laplacian plus its expanded coarser level.
module dnr_reconstruct #(
  parameter int DEPTH = 1   // delay stages of the expanded level
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic              shift,        // the expanded level holds a new sample
  input  logic [11:0]       expanded,
  input  logic signed [12:0] laplacian,   // meets the expanded sample of DEPTH shifts before
  output logic [11:0]       gauss_q
);

  logic                    stage_clk;
  logic                    shift_clk;
  logic [DEPTH-1:0][11:0]  delay_q;
  logic signed [13:0]      sum;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  dnr_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (advance & shift),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  // EXPANDED DELAY
  always_ff @(posedge shift_clk) begin
    delay_q[0] <= expanded;
    for (int stage = 1; stage < DEPTH; stage++) begin
      delay_q[stage] <= delay_q[stage-1];
    end
  end

  // SUM
  assign sum = $signed({2'b00, delay_q[DEPTH-1]}) + 14'(laplacian);

  always_ff @(posedge stage_clk) begin
    if (sum < 0) gauss_q <= 12'd0;
    else if (sum > 14'sd4095) gauss_q <= 12'd4095;
    else gauss_q <= sum[11:0];
  end

endmodule
