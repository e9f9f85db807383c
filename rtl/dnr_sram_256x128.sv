// Single-port 128-bit SRAM wrapper with a read-hold register that runs outside the stall.
module dnr_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_active,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] rd_out;
  logic [127:0] hold_q;
  logic         read_q;
  logic         hold_clk;

  // MACRO
  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rd_out)
  );

  // READ FLAG
  always_ff @(posedge clk) begin
    if (reset_active) read_q <= 1'b0;
    else read_q <= ce & ~we;
  end

  // READ HOLD
  // The hold register loads on the edge after every read, stalled or not, because the macro
  // drives its output unknown after any edge without ce.
  dnr_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= rd_out;
  end

  assign rdata = read_q ? rd_out : hold_q;

endmodule
