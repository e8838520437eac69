`timescale 1ns/1ps

// Self-checking top-level testbench of halite_fcmp
module halite_fcmp_tb;

  // frame format
  localparam int BEATS_PER_ROW = 256;
  localparam int BEATS_PER_FRAME = 65536;
  localparam int BLOCKS_PER_FRAME = 16384;
  localparam int MAX_BLOCK_BITS = 280;
  localparam int MAX_FRAME_BEATS = 1 + BLOCKS_PER_FRAME * MAX_BLOCK_BITS / 64;
  localparam logic [31:0] HEADER_TAG = 32'h4843_4D50;

  // An all-zero block is mode 15 and n = 0, so the stream repeats the 9 bits 1111_00000. In a frame of ones only
  // each lane's first pixel mispredicts, and its value 2 makes the lane's first block Rice k = 0 (22 bits: mode 0,
  // then 110 and fifteen single zeros).
  localparam int ZERO_BLOCK_BITS = 9;
  localparam int ONE_BLOCK_BITS = 22;
  localparam int ONE_LEAD_BITS = 4 * ONE_BLOCK_BITS;

  // case files
  localparam int MAX_CASE_FRAMES = 2;
  localparam int PIXEL_WORDS = MAX_CASE_FRAMES * BEATS_PER_FRAME;
  localparam int CODE_WORDS = MAX_CASE_FRAMES * MAX_FRAME_BEATS;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME_NUMBER = 8'h08;
  localparam logic [7:0] FRAME_BYTES = 8'h0C;
  localparam int BUSY = 0;
  localparam int FRAME_DONE = 1;
  localparam int FRAME_ERROR = 2;
  localparam int DROPPED = 3;
  localparam logic [31:0] STICKY_BITS = 32'h0000_000E;

  // AHB transfer types
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY_TRANSFER = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // pixel sources
  localparam int PIXELS_CASE = 0;
  localparam int PIXELS_ZERO = 1;
  localparam int PIXELS_ONE = 2;
  localparam int PIXELS_RANDOM = 3;

  localparam real FAB_PERIOD = 20.0;
  localparam int START_LEAD = 8;

  // clocks
  real pix_period = 7.142;
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  always #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;

  // design
  logic        rst_pix_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [63:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tlast = 1'b0;
  wire         s_pix_tready;
  wire  [63:0] m_code_tdata;
  wire         m_code_tvalid;
  wire         m_code_tlast;
  logic        m_code_tready = 1'b1;
  logic        ftu_frame_start = 1'b0;
  logic [31:0] ftu_frame_number = '0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  halite_fcmp dut (
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .s_pix_tdata     (s_pix_tdata),
    .s_pix_tvalid    (s_pix_tvalid),
    .s_pix_tlast     (s_pix_tlast),
    .s_pix_tready    (s_pix_tready),
    .m_code_tdata    (m_code_tdata),
    .m_code_tvalid   (m_code_tvalid),
    .m_code_tlast    (m_code_tlast),
    .m_code_tready   (m_code_tready),
    .ftu_frame_start (ftu_frame_start),
    .ftu_frame_number(ftu_frame_number),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 10) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // case data
  logic [63:0] pixel_memory [0:PIXEL_WORDS-1];
  logic [63:0] code_memory [0:CODE_WORDS-1];
  logic [63:0] frame_table [0:MAX_CASE_FRAMES-1];
  int code_offset [0:MAX_CASE_FRAMES-1];
  int case_frames = 0;

  function automatic logic is_hex_digit(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  // $readmemh does not report a short file, so we count its words first
  function automatic int count_words(input string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return -1;
    end
    count = 0;
    while ($fgets(line, file) > 0)
      if (is_hex_digit(line.getc(0)))
        count++;
    $fclose(file);
    return count;
  endfunction

  task automatic load_case(input string name);
    string stem;
    int words;
    int beats;
    stem = {"tests/cases/", name};

    words = count_words({stem, ".frames.hex"});
    if (words < 1 || words > MAX_CASE_FRAMES) begin
      fail($sformatf("%s.frames.hex holds %0d frames, not 1 to %0d", stem, words, MAX_CASE_FRAMES));
      $finish;
    end
    $readmemh({stem, ".frames.hex"}, frame_table, 0, words - 1);
    case_frames = words;

    beats = 0;
    for (int f = 0; f < case_frames; f++) begin
      code_offset[f] = beats;
      if (frame_table[f][31:0] < 2 || frame_table[f][31:0] > MAX_FRAME_BEATS)
        fail($sformatf("%s frame %0d claims %0d output beats", name, f, frame_table[f][31:0]));
      beats += int'(frame_table[f][31:0]);
    end

    words = count_words({stem, ".pix.hex"});
    if (words != case_frames * BEATS_PER_FRAME) begin
      fail($sformatf("%s.pix.hex holds %0d beats, not %0d", stem, words, case_frames * BEATS_PER_FRAME));
      $finish;
    end
    words = count_words({stem, ".code.hex"});
    if (words != beats || beats > CODE_WORDS) begin
      fail($sformatf("%s.code.hex holds %0d beats, not %0d", stem, words, beats));
      $finish;
    end
    $readmemh({stem, ".pix.hex"}, pixel_memory, 0, case_frames * BEATS_PER_FRAME - 1);
    $readmemh({stem, ".code.hex"}, code_memory, 0, beats - 1);

    for (int f = 0; f < case_frames; f++)
      if (code_memory[code_offset[f]] !== {HEADER_TAG, frame_table[f][63:32]})
        fail($sformatf("%s frame %0d: the coded file's header does not hold the frame number", name, f));
    $display("case %s: %0d frames, %0d output beats", name, case_frames, beats);
  endtask

  // pixel beats and expected output beats
  function automatic logic [63:0] pixel_beat(input int kind, input int case_frame, input int beat);
    case (kind)
      PIXELS_CASE: return pixel_memory[case_frame * BEATS_PER_FRAME + beat];
      PIXELS_ONE: return {4{16'd1}};
      PIXELS_RANDOM: return {$urandom, $urandom};
      default: return '0;
    endcase
  endfunction

  function automatic int frame_bits(input int kind);
    if (kind == PIXELS_ONE)
      return ONE_LEAD_BITS + (BLOCKS_PER_FRAME - 4) * ZERO_BLOCK_BITS;
    return BLOCKS_PER_FRAME * ZERO_BLOCK_BITS;
  endfunction

  function automatic logic synthetic_bit(input int kind, input int position);
    int rest;
    rest = position;
    if (kind == PIXELS_ONE) begin
      if (position < ONE_LEAD_BITS)
        return position % ONE_BLOCK_BITS inside {4, 5};
      rest = position - ONE_LEAD_BITS;
    end
    return position < frame_bits(kind) && rest % ZERO_BLOCK_BITS < 4;
  endfunction

  function automatic int frame_beats(input int kind, input int case_frame);
    if (kind == PIXELS_CASE)
      return int'(frame_table[case_frame][31:0]);
    return 1 + (frame_bits(kind) + 63) / 64;
  endfunction

  typedef struct {
    int          kind;
    int          case_frame;
    logic [31:0] number;
    int          beats;
  } frame_t;

  function automatic logic [63:0] expected_beat(input frame_t frame, input int index);
    logic [63:0] beat;
    if (index == 0)
      return {HEADER_TAG, frame.number};
    if (frame.kind == PIXELS_CASE)
      return code_memory[code_offset[frame.case_frame] + index];
    for (int i = 0; i < 64; i++)
      beat[i] = synthetic_bit(frame.kind, 64 * (index - 1) + i);
    return beat;
  endfunction

  // bench state shared by the monitors and the tests
  logic checks_on = 1'b0;
  longint pix_cycle = 0;
  logic pixel_taken = 1'b0;
  longint valid_cycles = 0;
  longint taken_beats = 0;
  longint stall_cycles = 0;
  longint last_input_cycle = 0;
  logic require_flow = 1'b0;

  frame_t expected_frames[$];
  int output_index = 0;
  logic [31:0] completed_numbers[$];
  int completed_beats[$];
  longint completion_cycle = 0;
  longint first_data_cycle = 0;
  logic output_waiting = 1'b0;
  logic [63:0] waiting_data;
  logic waiting_last;

  logic busy_model = 1'b0;
  realtime busy_changed_at = 0;

  function automatic void set_busy(input logic busy);
    if (busy != busy_model) begin
      busy_model = busy;
      busy_changed_at = $realtime;
    end
  endfunction

  function automatic void expect_frame(input logic [31:0] number, input int kind, input int case_frame);
    frame_t frame;
    frame.kind = kind;
    frame.case_frame = case_frame;
    frame.number = number;
    frame.beats = frame_beats(kind, case_frame);
    expected_frames.push_back(frame);
    set_busy(1'b1);
  endfunction

  function automatic void score_output_beat();
    frame_t frame;
    logic [63:0] expected;
    logic last;
    if (expected_frames.size() == 0) begin
      fail($sformatf("output beat 0x%016x tlast %b with no frame expected", m_code_tdata, m_code_tlast));
      return;
    end
    frame = expected_frames[0];
    expected = expected_beat(frame, output_index);
    last = output_index == frame.beats - 1;
    if (m_code_tdata !== expected || m_code_tlast !== last)
      fail($sformatf("frame 0x%08x beat %0d of %0d: m_code_tdata 0x%016x tlast %b, expected 0x%016x tlast %b",
                     frame.number, output_index, frame.beats, m_code_tdata, m_code_tlast, expected, last));
    if (output_index == 1)
      first_data_cycle = pix_cycle;
    output_index++;
    if (last) begin
      void'(expected_frames.pop_front());
      output_index = 0;
      completed_numbers.push_back(frame.number);
      completed_beats.push_back(frame.beats);
      completion_cycle = pix_cycle;
      set_busy(expected_frames.size() > 0);
    end
  endfunction

  // pixel-side monitor, one process so that its counters change in a fixed order
  logic reset_at_last_edge = 1'b1;

  always @(posedge clk_pix) begin
    pix_cycle++;
    pixel_taken = s_pix_tvalid === 1'b1 && s_pix_tready === 1'b1;
    if (checks_on && !rst_pix_n) begin
      if (s_pix_tready !== 1'b0)
        fail("s_pix_tready is not 0 during rst_pix_n");
      if (m_code_tvalid !== 1'b0)
        fail("m_code_tvalid is not 0 during rst_pix_n");
      output_waiting = 1'b0;
    end else if (checks_on) begin
      if (s_pix_tready !== 1'b0 && s_pix_tready !== 1'b1)
        fail("s_pix_tready is unknown");
      if (m_code_tvalid !== 1'b0 && m_code_tvalid !== 1'b1)
        fail("m_code_tvalid is unknown");

      // input
      if (s_pix_tvalid)
        valid_cycles++;
      if (pixel_taken) begin
        taken_beats++;
        last_input_cycle = pix_cycle;
      end
      if (s_pix_tvalid && s_pix_tready === 1'b0) begin
        stall_cycles++;
        if (require_flow && !reset_at_last_edge)
          fail("s_pix_tready is low although the coded output has kept up");
      end

      // output, held unchanged until taken
      if (output_waiting && (m_code_tvalid !== 1'b1 || m_code_tdata !== waiting_data || m_code_tlast !== waiting_last))
        fail($sformatf("m_code beat 0x%016x changed to 0x%016x valid %b before it was taken", waiting_data,
                       m_code_tdata, m_code_tvalid));
      if (m_code_tvalid === 1'b1 && m_code_tready)
        score_output_beat();
      output_waiting = m_code_tvalid === 1'b1 && !m_code_tready;
      waiting_data = m_code_tdata;
      waiting_last = m_code_tlast;
    end
    reset_at_last_edge = !rst_pix_n;
  end

  // pixel source: beats [source_next, source_end) of one frame's pixels
  int source_kind = PIXELS_ZERO;
  int source_frame = 0;
  int source_next = 0;
  int source_end = 0;
  int source_gap_percent = 0;
  int source_gap_max = 1;
  int source_row_gap = 0;
  int source_flip_beat = -1;
  longint source_not_before = 0;
  logic source_abort = 1'b0;
  int gap_left = 0;

  always @(negedge clk_pix) begin
    if (pixel_taken) begin
      if (source_next % BEATS_PER_ROW == BEATS_PER_ROW - 1)
        gap_left = source_row_gap;
      if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent)
        gap_left += $urandom_range(source_gap_max, 1);
      source_next++;
    end

    if (source_abort) begin
      source_abort = 1'b0;
      source_end = source_next;
      s_pix_tvalid = 1'b0;
      s_pix_tlast = 1'b0;
    end else if (s_pix_tvalid && !pixel_taken) begin
      // an offered beat stays until it is taken
    end else if (source_next < source_end && gap_left == 0 && pix_cycle >= source_not_before) begin
      s_pix_tvalid = 1'b1;
      s_pix_tdata = pixel_beat(source_kind, source_frame, source_next);
      s_pix_tlast = (source_next % BEATS_PER_ROW == BEATS_PER_ROW - 1) != (source_next == source_flip_beat);
      if (source_kind == PIXELS_RANDOM)
        s_pix_tlast = 1'($urandom);
    end else begin
      s_pix_tvalid = 1'b0;
      s_pix_tlast = 1'b0;
      if (gap_left > 0)
        gap_left--;
    end
  end

  // output ready, with random drops of one cycle or longer
  int ready_drop_percent = 0;
  int ready_drop_max = 2;
  int ready_low_left = 0;
  logic ready_hold_low = 1'b0;

  always @(negedge clk_pix) begin
    if (ready_low_left == 0 && ready_drop_percent > 0 && $urandom_range(99) < ready_drop_percent)
      ready_low_left = $urandom_range(1) ? 1 : $urandom_range(ready_drop_max, 2);
    m_code_tready = !ready_hold_low && ready_low_left == 0;
    if (ready_low_left > 0)
      ready_low_left--;
  end

  // AHB monitor: the slave never waits or errs, and drives hrdata only in read data phases
  logic read_data_phase = 1'b0;
  logic fab_reset_at_edge = 1'b1;

  always @(posedge clk_fab) begin
    read_data_phase = rst_fab_n && ahb_hsel && ahb_hready && ahb_htrans[1] && !ahb_hwrite && ahb_haddr[7:4] == 4'd0;
    fab_reset_at_edge = !rst_fab_n;
  end

  always @(negedge clk_fab) begin
    if (checks_on) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout is not 1");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp is not OKAY");
      if (!read_data_phase && ahb_hrdata !== 32'd0)
        fail($sformatf("ahb_hrdata is 0x%08x outside a read data phase of a register", ahb_hrdata));
      if (fab_reset_at_edge && !rst_fab_n && ahb_hrdata !== 32'd0)
        fail($sformatf("ahb_hrdata is 0x%08x during rst_fab_n", ahb_hrdata));
    end
  end

  // AHB master, one call a clk_fab cycle: the data phase of the last transfer and the address phase of the next
  logic [31:0] ahb_rdata;
  logic [31:0] ahb_next_wdata = '0;
  logic bus_owned = 1'b0;
  logic fab_release_due = 1'b0;

  task automatic ahb_cycle(input logic select, input logic [1:0] trans, input logic write, input logic [2:0] size,
                           input logic [7:0] address, input logic [31:0] data, input logic ready = 1'b1);
    @(negedge clk_fab);
    if (fab_release_due) begin
      rst_fab_n = 1'b1;
      fab_release_due = 1'b0;
    end
    ahb_rdata = ahb_hrdata;
    ahb_hwdata = ahb_next_wdata;
    ahb_next_wdata = data;
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr = address;
    ahb_hready = ready;
  endtask

  task automatic ahb_idle();
    ahb_cycle(1'b0, IDLE, 1'($urandom), 3'd2, 8'($urandom), $urandom);
  endtask

  task automatic ahb_issue_read(input logic [7:0] address, input logic [2:0] size = 3'd2);
    ahb_cycle(1'b1, NONSEQ, 1'b0, size, address, $urandom);
  endtask

  task automatic ahb_issue_write(input logic [7:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_cycle(1'b1, NONSEQ, 1'b1, size, address, data);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_issue_read(address, size);
    ahb_idle();
    data = ahb_rdata;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_issue_write(address, data, size);
    ahb_idle();
  endtask

  task automatic bus_acquire();
    wait (!bus_owned);
    bus_owned = 1'b1;
  endtask

  task automatic bus_release();
    bus_owned = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bus_acquire();
    ahb_read(address, data);
    bus_release();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    bus_acquire();
    ahb_write(address, data);
    bus_release();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  function automatic void check_rdata(input logic [31:0] expected, input string what);
    if (ahb_rdata !== expected)
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, ahb_rdata, expected));
  endfunction

  // BUSY is judged only once the pixel domain has held its state for 3 clk_fab cycles plus the frame-start pipeline
  function automatic void check_busy(input logic busy, input string what);
    if ($realtime - busy_changed_at > 4 * FAB_PERIOD + 8 * pix_period && busy !== busy_model)
      fail($sformatf("%s: BUSY reads %b, expected %b", what, busy, busy_model));
  endfunction

  function automatic void check_status(input logic [31:0] status, input logic [31:0] sticky, input logic [31:0] mask,
                                       input string what);
    if (status[31:4] !== '0)
      fail($sformatf("%s: STATUS reads 0x%08x with reserved bits set", what, status));
    if ((status & mask & STICKY_BITS) !== (sticky & mask & STICKY_BITS))
      fail($sformatf("%s: STATUS sticky bits read 0x%0x, expected 0x%0x", what, status & mask & STICKY_BITS,
                     sticky & mask & STICKY_BITS));
    check_busy(status[BUSY], what);
  endfunction

  // Sticky bits of the watcher (FRAME_DONE) are left out of directed checks while it runs.
  logic watcher_on = 1'b0;
  logic [31:0] watcher_forbidden = '0;
  int done_seen = 0;

  task automatic expect_sticky(input logic [31:0] sticky, input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    check_status(status, sticky, watcher_on ? ~(32'h1 << FRAME_DONE) : '1, what);
  endtask

  task automatic clear_sticky(input logic [31:0] bits);
    reg_write(STATUS, bits);
  endtask

  // waits
  task automatic pix_cycles(input int count);
    repeat (count) @(negedge clk_pix);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge clk_fab);
  endtask

  // An event reaches its sticky bit within 12 clk_pix plus 5 clk_fab cycles.
  task automatic settle();
    pix_cycles(13);
    fab_cycles(6);
  endtask

  task automatic enable_settle();
    fab_cycles(2);
    pix_cycles(10);
  endtask

  task automatic set_enable(input logic enable);
    reg_write(CTRL, {31'd0, enable});
    enable_settle();
  endtask

  // frame starts and pixels
  longint last_start_cycle = 0;

  task automatic pulse_frame_start(input logic [31:0] number);
    @(negedge clk_pix);
    ftu_frame_start = 1'b1;
    ftu_frame_number = number;
    last_start_cycle = pix_cycle;
    @(negedge clk_pix);
    ftu_frame_start = 1'b0;
    ftu_frame_number = $urandom;
  endtask

  task automatic start_frame(input logic [31:0] number, input int kind, input int case_frame = 0,
                             input logic opens = 1'b1);
    pulse_frame_start(number);
    if (opens)
      expect_frame(number, kind, case_frame);
  endtask

  // A job is set up once the last one has ended, so that tests can wait on source_next right after.
  task automatic begin_beats(input int kind, input int case_frame, input int first, input int count,
                             input int flip_beat = -1);
    wait (source_next >= source_end);
    source_kind = kind;
    source_frame = case_frame;
    source_flip_beat = flip_beat;
    source_not_before = last_start_cycle + START_LEAD;
    source_next = first;
    source_end = first + count;
  endtask

  task automatic finish_beats();
    wait (source_next >= source_end);
  endtask

  task automatic send_beats(input int kind, input int case_frame, input int first, input int count);
    begin_beats(kind, case_frame, first, count);
    finish_beats();
  endtask

  task automatic begin_frame(input int kind, input int case_frame = 0, input int flip_beat = -1);
    begin_beats(kind, case_frame, 0, BEATS_PER_FRAME, flip_beat);
  endtask

  task automatic send_frame(input int kind, input int case_frame = 0, input int flip_beat = -1);
    begin_frame(kind, case_frame, flip_beat);
    finish_beats();
  endtask

  task automatic stop_source();
    source_abort = 1'b1;
    @(negedge clk_pix);
  endtask

  task automatic wait_output(input longint limit_cycles, input string what);
    longint deadline;
    deadline = pix_cycle + limit_cycles;
    while (expected_frames.size() > 0 && pix_cycle < deadline)
      @(negedge clk_pix);
    if (expected_frames.size() > 0)
      fail($sformatf("%s: frame 0x%08x still waits at output beat %0d of %0d", what, expected_frames[0].number,
                     output_index, expected_frames[0].beats));
  endtask

  // frame statistics
  function automatic void check_statistics(input logic [31:0] number, input logic [31:0] bytes, input int index,
                                           input string what);
    if (number !== completed_numbers[index] || bytes !== 32'(8 * completed_beats[index]))
      fail($sformatf("%s: FRAME_NUMBER 0x%08x FRAME_BYTES %0d, expected 0x%08x and %0d", what, number, bytes,
                     completed_numbers[index], 8 * completed_beats[index]));
  endfunction

  task automatic poll_frame_done();
    logic [31:0] status;
    logic [31:0] number;
    logic [31:0] bytes;
    ahb_read(STATUS, status);
    check_status(status, '0, watcher_forbidden, "status poll");
    if (status[FRAME_DONE]) begin
      ahb_read(FRAME_NUMBER, number);
      ahb_read(FRAME_BYTES, bytes);
      if (done_seen >= completed_numbers.size())
        fail($sformatf("FRAME_DONE is set after %0d completed frames, all of them already reported", done_seen));
      else
        check_statistics(number, bytes, done_seen, "FRAME_DONE");
      done_seen++;
      ahb_write(STATUS, 32'h1 << FRAME_DONE);
    end
  endtask

  task automatic watch_frames();
    forever begin
      fab_cycles(6);
      if (watcher_on && rst_fab_n && !bus_owned) begin
        bus_acquire();
        poll_frame_done();
        bus_release();
      end
    end
  endtask

  task automatic start_watcher(input logic [31:0] forbidden);
    watcher_forbidden = forbidden;
    done_seen = completed_numbers.size();
    watcher_on = 1'b1;
  endtask

  task automatic stop_watcher();
    settle();
    bus_acquire();
    poll_frame_done();
    watcher_on = 1'b0;
    bus_release();
    if (done_seen != completed_numbers.size())
      fail($sformatf("FRAME_DONE was seen %0d times for %0d completed frames", done_seen, completed_numbers.size()));
  endtask

  task automatic expect_last_frame(input string what);
    logic [31:0] number;
    logic [31:0] bytes;
    reg_read(FRAME_NUMBER, number);
    reg_read(FRAME_BYTES, bytes);
    check_statistics(number, bytes, completed_numbers.size() - 1, what);
  endtask

  // resets
  int pix_reset_cycles;
  int fab_reset_cycles;

  function automatic void pix_reset_effects();
    source_abort = 1'b1;
    expected_frames.delete();
    output_index = 0;
    set_busy(1'b0);
  endfunction

  task automatic assert_pix_reset();
    rst_pix_n = 1'b0;
    pix_reset_effects();
  endtask

  // release at a falling edge, optionally with a frame start in the first clock after release
  task automatic release_pix_reset(input logic start = 1'b0, input logic [31:0] number = '0, input int kind = 0);
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    s_pix_tvalid = 1'b0;
    if (start) begin
      ftu_frame_start = 1'b1;
      ftu_frame_number = number;
      last_start_cycle = pix_cycle;
      expect_frame(number, kind, 0);
      @(negedge clk_pix);
      ftu_frame_start = 1'b0;
    end
  endtask

  // The source keeps offering a beat in reset, which must not be taken.
  task automatic pix_reset(input int cycles, input logic start = 1'b0, input logic [31:0] number = '0,
                           input int kind = 0);
    @(negedge clk_pix);
    assert_pix_reset();
    pix_cycles(2);
    s_pix_tvalid = 1'b1;
    s_pix_tdata = {$urandom, $urandom};
    pix_cycles(cycles - 3);
    release_pix_reset(start, number, kind);
  endtask

  // Events after a pixel reset are recorded 16 clocks after release.
  task automatic settle_after_pix_reset();
    pix_cycles(16);
    settle();
  endtask

  // Events in the first 8 clk_fab cycles after a fabric reset are not recorded.
  task automatic settle_after_fab_reset();
    fab_cycles(9);
    settle();
  endtask

  // runs
  string test_name;
  string case_name;
  int seed = 1;
  real watchdog_ns;

  task automatic run_workload();
    real pixels_per_clock;
    load_case("workload");
    set_enable(1'b1);
    start_watcher(32'h1 << FRAME_ERROR | 32'h1 << DROPPED);
    source_row_gap = 17;
    valid_cycles = 0;
    taken_beats = 0;
    for (int f = 0; f < case_frames; f++) begin
      start_frame(frame_table[f][63:32], PIXELS_CASE, f);
      send_frame(PIXELS_CASE, f);
    end
    pixels_per_clock = 4.0 * taken_beats / valid_cycles;
    wait_output(200000, "workload");
    stop_watcher();
    $display("workload: %0d beats taken in %0d clocks with s_pix_tvalid high, %0d stalled", taken_beats,
             valid_cycles, stall_cycles);
    $display("FIGURE pixels_per_clock %0.4f", pixels_per_clock);
  endtask

  task automatic run_stalls();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "dense";
    load_case(case_name);
    set_enable(1'b1);
    start_watcher(32'h1 << FRAME_ERROR | 32'h1 << DROPPED);
    source_row_gap = 17;
    source_gap_percent = 5;
    source_gap_max = 4;
    ready_drop_percent = 5;
    ready_drop_max = 40;
    for (int f = 0; f < case_frames; f++) begin
      start_frame(frame_table[f][63:32], PIXELS_CASE, f);
      send_frame(PIXELS_CASE, f);
    end
    wait_output(400000, "stalls");
    ready_drop_percent = 0;
    stop_watcher();
    $display("stalls: %0d input clocks stalled by s_pix_tready", stall_cycles);
  endtask

  task automatic run_bright();
    real bits_per_clock;
    longint idle_clocks;
    load_case("bright");
    set_enable(1'b1);
    start_watcher(32'h1 << FRAME_ERROR | 32'h1 << DROPPED);

    // output always ready
    start_frame(frame_table[0][63:32], PIXELS_CASE, 0);
    send_frame(PIXELS_CASE, 0);
    wait_output(200000, "bright, output always ready");
    bits_per_clock = 64.0 * (completed_beats[0] - 1) / (completion_cycle - first_data_cycle + 1);
    $display("bright: %0d input clocks stalled by s_pix_tready", stall_cycles);
    $display("FIGURE bright_bits_per_clock %0.3f", bits_per_clock);

    // The output port is the only limit on throughput, so once the input is held back the frame's beats leave in
    // consecutive clocks. We allow one group time (16 clocks) for the first group's words to reach the merger.
    idle_clocks = completion_cycle - first_data_cycle + 1 - (completed_beats[0] - 1);
    $display("bright: %0d clocks without an output beat after the first coded beat", idle_clocks);
    if (idle_clocks > 16)
      fail($sformatf("bright frame with the output always ready: %0d clocks without an output beat", idle_clocks));

    // the same pixels again under output drops
    ready_drop_percent = 5;
    ready_drop_max = 40;
    start_frame(frame_table[0][63:32] ^ 32'h5A5A_5A5A, PIXELS_CASE, 0);
    send_frame(PIXELS_CASE, 0);
    wait_output(400000, "bright, output drops");
    ready_drop_percent = 0;
    stop_watcher();
  endtask

  task automatic run_edge();
    load_case("edge");
    set_enable(1'b1);
    start_watcher(32'h1 << FRAME_ERROR | 32'h1 << DROPPED);
    source_row_gap = 17;
    for (int f = 0; f < case_frames; f++) begin
      start_frame(frame_table[f][63:32], PIXELS_CASE, f);
      send_frame(PIXELS_CASE, f);
    end
    wait_output(200000, "edge");
    stop_watcher();
  endtask

  // Reads the frame's registers in every cycle from its completion on, clears FRAME_DONE in between and judges
  // the outcome by where the capture edge fell. first_new is the first transfer that showed the new frame.
  int same_edge_clears = 0;

  task automatic clear_as_frame_completes(input int write_phase, input int index, output int first_new);
    logic [31:0] old_number;
    logic [31:0] new_number;
    logic [31:0] old_bytes;
    logic [31:0] new_bytes;
    logic [31:0] status_after;
    logic [31:0] status_final;
    logic [31:0] value;
    logic [7:0] address [0:63];
    logic shows_new;
    int last_phase;
    new_number = completed_numbers[index];
    new_bytes = 32'(8 * completed_beats[index]);
    old_number = index > 0 ? completed_numbers[index - 1] : 32'h0;
    old_bytes = index > 0 ? 32'(8 * completed_beats[index - 1]) : 32'h0;
    last_phase = write_phase + 12;
    first_new = -1;

    // STATUS, FRAME_NUMBER and FRAME_BYTES in turn up to the clear, then the two statistics
    for (int phase = 0; phase <= last_phase; phase++)
      if (phase < write_phase)
        address[phase] = phase % 3 == 0 ? FRAME_NUMBER : phase % 3 == 1 ? FRAME_BYTES : STATUS;
      else if (phase == write_phase)
        address[phase] = STATUS;
      else if (phase == write_phase + 1)
        address[phase] = STATUS;
      else
        address[phase] = phase % 2 == 0 ? FRAME_NUMBER : FRAME_BYTES;

    bus_acquire();
    for (int phase = 0; phase <= last_phase + 1; phase++) begin
      if (phase == write_phase)
        ahb_issue_write(STATUS, 32'h1 << FRAME_DONE);
      else if (phase <= last_phase)
        ahb_issue_read(address[phase]);
      else
        ahb_idle();

      // data of the transfer issued one cycle earlier
      if (phase > 0 && phase - 1 != write_phase && phase - 1 != write_phase + 1) begin
        if (address[phase - 1] == STATUS) begin
          shows_new = ahb_rdata[FRAME_DONE];
        end else if (address[phase - 1] == FRAME_NUMBER) begin
          shows_new = ahb_rdata === new_number;
          if (ahb_rdata !== new_number && ahb_rdata !== old_number)
            fail($sformatf("FRAME_NUMBER reads 0x%08x, neither 0x%08x nor 0x%08x", ahb_rdata, old_number,
                           new_number));
        end else begin
          shows_new = ahb_rdata === new_bytes;
          if (ahb_rdata !== new_bytes && ahb_rdata !== old_bytes)
            fail($sformatf("FRAME_BYTES reads %0d, neither %0d nor %0d", ahb_rdata, old_bytes, new_bytes));
        end
        if (shows_new && first_new < 0)
          first_new = phase - 1;
        else if (!shows_new && first_new >= 0 && old_number != new_number)
          fail($sformatf("register 0x%02x shows the last frame after another showed frame 0x%08x",
                         address[phase - 1], new_number));
      end
      if (phase - 1 == write_phase + 1)
        status_after = ahb_rdata;
    end
    settle();
    ahb_read(STATUS, status_final);
    ahb_read(FRAME_NUMBER, value);
    if (value !== new_number)
      fail($sformatf("FRAME_NUMBER reads 0x%08x after the frame, expected 0x%08x", value, new_number));
    ahb_read(FRAME_BYTES, value);
    if (value !== new_bytes)
      fail($sformatf("FRAME_BYTES reads %0d after the frame, expected %0d", value, new_bytes));

    // The clear takes effect at the edge that ends the write's data phase. Transfer write_phase + 2 is the first
    // read after it, so a capture on that edge shows there and keeps FRAME_DONE set.
    if (first_new >= 0 && first_new < write_phase) begin
      if (status_after[FRAME_DONE] || status_final[FRAME_DONE])
        fail("FRAME_DONE survived a clear that came after its capture");
    end else if (first_new == write_phase + 2) begin
      if (status_after[FRAME_DONE] && !status_final[FRAME_DONE])
        fail("FRAME_DONE was lost with no clear");
      if (status_after[FRAME_DONE])
        same_edge_clears++;
    end else if (first_new > write_phase + 2) begin
      if (status_after[FRAME_DONE] || !status_final[FRAME_DONE])
        fail("a FRAME_DONE captured after its clear was lost or seen early");
    end
    if (status_final[FRAME_DONE])
      ahb_write(STATUS, 32'h1 << FRAME_DONE);
    bus_release();
    $display("ahb: clear of FRAME_DONE in transfer %0d, new frame first read in transfer %0d, FRAME_DONE %b then %b",
             write_phase, first_new, status_after[FRAME_DONE], status_final[FRAME_DONE]);
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int capture_phase;
    int first_new;

    bus_acquire();

    // reset values and the whole map, back to back
    for (int offset = 0; offset <= 256; offset += 4) begin
      if (offset < 256)
        ahb_issue_read(8'(offset));
      else
        ahb_idle();
      if (offset > 0)
        check_rdata('0, $sformatf("offset 0x%02x after reset", offset - 4));
    end

    // a read in the data phase of a write sees the written value
    ahb_issue_write(CTRL, 32'hFFFF_FFFF);
    ahb_issue_read(CTRL);
    ahb_issue_write(CTRL, 32'h0);
    check_rdata(32'h1, "CTRL read right after writing 1");
    ahb_issue_read(CTRL);
    ahb_issue_write(CTRL, 32'h1);
    check_rdata(32'h0, "CTRL read right after writing 0");
    ahb_issue_read(CTRL);
    ahb_idle();
    check_rdata(32'h1, "CTRL read right after writing 1 again");

    // byte and halfword writes change nothing
    for (int address = 0; address < 4; address++) begin
      ahb_write(8'(address), 32'h0, 3'd0);
      ahb_write(8'(address), 32'h0, 3'd1);
    end
    ahb_read(CTRL, value);
    if (value !== 32'h1)
      fail("a byte or halfword write changed CTRL");

    // a word write ignores the low address bits
    ahb_write(8'h03, 32'h0);
    ahb_read(CTRL, value);
    if (value !== 32'h0)
      fail("a word write at offset 0x03 did not write CTRL");
    ahb_write(8'h02, 32'h1);

    // reads of any size at any byte address
    for (int address = 0; address < 4; address++)
      for (int size = 0; size < 3; size++) begin
        ahb_read(8'(address), value, 3'(size));
        if (value !== 32'h1)
          fail($sformatf("CTRL read at 0x%02x with size %0d returns 0x%08x", address, size, value));
      end

    // read-only and unmapped words ignore writes
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(FRAME_NUMBER, 32'hFFFF_FFFF);
    ahb_write(FRAME_BYTES, 32'hFFFF_FFFF);
    for (int offset = 16; offset < 256; offset += 4)
      ahb_issue_write(8'(offset), 32'hFFFF_FFFF);
    ahb_issue_read(CTRL);
    ahb_issue_read(STATUS);
    check_rdata(32'h1, "CTRL after writes elsewhere");
    ahb_issue_read(FRAME_NUMBER);
    check_rdata(32'h0, "STATUS after a write of ones");
    ahb_issue_read(FRAME_BYTES);
    check_rdata(32'h0, "FRAME_NUMBER after a write");
    ahb_issue_read(8'h10);
    check_rdata(32'h0, "FRAME_BYTES after a write");
    ahb_idle();
    check_rdata(32'h0, "unmapped offset 0x10 after a write");

    // IDLE and BUSY transfers and hsel low start nothing
    ahb_cycle(1'b1, IDLE, 1'b1, 3'd2, CTRL, 32'h0);
    ahb_cycle(1'b1, BUSY_TRANSFER, 1'b1, 3'd2, CTRL, 32'h0);
    ahb_cycle(1'b0, NONSEQ, 1'b1, 3'd2, CTRL, 32'h0);
    ahb_cycle(1'b1, IDLE, 1'b0, 3'd2, CTRL, 32'h0);
    ahb_cycle(1'b1, BUSY_TRANSFER, 1'b0, 3'd2, CTRL, 32'h0);
    check_rdata(32'h0, "read data after an IDLE read");
    ahb_cycle(1'b0, NONSEQ, 1'b0, 3'd2, CTRL, 32'h0);
    check_rdata(32'h0, "read data after a BUSY read");
    ahb_idle();
    check_rdata(32'h0, "read data after a read with hsel low");
    ahb_read(CTRL, value);
    if (value !== 32'h1)
      fail("CTRL changed by a write that was no transfer");

    // hready low holds an address phase, which starts once hready rises; the monitor sees any early read data
    ahb_cycle(1'b1, NONSEQ, 1'b0, 3'd2, CTRL, $urandom, 1'b0);
    ahb_cycle(1'b1, NONSEQ, 1'b0, 3'd2, CTRL, $urandom, 1'b0);
    ahb_cycle(1'b1, NONSEQ, 1'b0, 3'd2, CTRL, $urandom, 1'b1);
    ahb_idle();
    check_rdata(32'h1, "CTRL read held by hready");
    ahb_cycle(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, 32'h0, 1'b0);
    ahb_cycle(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, 32'h0, 1'b0);
    ahb_cycle(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, 32'h0, 1'b1);
    ahb_cycle(1'b1, SEQ, 1'b0, 3'd2, CTRL, $urandom);
    ahb_idle();
    check_rdata(32'h0, "CTRL after a write held by hready");

    // SEQ transfers count as well
    ahb_cycle(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, 32'h0);
    ahb_cycle(1'b1, SEQ, 1'b1, 3'd2, CTRL, 32'h1);
    ahb_cycle(1'b1, SEQ, 1'b0, 3'd2, CTRL, $urandom);
    ahb_idle();
    check_rdata(32'h1, "CTRL after a SEQ write");
    bus_release();
    enable_settle();

    // DROPPED from beats with no frame open, and writes that must not clear it
    require_flow = 1'b1;
    send_beats(PIXELS_RANDOM, 0, 0, 64);
    settle();
    bus_acquire();
    ahb_read(STATUS, value);
    check_status(value, 32'h1 << DROPPED, '1, "after beats with no frame open");
    ahb_write(STATUS, 32'h0);
    ahb_write(STATUS, 32'hFFFF_FFFF, 3'd0);
    ahb_write(STATUS, 32'hFFFF_FFFF, 3'd1);
    ahb_write(STATUS, 32'h1 << FRAME_ERROR | 32'h1 << FRAME_DONE);
    ahb_read(STATUS, value);
    check_status(value, 32'h1 << DROPPED, '1, "after writes that do not clear DROPPED");

    // clear, then poll
    ahb_issue_write(STATUS, 32'h1 << DROPPED);
    ahb_issue_read(STATUS);
    for (int poll = 0; poll < 20; poll++) begin
      ahb_issue_read(STATUS);
      check_rdata('0, "STATUS polled after clearing DROPPED");
    end
    ahb_idle();
    check_rdata('0, "STATUS polled after clearing DROPPED");
    bus_release();

    // DROPPED again, then FRAME_ERROR from a start while another is held
    send_beats(PIXELS_RANDOM, 0, 0, 64);
    pix_cycles(20);
    start_frame(32'hA000_0001, PIXELS_ZERO);
    pix_cycles(12);
    start_frame(32'hA000_0002, PIXELS_ONE);
    pix_cycles(12);
    start_frame(32'hA000_0003, PIXELS_ZERO, 0, 1'b0);
    settle();
    bus_acquire();
    ahb_read(STATUS, value);
    check_status(value, 32'h1 << DROPPED | 32'h1 << FRAME_ERROR, '1, "after a start while another was held");

    // back-to-back clears
    ahb_issue_write(STATUS, 32'h1 << FRAME_ERROR);
    ahb_issue_write(STATUS, 32'h1 << DROPPED);
    ahb_issue_read(STATUS);
    ahb_idle();
    check_status(ahb_rdata, '0, '1, "after back-to-back clears");
    bus_release();
    settle();
    expect_sticky('0, "some time after back-to-back clears");

    // Frames. The first finds the transfer in which FRAME_NUMBER changes, and the next three clear FRAME_DONE
    // around that transfer.
    begin_frame(PIXELS_ZERO);
    fork
      begin
        finish_beats();
        begin_frame(PIXELS_ONE);
        wait (source_next >= BEATS_PER_FRAME - 40);
        ready_hold_low = 1'b1;
        require_flow = 1'b0;
        finish_beats();

        // the next start arrives while the output is stalled at the end of a frame
        start_frame(32'hA000_0004, PIXELS_ZERO);
        pix_cycles(300);
        ready_hold_low = 1'b0;
        send_frame(PIXELS_ZERO);
        require_flow = 1'b1;
        start_frame(32'hA000_0005, PIXELS_ONE);
        send_frame(PIXELS_ONE);
      end
      begin
        wait (source_next >= 30000);
        bus_acquire();
        ahb_read(STATUS, value);
        check_status(value, '0, '1, "inside the first frame");
        ahb_read(FRAME_NUMBER, value);
        if (value !== 32'h0)
          fail("FRAME_NUMBER changed before a frame completed");
        bus_release();

        for (int index = 0; index < 4; index++) begin
          wait (completed_numbers.size() >= index + 1);
          clear_as_frame_completes(index == 0 ? 24 : capture_phase - 3 + index, index, first_new);
          if (index == 0)
            capture_phase = first_new < 2 ? 2 : first_new;
        end
      end
    join
    wait_output(100000, "ahb frames");
    $display("ahb: %0d clears of FRAME_DONE fell on its capture edge", same_edge_clears);

    // the whole map once more with every register holding a value
    settle();
    bus_acquire();
    for (int offset = 0; offset <= 256; offset += 4) begin
      if (offset < 256)
        ahb_issue_read(8'(offset));
      else
        ahb_idle();
      if (offset == 4)
        check_rdata(32'h1, "CTRL in the final map read");
      else if (offset == 8)
        check_status(ahb_rdata, '0, '1, "STATUS in the final map read");
      else if (offset == 12)
        check_rdata(completed_numbers[$], "FRAME_NUMBER in the final map read");
      else if (offset == 16)
        check_rdata(32'(8 * completed_beats[$]), "FRAME_BYTES in the final map read");
      else if (offset > 0)
        check_rdata('0, $sformatf("unmapped offset 0x%02x", offset - 4));
    end
    bus_release();
  endtask

  task automatic run_frames();
    longint stalls_before;
    set_enable(1'b1);
    start_watcher('0);
    require_flow = 1'b1;

    // two drops on consecutive clocks still set DROPPED, though the events are closer than a clk_fab period
    send_beats(PIXELS_RANDOM, 0, 0, 2);
    settle();
    expect_sticky(32'h1 << DROPPED, "two beats on consecutive clocks with no frame open");
    clear_sticky(32'h1 << DROPPED);
    pix_cycles(20);
    expect_sticky('0, "DROPPED cleared after two beats");

    // beats with no frame open are dropped and never stalled
    send_beats(PIXELS_RANDOM, 0, 0, 300);
    settle();
    expect_sticky(32'h1 << DROPPED, "beats with no frame open");
    clear_sticky(32'h1 << DROPPED);
    pix_cycles(20);

    // an early start is held, and a second one is ignored
    start_frame(32'hB000_0001, PIXELS_ZERO);
    begin_frame(PIXELS_ZERO);
    fork
      finish_beats();
      begin
        wait (source_next >= 20000);
        start_frame(32'hB000_0002, PIXELS_ONE);
        wait (source_next >= 30000);
        start_frame(32'hB000_0003, PIXELS_ZERO, 0, 1'b0);
        settle();
        expect_sticky(32'h1 << FRAME_ERROR, "a start while another was held");
        clear_sticky(32'h1 << FRAME_ERROR);
        settle();
        expect_sticky('0, "FRAME_ERROR cleared");
      end
    join

    // s_pix_tlast inside a row, in the frame that the held start opened, sets FRAME_ERROR, and the frame still ends on
    // its count. So the start held meanwhile opens the next frame at that end, its beats follow at once, and they are
    // not dropped.
    begin_frame(PIXELS_ONE, 0, 1000);
    fork
      finish_beats();
      begin
        wait (source_next >= 2000);
        settle();
        expect_sticky(32'h1 << FRAME_ERROR, "s_pix_tlast inside a row");
        clear_sticky(32'h1 << FRAME_ERROR);
        wait (source_next >= 50000);
        start_frame(32'hB000_0005, PIXELS_ZERO);
      end
    join
    send_frame(PIXELS_ZERO);
    settle();
    expect_sticky('0, "the frame after one with a s_pix_tlast error, opened by its held start");
    wait_output(20000, "the frame after one with a s_pix_tlast error");

    // ENABLE at 0 when the start comes, then 1 while its beats are dropped
    set_enable(1'b0);
    start_frame(32'hB000_0007, PIXELS_ZERO, 0, 1'b0);
    begin_beats(PIXELS_ZERO, 0, 0, 2000);
    fork
      finish_beats();
      begin
        wait (source_next >= 500);
        set_enable(1'b1);
      end
    join
    settle();
    expect_sticky(32'h1 << DROPPED, "beats after a start with ENABLE at 0");
    clear_sticky(32'h1 << DROPPED);
    pix_cycles(20);

    // ENABLE changed inside a frame, then a long output stall at its end that holds the next start
    start_frame(32'hB000_0008, PIXELS_ONE);
    begin_frame(PIXELS_ONE);
    fork
      finish_beats();
      begin
        wait (source_next >= 20000);
        set_enable(1'b0);
        wait (source_next >= 40000);
        set_enable(1'b1);
        wait (source_next >= 60000);
        require_flow = 1'b0;
        ready_hold_low = 1'b1;
        stalls_before = stall_cycles;
        for (int cycle = 0; cycle < 8000 && stall_cycles < stalls_before + 50; cycle++)
          @(negedge clk_pix);
        if (source_next >= BEATS_PER_FRAME)
          $display("frames: the output stall did not hold the input before the frame ended");
        start_frame(32'hB000_0009, PIXELS_ZERO);
        pix_cycles(20);
        ready_hold_low = 1'b0;
      end
    join

    // s_pix_tlast missing at a row end
    begin_frame(PIXELS_ZERO, 0, 100 * BEATS_PER_ROW + BEATS_PER_ROW - 1);
    wait (source_next >= 101 * BEATS_PER_ROW);
    require_flow = 1'b1;
    settle();
    expect_sticky(32'h1 << FRAME_ERROR, "s_pix_tlast missing at a row end");
    clear_sticky(32'h1 << FRAME_ERROR);
    finish_beats();
    wait_output(20000, "frames");
    settle();
    expect_sticky('0, "after the frames");
    stop_watcher();
  endtask

  // pixel reset alone
  task automatic run_reset_pix();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] number;
    logic [31:0] bytes;
    logic [31:0] previous_number;
    logic [31:0] previous_bytes;
    int latency [0:2];
    int first;
    int last;
    int kind;
    int completed_before;
    longint target;
    int recorded;
    int lost;
    int unfinished;

    set_enable(1'b1);
    if (!$value$plusargs("sweep_first=%d", first))
      first = -1;
    if (!$value$plusargs("sweep_last=%d", last))
      last = 7;

    // In mid-block of a dense frame with the output mid-frame, at the minimum length, and a frame start in the
    // first clock after release. The FIFOs and the merger hold words then, so stale state shows in the next frame.
    load_case("dense");
    start_frame(32'hC000_0000, PIXELS_CASE, 0);
    begin_frame(PIXELS_CASE, 0);
    wait (source_next >= 30007);
    if (output_index < 2)
      fail("the output has not started when the pixel reset comes");
    kind = PIXELS_ZERO;
    fork
      pix_reset(pix_reset_cycles, 1'b1, 32'hC100_0000, kind);
      begin
        fab_cycles(5);
        bus_acquire();
        ahb_issue_read(STATUS);
        ahb_issue_read(CTRL);
        check_status(ahb_rdata, '0, '1, "during rst_pix_n");
        if (ahb_rdata[BUSY] !== 1'b0)
          fail("BUSY is not 0 during rst_pix_n");
        ahb_issue_read(FRAME_NUMBER);
        check_rdata(32'h1, "CTRL during rst_pix_n");
        ahb_issue_read(FRAME_BYTES);
        check_rdata(32'h0, "FRAME_NUMBER during rst_pix_n");
        ahb_idle();
        check_rdata(32'h0, "FRAME_BYTES during rst_pix_n");
        bus_release();
      end
    join

    // A pixel reset in each clock around a frame's completion, each followed by a frame start in the first clock
    // after release. Zeros and ones alternate, so a torn pair of number and bytes shows. Resets after the
    // completion come first and give the completion latency that places those before it.
    require_flow = 1'b1;
    previous_number = '0;
    previous_bytes = '0;
    latency = '{-1, -1, -1};
    recorded = 0;
    lost = 0;
    unfinished = 0;
    for (int offset = last; offset >= first; offset--) begin
      completed_before = completed_numbers.size();
      send_frame(kind);
      target = last_input_cycle;
      if (offset >= 1) begin
        wait_output(20000, "frame of the reset sweep");
        latency[kind] = int'(completion_cycle - target);
        target = completion_cycle + offset - 1;
      end else if (latency[kind] < 0) begin
        fail("the reset sweep has no completion latency for a reset ahead of completion");
      end else begin
        target = target + latency[kind] + offset - 1;
      end
      while (pix_cycle < target)
        @(negedge clk_pix);
      assert_pix_reset();
      pix_cycles(pix_reset_cycles);
      if (offset > first)
        release_pix_reset(1'b1, 32'hC100_0000 + last - offset + 1, PIXELS_ZERO + PIXELS_ONE - kind);
      else
        release_pix_reset();
      settle_after_pix_reset();

      bus_acquire();
      ahb_issue_read(STATUS);
      ahb_issue_read(FRAME_NUMBER);
      status = ahb_rdata;
      ahb_issue_read(FRAME_BYTES);
      number = ahb_rdata;
      ahb_issue_read(CTRL);
      bytes = ahb_rdata;
      ahb_idle();
      value = ahb_rdata;
      check_status(status, status & 32'h1 << FRAME_DONE, '1, $sformatf("pixel reset %0d clocks after completion",
                                                                      offset));
      if (value !== 32'h1)
        fail("CTRL changed in a pixel reset");
      if (status[FRAME_DONE]) begin
        if (completed_numbers.size() == completed_before)
          fail($sformatf("pixel reset %0d clocks after completion: FRAME_DONE with no completed frame", offset));
        else
          check_statistics(number, bytes, completed_numbers.size() - 1, "FRAME_DONE around a pixel reset");
        previous_number = number;
        previous_bytes = bytes;
        recorded++;
        $display("reset_pix: reset %0d clocks after completion, completion recorded", offset);
        ahb_write(STATUS, 32'h1 << FRAME_DONE);
      end else begin
        if (number !== previous_number || bytes !== previous_bytes)
          fail($sformatf({"pixel reset %0d clocks after completion: FRAME_NUMBER 0x%08x FRAME_BYTES %0d with no ",
                          "FRAME_DONE, expected 0x%08x and %0d"}, offset, number, bytes, previous_number,
                         previous_bytes));
        if (completed_numbers.size() > completed_before) begin
          lost++;
          $display("reset_pix: reset %0d clocks after completion, completion not recorded", offset);
        end else begin
          unfinished++;
          $display("reset_pix: reset %0d clocks after completion, frame cut short", offset);
        end
      end
      bus_release();
      kind = PIXELS_ZERO + PIXELS_ONE - kind;
    end
    $display("reset_pix: completion latency %0d clocks (zeros), %0d clocks (ones)", latency[PIXELS_ZERO],
             latency[PIXELS_ONE]);
    $display("reset_pix: %0d completions recorded, %0d completions lost to the reset, %0d frames cut short",
             recorded, lost, unfinished);

    // Longer, with a frame start during the reset that must not open a frame. The beats right after release are
    // dropped and recorded once 16 clocks have passed.
    start_frame(32'hC000_0002, PIXELS_ZERO);
    begin_frame(PIXELS_ZERO);
    wait (source_next >= 5000);
    fork
      pix_reset(8 * pix_reset_cycles);
      begin
        pix_cycles(4 * pix_reset_cycles);
        pulse_frame_start(32'hC000_0003);
      end
    join
    send_beats(PIXELS_RANDOM, 0, 0, 100);
    settle_after_pix_reset();
    expect_sticky(32'h1 << DROPPED, "beats right after a pixel reset");
    expect_register(FRAME_NUMBER, previous_number, "FRAME_NUMBER after a long pixel reset");
    expect_register(FRAME_BYTES, previous_bytes, "FRAME_BYTES after a long pixel reset");
    clear_sticky(32'h1 << DROPPED);
  endtask

  // A fabric reset with reads and ignored writes around it, and an access in the first cycle after release
  task automatic fab_reset(input int cycles, input logic first_write);
    bus_acquire();
    ahb_issue_read(STATUS);
    ahb_issue_read(FRAME_NUMBER);
    #(FAB_PERIOD / 4.0);
    rst_fab_n = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++)
      ahb_issue_write(CTRL, 32'h1);
    fab_release_due = 1'b1;
    if (first_write)
      ahb_issue_write(CTRL, 32'h1);
    else
      ahb_issue_read(CTRL);
    ahb_issue_read(CTRL);
    ahb_idle();
    check_rdata({31'd0, first_write}, "CTRL after an access in the first cycle after rst_fab_n");
    bus_release();
  endtask

  task automatic run_reset_fab();
    set_enable(1'b1);
    require_flow = 1'b1;

    // in mid-frame, at the minimum length: the pixel side goes on and the frame completes
    start_frame(32'hD000_0001, PIXELS_ZERO);
    begin_frame(PIXELS_ZERO);
    wait (source_next >= 30000);
    if (output_index < 2)
      fail("the output has not started when the fabric reset comes");
    fab_reset(fab_reset_cycles, 1'b0);
    settle_after_fab_reset();
    expect_register(CTRL, 32'h0, "CTRL after rst_fab_n");
    expect_sticky('0, "STATUS after rst_fab_n");
    expect_register(FRAME_NUMBER, 32'h0, "FRAME_NUMBER after rst_fab_n");
    expect_register(FRAME_BYTES, 32'h0, "FRAME_BYTES after rst_fab_n");
    finish_beats();
    wait_output(20000, "frame across a fabric reset");
    settle();
    expect_sticky(32'h1 << FRAME_DONE, "frame across a fabric reset");
    expect_last_frame("frame across a fabric reset");
    clear_sticky(32'h1 << FRAME_DONE);

    // ENABLE is 0 from the reset on, so the next start is ignored
    start_frame(32'hD000_0002, PIXELS_ZERO, 0, 1'b0);
    send_beats(PIXELS_RANDOM, 0, 0, 600);
    settle();
    expect_sticky(32'h1 << DROPPED, "beats after a start with ENABLE 0 from rst_fab_n");
    clear_sticky(32'h1 << DROPPED);

    // After one completed frame, with beats dropped up to release: no phantom event, and the write in the first
    // cycle after release is taken.
    begin_beats(PIXELS_RANDOM, 0, 0, BEATS_PER_FRAME);
    pix_cycles(200);
    fork
      fab_reset(fab_reset_cycles, 1'b1);
      begin
        wait (rst_fab_n === 1'b0);
        wait (rst_fab_n === 1'b1);
        stop_source();
      end
    join
    settle_after_fab_reset();
    expect_sticky('0, "after a fabric reset that followed one frame and dropped beats");
    expect_register(FRAME_NUMBER, 32'h0, "FRAME_NUMBER after the second rst_fab_n");
    expect_register(FRAME_BYTES, 32'h0, "FRAME_BYTES after the second rst_fab_n");

    // events after the first 8 cycles are recorded again
    send_beats(PIXELS_RANDOM, 0, 0, 50);
    settle();
    expect_sticky(32'h1 << DROPPED, "beats some time after a fabric reset");
    clear_sticky(32'h1 << DROPPED);
    pix_cycles(20);

    // ENABLE from the first-cycle write opens the next frame
    enable_settle();
    start_frame(32'hD000_0003, PIXELS_ONE);
    send_frame(PIXELS_ONE);
    wait_output(20000, "frame after the second fabric reset");
    settle();
    expect_sticky(32'h1 << FRAME_DONE, "frame after the second fabric reset");
    expect_last_frame("frame after the second fabric reset");

    // with the pixel side idle after an even number of frames
    fab_reset(fab_reset_cycles, 1'b0);
    settle_after_fab_reset();
    expect_sticky('0, "after a fabric reset with the pixel side idle");
    expect_register(FRAME_NUMBER, 32'h0, "FRAME_NUMBER after the third rst_fab_n");
  endtask

  // both resets, together and overlapping, from random states
  task automatic hold_pix_reset();
    pix_cycles(pix_reset_cycles + 1);
    release_pix_reset();
  endtask

  task automatic hold_fab_reset();
    fab_cycles(fab_reset_cycles + 1);
    rst_fab_n = 1'b1;
  endtask

  task automatic run_reset_both();
    logic enabled;
    int rounds;
    int order;
    int kind;
    int beats;
    int delay;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 4;
    for (int round = 0; round < rounds; round++) begin
      // random state
      enabled = 1'($urandom);
      set_enable(enabled);
      reg_write(STATUS, $urandom);
      kind = $urandom_range(PIXELS_ONE, PIXELS_ZERO);
      source_gap_percent = $urandom_range(20);
      source_gap_max = 8;
      ready_drop_percent = $urandom_range(20);
      ready_drop_max = 30;
      if ($urandom_range(3) != 0)
        start_frame(32'hE000_0000 + round, kind, 0, enabled);
      beats = $urandom_range(20000, 1);
      begin_beats(kind, 0, 0, beats);
      pix_cycles($urandom_range(beats + 2000, 1));
      if ($urandom_range(1))
        reg_write(STATUS, $urandom);

      // resets in random order, each at its minimum length and asserted between clock edges
      order = $urandom_range(2);
      delay = $urandom_range(150, 1);
      $display("reset_both round %0d: ENABLE %b, %0d beats, reset order %0d, %0d ns apart", round, enabled, beats,
               order, order == 0 ? 0 : delay);
      @(negedge clk_pix);
      #($urandom_range(900) / 1000.0 * pix_period / 2.0);
      if (order == 0) begin
        assert_pix_reset();
        rst_fab_n = 1'b0;
        fork
          hold_pix_reset();
          hold_fab_reset();
        join
      end else if (order == 1) begin
        assert_pix_reset();
        fork
          hold_pix_reset();
          begin
            #(delay);
            @(negedge clk_fab);
            #($urandom_range(900) / 1000.0 * FAB_PERIOD / 2.0);
            rst_fab_n = 1'b0;
            hold_fab_reset();
          end
        join
      end else begin
        @(negedge clk_fab);
        #($urandom_range(900) / 1000.0 * FAB_PERIOD / 2.0);
        rst_fab_n = 1'b0;
        fork
          hold_fab_reset();
          begin
            #(delay);
            @(negedge clk_pix);
            #($urandom_range(900) / 1000.0 * pix_period / 2.0);
            assert_pix_reset();
            hold_pix_reset();
          end
        join
      end
      source_gap_percent = 0;
      ready_drop_percent = 0;

      // registers at their reset values, and normal operation
      settle_after_pix_reset();
      settle_after_fab_reset();
      expect_register(CTRL, 32'h0, "CTRL after both resets");
      expect_sticky('0, "STATUS after both resets");
      expect_register(FRAME_NUMBER, 32'h0, "FRAME_NUMBER after both resets");
      expect_register(FRAME_BYTES, 32'h0, "FRAME_BYTES after both resets");
    end
    set_enable(1'b1);
    require_flow = 1'b1;
    start_frame(32'hE100_0000, PIXELS_ONE);
    send_frame(PIXELS_ONE);
    wait_output(20000, "frame after both resets");
    settle();
    expect_sticky(32'h1 << FRAME_DONE, "frame after both resets");
    expect_last_frame("frame after both resets");
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 7.142;
    fork
      forever #(pix_period / 2.0) clk_pix = ~clk_pix;
    join_none
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    pix_reset_cycles = 24;
    while (pix_reset_cycles * pix_period < 8 * FAB_PERIOD)
      pix_reset_cycles++;
    fab_reset_cycles = 8;
    while (fab_reset_cycles * FAB_PERIOD < 24 * pix_period)
      fab_reset_cycles++;
    case (test_name)
      "ahb", "frames", "reset_fab": watchdog_ns = 800000.0 * pix_period;
      "reset_pix": watchdog_ns = 1500000.0 * pix_period;
      default: watchdog_ns = 600000.0 * pix_period;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns: source at beat %0d of %0d, %0d frames still expected", watchdog_ns,
                       source_next, source_end, expected_frames.size()));
        $finish;
      end
      watch_frames();
    join_none
    $display("test %s, seed %0d, clk_pix %0.3f ns", test_name, seed, pix_period);

    // both domains from reset, released on their own clocks
    pix_cycles(2);
    checks_on = 1'b1;
    fork
      begin
        pix_cycles(pix_reset_cycles);
        rst_pix_n = 1'b1;
      end
      begin
        fab_cycles(fab_reset_cycles);
        rst_fab_n = 1'b1;
      end
    join
    pix_cycles(4);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "bright": run_bright();
      "edge": run_edge();
      "ahb": run_ahb();
      "frames": run_frames();
      "reset_pix": run_reset_pix();
      "reset_fab": run_reset_fab();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    pix_cycles(100);
    if (expected_frames.size() > 0)
      fail($sformatf("%0d frames never completed", expected_frames.size()));
    $display("%s: %0d frames completed in %0d clk_pix cycles", test_name, completed_numbers.size(), pix_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", failures);
    $finish;
  end

endmodule
