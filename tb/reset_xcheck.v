`timescale 1ps/1ps
module reset_xcheck;

  // CLOCKS
  // ctrl_clk rises on every other rising edge of clk, as the chip's clock controller does.
  reg clk = 1'b0;
  reg ctrl_clk = 1'b0;

  always #470 clk = ~clk;

  initial begin
    #470 ctrl_clk = 1'b1;
    forever #940 ctrl_clk = ~ctrl_clk;
  end

  // STIMULUS
  reg         rst_n = 1'b0;
  reg         ctrl_rst_n = 1'b0;
  reg  [15:0] s_axis_tdata = 16'd0;
  reg         s_axis_tuser = 1'b0;
  reg         s_axis_tlast = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  reg         m_axis_tready = 1'b1;
  reg  [11:0] axil_awaddr = 12'd0;
  reg         axil_awvalid = 1'b0;
  reg  [31:0] axil_wdata = 32'd0;
  reg  [3:0]  axil_wstrb = 4'd0;
  reg         axil_wvalid = 1'b0;
  reg         axil_bready = 1'b1;
  reg  [11:0] axil_araddr = 12'd0;
  reg         axil_arvalid = 1'b0;
  reg         axil_rready = 1'b1;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'd0;

  wire        s_axis_tready;
  wire [15:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire        axil_awready;
  wire        axil_wready;
  wire [1:0]  axil_bresp;
  wire        axil_bvalid;
  wire        axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        axil_rvalid;
  wire        irq;
  wire [15:0] scan_out;

  fowler_dnr dut (
    .clk          (clk),
    .ctrl_clk     (ctrl_clk),
    .rst_n        (rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUT MONITOR
  // Sampled at the falling edge of clk, where both domains are settled.
  localparam RESET_CYCLES = 32;
  localparam CHECK_FROM = 16;
  localparam RUN_CYCLES = 400;

  integer cycle = 0;
  integer failures = 0;

  task check_known;
    input [8*16-1:0] name;
    input            value_is_unknown;
    begin
      if (value_is_unknown) begin
        failures = failures + 1;
        if (failures <= 20) $display("unknown %0s in clk cycle %0d", name, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= CHECK_FROM) begin
      check_known("s_axis_tready", ^s_axis_tready === 1'bx);
      check_known("m_axis_tvalid", ^m_axis_tvalid === 1'bx);
      check_known("m_axis_tuser", ^m_axis_tuser === 1'bx);
      check_known("m_axis_tlast", ^m_axis_tlast === 1'bx);
      check_known("axil_awready", ^axil_awready === 1'bx);
      check_known("axil_wready", ^axil_wready === 1'bx);
      check_known("axil_arready", ^axil_arready === 1'bx);
      check_known("axil_bvalid", ^axil_bvalid === 1'bx);
      check_known("axil_rvalid", ^axil_rvalid === 1'bx);
      check_known("axil_bresp", ^axil_bresp === 1'bx);
      check_known("axil_rresp", ^axil_rresp === 1'bx);
      check_known("irq", ^irq === 1'bx);
    end
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
      ctrl_rst_n <= 1'b1;
    end
    if (cycle == RESET_CYCLES + RUN_CYCLES) begin
      if (failures == 0) $display("RESET XCHECK PASS");
      else $display("RESET XCHECK FAIL (%0d unknown samples)", failures);
      $finish;
    end
  end

endmodule
