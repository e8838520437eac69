`timescale 1ns/1ps

// Four-state check: no control output of halite_fcmp is unknown after both resets
module xcheck_tb;

  localparam real PIX_PERIOD = 7.142;
  localparam real FAB_PERIOD = 20.0;

  // the specification's minimum reset length, in cycles of each clock
  localparam int PIX_RESET_CYCLES = 24;
  localparam int FAB_RESET_CYCLES = 8;

  localparam int UNKNOWN_FAB_CYCLES = 6;
  localparam int IDLE_PIX_CYCLES = 600;
  localparam int TAIL_FAB_CYCLES = 40;
  localparam int START_LEAD = 8;
  localparam int TRAFFIC_ROWS = 2;
  // row length of the tile, 512 beats in the wide derivative
`ifdef BEATS_PER_ROW
  localparam int BEATS_PER_ROW = `BEATS_PER_ROW;
`else
  localparam int BEATS_PER_ROW = 256;
`endif
  localparam int DRAIN_PIX_CYCLES = 300;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME_NUMBER = 8'h08;
  localparam logic [7:0] FRAME_BYTES = 8'h0C;
  localparam logic [7:0] UNMAPPED = 8'h10;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  // The fabric clock starts a fraction of a period late, so the two clocks' edges never meet.
  initial begin
    forever #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(FAB_PERIOD * 0.37);
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  // Every input starts unknown
  logic        rst_pix_n = 1'bx;
  logic        rst_fab_n = 1'bx;
  logic [63:0] s_pix_tdata = 'x;
  logic        s_pix_tvalid = 1'bx;
  logic        s_pix_tlast = 1'bx;
  wire         s_pix_tready;
  wire  [63:0] m_code_tdata;
  wire         m_code_tvalid;
  wire         m_code_tlast;
  logic        m_code_tready = 1'bx;
  logic        ftu_frame_start = 1'bx;
  logic [31:0] ftu_frame_number = 'x;
  logic        ahb_hsel = 1'bx;
  logic [7:0]  ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'bx;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        scan_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [7:0]  scan_in = 'x;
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
  int pix_samples = 0;
  int fab_samples = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Resets
  // Both are asserted together and each is released at the first edge of its own clock at which the
  // specification's minimum has passed on both clocks.
  logic pix_reset_done = 1'b0;
  logic fab_reset_done = 1'b0;
  logic resets_asserted = 1'b0;
  int pix_edges = 0;
  int fab_edges = 0;

  always @(posedge clk_pix) begin
    if (resets_asserted) begin
      pix_edges++;
    end
  end

  always @(posedge clk_fab) begin
    if (resets_asserted) begin
      fab_edges++;
    end
  end

  function automatic logic minimum_passed();
    return pix_edges >= PIX_RESET_CYCLES && fab_edges >= FAB_RESET_CYCLES;
  endfunction

  initial begin
    wait (resets_asserted);
    do @(posedge clk_pix); while (!minimum_passed());
    #1;
    rst_pix_n = 1'b1;
    pix_reset_done = 1'b1;
    $display("rst_pix_n released at %0.3f ns after %0d clk_pix and %0d clk_fab edges", $realtime, pix_edges,
             fab_edges);
  end

  initial begin
    wait (resets_asserted);
    do @(posedge clk_fab); while (!minimum_passed());
    #1;
    rst_fab_n = 1'b1;
    fab_reset_done = 1'b1;
    $display("rst_fab_n released at %0.3f ns after %0d clk_pix and %0d clk_fab edges", $realtime, pix_edges,
             fab_edges);
  end

  // Pixel-side outputs, sampled between edges
  always @(negedge clk_pix) begin
    if (pix_reset_done) begin
      pix_samples++;
      if ($isunknown(s_pix_tready)) fail($sformatf("s_pix_tready is %b", s_pix_tready));
      if ($isunknown(m_code_tvalid)) fail($sformatf("m_code_tvalid is %b", m_code_tvalid));
      if ($isunknown(m_code_tlast)) fail($sformatf("m_code_tlast is %b", m_code_tlast));
      if (m_code_tvalid === 1'b1 && $isunknown(m_code_tdata)) begin
        fail($sformatf("m_code_tdata is %h in a valid beat", m_code_tdata));
      end
    end else if (pix_edges >= 2 && rst_pix_n === 1'b0) begin
      pix_samples++;
      if (s_pix_tready !== 1'b0) fail($sformatf("s_pix_tready is %b in reset", s_pix_tready));
      if (m_code_tvalid !== 1'b0) fail($sformatf("m_code_tvalid is %b in reset", m_code_tvalid));
    end
  end

  // Fabric-side outputs; ahb_hrdata is checked here outside read data phases
  logic read_phase = 1'b0;

  always @(negedge clk_fab) begin
    if (fab_reset_done) begin
      fab_samples++;
      if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (!read_phase && $isunknown(ahb_hrdata)) fail($sformatf("ahb_hrdata is %h with no transfer", ahb_hrdata));
    end else if (fab_edges >= 2 && rst_fab_n === 1'b0) begin
      fab_samples++;
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b in reset", ahb_hreadyout));
      if (ahb_hrdata !== 32'd0) fail($sformatf("ahb_hrdata is %h in reset", ahb_hrdata));
    end
  end

  // AHB transfers
  // The address phase is driven just after a rising edge, and the data phase is checked at the middle of
  // the next cycle.
  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    read_phase = 1'b1;
    @(negedge clk_fab);
    fab_samples++;
    data = ahb_hrdata;
    read_phase = 1'b0;
    if ($isunknown(data)) begin
      fail($sformatf("ahb_hrdata is %h in the read of 0x%h", data, address));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (!$isunknown(data) && data !== expected) begin
      fail($sformatf("read of 0x%h returned %h, expected %h", address, data, expected));
    end
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = data;
    @(posedge clk_fab);
    #1;
    ahb_hwdata = 'x;
  endtask

  int beats_taken = 0;
  int coded_beats = 0;

  always @(posedge clk_pix) begin
    if (pix_reset_done && m_code_tvalid === 1'b1 && m_code_tready === 1'b1) begin
      coded_beats++;
    end
  end

  // Sequence
  logic [31:0] status;

  initial begin
    repeat (UNKNOWN_FAB_CYCLES) @(posedge clk_fab);

    // Resets with the test pins at their operating level and the other inputs still unknown
    #3.3;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    resets_asserted = 1'b1;
    $display("resets asserted at %0.3f ns", $realtime);

    // Control inputs go idle two cycles before release. Data buses stay unknown whenever no transfer
    // qualifies them.
    wait (pix_edges >= PIX_RESET_CYCLES - 2);
    s_pix_tvalid = 1'b0;
    s_pix_tlast = 1'bx;
    m_code_tready = 1'b1;
    ftu_frame_start = 1'b0;
    wait (fab_edges >= FAB_RESET_CYCLES - 2);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hready = 1'b1;

    // Idle
    wait (pix_reset_done && fab_reset_done);
    $display("XCHECK both resets released at %0.3f ns", $realtime);
    repeat (IDLE_PIX_CYCLES) @(posedge clk_pix);

    // Registers after reset, then a write and read back
    expect_read(CTRL, 32'd0);
    expect_read(STATUS, 32'd0);
    expect_read(FRAME_NUMBER, 32'd0);
    expect_read(FRAME_BYTES, 32'd0);
    expect_read(UNMAPPED, 32'd0);
    ahb_write(CTRL, 32'd1);
    expect_read(CTRL, 32'd1);
    expect_read(STATUS, 32'd0);

    // A frame start and two rows of random pixels, with the output ready three cycles in four
    @(posedge clk_pix);
    #1;
    ftu_frame_start = 1'b1;
    ftu_frame_number = 32'h0000_0007;
    @(posedge clk_pix);
    #1;
    ftu_frame_start = 1'b0;
    ftu_frame_number = 'x;
    repeat (START_LEAD) @(posedge clk_pix);
    for (int beat = 0; beat < TRAFFIC_ROWS * BEATS_PER_ROW; beat++) begin
      #1;
      m_code_tready = $urandom % 4 != 0;
      s_pix_tvalid = 1'b1;
      s_pix_tdata = {$urandom, $urandom};
      s_pix_tlast = beat % BEATS_PER_ROW == BEATS_PER_ROW - 1;
      do @(posedge clk_pix); while (s_pix_tready !== 1'b1);
      beats_taken++;
    end
    #1;
    s_pix_tvalid = 1'b0;
    s_pix_tdata = 'x;
    s_pix_tlast = 1'bx;
    m_code_tready = 1'b1;
    repeat (DRAIN_PIX_CYCLES) @(posedge clk_pix);
    ahb_read(STATUS, status);
    $display("STATUS after two rows: %h", status);
    if (status[2] === 1'b1) fail("FRAME_ERROR is set, so the rows do not have the design's length");
    repeat (TAIL_FAB_CYCLES) @(posedge clk_fab);

    $display("XCHECK samples: %0d on clk_pix, %0d on clk_fab, %0d beats taken, %0d coded beats out", pix_samples,
             fab_samples, beats_taken, coded_beats);
    if (failures == 0 && pix_samples > IDLE_PIX_CYCLES && fab_samples > 0 && coded_beats > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong outputs", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
