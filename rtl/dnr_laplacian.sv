// Laplacian of one level: the Gaussian delayed to meet its expanded coarser level.
module dnr_laplacian #(
  parameter int DEPTH = 1   // delay stages of the Gaussian
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic              shift,        // the Gaussian holds a new sample
  input  logic [11:0]       gauss,
  input  logic [11:0]       expanded,     // meets the Gaussian of DEPTH shifts before
  output logic signed [12:0] laplacian_q
);

  logic                    stage_clk;
  logic                    shift_clk;
  logic [DEPTH-1:0][11:0]  delay_q;
  logic signed [13:0]      difference;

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

  // GAUSSIAN DELAY
  always_ff @(posedge shift_clk) begin
    delay_q[0] <= gauss;
    for (int stage = 1; stage < DEPTH; stage++) begin
      delay_q[stage] <= delay_q[stage-1];
    end
  end

  // DIFFERENCE
  assign difference = $signed({2'b00, delay_q[DEPTH-1]}) - $signed({2'b00, expanded});

  always_ff @(posedge stage_clk) begin
    laplacian_q <= difference[12:0];
  end

endmodule
