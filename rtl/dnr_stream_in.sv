// Input stream port, frame rules and the lockstep position source.
module dnr_stream_in (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset_active,
  input  logic              rst_q,
  input  logic              advance,

  input  logic [15:0]       s_axis_tdata,
  input  logic              s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  input  logic [8:0]        cfg_width,
  input  logic [12:0]       cfg_height,
  input  logic [23:0]       cfg_level0,
  input  logic [23:0]       cfg_level1,
  input  logic [23:0]       cfg_level2,

  input  logic [3:0]        status_clear,
  input  logic              frame_done,
  input  logic              output_empty,
  output logic [3:0]        status_sticky,   // {FRAME_DONE, LONG_LINE, SHORT_LINE, EARLY_SOF}
  output logic              status_idle,

  output logic              valid_front_q,
  output logic              valid_coarse_q,
  output logic              valid_fine_q,
  output logic              valid_output_q,

  output logic [9:0]        pixel_q,
  output logic [7:0]        column_q,
  output logic              next_odd,        // the next position's column is odd
  output logic [17:0][25:0] row_history_q,   // row entries, entry 0 is the current row
  output logic [6:0]        width_q,         // W / 4
  output logic [1:0][65:0]  level_q          // {LEVEL2, LEVEL1, LEVEL0} of each parity, {S, B, A} each
);

  localparam logic [4:0] FLUSH_ROWS = 5'd18;

  // INPUT BUFFER
  logic [1:0]  count_q;
  logic        read_pointer_q;
  logic        write_pointer_q;
  logic        ready_q;
  logic [1:0][95:0] entry;          // {LEVEL2, LEVEL1, LEVEL0, H / 4, W / 4, last, user, data}
  logic        push;
  logic        pop;
  logic [1:0]  count_next;
  logic [1:0]  remaining;
  logic        head_valid;
  logic [9:0]  head_data;
  logic        head_user;
  logic        head_last;
  logic [6:0]  head_width;
  logic [10:0] head_height;
  logic [65:0] head_level;
  logic        head_user_next;
  logic [95:0] head;
  logic [6:0]  captured_width;
  logic [10:0] captured_height;
  logic [1:0]  entry_clk;

  // POSITION SOURCE
  logic        source_clk;
  logic        history_clk;
  logic        config_clk;
  logic [7:0]  next_column_q;
  logic [1:0]  row_low_q;       // row of the next position, two low bits
  logic [3:0]  row_top_q;       // rows above it, saturated at 15
  logic [12:0] rows_left_q;     // rows below it
  logic [7:0]  last_column_q;   // P - 1
  logic [7:0]  last_pixel_q;    // W - 1
  logic        frame_on_q;
  logic        slot_frame_q;
  logic        pad_q;
  logic        fill_q;
  logic        discard_q;
  logic [4:0]  blank_rows_q;
  logic        parity_q;
  logic        at_boundary;
  logic        blank_done;
  logic        start_frame;
  logic        frame_row;
  logic [1:0]  row_now;
  logic [6:0]  width_now;
  logic        parity_now;
  logic [6:0]  period_now;
  logic        in_picture;
  logic        last_pixel;
  logic        pixel_position;
  logic        zero_fill;
  logic        early_start;
  logic        take;
  logic        drop;
  logic        end_of_row;
  logic        end_of_frame;
  logic        short_line;
  logic        long_line;

  // NEXT POSITION
  logic [7:0]  column_next;
  logic        frame_on_next;
  logic        slot_frame_next;
  logic        pad_next;
  logic        fill_next;
  logic        discard_next;
  logic [4:0]  blank_rows_next;
  logic [6:0]  width_next;
  logic        in_picture_next;
  logic        source_valid_next;
  logic [6:0]  period_next;
  logic        accept_next;

  // ROW ENTRY
  logic [3:0]  top_now;
  logic [3:0]  bottom_now;
  logic        even_row;
  logic        quad_row;
  logic [3:0]  lap_tag_q;
  logic [2:0]  g1_tag_q;
  logic [1:0]  l1_tag_q;
  logic [2:0]  cell_tag_q;
  logic [1:0]  g2_tag_q;
  logic [3:0]  lap_tag_now;
  logic [2:0]  g1_tag_now;
  logic [1:0]  l1_tag_now;
  logic [2:0]  cell_tag_now;
  logic [1:0]  g2_tag_now;

  // STATUS
  logic [3:0]  status_set;
  logic [3:0]  sticky_q;

  // CAPTURE CLAMPS
  always_comb begin
    captured_width = cfg_width[8:2];
    if (cfg_width[8:2] < 7'd6) captured_width = 7'd6;
    if (cfg_width[8:2] > 7'd64) captured_width = 7'd64;
    captured_height = cfg_height[12:2];
    if (cfg_height[12:2] < 11'd6) captured_height = 11'd6;
  end

  // BUFFER CONTROL
  assign push = s_axis_tvalid & ready_q & rst_q;
  assign pop = (advance & take) | drop;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};
  assign remaining = count_q - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset_active) begin
      count_q <= 2'd0;
      read_pointer_q <= 1'b0;
      write_pointer_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      read_pointer_q <= read_pointer_q ^ pop;
      write_pointer_q <= write_pointer_q ^ push;
      ready_q <= (count_next != 2'd2) & accept_next;
    end
  end

  assign s_axis_tready = ready_q & rst_q;

  // BUFFER ENTRIES
  for (genvar index = 0; index < 2; index++) begin : g_entry
    dnr_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push & (write_pointer_q == index[0])),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    logic [95:0] entry_q;

    always_ff @(posedge entry_clk[index]) begin
      entry_q <= {cfg_level2[23:20], cfg_level2[17:0],
                  cfg_level1[23:20], cfg_level1[17:0],
                  cfg_level0[23:20], cfg_level0[17:0],
                  captured_height, captured_width,
                  s_axis_tlast, s_axis_tuser, s_axis_tdata[9:0]};
    end

    assign entry[index] = entry_q;
  end

  assign head_valid = count_q != 2'd0;
  assign head = entry[read_pointer_q];
  assign head_data = head[9:0];
  assign head_user = head[10];
  assign head_last = head[11];
  assign head_width = head[18:12];
  assign head_height = head[29:19];
  assign head_level = head[95:30];
  assign head_user_next = remaining == 2'd0 ? s_axis_tuser : entry[read_pointer_q ^ pop][10];

  // CURRENT POSITION
  // The width-derived limits are registers. A new width takes effect at a frame's first column,
  // which is neither the last pixel nor the last column of its row.
  assign at_boundary = next_column_q == 8'd0;
  assign blank_done = blank_rows_q == FLUSH_ROWS;
  assign start_frame = at_boundary & ~frame_on_q & head_valid & head_user & ((head_width == width_q) | blank_done);
  assign frame_row = at_boundary ? (frame_on_q | start_frame) : slot_frame_q;
  assign row_now = start_frame ? 2'd0 : row_low_q;
  assign width_now = start_frame ? head_width : width_q;
  assign parity_now = parity_q ^ start_frame;
  assign period_now = width_now < 7'd32 ? 7'd32 : width_now;
  assign in_picture = {1'b0, next_column_q[7:2]} < width_now;
  assign last_pixel = next_column_q == last_pixel_q;
  assign pixel_position = frame_row & in_picture;
  assign zero_fill = pad_q | fill_q;
  assign early_start = pixel_position & ~zero_fill & head_valid & head_user & ~start_frame;
  assign take = pixel_position & ~zero_fill & ~early_start;
  assign drop = head_valid & ~head_user & (discard_q | ~frame_on_q);
  assign end_of_row = next_column_q == last_column_q;
  assign end_of_frame = frame_row & end_of_row & ~start_frame & (rows_left_q == 13'd0);
  assign short_line = take & head_last & ~last_pixel;
  assign long_line = take & ~head_last & last_pixel;

  // NEXT POSITION
  always_comb begin
    column_next = next_column_q;
    frame_on_next = frame_on_q;
    slot_frame_next = slot_frame_q;
    pad_next = pad_q;
    fill_next = fill_q;
    blank_rows_next = blank_rows_q;
    width_next = width_q;
    if (advance) begin
      column_next = end_of_row ? 8'd0 : next_column_q + 8'd1;
      frame_on_next = (frame_on_q | start_frame) & ~end_of_frame;
      slot_frame_next = frame_row;
      pad_next = (pad_q | short_line | early_start) & ~end_of_row;
      fill_next = (fill_q | early_start) & ~end_of_frame;
      width_next = width_now;
      if (end_of_row) begin
        if (frame_row) blank_rows_next = 5'd0;
        else if (!blank_done) blank_rows_next = blank_rows_q + 5'd1;
      end
    end
  end

  // ACCEPT WINDOW
  // A pixel is taken only for the position after the next one, so the buffer never holds pixels
  // of the next row during blank or padded columns. With W < 128 and no gaps s_axis_tready is
  // then high for exactly W advances of every row and low for the other 128 - W. The last pixel
  // of a line is still taken while the buffer is empty, and a line being discarded at once.
  assign period_next = width_next < 7'd32 ? 7'd32 : width_next;

  always_comb begin
    if (discard_next) accept_next = 1'b1;
    else if (column_next == 8'd0) accept_next = ~(frame_on_next & fill_next);
    else if (column_next == {period_next[5:0] - 6'd1, 2'b11}) accept_next = 1'b1;
    else if (~slot_frame_next | pad_next | fill_next) accept_next = 1'b0;
    else if ({1'b0, column_next[7:2]} >= width_next) accept_next = 1'b0;
    else if (column_next == {width_next[5:0] - 6'd1, 2'b11}) accept_next = count_next == 2'd0;
    else accept_next = 1'b1;
  end

  assign discard_next = (discard_q | (advance & long_line)) & ~(head_valid & head_user) & ~(drop & head_last);
  assign in_picture_next = {1'b0, column_next[7:2]} < width_next;

  always_comb begin
    if (column_next == 8'd0) begin
      if (frame_on_next) source_valid_next = fill_next | (~discard_next & (count_next != 2'd0));
      else if (blank_rows_next != FLUSH_ROWS) source_valid_next = 1'b1;
      else source_valid_next = (count_next != 2'd0) & head_user_next;
    end else if (slot_frame_next & in_picture_next & ~pad_next & ~fill_next) begin
      source_valid_next = ~discard_next & (count_next != 2'd0);
    end else begin
      source_valid_next = 1'b1;
    end
  end

  // SOURCE VALID COPIES
  (* keep *) logic valid_front_copy_q;
  (* keep *) logic valid_coarse_copy_q;
  (* keep *) logic valid_fine_copy_q;
  (* keep *) logic valid_output_copy_q;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      valid_front_copy_q <= 1'b0;
      valid_coarse_copy_q <= 1'b0;
      valid_fine_copy_q <= 1'b0;
      valid_output_copy_q <= 1'b0;
    end else begin
      valid_front_copy_q <= source_valid_next;
      valid_coarse_copy_q <= source_valid_next;
      valid_fine_copy_q <= source_valid_next;
      valid_output_copy_q <= source_valid_next;
    end
  end

  assign valid_front_q = valid_front_copy_q;
  assign valid_coarse_q = valid_coarse_copy_q;
  assign valid_fine_q = valid_fine_copy_q;
  assign valid_output_q = valid_output_copy_q;

  // DISCARD
  always_ff @(posedge clk) begin
    if (reset_active) discard_q <= 1'b0;
    else discard_q <= discard_next;
  end

  // SOURCE STATE
  dnr_clock_gate u_source_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (reset_active) begin
      next_column_q <= 8'd0;
      row_low_q <= 2'd0;
      row_top_q <= 4'd0;
      rows_left_q <= 13'd0;
      last_column_q <= 8'd255;
      last_pixel_q <= 8'd255;
      frame_on_q <= 1'b0;
      slot_frame_q <= 1'b0;
      pad_q <= 1'b0;
      fill_q <= 1'b0;
      blank_rows_q <= FLUSH_ROWS;
      parity_q <= 1'b0;
      width_q <= 7'd64;
      pixel_q <= 10'd0;
      column_q <= 8'd0;
    end else begin
      next_column_q <= column_next;
      if (start_frame) begin
        row_low_q <= 2'd0;
        row_top_q <= 4'd0;
        rows_left_q <= {head_height, 2'b00} - 13'd1;
        last_column_q <= {period_now[5:0] - 6'd1, 2'b11};
        last_pixel_q <= {head_width[5:0] - 6'd1, 2'b11};
      end else if (end_of_row & frame_row) begin
        row_low_q <= row_low_q + 2'd1;
        if (row_top_q != 4'd15) row_top_q <= row_top_q + 4'd1;
        rows_left_q <= rows_left_q - 13'd1;
      end
      frame_on_q <= frame_on_next;
      slot_frame_q <= slot_frame_next;
      pad_q <= pad_next;
      fill_q <= fill_next;
      blank_rows_q <= blank_rows_next;
      parity_q <= parity_now;
      width_q <= width_next;
      pixel_q <= take ? head_data : 10'd0;
      column_q <= next_column_q;
    end
  end

  // ROW ENTRY
  // Each ring of line buffers is addressed by a tag that counts the rows it holds, so a reader
  // finds the neighbours of its own row by adding small offsets to that row's tag. The L0 tag
  // counts every row slot, blank ones too, so the L0 row written in a slot is always twelve
  // tags after the row read for the fine filter.
  assign top_now = start_frame ? 4'd0 : row_top_q;
  assign bottom_now = (start_frame | (rows_left_q[12:4] != 9'd0)) ? 4'd15 : rows_left_q[3:0];
  assign even_row = frame_row & ~row_now[0];
  assign quad_row = frame_row & (row_now[1:0] == 2'd0);
  assign lap_tag_now = lap_tag_q == 4'd13 ? 4'd0 : lap_tag_q + 4'd1;
  assign g1_tag_now = even_row ? (g1_tag_q == 3'd4 ? 3'd0 : g1_tag_q + 3'd1) : g1_tag_q;
  assign l1_tag_now = even_row ? (l1_tag_q == 2'd2 ? 2'd0 : l1_tag_q + 2'd1) : l1_tag_q;
  assign cell_tag_now = even_row ? cell_tag_q + 3'd1 : cell_tag_q;
  assign g2_tag_now = quad_row ? (g2_tag_q == 2'd2 ? 2'd0 : g2_tag_q + 2'd1) : g2_tag_q;

  // ROW HISTORY
  dnr_clock_gate u_history_gate (
    .clk        (clk),
    .enable     ((advance & at_boundary) | reset_active),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (reset_active) begin
      row_history_q <= '0;
      lap_tag_q <= 4'd0;
      g1_tag_q <= 3'd0;
      l1_tag_q <= 2'd0;
      cell_tag_q <= 3'd0;
      g2_tag_q <= 2'd0;
    end else begin
      lap_tag_q <= lap_tag_now;
      g1_tag_q <= g1_tag_now;
      l1_tag_q <= l1_tag_now;
      cell_tag_q <= cell_tag_now;
      g2_tag_q <= g2_tag_now;
      row_history_q[0] <= {frame_row, parity_now, row_now, top_now, bottom_now,
                           lap_tag_now, g1_tag_now, l1_tag_now, cell_tag_now, g2_tag_now};
      for (int index = 1; index < 18; index++) begin
        row_history_q[index] <= row_history_q[index-1];
      end
    end
  end

  // FRAME SETTINGS
  dnr_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (advance & start_frame),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    level_q[parity_now] <= head_level;
  end

  // STATUS
  assign status_set = {frame_done, advance & long_line, advance & short_line, advance & early_start};

  always_ff @(posedge clk) begin
    if (reset_active) sticky_q <= 4'd0;
    else sticky_q <= status_set | (sticky_q & ~status_clear);
  end

  assign next_odd = next_column_q[0];
  assign status_sticky = sticky_q;
  assign status_idle = ~frame_on_q & blank_done & (count_q == 2'd0) & output_empty;

endmodule
