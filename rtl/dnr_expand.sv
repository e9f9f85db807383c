// 1-4-6-4-1 upsample of a coarse level to the next finer one.
module dnr_expand #(
  parameter int STEP = 1   // advances between output columns
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_active,
  input  logic             advance,
  input  logic             load,          // the taps hold a new coarse column
  input  logic [7:0]       column,        // coarse column of the taps
  input  logic [7:0]       last_column,   // last coarse column of the frame
  input  logic             odd_row,       // weights 4, 4 on mid and down, else 1, 6, 1
  input  logic [2:0][11:0] taps,          // up, mid, down, clamped to the frame
  output logic [11:0]      expanded_q,    // fine column 2c - 2 two advances after the load,
                                          // 2c - 1 a further STEP advances on
  output logic             new_q          // expanded_q changed at the last advance
);

  logic             stage_clk;
  logic             shift_clk;
  logic             out_clk;
  logic [STEP:0]    phase_q;        // phase_q[0]: even output now, phase_q[STEP]: odd output now
  logic             vertical_first_q;
  logic             vertical_last_q;
  logic [14:0]      vertical_q;
  logic [1:0][14:0] history_q;
  logic [1:0]       first_q;        // history 0 holds the first coarse column
  logic [1:0]       last_q;         // history 0 or 1 holds the last coarse column
  logic [14:0]      even_left;
  logic [14:0]      even_right;
  logic [14:0]      odd_right;
  logic [17:0]      even_sum;
  logic [17:0]      odd_sum;
  logic [17:0]      total;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  dnr_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (advance & phase_q[0]),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  dnr_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (advance & (phase_q[0] | phase_q[STEP])),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // VERTICAL
  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      phase_q <= '0;
      new_q <= 1'b0;
    end else begin
      phase_q <= {phase_q[STEP-1:0], load};
      new_q <= phase_q[0] | phase_q[STEP];
    end
  end

  always_ff @(posedge stage_clk) begin
    vertical_first_q <= column == 8'd0;
    vertical_last_q <= column == last_column;
    if (odd_row) vertical_q <= {1'b0, taps[1], 2'd0} + {1'b0, taps[2], 2'd0};
    else vertical_q <= 15'(taps[0]) + 15'(taps[2]) + {1'b0, taps[1], 2'd0} + {2'd0, taps[1], 1'b0};
  end

  // HORIZONTAL WINDOW
  always_ff @(posedge shift_clk) begin
    history_q <= {history_q[0], vertical_q};
    first_q <= {first_q[0], vertical_first_q};
    last_q <= {last_q[0], vertical_last_q};
  end

  // Even outputs are centred on history 0 while vertical_q is the right neighbour; odd outputs
  // come STEP advances later from history 1 and 0. Columns past the edge repeat the edge column.
  assign even_left = first_q[0] ? history_q[0] : history_q[1];
  assign even_right = last_q[0] ? history_q[0] : vertical_q;
  assign odd_right = last_q[1] ? history_q[1] : history_q[0];
  assign even_sum = 18'(even_left) + 18'(even_right) + {1'b0, history_q[0], 2'd0} + {2'd0, history_q[0], 1'b0};
  assign odd_sum = {1'b0, history_q[1], 2'd0} + {1'b0, odd_right, 2'd0};
  assign total = (phase_q[0] ? even_sum : odd_sum) + 18'd32;

  always_ff @(posedge out_clk) begin
    expanded_q <= total[17:6];
  end

endmodule
