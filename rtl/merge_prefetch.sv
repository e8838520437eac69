// Reads one lane FIFO a word at a time and keeps the head block's words and the next descriptor beside the funnel.
// The SRAM output is registered as it arrives, and a payload word spends one cycle in that register, where the
// funnel can already take it, before it is written into a ring of 12 words. Each cycle the unit also tells the funnel
// what it can offer in the next cycle, once for a cycle without a take and once for a cycle with one, so the
// funnel can register its intake size a cycle ahead.
module merge_prefetch (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fifo_read_available,
  input  logic [31:0]          fifo_read_data,
  output logic                 fifo_read,

  input  logic                 take,
  output logic [2:0][31:0]     head_word,
  output logic [1:0]           offer_valid,
  output logic [1:0][1:0]      offer_count,
  output logic [1:0]           offer_end,
  output logic [1:0][6:0]      offer_bits
);

  localparam int DEPTH = 12;

  logic                    read_pending;
  logic                    read_pending_descriptor;
  logic [31:0]             read_word;
  logic                    read_word_valid;
  logic                    read_word_descriptor;
  logic [3:0]              read_left;

  logic [DEPTH-1:0][31:0]  entry;
  logic [3:0]              entry_count;
  logic [2:0]              entry_present;
  logic [3:0]              write_index;

  // The indices of the three head words are kept apart, so that the head view selects come straight from registers
  logic [2:0][3:0]         head_index;

  logic                    head_valid;
  logic [3:0]              head_words;
  logic [4:0]              head_last;
  logic                    next_valid;
  logic [3:0]              next_words;
  logic [4:0]              next_last;

  logic [1:0]              give_count;
  logic                    give_end;

  // Arriving word
  logic                    arriving_word;
  logic                    arriving_descriptor;
  logic [3:0]              arriving_words;
  logic [4:0]              arriving_last;
  logic                    pending_word;
  logic                    pending_descriptor;

  assign arriving_word       = read_word_valid & ~read_word_descriptor;
  assign arriving_descriptor = read_word_valid & read_word_descriptor;
  assign pending_word        = read_pending & ~read_pending_descriptor;
  assign pending_descriptor  = read_pending & read_pending_descriptor;

  // A block of L bits has ceil(L / 32) payload words, and L mod 32 bits in its last word (0 for a full word)
  assign arriving_words = read_word[8:5] + {3'd0, |read_word[4:0]};
  assign arriving_last  = read_word[4:0];

  // Read side
  logic                    next_read_payload;
  logic [3:0]              words_reserved;
  logic [1:0]              descriptors_reserved;
  logic                    word_room;
  logic                    descriptor_room;

  // The length of a block is known only when its descriptor arrives, one cycle after the descriptor was read.
  // By then at most its first payload word has been read, which read_left counts as 1 before it is read.
  assign next_read_payload = (read_left != 4'd0) | (arriving_descriptor & (arriving_words > 4'd1));

  // Room counts words in flight as stored, and ignores a take in this cycle
  assign words_reserved       = entry_count + {3'd0, arriving_word} + {3'd0, pending_word};
  assign descriptors_reserved = {1'b0, head_valid} + {1'b0, next_valid} + {1'b0, arriving_descriptor}
                              + {1'b0, pending_descriptor};
  assign word_room            = words_reserved < 4'(DEPTH);
  assign descriptor_room      = descriptors_reserved < 2'd2;

  assign fifo_read = fifo_read_available & (next_read_payload ? word_room : descriptor_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending            <= 1'b0;
      read_pending_descriptor <= 1'b0;
      read_word_valid         <= 1'b0;
      read_word_descriptor    <= 1'b0;
      read_left               <= 4'd0;
    end else begin
      read_pending            <= fifo_read;
      read_pending_descriptor <= ~next_read_payload;
      read_word_valid         <= read_pending;
      read_word_descriptor    <= read_pending_descriptor;

      if (fifo_read && !next_read_payload) begin
        read_left <= 4'd1;
      end else if (arriving_descriptor) begin
        read_left <= arriving_words - 4'd1 + read_left - {3'd0, fifo_read};
      end else begin
        read_left <= read_left - {3'd0, fifo_read};
      end
    end
  end

  // SRAM output register
  always_ff @(posedge clk) begin
    read_word <= fifo_read_data;
  end

  // Head view with bypass of the arriving word
  for (genvar j = 0; j < 3; j++) begin : g_head
    assign head_word[j] = entry_present[j] ? entry[head_index[j]] : read_word;
  end

  function automatic logic [3:0] ring_add(input logic [3:0] index, input logic [1:0] step);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, step};
    return (sum >= 5'(DEPTH)) ? 4'(sum - 5'(DEPTH)) : sum[3:0];
  endfunction

  // Next state without a take (0) and with one (1)
  logic [1:0][3:0]         entry_count_after;
  logic [1:0][2:0][3:0]    head_index_after;
  logic [1:0]              head_valid_after;
  logic [1:0][3:0]         head_words_after;
  logic [1:0][4:0]         head_last_after;
  logic [1:0]              next_valid_after;
  logic [1:0][3:0]         next_words_after;
  logic [1:0][4:0]         next_last_after;

  for (genvar c = 0; c < 2; c++) begin : g_case
    logic [1:0] taken_words;
    logic       head_free;
    logic [3:0] available;
    logic [1:0] count;

    assign taken_words = (c == 1) ? give_count : 2'd0;
    assign head_free   = !head_valid || (c == 1 && give_end);

    assign entry_count_after[c] = entry_count + {3'd0, arriving_word} - {2'd0, taken_words};

    for (genvar j = 0; j < 3; j++) begin : g_index
      assign head_index_after[c][j] = ring_add(head_index[j], taken_words);
    end

    always_comb begin
      if (head_free && next_valid) begin
        head_valid_after[c] = 1'b1;
        head_words_after[c] = next_words;
        head_last_after[c]  = next_last;
        next_valid_after[c] = arriving_descriptor;
        next_words_after[c] = arriving_words;
        next_last_after[c]  = arriving_last;
      end else if (head_free) begin
        head_valid_after[c] = arriving_descriptor;
        head_words_after[c] = arriving_words;
        head_last_after[c]  = arriving_last;
        next_valid_after[c] = 1'b0;
        next_words_after[c] = next_words;
        next_last_after[c]  = next_last;
      end else begin
        head_valid_after[c] = 1'b1;
        head_words_after[c] = head_words - {2'd0, taken_words};
        head_last_after[c]  = head_last;
        next_valid_after[c] = next_valid | arriving_descriptor;
        next_words_after[c] = next_valid ? next_words : arriving_words;
        next_last_after[c]  = next_valid ? next_last : arriving_last;
      end
    end

    // Offer for the next cycle
    assign available = entry_count_after[c] + {3'd0, pending_word};

    always_comb begin
      count = 2'd3;
      if (head_words_after[c] < 4'(count)) begin
        count = head_words_after[c][1:0];
      end
      if (available < 4'(count)) begin
        count = available[1:0];
      end
    end

    assign offer_valid[c] = head_valid_after[c] & (available != 4'd0);
    assign offer_count[c] = count;
    assign offer_end[c]   = {2'd0, count} == head_words_after[c];
    assign offer_bits[c]  = (offer_end[c] && head_last_after[c] != 5'd0) ? {count - 2'd1, head_last_after[c]}
                                                                         : {count, 5'd0};
  end

  // Ring and descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count   <= 4'd0;
      entry_present <= 3'd0;
      write_index   <= 4'd0;
      head_index    <= {4'd2, 4'd1, 4'd0};
      head_valid    <= 1'b0;
      head_words    <= 4'd0;
      head_last     <= 5'd0;
      next_valid    <= 1'b0;
      next_words    <= 4'd0;
      next_last     <= 5'd0;
      give_count    <= 2'd0;
      give_end      <= 1'b0;
    end else begin
      entry_count   <= entry_count_after[take];
      entry_present <= {entry_count_after[take] > 4'd2, entry_count_after[take] > 4'd1,
                        entry_count_after[take] > 4'd0};
      head_index    <= head_index_after[take];
      if (arriving_word) begin
        write_index <= ring_add(write_index, 2'd1);
      end
      head_valid    <= head_valid_after[take];
      head_words    <= head_words_after[take];
      head_last     <= head_last_after[take];
      next_valid    <= next_valid_after[take];
      next_words    <= next_words_after[take];
      next_last     <= next_last_after[take];
      give_count    <= offer_count[take];
      give_end      <= offer_end[take];

      assert (!take || give_count != 2'd0)
        else $error("merge_prefetch: take with nothing offered");
      assert (!(arriving_descriptor && head_valid && next_valid && !(take && give_end)))
        else $error("merge_prefetch: descriptor arrives with both descriptor slots full");
      assert (words_reserved <= 4'(DEPTH))
        else $error("merge_prefetch: word queue overflow");
      assert (!(take && give_end && head_last != 5'd0) || (head_word[give_count - 2'd1] >> head_last) == 32'd0)
        else $error("merge_prefetch: bits past the end of a block are not zero");
    end
  end

  // Ring entries, each behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (arriving_word && write_index == 4'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= read_word;
    end

    assign entry[e] = word;
  end

endmodule
