// Colour-difference lines, gradient steering and the Bayer output.
module dnr_remosaic (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              advance,
  input  logic [7:0]        input_column,
  input  logic [17:0][25:0] row_history,
  input  logic [6:0]        width,          // W / 4
  input  logic signed [11:0] diff,          // D of the cell ending at fine column x in advance x + 4
  input  logic              gradient_load,  // G1' rows m-1, m, m+1 of level-1 column i in advance 2i + 54
  input  logic [2:0][11:0]  gradient_taps,
  input  logic [11:0]       gauss,          // G0' of fine column x in advance x + 69
  output logic              out_valid,
  output logic [9:0]        out_data,
  output logic              out_user,
  output logic              out_last,
  output logic              out_frame_last
);

  // RING ARITHMETIC
  function automatic logic [2:0] ring8(input logic [2:0] tag, input logic signed [1:0] offset);
    return tag + 3'(offset);
  endfunction

  logic stage_clk;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  logic [7:0] last_fine_column;
  logic [7:0] last_cell_column;

  assign last_fine_column = 8'({width, 2'b00} - 9'd1);
  assign last_cell_column = {width, 1'b0} - 8'd1;

  // POSITIONS
  logic [7:0] diff_write_col;
  logic       diff_write_valid;
  logic [1:0] diff_write_row;
  logic [2:0] diff_write_tag;
  logic [7:0] diff_read_col;
  logic       diff_read_valid;
  logic [3:0] diff_read_top;
  logic [3:0] diff_read_bottom;
  logic [2:0] diff_read_tag;
  logic [7:0] cell_col;
  logic [7:0] steer_col;
  logic       steer_valid;
  logic [1:0] steer_row;
  logic [7:0] pick_col;
  logic [1:0] pick_row;
  logic [7:0] out_col;
  logic       out_row_valid;
  logic [3:0] out_top;
  logic [3:0] out_bottom;

  dnr_position #(.ROW_LAG(6), .COLUMN_LAG(9)) u_diff_write_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (diff_write_col),
    .valid_q     (diff_write_valid),
    .row_q       (diff_write_row),
    .cell_tag_q  (diff_write_tag)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(61)) u_diff_read_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (diff_read_col),
    .valid_q     (diff_read_valid),
    .top_q       (diff_read_top),
    .bottom_q    (diff_read_bottom),
    .cell_tag_q  (diff_read_tag)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(65)) u_cell_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (cell_col)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(56)) u_steer_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (steer_col),
    .valid_q     (steer_valid),
    .row_q       (steer_row)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(67)) u_pick_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (pick_col),
    .row_q       (pick_row)
  );

  dnr_position #(.ROW_LAG(17), .COLUMN_LAG(69)) u_out_position (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .input_column(input_column),
    .row_history (row_history),
    .column_q    (out_col),
    .valid_q     (out_row_valid),
    .top_q       (out_top),
    .bottom_q    (out_bottom)
  );

  // D TRANSPORT
  // Five registers carry D from the raw window to the line, which sits next to the output.
  logic [4:0][11:0]        diff_pipe_q;
  logic signed [11:0]      diff_now;

  always_ff @(posedge stage_clk) begin
    diff_pipe_q <= {diff_pipe_q[3:0], diff};
  end

  assign diff_now = diff_pipe_q[4];

  // D LINE
  // Eight D rows by ring tag, 32 words of four cells each. The write owns residue 0 of the
  // advance count modulo 4; the three reads of a word fall in its first three columns, in
  // residues 1, 2 and 3, so a last word of only two cells needs no extra advances.
  logic [2:0][11:0] diff_pack_q;      // newest first
  logic             diff_write;
  logic             diff_read;
  logic [2:0]       diff_ring;
  logic [2:0]       above_ring;
  logic [2:0]       below_ring;
  logic [7:0]       diff_address;
  logic [63:0]      diff_wdata;
  logic [63:0]      diff_rdata;

  assign diff_write = diff_write_valid & ~diff_write_row[0]
                      & ((diff_write_col[2:0] == 3'd7) | ((diff_write_col == last_fine_column) & (diff_write_col[2:0] == 3'd3)));
  // The last word of a row with W / 4 odd holds two cells.
  assign diff_wdata = (diff_write_col[2:0] == 3'd7) ? {16'd0, diff_now, diff_pack_q[0], diff_pack_q[1], diff_pack_q[2]}
                                                    : {40'd0, diff_now, diff_pack_q[0]};

  // Cell rows past the frame edge reflect: row -1 reads row 1 and row H/2 reads H/2-2.
  assign above_ring = (diff_read_top[3:1] == 3'd0) ? ring8(diff_read_tag, 2'sd1) : ring8(diff_read_tag, -2'sd1);
  assign below_ring = (diff_read_bottom[3:1] == 3'd0) ? ring8(diff_read_tag, -2'sd1) : ring8(diff_read_tag, 2'sd1);
  assign diff_read = diff_read_valid & (diff_read_col[2:0] < 3'd3);

  always_comb begin
    case (diff_read_col[1:0])
      2'd0: diff_ring = above_ring;
      2'd1: diff_ring = diff_read_tag;
      default: diff_ring = below_ring;
    endcase
  end

  assign diff_address = diff_write ? {diff_write_tag, diff_write_col[7:3]} : {diff_ring, diff_read_col[7:3]};

  logic             pack_clk;

  dnr_clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (advance & diff_write_col[0]),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    diff_pack_q <= {diff_pack_q[1:0], diff_now};
  end

  dnr_sram_256x64 u_cdiff_line (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .ce          (advance & (diff_write | diff_read)),
    .we          (diff_write),
    .addr        (diff_address),
    .wdata       (diff_wdata),
    .rdata       (diff_rdata)
  );

  // D UNPACKING
  // Each read fills a four-cell register that steps every two advances. The row read first
  // passes one more register so that all three rows show the same cell.
  logic [3:0][11:0] above_word_q;
  logic [3:0][11:0] centre_word_q;
  logic [3:0][11:0] below_word_q;
  logic [11:0]      above_late_q;

  logic             odd_clk;
  logic             even_clk;

  dnr_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (advance & diff_read_col[0]),
    .test_enable(scan_en),
    .gated_clk  (odd_clk)
  );

  dnr_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (advance & ~diff_read_col[0]),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  always_ff @(posedge odd_clk) begin
    above_late_q <= above_word_q[0];
    if (diff_read_col[2:1] == 2'd0) above_word_q <= diff_rdata[47:0];
    else above_word_q <= {12'd0, above_word_q[3:1]};
    if (diff_read_col[2:1] == 2'd1) below_word_q <= diff_rdata[47:0];
    else below_word_q <= {12'd0, below_word_q[3:1]};
  end

  always_ff @(posedge even_clk) begin
    if (diff_read_col[2:1] == 2'd1) centre_word_q <= diff_rdata[47:0];
    else centre_word_q <= {12'd0, centre_word_q[3:1]};
  end

  // CELL WINDOW
  logic [2:0][2:0][11:0]        cell_raw_q;      // [row cy-1, cy, cy+1][cell cx-1, cx, cx+1]
  logic [2:0][2:0][11:0]        cell_window_q;   // reflected past the edges
  logic [7:0]                   cell_loaded_q;
  logic                         cell_first_q;
  logic                         cell_last_q;
  logic [2:0][11:0]             cell_new;

  assign cell_new[0] = above_late_q;
  assign cell_new[1] = centre_word_q[0];
  assign cell_new[2] = below_word_q[0];

  logic                         cell_clk;

  dnr_clock_gate u_cell_gate (
    .clk        (clk),
    .enable     (advance & ~cell_col[0]),
    .test_enable(scan_en),
    .gated_clk  (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_loaded_q <= {1'b0, cell_col[7:1]};
    cell_first_q <= cell_loaded_q == 8'd0;
    cell_last_q <= cell_loaded_q == last_cell_column;
    for (int row = 0; row < 3; row++) begin
      cell_raw_q[row] <= {cell_new[row], cell_raw_q[row][2:1]};
    end
  end

  // Cells past the edges reflect: cell -1 reads cell 1 and cell W/2 reads W/2-2.
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      cell_window_q[row][0] = cell_first_q ? cell_raw_q[row][2] : cell_raw_q[row][0];
      cell_window_q[row][1] = cell_raw_q[row][1];
      cell_window_q[row][2] = cell_last_q ? cell_raw_q[row][0] : cell_raw_q[row][2];
    end
  end

  // STEERING
  // The gradients of a red or blue cell need G1' rows cy-1 .. cy+1, which are all at hand only in
  // the even output row; the decision is kept for the odd row. Cell cx is handled in three steps:
  // edge flags at 2cx+56, gradients at 2cx+57 and the decision at 2cx+58.
  logic [2:0][11:0] taps_q;
  logic [2:0][11:0] previous_taps_q;
  logic [11:0]      earlier_mid_q;
  logic [7:0]       steer_cell;
  logic             steer_first_q;
  logic             steer_last_q;
  logic             steer_cell_q;      // the flags below belong to a cell
  logic             steer_keep_q;      // the cell is red or blue in an even row
  logic [5:0]       steer_index_q;
  logic [11:0]      left_mid;
  logic [11:0]      right_mid;
  logic [12:0]      horizontal_gradient;
  logic [12:0]      vertical_gradient;
  logic [12:0]      horizontal_gradient_q;
  logic [12:0]      vertical_gradient_q;
  logic             decision_write_q;
  logic [5:0]       decision_index_q;
  logic [63:0][1:0] decision_q;       // {horizontal, vertical}, one per red or blue cell

  logic             taps_clk;
  logic             decision_clk;

  dnr_clock_gate u_taps_gate (
    .clk        (clk),
    .enable     (advance & gradient_load),
    .test_enable(scan_en),
    .gated_clk  (taps_clk)
  );

  dnr_clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (advance & decision_write_q),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps_q <= gradient_taps;
    previous_taps_q <= taps_q;
    earlier_mid_q <= previous_taps_q[1];
  end

  assign steer_cell = {1'b0, steer_col[7:1]};

  always_ff @(posedge stage_clk) begin
    steer_first_q <= steer_cell == 8'd0;
    steer_last_q <= steer_cell == last_cell_column;
    steer_cell_q <= ~steer_col[0];
    steer_keep_q <= steer_valid & ~steer_row[0] & (steer_cell[0] == steer_row[1]);
    steer_index_q <= steer_cell[6:1];
  end

  assign left_mid = steer_first_q ? previous_taps_q[1] : earlier_mid_q;
  assign right_mid = steer_last_q ? previous_taps_q[1] : taps_q[1];
  assign horizontal_gradient = (right_mid >= left_mid) ? 13'(right_mid) - 13'(left_mid) : 13'(left_mid) - 13'(right_mid);
  assign vertical_gradient = (previous_taps_q[2] >= previous_taps_q[0]) ? 13'(previous_taps_q[2]) - 13'(previous_taps_q[0])
                                                                        : 13'(previous_taps_q[0]) - 13'(previous_taps_q[2]);

  always_ff @(posedge stage_clk) begin
    if (reset_active) decision_write_q <= 1'b0;
    else decision_write_q <= steer_cell_q & steer_keep_q;
    decision_index_q <= steer_index_q;
    horizontal_gradient_q <= horizontal_gradient;
    vertical_gradient_q <= vertical_gradient;
  end

  always_ff @(posedge decision_clk) begin
    decision_q[decision_index_q] <= {horizontal_gradient_q < vertical_gradient_q, vertical_gradient_q < horizontal_gradient_q};
  end

  // INTERPOLATED DIFFERENCE
  logic               pixel_x_odd;
  logic               pixel_y_odd;
  logic               cell_x_odd;
  logic               cell_y_odd;
  logic               out_green;
  logic               cell_green;
  logic [1:0]         steer;
  logic signed [13:0] horizontal_pair;
  logic signed [13:0] vertical_pair;
  logic signed [14:0] corner_sum;
  logic signed [14:0] cross_sum;
  logic signed [11:0] horizontal;
  logic signed [11:0] vertical;
  logic signed [11:0] diagonal;
  logic signed [11:0] cross_mean;
  logic signed [11:0] interpolated;
  logic signed [11:0] interpolated_q;

  // The pixel's parities and steering come from a position one column ahead.
  always_ff @(posedge stage_clk) begin
    pixel_x_odd <= pick_col[0];
    pixel_y_odd <= pick_row[0];
    cell_x_odd <= pick_col[1];
    cell_y_odd <= pick_row[1];
    steer <= decision_q[pick_col[7:2]];
  end

  assign out_green = pixel_x_odd ^ pixel_y_odd;
  assign cell_green = cell_x_odd ^ cell_y_odd;

  assign horizontal_pair = 14'($signed(cell_window_q[1][0])) + 14'($signed(cell_window_q[1][2])) + 14'sd1;
  assign vertical_pair = 14'($signed(cell_window_q[0][1])) + 14'($signed(cell_window_q[2][1])) + 14'sd1;
  assign corner_sum = 15'($signed(cell_window_q[0][0])) + 15'($signed(cell_window_q[0][2]))
                      + 15'($signed(cell_window_q[2][0])) + 15'($signed(cell_window_q[2][2])) + 15'sd2;
  assign cross_sum = 15'($signed(cell_window_q[1][0])) + 15'($signed(cell_window_q[1][2]))
                     + 15'($signed(cell_window_q[0][1])) + 15'($signed(cell_window_q[2][1])) + 15'sd2;
  assign horizontal = 12'(horizontal_pair >>> 1);
  assign vertical = 12'(vertical_pair >>> 1);
  assign diagonal = 12'(corner_sum >>> 2);
  assign cross_mean = 12'(cross_sum >>> 2);

  always_comb begin
    if (out_green == cell_green && (out_green || (pixel_x_odd == cell_x_odd))) begin
      interpolated = cell_window_q[1][1];
    end else if (!out_green && cell_green) begin
      interpolated = (cell_y_odd == pixel_x_odd) ? horizontal : vertical;
    end else if (!out_green) begin
      interpolated = diagonal;
    end else if (steer[1]) begin
      interpolated = horizontal;
    end else if (steer[0]) begin
      interpolated = vertical;
    end else begin
      interpolated = cross_mean;
    end
  end

  always_ff @(posedge stage_clk) begin
    interpolated_q <= interpolated;
  end

  // OUTPUT
  logic signed [14:0] bayer_sum;
  logic signed [12:0] bayer;

  assign bayer_sum = $signed({3'b000, gauss}) + 15'($signed({interpolated_q, 1'b0})) + 15'sd2;
  assign bayer = 13'(bayer_sum >>> 2);

  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_row_valid & (out_col >= 8'd8) & (out_col <= last_fine_column - 8'd8);
    end
    if (bayer < 0) out_data <= 10'd0;
    else if (bayer > 13'sd1023) out_data <= 10'd1023;
    else out_data <= bayer[9:0];
    out_user <= (out_top == 4'd0) & (out_col == 8'd8);
    out_last <= out_col == last_fine_column - 8'd8;
    out_frame_last <= (out_bottom == 4'd0) & (out_col == last_fine_column - 8'd8);
  end

endmodule
