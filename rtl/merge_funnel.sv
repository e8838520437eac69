// Takes the blocks of the four lanes in frame order and packs them into 64-bit beats. Up to three words of the
// current block are shifted to bit position fill of a 224-bit window, after any beat has left, and a beat leaves
// whenever 64 bits are ready and code_output can take one. An intake is taken until 128 bits wait after a beat,
// so the window has a beat ready in every clock while blocks wait and the intake runs ahead of the output, and a
// short last intake of a block costs no output clock then. The intake size, its word mask and whether it ends the
// block are registered a cycle ahead from the prefetch offers, so that the next state of fill is only a few
// gates and an adder deep. After the frame's last block the window is sent out with zeros up to the next 64-bit
// boundary, and its last beat is marked.
module merge_funnel (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [3:0][2:0][31:0]  head_word,
  input  logic [3:0][1:0]        offer_valid,
  input  logic [3:0][1:0][1:0]   offer_count,
  input  logic [3:0][1:0]        offer_end,
  input  logic [3:0][1:0][6:0]   offer_bits,
  output logic [3:0]             take,

  input  logic                   beat_ready,
  output logic                   beat_valid,
  output logic [63:0]            beat_data,
  output logic                   beat_last
);

  logic [7:0]    fill;

  // A copy of fill drives the shifter selects, the window and the frame order, whose fanout would otherwise sit in
  // the offset loop. The copy has no reset, so that synthesis does not merge it with fill, and it loads zero
  // in the first clock of a reset because fill_next is zero while the reset is held.
  logic [7:0]    fill_copy;

  logic [223:0]  window;
  logic [1:0]    lane;
  logic [3:0]    position;
  logic [7:0]    row;
  logic          frame_end;

  logic          intake_valid;
  logic [2:0]    intake_mask;
  logic          intake_end;
  logic [6:0]    intake_bits;

  // Beat and intake, once from fill for the loop, the port and the takes, and once from the copy for the rest
  logic          loop_beat;
  logic          loop_last_beat;
  logic          loop_intake;
  logic          beat;
  logic          last_beat;
  logic          intake;
  logic          block_done;
  logic          frame_last_block;

  assign loop_beat      = beat_ready & (fill[7] | fill[6] | frame_end);
  assign loop_last_beat = frame_end & (fill <= 8'd64);
  assign loop_intake    = intake_valid & ((fill <= 8'd128) | (beat_ready & (fill <= 8'd192)));

  assign beat       = beat_ready & (fill_copy[7] | fill_copy[6] | frame_end);
  assign last_beat  = frame_end & (fill_copy <= 8'd64);
  assign intake     = intake_valid & ((fill_copy <= 8'd128) | (beat_ready & (fill_copy <= 8'd192)));
  assign block_done = intake & intake_end;

  assign frame_last_block = (row == 8'd255) & (position == 4'd15) & (lane == 2'd3);

  assign beat_valid = loop_beat;
  assign beat_data  = window[63:0];
  assign beat_last  = loop_last_beat;

  for (genvar l = 0; l < 4; l++) begin : g_take
    assign take[l] = loop_intake & (lane == 2'(l));
  end

  // Offset
  logic [7:0]    fill_next;

  always_comb begin
    case ({loop_beat, loop_intake})
      2'b01:   fill_next = fill + {1'b0, intake_bits};
      2'b10:   fill_next = loop_last_beat ? 8'd0 : fill - 8'd64;
      2'b11:   fill_next = fill + {1'b0, intake_bits} - 8'd64;
      default: fill_next = fill;
    endcase
  end

  // Window
  logic [2:0][31:0]  lane_word;
  logic [95:0]       intake_data;
  logic [7:0]        intake_position;
  logic [223:0]      shifted;
  logic [223:0]      window_kept;
  logic [223:0]      window_added;
  logic [223:0]      window_next;

  assign lane_word = head_word[lane];

  for (genvar j = 0; j < 3; j++) begin : g_intake
    assign intake_data[32*j +: 32] = lane_word[j] & {32{intake_mask[j]}};
  end

  // An intake goes to bit fill after any beat has left, which is 0 to 128. Bits 5:0 of fill give it directly, and a
  // beat only changes bits 7:6, so the data waits for no carry.
  assign intake_position = {fill_copy[7:6] - {1'b0, beat}, fill_copy[5:0]};
  assign shifted         = {128'd0, intake_data} << intake_position;

  // Intake selects last, because the data arrives late and the intake decision early
  assign window_kept  = beat ? {64'd0, window[223:64]} : window;
  assign window_added = window_kept | shifted;
  assign window_next  = intake ? window_added : window_kept;

  // Intake of the next cycle
  logic [3:0]       hold_valid;
  logic [3:0][1:0]  hold_count;
  logic [3:0]       hold_end;
  logic [3:0][6:0]  hold_bits;
  logic [3:0]       taken_valid;
  logic [3:0][1:0]  taken_count;
  logic [3:0]       taken_end;
  logic [3:0][6:0]  taken_bits;
  logic [1:0]       following_lane;
  logic             upcoming_valid;
  logic [1:0]       upcoming_count;
  logic             upcoming_end;
  logic [6:0]       upcoming_bits;
  logic             frame_end_next;

  for (genvar l = 0; l < 4; l++) begin : g_offer
    assign hold_valid[l]  = offer_valid[l][0];
    assign hold_count[l]  = offer_count[l][0];
    assign hold_end[l]    = offer_end[l][0];
    assign hold_bits[l]   = offer_bits[l][0];
    assign taken_valid[l] = offer_valid[l][1];
    assign taken_count[l] = offer_count[l][1];
    assign taken_end[l]   = offer_end[l][1];
    assign taken_bits[l]  = offer_bits[l][1];
  end

  assign following_lane = lane + 2'd1;

  always_comb begin
    if (!intake) begin
      upcoming_valid = hold_valid[lane];
      upcoming_count = hold_count[lane];
      upcoming_end   = hold_end[lane];
      upcoming_bits  = hold_bits[lane];
    end else if (!intake_end) begin
      upcoming_valid = taken_valid[lane];
      upcoming_count = taken_count[lane];
      upcoming_end   = taken_end[lane];
      upcoming_bits  = taken_bits[lane];
    end else begin
      upcoming_valid = hold_valid[following_lane];
      upcoming_count = hold_count[following_lane];
      upcoming_end   = hold_end[following_lane];
      upcoming_bits  = hold_bits[following_lane];
    end
  end

  assign frame_end_next = (frame_end & ~(beat & last_beat)) | (block_done & frame_last_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill         <= 8'd0;
      window       <= '0;
      frame_end    <= 1'b0;
      intake_valid <= 1'b0;
      intake_mask  <= 3'd0;
      intake_end   <= 1'b0;
      intake_bits  <= 7'd0;
    end else begin
      fill         <= fill_next;
      window       <= window_next;
      frame_end    <= frame_end_next;
      intake_valid <= upcoming_valid & ~frame_end_next;
      intake_mask  <= {upcoming_count == 2'd3, upcoming_count >= 2'd2, upcoming_count != 2'd0};
      intake_end   <= upcoming_end;
      intake_bits  <= upcoming_bits;

      assert (fill_copy == fill)
        else $error("merge_funnel: copies of fill differ");
      assert (!frame_end || fill != 8'd0)
        else $error("merge_funnel: frame end with an empty window");
      assert (!intake || fill_next <= 8'd224)
        else $error("merge_funnel: window overflow");
    end
  end

  always_ff @(posedge clk) begin
    fill_copy <= fill_next;
  end

  // Frame order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane     <= 2'd0;
      position <= 4'd0;
      row      <= 8'd0;
    end else if (block_done) begin
      {row, position, lane} <= {row, position, lane} + 14'd1;
    end
  end

endmodule
