// Row and column position of one stage at a fixed row and column lag behind the input.
module dnr_position #(
  parameter int ROW_LAG = 1,     // rows behind the input row, 0 to 17
  parameter int COLUMN_LAG = 1   // advances behind the input column, 1 to 127
) (
  input  logic             clk,           // the stage's gated clock
  input  logic             reset_active,
  input  logic [7:0]       input_column,  // column of the input stage's position
  input  logic [17:0][14:0] row_history,  // {frame row, parity, row} of the last 18 input rows
  input  logic [1:0][10:0] height,        // H / 4 of each frame parity
  output logic [7:0]       column_q,
  output logic             valid_q,       // the row belongs to a frame
  output logic             parity_q,
  output logic [12:0]      row_q,
  output logic [3:0]       top_q,         // rows above, saturated at 15
  output logic [3:0]       bottom_q       // rows below, saturated at 15
);

  localparam logic [7:0] START_COLUMN = 8'(COLUMN_LAG - 1);

  logic [14:0] entry;
  logic [12:0] last_row;
  logic [12:0] below;
  logic        row_start;

  assign entry = row_history[ROW_LAG];
  assign last_row = {height[entry[13]], 2'b00} - 13'd1;
  assign below = last_row - entry[12:0];
  assign row_start = input_column == START_COLUMN;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      column_q <= 8'd0;
      valid_q <= 1'b0;
      parity_q <= 1'b0;
      row_q <= 13'd0;
      top_q <= 4'd0;
      bottom_q <= 4'd0;
    end else if (row_start) begin
      column_q <= 8'd0;
      valid_q <= entry[14];
      parity_q <= entry[13];
      row_q <= entry[12:0];
      top_q <= entry[12:4] == 9'd0 ? entry[3:0] : 4'd15;
      bottom_q <= below[12:4] == 9'd0 ? below[3:0] : 4'd15;
    end else begin
      column_q <= column_q + 8'd1;
    end
  end

endmodule
