// Sends each frame as a header beat and the funnel's beats, through a two-entry register slice on the coded
// output port. The frame numbers of opened frames wait in a two-entry queue, and the head entry leaves in the clock
// after its frame's last beat is taken at the port, when the frame's number and byte count are loaded for the
// registers. The funnel may send a beat in any cycle where beat_ready is high, because beat_ready is registered from
// the state that the slice will be in, and the slice always has room for one more beat then.
module code_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_open,
  input  logic [31:0]  frame_number,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  output logic [63:0]  m_code_tdata,
  output logic         m_code_tvalid,
  output logic         m_code_tlast,
  input  logic         m_code_tready,

  output logic         frame_done,
  output logic [31:0]  done_number,
  output logic [31:0]  done_bytes,
  output logic         output_busy
);

  localparam logic [31:0] HEADER_MARK = 32'h4843_4D50;

  // A frame is at most 1 + 16,384 * 280 / 64 = 71,681 beats
  localparam int BEAT_COUNT_WIDTH = 17;

  logic [1:0][31:0]             queued_number;
  logic [1:0]                   queue_count;
  logic                         frame_active;
  logic                         skid_valid;
  logic [63:0]                  skid_data;
  logic                         skid_last;
  logic                         frame_completed;
  logic [BEAT_COUNT_WIDTH-1:0]  beat_count;

  // Header
  logic                         port_taken;
  logic                         frame_taken;
  logic                         draining;
  logic                         header_load;
  logic [31:0]                  header_number;

  assign port_taken  = m_code_tvalid & m_code_tready;
  assign frame_taken = port_taken & m_code_tlast;

  // Until the clock after a frame's last beat is taken, the queue's head is that frame, so the next header is entry 1
  assign draining      = (m_code_tvalid & m_code_tlast) | (skid_valid & skid_last) | frame_completed;
  assign header_load   = ~frame_active & ~skid_valid & (queue_count > {1'b0, draining});
  assign header_number = draining ? queued_number[1] : queued_number[0];

  // Register slice
  logic                         load_valid;
  logic [63:0]                  load_data;
  logic                         load_last;
  logic                         skid_valid_next;
  logic                         frame_active_next;

  assign load_valid = header_load | beat_valid;
  assign load_data  = header_load ? {HEADER_MARK, header_number} : beat_data;
  assign load_last  = ~header_load & beat_last;

  assign skid_valid_next   = skid_valid ? ~m_code_tready : (load_valid & m_code_tvalid & ~m_code_tready);
  assign frame_active_next = header_load | (frame_active & ~(beat_valid & beat_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_code_tvalid <= 1'b0;
      m_code_tlast  <= 1'b0;
    end else if (!m_code_tvalid || m_code_tready) begin
      m_code_tvalid <= skid_valid | load_valid;
      m_code_tlast  <= skid_valid ? skid_last : load_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_code_tvalid || m_code_tready) begin
      m_code_tdata <= skid_valid ? skid_data : load_data;
    end
  end

  // The skid entry copies every beat that arrives while it is empty, and skid_valid alone says whether the copy is
  // needed. So m_code_tready does not reach the 65 load enables of the skid entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!skid_valid && load_valid) begin
        skid_last <= load_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && load_valid) begin
      skid_data <= load_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      beat_ready   <= 1'b0;
    end else begin
      frame_active <= frame_active_next;
      beat_ready   <= frame_active_next & ~skid_valid_next;

      assert (!beat_valid || beat_ready)
        else $error("code_output: beat sent while not ready");
    end
  end

  // Frame number queue
  logic                         queue_enable;
  logic                         queue_clk;
  logic [1:0]                   queue_slot;

  // The queue and the statistics follow a registered copy of the last take, which keeps m_code_tready off their
  // wide load enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_completed <= 1'b0;
    end else begin
      frame_completed <= frame_taken;
    end
  end

  assign queue_enable = frame_open | frame_completed;
  assign queue_slot   = queue_count - {1'b0, frame_completed};

  clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (queue_enable),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (frame_completed) begin
      queued_number[0] <= queued_number[1];
    end
    if (frame_open && queue_slot == 2'd0) begin
      queued_number[0] <= frame_number;
    end
    if (frame_open && queue_slot == 2'd1) begin
      queued_number[1] <= frame_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, frame_open} - {1'b0, frame_completed};

      assert (!(frame_open && queue_count == 2'd2 && !frame_completed))
        else $error("code_output: frame opened with two frames queued");
    end
  end

  assign output_busy = queue_count != 2'd0;

  // Frame statistics, held until the next frame completes and never reset
  // Beats are counted as they enter the slice, which takes every beat offered to it, so that m_code_tready
  // stays off the counter. The next frame's header can enter before this frame's last beat is taken, so the
  // frame's total is kept apart until the frame completes.
  logic                         done_clk;
  logic [BEAT_COUNT_WIDTH-1:0]  frame_beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count  <= '0;
      frame_beats <= '0;
      frame_done  <= 1'b0;
    end else begin
      frame_done <= frame_completed;
      if (header_load) begin
        beat_count <= BEAT_COUNT_WIDTH'(1);
      end else if (beat_valid) begin
        beat_count <= beat_count + 1'b1;
      end
      if (beat_valid && beat_last) begin
        frame_beats <= beat_count + 1'b1;
      end
    end
  end

  clock_gate u_done_gate (
    .clk        (clk),
    .enable     (frame_completed),
    .test_enable(scan_en),
    .gated_clk  (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_number <= queued_number[0];
    done_bytes  <= {(32 - BEAT_COUNT_WIDTH - 3)'(0), frame_beats, 3'd0};
  end

endmodule
