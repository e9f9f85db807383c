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
  logic rst_q;
  logic reset_active;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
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

  assign tbl_rdata = 32'd0;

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
  logic [17:0][14:0] row_history;
  logic [6:0]        width;
  logic [1:0][10:0]  height;
  logic [1:0][65:0]  level;

  dnr_stream_in u_stream_in (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_active  (reset_active),
    .rst_q         (rst_q),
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
    .row_history_q (row_history),
    .width_q       (width),
    .height_q      (height),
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
    .raw_column  (raw_column)
  );

  // WHITE PLANE
  logic [4:0][11:0]  reduce_g0;
  logic [11:0]       lap_g0;
  logic signed [11:0] diff;

  dnr_white_plane u_white_plane (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance_front),
    .input_column(input_column),
    .row_history (row_history),
    .height      (height),
    .width       (width),
    .raw_column  (raw_column),
    .reduce_g0_q (reduce_g0),
    .lap_g0_q    (lap_g0),
    .diff_q      (diff)
  );

  // REMOSAIC
  logic       out_valid;
  logic [9:0] out_data;
  logic       out_user;
  logic       out_last;
  logic       out_frame_last;

  dnr_remosaic #(.COLUMN_LAG(5)) u_remosaic (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_active  (reset_active),
    .advance       (advance_output),
    .input_column  (input_column),
    .row_history   (row_history),
    .height        (height),
    .width         (width),
    .gauss         (lap_g0),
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
    .rst_q         (rst_q),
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
