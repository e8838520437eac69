`timescale 1ns/1ps

// Sustained input with the coded output just under 64 bits a clock, and a backlog behind a stalled output, seen at
// the ports and in STATUS
module throughput_tb;

  localparam int MAX_FRAME_BEATS = 131072;
  localparam int MAX_CODE_BEATS = 262144;
  localparam int FRAME_ROWS = 256;
  localparam real FAB_PERIOD = 20.0;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam int FIFO_HIGH = 4;
  localparam logic [31:0] STICKY_BITS = 32'h1E;
  localparam int SHOWN_MISMATCHES = 5;
  localparam int GROUP_INPUT_BEATS = 16;
  localparam int MAX_GROUPS = MAX_FRAME_BEATS / GROUP_INPUT_BEATS;

  // Output stalls of the drain case, each from the clock in which this many beats have been taken. The first holds
  // the header too.
  localparam int DRAIN_STALLS = 3;
  localparam int DRAIN_STALL_BEAT [DRAIN_STALLS] = '{0, 21000, 43000};

  // A group may take the specification's 30 clocks from a block's last pixel to the window, and two more through the
  // window register and the output slice. Once its last input beat is that old, every beat of it that the output owes
  // must leave in the clock in which it is owed.
  localparam int DRAIN_LAG_LIMIT = 32;

  // cases, and whether each is the drain case
  localparam int CASES = 3;
  localparam string CASE_NAMES [CASES] = '{"group859", "group1000", "group512"};
  localparam logic CASE_DRAINS [CASES] = '{1'b0, 1'b0, 1'b1};

  logic        clk_pix = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [63:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tlast = 1'b0;
  wire         s_pix_tready;
  wire  [63:0] m_code_tdata;
  wire         m_code_tvalid;
  wire         m_code_tlast;
  logic        code_ready = 1'b1;
  logic        ftu_frame_start = 1'b0;
  logic [31:0] ftu_frame_number = '0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [7:0]  scan_out;

  // clk_pix period from +period_ns
  real pix_period = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 7.142;
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  always #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;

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
    .m_code_tready   (code_ready),
    .ftu_frame_start (ftu_frame_start),
    .ftu_frame_number(ftu_frame_number),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // case data
  logic [63:0] case_pixels [0:MAX_FRAME_BEATS-1];
  logic [63:0] expected [0:MAX_CODE_BEATS-1];
  int          frame_beats;
  int          row_beats = 256;
  int          expected_beats;

  // counts of the case in progress
  longint cycle = 0;
  int     beats_taken = 0;
  int     clocks_offered = 0;
  int     stall_clocks = 0;
  int     first_stall_clock = -1;
  int     first_stall_beat = -1;
  int     out_beats = 0;
  int     frames_out = 0;
  int     mismatches = 0;

  // the drain case's groups and the output clocks that it judges
  logic   check_drain = 1'b0;
  int     group_beats = 0;
  longint group_done_clock [0:MAX_GROUPS-1];
  int     idle_owed_clocks = 0;
  int     largest_idle_lag = 0;
  longint first_idle_owed_clock = -1;
  int     first_idle_owed_beat = -1;
  int     first_idle_owed_lag = 0;
  int     idle_lag;

  always @(posedge clk_pix) begin
    cycle++;
    if (rst_pix_n) begin
      // An idle output clock with m_code_tready high, while the next beat belongs to a group that is complete
      if (check_drain && code_ready && !m_code_tvalid && out_beats >= 1
          && (out_beats - 1) / group_beats < beats_taken / GROUP_INPUT_BEATS) begin
        idle_lag = int'(cycle - group_done_clock[(out_beats - 1) / group_beats]);
        if (idle_lag > largest_idle_lag)
          largest_idle_lag = idle_lag;
        if (idle_lag >= DRAIN_LAG_LIMIT) begin
          idle_owed_clocks++;
          if (first_idle_owed_clock < 0) begin
            first_idle_owed_clock = cycle;
            first_idle_owed_beat = out_beats;
            first_idle_owed_lag = idle_lag;
          end
        end
      end

      if (s_pix_tvalid) begin
        if (s_pix_tready) begin
          beats_taken++;
          if (beats_taken % GROUP_INPUT_BEATS == 0)
            group_done_clock[beats_taken / GROUP_INPUT_BEATS - 1] = cycle;
        end else begin
          stall_clocks++;
          if (first_stall_clock < 0) begin
            first_stall_clock = clocks_offered;
            first_stall_beat = beats_taken;
          end
        end
        clocks_offered++;
      end

      if (m_code_tvalid && code_ready) begin
        if (out_beats >= expected_beats || m_code_tdata !== expected[out_beats]
            || m_code_tlast !== (out_beats == expected_beats - 1)) begin
          mismatches++;
          if (mismatches <= SHOWN_MISMATCHES)
            $display("output beat %0d: %016x last %0d, expected %016x last %0d", out_beats, m_code_tdata,
                     m_code_tlast, out_beats < expected_beats ? expected[out_beats] : 64'd0,
                     out_beats == expected_beats - 1);
        end
        out_beats++;
        frames_out += int'(m_code_tlast);
      end
    end
  end

  // AHB-Lite transfers, driven between clk_fab edges
  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge clk_fab);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    data = ahb_hrdata;
    @(negedge clk_fab);
  endtask

  // Hex words of a case file, comment lines skipped. The count is returned, so a short file is seen.
  function automatic int read_words(input string path, output logic [63:0] words [], input int limit);
    int file;
    int count;
    string line;
    logic [63:0] word;
    logic [63:0] found [$];
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 16 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) != 1)
        continue;
      if (found.size() < limit)
        found.push_back(word);
      count++;
    end
    $fclose(file);
    words = new[found.size()];
    foreach (found[n])
      words[n] = found[n];
    return count;
  endfunction

  string pixel_directory;
  string expected_directory;
  string only_case;
  logic  check_fifo_high;
  int    cases_run = 0;
  int    failed_cases = 0;

  task automatic run_case(input string name, input logic drain);
    logic [63:0] words [];
    logic [63:0] table_word [];
    logic [31:0] frame_number;
    logic [31:0] status;
    string       problems;
    int          count;
    int          frames_before;
    longint      deadline;
    int          stalls_done;
    longint      case_start;
    longint      stall_start;
    int          stall_low_before;

    problems = "";

    // case files
    count = read_words({pixel_directory, "/", name, ".pix.hex"}, words, MAX_FRAME_BEATS);
    if (count != frame_beats) begin
      if (count < 0)
        $display("THROUGHPUT %s FAIL: %s/%s.pix.hex cannot be read", name, pixel_directory, name);
      else
        $display("THROUGHPUT %s FAIL: %s/%s.pix.hex holds %0d beats, not %0d", name, pixel_directory, name, count,
                 frame_beats);
      failed_cases++;
      return;
    end
    foreach (words[n])
      case_pixels[n] = words[n];
    expected_beats = read_words({expected_directory, "/", name, ".code.hex"}, words, MAX_CODE_BEATS);
    count = read_words({expected_directory, "/", name, ".frames.hex"}, table_word, 1);
    if (count != 1 || expected_beats != int'(table_word[0][31:0])) begin
      $display("THROUGHPUT %s FAIL: %s/%s.code.hex and .frames.hex are missing or disagree", name,
               expected_directory, name);
      failed_cases++;
      expected_beats = 0;
      return;
    end
    foreach (words[n])
      expected[n] = words[n];
    frame_number = table_word[0][63:32];

    // The drain case's stream is a header and then whole beats of each group, with no padding
    if (drain) begin
      group_beats = (expected_beats - 1) / (frame_beats / GROUP_INPUT_BEATS);
      if (group_beats == 0 || 1 + group_beats * (frame_beats / GROUP_INPUT_BEATS) != expected_beats) begin
        $display("THROUGHPUT %s FAIL: %0d output beats are not a header and whole beats of %0d groups", name,
                 expected_beats, frame_beats / GROUP_INPUT_BEATS);
        failed_cases++;
        return;
      end
    end

    // FIFO_HIGH cleared while every lane FIFO is empty
    if (check_fifo_high && !drain) begin
      ahb_write(STATUS, STICKY_BITS);
      ahb_read(STATUS, status);
      if (status[FIFO_HIGH])
        problems = {problems, ", FIFO_HIGH still set after its clear"};
    end

    // counts
    beats_taken = 0;
    clocks_offered = 0;
    stall_clocks = 0;
    first_stall_clock = -1;
    first_stall_beat = -1;
    out_beats = 0;
    mismatches = 0;
    frames_before = frames_out;
    idle_owed_clocks = 0;
    largest_idle_lag = 0;
    first_idle_owed_clock = -1;
    stalls_done = 0;
    check_drain = drain;
    case_start = cycle;

    // frame start, then a beat offered in every clock
    @(negedge clk_pix);
    if (drain) begin
      code_ready = 1'b0;
      stall_start = cycle;
      stall_low_before = stall_clocks;
    end
    ftu_frame_start = 1'b1;
    ftu_frame_number = frame_number;
    @(negedge clk_pix);
    ftu_frame_start = 1'b0;
    repeat (10) @(negedge clk_pix);
    deadline = cycle + 4 * frame_beats + 20000;
    s_pix_tvalid = 1'b1;
    s_pix_tdata = case_pixels[0];
    s_pix_tlast = 1'b0;
    while (beats_taken < frame_beats && cycle < deadline) begin
      @(negedge clk_pix);
      if (beats_taken < frame_beats) begin
        s_pix_tdata = case_pixels[beats_taken];
        s_pix_tlast = beats_taken % row_beats == row_beats - 1;
      end

      // an output stall ends in the clock after the first in which s_pix_tready was low
      if (drain && !code_ready && stall_clocks > stall_low_before) begin
        code_ready = 1'b1;
        $display("THROUGHPUT %s stall %0d: m_code_tready low for %0d clocks until s_pix_tready was low at beat %0d",
                 name, stalls_done, cycle - stall_start, beats_taken);
        stalls_done++;
      end else if (drain && code_ready && stalls_done < DRAIN_STALLS
                   && beats_taken >= DRAIN_STALL_BEAT[stalls_done]) begin
        code_ready = 1'b0;
        stall_start = cycle;
        stall_low_before = stall_clocks;
      end
    end
    s_pix_tvalid = 1'b0;
    s_pix_tlast = 1'b0;
    code_ready = 1'b1;

    // the frame's output, then time for its events to reach STATUS
    while (frames_out == frames_before && cycle < deadline)
      @(negedge clk_pix);
    repeat (100) @(negedge clk_pix);
    repeat (10) @(negedge clk_fab);
    check_drain = 1'b0;

    if (first_stall_clock >= 0 && !drain)
      $display("THROUGHPUT %s s_pix_tready fell at clock %0d of the frame, row %0d beat %0d, %0d clocks low in all",
               name, first_stall_clock, first_stall_beat / row_beats, first_stall_beat % row_beats, stall_clocks);
    if (beats_taken != frame_beats)
      problems = {problems, $sformatf(", %0d of %0d beats taken before the time-out", beats_taken, frame_beats)};
    if (stall_clocks != 0 && !drain)
      problems = {problems, $sformatf(", s_pix_tready low in %0d clocks", stall_clocks)};
    if (drain) begin
      $display("THROUGHPUT %s idle output clocks at most %0d clocks behind the owed group's last beat, %0d fails",
               name, largest_idle_lag, DRAIN_LAG_LIMIT);
      if (check_fifo_high)
        $display("THROUGHPUT %s FIFO_HIGH not judged, since the stalls fill the FIFOs past 192 words", name);
      if (stalls_done != DRAIN_STALLS)
        problems = {problems, $sformatf(", %0d of %0d output stalls ended with s_pix_tready low", stalls_done,
                                        DRAIN_STALLS)};
      if (idle_owed_clocks != 0) begin
        $display("THROUGHPUT %s first idle output clock owing a beat: clock %0d, output beat %0d, %0d clocks late",
                 name, first_idle_owed_clock - case_start, first_idle_owed_beat, first_idle_owed_lag);
        problems = {problems, $sformatf(", output idle in %0d clocks while it owed a beat %0d or more clocks late",
                                        idle_owed_clocks, DRAIN_LAG_LIMIT)};
      end
    end
    if (frames_out != frames_before + 1)
      problems = {problems, $sformatf(", %0d frames ended on m_code_tlast, not 1", frames_out - frames_before)};
    if (out_beats != expected_beats)
      problems = {problems, $sformatf(", %0d output beats, not %0d", out_beats, expected_beats)};
    if (mismatches != 0)
      problems = {problems, $sformatf(", %0d output beats differ from the model", mismatches)};
    if (check_fifo_high && !drain) begin
      ahb_read(STATUS, status);
      $display("THROUGHPUT %s STATUS 0x%08x at the end, FIFO_HIGH %0d", name, status, status[FIFO_HIGH]);
      if (status[FIFO_HIGH])
        problems = {problems, ", FIFO_HIGH set"};
    end

    if (problems == "") begin
      $display("THROUGHPUT %s PASS: %0d beats in %0d clocks (%0.3f pixels per clock), %0d output beats equal the model",
               name, beats_taken, clocks_offered, 4.0 * beats_taken / clocks_offered, out_beats);
    end else begin
      $display("THROUGHPUT %s FAIL: %0d beats in %0d clocks (%0.3f pixels per clock)%s", name, beats_taken,
               clocks_offered, clocks_offered ? 4.0 * beats_taken / clocks_offered : 0.0, problems);
      failed_cases++;
    end
  endtask

  initial begin
    if (!$value$plusargs("pixels=%s", pixel_directory))
      pixel_directory = "tests/cases/throughput";
    if (!$value$plusargs("expected=%s", expected_directory))
      expected_directory = pixel_directory;
    if (!$value$plusargs("row_beats=%d", row_beats))
      row_beats = 256;
    frame_beats = FRAME_ROWS * row_beats;
    check_fifo_high = $test$plusargs("fifo_high");
    $display("clk_pix period %0.3f ns, %0d beats a row, input from %s, expected output from %s", pix_period,
             row_beats, pixel_directory, expected_directory);
    if (!check_fifo_high)
      $display("FIFO_HIGH not checked");

    // resets longer than 24 clk_pix and 8 clk_fab cycles, each released on its own clock
    repeat (60) @(negedge clk_pix);
    rst_pix_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    ahb_write(CTRL, 32'h1);
    repeat (10) @(negedge clk_pix);

    // every case, or the one that +case names
    if (!$value$plusargs("case=%s", only_case))
      only_case = "";
    foreach (CASE_NAMES[n]) begin
      if (only_case == "" || only_case == CASE_NAMES[n]) begin
        run_case(CASE_NAMES[n], CASE_DRAINS[n]);
        cases_run++;
      end
    end

    if (cases_run == 0)
      $display("THROUGHPUT FAIL: no case is named %s", only_case);
    else if (failed_cases == 0)
      $display("THROUGHPUT PASS");
    else
      $display("THROUGHPUT FAIL with %0d of %0d cases failed", failed_cases, cases_run);
    if (cases_run != 0 && failed_cases == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
