// Fine Laplacian delay and the level-1 L1 and G1' rows, in the two delay macros.
module dnr_lap_delay (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic [7:0]        input_column,
  input  logic [17:0][25:0] row_history,
  input  logic [6:0]        width,            // W / 4
  input  logic [1:0][65:0]  level,

  input  logic signed [12:0] lap0,            // L0 of fine column x in advance x + 15
  input  logic signed [12:0] lap1,            // L1 of level-1 column i in advance 2i + 25
  input  logic [11:0]       denoised1,        // G1' of level-1 column i in advance 2i + 53

  output logic              fine_valid,       // fine filter input, centre x in advance x + 58
  output logic [9*13-1:0]   fine_window,
  output logic [7:0]        fine_a,
  output logic [9:0]        fine_b,
  output logic [3:0]        fine_s,
  output logic [8:0][12:0]  level1_window_q,  // L1 window of level-1 column i in advances 2i + 41, 2i + 42
  output logic              expand_load,      // G1' taps for E(G1') and the steering gradients
  output logic [7:0]        expand_column,
  output logic              expand_odd_row,
  output logic [2:0][11:0]  expand_taps
);

  // RING ARITHMETIC
  function automatic logic [3:0] ring14(input logic [3:0] tag, input logic signed [1:0] offset);
    logic signed [5:0] value;
    value = $signed({2'b00, tag}) + 6'(offset);
    if (value < 0) value = value + 6'sd14;
    if (value > 6'sd13) value = value - 6'sd14;
    return value[3:0];
  endfunction

  function automatic logic [1:0] ring3(input logic [1:0] tag, input logic signed [1:0] offset);
    logic signed [3:0] value;
    value = $signed({2'b00, tag}) + 4'(offset);
    if (value < 0) value = value + 4'sd3;
    if (value > 4'sd2) value = value - 4'sd3;
    return value[1:0];
  endfunction

  logic stage_clk;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  logic [7:0] last_fine_column;
  logic [7:0] last_level1_column;

  assign last_fine_column = 8'({width, 2'b00} - 9'd1);
  assign last_level1_column = {width, 1'b0} - 8'd1;

  // POSITIONS
  logic [7:0] pair_read_col;
  logic [7:0] l1_window_col;
  logic [3:0] l1_window_top;
  logic [3:0] l1_window_bottom;
  logic [1:0] l1_window_tag;
  logic [7:0] l1_insert_col;
  logic       l1_insert_valid;
  logic [1:0] l1_insert_row;
  logic [1:0] l1_insert_tag;
  logic [7:0] tap_col;
  logic [1:0] tap_row;
  logic [3:0] tap_top;
  logic [3:0] tap_bottom;
  logic [2:0] tap_tag;
  logic [7:0] pair_write_col;
  logic       pair_write_valid;
  logic [1:0] pair_write_row;
  logic [2:0] pair_write_tag;
  logic [7:0] lap_read_col;
  logic       lap_read_valid;
  logic [3:0] lap_read_top;
  logic [3:0] lap_read_bottom;
  logic [3:0] lap_read_tag;
  logic       lap_write_valid;
  logic [3:0] lap_write_tag;
  logic [7:0] lap_window_col;
  logic [3:0] lap_window_top;
  logic [3:0] lap_window_bottom;
  logic [7:0] fine_col;
  logic       fine_row_valid;
  logic       fine_parity;

  dnr_position #(.ROW_LAG(15), .COLUMN_LAG(36)) u_pair_read_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (pair_read_col)
  );

  dnr_position #(.ROW_LAG(15), .COLUMN_LAG(38)) u_l1_window_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (l1_window_col),
    .top_q       (l1_window_top),
    .bottom_q    (l1_window_bottom),
    .l1_tag_q    (l1_window_tag)
  );

  dnr_position #(.ROW_LAG(11), .COLUMN_LAG(41)) u_l1_insert_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (l1_insert_col),
    .valid_q     (l1_insert_valid),
    .row_q       (l1_insert_row),
    .l1_tag_q    (l1_insert_tag)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(53)) u_tap_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (tap_col),
    .row_q       (tap_row),
    .top_q       (tap_top),
    .bottom_q    (tap_bottom),
    .cell_tag_q  (tap_tag)
  );

  dnr_position #(.ROW_LAG(15), .COLUMN_LAG(55)) u_pair_write_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (pair_write_col),
    .valid_q     (pair_write_valid),
    .row_q       (pair_write_row),
    .cell_tag_q  (pair_write_tag)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(53)) u_lap_read_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (lap_read_col),
    .valid_q     (lap_read_valid),
    .top_q       (lap_read_top),
    .bottom_q    (lap_read_bottom),
    .lap_tag_q   (lap_read_tag)
  );

  dnr_position #(.ROW_LAG(5), .COLUMN_LAG(53)) u_lap_write_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .valid_q     (lap_write_valid),
    .lap_tag_q   (lap_write_tag)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(56)) u_lap_window_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (lap_window_col),
    .top_q       (lap_window_top),
    .bottom_q    (lap_window_bottom)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(57)) u_fine_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (fine_col),
    .valid_q     (fine_row_valid),
    .parity_q    (fine_parity)
  );

  // MACRO SCHEDULE
  // Each access kind owns one residue of the advance count modulo 4: level-1 reads 0, the L0
  // write with the read of row r+1 1, the reads of rows r-1 and r 2, and level-1 writes 3.
  // Paired accesses always fall on different macros, because the L0 ring tag alternates
  // between the macros and the write is twelve tags after row r.
  logic [1:0]         ce;
  logic [1:0]         we;
  logic [1:0][7:0]    address;
  logic [1:0][127:0]  wdata;
  logic [1:0][127:0]  rdata;

  logic               pair_read;
  logic [4:1]         pair_changed_q;   // the word took a new L1 row
  logic [5:0]         pair_read_index;
  logic               pair_write;
  logic [5:0]         pair_write_index;
  logic [125:0]       pair_write_word;
  logic               lap_write;
  logic [127:0]       lap_write_word;
  logic               lap_read_low;
  logic               lap_read_high;
  logic [3:0]         lap_above_tag;
  logic [3:0]         lap_below_tag;
  logic               lap_top_edge;
  logic               lap_bottom_edge;

  assign pair_read = pair_read_col[1:0] == 2'd0;
  assign pair_read_index = pair_read_col[7:2];
  assign pair_write = (pair_write_col[1:0] == 2'd0) & (pair_changed_q[4] | (pair_write_valid & ~pair_write_row[0]));
  assign pair_write_index = pair_write_col[7:2];
  assign lap_top_edge = lap_read_top == 4'd0;
  assign lap_bottom_edge = lap_read_bottom == 4'd0;
  assign lap_above_tag = ring14(lap_read_tag, -2'sd1);
  assign lap_below_tag = ring14(lap_read_tag, 2'sd1);
  assign lap_write = (lap_read_col[2:0] == 3'd0) & lap_write_valid;
  assign lap_read_low = (lap_read_col[2:0] == 3'd0) & lap_read_valid & ~lap_bottom_edge;
  assign lap_read_high = (lap_read_col[2:0] == 3'd1) & lap_read_valid;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      ce[macro] = 1'b0;
      we[macro] = 1'b0;
      address[macro] = 8'd0;
      wdata[macro] = {2'b00, pair_write_word};
      if (pair_read & (pair_read_index[0] == macro[0])) begin
        ce[macro] = 1'b1;
        address[macro] = {3'b111, pair_read_index[5:1]};
      end
      if (pair_write & (pair_write_index[0] == macro[0])) begin
        ce[macro] = 1'b1;
        we[macro] = 1'b1;
        address[macro] = {3'b111, pair_write_index[5:1]};
      end
      if (lap_write & (lap_write_tag[0] == macro[0])) begin
        ce[macro] = 1'b1;
        we[macro] = 1'b1;
        address[macro] = {lap_write_tag[3:1], lap_read_col[7:3]};
        wdata[macro] = lap_write_word;
      end
      if (lap_read_low & (lap_below_tag[0] == macro[0])) begin
        ce[macro] = 1'b1;
        address[macro] = {lap_below_tag[3:1], lap_read_col[7:3]};
      end
      if (lap_read_high & (lap_read_tag[0] == macro[0])) begin
        ce[macro] = 1'b1;
        address[macro] = {lap_read_tag[3:1], lap_read_col[7:3]};
      end
      if (lap_read_high & ~lap_top_edge & (lap_above_tag[0] == macro[0])) begin
        ce[macro] = 1'b1;
        address[macro] = {lap_above_tag[3:1], lap_read_col[7:3]};
      end
    end
  end

  dnr_sram_256x128 u_lap_delay0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .ce          (advance & ce[0]),
    .we          (we[0]),
    .addr        (address[0]),
    .wdata       (wdata[0]),
    .rdata       (rdata[0])
  );

  dnr_sram_256x128 u_lap_delay1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .ce          (advance & ce[1]),
    .we          (we[1]),
    .addr        (address[1]),
    .wdata       (wdata[1]),
    .rdata       (rdata[1])
  );

  // L0 WRITE
  // L0 is delayed to the read position so that the write of row r+12 and the reads of rows
  // r-1 .. r+1 form one stream; the last eight stages hold the word being written.
  logic [37:0][12:0] lap_delay_q;

  always_ff @(posedge stage_clk) begin
    lap_delay_q <= {lap_delay_q[36:0], lap0};
  end

  always_comb begin
    lap_write_word = '0;
    for (int sample = 0; sample < 8; sample++) begin
      lap_write_word[16*sample +: 13] = lap_delay_q[37-sample];
    end
  end

  // L0 READ
  // Rows r-1 and r arrive one advance after row r+1, which passes one more register. Every row
  // then leaves its eight-sample register one sample an advance.
  logic [7:0][12:0] above_word_q;
  logic [7:0][12:0] centre_word_q;
  logic [7:0][12:0] below_word_q;
  logic [12:0]      below_late_q;
  logic [127:0]     above_rdata;
  logic [127:0]     centre_rdata;
  logic [127:0]     below_rdata;

  assign above_rdata = rdata[lap_above_tag[0]];
  assign centre_rdata = rdata[lap_read_tag[0]];
  assign below_rdata = rdata[lap_below_tag[0]];

  always_ff @(posedge stage_clk) begin
    for (int sample = 0; sample < 8; sample++) begin
      if (lap_read_col[2:0] == 3'd2) begin
        above_word_q[sample] <= above_rdata[16*sample +: 13];
        centre_word_q[sample] <= centre_rdata[16*sample +: 13];
      end else begin
        above_word_q[sample] <= sample < 7 ? above_word_q[(sample+1)%8] : 13'd0;
        centre_word_q[sample] <= sample < 7 ? centre_word_q[(sample+1)%8] : 13'd0;
      end
      if (lap_read_col[2:0] == 3'd1) below_word_q[sample] <= below_rdata[16*sample +: 13];
      else below_word_q[sample] <= sample < 7 ? below_word_q[(sample+1)%8] : 13'd0;
    end
    below_late_q <= below_word_q[0];
  end

  // L0 WINDOW
  // Rows past the top and bottom repeat row r, columns past the edges repeat the edge column.
  logic [2:0][2:0][12:0] lap_window_q;   // [row r-1, r, r+1][column x-1, x, x+1]
  logic [7:0]            lap_loaded_q;
  logic                  lap_first_q;
  logic                  lap_last_q;
  logic [2:0][12:0]      lap_new;

  assign lap_new[1] = centre_word_q[0];
  assign lap_new[0] = lap_window_top == 4'd0 ? centre_word_q[0] : above_word_q[0];
  assign lap_new[2] = lap_window_bottom == 4'd0 ? centre_word_q[0] : below_late_q;

  // The window shifts raw columns; the edge columns are repeated at its output.
  always_ff @(posedge stage_clk) begin
    lap_loaded_q <= lap_window_col;
    lap_first_q <= lap_loaded_q == 8'd0;
    lap_last_q <= lap_loaded_q == last_fine_column;
    for (int row = 0; row < 3; row++) begin
      lap_window_q[row] <= {lap_new[row], lap_window_q[row][2:1]};
    end
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      fine_window[13*(3*row) +: 13] = lap_first_q ? lap_window_q[row][1] : lap_window_q[row][0];
      fine_window[13*(3*row+1) +: 13] = lap_window_q[row][1];
      fine_window[13*(3*row+2) +: 13] = lap_last_q ? lap_window_q[row][1] : lap_window_q[row][2];
    end
  end

  // The filter's valid and settings are registered one column ahead, so that its first stage
  // starts from registers.
  logic        fine_valid_q;
  logic [21:0] fine_setting_q;

  always_ff @(posedge stage_clk) begin
    if (reset_active) fine_valid_q <= 1'b0;
    else fine_valid_q <= fine_row_valid & (fine_col <= last_fine_column);
    fine_setting_q <= level[fine_parity][21:0];
  end

  assign fine_valid = fine_valid_q;
  assign {fine_s, fine_b, fine_a} = fine_setting_q;

  // LEVEL-1 WORDS
  // A word holds two level-1 columns, each with three L1 rows and two G1' rows in the fields of
  // their ring tags: L1 field f in bits 13f+12:13f, G1' field g in bits 39+12g+11:39+12g. A word
  // read in advance 4q+36 feeds the L1 window, takes the new L1 row on its way, feeds the G1'
  // taps and is written back in advance 4q+55 with the new G1' row.
  logic [4:0][125:0] pair_q;      // stage k holds pair q in advances 4q+38+4k .. 4q+41+4k
  logic              pair_read_macro_q;
  logic [7:0][12:0]  lap1_delay_q;
  logic [125:0]      inserted;

  logic              pair_clk;
  logic              lap1_clk;

  dnr_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     ((advance & (pair_read_col[1:0] == 2'd1)) | reset_active),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  dnr_clock_gate u_lap1_gate (
    .clk        (clk),
    .enable     (advance & ~l1_insert_col[0]),
    .test_enable(scan_en),
    .gated_clk  (lap1_clk)
  );

  always_ff @(posedge stage_clk) begin
    pair_read_macro_q <= pair_read_index[0];
  end

  always_ff @(posedge lap1_clk) begin
    lap1_delay_q <= {lap1_delay_q[6:0], lap1};
  end

  always_comb begin
    inserted = pair_q[0];
    for (int row = 0; row < 3; row++) begin
      if (l1_insert_valid & ~l1_insert_row[0] & (l1_insert_tag == 2'(row))) begin
        inserted[13*row +: 13] = lap1_delay_q[7];
        inserted[63 + 13*row +: 13] = lap1_delay_q[6];
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_q[0] <= rdata[pair_read_macro_q][125:0];
    pair_q[1] <= inserted;
    pair_q[4:2] <= pair_q[3:1];
  end

  always_ff @(posedge pair_clk) begin
    if (reset_active) pair_changed_q <= '0;
    else pair_changed_q <= {pair_changed_q[3:1], l1_insert_valid & ~l1_insert_row[0]};
  end

  // G1' WRITE-BACK
  logic [11:0] denoised_late_q;

  logic        late_clk;

  dnr_clock_gate u_late_gate (
    .clk        (clk),
    .enable     (advance & ~tap_col[0]),
    .test_enable(scan_en),
    .gated_clk  (late_clk)
  );

  always_ff @(posedge late_clk) begin
    denoised_late_q <= denoised1;
  end

  always_comb begin
    pair_write_word = pair_q[4];
    for (int row = 0; row < 2; row++) begin
      if (pair_write_valid & ~pair_write_row[0] & (pair_write_tag[0] == row[0])) begin
        pair_write_word[39 + 12*row +: 12] = denoised_late_q;
        pair_write_word[63 + 39 + 12*row +: 12] = denoised1;
      end
    end
  end

  // L1 WINDOW
  logic [7:0]            l1_loaded_q;
  logic                  l1_first_q;
  logic                  l1_last_q;
  logic [2:0][12:0]      l1_new;
  logic [62:0]           l1_column;
  logic [1:0]            l1_above;
  logic [1:0]            l1_below;
  logic [2:0][2:0][12:0] l1_window_q;

  assign l1_column = l1_window_col[1] ? pair_q[0][125:63] : pair_q[0][62:0];
  assign l1_above = (l1_window_top[3:1] == 3'd0) ? l1_window_tag : ring3(l1_window_tag, -2'sd1);
  assign l1_below = (l1_window_bottom[3:1] == 3'd0) ? l1_window_tag : ring3(l1_window_tag, 2'sd1);
  assign l1_new[0] = l1_column[13*l1_above +: 13];
  assign l1_new[1] = l1_column[13*l1_window_tag +: 13];
  assign l1_new[2] = l1_column[13*l1_below +: 13];

  logic                  l1_window_clk;

  dnr_clock_gate u_l1_window_gate (
    .clk        (clk),
    .enable     (advance & ~l1_window_col[0]),
    .test_enable(scan_en),
    .gated_clk  (l1_window_clk)
  );

  always_ff @(posedge l1_window_clk) begin
    l1_loaded_q <= {1'b0, l1_window_col[7:1]};
    l1_first_q <= l1_loaded_q == 8'd0;
    l1_last_q <= l1_loaded_q == last_level1_column;
    for (int row = 0; row < 3; row++) begin
      l1_window_q[row] <= {l1_new[row], l1_window_q[row][2:1]};
    end
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      level1_window_q[3*row] = l1_first_q ? l1_window_q[row][1] : l1_window_q[row][0];
      level1_window_q[3*row+1] = l1_window_q[row][1];
      level1_window_q[3*row+2] = l1_last_q ? l1_window_q[row][1] : l1_window_q[row][2];
    end
  end

  // G1' TAPS
  // Rows m-1, m and m+1 for an even row, else m and m+1, clamped to the frame. For an even row
  // m+1 is the row being made now. The selects come from a position one column ahead.
  logic [7:0]  tap_col_q;
  logic        tap_field_q;       // G1' field of row m
  logic        tap_up_other_q;    // row m-1 is in the other field
  logic        tap_down_other_q;  // row m+1 is in the other field
  logic        tap_down_new_q;    // row m+1 is the one being made
  logic        tap_odd_q;
  logic [62:0] tap_column;
  logic [11:0] tap_same;
  logic [11:0] tap_other;

  always_ff @(posedge stage_clk) begin
    tap_col_q <= tap_col;
    tap_field_q <= tap_tag[0];
    tap_up_other_q <= tap_top[3:1] != 3'd0;
    tap_down_other_q <= (tap_bottom[3:1] != 3'd0) & tap_row[0];
    tap_down_new_q <= (tap_bottom[3:1] != 3'd0) & ~tap_row[0];
    tap_odd_q <= tap_row[0];
  end

  assign tap_column = tap_col_q[1] ? pair_q[4][125:63] : pair_q[4][62:0];
  assign tap_same = tap_field_q ? tap_column[62:51] : tap_column[50:39];
  assign tap_other = tap_field_q ? tap_column[50:39] : tap_column[62:51];

  assign expand_load = ~tap_col_q[0];
  assign expand_column = {1'b0, tap_col_q[7:1]};
  assign expand_odd_row = tap_odd_q;
  assign expand_taps[1] = tap_same;
  assign expand_taps[0] = tap_up_other_q ? tap_other : tap_same;

  always_comb begin
    if (tap_down_new_q) expand_taps[2] = denoised_late_q;
    else if (tap_down_other_q) expand_taps[2] = tap_other;
    else expand_taps[2] = tap_same;
  end

endmodule
