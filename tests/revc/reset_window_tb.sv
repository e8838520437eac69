`timescale 1ns/1ps

// Pixel reset while the merger holds part of a beat, then a whole frame against the reference model
module reset_window_tb;

  // frame and block format
  localparam int BEATS_PER_ROW = 256;
  localparam int BEATS_PER_FRAME = 65536;
  localparam int BEATS_PER_GROUP = 16;
  localparam int LANES = 4;
  localparam int BLOCKS_PER_FRAME = 16384;
  localparam int MAX_BLOCK_BITS = 280;
  localparam int MIN_BLOCK_BITS = 9;
  localparam int MAX_FRAME_BEATS = 1 + BLOCKS_PER_FRAME * MAX_BLOCK_BITS / 64;
  localparam int RICE_K_COUNT = 6;
  localparam int SHUFFLED_MODE = 15;
  localparam int ESCAPE_QUOTIENT = 16;
  localparam int ROW_ALIGN = 32;
  localparam logic [31:0] HEADER_TAG = 32'h4843_4D50;

  // case files
  localparam int MAX_CASE_FRAMES = 2;
  localparam int PIXEL_WORDS = MAX_CASE_FRAMES * BEATS_PER_FRAME;
  localparam int CODE_WORDS = MAX_CASE_FRAMES * MAX_FRAME_BEATS + 1;
  localparam string PIXEL_FOLDER = "tests/cases/";
  localparam string CODE_FOLDER = "tests/cases/revb/";

  // registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME_NUMBER = 8'h08;
  localparam logic [7:0] FRAME_BYTES = 8'h0C;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  localparam real FAB_PERIOD = 20.0;
  localparam int START_LEAD = 10;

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
  string case_name = "dense";
  int case_frame = 0;
  logic [31:0] frame_number = '0;
  int frame_beats = 0;

  // $readmemh does not report a short file, so the words are counted first
  function automatic int count_words(input string path);
    int file;
    int count;
    string line;
    byte first;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return -1;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      first = line.getc(0);
      if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F"))
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_case();
    int words;
    int beats;
    words = count_words({CODE_FOLDER, case_name, ".frames.hex"});
    if (words < 1 || words > MAX_CASE_FRAMES) begin
      fail($sformatf("%s%s.frames.hex holds %0d frames, not 1 to %0d", CODE_FOLDER, case_name, words,
                     MAX_CASE_FRAMES));
      $finish;
    end
    $readmemh({CODE_FOLDER, case_name, ".frames.hex"}, frame_table, 0, words - 1);
    case_frames = words;
    if (case_frame < 0 || case_frame >= case_frames) begin
      fail($sformatf("case %s has no frame %0d", case_name, case_frame));
      $finish;
    end

    beats = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      code_offset[frame] = beats;
      beats += int'(frame_table[frame][31:0]);
    end
    if (beats > CODE_WORDS - 1) begin
      fail($sformatf("case %s claims %0d output beats", case_name, beats));
      $finish;
    end
    words = count_words({CODE_FOLDER, case_name, ".code.hex"});
    if (words != beats) begin
      fail($sformatf("%s%s.code.hex holds %0d beats, not %0d", CODE_FOLDER, case_name, words, beats));
      $finish;
    end
    words = count_words({PIXEL_FOLDER, case_name, ".pix.hex"});
    if (words != case_frames * BEATS_PER_FRAME) begin
      fail($sformatf("%s%s.pix.hex holds %0d beats, not %0d", PIXEL_FOLDER, case_name, words,
                     case_frames * BEATS_PER_FRAME));
      $finish;
    end
    for (int index = 0; index < CODE_WORDS; index++)
      code_memory[index] = '0;
    $readmemh({CODE_FOLDER, case_name, ".code.hex"}, code_memory, 0, beats - 1);
    $readmemh({PIXEL_FOLDER, case_name, ".pix.hex"}, pixel_memory, 0, case_frames * BEATS_PER_FRAME - 1);

    frame_number = frame_table[case_frame][63:32];
    frame_beats = int'(frame_table[case_frame][31:0]);
    if (code_memory[code_offset[case_frame]] !== {HEADER_TAG, frame_number})
      fail($sformatf("case %s frame %0d: the header beat does not hold the frame number", case_name, case_frame));
  endtask

  // up to 32 bits of the expected frame from a stream position (bit 0 of the first beat after the header)
  function automatic logic [31:0] stream_field(input int position, input int width);
    logic [127:0] window;
    int index;
    index = code_offset[case_frame] + 1 + position / 64;
    window = {code_memory[index + 1], code_memory[index]} >> (position % 64);
    return window[31:0] & 32'((64'd1 << width) - 1);
  endfunction

  // end position of the block that starts at a position, or -1 for a block that breaks the format
  function automatic int block_end(input int start);
    int position;
    int mode;
    int planes;
    int sent;
    int ones;
    logic [31:0] field;
    position = start;
    mode = int'(stream_field(position, 4));
    position += 4;
    if (mode == SHUFFLED_MODE) begin
      planes = int'(stream_field(position, 5));
      position += 5;
      if (planes > 16)
        return -1;
      sent = planes > 0 ? 1 : 0;
      for (int plane = 0; plane < planes - 1; plane++) begin
        sent += int'(stream_field(position, 1));
        position++;
      end
      position += 16 * sent;
    end else if (mode < RICE_K_COUNT) begin
      for (int value = 0; value < 16; value++) begin
        field = stream_field(position, ESCAPE_QUOTIENT);
        ones = 0;
        while (ones < ESCAPE_QUOTIENT && field[ones])
          ones++;
        position += ones < ESCAPE_QUOTIENT ? ones + 1 + mode : ESCAPE_QUOTIENT + 16;
      end
    end else begin
      return -1;
    end
    if (position - start < MIN_BLOCK_BITS || position - start > MAX_BLOCK_BITS)
      return -1;
    return position;
  endfunction

  // Pause point. Once the beats of whole groups have been taken and the output has drained, the merger holds the
  // stream position modulo 64 bits that no beat can carry yet, since there is no flush on idle. The first group
  // boundary at or after the requested beat where that remainder is not zero is used.
  int pause_beat = 30000;
  int held_position = 0;
  int held_bits = 0;
  int held_beats = 0;

  task automatic choose_pause(input int requested);
    int position;
    int beat;
    position = 0;
    beat = 0;
    while (beat < BEATS_PER_FRAME - BEATS_PER_GROUP) begin
      for (int lane = 0; lane < LANES; lane++) begin
        position = block_end(position);
        if (position < 0) begin
          fail($sformatf("case %s frame %0d: the block of lane %0d ending at beat %0d breaks the format", case_name,
                         case_frame, lane, beat + BEATS_PER_GROUP - 1));
          $finish;
        end
      end
      beat += BEATS_PER_GROUP;
      if (beat % BEATS_PER_ROW == 0)
        position = (position + ROW_ALIGN - 1) / ROW_ALIGN * ROW_ALIGN;
      if (beat >= requested && position % 64 != 0)
        break;
    end
    if (beat >= BEATS_PER_FRAME - BEATS_PER_GROUP) begin
      fail($sformatf("case %s frame %0d: no group boundary after beat %0d leaves the window part-filled", case_name,
                     case_frame, requested));
      $finish;
    end
    pause_beat = beat;
    held_position = position;
    held_bits = position % 64;
    held_beats = 1 + position / 64;
  endtask

  // bench state
  logic checks_on = 1'b0;
  longint pix_cycle = 0;
  int source_next = 0;
  int source_end = 0;
  logic source_on = 1'b0;
  logic final_frame = 1'b0;
  logic frame_done = 1'b0;
  int output_index = 0;
  int output_errors = 0;
  longint last_output_cycle = 0;

  // input source, which keeps a beat unchanged until it is taken
  always @(negedge clk_pix) begin
    if (source_on) begin
      if (source_next < source_end) begin
        s_pix_tvalid <= 1'b1;
        s_pix_tdata <= pixel_memory[case_frame * BEATS_PER_FRAME + source_next];
        s_pix_tlast <= source_next % BEATS_PER_ROW == BEATS_PER_ROW - 1;
      end else begin
        s_pix_tvalid <= 1'b0;
        s_pix_tlast <= 1'b0;
      end
    end
  end

  // output scoreboard
  function automatic void score_output_beat();
    logic [63:0] expected;
    logic last;
    string frame_kind;
    if (frame_done) begin
      fail($sformatf("output beat 0x%016x after the frame's last beat", m_code_tdata));
      return;
    end
    if (!final_frame && output_index >= held_beats) begin
      fail($sformatf("beat %0d of the paused frame leaves, but its blocks up to stream position %0d fill only %0d",
                     output_index, held_position, held_beats));
      return;
    end
    expected = code_memory[code_offset[case_frame] + output_index];
    last = final_frame && output_index == frame_beats - 1;
    frame_kind = final_frame ? "whole" : "paused";
    if (m_code_tdata !== expected || m_code_tlast !== last) begin
      output_errors++;
      fail($sformatf("%s frame beat %0d: m_code_tdata 0x%016x tlast %b, expected 0x%016x tlast %b", frame_kind,
                     output_index, m_code_tdata, m_code_tlast, expected, last));
    end
    output_index++;
    last_output_cycle = pix_cycle;
    if (last)
      frame_done = 1'b1;
  endfunction

  // port monitor
  always @(posedge clk_pix) begin
    pix_cycle++;
    if (checks_on && !rst_pix_n) begin
      if (s_pix_tready !== 1'b0)
        fail("s_pix_tready is not 0 during rst_pix_n");
      if (m_code_tvalid !== 1'b0)
        fail("m_code_tvalid is not 0 during rst_pix_n");
    end else if (checks_on) begin
      if (s_pix_tready !== 1'b0 && s_pix_tready !== 1'b1)
        fail("s_pix_tready is unknown");
      if (m_code_tvalid !== 1'b0 && m_code_tvalid !== 1'b1)
        fail("m_code_tvalid is unknown");
      if (s_pix_tvalid && s_pix_tready === 1'b1)
        source_next++;
      if (m_code_tvalid === 1'b1 && m_code_tready)
        score_output_beat();
    end
  end

  // clocks and bus
  task automatic pix_cycles(input int count);
    repeat (count) @(negedge clk_pix);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge clk_fab);
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge clk_fab);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    data = ahb_hrdata;
  endtask

  task automatic pulse_frame_start();
    ftu_frame_start = 1'b1;
    ftu_frame_number = frame_number;
    @(negedge clk_pix);
    ftu_frame_start = 1'b0;
    ftu_frame_number = '0;
  endtask

  task automatic wait_source(input int limit_cycles, input string what);
    longint deadline;
    deadline = pix_cycle + limit_cycles;
    while (source_next < source_end && pix_cycle < deadline)
      @(negedge clk_pix);
    if (source_next < source_end)
      fail($sformatf("%s: only %0d of %0d beats taken", what, source_next, source_end));
  endtask

  // main sequence
  int pix_reset_cycles;
  int fab_reset_cycles;
  int requested_beat;
  logic [31:0] value;
  longint deadline;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 7.142;
    fork
      forever #(pix_period / 2.0) clk_pix = ~clk_pix;
    join_none
    if (!$value$plusargs("case=%s", case_name))
      case_name = "dense";
    if (!$value$plusargs("frame=%d", case_frame))
      case_frame = 0;
    if (!$value$plusargs("pause_beat=%d", requested_beat))
      requested_beat = 30000;
    fork
      begin
        #(600000.0 * pix_period);
        fail($sformatf("watchdog: %0d of %0d beats taken, output beat %0d", source_next, source_end, output_index));
        $finish;
      end
    join_none

    // expected stream and the pause point
    load_case();
    choose_pause(requested_beat);
    $display("reset_window: case %s frame %0d, number 0x%08x, %0d output beats", case_name, case_frame,
             frame_number, frame_beats);
    $display("reset_window: pause after beat %0d (row %0d, group %0d), stream position %0d, %0d bits held", pause_beat,
             (pause_beat - 1) / BEATS_PER_ROW, (pause_beat - 1) % BEATS_PER_ROW / BEATS_PER_GROUP, held_position,
             held_bits);

    // resets at their minimum length, 24 clk_pix and 8 clk_fab cycles
    pix_reset_cycles = 24;
    while (pix_reset_cycles * pix_period < 8 * FAB_PERIOD)
      pix_reset_cycles++;
    fab_reset_cycles = 8;
    while (fab_reset_cycles * FAB_PERIOD < 24 * pix_period)
      fab_reset_cycles++;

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
    ahb_write(CTRL, 32'h1);
    pix_cycles(8);

    // part of the frame, then a pause until the output has drained
    pulse_frame_start();
    pix_cycles(START_LEAD);
    source_next = 0;
    source_end = pause_beat;
    source_on = 1'b1;
    wait_source(4 * pause_beat, "paused frame");
    deadline = pix_cycle + 4000;
    while (output_index < held_beats && pix_cycle < deadline)
      @(negedge clk_pix);
    pix_cycles(100);
    source_on = 1'b0;
    if (output_index != held_beats)
      fail($sformatf("the paused frame sent %0d beats, expected %0d with %0d bits left in the window", output_index,
                     held_beats, held_bits));
    $display("reset_window: %0d beats out before the reset, %0d clocks since the last", output_index,
             pix_cycle - last_output_cycle);

    // Pixel reset at the minimum length, with a beat offered throughout that must not be taken.
    @(negedge clk_pix);
    rst_pix_n = 1'b0;
    s_pix_tvalid = 1'b1;
    s_pix_tdata = {$urandom, $urandom};
    s_pix_tlast = 1'b0;
    pix_cycles(pix_reset_cycles);

    // release with a frame start in the first clock after it
    rst_pix_n = 1'b1;
    s_pix_tvalid = 1'b0;
    output_index = 0;
    output_errors = 0;
    final_frame = 1'b1;
    pulse_frame_start();

    // the whole frame
    pix_cycles(START_LEAD);
    source_next = 0;
    source_end = BEATS_PER_FRAME;
    source_on = 1'b1;
    wait_source(4 * BEATS_PER_FRAME, "whole frame");
    deadline = pix_cycle + 20000;
    while (!frame_done && pix_cycle < deadline)
      @(negedge clk_pix);
    if (!frame_done)
      fail($sformatf("the whole frame stopped at output beat %0d of %0d", output_index, frame_beats));
    else
      $display("reset_window: whole frame 0x%08x, %0d beats, %0d of them unlike the model's", frame_number,
               output_index, output_errors);

    // one completed frame in the registers, no other event
    pix_cycles(20);
    fab_cycles(8);
    ahb_read(STATUS, value);
    if (value[3:0] !== 4'b0010)
      fail($sformatf("STATUS 0x%08x after the frame, expected FRAME_DONE alone in bits 3:0", value));
    ahb_read(FRAME_NUMBER, value);
    if (value !== frame_number)
      fail($sformatf("FRAME_NUMBER 0x%08x, expected 0x%08x", value, frame_number));
    ahb_read(FRAME_BYTES, value);
    if (value !== 32'(8 * frame_beats))
      fail($sformatf("FRAME_BYTES %0d, expected %0d", value, 8 * frame_beats));

    pix_cycles(50);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", failures);
    $finish;
  end

endmodule
