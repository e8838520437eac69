// The pixel input takes beats from the AXI4-Stream port, opens frames on the frame-timing unit's starts and deals
// each beat's four counts to the lanes with their row and column. A frame start crosses the die through three
// register stages, from the notch to here, and every beat waits in the same number of stages, so the frame logic
// handles starts and beats in the order in which the pins sampled them. Beats taken with no frame open are dropped.
module pix_input (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     s_pix_tdata,
  input  logic            s_pix_tvalid,
  input  logic            s_pix_tlast,
  output logic            s_pix_tready,
  input  logic            ftu_frame_start,
  input  logic [31:0]     ftu_frame_number,
  input  logic            enable,
  input  logic [3:0]      lane_room,
  output logic [3:0]      pixel_valid,
  output logic [3:0][15:0] pixel_value,
  output logic [3:0][7:0] pixel_row,
  output logic [3:0][7:0] pixel_column,
  output logic            frame_open,
  output logic [31:0]     frame_number,
  output logic            event_frame_error,
  output logic            event_beat_dropped,
  output logic            frame_pending
);

  localparam int LANES = 4;
  localparam int PAIRS = 2;

  // Pin registers
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        frame_start_notch;
  logic [31:0] frame_number_notch;
  logic        enable_at_start;

  // Stages behind the pin registers
  logic [1:0]       frame_start_pipe;
  logic [1:0][31:0] frame_number_pipe;
  logic [1:0]       beat_valid_pipe;
  logic [1:0]       beat_last_pipe;
  logic [1:0][63:0] beat_data_pipe;

  // Frame state
  logic        frame_active;
  logic        start_held;
  logic [15:0] position;
  logic [31:0] start_number;

  // Each lane pair has its own copy of the beat position in its channel, because one counter that fed all four
  // lanes' registers had to cross an SRAM strip on every bit and carried 597 fF on each (run a07).
  (* keep *) logic [PAIRS-1:0][15:0] pair_position;
  logic [16*LANES-1:0]             lane_position;

  // Lane registers, one copy per lane
  (* keep *) logic [LANES-1:0]      lane_valid;
  (* keep *) logic [LANES-1:0][7:0] lane_row;
  (* keep *) logic [LANES-1:0][7:0] lane_column;

  // Frame logic terms
  logic start;
  logic start_opens;
  logic start_holds;
  logic start_ignored;
  logic active_after_start;
  logic held_after_start;
  logic beat;
  logic beat_in_frame;
  logic beat_dropped;
  logic tlast_mismatch;
  logic frame_ends;
  logic held_opens;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
      beat_valid <= 1'b0;
      frame_start_notch <= 1'b0;
      enable_at_start <= 1'b0;
    end else begin
      s_pix_tready <= &lane_room;
      beat_valid <= s_pix_tvalid & s_pix_tready;
      frame_start_notch <= ftu_frame_start;
      enable_at_start <= enable;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= s_pix_tlast;
    beat_data <= s_pix_tdata;
    frame_number_notch <= ftu_frame_number;
  end

  // Start and beat stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_pipe <= '0;
      beat_valid_pipe <= '0;
    end else begin
      frame_start_pipe <= {frame_start_pipe[0], frame_start_notch & enable_at_start};
      beat_valid_pipe <= {beat_valid_pipe[0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    frame_number_pipe <= {frame_number_pipe[0], frame_number_notch};
    beat_last_pipe <= {beat_last_pipe[0], beat_last};
    beat_data_pipe <= {beat_data_pipe[0], beat_data};
  end

  // A start and a beat that reach this point together were sampled at the same edge, and the start is applied
  // first because the outcome table reads the state before that edge. A frame is only ever closed by its own
  // 65,536th beat, so position is zero whenever no frame is open. A s_pix_tlast that disagrees with the count only
  // raises FRAME_ERROR, and a held start still opens the next frame, so one glitch cannot shift the frames after it.
  always_comb begin
    start = frame_start_pipe[1];
    start_opens = start & ~frame_active;
    start_holds = start & frame_active & ~start_held;
    start_ignored = start & frame_active & start_held;
    active_after_start = frame_active | start;
    held_after_start = start_held | start_holds;

    beat = beat_valid_pipe[1];
    beat_in_frame = beat & active_after_start;
    beat_dropped = beat & ~active_after_start;
    tlast_mismatch = beat_in_frame & (beat_last_pipe[1] != (&position[7:0]));
    frame_ends = beat_in_frame & (&position);
    held_opens = frame_ends & held_after_start;
  end

  // Frame state and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      start_held <= 1'b0;
      position <= '0;
      pair_position <= '0;
      frame_open <= 1'b0;
      event_frame_error <= 1'b0;
      event_beat_dropped <= 1'b0;
    end else begin
      frame_active <= frame_ends ? held_opens : active_after_start;
      start_held <= held_after_start & ~frame_ends;
      position <= position + 16'(beat_in_frame);
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_position[pair] <= pair_position[pair] + 16'(beat_in_frame);
      end
      frame_open <= start_opens | held_opens;
      event_frame_error <= start_ignored | tlast_mismatch;
      event_beat_dropped <= beat_dropped;
    end
  end

  // The number of an opened or held start waits here until its frame opens
  always_ff @(posedge clk) begin
    if (start_opens | start_holds) begin
      start_number <= frame_number_pipe[1];
    end
  end

  // Lane registers
  assign lane_position = {pair_position[1], pair_position[1], pair_position[0], pair_position[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {LANES{beat_in_frame}};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_value[lane] <= beat_data_pipe[1][16*lane +: 16];
      lane_row[lane] <= lane_position[16*lane + 8 +: 8];
      lane_column[lane] <= lane_position[16*lane +: 8];
    end
  end

  assign pixel_valid = lane_valid;
  assign pixel_row = lane_row;
  assign pixel_column = lane_column;
  assign frame_number = start_number;
  assign frame_pending = frame_active | start_held;

endmodule
