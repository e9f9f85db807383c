module fowler_dnr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_WRITES = 512;
  localparam int MAX_ROWS = 1 << 15;
  localparam int PROGRESS_LIMIT = 20000;      // clk cycles without any handshake
  localparam int STREAM_LIMIT = 4096;         // clk cycles without a stream handshake while beats are owed
  localparam int CYCLE_LIMIT = 4000000;
  localparam int AXI_LIMIT = 200;             // ctrl_clk cycles for one channel to answer
  localparam int OUTPUT_ROW_LAG = 17;         // output line y starts during input line y + 17
  localparam int DRAIN_ROWS = 18;
  localparam int MIN_PERIOD = 128;
  localparam int PHASES = 40;                 // common period of the memory schedules
  localparam int BUFFER_DEPTH = 2;            // input beats that a stall can absorb

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h008;
  localparam logic [11:0] WIDTH_ADDR = 12'h010;
  localparam logic [11:0] HEIGHT_ADDR = 12'h014;
  localparam logic [11:0] LEVEL0_ADDR = 12'h020;
  localparam logic [11:0] LEVEL1_ADDR = 12'h024;
  localparam logic [11:0] LEVEL2_ADDR = 12'h028;
  localparam logic [11:0] TABLE0_ADDR = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h444e5201;
  localparam logic [31:0] STATUS_RESET = 32'h00000001;
  localparam logic [31:0] WIDTH_RESET = 32'h00000100;
  localparam logic [31:0] HEIGHT_RESET = 32'h00000040;
  localparam logic [31:0] LEVEL_RESET = 32'h00800110;
  localparam logic [31:0] STICKY_BITS = 32'h00000f00;
  localparam logic [31:0] TABLE_BITS = 32'h3f3f3f3f;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STREAM MODES
  localparam int INPUT_STEADY = 0;
  localparam int INPUT_RANDOM = 1;
  localparam int OUTPUT_READY = 0;
  localparam int OUTPUT_RANDOM = 1;
  localparam int OUTPUT_LOW = 2;
  localparam int OUTPUT_WAIT = 3;             // tready only some cycles after tvalid is seen
  localparam int OUTPUT_PATTERN = 4;          // fixed tready pattern, or one-cycle drops swept over the row

  // INPUT FILE EVENTS
  localparam logic [3:0] EVENT_RESET = 4'h2;  // rst_n low for the cycles in bits 11:0
  localparam logic [3:0] EVENT_IDLE = 4'h4;   // s_axis_tvalid low for the cycles in bits 11:0

  // DEVICE UNDER TEST
  logic        clk;
  logic        ctrl_clk;
  logic        rst_n;
  logic        ctrl_rst_n;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        irq;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fowler_dnr dut (
    .clk           (clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string test_name = "";
  string case_name = "";
  int seed = 1;
  real period_ns;
  bit failed = 0;
  int cycle = 0;                 // rising edges of clk so far
  int ctrl_cycle = 0;            // rising edges of ctrl_clk so far
  int last_progress = 0;
  logic [31:0] stimulus_state = 32'h1;
  logic [31:0] junk_state = 32'h2545f491;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    failed = 1;
    $finish;
  endfunction

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned random_word();
    stimulus_state = next_state(stimulus_state);
    return stimulus_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [31:0] junk();
    junk_state = next_state(junk_state);
    return junk_state;
  endfunction

  // CLOCKS
  // One process makes both clocks and runs the stream engine and the monitors. Every output is judged just before
  // the rising edge that samples it; at the falling edge the registered outputs are sampled and then the stream
  // inputs are driven. Test sequences drive at a quarter period after the rising edge. ctrl_clk rises with every
  // other rising edge of clk.
  // Every delay is a constant. A delay held in a variable might be zero, and Verilator then evaluates most of the
  // design in its active region, which made the runs 1.7 times slower. The waits that last a whole stream use event
  // controls, since Verilator resumes a process blocked in wait() on every pass of its active region. A process must
  // not block on an event control that names a variable it has just changed: Verilator 5.046 then hides the change
  // from the other processes waiting on it, which is why the callers of the AXI4-Lite channels still use wait().
  localparam real PERIOD_NS = 0.942;
  localparam realtime HALF_PERIOD = 471ps;
  localparam realtime DRIVE_OFFSET = 235ps;
  localparam realtime CTRL_SAMPLE_OFFSET = 1648ps;  // AXI4-Lite channels judge their handshakes here

  initial begin : clock_and_engine
    clk = 1'b0;
    ctrl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = PERIOD_NS;
    if (period_ns < 0.99 * PERIOD_NS || period_ns > 1.01 * PERIOD_NS)
      fail($sformatf("+period_ns=%0.5f, but the testbench runs clk at %0.3f ns only", period_ns, PERIOD_NS));
    #(HALF_PERIOD);
    forever begin
      stream_sample();
      if (!ctrl_clk)
        ctrl_sample();
      if (cycle - last_progress > PROGRESS_LIMIT)
        fail($sformatf("watchdog: no handshake on any port for %0d cycles", PROGRESS_LIMIT));
      if (cycle > CYCLE_LIMIT)
        fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
      if (!stream_on || !rst_n || output_mode == OUTPUT_LOW || idle_left > 0 ||
          (input_next >= input_count && output_next >= output_count))
        last_stream_progress = cycle;
      if (cycle - last_stream_progress > STREAM_LIMIT)
        fail($sformatf("watchdog: no stream handshake for %0d cycles, at input beat %0d of %0d and output beat %0d of %0d",
                       STREAM_LIMIT, input_next, input_count, output_next, output_count));
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      cycle = cycle + 1;
      if (ctrl_clk)
        ctrl_cycle = ctrl_cycle + 1;
      #(HALF_PERIOD);
      stream_early();
      stream_drive();
      clk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  task automatic clk_drive_point();
    @(posedge clk);
    #(DRIVE_OFFSET);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) clk_drive_point();
  endtask

  task automatic ctrl_drive_point();
    @(posedge ctrl_clk);
    #(DRIVE_OFFSET);
  endtask

  // From a ctrl_clk drive point to the judging point of the same ctrl_clk cycle.
  task automatic ctrl_sample_point();
    #(CTRL_SAMPLE_OFFSET - DRIVE_OFFSET);
  endtask

  // CASE FILES
  logic [15:0] input_beats [MAX_BEATS];
  logic [15:0] output_beats [MAX_BEATS];
  logic [43:0] register_writes [MAX_WRITES];
  logic [31:0] frame_sizes [MAX_FRAMES + 1];
  logic [31:0] status_file [1];
  int input_count = 0;
  int input_pixels = 0;          // beats of input.hex, without its events
  int output_count = 0;
  int write_count = 0;
  int frame_count = 0;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  logic [31:0] status_expected = 0;
  logic [31:0] table_image [3][8];
  logic [31:0] level_image [3];

  function automatic int row_period(input int width);
    return width < MIN_PERIOD ? MIN_PERIOD : width;
  endfunction

  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read case file %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int width;
    int height;
    folder = {"tests/cases/", name, "/"};
    open_check({folder, "regs.hex"});
    open_check({folder, "frames.hex"});
    open_check({folder, "input.hex"});
    open_check({folder, "output.hex"});
    open_check({folder, "status.hex"});
    if (failed)
      return;

    foreach (input_beats[i]) input_beats[i] = 16'hffff;
    foreach (output_beats[i]) output_beats[i] = 16'hffff;
    foreach (register_writes[i]) register_writes[i] = 44'heee_eeeeeeee;
    foreach (frame_sizes[i]) frame_sizes[i] = 32'heeeeeeee;
    status_file[0] = 32'heeeeeeee;
    $readmemh({folder, "regs.hex"}, register_writes);
    $readmemh({folder, "frames.hex"}, frame_sizes);
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "output.hex"}, output_beats);
    $readmemh({folder, "status.hex"}, status_file);

    // beats up to the end marker
    input_count = 0;
    input_pixels = 0;
    while (input_count < MAX_BEATS && input_beats[input_count] != 16'h8000) begin
      if (!(input_beats[input_count][15:12] inside {4'h0, EVENT_RESET, EVENT_IDLE}) ||
          (input_beats[input_count][15:12] != 4'h0 && input_beats[input_count][11:0] == 12'h0))
        fail($sformatf("%sinput.hex line %0d: %h is neither a beat, an event nor the end marker", folder,
                       input_count + 1, input_beats[input_count]));
      if (input_beats[input_count][15:12] == 4'h0)
        input_pixels++;
      input_count++;
    end
    output_count = 0;
    while (output_count < MAX_BEATS && output_beats[output_count] != 16'h8000) begin
      if (output_beats[output_count][15:12] != 4'h0)
        fail($sformatf("%soutput.hex line %0d: %h is neither a beat nor the end marker", folder, output_count + 1,
                       output_beats[output_count]));
      output_count++;
    end
    if (input_count == MAX_BEATS || output_count == MAX_BEATS)
      fail($sformatf("%s: input.hex or output.hex has no end marker within %0d lines", folder, MAX_BEATS));

    // register writes
    write_count = 0;
    while (write_count < MAX_WRITES && register_writes[write_count] != 44'hfff_ffffffff) begin
      if (register_writes[write_count] == 44'heee_eeeeeeee)
        fail($sformatf("%sregs.hex ends without its end marker", folder));
      write_count++;
    end
    if (write_count == MAX_WRITES)
      fail($sformatf("%sregs.hex has no end marker within %0d lines", folder, MAX_WRITES));

    // frame sizes, clamped as at capture
    frame_count = 0;
    while (frame_count <= MAX_FRAMES && frame_sizes[frame_count] != 32'hffffffff) begin
      if (frame_sizes[frame_count] == 32'heeeeeeee || frame_count == MAX_FRAMES) begin
        fail($sformatf("%sframes.hex has no end marker within %0d frames", folder, MAX_FRAMES));
        break;
      end
      width = int'(frame_sizes[frame_count][31:16]) & 32'h1fc;
      height = int'(frame_sizes[frame_count][15:0]) & 32'h1ffc;
      frame_width[frame_count] = width < 24 ? 24 : (width > 256 ? 256 : width);
      frame_height[frame_count] = height < 24 ? 24 : height;
      frame_count++;
    end
    if (frame_count == 0)
      fail($sformatf("%sframes.hex holds no frame", folder));

    status_expected = status_file[0];
    if ((status_expected & ~STICKY_BITS) != 0)
      fail($sformatf("%sstatus.hex holds %h, outside bits 11:8", folder, status_expected));

    // table and level images for read-back
    foreach (table_image[t, w]) table_image[t][w] = 32'h0;
    foreach (level_image[l]) level_image[l] = LEVEL_RESET;
    for (int i = 0; i < write_count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = register_writes[i][43:32];
      data = register_writes[i][31:0];
      if (address >= TABLE0_ADDR && address < TABLE0_ADDR + 12'h060)
        table_image[int'(address - TABLE0_ADDR) / 32][int'(address - TABLE0_ADDR) / 4 % 8] = data & TABLE_BITS;
      if (address >= LEVEL0_ADDR && address <= LEVEL2_ADDR)
        level_image[int'(address - LEVEL0_ADDR) / 4] = data & 32'h00f3ffff;
    end
    case_name = name;
    $display("case %s: %0d frames, %0d register writes, %0d input beats, %0d output beats, status %h", name, frame_count,
             write_count, input_count, output_count, status_expected);
  endtask

  // STREAM ENGINE STATE
  bit stream_on = 0;
  int input_mode = INPUT_STEADY;
  int output_mode = OUTPUT_READY;
  bit timing_rules = 0;          // tready and latency rules of an unstalled, steady, error-free stream
  bit fill_rule = 0;             // a stall absorbs at most BUFFER_DEPTH input beats
  int compare_from_frame = 0;    // output frames below this one are checked for framing only
  bit restart_request = 0;
  int input_next = 0;
  int output_next = 0;
  int inputs_accepted = 0;
  int input_handshakes = 0;      // counted apart from the checks, for the stall figures
  int output_handshakes = 0;
  int owed_cycles = 0;           // edges of a running stream with output beats still owed
  int tready_low_cycles = 0;
  int tready_low_run = 0;
  int longest_tready_low = 0;
  int first_input_edge = -1;
  int last_input_edge = -1;
  int previous_input_edge = -1;
  bit previous_input_last = 0;
  int input_frame = -1;
  int input_row = 0;
  int input_column = 0;
  int present_column = 0;
  int frames_started = 0;
  int frames_programmed = 0;
  int program_generation = 0;
  bit programmer_busy = 0;
  int output_frame = -1;
  int output_line = 0;
  int output_pixel = 0;
  int frames_done = 0;
  int row_start [MAX_ROWS];
  int rows_started = 0;
  int frame_first_row [MAX_FRAMES];
  int stalled_edges = 0;
  int stall_accepts = 0;
  int window_beats = BUFFER_DEPTH + 1;   // beats since the last line ended, while its tready window is open
  int window_gap = 0;
  int window_stretches = 0;
  int window_limit = 0;
  bit window_exact = 1;
  bit window_after_idle = 0;
  int frames_after_idle = 0;
  int frames_waited_after_idle = 0;
  int longest_wait_after_idle = 0;
  int window_row = 0;
  int window_frame = 0;
  logic [PHASES-1:0] stall_phases = '0;
  logic [PHASES-1:0] single_stall_phases = '0;
  logic [PHASES-1:0] gap_phases = '0;
  int stall_count = 0;
  int gap_count = 0;
  int last_stream_progress = 0;
  int idle_left = 0;             // cycles left of an idle event
  int reset_left = 0;            // cycles left of a reset event
  int idle_since_accept = 0;     // cycles the testbench held s_axis_tvalid low by an idle event since the last beat
  bit reset_since_accept = 0;
  int reset_low_edge = -1;       // last edge that sampled rst_n low
  bit in_frame = 0;              // the last beat accepted belongs to a frame that is not yet complete
  int frames_lost = 0;           // frames cut by a reset event, which make no output
  bit stray_rule = 0;            // a pixel between frames waits at most one row
  int strays_accepted = 0;
  int stray_wait = 0;            // longest wait of a pixel between frames

  // receiver that waits for tvalid
  int wait_seen = 0;
  int wait_needed = 1;
  int wait_burst_left = 0;
  bit wait_first_beat = 0;
  int waited_frame_starts = 0;
  int waited_line_starts = 0;
  int waited_empty = 0;          // cycles with tready and tvalid both low and output owed
  bit previous_output_last = 1;

  // fixed patterns
  string output_pattern = "1";
  int pattern_position = 0;
  bit sweep = 0;
  int sweep_target = 0;
  int sweep_stride = 37;
  logic [255:0] sweep_hits = '0;

  // pattern generators
  int output_segment = 0;
  int output_segment_left = 0;
  bit output_previous_ready = 1;
  bit output_previous_low = 0;
  int input_segment = 0;
  int input_segment_left = 0;
  bit input_toggle = 0;
  bit input_presented = 0;

  // values seen in the current cycle
  bit input_fire = 0;
  bit output_fire = 0;
  logic early_s_ready = 0;
  logic [18:0] early_m = '0;
  logic last_m_valid = 0;
  logic last_m_ready = 0;
  logic [17:0] last_m_payload = '0;
  logic [2:0] core_reset_history = 3'b111;   // rst_n at the last three edges, newest in bit 0
  bit core_armed = 0;

  function automatic string beat_text(input logic [15:0] beat);
    return $sformatf("tdata %03h tuser %0d tlast %0d", beat[9:0], beat[11], beat[10]);
  endfunction

  // Next tready of the output, from the random segment generator.
  function automatic bit random_output_ready();
    bit ready;
    if (output_segment_left == 0) begin
      int pick;
      pick = random_range(0, 99);
      output_segment = pick < 30 ? 0 : pick < 55 ? 1 : pick < 70 ? 2 : pick < 90 ? 3 : 4;
      case (output_segment)
        0: output_segment_left = random_range(1, 60);
        1: output_segment_left = random_range(10, 80);
        2: output_segment_left = random_range(4, 40);
        3: output_segment_left = random_range(10, 80);
        default: output_segment_left = random_range(20, 300);
      endcase
    end
    output_segment_left--;
    case (output_segment)
      0: ready = 1;
      1: ready = output_previous_low ? 1 : (random_range(0, 3) != 0);   // single-cycle stalls
      2: ready = ~output_previous_ready;                                // toggling
      3: ready = random_range(0, 1) != 0;                               // bursts
      default: ready = 0;                                               // long stall
    endcase
    output_previous_low = !ready;
    return ready;
  endfunction

  // Whether to present a beat this cycle, from the random segment generator.
  function automatic bit random_input_present();
    bit present;
    if (input_segment_left == 0) begin
      int pick;
      pick = random_range(0, 99);
      input_segment = pick < 40 ? 0 : pick < 70 ? 1 : pick < 90 ? 2 : 3;
      case (input_segment)
        0: input_segment_left = random_range(1, 100);
        1: input_segment_left = random_range(10, 60);
        2: input_segment_left = random_range(4, 40);
        default: input_segment_left = random_range(10, 200);
      endcase
    end
    input_segment_left--;
    input_toggle = ~input_toggle;
    case (input_segment)
      0: present = 1;
      1: present = random_range(0, 9) >= 3;
      2: present = input_toggle;
      default: present = 0;
    endcase
    return present;
  endfunction

  // Next tready of a receiver that raises tready only some cycles after it sees tvalid, and drops it after a
  // burst of beats, after the last beat of a line, or when tvalid falls.
  function automatic bit waiting_output_ready();
    if (m_axis_tready) begin
      if (output_fire && wait_first_beat) begin
        if (last_m_payload[17])
          waited_frame_starts++;
        else if (previous_output_last)
          waited_line_starts++;
      end
      if (output_fire) begin
        wait_first_beat = 0;
        previous_output_last = last_m_payload[16];
      end
      if (output_fire && wait_burst_left > 1 && !last_m_payload[16]) begin
        wait_burst_left--;
        return 1;
      end
      wait_seen = 0;
      wait_needed = random_range(1, 6);
      return 0;
    end
    if (m_axis_tvalid)
      wait_seen++;
    else if (output_next < output_count)
      waited_empty++;
    if (wait_seen > wait_needed) begin
      wait_burst_left = random_range(1, 12);
      wait_first_beat = 1;
      return 1;
    end
    return 0;
  endfunction

  // Next tready from the fixed pattern, or with sweep set a one-cycle drop at every sweep_stride-th input column.
  function automatic bit pattern_output_ready();
    bit ready;
    if (sweep) begin
      ready = !(stream_on && input_next < input_count && in_frame && present_column == sweep_target);
      if (!ready) begin
        sweep_hits[present_column] = 1'b1;
        sweep_target = (sweep_target + sweep_stride) % frame_width[input_frame];
      end
      return ready;
    end
    ready = output_pattern[pattern_position] == "1";
    pattern_position = (pattern_position + 1) % output_pattern.len();
    return ready;
  endfunction

  // Events ahead of the next beat: a reset starts at once and the beats go on, an idle holds them back.
  function automatic void take_events();
    while (stream_on && idle_left == 0 && input_next < input_count && input_beats[input_next][15:12] != 4'h0) begin
      if (input_beats[input_next][15:12] == EVENT_IDLE) begin
        idle_left = int'(input_beats[input_next][11:0]);
      end else begin
        reset_left = int'(input_beats[input_next][11:0]);
        rst_n = 0;
        reset_since_accept = 1;
        if (in_frame)
          frames_lost++;
        in_frame = 0;
      end
      input_next++;
    end
  endfunction

  // STREAM ENGINE
  function automatic void stream_early();
    early_s_ready = s_axis_tready;
    early_m = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata};
  endfunction

  function automatic void stream_drive();
    bit free;
    bit hold;
    bit ready;
    logic [15:0] beat;
    logic [31:0] noise;

    // input
    free = restart_request || !s_axis_tvalid || input_fire;
    restart_request = 0;
    input_fire = 0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n = 1;
    end
    if (free) begin
      noise = junk();
      take_events();
      hold = idle_left > 0;
      if (hold) begin
        idle_left--;
        idle_since_accept++;
      end
      if (!hold && stream_on && input_next < input_count &&
          (input_mode == INPUT_STEADY || random_input_present())) begin
        beat = input_beats[input_next];
        s_axis_tvalid = 1;
        s_axis_tdata = {noise[5:0], beat[9:0]};
        s_axis_tuser = beat[11];
        s_axis_tlast = beat[10];
        input_presented = 1;
      end else begin
        if (input_presented && stream_on && input_next < input_count) begin
          gap_phases[present_column % PHASES] = 1'b1;
          gap_count++;
        end
        s_axis_tvalid = 0;
        s_axis_tdata = noise[15:0];
        s_axis_tuser = noise[16];
        s_axis_tlast = noise[17];
        input_presented = 0;
      end
    end

    // output
    case (output_mode)
      OUTPUT_RANDOM: ready = random_output_ready();
      OUTPUT_LOW: ready = 0;
      OUTPUT_WAIT: ready = waiting_output_ready();
      OUTPUT_PATTERN: ready = pattern_output_ready();
      default: ready = 1;
    endcase
    if (output_previous_ready && !ready) begin
      stall_phases[present_column % PHASES] = 1'b1;
      stall_count++;
    end
    if (output_segment == 1 && output_mode == OUTPUT_RANDOM && !ready)
      single_stall_phases[present_column % PHASES] = 1'b1;
    output_previous_ready = ready;
    m_axis_tready = ready;
  endfunction

  // Start of input line r of frame f, in edges; -1 while it has not begun.
  function automatic int input_line_start(input int frame, input int row);
    int height;
    int index;
    height = frame_height[frame];
    if (row < height) begin
      index = frame_first_row[frame] + row;
      return index < rows_started ? row_start[index] : -1;
    end
    index = frame_first_row[frame] + height - 1;
    if (index >= rows_started)
      return -1;
    return row_start[index] + (row - height + 1) * row_period(frame_width[frame]);
  endfunction

  function automatic void check_output_beat(input int edge_number);
    logic [15:0] expected;
    logic [15:0] got;
    bit data_checked;
    if (output_next >= output_count) begin
      fail($sformatf("output beat %0d beyond the %0d expected: %s", output_next, output_count,
                     beat_text({4'h0, m_axis_tuser, m_axis_tlast, m_axis_tdata[9:0]})));
      return;
    end
    expected = output_beats[output_next];
    got = {4'h0, m_axis_tuser, m_axis_tlast, m_axis_tdata[9:0]};
    if (expected[11]) begin
      output_frame++;
      output_line = 0;
      output_pixel = 0;
      if (output_frame + frames_lost >= frames_started)
        fail($sformatf("output frame %0d began at cycle %0d, before the first pixel of its input frame", output_frame,
                       edge_number));
    end
    data_checked = output_frame >= compare_from_frame;
    if (expected[11:10] != got[11:10] || (data_checked && expected[9:0] != got[9:0])) begin
      fail($sformatf("output beat %0d (frame %0d line %0d pixel %0d) at cycle %0d: expected %s, got %s", output_next,
                     output_frame, output_line, output_pixel, edge_number, beat_text(expected), beat_text(got)));
      return;
    end

    // latency of an unstalled stream
    if (timing_rules && output_pixel == 0 && output_frame >= 0 && output_frame < frame_count) begin
      int start;
      int period;
      start = input_line_start(output_frame, output_line + OUTPUT_ROW_LAG);
      period = row_period(frame_width[output_frame]);
      if (start < 0 || edge_number < start || edge_number >= start + period)
        fail($sformatf("output line %0d of frame %0d began at cycle %0d, outside input line %0d (cycles %0d to %0d)",
                       output_line, output_frame, edge_number, output_line + OUTPUT_ROW_LAG, start,
                       start + period - 1));
    end

    output_next++;
    if (expected[10]) begin
      output_line++;
      output_pixel = 0;
      if (output_frame >= 0 && output_frame < frame_count && output_line == frame_height[output_frame])
        frames_done++;
    end else begin
      output_pixel++;
    end
  endfunction

  function automatic void account_input_beat(input int edge_number);
    logic [15:0] beat;
    int gap;
    int padding;
    int old_width;
    beat = input_beats[input_next];

    // tready rules of an unstalled, steady stream. The low stretch after a line may start up to two beats late,
    // since tready is registered and the buffer behind it takes the beats in flight, so the gaps before the first
    // three beats after a line are judged together: one stretch of the blank columns, or at a change of width any
    // stretches up to the drain limit. A frame that comes after an idle event may meet a blank row and wait for
    // the rest of it. Cycles that the testbench itself held back do not count.
    gap = edge_number - previous_input_edge - 1 - idle_since_accept;
    if (timing_rules && previous_input_edge >= 0 && input_frame >= 0) begin
      if (previous_input_last) begin
        bit width_change;
        old_width = frame_width[input_frame];
        padding = MIN_PERIOD - old_width > 0 ? MIN_PERIOD - old_width : 0;
        window_beats = 0;
        window_gap = 0;
        window_stretches = 0;
        width_change = beat[11] && frames_started < frame_count && frame_width[frames_started] != old_width;
        window_exact = !width_change && idle_since_accept == 0;
        window_after_idle = !width_change && idle_since_accept != 0;
        window_limit = width_change ? padding + DRAIN_ROWS * row_period(old_width) :
                       window_exact ? padding : padding + row_period(old_width) - 1;
      end
      if (window_beats <= BUFFER_DEPTH) begin
        window_gap += gap;
        if (gap != 0)
          window_stretches++;
        if (window_beats == BUFFER_DEPTH && window_exact && (window_gap != window_limit || window_stretches > 1))
          fail($sformatf("s_axis_tready low for %0d cycles in %0d stretches after line %0d of frame %0d, expected one of %0d",
                         window_gap, window_stretches, window_row, window_frame, window_limit));
        if (window_beats == BUFFER_DEPTH && window_after_idle) begin
          frames_after_idle++;
          if (window_gap > 0)
            frames_waited_after_idle++;
          if (window_gap > longest_wait_after_idle)
            longest_wait_after_idle = window_gap;
        end
        if (window_beats == BUFFER_DEPTH && !window_exact && window_gap > window_limit)
          fail($sformatf("s_axis_tready low for %0d cycles after line %0d of frame %0d, more than %0d%s", window_gap,
                         window_row, window_frame, window_limit,
                         idle_since_accept == 0 ? " (a change of width)" : " (a new frame after an idle input)"));
        window_beats++;
      end else if (gap != 0) begin
        fail($sformatf("s_axis_tready low for %0d cycles inside line %0d of frame %0d, before column %0d", gap,
                       input_row, input_frame, input_column + 1));
      end
    end
    // Pixels between frames are taken, at worst after the blank row that is running when they arrive.
    if (!beat[11] && !in_frame) begin
      strays_accepted++;
      if (previous_input_edge > reset_low_edge && !reset_since_accept && input_frame >= 0) begin
        if (gap > stray_wait)
          stray_wait = gap;
        if (stray_rule && gap > row_period(frame_width[input_frame]) - 1)
          fail($sformatf("input beat %0d, a pixel between frames, waited %0d cycles for s_axis_tready, more than a row",
                         input_next, gap));
      end
    end

    // position of the beat
    if (beat[11]) begin
      if (frames_started > 0 && frames_started < frame_count && frames_programmed < frames_started)
        fail($sformatf("testbench: WIDTH and HEIGHT of frame %0d were not written before its first pixel",
                       frames_started));
      if (frames_started < MAX_FRAMES)
        frame_first_row[frames_started] = rows_started;
      input_frame = frames_started;
      frames_started++;
      input_row = 0;
      input_column = 0;
    end else if (previous_input_last) begin
      input_row++;
      input_column = 0;
    end else begin
      input_column++;
    end
    if ((beat[11] || previous_input_last) && rows_started < MAX_ROWS) begin
      row_start[rows_started] = edge_number;
      rows_started++;
    end
    present_column = beat[10] ? 0 : input_column + 1;
    if (beat[11])
      in_frame = 1;
    if (beat[10] && input_frame >= 0 && input_row >= frame_height[input_frame] - 1)
      in_frame = 0;
    if (beat[10]) begin
      window_row = input_row;
      window_frame = input_frame;
    end

    // Only the buffer behind s_axis_tready takes beats once the stall has frozen the pipeline.
    if (stalled_edges >= 2)
      stall_accepts++;
    if (fill_rule && stall_accepts > BUFFER_DEPTH)
      fail($sformatf("input beat %0d is the %0dth accepted while an output beat waits for m_axis_tready", input_next,
                     stall_accepts));

    inputs_accepted++;
    if (first_input_edge < 0)
      first_input_edge = edge_number;
    last_input_edge = edge_number;
    previous_input_edge = edge_number;
    previous_input_last = beat[10];
    idle_since_accept = 0;
    reset_since_accept = 0;
    input_next++;
  endfunction

  function automatic void stream_sample();
    int edge_number;
    bit stalled;
    edge_number = cycle + 1;
    if (!core_armed && !core_reset_history[0])
      core_armed = 1;

    if (core_armed) begin
      // registered outputs
      if (s_axis_tready !== early_s_ready)
        fail("s_axis_tready moved after the inputs changed at the falling edge; it must come from a register");
      if ({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== early_m)
        fail("m_axis outputs moved after the inputs changed at the falling edge; they must come from registers");
      if (m_axis_tdata[15:10] != 6'h00)
        fail($sformatf("m_axis_tdata bits 15:10 are %02h, not zero", m_axis_tdata[15:10]));

      // core reset timing
      if (!core_reset_history[0]) begin
        if (s_axis_tready)
          fail("s_axis_tready high in a cycle after an edge that sampled rst_n low");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high in a cycle after an edge that sampled rst_n low");
      end else if (!core_reset_history[1]) begin
        if (s_axis_tready)
          fail("s_axis_tready high in the first cycle after the edge that sampled rst_n high");
      end else if (!core_reset_history[2]) begin
        if (!s_axis_tready)
          fail("s_axis_tready low in the second cycle after the edge that sampled rst_n high");
      end

      // AXI4-Stream master rules
      if (core_reset_history[0] && last_m_valid && !last_m_ready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell without a handshake");
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != last_m_payload)
          fail($sformatf("m_axis payload changed while stalled: %05h, then %05h", last_m_payload,
                         {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      end
    end

    // A stall is a beat waiting at the output with m_axis_tready low.
    stalled = core_armed && m_axis_tvalid === 1'b1 && !m_axis_tready;
    stalled_edges = stalled ? stalled_edges + 1 : 0;
    if (!stalled)
      stall_accepts = 0;
    input_fire = core_armed && s_axis_tvalid && s_axis_tready;
    output_fire = core_armed && m_axis_tvalid && m_axis_tready;
    input_handshakes += input_fire;
    output_handshakes += output_fire;
    if (stream_on && output_next < output_count) begin
      owed_cycles++;
      tready_low_run = m_axis_tready ? 0 : tready_low_run + 1;
      tready_low_cycles += !m_axis_tready;
      if (tready_low_run > longest_tready_low)
        longest_tready_low = tready_low_run;
    end
    if (output_fire) begin
      check_output_beat(edge_number);
      last_progress = cycle;
      last_stream_progress = cycle;
    end
    if (input_fire) begin
      if (input_next < input_count)
        account_input_beat(edge_number);
      last_progress = cycle;
      last_stream_progress = cycle;
    end
    if (!rst_n)
      reset_low_edge = edge_number;

    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_payload = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    core_reset_history = {core_reset_history[1:0], rst_n};
  endfunction

  // Start the case again from its first beat and its first output beat, from a clk drive point.
  function automatic void restart_stream();
    restart_request = 1;
    input_next = 0;
    output_next = 0;
    inputs_accepted = 0;
    input_handshakes = 0;
    output_handshakes = 0;
    owed_cycles = 0;
    tready_low_cycles = 0;
    tready_low_run = 0;
    longest_tready_low = 0;
    first_input_edge = -1;
    last_input_edge = -1;
    previous_input_edge = -1;
    previous_input_last = 0;
    input_frame = -1;
    input_row = 0;
    input_column = 0;
    present_column = 0;
    frames_started = 0;
    frames_programmed = 0;
    program_generation++;
    output_frame = -1;
    output_line = 0;
    output_pixel = 0;
    frames_done = 0;
    rows_started = 0;
    window_beats = BUFFER_DEPTH + 1;
    idle_left = 0;
    idle_since_accept = 0;
    reset_since_accept = 0;
    in_frame = 0;
    frames_lost = 0;
    strays_accepted = 0;
    stray_wait = 0;
  endfunction

  // AXI4-LITE MONITOR
  logic [1:0] ctrl_reset_history = 2'b11;   // ctrl_rst_n at the last two ctrl_clk edges, newest in bit 0
  bit ctrl_armed = 0;
  int address_writes = 0;
  int data_writes = 0;
  int responses = 0;
  int address_reads = 0;
  int read_responses = 0;
  logic last_bvalid = 0;
  logic last_bready = 0;
  logic [1:0] last_bresp = 0;
  logic last_rvalid = 0;
  logic last_rready = 0;
  logic [33:0] last_read = 0;
  logic [31:0] irq_enable_shadow = 0;
  int irq_enable_changed = 0;      // ctrl_clk cycle of the last change
  bit irq_enable_writing = 0;

  function automatic void ctrl_sample();
    if (!ctrl_armed && !ctrl_reset_history[0])
      ctrl_armed = 1;
    if (ctrl_armed) begin
      if (!ctrl_reset_history[0]) begin
        if (axil_awready || axil_wready || axil_arready)
          fail("AXI4-Lite ready high in a ctrl_clk cycle after an edge that sampled ctrl_rst_n low");
        if (axil_bvalid || axil_rvalid)
          fail("AXI4-Lite response valid in a ctrl_clk cycle after an edge that sampled ctrl_rst_n low");
        address_writes = 0;
        data_writes = 0;
        responses = 0;
        address_reads = 0;
        read_responses = 0;
        if (irq_enable_shadow != 0) begin
          irq_enable_shadow = 0;
          irq_enable_changed = ctrl_cycle;
        end
      end else if (!ctrl_reset_history[1]) begin
        if (axil_awready || axil_wready || axil_arready)
          fail("AXI4-Lite ready high in the first ctrl_clk cycle after the edge that sampled ctrl_rst_n high");
      end

      if (ctrl_reset_history[0]) begin
        if (last_bvalid && !last_bready && (!axil_bvalid || axil_bresp != last_bresp))
          fail("axil_bvalid fell or axil_bresp changed without a handshake");
        if (last_rvalid && !last_rready && (!axil_rvalid || {axil_rresp, axil_rdata} != last_read))
          fail("axil_rvalid fell or the read data changed without a handshake");
        if (axil_bvalid && !(address_writes > responses && data_writes > responses))
          fail("axil_bvalid without an accepted write address and data");
        if (axil_rvalid && address_reads <= read_responses)
          fail("axil_rvalid without an accepted read address");
      end

      if (axil_awvalid && axil_awready)
        address_writes++;
      if (axil_wvalid && axil_wready)
        data_writes++;
      if (axil_bvalid && axil_bready)
        responses++;
      if (axil_arvalid && axil_arready)
        address_reads++;
      if (axil_rvalid && axil_rready)
        read_responses++;
      if ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready) ||
          (axil_bvalid && axil_bready) || (axil_rvalid && axil_rready))
        last_progress = cycle;

      if (irq_enable_shadow == 0 && !irq_enable_writing && ctrl_cycle - irq_enable_changed >= 4 && irq)
        fail("irq high while IRQ_ENABLE is zero");
    end
    last_bvalid = axil_bvalid;
    last_bready = axil_bready;
    last_bresp = axil_bresp;
    last_rvalid = axil_rvalid;
    last_rready = axil_rready;
    last_read = {axil_rresp, axil_rdata};
    ctrl_reset_history = {ctrl_reset_history[0], ctrl_rst_n};
  endfunction

  // AXI4-LITE MASTER
  bit write_busy = 0;
  bit read_busy = 0;

  function automatic void park_write_address();
    logic [31:0] noise;
    noise = junk();
    axil_awvalid = 0;
    axil_awaddr = noise[11:0];
  endfunction

  function automatic void park_write_data();
    logic [31:0] noise;
    noise = junk();
    axil_wvalid = 0;
    axil_wdata = junk();
    axil_wstrb = noise[3:0];
  endfunction

  function automatic void park_read_address();
    logic [31:0] noise;
    noise = junk();
    axil_arvalid = 0;
    axil_araddr = noise[11:0];
  endfunction

  // Wait, from a drive point with valid high, for the handshake; return at the drive point after it.
  task automatic await_ready(input int channel, input logic [11:0] address);
    int waited;
    bit ready;
    waited = 0;
    forever begin
      ctrl_sample_point();
      ready = channel == 0 ? axil_awready : channel == 1 ? axil_wready : axil_arready;
      if (ready || failed)
        break;
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("no %s for address %03h within %0d ctrl_clk cycles",
                       channel == 0 ? "axil_awready" : channel == 1 ? "axil_wready" : "axil_arready", address,
                       AXI_LIMIT));
        break;
      end
      ctrl_drive_point();
    end
    ctrl_drive_point();
  endtask

  // One process carries each direction, so that the transaction code stands once; callers queue on the busy bit.
  logic [11:0] pending_write_address = 0;
  logic [31:0] pending_write_data = 0;
  logic [3:0] pending_write_strobe = 0;
  int pending_write_delays [3];
  logic [1:0] pending_write_response = 0;
  bit write_go = 0;
  logic [11:0] pending_read_address = 0;
  int pending_read_delays [2];
  logic [31:0] pending_read_data = 0;
  logic [1:0] pending_read_response = 0;
  bit read_go = 0;

  initial begin : write_channel
    int seen;
    int waited;
    forever begin
      while (!write_go)
        @(posedge write_go);
      irq_enable_writing = pending_write_address == IRQ_ENABLE_ADDR;
      ctrl_drive_point();
      axil_bready = pending_write_delays[2] == 0;
      fork
        begin
          repeat (pending_write_delays[0]) ctrl_drive_point();
          axil_awaddr = pending_write_address;
          axil_awvalid = 1;
          await_ready(0, pending_write_address);
          park_write_address();
        end
        begin
          repeat (pending_write_delays[1]) ctrl_drive_point();
          axil_wdata = pending_write_data;
          axil_wstrb = pending_write_strobe;
          axil_wvalid = 1;
          await_ready(1, pending_write_address);
          park_write_data();
        end
      join

      seen = 0;
      waited = 0;
      forever begin
        ctrl_sample_point();
        if ((axil_bvalid && axil_bready) || failed)
          break;
        if (axil_bvalid)
          seen++;
        waited++;
        if (waited > AXI_LIMIT) begin
          fail($sformatf("no write response for address %03h within %0d ctrl_clk cycles", pending_write_address, AXI_LIMIT));
          break;
        end
        ctrl_drive_point();
        if (seen >= pending_write_delays[2])
          axil_bready = 1;
      end
      pending_write_response = axil_bresp;
      ctrl_drive_point();
      axil_bready = 0;
      if (pending_write_address == IRQ_ENABLE_ADDR && pending_write_response == OKAY) begin
        for (int b = 0; b < 4; b++)
          if (pending_write_strobe[b])
            irq_enable_shadow[8*b +: 8] = pending_write_data[8*b +: 8] & STICKY_BITS[8*b +: 8];
        irq_enable_changed = ctrl_cycle;
      end
      irq_enable_writing = 0;
      write_go = 0;
    end
  end

  initial begin : read_channel
    int seen;
    int waited;
    forever begin
      while (!read_go)
        @(posedge read_go);
      ctrl_drive_point();
      axil_rready = pending_read_delays[1] == 0;
      repeat (pending_read_delays[0]) ctrl_drive_point();
      axil_araddr = pending_read_address;
      axil_arvalid = 1;
      await_ready(2, pending_read_address);
      park_read_address();

      seen = 0;
      waited = 0;
      forever begin
        ctrl_sample_point();
        if ((axil_rvalid && axil_rready) || failed)
          break;
        if (axil_rvalid)
          seen++;
        waited++;
        if (waited > AXI_LIMIT) begin
          fail($sformatf("no read response for address %03h within %0d ctrl_clk cycles", pending_read_address, AXI_LIMIT));
          break;
        end
        ctrl_drive_point();
        if (seen >= pending_read_delays[1])
          axil_rready = 1;
      end
      pending_read_data = axil_rdata;
      pending_read_response = axil_rresp;
      ctrl_drive_point();
      axil_rready = 0;
      read_go = 0;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int address_delay, input int data_delay, input int response_delay,
                            output logic [1:0] response);
    while (write_busy)
      wait (!write_busy);
    write_busy = 1;
    pending_write_address = address;
    pending_write_data = data;
    pending_write_strobe = strobe;
    pending_write_delays = '{address_delay, data_delay, response_delay};
    write_go = 1;
    wait (!write_go);
    response = pending_write_response;
    write_busy = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, input int address_delay, input int response_delay,
                           output logic [31:0] data, output logic [1:0] response);
    while (read_busy)
      wait (!read_busy);
    read_busy = 1;
    pending_read_address = address;
    pending_read_delays = '{address_delay, response_delay};
    read_go = 1;
    wait (!read_go);
    data = pending_read_data;
    response = pending_read_response;
    read_busy = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axil_write(address, data, strobe, 0, 0, 0, response);
    if (response != OKAY)
      fail($sformatf("write of %08h to %03h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, 0, 0, data, response);
    if (response != OKAY)
      fail($sformatf("read of %03h answered %b, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // CASE SEQUENCES
  // With clamp_sizes set, sizes at the limits are written as values that the capture clamps back to them.
  bit clamp_sizes = 0;

  task automatic write_frame_size(input int frame);
    logic [31:0] width;
    logic [31:0] height;
    width = {16'h0, frame_sizes[frame][31:16]};
    height = {16'h0, frame_sizes[frame][15:0]};
    if (clamp_sizes) begin
      width = width == 24 ? 32'd4 : width == 256 ? 32'd508 : width;
      height = height == 24 ? 32'd4 : height;
    end
    write_register(WIDTH_ADDR, width, 4'hf);
    write_register(HEIGHT_ADDR, height, 4'hf);
  endtask

  task automatic program_case(input bit skip_tables);
    for (int i = 0; i < write_count; i++) begin
      logic [11:0] address;
      address = register_writes[i][43:32];
      if (!(skip_tables && address >= TABLE0_ADDR))
        write_register(address, register_writes[i][31:0], 4'hf);
    end
    write_frame_size(0);
  endtask

  // Writes WIDTH and HEIGHT of frame k once the first pixel of frame k - 1 has been accepted.
  initial begin : frame_programmer
    int frame;
    int generation;
    forever begin
      while (!(frames_programmed + 1 < frame_count && frames_started > frames_programmed && !failed))
        @(frames_programmed, frame_count, frames_started, failed);
      programmer_busy = 1;
      frame = frames_programmed + 1;
      generation = program_generation;
      write_frame_size(frame);
      if (generation == program_generation)
        frames_programmed = frame;
      programmer_busy = 0;
    end
  end

  task automatic wait_programmer();
    wait (!programmer_busy && !(frames_programmed + 1 < frame_count && frames_started > frames_programmed));
  endtask

  task automatic start_stream(input int in_mode, input int out_mode, input bit rules);
    clk_drive_point();
    input_mode = in_mode;
    output_mode = out_mode;
    timing_rules = rules;
    stream_on = 1;
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    read_register(STATUS_ADDR, status);
    while (!status[0] && cycle - start < limit && !failed)
      read_register(STATUS_ADDR, status);
    if (!status[0])
      fail($sformatf("STATUS.IDLE still 0 %0d cycles after the last output beat", cycle - start));
  endtask

  // Wait for every output beat, then for IDLE, and compare STATUS with the case.
  task automatic finish_case();
    logic [31:0] status;
    int period;
    while (output_next != output_count && !failed)
      @(output_next, output_count, failed);
    if (input_next != input_count)
      fail($sformatf("all output beats out, but only %0d of %0d input beats accepted", input_next, input_count));
    period = row_period(frame_width[frame_count - 1]);
    wait_idle(4 * period + 200);
    clk_wait(64);
    read_register(STATUS_ADDR, status);
    if (status != (status_expected | STATUS_RESET))
      fail($sformatf("STATUS after case %s reads %08h, expected %08h", case_name, status,
                     status_expected | STATUS_RESET));
    $display("case %s: %0d output beats matched, STATUS %08h", case_name, output_count, status);
  endtask

  task automatic expect_busy(input int after_inputs);
    logic [31:0] status;
    while (inputs_accepted < after_inputs && !failed)
      @(inputs_accepted, failed);
    read_register(STATUS_ADDR, status);
    if (status[0])
      fail($sformatf("STATUS.IDLE is 1 with a frame in the pipeline (%0d input beats accepted)", inputs_accepted));
  endtask

  task automatic power_on_reset();
    ctrl_drive_point();
    rst_n = 0;
    ctrl_rst_n = 0;
    repeat (4) ctrl_drive_point();
    rst_n = 1;
    ctrl_rst_n = 1;
    repeat (4) ctrl_drive_point();
  endtask

  // TESTS
  task automatic test_clean(input string name);
    load_case(name);
    program_case(0);
    frames_after_idle = 0;
    frames_waited_after_idle = 0;
    longest_wait_after_idle = 0;
    start_stream(INPUT_STEADY, OUTPUT_READY, 1);
    expect_busy(input_count / 3);
    finish_case();
    if (frames_after_idle > 0)
      $display("%0d frames after an idle input, %0d of them held, the longest for %0d cycles", frames_after_idle,
               frames_waited_after_idle, longest_wait_after_idle);
  endtask

  task automatic test_workload();
    load_case(case_name == "" ? "workload" : case_name);
    program_case(0);
    start_stream(INPUT_STEADY, OUTPUT_READY, 1);
    expect_busy(input_count / 2);
    finish_case();
    $display("FIGURE input_pixels %0d", inputs_accepted);
    $display("FIGURE input_cycles %0d", last_input_edge - first_input_edge + 1);
  endtask

  task automatic test_backpressure();
    load_case(case_name == "" ? "backpressure" : case_name);
    stimulus_state = next_state(32'h9e3779b9 ^ seed);
    program_case(0);
    fill_rule = 1;
    start_stream(INPUT_RANDOM, OUTPUT_RANDOM, 0);
    finish_case();
    $display("backpressure seed %0d: %0d stalls, %0d input gaps, %0d cycles for %0d input beats", seed, stall_count,
             gap_count, last_input_edge - first_input_edge + 1, inputs_accepted);
    if (~stall_phases != 0 || ~single_stall_phases != 0 || ~gap_phases != 0)
      fail($sformatf("stalls did not reach every column phase modulo %0d: stalls %h, single %h, gaps %h", PHASES,
                     stall_phases, single_stall_phases, gap_phases));

    // pixel counts and stall figures
    $display("FIGURE backpressure_input_pixels %0d", input_handshakes);
    $display("FIGURE backpressure_model_input_pixels %0d", input_pixels);
    $display("FIGURE backpressure_output_pixels %0d", output_handshakes);
    $display("FIGURE backpressure_model_output_pixels %0d", output_count);
    $display("FIGURE backpressure_tready_low_percent %0.2f", 100.0 * tready_low_cycles / owed_cycles);
    $display("FIGURE backpressure_longest_stall_cycles %0d", longest_tready_low);
    if (input_handshakes != input_pixels || output_handshakes != output_count)
      fail($sformatf("%0d pixels in and %0d out, the model has %0d and %0d", input_handshakes, output_handshakes,
                     input_pixels, output_count));
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] expected;
    load_case(case_name == "" ? "errors" : case_name);
    program_case(0);
    write_register(IRQ_ENABLE_ADDR, STICKY_BITS, 4'hf);
    expect_register(STATUS_ADDR, STATUS_RESET, "STATUS before traffic");
    ctrl_drive_point();
    if (irq)
      fail("irq high before any STATUS bit is set");
    start_stream(INPUT_STEADY, OUTPUT_READY, 0);
    finish_case();
    if (status_expected == 0)
      fail("the errors case expects no STATUS bit, so W1C and irq cannot be tested");

    // irq follows the enabled bits
    ctrl_drive_point();
    if (!irq)
      fail("irq low with STATUS bits set and enabled");
    for (int b = 8; b < 12; b++) begin
      write_register(IRQ_ENABLE_ADDR, 32'h1 << b, 4'hf);
      repeat (4) ctrl_drive_point();
      if (irq != status_expected[b])
        fail($sformatf("irq is %0d with only IRQ_ENABLE bit %0d set and STATUS %08h", irq, b, status_expected));
    end
    write_register(IRQ_ENABLE_ADDR, ~status_expected & STICKY_BITS, 4'hf);
    repeat (4) ctrl_drive_point();
    if (irq)
      fail("irq high with only clear STATUS bits enabled");
    write_register(IRQ_ENABLE_ADDR, STICKY_BITS, 4'hf);

    // writes that clear nothing
    write_register(STATUS_ADDR, 32'h0, 4'hf);
    write_register(STATUS_ADDR, 32'hffffffff, 4'b1101);
    expect_register(STATUS_ADDR, status_expected | STATUS_RESET, "STATUS after writes of zero or without byte 1");

    // one bit at a time
    expected = status_expected;
    for (int b = 8; b < 12; b++) begin
      if (!expected[b])
        continue;
      write_register(STATUS_ADDR, 32'h1 << b, 4'b0010);
      expected[b] = 0;
      expect_register(STATUS_ADDR, expected | STATUS_RESET, $sformatf("STATUS after W1C of bit %0d", b));
      repeat (4) ctrl_drive_point();
      if (irq != (expected != 0))
        fail($sformatf("irq is %0d with STATUS %08h and IRQ_ENABLE %08h", irq, expected, STICKY_BITS));
    end
    read_register(STATUS_ADDR, status);
    if (status != STATUS_RESET)
      fail($sformatf("STATUS reads %08h after every bit was cleared", status));
  endtask

  // Core reset from a clk drive point; the case starts again from its first beat once the reset is sampled.
  task automatic core_reset_begin();
    clk_drive_point();
    rst_n = 0;
    clk_drive_point();
    restart_stream();
  endtask

  task automatic core_reset_end();
    clk_drive_point();
    rst_n = 1;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [11:0] table_word;
    load_case(case_name == "" ? "small" : case_name);
    program_case(0);
    start_stream(INPUT_STEADY, OUTPUT_READY, 0);

    // mid-frame, with pixels flowing both ways: one-cycle reset
    wait (output_next >= 8 || failed);
    wait_programmer();
    write_frame_size(0);
    core_reset_begin();
    rst_n = 1;
    $display("core reset of one cycle at cycle %0d, mid-frame", cycle);

    // during a stall of the output
    wait (output_next >= 20 || failed);
    clk_drive_point();
    output_mode = OUTPUT_LOW;
    clk_wait(40);
    if (!m_axis_tvalid)
      fail("m_axis_tvalid low after 40 stalled cycles in mid-frame");
    wait_programmer();
    write_frame_size(0);
    core_reset_begin();
    $display("core reset at cycle %0d, during a stall", cycle);
    read_register(STATUS_ADDR, data);
    if ((data & STICKY_BITS) != 0)
      fail($sformatf("STATUS reads %08h during a core reset", data));
    write_register(IRQ_ENABLE_ADDR, STICKY_BITS, 4'hf);
    expect_register(IRQ_ENABLE_ADDR, STICKY_BITS, "IRQ_ENABLE written during a core reset");
    write_register(IRQ_ENABLE_ADDR, 32'h0, 4'hf);
    output_mode = OUTPUT_READY;
    core_reset_end();
    finish_case();

    // while idle, with register and table traffic during the reset
    write_frame_size(0);
    clk_drive_point();
    if (!s_axis_tready)
      fail("s_axis_tready low while idle");
    core_reset_begin();
    $display("core reset at cycle %0d, while idle", cycle);
    read_register(STATUS_ADDR, data);
    if ((data & STICKY_BITS) != 0)
      fail($sformatf("STATUS reads %08h during a core reset", data));
    table_word = TABLE0_ADDR + 12'h02c;
    write_register(table_word, 32'h15263748, 4'hf);
    expect_register(table_word, 32'h15263748 & TABLE_BITS, "table word written during a core reset");
    write_register(table_word, table_image[1][3], 4'hf);
    expect_register(table_word, table_image[1][3], "table word restored during a core reset");
    write_register(LEVEL2_ADDR, 32'h00a1b2c3, 4'hf);
    expect_register(LEVEL2_ADDR, 32'h00a1b2c3 & 32'h00f3ffff, "LEVEL2 written during a core reset");
    write_register(LEVEL2_ADDR, level_image[2], 4'hf);
    core_reset_end();
    finish_case();
  endtask

  task automatic test_registers();
    logic [11:0] rw_address [6];
    logic [31:0] rw_mask [6];
    logic [31:0] rw_value [6];
    logic [31:0] tables [3][8];
    logic [11:0] unmapped [10];
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] response;
    logic [1:0] other_response;

    // reset values
    expect_register(ID_ADDR, ID_VALUE, "ID after reset");
    expect_register(STATUS_ADDR, STATUS_RESET, "STATUS after reset");
    expect_register(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after reset");
    expect_register(WIDTH_ADDR, WIDTH_RESET, "WIDTH after reset");
    expect_register(HEIGHT_ADDR, HEIGHT_RESET, "HEIGHT after reset");
    expect_register(LEVEL0_ADDR, LEVEL_RESET, "LEVEL0 after reset");
    expect_register(LEVEL1_ADDR, LEVEL_RESET, "LEVEL1 after reset");
    expect_register(LEVEL2_ADDR, LEVEL_RESET, "LEVEL2 after reset");
    if (irq)
      fail("irq high after reset");

    // every byte strobe on every read-write register
    rw_address = '{IRQ_ENABLE_ADDR, WIDTH_ADDR, HEIGHT_ADDR, LEVEL0_ADDR, LEVEL1_ADDR, LEVEL2_ADDR};
    rw_mask = '{STICKY_BITS, 32'h000001fc, 32'h00001ffc, 32'h00f3ffff, 32'h00f3ffff, 32'h00f3ffff};
    rw_value = '{32'h0, WIDTH_RESET, HEIGHT_RESET, LEVEL_RESET, LEVEL_RESET, LEVEL_RESET};
    for (int r = 0; r < 6; r++) begin
      write_register(rw_address[r], 32'hffffffff, 4'hf);
      expect_register(rw_address[r], rw_mask[r], "all ones written");
      write_register(rw_address[r], 32'h0, 4'hf);
      expect_register(rw_address[r], 32'h0, "zero written");
      rw_value[r] = 0;
      for (int strobe = 0; strobe < 16; strobe++) begin
        data = random_word();
        write_register(rw_address[r], data, strobe[3:0]);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            rw_value[r][8*b +: 8] = data[8*b +: 8];
        rw_value[r] = rw_value[r] & rw_mask[r];
        expect_register(rw_address[r], rw_value[r], $sformatf("write of %08h with wstrb %b", data, strobe[3:0]));
      end
    end
    for (int r = 0; r < 6; r++)
      expect_register(rw_address[r], rw_value[r], "register after writes to the others");
    write_register(IRQ_ENABLE_ADDR, 32'h0, 4'hf);
    rw_value[0] = 0;

    // read-only bits
    write_register(ID_ADDR, 32'h0, 4'hf);
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    write_register(STATUS_ADDR, 32'hffffffff, 4'hf);
    expect_register(STATUS_ADDR, STATUS_RESET, "STATUS after writing ones while idle");
    write_register(STATUS_ADDR, 32'h0, 4'hf);
    expect_register(STATUS_ADDR, STATUS_RESET, "STATUS after writing zero while idle");

    // tables: fill, then every strobe
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 8; w++) begin
        data = random_word();
        write_register(TABLE0_ADDR + 12'(32 * t + 4 * w), data, 4'hf);
        tables[t][w] = data & TABLE_BITS;
      end
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 8; w++)
        expect_register(TABLE0_ADDR + 12'(32 * t + 4 * w), tables[t][w], "table word");
    for (int t = 0; t < 3; t++)
      for (int strobe = 0; strobe < 16; strobe++) begin
        int w;
        w = random_range(0, 7);
        data = random_word();
        write_register(TABLE0_ADDR + 12'(32 * t + 4 * w), data, strobe[3:0]);
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            tables[t][w][8*b +: 8] = data[8*b +: 8] & 8'h3f;
        expect_register(TABLE0_ADDR + 12'(32 * t + 4 * w), tables[t][w],
                        $sformatf("table word after %08h with wstrb %b", data, strobe[3:0]));
      end

    // unmapped addresses
    unmapped = '{12'h00c, 12'h018, 12'h01c, 12'h02c, 12'h030, 12'h0fc, 12'h160, 12'h200, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'hffffffff, 4'hf, 0, 0, 0, response);
      if (response != SLVERR)
        fail($sformatf("write to unmapped address %03h answered %b, expected SLVERR", unmapped[i], response));
      axil_read(unmapped[i], 0, 0, data, response);
      if (response != SLVERR || data != 0)
        fail($sformatf("read of unmapped address %03h gave %08h with %b, expected zero with SLVERR", unmapped[i],
                       data, response));
    end
    expect_register(ID_ADDR, ID_VALUE, "ID after unmapped accesses");
    expect_register(STATUS_ADDR, STATUS_RESET, "STATUS after unmapped accesses");
    for (int r = 0; r < 6; r++)
      expect_register(rw_address[r], rw_value[r], "register after unmapped accesses");
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 8; w++)
        expect_register(TABLE0_ADDR + 12'(32 * t + 4 * w), tables[t][w], "table word after unmapped accesses");

    // channel order and response delays
    for (int order = 0; order < 9; order++) begin
      int address_delay;
      int data_delay;
      address_delay = order < 4 ? 0 : order - 3;
      data_delay = order < 4 ? order : 0;
      data = random_word();
      axil_write(LEVEL1_ADDR, data, 4'hf, address_delay, data_delay, order % 4, response);
      if (response != OKAY)
        fail($sformatf("write with AW delay %0d and W delay %0d answered %b", address_delay, data_delay, response));
      axil_read(LEVEL1_ADDR, order % 3, order % 4, other, response);
      if (response != OKAY || other != (data & 32'h00f3ffff))
        fail($sformatf("LEVEL1 reads %08h after AW delay %0d, W delay %0d, expected %08h", other, address_delay,
                       data_delay, data & 32'h00f3ffff));
    end
    rw_value[4] = other;

    // write and read in the same cycle
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] previous_value;
      logic [31:0] written;
      logic [11:0] read_address;
      read_address = trial < 2 ? LEVEL0_ADDR : HEIGHT_ADDR;
      previous_value = trial < 2 ? rw_value[3] : rw_value[2];
      written = random_word() & 32'h00f3ffff;
      fork
        axil_write(LEVEL0_ADDR, written, 4'hf, trial & 1, 0, 0, response);
        axil_read(read_address, 0, trial, data, other_response);
      join
      if (response != OKAY || other_response != OKAY)
        fail("write and read in the same cycle did not both answer OKAY");
      if (trial < 2 && data != previous_value && data != written)
        fail($sformatf("read of LEVEL0 during its write gave %08h, neither %08h nor %08h", data, previous_value, written));
      if (trial >= 2 && data != previous_value)
        fail($sformatf("read of HEIGHT during a write of LEVEL0 gave %08h, expected %08h", data, previous_value));
      rw_value[3] = written;
      expect_register(LEVEL0_ADDR, written, "LEVEL0 after a write that met a read");
    end

    // W1C on bits that a case sets, with sizes that clamp to the case's own
    load_case(case_name == "" ? "small" : case_name);
    clamp_sizes = 1;
    for (int l = 0; l < 3; l++)
      write_register(LEVEL0_ADDR + 12'(4 * l), level_image[l], 4'hf);
    program_case(0);
    write_register(IRQ_ENABLE_ADDR, 32'h00000800, 4'hf);
    start_stream(INPUT_STEADY, OUTPUT_READY, 0);
    finish_case();
    if (!status_expected[11])
      fail("the case sets no FRAME_DONE, so its W1C cannot be tested");
    repeat (4) ctrl_drive_point();
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled");
    for (int strobe = 0; strobe < 16; strobe++) begin
      if (strobe[1])
        continue;
      write_register(STATUS_ADDR, 32'hffffffff, strobe[3:0]);
      expect_register(STATUS_ADDR, status_expected | STATUS_RESET,
                      $sformatf("STATUS after ones written with wstrb %b", strobe[3:0]));
    end
    write_register(STATUS_ADDR, 32'hfffff7ff, 4'hf);
    expect_register(STATUS_ADDR, 32'h00000800 | STATUS_RESET, "STATUS after ones written everywhere but FRAME_DONE");
    write_register(STATUS_ADDR, 32'h00000800, 4'b0010);
    expect_register(STATUS_ADDR, STATUS_RESET, "STATUS after W1C of FRAME_DONE");
    repeat (4) ctrl_drive_point();
    if (irq)
      fail("irq high after FRAME_DONE was cleared");
  endtask

  // Control reset from a ctrl_clk drive point, with both AXI4-Lite channels held by the caller. The valids are
  // dropped and the response readys raised only after the edge that samples the reset, so that nothing is
  // accepted on that edge by the testbench's doing. Returns at the drive point of the first cycle after the reset.
  task automatic ctrl_reset(input int length, input bit with_core);
    ctrl_rst_n = 0;
    if (with_core)
      rst_n = 0;
    repeat (length) begin
      ctrl_drive_point();
      park_write_address();
      park_write_data();
      park_read_address();
      axil_bready = 1;
      axil_rready = 1;
    end
    ctrl_rst_n = 1;
    if (with_core)
      rst_n = 1;
    ctrl_drive_point();
  endtask

  // From the drive point of the first ctrl_clk cycle after the reset, with valids already set: check that the
  // handshakes named happen exactly at the end of the second cycle.
  task automatic expect_first_access(input bit write_address, input bit write_data, input bit read_address);
    ctrl_sample_point();
    ctrl_drive_point();
    ctrl_sample_point();
    if (write_address && !axil_awready)
      fail("axil_awready low in the second ctrl_clk cycle after the control reset");
    if (write_data && !axil_wready)
      fail("axil_wready low in the second ctrl_clk cycle after the control reset");
    if (read_address && !axil_arready)
      fail("axil_arready low in the second ctrl_clk cycle after the control reset");
    ctrl_drive_point();
    if (write_address)
      park_write_address();
    if (write_data)
      park_write_data();
    if (read_address)
      park_read_address();
  endtask

  // Collect a response from a drive point with ready high; return at the drive point after it.
  task automatic collect_response(input bit write, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      ctrl_sample_point();
      if ((write ? axil_bvalid : axil_rvalid) || failed)
        break;
      waited++;
      if (waited > AXI_LIMIT) begin
        fail("no response after the control reset");
        break;
      end
      ctrl_drive_point();
    end
    data = axil_rdata;
    response = write ? axil_bresp : axil_rresp;
    ctrl_drive_point();
  endtask

  task automatic take_channels();
    wait_programmer();
    ctrl_drive_point();
    while (write_busy || read_busy)
      ctrl_drive_point();
    write_busy = 1;
    read_busy = 1;
  endtask

  task automatic release_channels();
    axil_bready = 0;
    axil_rready = 0;
    write_busy = 0;
    read_busy = 0;
  endtask

  task automatic expect_control_reset_values(input string what);
    expect_register(ID_ADDR, ID_VALUE, what);
    expect_register(IRQ_ENABLE_ADDR, 32'h0, what);
    expect_register(WIDTH_ADDR, WIDTH_RESET, what);
    expect_register(HEIGHT_ADDR, HEIGHT_RESET, what);
    expect_register(LEVEL1_ADDR, LEVEL_RESET, what);
    expect_register(LEVEL2_ADDR, LEVEL_RESET, what);
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 8; w++)
        expect_register(TABLE0_ADDR + 12'(32 * t + 4 * w), table_image[t][w], {what, ", table word"});
  endtask

  task automatic test_reset_ctrl();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    load_case(case_name == "" ? "small" : case_name);
    program_case(0);
    write_register(IRQ_ENABLE_ADDR, STICKY_BITS, 4'hf);
    start_stream(INPUT_STEADY, OUTPUT_READY, 0);

    // wait for FRAME_DONE of the first frame, in the middle of the last frame
    wait (frames_done >= 1 && frames_started == frame_count || failed);
    read_register(STATUS_ADDR, status);
    if (!status[11])
      fail($sformatf("STATUS reads %08h after the first frame left, FRAME_DONE expected", status));
    repeat (4) ctrl_drive_point();
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled");

    // a write response and a read response outstanding
    take_channels();
    axil_awaddr = LEVEL1_ADDR;
    axil_awvalid = 1;
    axil_wdata = 32'h00123456;
    axil_wstrb = 4'hf;
    axil_wvalid = 1;
    axil_bready = 0;
    fork
      await_ready(0, LEVEL1_ADDR);
      await_ready(1, LEVEL1_ADDR);
    join
    park_write_address();
    park_write_data();
    axil_araddr = STATUS_ADDR;
    axil_arvalid = 1;
    axil_rready = 0;
    await_ready(2, STATUS_ADDR);
    park_read_address();
    repeat (3) begin
      ctrl_sample_point();
      ctrl_drive_point();
    end
    if (!axil_bvalid || !axil_rvalid)
      fail("write and read responses not both pending before the control reset");
    $display("control reset of three cycles at cycle %0d, responses outstanding", cycle);
    ctrl_reset(3, 0);
    axil_araddr = WIDTH_ADDR;
    axil_arvalid = 1;
    axil_awaddr = LEVEL0_ADDR;
    axil_awvalid = 1;
    axil_wdata = level_image[0];
    axil_wstrb = 4'hf;
    axil_wvalid = 1;
    expect_first_access(1, 1, 1);
    fork
      begin
        logic [31:0] unused;
        collect_response(1, unused, response);
        if (response != OKAY)
          fail("write in the first cycle after the control reset answered no OKAY");
      end
      begin
        logic [1:0] read_response;
        collect_response(0, data, read_response);
        if (read_response != OKAY || data != WIDTH_RESET)
          fail($sformatf("read of WIDTH in the first cycle after the control reset gave %08h, %b", data,
                         read_response));
      end
    join
    release_channels();
    repeat (4) ctrl_drive_point();
    if (irq)
      fail("irq high after the control reset cleared IRQ_ENABLE");
    expect_control_reset_values("after a control reset with responses outstanding");
    expect_register(LEVEL0_ADDR, level_image[0], "LEVEL0 written in the first cycle after the control reset");
    read_register(STATUS_ADDR, status);
    if (!status[11])
      fail($sformatf("STATUS reads %08h after a control reset, FRAME_DONE must survive it", status));

    // a write address without its data, and a one-cycle reset
    take_channels();
    axil_awaddr = IRQ_ENABLE_ADDR;
    axil_awvalid = 1;
    repeat (3) ctrl_drive_point();
    $display("control reset of one cycle at cycle %0d, write address without data", cycle);
    ctrl_reset(1, 0);
    axil_araddr = ID_ADDR;
    axil_arvalid = 1;
    expect_first_access(0, 0, 1);
    collect_response(0, data, response);
    if (response != OKAY || data != ID_VALUE)
      fail($sformatf("read of ID in the first cycle after the control reset gave %08h, %b", data, response));
    release_channels();
    expect_register(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after a write address cut by a control reset");

    // write data without its address, and a two-cycle reset
    take_channels();
    axil_wdata = 32'h00ffffff;
    axil_wstrb = 4'hf;
    axil_wvalid = 1;
    repeat (3) ctrl_drive_point();
    $display("control reset of two cycles at cycle %0d, write data without address", cycle);
    ctrl_reset(2, 0);
    irq_enable_writing = 1;
    axil_awaddr = IRQ_ENABLE_ADDR;
    axil_awvalid = 1;
    axil_wdata = STICKY_BITS;
    axil_wstrb = 4'hf;
    axil_wvalid = 1;
    expect_first_access(1, 1, 0);
    collect_response(1, data, response);
    if (response != OKAY)
      fail("write in the first cycle after the control reset answered no OKAY");
    irq_enable_shadow = STICKY_BITS;
    irq_enable_changed = ctrl_cycle;
    irq_enable_writing = 0;
    release_channels();
    expect_register(LEVEL2_ADDR, LEVEL_RESET, "LEVEL2 after write data cut by a control reset");
    repeat (4) ctrl_drive_point();
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled again");

    // settings back for the frames to come; the frame in flight must not see them
    for (int i = 0; i < write_count; i++)
      if (register_writes[i][43:32] < TABLE0_ADDR)
        write_register(register_writes[i][43:32], register_writes[i][31:0], 4'hf);
    finish_case();

    // both resets together, while idle
    take_channels();
    $display("core and control reset at cycle %0d, while idle", cycle);
    ctrl_reset(5, 1);
    axil_araddr = STATUS_ADDR;
    axil_arvalid = 1;
    expect_first_access(0, 0, 1);
    collect_response(0, data, response);
    if (response != OKAY || data != STATUS_RESET)
      fail($sformatf("STATUS after both resets reads %08h, %b, expected %08h", data, response, STATUS_RESET));
    release_channels();
    expect_control_reset_values("after both resets");
    expect_register(LEVEL0_ADDR, LEVEL_RESET, "after both resets");
    program_case(1);
    clk_drive_point();
    restart_stream();
    finish_case();
  endtask

  // Register traffic while frames run: tables rewritten during the first frame, scalar settings changed and put
  // back during later frames, STATUS read and cleared.
  task automatic test_concurrent();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] garbage;
    int done_before;
    int beats_before;
    load_case(case_name == "" ? "widths" : case_name);
    clamp_sizes = 1;
    if (frame_count < 3)
      fail("the concurrent test needs a case of three frames or more");
    for (int t = 0; t < 3; t++)
      for (int w = 0; w < 8; w++)
        write_register(TABLE0_ADDR + 12'(32 * t + 4 * w), random_word(), 4'hf);
    program_case(1);
    compare_from_frame = 1;
    start_stream(INPUT_STEADY, OUTPUT_READY, 0);

    // tables during frame 0: its output is unspecified, later frames use the new entries
    wait (frames_started >= 1 || failed);
    for (int i = 0; i < write_count; i++)
      if (register_writes[i][43:32] >= TABLE0_ADDR)
        write_register(register_writes[i][43:32], register_writes[i][31:0], 4'hf);
    read_register(STATUS_ADDR, status);
    if (status[0])
      fail("STATUS.IDLE is 1 during frame 0");

    // scalar settings changed during frame 1 and put back before frame 2
    wait (frames_started >= 2 || failed);
    wait_programmer();
    for (int l = 0; l < 3; l++) begin
      garbage = random_word() & 32'h00f3ffff;
      write_register(LEVEL0_ADDR + 12'(4 * l), garbage, 4'hf);
    end
    write_register(IRQ_ENABLE_ADDR, STICKY_BITS, 4'hf);
    garbage = random_word() & 32'h00f3ffff;
    write_register(LEVEL0_ADDR, garbage, 4'hf);
    fork
      axil_write(LEVEL0_ADDR, 32'h00000000, 4'hf, 0, 0, 0, response);
      axil_read(LEVEL0_ADDR, 0, 0, data, read_response);
    join
    if (response != OKAY || read_response != OKAY)
      fail("write and read of LEVEL0 in the same cycle did not both answer OKAY");
    if (data != garbage && data != 0)
      fail($sformatf("read of LEVEL0 during its write gave %08h, neither %08h nor zero", data, garbage));
    clk_wait(300);
    for (int l = 0; l < 3; l++)
      write_register(LEVEL0_ADDR + 12'(4 * l), level_image[l], 4'hf);
    write_frame_size(2);
    if (frame_sizes[2][31:16] == 16'd256)
      expect_register(WIDTH_ADDR, 32'h000001fc, "WIDTH written above 256, clamped only at capture");

    // FRAME_DONE of frame 0, cleared while frame 1 runs
    wait (frames_done >= 1 || failed);
    read_register(STATUS_ADDR, status);
    if (!status[11])
      fail($sformatf("STATUS reads %08h after frame 0 left, FRAME_DONE expected", status));
    repeat (4) ctrl_drive_point();
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled");
    write_register(STATUS_ADDR, 32'h00000800, 4'hf);
    if (frames_done < 2) begin
      read_register(STATUS_ADDR, status);
      if (status[11] && frames_done < 2)
        fail($sformatf("STATUS reads %08h after FRAME_DONE was cleared and before the next frame left", status));
    end

    // FRAME_DONE cleared in the middle of frame 1, with beats leaving before the read
    wait (output_frame >= 1 && output_line >= 4 || failed);
    done_before = frames_done;
    write_register(STATUS_ADDR, 32'h00000800, 4'hf);
    beats_before = output_next;
    wait (output_next >= beats_before + 4 || failed);
    read_register(STATUS_ADDR, status);
    if (frames_done != done_before)
      fail("a frame left while FRAME_DONE was checked in the middle of frame 1");
    else if (status[11])
      fail($sformatf("STATUS reads %08h in the middle of frame 1 (line %0d) after FRAME_DONE was cleared", status,
                     output_line));
    finish_case();
  endtask

  // Back to a quiet stream between the phases of a run, from a clk drive point.
  task automatic begin_phase();
    clk_drive_point();
    stream_on = 0;
    input_mode = INPUT_STEADY;
    output_mode = OUTPUT_READY;
    timing_rules = 0;
    fill_rule = 0;
    stray_rule = 0;
    compare_from_frame = 0;
    clamp_sizes = 0;
    sweep = 0;
    stall_phases = '0;
    single_stall_phases = '0;
    gap_phases = '0;
    stall_count = 0;
    gap_count = 0;
    output_segment_left = 0;
    input_segment_left = 0;
    restart_stream();
  endtask

  // A receiver that waits for tvalid, on a narrow case with blank columns and on one of 128 pixels.
  task automatic test_waiting();
    string names [2];
    string choice;
    choice = case_name;
    names = '{"small", "saturate"};
    foreach (names[n]) begin
      begin_phase();
      waited_frame_starts = 0;
      waited_line_starts = 0;
      waited_empty = 0;
      load_case(choice == "" ? names[n] : choice);
      program_case(0);
      fill_rule = 1;
      start_stream(INPUT_STEADY, OUTPUT_WAIT, 0);
      finish_case();
      $display("waiting receiver on %s: %0d frame starts and %0d line starts waited for, %0d cycles idle with both low",
               case_name, waited_frame_starts, waited_line_starts, waited_empty);
      if (waited_frame_starts < frame_count || waited_line_starts == 0 || waited_empty == 0)
        fail($sformatf("the waiting receiver on %s did not wait at every frame start, a line start and an empty output",
                       case_name));
    end
  endtask

  // Fixed m_axis_tready patterns on a wide and a narrow case, then one-cycle drops at every column of the row.
  task automatic test_patterns();
    string cases [5];
    string patterns [5];
    string choice;
    choice = case_name;
    cases = '{"backpressure", "backpressure", "small", "small", "backpressure"};
    patterns = '{"110", "1110", "110", "10", ""};
    foreach (patterns[n]) begin
      begin_phase();
      load_case(choice == "" ? cases[n] : choice);
      program_case(0);
      output_pattern = patterns[n];
      pattern_position = 0;
      sweep = patterns[n] == "";
      sweep_target = 0;
      sweep_hits = '0;
      fill_rule = 1;
      start_stream(INPUT_STEADY, OUTPUT_PATTERN, 0);
      finish_case();
      if (sweep) begin
        for (int column = 0; column < frame_width[0]; column++)
          if (!sweep_hits[column])
            fail($sformatf("one-cycle drops missed column %0d of the row", column));
        $display("patterns on %s: one-cycle drops at all %0d columns", case_name, frame_width[0]);
      end else begin
        $display("patterns on %s: m_axis_tready repeating %s", case_name, patterns[n]);
      end
    end
  endtask

  // Core reset in mid-frame with the rest of the frame sent after it, then a frame with one row too many.
  task automatic test_strays();
    load_case(case_name == "" ? "strays" : case_name);
    program_case(0);
    stray_rule = 1;
    start_stream(INPUT_STEADY, OUTPUT_READY, 0);
    finish_case();
    $display("strays: %0d pixels between frames accepted, the longest after a wait of %0d cycles, %0d frames cut by a reset",
             strays_accepted, stray_wait, frames_lost);
    if (strays_accepted == 0 || frames_lost == 0)
      fail("the strays case sent no pixel between frames or cut no frame");
  endtask

  // Narrow widths back to back: unstalled with the tready and latency rules, then with random stalls.
  task automatic test_narrow();
    string name;
    name = case_name == "" ? "narrow" : case_name;
    load_case(name);
    program_case(0);
    start_stream(INPUT_STEADY, OUTPUT_READY, 1);
    finish_case();

    begin_phase();
    load_case(name);
    program_case(1);
    fill_rule = 1;
    start_stream(INPUT_RANDOM, OUTPUT_RANDOM, 0);
    finish_case();
    $display("narrow with random stalls: %0d stalls, %0d input gaps", stall_count, gap_count);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "registers": test_registers();
      "concurrent": test_concurrent();
      "waiting": test_waiting();
      "patterns": test_patterns();
      "strays": test_strays();
      "narrow": test_narrow();
      default: test_clean(case_name == "" ? name : case_name);   // small, tall, widths, saturate, gaps
    endcase
  endtask

  // MAIN
  // +test takes a list of tests separated by commas, run one after the other.
  initial begin : main
    string case_choice;
    string tests [$];
    int from;
    rst_n = 0;
    ctrl_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    axil_awaddr = '0;
    axil_awvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_araddr = '0;
    axil_arvalid = 0;
    axil_rready = 0;
    foreach (row_start[i]) row_start[i] = -1;
    foreach (frame_first_row[i]) frame_first_row[i] = 0;
    foreach (frame_width[i]) frame_width[i] = 256;
    foreach (frame_height[i]) frame_height[i] = 64;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", case_choice))
      case_choice = "";
    stimulus_state = next_state(32'h9e3779b9 ^ seed);
    $display("test %s, seed %0d", test_name, seed);

    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    power_on_reset();
    foreach (tests[t]) begin
      if (t > 0)
        begin_phase();
      case_name = case_choice;
      $display("phase %s", tests[t]);
      run_test(tests[t]);
      if (failed)
        break;
    end
    clk_wait(16);
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
