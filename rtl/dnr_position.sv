// Row and column position of one stage at a fixed row and column lag behind the input.
module dnr_position #(
  parameter int ROW_LAG = 1,     // rows behind the input row, 0 to 17
  parameter int COLUMN_LAG = 1   // advances behind the input column, 1 to 127
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic [7:0]        input_column,  // column of the input stage's position
  input  logic [17:0][25:0] row_history,
  output logic [7:0]        column_q,
  output logic              valid_q,       // the row belongs to a frame
  output logic              parity_q,      // frame parity, selects the frame's settings
  output logic [1:0]        row_q,         // row index, two low bits
  output logic [3:0]        top_q,         // rows above, saturated at 15
  output logic [3:0]        bottom_q,      // rows below, saturated at 15
  output logic [3:0]        lap_tag_q,     // L0 ring, counts rows modulo 14
  output logic [2:0]        g1_tag_q,      // G1 ring of row / 2, modulo 5
  output logic [1:0]        l1_tag_q,      // L1 ring of row / 2, modulo 3
  output logic [2:0]        cell_tag_q,    // D ring of row / 2, modulo 8; bit 0 is the G1' ring
  output logic [1:0]        g2_tag_q       // G2 and G2' rings of row / 4, modulo 3
);

  localparam logic [7:0] START_COLUMN = 8'(COLUMN_LAG - 1);

  logic [25:0] entry_q;
  logic        row_start;
  logic        column_clk;
  logic        entry_clk;

  assign row_start = input_column == START_COLUMN;

  dnr_clock_gate u_column_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  dnr_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     ((advance & row_start) | reset_active),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge column_clk) begin
    if (reset_active) column_q <= 8'd0;
    else if (row_start) column_q <= 8'd0;
    else column_q <= column_q + 8'd1;
  end

  always_ff @(posedge entry_clk) begin
    if (reset_active) entry_q <= '0;
    else entry_q <= row_history[ROW_LAG];
  end

  assign valid_q = entry_q[25];
  assign parity_q = entry_q[24];
  assign row_q = entry_q[23:22];
  assign top_q = entry_q[21:18];
  assign bottom_q = entry_q[17:14];
  assign lap_tag_q = entry_q[13:10];
  assign g1_tag_q = entry_q[9:7];
  assign l1_tag_q = entry_q[6:5];
  assign cell_tag_q = entry_q[4:2];
  assign g2_tag_q = entry_q[1:0];

endmodule
