// Fowler-DNR top level: RGBW denoise pyramid and Bayer remosaic.
module fowler_dnr (
  input  logic        clk,
  input  logic        ctrl_clk,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CORE RESET
  // The entry register drives the reset tree. The two stream handshakes are gated by copies of
  // it that sample rst_n on the same edge, kept next to their ports and off the tree's load.
  (* keep *) logic rst_q;
  logic reset_active;
  (* keep *) logic rst_in_q;
  (* keep *) logic rst_out_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    rst_in_q <= rst_n;
    rst_out_q <= rst_n;
  end

  assign reset_active = ~rst_q;

  assign scan_out = 16'd0;

  // REGISTERS
  logic [8:0]  cfg_width;
  logic [12:0] cfg_height;
  logic [23:0] cfg_level0;
  logic [23:0] cfg_level1;
  logic [23:0] cfg_level2;
  logic        tbl_wr;
  logic [1:0]  tbl_sel;
  logic [2:0]  tbl_word;
  logic [3:0]  tbl_wstrb;
  logic [31:0] tbl_wdata;
  logic [1:0]  tbl_rd_sel;
  logic [2:0]  tbl_rd_word;
  logic [31:0] tbl_rdata;
  logic [3:0]  status_sticky;
  logic        status_idle;
  logic [3:0]  status_clear;
  logic [31:0] fine_tbl_rdata;
  logic [31:0] coarse_tbl_rdata;

  dnr_csr u_csr (
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst_n   (ctrl_rst_n),
    .scan_en      (scan_en),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_level0   (cfg_level0),
    .cfg_level1   (cfg_level1),
    .cfg_level2   (cfg_level2),
    .tbl_wr       (tbl_wr),
    .tbl_sel      (tbl_sel),
    .tbl_word     (tbl_word),
    .tbl_wstrb    (tbl_wstrb),
    .tbl_wdata    (tbl_wdata),
    .tbl_rd_sel   (tbl_rd_sel),
    .tbl_rd_word  (tbl_rd_word),
    .tbl_rdata    (tbl_rdata),
    .status_sticky(status_sticky),
    .status_idle  (status_idle),
    .status_clear (status_clear)
  );

  assign tbl_rdata = fine_tbl_rdata | coarse_tbl_rdata;

  // STALL DISTRIBUTION
  logic ready_front_q;
  logic ready_coarse_q;
  logic ready_fine_q;
  logic ready_output_q;
  logic valid_front_q;
  logic valid_coarse_q;
  logic valid_fine_q;
  logic valid_output_q;
  logic advance_front;
  logic advance_coarse;
  logic advance_fine;
  logic advance_output;

  assign advance_front = ready_front_q & valid_front_q;
  assign advance_coarse = ready_coarse_q & valid_coarse_q;
  assign advance_fine = ready_fine_q & valid_fine_q;
  assign advance_output = ready_output_q & valid_output_q;

  // INPUT STREAM
  logic              frame_done;
  logic              output_empty;
  logic [9:0]        pixel;
  logic [7:0]        input_column;
  logic [17:0][25:0] row_history;
  logic              next_odd;
  logic [6:0]        width;
  logic [1:0][65:0]  level;

  dnr_stream_in u_stream_in (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_active  (reset_active),
    .rst_q         (rst_in_q),
    .advance       (advance_front),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_level0    (cfg_level0),
    .cfg_level1    (cfg_level1),
    .cfg_level2    (cfg_level2),
    .status_clear  (status_clear),
    .frame_done    (frame_done),
    .output_empty  (output_empty),
    .status_sticky (status_sticky),
    .status_idle   (status_idle),
    .valid_front_q (valid_front_q),
    .valid_coarse_q(valid_coarse_q),
    .valid_fine_q  (valid_fine_q),
    .valid_output_q(valid_output_q),
    .pixel_q       (pixel),
    .column_q      (input_column),
    .next_odd      (next_odd),
    .row_history_q (row_history),
    .width_q       (width),
    .level_q       (level)
  );

  // RAW WINDOW
  logic [6:0][9:0] raw_column;

  dnr_fine_window u_fine_window (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_front),
    .pixel       (pixel),
    .column      (input_column),
    .next_odd    (next_odd),
    .raw_column  (raw_column)
  );

  // WHITE PLANE
  logic [7:0]         fine_column_g1;
  logic [4:0][11:0]   reduce_g0;
  logic [11:0]        lap_g0;
  logic signed [11:0] diff;

  dnr_white_plane u_white_plane (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_front),
    .input_column(input_column),
    .row_history (row_history),
    .width       (width),
    .raw_column  (raw_column),
    .reduce_g0_q (reduce_g0),
    .lap_g0_q    (lap_g0),
    .diff_q      (diff),
    .g0_column_q (fine_column_g1)
  );

  // G1
  logic [11:0] gauss1;

  dnr_reduce #(.STEP(1)) u_reduce0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_front),
    .load        (1'b1),
    .column      (fine_column_g1),
    .last_centre (8'({width, 2'b00} - 9'd2)),
    .taps        (reduce_g0),
    .reduced_q   (gauss1)
  );

  // LEVEL WINDOW
  logic              reduce1_load;
  logic [7:0]        reduce1_column;
  logic [7:0]        reduce1_last_centre;
  logic [4:0][11:0]  reduce1_taps;
  logic              expand_g1_load;
  logic [7:0]        expand_g1_column;
  logic              expand_g1_odd_row;
  logic [2:0][11:0]  expand_g1_taps;
  logic              gauss1_shift;
  logic [11:0]       gauss1_lap;
  logic              expand_g2_load;
  logic [7:0]        expand_g2_column;
  logic              expand_g2_odd_row;
  logic [2:0][11:0]  expand_g2_taps;
  logic              expand_g2d_load;
  logic [7:0]        expand_g2d_column;
  logic              expand_g2d_odd_row;
  logic [2:0][11:0]  expand_g2d_taps;
  logic [7:0]        last_level1_column;
  logic [7:0]        last_level2_column;
  logic [11:0]       gauss2;
  logic [11:0]       expanded_g2d;
  logic [8:0][12:0]  level1_window;
  logic              coarse_valid;
  logic              coarse_sel;
  logic [9*13-1:0]   coarse_window;
  logic [11:0]       coarse_intensity;
  logic [7:0]        coarse_a;
  logic [9:0]        coarse_b;
  logic [3:0]        coarse_s;
  logic              coarse_out_valid;
  logic              coarse_out_sel;
  logic signed [12:0] coarse_out;

  dnr_level_window u_level_window (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset_active      (reset_active),
    .advance           (advance_coarse),
    .input_column      (input_column),
    .row_history       (row_history),
    .width             (width),
    .level             (level),
    .gauss1            (gauss1),
    .gauss2            (gauss2),
    .filtered          (coarse_out),
    .level1_intensity  (expanded_g2d),
    .level1_window     (level1_window),
    .reduce_load       (reduce1_load),
    .reduce_column     (reduce1_column),
    .reduce_last_centre(reduce1_last_centre),
    .reduce_taps       (reduce1_taps),
    .expand1_load      (expand_g1_load),
    .expand1_column    (expand_g1_column),
    .expand1_odd_row   (expand_g1_odd_row),
    .expand1_taps      (expand_g1_taps),
    .gauss1_shift      (gauss1_shift),
    .gauss1_lap        (gauss1_lap),
    .expand2_load      (expand_g2_load),
    .expand2_column    (expand_g2_column),
    .expand2_odd_row   (expand_g2_odd_row),
    .expand2_taps      (expand_g2_taps),
    .expand3_load      (expand_g2d_load),
    .expand3_column    (expand_g2d_column),
    .expand3_odd_row   (expand_g2d_odd_row),
    .expand3_taps      (expand_g2d_taps),
    .last_level1_column(last_level1_column),
    .last_level2_column(last_level2_column),
    .filter_valid_q    (coarse_valid),
    .filter_sel_q      (coarse_sel),
    .filter_window_q   (coarse_window),
    .filter_intensity_q(coarse_intensity),
    .filter_a_q        (coarse_a),
    .filter_b_q        (coarse_b),
    .filter_s_q        (coarse_s)
  );

  // G2
  dnr_reduce #(.STEP(2)) u_reduce1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_coarse),
    .load        (reduce1_load),
    .column      (reduce1_column),
    .last_centre (reduce1_last_centre),
    .taps        (reduce1_taps),
    .reduced_q   (gauss2)
  );

  // L0
  logic [11:0]        expanded_g1;
  logic signed [12:0] lap0;

  dnr_expand #(.STEP(1)) u_expand_g1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_front),
    .load        (expand_g1_load),
    .column      (expand_g1_column),
    .last_column (last_level1_column),
    .odd_row     (expand_g1_odd_row),
    .taps        (expand_g1_taps),
    .new_q       (),
    .expanded_q  (expanded_g1)
  );

  dnr_laplacian #(.DEPTH(10)) u_laplacian0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_front),
    .shift       (1'b1),
    .gauss       (lap_g0),
    .expanded    (expanded_g1),
    .laplacian_q (lap0)
  );

  // L1
  logic [11:0]        expanded_g2;
  logic signed [12:0] lap1;

  dnr_expand #(.STEP(2)) u_expand_g2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_coarse),
    .load        (expand_g2_load),
    .column      (expand_g2_column),
    .last_column (last_level2_column),
    .odd_row     (expand_g2_odd_row),
    .taps        (expand_g2_taps),
    .new_q       (),
    .expanded_q  (expanded_g2)
  );

  dnr_laplacian #(.DEPTH(7)) u_laplacian1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_coarse),
    .shift       (gauss1_shift),
    .gauss       (gauss1_lap),
    .expanded    (expanded_g2),
    .laplacian_q (lap1)
  );

  // COARSE FILTER
  dnr_range_filter #(.TABLES(2), .FIRST_TABLE(2'd1)) u_filter_coarse (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_coarse),
    .in_valid    (coarse_valid),
    .in_sel      (coarse_sel),
    .in_window   (coarse_window),
    .in_intensity(coarse_intensity),
    .in_a        (coarse_a),
    .in_b        (coarse_b),
    .in_s        (coarse_s),
    .out_valid   (coarse_out_valid),
    .out_sel     (coarse_out_sel),
    .out_sample  (coarse_out),
    .tbl_wr      (tbl_wr),
    .tbl_sel     (tbl_sel),
    .tbl_word    (tbl_word),
    .tbl_wstrb   (tbl_wstrb),
    .tbl_wdata   (tbl_wdata),
    .tbl_rd_sel  (tbl_rd_sel),
    .tbl_rd_word (tbl_rd_word),
    .tbl_rdata   (coarse_tbl_rdata)
  );

  // G1'
  logic [11:0] denoised1;
  logic        expand_g2d_shift;

  dnr_expand #(.STEP(2)) u_expand_g2d (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_coarse),
    .load        (expand_g2d_load),
    .column      (expand_g2d_column),
    .last_column (last_level2_column),
    .odd_row     (expand_g2d_odd_row),
    .taps        (expand_g2d_taps),
    .expanded_q  (expanded_g2d),
    .new_q       (expand_g2d_shift)
  );

  dnr_reconstruct #(.DEPTH(6)) u_reconstruct1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_coarse),
    .shift       (expand_g2d_shift),
    .expanded    (expanded_g2d),
    .laplacian   (coarse_out),
    .gauss_q     (denoised1)
  );

  // LAPLACIAN DELAY
  logic              fine_valid;
  logic [9*13-1:0]   fine_window;
  logic [7:0]        fine_a;
  logic [9:0]        fine_b;
  logic [3:0]        fine_s;
  logic              expand_g1d_load;
  logic [7:0]        expand_g1d_column;
  logic              expand_g1d_odd_row;
  logic [2:0][11:0]  expand_g1d_taps;

  dnr_lap_delay u_lap_delay (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_active   (reset_active),
    .advance        (advance_fine),
    .input_column   (input_column),
    .row_history    (row_history),
    .width          (width),
    .level          (level),
    .lap0           (lap0),
    .lap1           (lap1),
    .denoised1      (denoised1),
    .fine_valid     (fine_valid),
    .fine_window    (fine_window),
    .fine_a         (fine_a),
    .fine_b         (fine_b),
    .fine_s         (fine_s),
    .level1_window_q(level1_window),
    .expand_load    (expand_g1d_load),
    .expand_column  (expand_g1d_column),
    .expand_odd_row (expand_g1d_odd_row),
    .expand_taps    (expand_g1d_taps)
  );

  // FINE FILTER AND G0'
  logic [11:0]        expanded_g1d;
  logic signed [12:0] fine_out;
  logic [11:0]        denoised0;

  dnr_expand #(.STEP(1)) u_expand_g1d (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_fine),
    .load        (expand_g1d_load),
    .column      (expand_g1d_column),
    .last_column (last_level1_column),
    .odd_row     (expand_g1d_odd_row),
    .taps        (expand_g1d_taps),
    .new_q       (),
    .expanded_q  (expanded_g1d)
  );

  dnr_range_filter #(.TABLES(1), .FIRST_TABLE(2'd0)) u_filter_fine (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_fine),
    .in_valid    (fine_valid),
    .in_sel      (1'b0),
    .in_window   (fine_window),
    .in_intensity(expanded_g1d),
    .in_a        (fine_a),
    .in_b        (fine_b),
    .in_s        (fine_s),
    .out_valid   (),
    .out_sel     (),
    .out_sample  (fine_out),
    .tbl_wr      (tbl_wr),
    .tbl_sel     (tbl_sel),
    .tbl_word    (tbl_word),
    .tbl_wstrb   (tbl_wstrb),
    .tbl_wdata   (tbl_wdata),
    .tbl_rd_sel  (tbl_rd_sel),
    .tbl_rd_word (tbl_rd_word),
    .tbl_rdata   (fine_tbl_rdata)
  );

  dnr_reconstruct #(.DEPTH(10)) u_reconstruct0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_fine),
    .shift       (1'b1),
    .expanded    (expanded_g1d),
    .laplacian   (fine_out),
    .gauss_q     (denoised0)
  );

  // REMOSAIC
  logic       out_valid;
  logic [9:0] out_data;
  logic       out_user;
  logic       out_last;
  logic       out_frame_last;

  dnr_remosaic u_remosaic (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_active  (reset_active),
    .advance       (advance_output),
    .input_column  (input_column),
    .row_history   (row_history),
    .width         (width),
    .diff          (diff),
    .gradient_load (expand_g1d_load),
    .gradient_taps (expand_g1d_taps),
    .gauss         (denoised0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_user      (out_user),
    .out_last      (out_last),
    .out_frame_last(out_frame_last)
  );

  // OUTPUT STREAM
  dnr_stream_out u_stream_out (
    .clk           (clk),
    .reset_active  (reset_active),
    .rst_q         (rst_out_q),
    .advance       (advance_output),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_user      (out_user),
    .out_last      (out_last),
    .out_frame_last(out_frame_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ready_front_q (ready_front_q),
    .ready_coarse_q(ready_coarse_q),
    .ready_fine_q  (ready_fine_q),
    .ready_output_q(ready_output_q),
    .frame_done    (frame_done),
    .empty         (output_empty)
  );

endmodule
