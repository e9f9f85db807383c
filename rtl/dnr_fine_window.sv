// Fine line buffers and the 7-row raw window column.
module dnr_fine_window (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            reset_active,
  input  logic            advance,
  input  logic [9:0]      pixel,         // input position, column c
  input  logic [7:0]      column,
  input  logic            next_odd,      // column c + 1 is odd
  output logic [6:0][9:0] raw_column     // column c - 2, rows n-6 (0) to n (6)
);

  logic            even_clk;
  logic            pair_clk;
  logic            odd_column;
  logic [9:0]      even_pixel_q;
  logic [1:0][6:0][9:0] pair_q;          // columns 2q and 2q+1 of the raw window
  logic [6:0]      pair_address_q;
  logic [63:0]     line0_wdata;
  logic [63:0]     line1_wdata;
  logic [63:0]     line0_rdata;
  logic [63:0]     line1_rdata;
  logic [6:0]      address;

  assign odd_column = column[0];

  // LINE BUFFERS
  // Even columns read the pair, odd columns write back the previous pair one row down, so each
  // macro takes exactly one access per advance.
  assign address = odd_column ? pair_address_q : column[7:1];

  for (genvar col = 0; col < 2; col++) begin : g_word
    assign line0_wdata[30*col +: 30] = {pair_q[col][4], pair_q[col][5], pair_q[col][6]};
    assign line1_wdata[30*col +: 30] = {pair_q[col][1], pair_q[col][2], pair_q[col][3]};
  end

  assign line0_wdata[63:60] = 4'd0;
  assign line1_wdata[63:60] = 4'd0;

  dnr_sram_128x64 u_fine_line0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .ce          (advance),
    .we          (odd_column),
    .addr        (address),
    .wdata       (line0_wdata),
    .rdata       (line0_rdata)
  );

  dnr_sram_128x64 u_fine_line1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .ce          (advance),
    .we          (odd_column),
    .addr        (address),
    .wdata       (line1_wdata),
    .rdata       (line1_rdata)
  );

  // PAIR REGISTER
  dnr_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (advance & ~odd_column),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel_q <= pixel;
  end

  dnr_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (advance & odd_column),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_address_q <= column[7:1];
    for (int col = 0; col < 2; col++) begin
      pair_q[col][0] <= line1_rdata[30*col+20 +: 10];
      pair_q[col][1] <= line1_rdata[30*col+10 +: 10];
      pair_q[col][2] <= line1_rdata[30*col +: 10];
      pair_q[col][3] <= line0_rdata[30*col+20 +: 10];
      pair_q[col][4] <= line0_rdata[30*col+10 +: 10];
      pair_q[col][5] <= line0_rdata[30*col +: 10];
    end
    pair_q[0][6] <= even_pixel_q;
    pair_q[1][6] <= pixel;
  end

  // WINDOW COLUMN
  // A local copy of the column parity selects the window column, to keep the input stage's
  // column register off this wide select.
  (* keep *) logic odd_copy_q;

  logic odd_clk;

  dnr_clock_gate u_odd_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    if (reset_active) odd_copy_q <= 1'b0;
    else odd_copy_q <= next_odd;
  end

  assign raw_column = odd_copy_q ? pair_q[1] : pair_q[0];

endmodule
