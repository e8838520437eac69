// Miter of the wide derivative's lane_predict against a mutant, both fed by one pix_input, on lane 2
module wide_predict_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        ftu_frame_start,
  input  logic [31:0] ftu_frame_number,
  input  logic        enable,
  input  logic [3:0]  lane_room
);

  localparam int LANE = 2;

  logic first;

  reset_rule u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n),
    .first(first)
  );

  logic             s_pix_tready;
  logic [3:0]       pixel_valid;
  logic [3:0][15:0] pixel_value;
  logic [3:0][7:0]  pixel_row;
  logic [3:0][8:0]  pixel_column;
  logic             frame_open;
  logic [31:0]      frame_number;
  logic             event_frame_error;
  logic             event_beat_dropped;
  logic             frame_pending;

  pix_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tlast       (s_pix_tlast),
    .s_pix_tready      (s_pix_tready),
    .ftu_frame_start   (ftu_frame_start),
    .ftu_frame_number  (ftu_frame_number),
    .enable            (enable),
    .lane_room         (lane_room),
    .pixel_valid       (pixel_valid),
    .pixel_value       (pixel_value),
    .pixel_row         (pixel_row),
    .pixel_column      (pixel_column),
    .frame_open        (frame_open),
    .frame_number      (frame_number),
    .event_frame_error (event_frame_error),
    .event_beat_dropped(event_beat_dropped),
    .frame_pending     (frame_pending)
  );

  logic        gold_valid;
  logic [15:0] gold_value;
  logic [3:0]  gold_index;
  logic        mutant_valid;
  logic [15:0] mutant_value;
  logic [3:0]  mutant_index;

  lane_predict gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .pixel_valid (pixel_valid[LANE]),
    .pixel_value (pixel_value[LANE]),
    .pixel_row   (pixel_row[LANE]),
    .pixel_column(pixel_column[LANE]),
    .mapped_valid(gold_valid),
    .mapped_value(gold_value),
    .mapped_index(gold_index)
  );

  lane_predict_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .pixel_valid (pixel_valid[LANE]),
    .pixel_value (pixel_value[LANE]),
    .pixel_row   (pixel_row[LANE]),
    .pixel_column(pixel_column[LANE]),
    .mapped_valid(mutant_valid),
    .mapped_value(mutant_value),
    .mapped_index(mutant_index)
  );

  // Line buffer reads of one pair in one cycle return the same word in both copies, whose memories start alike and
  // take the same writes (checked below)
  always_comb begin
    if (gold.u_line_buffer.u_macro.B_MEN && mutant.u_line_buffer.u_macro.B_MEN
        && gold.u_line_buffer.u_macro.B_ADDR == mutant.u_line_buffer.u_macro.B_ADDR) begin
      assume (gold.u_line_buffer.u_macro.read_value == mutant.u_line_buffer.u_macro.read_value);
    end
  end

  `define SAME(name) (gold.name == mutant.name)

  logic same_registers;

  assign same_registers = `SAME(lookup_valid) && `SAME(lookup_value) && `SAME(lookup_column)
                          && `SAME(lookup_first_row) && `SAME(lookup_first_column) && `SAME(neighbour_valid)
                          && `SAME(neighbour_value) && `SAME(neighbour_column) && `SAME(neighbour_first_column)
                          && `SAME(neighbour_upper_even) && `SAME(neighbour_upper_odd) && `SAME(pair_stored)
                          && `SAME(left_held) && `SAME(upper_left_held) && `SAME(residual_valid)
                          && `SAME(residual_value) && `SAME(residual_prediction) && `SAME(residual_index)
                          && `SAME(mapped_valid) && `SAME(mapped_value) && `SAME(mapped_index)
                          && `SAME(u_line_buffer.u_macro.B_DOUT);

  // Same power-up state. lookup_read is left free, because the original's reads as 0 while reset is asserted, and
  // only a mutant that drops its reset gives it a value of its own then.
  always_comb begin
    if (first) begin
      assume (same_registers);
    end
  end

  // Copies with lookup_read never reset. The mutant can load its pair register in the first clock of a reset, and
  // the two registers then differ until pixel 512 of the frame (row 1, column 0) reads its pair. No valid pixel
  // outside row 0 uses the register before that, so the window below bounds the pixels in flight meanwhile.
  // Prediction and mapped value can differ in cycles without a valid pixel, where the register still feeds them.
  logic        same_state;
  logic [16:0] pixel_position;
  logic        pixel_512_in_lookup;
  logic        order;
  logic        window;

  assign same_state = `SAME(lookup_valid) && `SAME(lookup_value) && `SAME(lookup_column) && `SAME(lookup_first_row)
                      && `SAME(lookup_first_column) && `SAME(neighbour_valid) && `SAME(neighbour_value)
                      && `SAME(neighbour_column) && `SAME(neighbour_first_column) && `SAME(neighbour_upper_even)
                      && `SAME(neighbour_upper_odd) && `SAME(left_held) && `SAME(upper_left_held)
                      && `SAME(residual_valid) && `SAME(residual_value) && `SAME(residual_index)
                      && (!gold.residual_valid || `SAME(residual_prediction)) && `SAME(mapped_valid)
                      && (!gold.mapped_valid || `SAME(mapped_value)) && `SAME(mapped_index)
                      && `SAME(u_line_buffer.u_macro.B_DOUT) && (!rst_n || `SAME(lookup_read));

  assign pixel_position      = {pixel_row[LANE], pixel_column[LANE]};
  assign pixel_512_in_lookup = gold.lookup_valid && !gold.lookup_first_row && gold.lookup_column == 9'd0;

  // pixels leave pix_input in the order of the frame position
  assign order = u_input.pair_position[1] == u_input.position
                 && (!rst_n || pixel_position + 17'(pixel_valid[LANE]) == u_input.position)
                 && gold.lookup_read == (gold.lookup_valid && !gold.lookup_first_row && !gold.lookup_column[0]);

  // at most pixel 513 taken, and no pixel of an earlier frame in flight
  assign window = u_input.position <= 17'd514 && !(pixel_valid[LANE] && u_input.position == 17'd0)
                  && !(gold.neighbour_valid && (gold.neighbour_upper_even || gold.neighbour_upper_odd))
                  && (!gold.lookup_valid || gold.lookup_first_row || pixel_512_in_lookup)
                  && (u_input.position < 17'd513 || (pixel_valid[LANE] && pixel_position == 17'd512)
                      || pixel_512_in_lookup)
                  && (u_input.position != 17'd514
                      || (pixel_valid[LANE] && pixel_position == 17'd513 && pixel_512_in_lookup));

  // This holds for the survivor only. The runs of caught mutants remove it, so that they fail on a port.
  always_comb begin
    if (!first) begin
      copies: assert (same_state && order && (`SAME(pair_stored) || window));
    end
  end

  // Both line buffers take the same writes, and the ports agree. mapped_value counts only with mapped_valid, because
  // lane_cost and lane_encode load nothing from it otherwise (lane_consumers shows this).
  logic same_writes;
  logic same_ports;

  assign same_writes = gold.u_line_buffer.u_macro.A_MEN == mutant.u_line_buffer.u_macro.A_MEN
                       && (!gold.u_line_buffer.u_macro.A_MEN
                           || (gold.u_line_buffer.u_macro.A_ADDR == mutant.u_line_buffer.u_macro.A_ADDR
                               && gold.u_line_buffer.u_macro.A_DIN == mutant.u_line_buffer.u_macro.A_DIN));

  assign same_ports = gold_valid == mutant_valid && gold_index == mutant_index
                      && (!gold_valid || gold_value == mutant_value);

  always_comb begin
    assert (same_writes && same_ports);
  end

endmodule
