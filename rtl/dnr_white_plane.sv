// White plane G0 for the reduce and L0 rows, and the colour differences, from the raw window.
module dnr_white_plane (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic [7:0]        input_column,
  input  logic [17:0][25:0] row_history,
  input  logic [6:0]        width,          // W / 4
  input  logic [6:0][9:0]   raw_column,     // column c - 2
  output logic [4:0][11:0]  reduce_g0_q,    // G0 rows 2j-2 .. 2j+2 of column c - 4, j from input row c - 3
  output logic [11:0]       lap_g0_q,       // G0 row n-5 of column c - 4
  output logic signed [11:0] diff_q,        // D of the cell ending at column c - 4, rows n-6 and n-5
  output logic [7:0]        g0_column_q     // column c - 4
);

  logic             stage_clk;
  logic [6:0][9:0]  centre_column_q;   // column x = c - 3
  logic [6:0][9:0]  left_column_q;     // column x - 1
  logic [6:0][9:0]  left_pick;
  logic [6:0][9:0]  right_pick;
  logic [7:0]       next_column;       // column c - 2
  logic [7:0]       column_q;          // column x
  logic             first_column_q;
  logic             last_column_q;
  logic [3:0]       reduce_top;
  logic [3:0]       reduce_bottom;
  logic [3:0]       lap_top;
  logic [3:0]       lap_bottom;
  logic [1:0]       lap_row;
  logic [2:0]       up_select [6];
  logic [2:0]       centre_select [6];
  logic [2:0]       down_select [6];
  logic [5:0]       row_odd;
  logic [2:0]       up_select_q [6];
  logic [2:0]       centre_select_q [6];
  logic [2:0]       down_select_q [6];
  logic [5:0]       row_odd_q;
  logic [5:0][11:0] g0;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // POSITIONS
  // The selects and edge flags are worked out one column ahead, from positions at lag 2, and
  // registered with the window column they apply to.
  dnr_position #(.ROW_LAG(3), .COLUMN_LAG(2)) u_reduce_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (next_column),
    .top_q       (reduce_top),
    .bottom_q    (reduce_bottom)
  );

  dnr_position #(.ROW_LAG(5), .COLUMN_LAG(2)) u_lap_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .row_q       (lap_row),
    .top_q       (lap_top),
    .bottom_q    (lap_bottom)
  );

  // ROW SELECTS
  // Units 0 to 4 give G0 rows 2j-2 .. 2j+2 clamped to the frame, each from three window rows with
  // reflection. Unit 5 gives G0 row n-5 for L0. Window row 3 holds row 2j.
  always_comb begin
    for (int unit = 0; unit < 5; unit++) begin
      up_select[unit] = 3'(unit);
      centre_select[unit] = 3'(unit + 1);
      down_select[unit] = 3'(unit + 2);
      row_odd[unit] = unit[0];
    end

    if (reduce_top == 4'd0) begin
      for (int unit = 0; unit < 3; unit++) begin
        up_select[unit] = 3'd4;
        centre_select[unit] = 3'd3;
        down_select[unit] = 3'd4;
        row_odd[unit] = 1'b0;
      end
    end

    if (reduce_top == 4'd2) begin
      up_select[0] = 3'd2;
      centre_select[0] = 3'd1;
      down_select[0] = 3'd2;
    end

    if (reduce_bottom == 4'd1) begin
      for (int unit = 3; unit < 5; unit++) begin
        up_select[unit] = 3'd3;
        centre_select[unit] = 3'd4;
        down_select[unit] = 3'd3;
        row_odd[unit] = 1'b1;
      end
    end

    up_select[5] = lap_top == 4'd0 ? 3'd2 : 3'd0;
    centre_select[5] = 3'd1;
    down_select[5] = lap_bottom == 4'd0 ? 3'd0 : 3'd2;
    row_odd[5] = lap_row[0];
  end

  // WINDOW COLUMNS
  always_ff @(posedge stage_clk) begin
    centre_column_q <= raw_column;
    left_column_q <= centre_column_q;
    column_q <= next_column;
    first_column_q <= next_column == 8'd0;
    last_column_q <= next_column == 8'({width, 2'b00} - 9'd1);
    up_select_q <= up_select;
    centre_select_q <= centre_select;
    down_select_q <= down_select;
    row_odd_q <= row_odd;
  end

  // Reflect past the left and right edges.
  assign left_pick = first_column_q ? raw_column : left_column_q;
  assign right_pick = last_column_q ? left_column_q : raw_column;

  // G0 UNITS
  for (genvar unit = 0; unit < 6; unit++) begin : g_unit
    logic [9:0]  up;
    logic [9:0]  centre;
    logic [9:0]  down;
    logic [9:0]  left;
    logic [9:0]  right;
    logic        white;

    assign up = centre_column_q[up_select_q[unit]];
    assign centre = centre_column_q[centre_select_q[unit]];
    assign down = centre_column_q[down_select_q[unit]];
    assign left = left_pick[centre_select_q[unit]];
    assign right = right_pick[centre_select_q[unit]];
    assign white = ~(column_q[0] ^ row_odd_q[unit]);
    assign g0[unit] = white ? {centre, 2'b00} : 12'(up) + 12'(down) + 12'(left) + 12'(right);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge stage_clk) begin
    reduce_g0_q <= g0[4:0];
    lap_g0_q <= g0[5];
    g0_column_q <= column_q;
    diff_q <= 12'(centre_column_q[0]) + 12'(left_column_q[1]) - 12'(left_column_q[0]) - 12'(centre_column_q[1]);
  end

endmodule
