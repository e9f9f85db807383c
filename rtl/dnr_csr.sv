// AXI4-Lite register slave of Fowler-DNR on the control clock.
module dnr_csr
  import dnr_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        scan_en,         // unused, no clock gate here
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
  output logic [8:0]  cfg_width,
  output logic [12:0] cfg_height,
  output logic [23:0] cfg_level0,
  output logic [23:0] cfg_level1,
  output logic [23:0] cfg_level2,
  output logic        tbl_wr,
  output logic [1:0]  tbl_sel,
  output logic [2:0]  tbl_word,
  output logic [3:0]  tbl_wstrb,
  output logic [31:0] tbl_wdata,
  output logic [1:0]  tbl_rd_sel,
  output logic [2:0]  tbl_rd_word,
  input  logic [31:0] tbl_rdata,
  input  logic [3:0]  status_sticky,
  input  logic        status_idle,
  output logic [3:0]  status_clear
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [23:0] LEVEL_MASK = 24'hF3_FFFF;
  localparam logic [23:0] LEVEL_RESET = 24'h80_0110;

  // ADDRESS DECODE
  // The decode compares all twelve bits, so an unaligned address is unmapped and answers SLVERR.
  function automatic logic is_table(input logic [11:0] addr);
    return addr[11:7] == ADDR_TABLE0[11:7] && addr[6:5] != 2'b11 && addr[1:0] == 2'b00;
  endfunction

  function automatic logic is_mapped(input logic [11:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_IRQ_ENABLE || addr == ADDR_WIDTH
        || addr == ADDR_HEIGHT || addr == ADDR_LEVEL0 || addr == ADDR_LEVEL1 || addr == ADDR_LEVEL2
        || is_table(addr);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i+:8] = strobe[i] ? data[8*i+:8] : old_value[8*i+:8];
    end
    return merged;
  endfunction

  // CONTROL RESET
  logic ctrl_rst_q;
  logic reset_active;

  always_ff @(posedge ctrl_clk) begin
    ctrl_rst_q <= ctrl_rst_n;
  end

  assign reset_active = ~ctrl_rst_q;

  // HANDSHAKES
  // Every handshake output is gated by the entry register itself, so it falls in the first
  // cycle after the reset is sampled, one cycle ahead of the registers behind it.
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;
  logic aw_accept;
  logic w_accept;
  logic b_accept;
  logic ar_accept;
  logic r_accept;

  assign axil_awready = awready_q & ctrl_rst_q;
  assign axil_wready = wready_q & ctrl_rst_q;
  assign axil_bvalid = bvalid_q & ctrl_rst_q;
  assign axil_arready = arready_q & ctrl_rst_q;
  assign axil_rvalid = rvalid_q & ctrl_rst_q;

  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign b_accept = axil_bready & axil_bvalid;
  assign ar_accept = axil_arvalid & axil_arready;
  assign r_accept = axil_rready & axil_rvalid;

  // WRITE CHANNEL
  logic        aw_held_q;
  logic        w_held_q;
  logic [11:0] write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [1:0]  bresp_q;
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign write_now = aw_held_q & w_held_q;
  assign aw_held_next = ~write_now & (aw_held_q | aw_accept);
  assign w_held_next = ~write_now & (w_held_q | w_accept);
  assign bvalid_next = write_now | (bvalid_q & ~b_accept);

  always_ff @(posedge ctrl_clk) begin
    if (reset_active) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
      if (write_now) bresp_q <= is_mapped(write_addr_q) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_accept) write_addr_q <= axil_awaddr;
    if (w_accept) begin
      write_data_q <= axil_wdata;
      write_strobe_q <= axil_wstrb;
    end
  end

  assign axil_bresp = bresp_q;

  // CONFIGURATION REGISTERS
  logic [3:0]  irq_enable_q;
  logic [6:0]  width_q;
  logic [10:0] height_q;
  logic [23:0] level_q [3];
  logic [31:0] width_merged;
  logic [31:0] height_merged;
  logic [31:0] irq_enable_merged;
  logic [31:0] level_merged [3];

  assign width_merged = merge_bytes({23'b0, width_q, 2'b0}, write_data_q, write_strobe_q);
  assign height_merged = merge_bytes({19'b0, height_q, 2'b0}, write_data_q, write_strobe_q);
  assign irq_enable_merged = merge_bytes({20'b0, irq_enable_q, 8'b0}, write_data_q, write_strobe_q);

  for (genvar n = 0; n < 3; n++) begin : g_level_merge
    assign level_merged[n] = merge_bytes({8'b0, level_q[n]}, write_data_q, write_strobe_q);
  end

  always_ff @(posedge ctrl_clk) begin
    if (reset_active) begin
      irq_enable_q <= 4'b0;
      width_q <= 7'd64;
      height_q <= 11'd16;
      for (int n = 0; n < 3; n++) level_q[n] <= LEVEL_RESET;
    end else if (write_now) begin
      if (write_addr_q == ADDR_IRQ_ENABLE) irq_enable_q <= irq_enable_merged[11:8];
      if (write_addr_q == ADDR_WIDTH) width_q <= width_merged[8:2];
      if (write_addr_q == ADDR_HEIGHT) height_q <= height_merged[12:2];
      for (int n = 0; n < 3; n++) begin
        if (write_addr_q == ADDR_LEVEL0 + 12'(4 * n)) begin
          level_q[n] <= level_merged[n][23:0] & LEVEL_MASK;
        end
      end
    end
  end

  assign cfg_width = {width_q, 2'b0};
  assign cfg_height = {height_q, 2'b0};
  assign cfg_level0 = level_q[0];
  assign cfg_level1 = level_q[1];
  assign cfg_level2 = level_q[2];

  // STATUS CLEAR AND TABLE WRITE STROBES
  logic       tbl_wr_q;
  logic [3:0] status_clear_q;

  always_ff @(posedge ctrl_clk) begin
    if (reset_active) begin
      tbl_wr_q <= 1'b0;
      status_clear_q <= 4'b0;
    end else begin
      tbl_wr_q <= write_now & is_table(write_addr_q);
      status_clear_q <= (write_now && write_addr_q == ADDR_STATUS && write_strobe_q[1]) ? write_data_q[11:8] : 4'b0;
    end
  end

  assign status_clear = status_clear_q;
  assign tbl_wr = tbl_wr_q;
  assign tbl_sel = write_addr_q[6:5];
  assign tbl_word = write_addr_q[4:2];
  assign tbl_wstrb = write_strobe_q;
  assign tbl_wdata = write_data_q;

  // READ CHANNEL
  logic        ar_held_q;
  logic [11:0] read_addr_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [31:0] read_value;
  logic        rvalid_next;

  assign rvalid_next = ar_held_q | (rvalid_q & ~r_accept);

  always_ff @(posedge ctrl_clk) begin
    if (reset_active) begin
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      ar_held_q <= ar_accept;
      rvalid_q <= rvalid_next;
      arready_q <= ~ar_accept & ~rvalid_next;
      if (ar_held_q) rresp_q <= is_mapped(read_addr_q) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Table reads go through the core's table registers, so the address is held from the
  // cycle after acceptance and the data is taken one cycle later.
  assign tbl_rd_sel = read_addr_q[6:5];
  assign tbl_rd_word = read_addr_q[4:2];

  always_comb begin
    read_value = 32'b0;
    case (read_addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {20'b0, status_sticky, 7'b0, status_idle};
      ADDR_IRQ_ENABLE: read_value = {20'b0, irq_enable_q, 8'b0};
      ADDR_WIDTH: read_value = {23'b0, width_q, 2'b0};
      ADDR_HEIGHT: read_value = {19'b0, height_q, 2'b0};
      ADDR_LEVEL0: read_value = {8'b0, level_q[0]};
      ADDR_LEVEL1: read_value = {8'b0, level_q[1]};
      ADDR_LEVEL2: read_value = {8'b0, level_q[2]};
      default: read_value = is_table(read_addr_q) ? tbl_rdata : 32'b0;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_accept) read_addr_q <= axil_araddr;
    if (ar_held_q) rdata_q <= read_value;
  end

  assign axil_rdata = rdata_q;
  assign axil_rresp = rresp_q;

  // INTERRUPT
  logic irq_q;

  always_ff @(posedge ctrl_clk) begin
    if (reset_active) irq_q <= 1'b0;
    else irq_q <= |(status_sticky & irq_enable_q);
  end

  assign irq = irq_q;

endmodule
