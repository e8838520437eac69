// Miter of pix_input against its mutant with frame_open never reset, each feeding its own code_output
module input_frame_open (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        ftu_frame_start,
  input  logic [31:0] ftu_frame_number,
  input  logic        enable,
  input  logic [3:0]  lane_room,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        m_code_tready
);

  logic first;

  reset_rule u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n),
    .first(first)
  );

  // Port values of one copy
  typedef struct packed {
    logic             s_pix_tready;
    logic [3:0]       pixel_valid;
    logic [3:0][15:0] pixel_value;
    logic [3:0][7:0]  pixel_row;
    logic [3:0][7:0]  pixel_column;
    logic [31:0]      frame_number;
    logic             event_frame_error;
    logic             event_beat_dropped;
    logic             frame_pending;
    logic             beat_ready;
    logic [63:0]      m_code_tdata;
    logic             m_code_tvalid;
    logic             m_code_tlast;
    logic             frame_done;
    logic [31:0]      done_number;
    logic [31:0]      done_bytes;
    logic             output_busy;
  } ports_t;

  ports_t gold_ports;
  ports_t mutant_ports;
  logic   gold_frame_open;
  logic   mutant_frame_open;

  // The funnel sends a beat only while beat_ready is high (beat_valid is beat_ready AND its own terms)
  always_comb begin
    assume (!beat_valid || gold_ports.beat_ready);
  end

  pix_input gold_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tlast       (s_pix_tlast),
    .s_pix_tready      (gold_ports.s_pix_tready),
    .ftu_frame_start   (ftu_frame_start),
    .ftu_frame_number  (ftu_frame_number),
    .enable            (enable),
    .lane_room         (lane_room),
    .pixel_valid       (gold_ports.pixel_valid),
    .pixel_value       (gold_ports.pixel_value),
    .pixel_row         (gold_ports.pixel_row),
    .pixel_column      (gold_ports.pixel_column),
    .frame_open        (gold_frame_open),
    .frame_number      (gold_ports.frame_number),
    .event_frame_error (gold_ports.event_frame_error),
    .event_beat_dropped(gold_ports.event_beat_dropped),
    .frame_pending     (gold_ports.frame_pending)
  );

  code_output gold_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_open   (gold_frame_open),
    .frame_number (gold_ports.frame_number),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (gold_ports.beat_ready),
    .m_code_tdata (gold_ports.m_code_tdata),
    .m_code_tvalid(gold_ports.m_code_tvalid),
    .m_code_tlast (gold_ports.m_code_tlast),
    .m_code_tready(m_code_tready),
    .frame_done   (gold_ports.frame_done),
    .done_number  (gold_ports.done_number),
    .done_bytes   (gold_ports.done_bytes),
    .output_busy  (gold_ports.output_busy)
  );

  pix_input_mutant mutant_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tlast       (s_pix_tlast),
    .s_pix_tready      (mutant_ports.s_pix_tready),
    .ftu_frame_start   (ftu_frame_start),
    .ftu_frame_number  (ftu_frame_number),
    .enable            (enable),
    .lane_room         (lane_room),
    .pixel_valid       (mutant_ports.pixel_valid),
    .pixel_value       (mutant_ports.pixel_value),
    .pixel_row         (mutant_ports.pixel_row),
    .pixel_column      (mutant_ports.pixel_column),
    .frame_open        (mutant_frame_open),
    .frame_number      (mutant_ports.frame_number),
    .event_frame_error (mutant_ports.event_frame_error),
    .event_beat_dropped(mutant_ports.event_beat_dropped),
    .frame_pending     (mutant_ports.frame_pending)
  );

  code_output mutant_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_open   (mutant_frame_open),
    .frame_number (mutant_ports.frame_number),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (mutant_ports.beat_ready),
    .m_code_tdata (mutant_ports.m_code_tdata),
    .m_code_tvalid(mutant_ports.m_code_tvalid),
    .m_code_tlast (mutant_ports.m_code_tlast),
    .m_code_tready(m_code_tready),
    .frame_done   (mutant_ports.frame_done),
    .done_number  (mutant_ports.done_number),
    .done_bytes   (mutant_ports.done_bytes),
    .output_busy  (mutant_ports.output_busy)
  );

  // Register groups
  `define SAME_INPUT(name) (gold_input.name == mutant_input.name)
  `define SAME_OUTPUT(name) (gold_output.name == mutant_output.name)

  logic same_input;
  logic same_output;
  logic output_idle;

  assign same_input = `SAME_INPUT(s_pix_tready) && `SAME_INPUT(beat_valid) && `SAME_INPUT(frame_start_notch)
                      && `SAME_INPUT(enable_at_start) && `SAME_INPUT(beat_last) && `SAME_INPUT(beat_data)
                      && `SAME_INPUT(frame_number_notch) && `SAME_INPUT(frame_start_pipe)
                      && `SAME_INPUT(beat_valid_pipe) && `SAME_INPUT(frame_number_pipe) && `SAME_INPUT(beat_last_pipe)
                      && `SAME_INPUT(beat_data_pipe) && `SAME_INPUT(frame_active) && `SAME_INPUT(start_held)
                      && `SAME_INPUT(position) && `SAME_INPUT(pair_position)
                      && `SAME_INPUT(event_frame_error) && `SAME_INPUT(event_beat_dropped)
                      && `SAME_INPUT(start_number) && `SAME_INPUT(lane_valid) && `SAME_INPUT(pixel_value)
                      && `SAME_INPUT(lane_row) && `SAME_INPUT(lane_column);

  assign same_output = `SAME_OUTPUT(queued_number[1]) && `SAME_OUTPUT(queue_count) && `SAME_OUTPUT(frame_active)
                       && `SAME_OUTPUT(skid_valid) && `SAME_OUTPUT(skid_data) && `SAME_OUTPUT(skid_last)
                       && `SAME_OUTPUT(frame_completed) && `SAME_OUTPUT(beat_count) && `SAME_OUTPUT(frame_beats)
                       && `SAME_OUTPUT(m_code_tdata) && `SAME_OUTPUT(m_code_tvalid) && `SAME_OUTPUT(m_code_tlast)
                       && `SAME_OUTPUT(beat_ready) && `SAME_OUTPUT(frame_done) && `SAME_OUTPUT(done_number)
                       && `SAME_OUTPUT(done_bytes);

  // nothing opened or sent since the last reset
  assign output_idle = gold_output.queue_count == 2'd0 && !gold_output.frame_completed && !gold_output.frame_active
                       && !gold_output.m_code_tvalid && !gold_output.skid_valid && !gold_output.beat_ready;

  // Same power-up state, the mutated flag aside
  always_comb begin
    if (first) begin
      assume (same_input && same_output && `SAME_OUTPUT(queued_number[0]));
    end
  end

  // The copies differ only in the mutated flag during a reset, and in queue entry 0 while the output is idle
  always_comb begin
    if (!first) begin
      assert (same_input && same_output);
      assert (!rst_n || gold_frame_open == mutant_frame_open);
      assert (output_idle || `SAME_OUTPUT(queued_number[0]));
    end
  end

  // Ports of the unit
  always_comb begin
    assert (gold_ports == mutant_ports);
  end

endmodule
