// Level-1 and level-2 line buffers, their windows, and the input register of the coarse filter.
module dnr_level_window (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic [7:0]        input_column,
  input  logic [17:0][25:0] row_history,
  input  logic [6:0]        width,             // W / 4
  input  logic [1:0][65:0]  level,

  input  logic [11:0]       gauss1,            // G1 of fine column 2i in advance 2i + 9
  input  logic [11:0]       gauss2,            // G2 of fine column 4i in advances 4i + 17 and 4i + 18
  input  logic signed [12:0] filtered,         // coarse filter output, G2' of 4i in advance 4i + 33
  input  logic [11:0]       level1_intensity,  // E(G2') of level-1 column i in advances 2i + 40 and 2i + 41
  input  logic [8:0][12:0]  level1_window,     // L1 window of level-1 column i in advances 2i + 41 and 2i + 42

  output logic              reduce_load,       // G1 taps for the G2 reduce
  output logic [7:0]        reduce_column,
  output logic [7:0]        reduce_last_centre,
  output logic [4:0][11:0]  reduce_taps,
  output logic              expand1_load,      // G1 taps for E(G1)
  output logic [7:0]        expand1_column,
  output logic              expand1_odd_row,
  output logic [2:0][11:0]  expand1_taps,
  output logic              gauss1_shift,      // G1 of the L1 row
  output logic [11:0]       gauss1_lap,
  output logic              expand2_load,      // G2 taps for E(G2)
  output logic [7:0]        expand2_column,
  output logic              expand2_odd_row,
  output logic [2:0][11:0]  expand2_taps,
  output logic              expand3_load,      // G2' taps for E(G2')
  output logic [7:0]        expand3_column,
  output logic              expand3_odd_row,
  output logic [2:0][11:0]  expand3_taps,
  output logic [7:0]        last_level1_column,
  output logic [7:0]        last_level2_column,

  output logic              filter_valid_q,    // coarse filter input
  output logic              filter_sel_q,
  output logic [9*13-1:0]   filter_window_q,
  output logic [11:0]       filter_intensity_q,
  output logic [7:0]        filter_a_q,
  output logic [9:0]        filter_b_q,
  output logic [3:0]        filter_s_q
);

  // RING ARITHMETIC
  function automatic logic [2:0] ring5(input logic [2:0] tag, input logic signed [2:0] offset);
    logic signed [4:0] value;
    value = $signed({2'b00, tag}) + 5'(offset);
    if (value < 0) value = value + 5'sd5;
    if (value > 5'sd4) value = value - 5'sd5;
    return value[2:0];
  endfunction

  function automatic logic [1:0] ring3(input logic [1:0] tag, input logic signed [1:0] offset);
    logic signed [3:0] value;
    value = $signed({2'b00, tag}) + 4'(offset);
    if (value < 0) value = value + 4'sd3;
    if (value > 4'sd2) value = value - 4'sd3;
    return value[1:0];
  endfunction

  function automatic logic [11:0] field5(input logic [59:0] word, input logic [2:0] tag);
    return word[12*tag +: 12];
  endfunction

  logic stage_clk;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  assign last_level1_column = {width, 1'b0} - 8'd1;
  assign last_level2_column = {1'b0, width} - 8'd1;

  // POSITIONS
  logic [7:0] l1_read_column;
  logic [7:0] l1_write_column;
  logic       l1_write_valid;
  logic [1:0] l1_write_row;
  logic [2:0] l1_write_tag;
  logic [7:0] reduce_col;
  logic [3:0] reduce_top;
  logic [3:0] reduce_bottom;
  logic [2:0] reduce_tag;
  logic [7:0] expand1_col;
  logic [1:0] expand1_row;
  logic [3:0] expand1_top;
  logic [3:0] expand1_bottom;
  logic [2:0] expand1_tag;
  logic [7:0] lap1_col;
  logic [2:0] lap1_tag;
  logic [7:0] g2_write_col;
  logic       g2_write_valid;
  logic [1:0] g2_write_row;
  logic [1:0] g2_write_tag;
  logic [7:0] g2_b_col;
  logic       g2_b_valid;
  logic [1:0] g2_b_row;
  logic [3:0] g2_b_top;
  logic [3:0] g2_b_bottom;
  logic [1:0] g2_b_tag;
  logic [7:0] g2_window_col;
  logic [1:0] g2_window_row;
  logic [3:0] g2_window_bottom;
  logic [3:0] g2_window_top;
  logic [1:0] g2_window_tag;
  logic [7:0] g2_filter_col;
  logic       g2_filter_valid;
  logic       g2_filter_parity;
  logic [1:0] g2_filter_row;
  logic [7:0] g2d_write_col;
  logic       g2d_write_valid;
  logic [1:0] g2d_write_row;
  logic [1:0] g2d_write_tag;
  logic [7:0] g2d_b_col;
  logic       g2d_b_valid;
  logic [1:0] g2d_b_row;
  logic [3:0] g2d_b_top;
  logic [3:0] g2d_b_bottom;
  logic [1:0] g2d_b_tag;
  logic [7:0] g2d_tap_col;
  logic [1:0] g2d_tap_row;
  logic [3:0] g2d_tap_bottom;
  logic [3:0] g2d_tap_top;
  logic [1:0] g2d_tap_tag;
  logic [7:0] l1_filter_col;
  logic       l1_filter_valid;
  logic       l1_filter_parity;
  logic [1:0] l1_filter_row;

  dnr_position #(.ROW_LAG(3), .COLUMN_LAG(8)) u_l1_read_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (l1_read_column)
  );

  dnr_position #(.ROW_LAG(3), .COLUMN_LAG(9)) u_l1_write_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (l1_write_column),
    .valid_q     (l1_write_valid),
    .row_q       (l1_write_row),
    .g1_tag_q    (l1_write_tag)
  );

  dnr_position #(.ROW_LAG(7), .COLUMN_LAG(9)) u_reduce_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (reduce_col),
    .top_q       (reduce_top),
    .bottom_q    (reduce_bottom),
    .g1_tag_q    (reduce_tag)
  );

  dnr_position #(.ROW_LAG(5), .COLUMN_LAG(9)) u_expand1_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (expand1_col),
    .row_q       (expand1_row),
    .top_q       (expand1_top),
    .bottom_q    (expand1_bottom),
    .g1_tag_q    (expand1_tag)
  );

  dnr_position #(.ROW_LAG(11), .COLUMN_LAG(9)) u_lap1_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (lap1_col),
    .g1_tag_q    (lap1_tag)
  );

  dnr_position #(.ROW_LAG(7), .COLUMN_LAG(17)) u_g2_write_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (g2_write_col),
    .valid_q     (g2_write_valid),
    .row_q       (g2_write_row),
    .g2_tag_q    (g2_write_tag)
  );

  dnr_position #(.ROW_LAG(11), .COLUMN_LAG(8)) u_g2_read_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (g2_b_col),
    .valid_q     (g2_b_valid),
    .row_q       (g2_b_row),
    .top_q       (g2_b_top),
    .bottom_q    (g2_b_bottom),
    .g2_tag_q    (g2_b_tag)
  );

  dnr_position #(.ROW_LAG(11), .COLUMN_LAG(17)) u_g2_window_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (g2_window_col),
    .row_q       (g2_window_row),
    .top_q       (g2_window_top),
    .bottom_q    (g2_window_bottom),
    .g2_tag_q    (g2_window_tag)
  );

  dnr_position #(.ROW_LAG(11), .COLUMN_LAG(22)) u_g2_filter_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (g2_filter_col),
    .valid_q     (g2_filter_valid),
    .parity_q    (g2_filter_parity),
    .row_q       (g2_filter_row)
  );

  dnr_position #(.ROW_LAG(11), .COLUMN_LAG(33)) u_g2d_write_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (g2d_write_col),
    .valid_q     (g2d_write_valid),
    .row_q       (g2d_write_row),
    .g2_tag_q    (g2d_write_tag)
  );

  dnr_position #(.ROW_LAG(15), .COLUMN_LAG(27)) u_g2d_read_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (g2d_b_col),
    .valid_q     (g2d_b_valid),
    .row_q       (g2d_b_row),
    .top_q       (g2d_b_top),
    .bottom_q    (g2d_b_bottom),
    .g2_tag_q    (g2d_b_tag)
  );

  dnr_position #(.ROW_LAG(15), .COLUMN_LAG(33)) u_g2d_tap_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (g2d_tap_col),
    .row_q       (g2d_tap_row),
    .top_q       (g2d_tap_top),
    .bottom_q    (g2d_tap_bottom),
    .g2_tag_q    (g2d_tap_tag)
  );

  dnr_position #(.ROW_LAG(15), .COLUMN_LAG(41)) u_l1_filter_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (l1_filter_col),
    .valid_q     (l1_filter_valid),
    .parity_q    (l1_filter_parity),
    .row_q       (l1_filter_row)
  );

  // G1 LINE
  // One word holds the five G1 rows of one column, each in the field of its ring tag. Even
  // advances read the column, odd advances write it back with the new row in its field.
  logic        l1_read;
  logic        l1_write;
  logic [63:0] l1_wdata;
  logic [63:0] l1_rdata;
  logic [7:0]  l1_address;
  logic        l1_capture_clk;
  logic [59:0] l1_word_q;
  logic [11:0] l1_incoming_q;

  assign l1_read = ~l1_read_column[0];
  assign l1_write = ~l1_write_column[0] & l1_write_valid & ~l1_write_row[0];
  assign l1_address = l1_read ? {1'b0, l1_read_column[7:1]} : {1'b0, l1_write_column[7:1]};

  always_comb begin
    l1_wdata = {4'd0, l1_rdata[59:0]};
    for (int field = 0; field < 5; field++) begin
      if (l1_write_tag == 3'(field)) l1_wdata[12*field +: 12] = gauss1;
    end
  end

  dnr_sram_256x64 u_l1_line (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .ce          (advance & (l1_read | l1_write)),
    .we          (l1_write),
    .addr        (l1_address),
    .wdata       (l1_wdata),
    .rdata       (l1_rdata)
  );

  dnr_clock_gate u_l1_capture_gate (
    .clk        (clk),
    .enable     (advance & ~l1_write_column[0]),
    .test_enable(scan_en),
    .gated_clk  (l1_capture_clk)
  );

  always_ff @(posedge l1_capture_clk) begin
    l1_word_q <= l1_rdata[59:0];
    l1_incoming_q <= gauss1;
  end

  // G1 TAPS
  // The reduce takes G1 rows 2k-2 .. 2k+2, the expand rows m-1 .. m+1, clamped to the frame.
  // A row not yet in the line is the one arriving now. The field selects are worked out from
  // positions one column ahead and registered with the line word.
  logic [2:0]       reduce_top_rows;
  logic [2:0]       reduce_bottom_rows;
  logic [4:0][2:0]  reduce_field;
  logic [4:0]       reduce_arriving;
  logic [4:0][2:0]  reduce_field_q;
  logic [4:0]       reduce_arriving_q;
  logic [7:0]       reduce_col_q;
  logic [2:0]       expand1_top_rows;
  logic [2:0]       expand1_bottom_rows;
  logic [2:0][2:0]  expand1_field;
  logic             expand1_arriving;
  logic [2:0][2:0]  expand1_field_q;
  logic             expand1_arriving_q;
  logic             expand1_odd_q;
  logic [7:0]       expand1_col_q;
  logic [2:0]       lap1_field_q;
  logic [7:0]       lap1_col_q;

  assign reduce_top_rows = reduce_top[3:1];
  assign reduce_bottom_rows = reduce_bottom[3:1];

  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      logic signed [3:0] offset;
      offset = 4'(tap - 2);
      if (offset < -$signed({1'b0, reduce_top_rows})) offset = -$signed({1'b0, reduce_top_rows});
      if (offset > $signed({1'b0, reduce_bottom_rows})) offset = $signed({1'b0, reduce_bottom_rows});
      reduce_arriving[tap] = offset == 4'sd2;
      reduce_field[tap] = ring5(reduce_tag, offset[2:0]);
    end
  end

  assign expand1_top_rows = expand1_top[3:1];
  assign expand1_bottom_rows = expand1_bottom[3:1];

  always_comb begin
    expand1_field[1] = expand1_tag;
    expand1_field[0] = (expand1_top_rows == 3'd0) ? expand1_tag : ring5(expand1_tag, -3'sd1);
    expand1_field[2] = (expand1_bottom_rows == 3'd0) ? expand1_tag : ring5(expand1_tag, 3'sd1);
    expand1_arriving = (expand1_bottom_rows != 3'd0) & ~expand1_row[0];
  end

  always_ff @(posedge stage_clk) begin
    reduce_field_q <= reduce_field;
    reduce_arriving_q <= reduce_arriving;
    reduce_col_q <= reduce_col;
    expand1_field_q <= expand1_field;
    expand1_arriving_q <= expand1_arriving;
    expand1_odd_q <= expand1_row[0];
    expand1_col_q <= expand1_col;
    lap1_field_q <= lap1_tag;
    lap1_col_q <= lap1_col;
  end

  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      reduce_taps[tap] = reduce_arriving_q[tap] ? l1_incoming_q : field5(l1_word_q, reduce_field_q[tap]);
    end
    expand1_taps[0] = field5(l1_word_q, expand1_field_q[0]);
    expand1_taps[1] = field5(l1_word_q, expand1_field_q[1]);
    expand1_taps[2] = expand1_arriving_q ? l1_incoming_q : field5(l1_word_q, expand1_field_q[2]);
  end

  assign reduce_load = ~reduce_col_q[0];
  assign reduce_column = {1'b0, reduce_col_q[7:1]};
  assign reduce_last_centre = {width, 1'b0} - 8'd2;
  assign expand1_odd_row = expand1_odd_q;
  assign expand1_load = ~expand1_col_q[0];
  assign expand1_column = {1'b0, expand1_col_q[7:1]};
  assign gauss1_shift = ~lap1_col_q[0];
  assign gauss1_lap = field5(l1_word_q, lap1_field_q);

  // G2 LINE
  // Rows 0 to 2 hold G2 and rows 3 to 5 hold G2', by ring tag, 32 words of two samples each.
  // Each stream owns one residue of the advance count modulo 4: G2 reads 0, G2 writes 1,
  // G2' writes 2 and G2' reads 3, so no two accesses ever meet. Both reads of a word come
  // from one position, row B at column 0 and row A at column 4 of the word. When W / 4 is odd
  // the last column of every row is kept in a register instead, because its word would have
  // only four advances for two reads.
  logic        last_single;
  logic [7:0]  paired_columns;
  logic        g2_write;
  logic        g2_read_b;
  logic        g2_read_a;
  logic        g2d_write;
  logic        g2d_read_b;
  logic        g2d_read_a;
  logic [11:0] g2_pack_q;
  logic [1:0][11:0] g2d_pack_q;
  logic [2:0][11:0] g2_last_q;
  logic [2:0][11:0] g2d_last_q;
  logic [1:0]  g2_b_ring;
  logic [1:0]  g2_a_ring;
  logic [1:0]  g2d_b_ring;
  logic [1:0]  g2d_a_ring;
  logic        l2_ce;
  logic        l2_we;
  logic [7:0]  l2_address;
  logic [31:0] l2_wdata;
  logic [31:0] l2_rdata;

  assign last_single = width[0];
  assign paired_columns = {1'b0, width[6:1], 1'b0};

  assign g2_write = g2_write_valid & (g2_write_row == 2'd0) & (g2_write_col[2:0] == 3'd4);
  assign g2_read_b = g2_b_valid & ~g2_b_row[0] & (g2_b_col[2:0] == 3'd0) & ({2'b00, g2_b_col[7:3], 1'b0} < paired_columns);
  assign g2_read_a = g2_b_valid & ~g2_b_row[0] & (g2_b_col[2:0] == 3'd4) & ({2'b00, g2_b_col[7:3], 1'b0} < paired_columns);
  assign g2d_write = g2d_write_valid & (g2d_write_row == 2'd0) & (g2d_write_col[2:0] == 3'd5);
  assign g2d_read_b = g2d_b_valid & ~g2d_b_row[0] & (g2d_b_col[2:0] == 3'd0) & ({2'b00, g2d_b_col[7:3], 1'b0} < paired_columns);
  assign g2d_read_a = g2d_b_valid & ~g2d_b_row[0] & (g2d_b_col[2:0] == 3'd4) & ({2'b00, g2d_b_col[7:3], 1'b0} < paired_columns);

  // Rows kk-1 and kk where the row is a multiple of 4, else kk and kk+1, clamped to the frame.
  assign g2_b_ring = (g2_b_row[1] | (g2_b_top[3:2] == 2'd0)) ? g2_b_tag : ring3(g2_b_tag, -2'sd1);
  assign g2_a_ring = (~g2_b_row[1] | (g2_b_bottom[3:2] == 2'd0)) ? g2_b_tag : ring3(g2_b_tag, 2'sd1);
  assign g2d_b_ring = (g2d_b_row[1] | (g2d_b_top[3:2] == 2'd0)) ? g2d_b_tag : ring3(g2d_b_tag, -2'sd1);
  assign g2d_a_ring = (~g2d_b_row[1] | (g2d_b_bottom[3:2] == 2'd0)) ? g2d_b_tag : ring3(g2d_b_tag, 2'sd1);

  always_comb begin
    l2_ce = 1'b0;
    l2_we = 1'b0;
    l2_address = 8'd0;
    l2_wdata = {8'd0, gauss2, g2_pack_q};
    if (g2_write) begin
      l2_ce = 1'b1;
      l2_we = 1'b1;
      l2_address = {1'b0, g2_write_tag, g2_write_col[7:3]};
    end else if (g2_read_b | g2_read_a) begin
      l2_ce = 1'b1;
      l2_address = {1'b0, g2_read_b ? g2_b_ring : g2_a_ring, g2_b_col[7:3]};
    end else if (g2d_write) begin
      l2_ce = 1'b1;
      l2_we = 1'b1;
      l2_address = {3'(g2d_write_tag) + 3'd3, g2d_write_col[7:3]};
      l2_wdata = {8'd0, g2d_pack_q[1], g2d_pack_q[0]};
    end else if (g2d_read_b | g2d_read_a) begin
      l2_ce = 1'b1;
      l2_address = {3'(g2d_read_b ? g2d_b_ring : g2d_a_ring) + 3'd3, g2d_b_col[7:3]};
    end
  end

  dnr_sram_256x32 u_l2_line (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .ce          (advance & l2_ce),
    .we          (l2_we),
    .addr        (l2_address),
    .wdata       (l2_wdata),
    .rdata       (l2_rdata)
  );

  // G2 AND G2' PACKING
  logic g2_pack_clk;
  logic g2d_pack_clk;
  logic g2_last_write;
  logic g2d_last_write;
  logic last_clk;

  assign g2_last_write = g2_write_valid & (g2_write_row == 2'd0) & last_single & (g2_write_col == 8'({width - 7'd1, 2'b00}));
  assign g2d_last_write = g2d_write_valid & (g2d_write_row == 2'd0) & last_single
                          & (g2d_write_col == 8'({width - 7'd1, 2'b00}));

  dnr_clock_gate u_g2_pack_gate (
    .clk        (clk),
    .enable     (advance & (g2_write_col[2:0] == 3'd0)),
    .test_enable(scan_en),
    .gated_clk  (g2_pack_clk)
  );

  dnr_clock_gate u_g2d_pack_gate (
    .clk        (clk),
    .enable     (advance & (g2d_write_col[1:0] == 2'd0)),
    .test_enable(scan_en),
    .gated_clk  (g2d_pack_clk)
  );

  dnr_clock_gate u_last_gate (
    .clk        (clk),
    .enable     (advance & (g2_last_write | g2d_last_write)),
    .test_enable(scan_en),
    .gated_clk  (last_clk)
  );

  always_ff @(posedge g2_pack_clk) begin
    g2_pack_q <= gauss2;
  end

  always_ff @(posedge g2d_pack_clk) begin
    g2d_pack_q[g2d_write_col[2]] <= filtered[11:0];
  end

  always_ff @(posedge last_clk) begin
    if (g2_last_write) g2_last_q[g2_write_tag] <= gauss2;
    if (g2d_last_write) g2d_last_q[g2d_write_tag] <= filtered[11:0];
  end

  // G2 AND G2' UNPACKING
  // Each read fills a two-sample register that steps every four advances. Row B is read four
  // advances before row A, so its samples pass one more register.
  logic [1:0][11:0] g2_b_word_q;
  logic [1:0][11:0] g2_a_word_q;
  logic [11:0]      g2_b_late_q;
  logic [1:0][11:0] g2d_b_word_q;
  logic [1:0][11:0] g2d_a_word_q;
  logic [11:0]      g2d_b_late_q;

  logic g2_unpack_clk;
  logic g2d_unpack_clk;

  dnr_clock_gate u_g2_unpack_gate (
    .clk        (clk),
    .enable     (advance & (g2_b_col[1:0] == 2'd1)),
    .test_enable(scan_en),
    .gated_clk  (g2_unpack_clk)
  );

  dnr_clock_gate u_g2d_unpack_gate (
    .clk        (clk),
    .enable     (advance & (g2d_b_col[1:0] == 2'd1)),
    .test_enable(scan_en),
    .gated_clk  (g2d_unpack_clk)
  );

  always_ff @(posedge g2_unpack_clk) begin
    g2_b_late_q <= g2_b_word_q[0];
    if (~g2_b_col[2]) begin
      g2_b_word_q <= {l2_rdata[23:12], l2_rdata[11:0]};
      g2_a_word_q[0] <= g2_a_word_q[1];
    end else begin
      g2_b_word_q[0] <= g2_b_word_q[1];
      g2_a_word_q <= {l2_rdata[23:12], l2_rdata[11:0]};
    end
  end

  always_ff @(posedge g2d_unpack_clk) begin
    g2d_b_late_q <= g2d_b_word_q[0];
    if (~g2d_b_col[2]) begin
      g2d_b_word_q <= {l2_rdata[23:12], l2_rdata[11:0]};
      g2d_a_word_q[0] <= g2d_a_word_q[1];
    end else begin
      g2d_b_word_q[0] <= g2d_b_word_q[1];
      g2d_a_word_q <= {l2_rdata[23:12], l2_rdata[11:0]};
    end
  end

  // The consumers take the last column of an odd W / 4 from the registers.
  logic [11:0] g2_b_now;
  logic [11:0] g2_a_now;
  logic [11:0] g2d_b_now;
  logic [11:0] g2d_a_now;
  logic [1:0]  g2_b_last_ring;
  logic [1:0]  g2_a_last_ring;
  logic [1:0]  g2d_b_last_ring;
  logic [1:0]  g2d_a_last_ring;

  assign g2_b_last_ring = (g2_window_row[1] | (g2_window_top[3:2] == 2'd0)) ? g2_window_tag : ring3(g2_window_tag, -2'sd1);
  assign g2_a_last_ring = (~g2_window_row[1] | (g2_window_bottom[3:2] == 2'd0)) ? g2_window_tag : ring3(g2_window_tag, 2'sd1);
  assign g2d_b_last_ring = (g2d_tap_row[1] | (g2d_tap_top[3:2] == 2'd0)) ? g2d_tap_tag : ring3(g2d_tap_tag, -2'sd1);
  assign g2d_a_last_ring = (~g2d_tap_row[1] | (g2d_tap_bottom[3:2] == 2'd0)) ? g2d_tap_tag : ring3(g2d_tap_tag, 2'sd1);

  assign g2_b_now = (last_single & (g2_window_col == 8'({width - 7'd1, 2'b00}))) ? g2_last_q[g2_b_last_ring] : g2_b_late_q;
  assign g2_a_now = (last_single & (g2_window_col == 8'({width - 7'd1, 2'b00}))) ? g2_last_q[g2_a_last_ring] : g2_a_word_q[0];
  assign g2d_b_now = (last_single & (g2d_tap_col == 8'({width - 7'd1, 2'b00}))) ? g2d_last_q[g2d_b_last_ring] : g2d_b_late_q;
  assign g2d_a_now = (last_single & (g2d_tap_col == 8'({width - 7'd1, 2'b00}))) ? g2d_last_q[g2d_a_last_ring] : g2d_a_word_q[0];

  // G2 WINDOW
  // Rows B, A and the arriving row, three columns each, stepped when a G2 column arrives. The
  // arriving row is replaced by row A below the last row. The window shifts raw columns, and the
  // filter input repeats the edge column past the frame edges, because with W = P the first
  // column of the next row follows the last column at once.
  logic             g2_step;
  logic [2:0][2:0][11:0] g2_window_q;   // [row B, A, arriving][column -1, 0, +1]
  logic [7:0]       g2_newest_q;
  logic             g2_window_first_q;
  logic             g2_window_last_q;
  logic [2:0][11:0] g2_new;

  assign g2_step = g2_window_col[1:0] == 2'd0;
  assign g2_new[0] = g2_b_now;
  assign g2_new[1] = g2_a_now;
  assign g2_new[2] = (g2_window_bottom[3:2] == 2'd0) ? g2_a_now : gauss2;

  logic             g2_window_clk;

  dnr_clock_gate u_g2_window_gate (
    .clk        (clk),
    .enable     (advance & g2_step),
    .test_enable(scan_en),
    .gated_clk  (g2_window_clk)
  );

  always_ff @(posedge g2_window_clk) begin
    g2_newest_q <= {2'b00, g2_window_col[7:2]};
    g2_window_first_q <= g2_newest_q == 8'd0;
    g2_window_last_q <= g2_newest_q == last_level2_column;
    for (int row = 0; row < 3; row++) begin
      g2_window_q[row] <= {g2_new[row], g2_window_q[row][2:1]};
    end
  end

  // E(G2) TAPS
  // One advance after each step the newest column is complete. Rows kk-1, kk, kk+1 weigh 1, 6, 1
  // where the row is a multiple of 4, else rows kk and kk+1 weigh 4 and 4.
  assign expand2_load = g2_window_col[1:0] == 2'd1;
  assign expand2_column = {2'b00, g2_window_col[7:2]};
  assign expand2_odd_row = g2_window_row[1];
  assign expand2_taps[0] = g2_window_q[0][2];
  assign expand2_taps[1] = g2_window_row[1] ? g2_window_q[0][2] : g2_window_q[1][2];
  assign expand2_taps[2] = g2_window_row[1] ? g2_window_q[1][2] : g2_window_q[2][2];

  // E(G2') TAPS
  logic [2:0][11:0] expand3_taps_q;
  logic             expand3_load_q;
  logic [7:0]       expand3_column_q;
  logic             expand3_odd_q;

  always_ff @(posedge stage_clk) begin
    if (reset_active) expand3_load_q <= 1'b0;
    else expand3_load_q <= g2d_tap_col[1:0] == 2'd0;
    expand3_column_q <= {2'b00, g2d_tap_col[7:2]};
    expand3_odd_q <= g2d_tap_row[1];
    if (g2d_tap_row[1]) begin
      expand3_taps_q <= {g2d_a_now, g2d_b_now, g2d_b_now};
    end else begin
      expand3_taps_q[0] <= g2d_b_now;
      expand3_taps_q[1] <= g2d_a_now;
      expand3_taps_q[2] <= (g2d_tap_bottom[3:2] == 2'd0) ? g2d_a_now : filtered[11:0];
    end
  end

  assign expand3_load = expand3_load_q;
  assign expand3_column = expand3_column_q;
  assign expand3_odd_row = expand3_odd_q;
  assign expand3_taps = expand3_taps_q;

  // COARSE FILTER INPUT
  // G2 takes the advances two after a multiple of 4 and L1 the odd ones, each with its own
  // level settings; the inputs are registered once more in front of the filter.
  logic        g2_slot;
  logic        l1_slot;
  logic [21:0] g2_setting;
  logic [21:0] l1_setting;
  logic [11:0] level1_intensity_q;

  assign g2_slot = g2_filter_col[1:0] == 2'd0;
  assign l1_slot = ~l1_filter_col[0];
  assign g2_setting = level[g2_filter_parity][65:44];
  assign l1_setting = level[l1_filter_parity][43:22];

  always_ff @(posedge stage_clk) begin
    level1_intensity_q <= level1_intensity;
  end

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      filter_valid_q <= 1'b0;
      filter_sel_q <= 1'b0;
    end else if (g2_slot) begin
      filter_valid_q <= g2_filter_valid & (g2_filter_row == 2'd0) & (g2_filter_col[7:2] < width[5:0] | width[6]);
      filter_sel_q <= 1'b1;
    end else begin
      filter_valid_q <= l1_slot & l1_filter_valid & ~l1_filter_row[0] & (l1_filter_col[7:2] < width[5:0] | width[6]);
      filter_sel_q <= 1'b0;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (g2_slot) begin
      for (int row = 0; row < 3; row++) begin
        filter_window_q[13*(3*row) +: 13] <= {1'b0, g2_window_first_q ? g2_window_q[row][1] : g2_window_q[row][0]};
        filter_window_q[13*(3*row+1) +: 13] <= {1'b0, g2_window_q[row][1]};
        filter_window_q[13*(3*row+2) +: 13] <= {1'b0, g2_window_last_q ? g2_window_q[row][1] : g2_window_q[row][2]};
      end
      filter_intensity_q <= g2_window_q[1][1];
      {filter_s_q, filter_b_q, filter_a_q} <= g2_setting;
    end else begin
      filter_window_q <= level1_window;
      filter_intensity_q <= level1_intensity_q;
      {filter_s_q, filter_b_q, filter_a_q} <= l1_setting;
    end
  end

endmodule
