`timescale 1ns/1ps

// Block latency of halite_fcmp, measured with probes inside the design
module latency_tb;

  localparam int BEATS_PER_ROW = 256;
  localparam int BEATS_PER_FRAME = 65536;
  localparam int BLOCKS_PER_FRAME = 16384;
  localparam int MAX_FRAME_BEATS = 71681;
  localparam int LIMIT = 30;
  localparam int ROW_GAP = 17;
  localparam real PIX_PERIOD = 7.142;
  localparam real FAB_PERIOD = 20.0;

  // the synthetic frame: a group of four 280-bit blocks after idle rows, a pause, and the row tail we time
  localparam int FULL_ROW = 8;
  localparam int FULL_BLOCK = 5;
  localparam int PAUSE_BEAT = 40 * BEATS_PER_ROW + 100;
  localparam int PAUSE_CLOCKS = 200;
  localparam int TAIL_ROW = 20;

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

  always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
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
    .m_code_tready   (1'b1),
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

  // Probes into the design, the only lines that name its internals
  // probe_fifo_write[lane] and probe_fifo_data[lane]: the lane FIFO's SRAM write strobe and data word, so the
  // block's descriptor and then its payload words.
  // probe_intake_last: merge_funnel takes the last coded word of a block into its window in this clock.
  wire [3:0]  probe_fifo_write;
  wire [31:0] probe_fifo_data [0:3];
  wire        probe_intake_last = dut.u_merge_funnel.block_done;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_probe
    assign probe_fifo_write[lane] = dut.gen_lane[lane].u_fifo.write;
    assign probe_fifo_data[lane] = dut.gen_lane[lane].u_fifo.write_data;
  end

  // per-frame records, indexed by block in frame order
  longint cycle = 0;
  longint pixel_cycle [0:BEATS_PER_FRAME-1];
  longint first_word_cycle [0:BLOCKS_PER_FRAME-1];
  longint taken_cycle [0:BLOCKS_PER_FRAME-1];
  int     block_bits [0:BLOCKS_PER_FRAME-1];
  longint beat_cycle [0:MAX_FRAME_BEATS-1];
  int beats_in = 0;
  int beats_out = 0;
  int frames_out = 0;
  int blocks_taken = 0;
  int descriptors [0:3];
  int words_left [0:3];
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("LATENCY FAIL %s", message);
  endfunction

  always @(posedge clk_pix) begin
    cycle++;
    if (rst_pix_n) begin
      if (s_pix_tvalid && s_pix_tready && beats_in < BEATS_PER_FRAME) begin
        pixel_cycle[beats_in] = cycle;
        beats_in++;
      end
      if (m_code_tvalid && beats_out < MAX_FRAME_BEATS) begin
        beat_cycle[beats_out] = cycle;
        beats_out++;
        frames_out += m_code_tlast;
      end

      // descriptors and payload words, per lane in order
      for (int lane = 0; lane < 4; lane++)
        if (probe_fifo_write[lane] === 1'b1) begin
          if (words_left[lane] == 0) begin
            int block;
            block = 64 * (descriptors[lane] / 16) + 4 * (descriptors[lane] % 16) + lane;
            if (probe_fifo_data[lane][31:9] != 0 || probe_fifo_data[lane][8:0] < 9 || probe_fifo_data[lane][8:0] > 280)
              fail($sformatf("lane %0d writes 0x%08x where a descriptor is due", lane, probe_fifo_data[lane]));
            else if (block < BLOCKS_PER_FRAME) begin
              first_word_cycle[block] = cycle;
              block_bits[block] = probe_fifo_data[lane][8:0];
              words_left[lane] = (block_bits[block] + 31) / 32;
            end
            descriptors[lane]++;
          end else begin
            words_left[lane]--;
          end
        end

      if (probe_intake_last === 1'b1) begin
        if (blocks_taken < BLOCKS_PER_FRAME)
          taken_cycle[blocks_taken] = cycle;
        blocks_taken++;
      end
    end
  end

  // sources
  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
    @(negedge clk_fab);
  endtask

  logic [63:0] case_pixels [0:2*BEATS_PER_FRAME-1];

  function automatic logic [63:0] synthetic_beat(input int beat);
    int row;
    int column;
    row = beat / BEATS_PER_ROW;
    column = beat % BEATS_PER_ROW;
    // Alternating counts of 0x8000 and 0 give residuals of 0x8000, so every value maps to 0xFFFF and each block
    // of the group is bit-shuffled with all 16 planes (280 bits). The row below repeats them once.
    if (row == FULL_ROW && column / 16 == FULL_BLOCK && column % 2 == 0)
      return {4{16'h8000}};
    return '0;
  endfunction

  // Sends one frame, synthetic or from a case file, with row gaps and the output always ready.
  task automatic send_frame(input logic synthetic, input logic [31:0] number);
    int frames_before;
    frames_before = frames_out;
    beats_in = 0;
    beats_out = 0;
    blocks_taken = 0;
    descriptors = '{0, 0, 0, 0};
    words_left = '{0, 0, 0, 0};
    @(negedge clk_pix);
    ftu_frame_start = 1'b1;
    ftu_frame_number = number;
    @(negedge clk_pix);
    ftu_frame_start = 1'b0;
    repeat (10) @(negedge clk_pix);
    for (int beat = 0; beat < BEATS_PER_FRAME; beat++) begin
      s_pix_tvalid = 1'b1;
      s_pix_tdata = synthetic ? synthetic_beat(beat) : case_pixels[beat];
      s_pix_tlast = beat % BEATS_PER_ROW == BEATS_PER_ROW - 1;
      do
        @(negedge clk_pix);
      while (beats_in <= beat);
      s_pix_tvalid = 1'b0;
      if (s_pix_tlast)
        repeat (ROW_GAP) @(negedge clk_pix);
      if (synthetic && beat == PAUSE_BEAT)
        repeat (PAUSE_CLOCKS) @(negedge clk_pix);
    end
    wait (frames_out == frames_before + 1);
    repeat (100) @(negedge clk_pix);
  endtask

  // Latency of every block with nothing waiting ahead of it, and the port-to-port time of chosen blocks
  int bounded_max = 0;
  int bounded_blocks = 0;
  int worst_block = -1;

  function automatic int last_pixel_beat(input int block);
    return BEATS_PER_ROW * (block / 64) + 16 * ((block / 4) % 16) + 15;
  endfunction

  function automatic int port_to_port(input int block);
    longint end_bit;
    end_bit = 0;
    for (int n = 0; n <= block; n++)
      end_bit += block_bits[n];
    return int'(beat_cycle[1 + (end_bit - 1) / 64] - pixel_cycle[last_pixel_beat(block)]);
  endfunction

  task automatic judge_frame(input string name);
    longint total_bits;
    int latency;
    int failures_before;
    failures_before = failures;
    if (blocks_taken != BLOCKS_PER_FRAME)
      fail($sformatf("%s: probe_intake_last fired %0d times for %0d blocks", name, blocks_taken, BLOCKS_PER_FRAME));
    for (int lane = 0; lane < 4; lane++)
      if (descriptors[lane] != BLOCKS_PER_FRAME / 4)
        fail($sformatf("%s: lane %0d wrote %0d descriptors, not %0d", name, lane, descriptors[lane],
                       BLOCKS_PER_FRAME / 4));
    total_bits = 0;
    for (int n = 0; n < BLOCKS_PER_FRAME; n++)
      total_bits += block_bits[n];
    if (beats_out != 1 + (total_bits + 63) / 64)
      fail($sformatf("%s: %0d output beats for %0d coded bits", name, beats_out, total_bits));
    if (failures > failures_before)
      return;

    for (int n = 0; n < BLOCKS_PER_FRAME; n++)
      if (n == 0 || taken_cycle[n - 1] <= first_word_cycle[n]) begin
        latency = int'(taken_cycle[n] - pixel_cycle[last_pixel_beat(n)]);
        bounded_blocks++;
        if (latency > bounded_max) begin
          bounded_max = latency;
          worst_block = n;
        end
      end
    $display("%s: %0d blocks with nothing waiting ahead, largest latency so far %0d clocks (block %0d)", name,
             bounded_blocks, bounded_max, worst_block);
  endtask

  initial begin
    int file;
    repeat (30) @(negedge clk_pix);
    rst_pix_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    ahb_write(8'h00, 32'h1);
    repeat (10) @(negedge clk_pix);

    send_frame(1'b1, 32'h1A7E_0001);
    judge_frame("synthetic");
    if (failures == 0) begin
      for (int lane = 0; lane < 4; lane++)
        if (block_bits[64 * FULL_ROW + 4 * FULL_BLOCK + lane] != 280)
          fail($sformatf("block of lane %0d in the full group has %0d bits, not 280", lane,
                         block_bits[64 * FULL_ROW + 4 * FULL_BLOCK + lane]));
      $display("LATENCY lane3_behind_full_group %0d", port_to_port(64 * FULL_ROW + 4 * FULL_BLOCK + 3));
      $display("LATENCY row_tail %0d", port_to_port(64 * TAIL_ROW + 63));
    end

    foreach (case_pixels[beat])
      case_pixels[beat] = '0;
    for (int n = 0; n < 2; n++) begin
      string path;
      path = n == 0 ? "tests/cases/workload.pix.hex" : "tests/cases/dense.pix.hex";
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot read %s", path));
        continue;
      end
      $fclose(file);
      $readmemh(path, case_pixels);
      send_frame(1'b0, 32'h1A7E_0002 + n);
      judge_frame(path);
    end

    $display("LATENCY bounded_max %0d", bounded_max);
    if (bounded_blocks == 0)
      fail("no block had nothing waiting ahead of it");
    if (bounded_max > LIMIT)
      fail($sformatf("block %0d took %0d clocks, over the limit of %0d", worst_block, bounded_max, LIMIT));
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL with %0d failures", failures);
    $finish;
  end

  initial begin
    #(4000000.0 * PIX_PERIOD);
    fail("watchdog");
    $finish;
  end

endmodule
