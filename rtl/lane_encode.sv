// Stores each block of the lane and codes it in the form that lane_cost chose. Values 0 to 14 of a block wait in
// the collect store, and the sixteenth moves the whole block into the shift store, so the next block is collected
// while this one is coded. Each clock the coder takes two Rice codes or two bit planes from the head of the shift
// store. The packer starts a 96-bit window with the descriptor and the block header, adds each pair of codes
// behind them and writes a FIFO word whenever 32 bits are ready, the last one padded with zeros.
module lane_encode #(
  parameter int RICE_K_COUNT = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mapped_valid,
  input  logic [15:0] mapped_value,
  input  logic [3:0]  mapped_index,
  input  logic        choice_valid,
  input  logic [3:0]  choice_mode,
  input  logic [8:0]  choice_length,
  output logic        fifo_write,
  output logic [31:0] fifo_data
);

  localparam logic [3:0] SHUFFLE_MODE = 4'd15;

  logic [15:0] collect_value [15];
  logic [15:0] shift_value [16];
  logic        shift_clock;
  logic        shift_load;

  logic [3:0]  block_mode;
  logic [3:0]  coding_mode;
  logic        coding_shuffled;
  logic        block_busy;
  logic [3:0]  pair_count;
  logic        pair_issue;

  logic [31:0] item_code [2];
  logic [5:0]  item_length [2];
  logic        item_valid;

  logic [15:0] block_mask;
  logic [4:0]  plane_count;
  logic [14:0] plane_flags;
  logic [23:0] header_bits;
  logic [4:0]  header_length;

  logic [95:0] window;
  logic [6:0]  window_count;
  logic        word_ready;
  logic        pairs_done;
  logic [6:0]  window_remaining;
  logic [95:0] window_kept;
  logic [95:0] pair_placed;
  logic        pair_take;
  logic [63:0] pair_code;
  logic [6:0]  pair_length;

  // Rice code of one value, {length, code}
  function automatic logic [37:0] rice_code(input logic [15:0] value, input logic [3:0] k);
    logic [15:0] quotient;
    logic [15:0] low;
    logic [15:0] unary;
    logic [31:0] bits;
    logic [5:0]  length;
    quotient = '0;
    low = '0;
    for (int i = 0; i < RICE_K_COUNT; i++) begin
      if (k == 4'(i)) begin
        quotient = value >> i;
        low = value & 16'((1 << i) - 1);
      end
    end
    for (int i = 0; i < 16; i++) begin
      unary[i] = quotient[3:0] > 4'(i);
    end
    if (quotient[15:4] != 12'd0) begin
      bits = {value, 16'hFFFF};
      length = 6'd32;
    end else begin
      bits = {16'd0, unary} | ({15'd0, low, 1'b0} << quotient[3:0]);
      length = 6'(quotient[3:0]) + 6'(k) + 6'd1;
    end
    return {length, bits};
  endfunction

  // collect store, one clock gate per value
  for (genvar i = 0; i < 15; i++) begin : g_collect
    logic        collect_clock;
    logic [15:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (mapped_valid && mapped_index == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (collect_clock)
    );

    always_ff @(posedge collect_clock) begin
      stored <= mapped_value;
    end

    assign collect_value[i] = stored;
  end

  // shift store
  assign shift_load = mapped_valid && mapped_index == 4'd15;

  // The store has no hold branch: its gate passes the clock only to load a block or to issue a pair.

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (shift_load || pair_issue),
    .test_enable(scan_en),
    .gated_clk  (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (shift_load) begin
      for (int i = 0; i < 15; i++) begin
        shift_value[i] <= collect_value[i];
      end
      shift_value[15] <= mapped_value;
    end else if (coding_shuffled) begin
      for (int i = 0; i < 16; i++) begin
        shift_value[i] <= {shift_value[i][15:14], shift_value[i][15:2]};
      end
    end else begin
      for (int i = 0; i < 14; i++) begin
        shift_value[i] <= shift_value[i + 2];
      end
    end
  end

  // coding state
  // The first pair issues in the clock of the choice, before block_mode holds it.
  assign coding_mode = choice_valid ? choice_mode : block_mode;
  assign coding_shuffled = coding_mode == SHUFFLE_MODE;
  assign pair_issue = (choice_valid || (block_busy && pair_count != 4'd8)) && (!item_valid || pair_take);

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      block_mode <= choice_mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      pair_count <= 4'd0;
      item_valid <= 1'b0;
    end else begin
      if (choice_valid) begin
        block_busy <= 1'b1;
      end else if (pairs_done && window_count <= 7'd32) begin
        block_busy <= 1'b0;
      end

      if (choice_valid) begin
        pair_count <= 4'd1;
      end else if (pair_issue) begin
        pair_count <= pair_count + 4'd1;
      end

      if (pair_issue) begin
        item_valid <= 1'b1;
      end else if (pair_take) begin
        item_valid <= 1'b0;
      end

      // block timing rules
      assert (!(choice_valid && (block_busy || item_valid || window_count != 7'd0)))
        else $error("choice while the previous block is still being coded");
      assert (!(shift_load && (pair_issue || (block_busy && pair_count != 4'd8))))
        else $error("shift store loaded before the previous block has left it");
      assert (!(choice_valid && choice_mode != SHUFFLE_MODE && choice_mode >= 4'(RICE_K_COUNT)))
        else $error("reserved mode %0d chosen", choice_mode);
    end
  end

  // pair at the store head
  for (genvar j = 0; j < 2; j++) begin : g_pair
    logic [15:0] plane;
    logic [31:0] code;
    logic [5:0]  code_length;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        plane[i] = shift_value[i][j];
      end
      if (coding_shuffled) begin
        code = {16'd0, plane};
        code_length = (plane != 16'd0) ? 6'd16 : 6'd0;
      end else begin
        {code_length, code} = rice_code(shift_value[j], coding_mode);
      end
    end

    always_ff @(posedge clk) begin
      if (pair_issue) begin
        item_code[j] <= code;
        item_length[j] <= code_length;
      end
    end
  end

  // bit-shuffled header
  always_comb begin
    block_mask = '0;
    for (int i = 0; i < 16; i++) begin
      block_mask = block_mask | shift_value[i];
    end
    plane_count = 5'd0;
    for (int p = 0; p < 16; p++) begin
      if (block_mask[p]) begin
        plane_count = 5'(p + 1);
      end
    end
    for (int p = 0; p < 15; p++) begin
      plane_flags[p] = block_mask[p] && ((block_mask >> (p + 1)) != 16'd0);
    end
    if (coding_shuffled) begin
      header_bits = {plane_flags, plane_count, SHUFFLE_MODE};
      header_length = (plane_count == 5'd0) ? 5'd9 : 5'd8 + plane_count;
    end else begin
      header_bits = {20'd0, coding_mode};
      header_length = 5'd4;
    end
  end

  // packer window
  assign word_ready = window_count >= 7'd32;
  assign pairs_done = block_busy && pair_count == 4'd8 && !item_valid;
  assign fifo_write = word_ready || (pairs_done && window_count != 7'd0);
  assign fifo_data = window[31:0];

  // A pair of up to 64 bits is taken only while at most 32 bits stay behind the leaving word, so it always fits.
  assign window_remaining = word_ready ? window_count - 7'd32 : (pairs_done ? 7'd0 : window_count);
  assign pair_take = item_valid && window_remaining <= 7'd32;
  assign pair_code = {32'd0, item_code[0]} | ({32'd0, item_code[1]} << item_length[0]);
  assign pair_length = 7'(item_length[0]) + 7'(item_length[1]);
  assign window_kept = fifo_write ? {32'd0, window[95:32]} : window;
  assign pair_placed = pair_take ? {32'd0, pair_code} << window_remaining[5:0] : 96'd0;

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      window <= {40'd0, header_bits, 23'd0, choice_length};
    end else if (fifo_write || pair_take) begin
      window <= window_kept | pair_placed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 7'd0;
    end else if (choice_valid) begin
      window_count <= 7'd32 + 7'(header_length);
    end else begin
      window_count <= window_remaining + (pair_take ? pair_length : 7'd0);
    end
  end

endmodule
