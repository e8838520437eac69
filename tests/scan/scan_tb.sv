`timescale 1ns/1ps

// Scan shift through every chain of the placed halite_fcmp netlist
module scan_tb;

  localparam int CHAINS = 8;
  localparam int PIX_CHAINS = 7;
  localparam real PERIOD = 40.0;

  // bits shifted beyond the longest chain of a clock
  localparam int EXTRA = 200;

  logic        clk_pix = 1'b0;
  logic        clk_fab = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         s_pix_tready;
  wire  [63:0] m_code_tdata;
  wire         m_code_tvalid;
  wire         m_code_tlast;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // Shift mode with both resets inactive and the functional inputs at 0
  halite_fcmp dut (
    .clk_pix         (clk_pix),
    .rst_pix_n       (1'b1),
    .clk_fab         (clk_fab),
    .rst_fab_n       (1'b1),
    .s_pix_tdata     (64'd0),
    .s_pix_tvalid    (1'b0),
    .s_pix_tlast     (1'b0),
    .s_pix_tready    (s_pix_tready),
    .m_code_tdata    (m_code_tdata),
    .m_code_tvalid   (m_code_tvalid),
    .m_code_tlast    (m_code_tlast),
    .m_code_tready   (1'b0),
    .ftu_frame_start (1'b0),
    .ftu_frame_number(32'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (8'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Chain lengths from the scan report, as +length0= to +length7=
  localparam int MAX_CYCLES = 16384;
  int length [CHAINS];
  logic [CHAINS-1:0] pushed [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles = 0;
  int failures = 0;

  // One shift cycle on one clock: new scan_in bits, a rising edge, then scan_out is sampled just before the
  // next cycle, so bit t of a chain of length L appears in sample t + L.
  task automatic shift(input bit fabric);
    seen[cycles] = scan_out;
    pushed[cycles] = CHAINS'({$urandom, $urandom});
    scan_in = pushed[cycles];
    cycles++;
    #(PERIOD / 4);
    if (fabric) clk_fab = 1'b1;
    else clk_pix = 1'b1;
    #(PERIOD / 2);
    if (fabric) clk_fab = 1'b0;
    else clk_pix = 1'b0;
    #(PERIOD / 4);
  endtask

  // Lag at which scan_out repeats scan_in over the whole run, or -1
  function automatic int measured_length(input int chain);
    int found;
    int t;
    found = -1;
    for (int lag = 0; lag < cycles - EXTRA / 2 && found < 0; lag++) begin
      t = lag;
      while (t < cycles && seen[t][chain] === pushed[t - lag][chain]) begin
        t++;
      end
      if (t == cycles) begin
        found = lag;
      end
    end
    return found;
  endfunction

  task automatic judge(input int chain, input string clock);
    int expected;
    int wrong;
    int first_wrong;
    int measured;
    expected = length[chain];
    wrong = 0;
    first_wrong = -1;
    for (int t = expected; t < cycles; t++) begin
      if (seen[t][chain] !== pushed[t - expected][chain]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = t;
      end
    end
    if (wrong == 0) begin
      $display("PASS chain %0d on %s: %0d flops, %0d bits checked at scan_out", chain, clock, expected,
               cycles - expected);
    end else begin
      failures++;
      measured = measured_length(chain);
      $display("FAIL chain %0d on %s: %0d of %0d bits wrong from cycle %0d, reported length %0d", chain, clock,
               wrong, cycles - expected, first_wrong, expected);
      if (measured < 0) begin
        $display("     scan_out[%0d] repeats scan_in[%0d] at no lag", chain, chain);
      end else begin
        $display("     scan_out[%0d] repeats scan_in[%0d] after %0d cycles", chain, chain, measured);
      end
    end
  endtask

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      given = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), given));
      if (given <= 0 || given + EXTRA > MAX_CYCLES) begin
        $display("SCAN FAIL: no usable length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
    end

    // clk_pix chains, with clk_fab stopped
    for (int chain = 0; chain < PIX_CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 0;
    repeat (longest + EXTRA) shift(1'b0);
    for (int chain = 0; chain < PIX_CHAINS; chain++) begin
      judge(chain, "clk_pix");
    end

    // clk_fab chain, with clk_pix stopped
    cycles = 0;
    repeat (length[CHAINS - 1] + EXTRA) shift(1'b1);
    judge(CHAINS - 1, "clk_fab");

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
