// Lossless frame compressor: four coding lanes, a merger and the register slave
module halite_fcmp #(
  parameter int RICE_K_COUNT = 6
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic [63:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  output logic        s_pix_tready,

  output logic [63:0] m_code_tdata,
  output logic        m_code_tvalid,
  output logic        m_code_tlast,
  input  logic        m_code_tready,

  input  logic        ftu_frame_start,
  input  logic [31:0] ftu_frame_number,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Input stage

  logic              enable_pix;
  logic [3:0]        lane_room;
  logic [3:0]        pixel_valid;
  logic [3:0][15:0]  pixel_value;
  logic [3:0][7:0]   pixel_row;
  logic [3:0][7:0]   pixel_column;
  logic              frame_open;
  logic [31:0]       frame_number;
  logic              event_frame_error;
  logic              event_beat_dropped;
  logic              frame_pending;

  pix_input u_pix_input (
    .clk               (clk_pix),
    .rst_n             (rst_pix_n),
    .s_pix_tdata       (s_pix_tdata),
    .s_pix_tvalid      (s_pix_tvalid),
    .s_pix_tlast       (s_pix_tlast),
    .s_pix_tready      (s_pix_tready),
    .ftu_frame_start   (ftu_frame_start),
    .ftu_frame_number  (ftu_frame_number),
    .enable            (enable_pix),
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

  // Coding lanes

  logic [3:0]        fifo_read;
  logic [3:0][31:0]  fifo_read_data;
  logic [3:0]        fifo_read_available;
  logic [3:0][8:0]   fifo_fill;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic        mapped_valid;
    logic [15:0] mapped_value;
    logic [3:0]  mapped_index;
    logic        choice_valid;
    logic [3:0]  choice_mode;
    logic [8:0]  choice_length;
    logic        fifo_write;
    logic [31:0] fifo_data;

    lane_predict u_predict (
      .clk          (clk_pix),
      .rst_n        (rst_pix_n),
      .scan_mode    (scan_mode),
      .pixel_valid  (pixel_valid[lane]),
      .pixel_value  (pixel_value[lane]),
      .pixel_row    (pixel_row[lane]),
      .pixel_column (pixel_column[lane]),
      .mapped_valid (mapped_valid),
      .mapped_value (mapped_value),
      .mapped_index (mapped_index)
    );

    lane_cost #(.RICE_K_COUNT(RICE_K_COUNT)) u_cost (
      .clk          (clk_pix),
      .rst_n        (rst_pix_n),
      .mapped_valid (mapped_valid),
      .mapped_value (mapped_value),
      .mapped_index (mapped_index),
      .choice_valid (choice_valid),
      .choice_mode  (choice_mode),
      .choice_length(choice_length)
    );

    lane_encode #(.RICE_K_COUNT(RICE_K_COUNT)) u_encode (
      .clk          (clk_pix),
      .rst_n        (rst_pix_n),
      .scan_en      (scan_en),
      .mapped_valid (mapped_valid),
      .mapped_value (mapped_value),
      .mapped_index (mapped_index),
      .choice_valid (choice_valid),
      .choice_mode  (choice_mode),
      .choice_length(choice_length),
      .fifo_write   (fifo_write),
      .fifo_data    (fifo_data)
    );

    lane_fifo u_fifo (
      .clk           (clk_pix),
      .rst_n         (rst_pix_n),
      .scan_mode     (scan_mode),
      .write         (fifo_write),
      .write_data    (fifo_data),
      .read          (fifo_read[lane]),
      .read_data     (fifo_read_data[lane]),
      .read_available(fifo_read_available[lane]),
      .fill          (fifo_fill[lane]),
      .room          (lane_room[lane])
    );
  end

  // Merger

  logic [3:0]             take;
  logic [3:0][2:0][31:0]  head_word;
  logic [3:0][1:0]        offer_valid;
  logic [3:0][1:0][1:0]   offer_count;
  logic [3:0][1:0]        offer_end;
  logic [3:0][1:0][6:0]   offer_bits;
  logic                   beat_ready;
  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic                   beat_last;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_prefetch
    merge_prefetch u_prefetch (
      .clk                (clk_pix),
      .rst_n              (rst_pix_n),
      .scan_en            (scan_en),
      .fifo_read_available(fifo_read_available[lane]),
      .fifo_read_data     (fifo_read_data[lane]),
      .fifo_read          (fifo_read[lane]),
      .take               (take[lane]),
      .head_word          (head_word[lane]),
      .offer_valid        (offer_valid[lane]),
      .offer_count        (offer_count[lane]),
      .offer_end          (offer_end[lane]),
      .offer_bits         (offer_bits[lane])
    );
  end

  merge_funnel u_merge_funnel (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .head_word  (head_word),
    .offer_valid(offer_valid),
    .offer_count(offer_count),
    .offer_end  (offer_end),
    .offer_bits (offer_bits),
    .take       (take),
    .beat_ready (beat_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last)
  );

  logic        frame_done;
  logic [31:0] done_number;
  logic [31:0] done_bytes;
  logic        output_busy;

  code_output u_code_output (
    .clk          (clk_pix),
    .rst_n        (rst_pix_n),
    .scan_en      (scan_en),
    .frame_open   (frame_open),
    .frame_number (frame_number),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready),
    .m_code_tdata (m_code_tdata),
    .m_code_tvalid(m_code_tvalid),
    .m_code_tlast (m_code_tlast),
    .m_code_tready(m_code_tready),
    .frame_done   (frame_done),
    .done_number  (done_number),
    .done_bytes   (done_bytes),
    .output_busy  (output_busy)
  );

  // Registers and crossings

  ahb_regs u_ahb_regs (
    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),
    .clk_pix           (clk_pix),
    .rst_pix_n         (rst_pix_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .event_frame_error (event_frame_error),
    .event_beat_dropped(event_beat_dropped),
    .frame_done        (frame_done),
    .done_number       (done_number),
    .done_bytes        (done_bytes),
    .busy              (frame_pending | output_busy),
    .enable_pix        (enable_pix)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
