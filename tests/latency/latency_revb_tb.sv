`timescale 1ns/1ps

// Block latency with row padding, on the RTL with probes or on a netlist (NETLIST) from the ports only
module latency_revb_tb;

  localparam int BEATS_PER_ROW = 256;
  localparam int BEATS_PER_FRAME = 65536;
  localparam int BLOCKS_PER_ROW = 64;
  localparam int BLOCKS_PER_FRAME = 16384;
  localparam int MAX_FRAME_BEATS = 71681;
  localparam int LIMIT = 30;
  localparam int ROW_GAP = 17;
  localparam real FAB_PERIOD = 20.0;

  // After an intake the window holds at most 224 bits, and at most 192 when the block's last bit ends a beat, so the
  // beat that a block's last word completes is at most the third to leave, one a clock, and each beat then passes the
  // window register and the output slice. Such a block reaches m_code at most four clocks after the intake of its
  // last word.
  localparam int PORT_LIMIT = LIMIT + 4;

  // block format and row padding
  localparam int RICE_K_COUNT = 6;
  localparam int SHUFFLED_MODE = 15;
  localparam int ESCAPE_QUOTIENT = 16;
  localparam int MIN_BLOCK_BITS = 9;
  localparam int MAX_BLOCK_BITS = 280;

  // revision A (REVISION_A) pads no row
`ifdef REVISION_A
  localparam int ROW_ALIGN = 1;
`else
  localparam int ROW_ALIGN = 32;
`endif

  // Synthetic frame. All-zero rows are 576 bits, a whole number of beats. The case rows start on a beat boundary
  // and, with their padding, end on one: row 60's block 7 of lane 0 ends a beat mid-row, and rows 100, 140 and 180
  // are 896, 703 and 865 bits, so they get 0, 1 and 31 bits of padding. Row 20 ends half a beat short, so its tail
  // waits for the next row.
  localparam int FULL_ROW = 8;
  localparam int FULL_BLOCK = 5;
  localparam int TAIL_ROW = 20;
  localparam int PAUSE_BEAT = 40 * BEATS_PER_ROW + 100;
  localparam int PAUSE_CLOCKS = 200;
  localparam int MID_ROW = 60;
  localparam int MID_BLOCK = 7;
  localparam int PAD0_ROW = 100;
  localparam int PAD1_ROW = 140;
  localparam int PAD31_ROW = 180;
  localparam int LAST_ROW = 255;
  localparam logic [15:0] HIGH_COUNT = 16'h8000;
  localparam logic [15:0] ESCAPE_COUNT = 16'd1000;

  // A stripe holds one count from its row to the frame's end, so the predictor sees it only in its first row. The
  // stripes set the row sizes above. They were worked out with the reference model, and the bench checks each case
  // row's padding and boundary itself, so a change of the coding rules fails the run rather than moving a case.
  localparam int STRIPES = 18;
  int stripe_row [0:STRIPES-1] = '{9, 9, 20, 20, 21, 21, 60, 60, 100, 101, 101, 101, 140, 140, 180, 181, 181, 181};
  int stripe_lane [0:STRIPES-1] = '{0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 0, 1, 2, 2, 0, 1, 0};
  int stripe_column [0:STRIPES-1] = '{0, 0, 0, 16, 16, 16, 79, 79, 79, 32, 32, 111, 111, 111, 32, 4, 4, 143};
  int stripe_count [0:STRIPES-1] = '{2, 6, 1, 2, 1, 2, 1, 1, 7, 1, 1, 3, 1, 2, 2, 1, 1, 3};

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

  // clk_pix period from +period_ns
  real pix_period = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 7.142;
    $display("clk_pix period %0.3f ns", pix_period);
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

  // per-frame records, indexed by input beat, output beat and block in frame order
  longint      cycle = 0;
  longint      pixel_cycle [0:BEATS_PER_FRAME-1];
  longint      beat_cycle [0:MAX_FRAME_BEATS-1];
  logic [63:0] beat_data [0:MAX_FRAME_BEATS-1];
  int          block_bits [0:BLOCKS_PER_FRAME-1];
  int          parsed_bits [0:BLOCKS_PER_FRAME-1];
  longint      block_end [0:BLOCKS_PER_FRAME-1];
  int          row_padding [0:BEATS_PER_FRAME/BEATS_PER_ROW-1];
  int          beats_in = 0;
  int          beats_out = 0;
  int          frames_out = 0;
  int          unknown_clocks = 0;
  int          failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("LATENCY FAIL %s", message);
  endfunction

