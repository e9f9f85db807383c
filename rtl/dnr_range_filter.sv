// 3x3 range filter with its level tables, FILTER_LATENCY advances deep.
module dnr_range_filter #(
  parameter int         TABLES = 1,
  parameter logic [1:0] FIRST_TABLE = 2'd0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_active,
  input  logic               advance,
  input  logic               in_valid,
  input  logic               in_sel,
  input  logic [9*13-1:0]    in_window,
  input  logic [11:0]        in_intensity,
  input  logic [7:0]         in_a,
  input  logic [9:0]         in_b,
  input  logic [3:0]         in_s,
  output logic               out_valid,
  output logic               out_sel,
  output logic signed [12:0] out_sample,
  input  logic               tbl_wr,
  input  logic [1:0]         tbl_sel,
  input  logic [2:0]         tbl_word,
  input  logic [3:0]         tbl_wstrb,
  input  logic [31:0]        tbl_wdata,
  input  logic [1:0]         tbl_rd_sel,
  input  logic [2:0]         tbl_rd_word,
  output logic [31:0]        tbl_rdata
);

  localparam int DEPTH = dnr_pkg::FILTER_LATENCY;
  localparam int ENTRIES = dnr_pkg::TABLE_ENTRIES;
  localparam int TABLE_BITS = ENTRIES * dnr_pkg::WEIGHT_BITS;

  logic                    stage_clk;
  logic [DEPTH:1]          valid;            // valid[n] is the stage n register
  logic [DEPTH:1]          level;            // selects the second table
  logic signed [12:0]      centre;
  logic [20:0]             variance_sum;
  logic [14:0]             variance_s1;
  logic [3:0]              scale_s1;
  logic [9:0]              variance_recip;
  logic [3:0]              variance_exponent;
  logic [4:0]              shift_s2;
  logic signed [12:0]      centre_s1;
  logic signed [12:0]      centre_s2;
  logic signed [12:0]      centre_s3;
  logic signed [12:0]      centre_s4;
  logic signed [12:0]      centre_s5;
  logic [TABLES*TABLE_BITS-1:0] table_bits;
  logic [TABLE_BITS-1:0]   active_table;
  logic [5:0]              centre_weight_s5;
  logic signed [18:0]      centre_product_s6;
  logic [9*6-1:0]          weights;
  logic [9*19-1:0]         products;
  logic                    positive;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  // VALID AND LEVEL
  always_ff @(posedge stage_clk) begin
    if (reset_active) valid <= '0;
    else valid <= {valid[DEPTH-1:1], in_valid};
  end

  always_ff @(posedge stage_clk) begin
    level <= {level[DEPTH-1:1], (TABLES > 1) & in_sel};
  end

  assign out_valid = valid[DEPTH];
  assign out_sel = level[DEPTH];

  // CENTRE DELAY
  assign centre = in_window[4*13 +: 13];

  always_ff @(posedge stage_clk) begin
    centre_s1 <= centre;
    centre_s2 <= centre_s1;
    centre_s3 <= centre_s2;
    centre_s4 <= centre_s3;
    centre_s5 <= centre_s4;
  end

  // STAGE 1: VARIANCE
  // The offset goes in above the six rounded-off bits, so one multiply-add gives
  // ((A I) >> 6) + B with rounding.
  assign variance_sum = in_a * in_intensity + 21'({in_b, 6'd32});

  always_ff @(posedge stage_clk) begin
    variance_s1 <= variance_sum[20:6];
    scale_s1 <= in_s;
  end

  // STAGE 2: RECIPROCAL OF THE VARIANCE
  // The table reads a zero variance as one.
  dnr_recip_table u_variance_recip (
    .value   ({1'b0, variance_s1}),
    .recip   (variance_recip),
    .exponent(variance_exponent)
  );

  always_ff @(posedge stage_clk) begin
    shift_s2 <= 5'(variance_exponent) + 5'(scale_s1);
  end

  // LEVEL TABLES
  // Every entry has its own clock gate opened by a write to it, so the table needs no hold
  // multiplexers. A write strobe seen in two clk cycles loads the same value twice.
  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic       write;
      logic       entry_clk;
      logic [5:0] entry_q;

      assign write = tbl_wr & (tbl_sel == FIRST_TABLE + 2'(table_index)) & (tbl_word == 3'(entry / 4)) & tbl_wstrb[entry % 4];

      dnr_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= tbl_wdata[8*(entry%4) +: 6];
      end

      assign table_bits[table_index*TABLE_BITS + 6*entry +: 6] = entry_q;
    end
  end

  // TABLE READ-BACK
  always_comb begin
    tbl_rdata = '0;
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      if (tbl_rd_sel == FIRST_TABLE + 2'(table_index)) begin
        for (int slot = 0; slot < 4; slot++) begin
          tbl_rdata[8*slot +: 6] = table_bits[table_index*TABLE_BITS + 6*(4*tbl_rd_word + slot) +: 6];
        end
      end
    end
  end

  // TABLE BROADCAST
  assign active_table = level[4] ? table_bits[(TABLES-1)*TABLE_BITS +: TABLE_BITS] : table_bits[0 +: TABLE_BITS];

  // WEIGHT UNITS
  // Each unit takes its own registered copy of R, so that the copies can be placed next to
  // their units. The keep on the process stops synthesis from merging the equal registers.
  for (genvar unit = 0; unit < 8; unit++) begin : g_unit
    localparam int TAP = (unit < 4) ? unit : unit + 1;

    (* keep *) logic [9:0] recip_s2;

    (* keep *) always_ff @(posedge stage_clk) begin
      recip_s2 <= variance_recip;
    end

    dnr_weight_unit u_weight (
      .clk          (clk),
      .scan_en      (scan_en),
      .reset_active (reset_active),
      .advance      (advance),
      .neighbour    (in_window[13*TAP +: 13]),
      .centre       (centre),
      .recip        (recip_s2),
      .shift        (shift_s2),
      .table_entries(active_table),
      .weight       (weights[6*TAP +: 6]),
      .product      (products[19*TAP +: 19])
    );
  end

  // CENTRE WEIGHT
  always_ff @(posedge stage_clk) begin
    centre_weight_s5 <= active_table[5:0];
    centre_product_s6 <= $signed({1'b0, centre_weight_s5}) * centre_s5;
  end

  assign weights[4*6 +: 6] = centre_weight_s5;
  assign products[4*19 +: 19] = centre_product_s6;

  // STAGES 6 TO 10: NORMALISER
  // G2 is the only level clamped to 0..4095, and only the coarse copy carries it.
  assign positive = (FIRST_TABLE + 2'(level[DEPTH-1])) == 2'd2;

  dnr_normalize u_normalize (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_active(reset_active),
    .advance     (advance),
    .weights     (weights),
    .products    (products),
    .centre      (centre_s5),
    .positive    (positive),
    .sample      (out_sample)
  );

endmodule
