// Bayer output stage.
module dnr_remosaic #(
  parameter int COLUMN_LAG = 6
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic [7:0]        input_column,
  input  logic [17:0][14:0] row_history,
  input  logic [1:0][10:0]  height,
  input  logic [6:0]        width,
  input  logic [11:0]       gauss,
  output logic              out_valid,
  output logic [9:0]        out_data,
  output logic              out_user,
  output logic              out_last,
  output logic              out_frame_last
);

  logic        stage_clk;
  logic [7:0]  column;
  logic        row_valid;
  logic [12:0] row;
  logic [3:0]  bottom;
  logic        first_output;
  logic        last_output;
  logic        in_output;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(COLUMN_LAG)) u_position (
    .clk         (stage_clk),
    .reset_active(reset_active),
    .input_column(input_column),
    .row_history (row_history),
    .height      (height),
    .column_q    (column),
    .valid_q     (row_valid),
    .parity_q    (),
    .row_q       (row),
    .top_q       (),
    .bottom_q    (bottom)
  );

  assign first_output = column == 8'd8;
  assign last_output = column == {width[5:0] - 6'd3, 2'b11};
  assign in_output = (column >= 8'd8) & (column <= {width[5:0] - 6'd3, 2'b11});

  assign out_valid = row_valid & in_output;
  assign out_data = gauss[11:2];
  assign out_user = first_output & (row == 13'd0);
  assign out_last = last_output;
  assign out_frame_last = last_output & (bottom == 4'd0);

endmodule