`ifndef NETLIST
  // Probes into the design, the only lines that name its internals
  // probe_fifo_write[lane] and probe_fifo_data[lane]: the lane FIFO's SRAM write strobe and data word, so the
  // block's descriptor and then its payload words.
  // probe_intake_last: merge_funnel takes the last coded word of a block in this clock.
  // probe_window and probe_fill: the funnel's window register and the number of its bits that are in use.
  wire [3:0]   probe_fifo_write;
  wire [31:0]  probe_fifo_data [0:3];
  wire         probe_intake_last = dut.u_merge_funnel.block_done;
  wire [223:0] probe_window = dut.u_merge_funnel.window;
  wire [7:0]   probe_fill = dut.u_merge_funnel.fill;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_probe
    assign probe_fifo_write[lane] = dut.gen_lane[lane].u_fifo.write;
    assign probe_fifo_data[lane] = dut.gen_lane[lane].u_fifo.write_data;
  end

  longint first_word_cycle [0:BLOCKS_PER_FRAME-1];
  longint taken_cycle [0:BLOCKS_PER_FRAME-1];
  int blocks_taken = 0;
  int descriptors [0:3];
  int words_left [0:3];

  // window and fill after the edge that takes each block's last word
  logic [223:0] window_before;
  logic [223:0] window_after [0:BLOCKS_PER_FRAME-1];
  logic window_kept [0:BLOCKS_PER_FRAME-1];
  int fill_after [0:BLOCKS_PER_FRAME-1];
  int written_block = -1;
`endif

  // Every record is taken in this one process, since a second one could read the cycle count before its increment
  always @(posedge clk_pix) begin
    cycle++;
    if (rst_pix_n) begin
      // Unknown bits show as an unknown XOR. Icarus 13 can return 1 from $isunknown for known wires.
      if ((^{s_pix_tready, m_code_tvalid}) === 1'bx
          || (m_code_tvalid === 1'b1 && (^{m_code_tdata, m_code_tlast}) === 1'bx)) begin
        if (unknown_clocks == 0)
          fail($sformatf("unknown bits on the ports in clock %0d", cycle));
        unknown_clocks++;
      end
      if (s_pix_tvalid && s_pix_tready === 1'b1 && beats_in < BEATS_PER_FRAME) begin
        pixel_cycle[beats_in] = cycle;
        beats_in++;
      end
      if (m_code_tvalid === 1'b1 && beats_out < MAX_FRAME_BEATS) begin
        beat_cycle[beats_out] = cycle;
        beat_data[beats_out] = m_code_tdata;
        beats_out++;
        frames_out += m_code_tlast === 1'b1;
      end
`ifndef NETLIST
      // descriptors and payload words, per lane in order
      for (int lane = 0; lane < 4; lane++)
        if (probe_fifo_write[lane] === 1'b1) begin
          if (words_left[lane] == 0) begin
            int block;
            block = 64 * (descriptors[lane] / 16) + 4 * (descriptors[lane] % 16) + lane;
            if (probe_fifo_data[lane][31:9] != 0 || probe_fifo_data[lane][8:0] < MIN_BLOCK_BITS
                || probe_fifo_data[lane][8:0] > MAX_BLOCK_BITS)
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
        if (blocks_taken < BLOCKS_PER_FRAME) begin
          taken_cycle[blocks_taken] = cycle;
          written_block = blocks_taken;
        end
        blocks_taken++;
      end
`endif
    end
  end

`ifndef NETLIST
  // The window is read half a clock after the edge, once its gated clock has settled. No cycle count is read here.
  always @(negedge clk_pix) begin
    if (written_block >= 0) begin
      window_after[written_block] = probe_window;
      window_kept[written_block] = probe_window === window_before;
      fill_after[written_block] = int'(probe_fill);
      written_block = -1;
    end
    window_before = probe_window;
  end
`endif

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

  function automatic logic [15:0] synthetic_count(input int row, input int lane, input int column);
    int position;
    int pixel;
    position = column / 16;
    pixel = column % 16;

    // Alternating counts of 0x8000 and 0 map every value of the block to 0xFFFF, so it is bit-shuffled with all
    // 16 planes (280 bits). The row below repeats them once.
    if (row == FULL_ROW && position == FULL_BLOCK && pixel % 2 == 0)
      return HIGH_COUNT;
    if ((row == PAD0_ROW || row == PAD31_ROW) && lane == 3 && position == 15 && pixel % 2 == 0)
      return HIGH_COUNT;

    // A count of 1000 at pixel 0 leads a Rice block with two escape codes (82 bits)
    if (row == MID_ROW && lane == 0 && position == MID_BLOCK && pixel == 0)
      return ESCAPE_COUNT;
    if ((row == PAD1_ROW || row == LAST_ROW) && lane == 3 && position == 15 && pixel == 0)
      return ESCAPE_COUNT;

    for (int n = 0; n < STRIPES; n++)
      if (row >= stripe_row[n] && lane == stripe_lane[n] && column == stripe_column[n])
        return 16'(stripe_count[n]);
    return 16'd0;
  endfunction

  function automatic logic [63:0] synthetic_beat(input int beat);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[16*lane +: 16] = synthetic_count(beat / BEATS_PER_ROW, lane, beat % BEATS_PER_ROW);
    return data;
  endfunction

  // Sends one frame, synthetic or from a case file, with row gaps and the output always ready.
  task automatic send_frame(input logic synthetic, input logic [31:0] number);
    int frames_before;
    frames_before = frames_out;
    beats_in = 0;
    beats_out = 0;
`ifndef NETLIST
    blocks_taken = 0;
    descriptors = '{0, 0, 0, 0};
    words_left = '{0, 0, 0, 0};
    foreach (fill_after[block])
      fill_after[block] = -1;
`endif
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

  // Coded stream parser
  // up to 32 bits from a stream position, counted from bit 0 of the first beat after the header
  function automatic logic [31:0] stream_bits(input longint position, input int width);
    logic [127:0] pair;
    longint index;
    index = 1 + position / 64;
    pair[63:0] = index < beats_out ? beat_data[index] : 64'd0;
    pair[127:64] = index + 1 < beats_out ? beat_data[index + 1] : 64'd0;
    pair = pair >> (position % 64);
    return pair[31:0] & 32'((64'd1 << width) - 1);
  endfunction

  // Walks the frame's blocks, checks the header, every row's padding and the frame-end padding, and keeps each
  // block's length. Returns 0 when the stream parses.
  function automatic int parse_frame(input string name, input logic [31:0] number);
    longint position;
    longint start;
    int mode;
    int planes;
    int sent;
    int ones;
    int padding;
    logic [31:0] window;
    if (beats_out < 2 || beat_data[0] !== {32'h4843_4D50, number}) begin
      fail($sformatf("%s: header 0x%016x in %0d beats", name, beat_data[0], beats_out));
      return 1;
    end
    position = 0;
    for (int block = 0; block < BLOCKS_PER_FRAME; block++) begin
      start = position;
      mode = stream_bits(position, 4);
      position += 4;
      if (mode == SHUFFLED_MODE) begin
        planes = stream_bits(position, 5);
        position += 5;
        if (planes > 16) begin
          fail($sformatf("%s: block %0d sends %0d bit planes", name, block, planes));
          return 1;
        end
        sent = planes > 0;
        for (int plane = 0; plane < planes - 1; plane++) begin
          sent += stream_bits(position, 1);
          position++;
        end
        position += 16 * sent;
      end else if (mode < RICE_K_COUNT) begin
        for (int value = 0; value < 16; value++) begin
          window = stream_bits(position, ESCAPE_QUOTIENT);
          ones = 0;
          while (ones < ESCAPE_QUOTIENT && window[ones] === 1'b1)
            ones++;
          position += ones < ESCAPE_QUOTIENT ? ones + 1 + mode : ESCAPE_QUOTIENT + 16;
        end
      end else begin
        fail($sformatf("%s: block %0d at stream position %0d has mode %0d", name, block, start, mode));
        return 1;
      end
      parsed_bits[block] = int'(position - start);
      if (parsed_bits[block] < MIN_BLOCK_BITS || parsed_bits[block] > MAX_BLOCK_BITS) begin
        fail($sformatf("%s: block %0d is %0d bits long", name, block, parsed_bits[block]));
        return 1;
      end

      // row padding
      if (block % BLOCKS_PER_ROW == BLOCKS_PER_ROW - 1) begin
        padding = int'((ROW_ALIGN - position % ROW_ALIGN) % ROW_ALIGN);
        if (padding > 0 && stream_bits(position, padding) !== 32'd0) begin
          fail($sformatf("%s: the padding after row %0d is not zero", name, block / BLOCKS_PER_ROW));
          return 1;
        end
        position += padding;
      end
      if (position > 64 * (beats_out - 1)) begin
        fail($sformatf("%s: block %0d runs past the frame's %0d beats", name, block, beats_out));
        return 1;
      end
    end

    // frame-end padding
    if (beats_out != 1 + (position + 63) / 64) begin
      fail($sformatf("%s: %0d beats for %0d stream bits", name, beats_out, position));
      return 1;
    end
    while (position < 64 * (beats_out - 1)) begin
      if (stream_bits(position, 1) !== 1'b0) begin
        fail($sformatf("%s: the frame-end padding at stream position %0d is not zero", name, position));
        return 1;
      end
      position++;
    end
    return 0;
  endfunction

  // Stream positions from the block lengths, with every row padded to a multiple of ROW_ALIGN
  function automatic void place_blocks();
    longint position;
    int row_bits;
    position = 0;
    row_bits = 0;
    for (int block = 0; block < BLOCKS_PER_FRAME; block++) begin
      position += block_bits[block];
      row_bits += block_bits[block];
      block_end[block] = position;
      if (block % BLOCKS_PER_ROW == BLOCKS_PER_ROW - 1) begin
        row_padding[block / BLOCKS_PER_ROW] = (ROW_ALIGN - row_bits % ROW_ALIGN) % ROW_ALIGN;
        position += row_padding[block / BLOCKS_PER_ROW];
        row_bits = 0;
      end
    end
  endfunction

`ifndef NETLIST
  // Latency is read at block_done, so the window must take the block's last word at that same edge. After it, the
  // window's bits below fill must equal the stream up to the block's end, row padding included, starting on a beat
  // boundary. We compare data rather than the window gate's enable, because a beat or the block's earlier words also
  // open the gate, so a write one clock late could still find it high. An edge that leaves the window as it was (a
  // last intake of zeros and no beat) can't show a missing write, and only fill shows the intake there, so those
  // blocks are counted.
  function automatic void check_window_writes(input string name);
    int missed;
    int unseen;
    int width;
    longint window_end;
    longint base;
    logic [31:0] held;
    logic wrong;
    missed = 0;
    unseen = 0;
    for (int block = 0; block < BLOCKS_PER_FRAME; block++) begin
      window_end = block_end[block];
      if (block % BLOCKS_PER_ROW == BLOCKS_PER_ROW - 1)
        window_end += row_padding[block / BLOCKS_PER_ROW];
      base = window_end - fill_after[block];
      unseen += window_kept[block] === 1'b1;
      wrong = fill_after[block] <= 0 || fill_after[block] > 224 || base < 0 || base % 64 != 0;
      for (int bit_index = 0; bit_index < fill_after[block] && !wrong; bit_index += 32) begin
        width = fill_after[block] - bit_index < 32 ? fill_after[block] - bit_index : 32;
        held = 32'(window_after[block] >> bit_index) & 32'((64'd1 << width) - 1);
        wrong = held !== stream_bits(base + bit_index, width);
      end
      if (wrong) begin
        missed++;
        if (missed <= 3)
          fail($sformatf("%s: block %0d's window was not written in the clock of its block_done (fill %0d)",
                         name, block, fill_after[block]));
      end
    end
    if (missed > 3)
      fail($sformatf("%s: %0d of %0d blocks without their window write in the clock of block_done", name, missed,
                     BLOCKS_PER_FRAME));
    $display("%s: %0d blocks with the window written at block_done, %0d where the edge left the window unchanged",
             name, BLOCKS_PER_FRAME - missed, unseen);
  endfunction
`endif

  function automatic int last_pixel_beat(input int block);
    return BEATS_PER_ROW * (block / BLOCKS_PER_ROW) + 16 * ((block / 4) % 16) + 15;
  endfunction

  function automatic int port_to_port(input int block);
    return int'(beat_cycle[1 + (block_end[block] - 1) / 64] - pixel_cycle[last_pixel_beat(block)]);
  endfunction

  // Checks one frame's output and records the block lengths, from the probes on the RTL and from the parser on a
  // netlist. Returns 0 when the frame is complete and consistent.
  function automatic int judge_frame(input string name, input logic [31:0] number);
    int failures_before;
    failures_before = failures;
    if (parse_frame(name, number) != 0)
      return 1;
`ifdef NETLIST
    for (int block = 0; block < BLOCKS_PER_FRAME; block++)
      block_bits[block] = parsed_bits[block];
`else
    if (blocks_taken != BLOCKS_PER_FRAME)
      fail($sformatf("%s: probe_intake_last fired %0d times for %0d blocks", name, blocks_taken, BLOCKS_PER_FRAME));
    for (int lane = 0; lane < 4; lane++)
      if (descriptors[lane] != BLOCKS_PER_FRAME / 4)
        fail($sformatf("%s: lane %0d wrote %0d descriptors, not %0d", name, lane, descriptors[lane],
                       BLOCKS_PER_FRAME / 4));
    for (int block = 0; block < BLOCKS_PER_FRAME; block++)
      if (parsed_bits[block] != block_bits[block]) begin
        fail($sformatf("%s: block %0d is %0d bits at the port and %0d in its descriptor", name, block,
                       parsed_bits[block], block_bits[block]));
        break;
      end
`endif
    place_blocks();
    return failures > failures_before;
  endfunction

`ifndef NETLIST
  // Window writes of the frame, then the latency of every block with nothing waiting ahead of it
  int bounded_max = 0;
  int bounded_blocks = 0;
  int worst_block = -1;

  task automatic bound_frame(input string name);
    int latency;
    check_window_writes(name);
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
`endif

  // Named cases of the synthetic frame. The port bound holds only for a block that ends its beat at the intake of
  // its last word (padding included) or is the frame's last block, which the frame-end padding sends at once. The
  // bounded cases of revision B are built that way. A row's last block is lane 3, and the other lanes of its group
  // write their descriptors in the same clock, so something always waits ahead of it by the definition. We hold it
  // to the limit anyway, behind three all-zero blocks.
  task automatic report_case(input string name, input int block, input int padding, input logic bounded);
    longint end_bit;
    logic beat_ends;
    int port;
    end_bit = block_end[block];
    if (padding >= 0) begin
`ifndef REVISION_A
      if (block % BLOCKS_PER_ROW != BLOCKS_PER_ROW - 1 || row_padding[block / BLOCKS_PER_ROW] != padding)
        fail($sformatf("%s: block %0d is followed by %0d bits of row padding, not %0d", name, block,
                       row_padding[block / BLOCKS_PER_ROW], padding));
`endif
      end_bit += row_padding[block / BLOCKS_PER_ROW];
    end
    beat_ends = end_bit % 64 == 0 || block == BLOCKS_PER_FRAME - 1;
`ifndef REVISION_A
    if (bounded && !beat_ends)
      fail($sformatf("%s: block %0d ends at stream position %0d, inside a beat", name, block, end_bit));
`endif

`ifndef NETLIST
    begin
      int latency;
      latency = int'(taken_cycle[block] - pixel_cycle[last_pixel_beat(block)]);
      if (bounded) begin
        $display("LATENCY %s %0d", name, latency);
        if (latency > LIMIT)
          fail($sformatf("%s: block %0d took %0d clocks to the intake, over %0d", name, block, latency, LIMIT));
        if (window_kept[block] !== 1'b0)
          $display("%s: block %0d's last intake left the window unchanged, so only fill shows it", name, block);
      end
      if (block > 0 && taken_cycle[block - 1] > first_word_cycle[block])
        $display("%s: block %0d has earlier blocks of its group still holding words at its first word", name, block);
    end
`endif

    port = port_to_port(block);
    $display("LATENCY %s_port %0d", name, port);
    if (bounded && beat_ends && port > PORT_LIMIT)
      fail($sformatf("%s: block %0d took %0d clocks port to port, over %0d", name, block, port, PORT_LIMIT));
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
    if (judge_frame("synthetic", 32'h1A7E_0001) == 0) begin
      report_case("mid_row", BLOCKS_PER_ROW * MID_ROW + 4 * MID_BLOCK, -1, 1'b1);
      report_case("row_end_pad0", BLOCKS_PER_ROW * PAD0_ROW + 63, 0, 1'b1);
      report_case("row_end_pad1", BLOCKS_PER_ROW * PAD1_ROW + 63, 1, 1'b1);
      report_case("row_end_pad31", BLOCKS_PER_ROW * PAD31_ROW + 63, 31, 1'b1);
      report_case("frame_end", BLOCKS_PER_FRAME - 1, -1, 1'b1);
      report_case("lane3_behind_full_group", BLOCKS_PER_ROW * FULL_ROW + 4 * FULL_BLOCK + 3, -1, 1'b0);
      report_case("row_tail", BLOCKS_PER_ROW * TAIL_ROW + 63, -1, 1'b0);
`ifndef NETLIST
      bound_frame("synthetic");
`endif
    end

`ifndef NETLIST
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
      if (judge_frame(path, 32'h1A7E_0002 + n) == 0)
        bound_frame(path);
    end

    $display("LATENCY bounded_max %0d", bounded_max);
    if (bounded_blocks == 0)
      fail("no block had nothing waiting ahead of it");
    if (bounded_max > LIMIT)
      fail($sformatf("block %0d took %0d clocks, over the limit of %0d", worst_block, bounded_max, LIMIT));
`endif

    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL with %0d failures", failures);
    $finish;
  end

  // about 72,000 clocks a frame
  initial begin
`ifdef NETLIST
    repeat (200000) @(posedge clk_pix);
`else
    repeat (1000000) @(posedge clk_pix);
`endif
    fail("watchdog");
    $finish;
  end

endmodule
