// 1-4-6-4-1 blur and 2:1 decimation of one pyramid level.
module dnr_reduce #(
  parameter int STEP = 1   // advances between input columns
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_active,
  input  logic             advance,
  input  logic             load,          // the taps hold a new column
  input  logic [7:0]       column,        // input column of the taps
  input  logic [7:0]       last_centre,   // input columns minus two
  input  logic [4:0][11:0] taps,          // rows -2 .. 2 of the column, clamped
  output logic [11:0]      reduced_q      // centre column - 2, three advances after the load
);

  logic             stage_clk;
  logic             shift_clk;
  logic             result_clk;
  logic             shift_q;
  logic             sum_q;
  logic [15:0]      vertical_q;
  logic             vertical_first_q;
  logic             vertical_last_q;
  logic [3:0][15:0] history_q;      // columns -1 .. -4 behind vertical_q
  logic [1:0]       first_q;        // history 0 or 1 holds the first column
  logic [1:0]       last_q;         // history 0 or 1 holds the last centre
  logic [15:0]      left_outer;
  logic [15:0]      left_inner;
  logic [15:0]      right_inner;
  logic [15:0]      right_outer;
  logic [18:0]      outer_sum_q;
  logic [16:0]      inner_sum_q;
  logic [19:0]      total;

  dnr_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance | reset_active),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  dnr_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (advance & shift_q),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  dnr_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (advance & sum_q),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // VERTICAL
  always_ff @(posedge stage_clk) begin
    if (reset_active) begin
      shift_q <= 1'b0;
      sum_q <= 1'b0;
    end else begin
      shift_q <= load;
      sum_q <= shift_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    vertical_first_q <= column == 8'd0;
    vertical_last_q <= column == last_centre;
    vertical_q <= 16'(taps[0]) + 16'(taps[4]) + {2'd0, taps[1], 2'd0} + {2'd0, taps[3], 2'd0}
                  + {2'd0, taps[2], 2'd0} + {3'd0, taps[2], 1'b0};
  end

  // HORIZONTAL WINDOW
  always_ff @(posedge shift_clk) begin
    history_q <= {history_q[2:0], vertical_q};
    first_q <= {first_q[0], vertical_first_q};
    last_q <= {last_q[0], vertical_last_q};
  end

  // The centre is history 1. Columns past the frame edge repeat the edge column.
  assign right_outer = last_q[1] ? history_q[0] : vertical_q;
  assign right_inner = history_q[0];
  assign left_inner = first_q[1] ? history_q[1] : history_q[2];
  assign left_outer = first_q[1] ? history_q[1] : history_q[3];

  // SUMS
  always_ff @(posedge shift_clk) begin
    outer_sum_q <= 19'(left_outer) + 19'(right_outer) + {1'b0, history_q[1], 2'd0} + {2'd0, history_q[1], 1'b0};
    inner_sum_q <= 17'(left_inner) + 17'(right_inner);
  end

  assign total = 20'(outer_sum_q) + {1'b0, inner_sum_q, 2'd0} + 20'd128;

  always_ff @(posedge result_clk) begin
    reduced_q <= total[19:8];
  end

endmodule
