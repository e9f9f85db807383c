// Output stream port with the registered ready and a 2-entry skid buffer.
module dnr_stream_out (
  input  logic        clk,
  input  logic        reset_active,
  input  logic        rst_q,
  input  logic        advance,

  input  logic        out_valid,
  input  logic [9:0]  out_data,
  input  logic        out_user,
  input  logic        out_last,
  input  logic        out_frame_last,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        ready_front_q,
  output logic        ready_coarse_q,
  output logic        ready_fine_q,
  output logic        ready_output_q,
  output logic        frame_done,
  output logic        empty
);

  logic        head_valid_q;
  logic        tail_valid_q;

  // READY COPIES
  // An empty buffer lets the pipeline run whatever m_axis_tready is, because a receiver may wait
  // for tvalid before it raises tready. Once a beat waits, two entries still cover the beat
  // pushed while ready_q catches up.
  (* keep *) logic ready_front_copy_q;
  (* keep *) logic ready_coarse_copy_q;
  (* keep *) logic ready_fine_copy_q;
  (* keep *) logic ready_output_copy_q;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      ready_front_copy_q <= 1'b0;
      ready_coarse_copy_q <= 1'b0;
      ready_fine_copy_q <= 1'b0;
      ready_output_copy_q <= 1'b0;
    end else begin
      ready_front_copy_q <= m_axis_tready | ~head_valid_q;
      ready_coarse_copy_q <= m_axis_tready | ~head_valid_q;
      ready_fine_copy_q <= m_axis_tready | ~head_valid_q;
      ready_output_copy_q <= m_axis_tready | ~head_valid_q;
    end
  end

  assign ready_front_q = ready_front_copy_q;
  assign ready_coarse_q = ready_coarse_copy_q;
  assign ready_fine_q = ready_fine_copy_q;
  assign ready_output_q = ready_output_copy_q;

  // SKID BUFFER
  // The head entry drives the port. The tail takes the beat pushed in the cycle after
  // m_axis_tready fell, before ready_q stops the pipeline.
  logic        push;
  logic        pop;
  logic [12:0] head_q;   // {frame last, last, user, data}
  logic [12:0] tail_q;
  logic [12:0] beat;

  assign push = advance & out_valid;
  assign pop = head_valid_q & rst_q & m_axis_tready;
  assign beat = {out_frame_last, out_last, out_user, out_data};

  always_ff @(posedge clk) begin
    if (reset_active) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (pop | ~head_valid_q) begin
      head_valid_q <= tail_valid_q | push;
      tail_valid_q <= tail_valid_q & push;
    end else begin
      tail_valid_q <= tail_valid_q | push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~head_valid_q) begin
      head_q <= tail_valid_q ? tail_q : beat;
    end
    if (push & (tail_valid_q | (head_valid_q & ~pop))) begin
      tail_q <= beat;
    end
  end

  assign m_axis_tdata = {6'd0, head_q[9:0]};
  assign m_axis_tuser = head_q[10];
  assign m_axis_tlast = head_q[11];
  assign m_axis_tvalid = head_valid_q & rst_q;
  assign frame_done = pop & head_q[12];
  assign empty = ~head_valid_q & ~tail_valid_q;

endmodule
