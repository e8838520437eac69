// The register slave answers AHB-Lite transfers with zero wait states and holds CTRL, STATUS and the number and
// byte count of the last completed frame. Each pixel-domain event flips a toggle that crosses into clk_fab, where a
// change against a reference register sets a sticky bit, and a change of the frame toggle also captures the held
// frame statistics. Nothing is recorded while the pixel domain is seen in reset or just after a fabric reset.
module ahb_regs (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        scan_mode,
  input  logic        scan_en,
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
  input  logic        event_frame_error,
  input  logic        event_beat_dropped,
  input  logic        frame_done,
  input  logic [31:0] done_number,
  input  logic [31:0] done_bytes,
  input  logic        busy,
  output logic        enable_pix
);

  // Word offsets
  localparam logic [1:0] CTRL_WORD = 2'd0;
  localparam logic [1:0] STATUS_WORD = 2'd1;
  localparam logic [1:0] NUMBER_WORD = 2'd2;
  localparam logic [1:0] BYTES_WORD = 2'd3;

  // Event order in the toggle vectors, which is also STATUS bits 1 to 3
  localparam int DONE = 0;
  localparam int EVENTS = 3;

  // An event that reaches the comparison here has already spent about four clk_fab cycles on its way, so we
  // record nothing for 12 cycles after a fabric reset. Events in the first 7 cycles stay unrecorded, and those from
  // about 7.6 cycles on are recorded.
  localparam int SETTLE_CYCLES = 12;

  // Pixel side
  logic [EVENTS-1:0] pixel_event;
  logic [EVENTS-1:0] toggle;
  logic              busy_pix;
  logic              held_clk;
  logic [31:0]       held_number;
  logic [31:0]       held_bytes;
  logic              rst_fab_pix_n;

  // Fabric side
  logic              data_phase_read;
  logic [1:0]        data_phase_word;
  logic              write_ctrl;
  logic              write_status;
  logic              transfer;
  logic              mapped;
  logic              word_size;
  logic              ctrl_enable;
  logic [EVENTS-1:0] toggle_sync;
  logic [EVENTS-1:0] toggle_reference;
  logic [EVENTS-1:0] event_seen;
  logic [EVENTS-1:0] sticky;
  logic [EVENTS-1:0] sticky_clear;
  logic              status_busy;
  logic              pixel_running;
  logic [3:0]        settle_count;
  logic              record;
  logic              capture_clk;
  logic [31:0]       frame_number;
  logic [31:0]       frame_bytes;

  // Event toggles and their synchronizers
  assign pixel_event = {event_beat_dropped, event_frame_error, frame_done};

  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    event_toggle u_toggle (
      .clk   (clk_pix),
      .rst_n (rst_pix_n),
      .pulse (pixel_event[i]),
      .toggle(toggle[i])
    );

    // One stage more than the reset copy, so a pixel reset is seen before the toggles that it clears
    cdc_sync #(
      .STAGES(3)
    ) u_sync (
      .clk     (clk_fab),
      .rst_n   (rst_fab_n),
      .async_in(toggle[i]),
      .sync_out(toggle_sync[i])
    );
  end

  // Held frame statistics
  clock_gate u_held_gate (
    .clk        (clk_pix),
    .enable     (frame_done),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  // These registers have no reset, so a pixel reset can never change them under a capture. They change once a
  // frame, well ahead of the toggle that the capture follows.
  always_ff @(posedge held_clk) begin
    held_number <= done_number;
    held_bytes <= done_bytes;
  end

  // BUSY
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      busy_pix <= 1'b0;
    end else begin
      busy_pix <= busy;
    end
  end

  cdc_sync u_busy_sync (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .async_in(busy_pix),
    .sync_out(status_busy)
  );

  // Pixel reset seen from clk_fab
  cdc_sync u_pixel_reset_sync (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .async_in(rst_pix_n),
    .sync_out(pixel_running)
  );

  // ENABLE into clk_pix, reset by the fabric reset so that a pixel reset leaves it alone
  reset_sync u_fabric_reset_sync (
    .clk      (clk_pix),
    .rst_in_n (rst_fab_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_fab_pix_n)
  );

  cdc_sync u_enable_sync (
    .clk     (clk_pix),
    .rst_n   (rst_fab_pix_n),
    .async_in(ctrl_enable),
    .sync_out(enable_pix)
  );

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped = ahb_haddr[7:4] == 4'h0;
  assign word_size = ahb_hsize == 3'd2;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      data_phase_read <= 1'b0;
      data_phase_word <= '0;
      write_ctrl <= 1'b0;
      write_status <= 1'b0;
    end else begin
      data_phase_read <= transfer & mapped & ~ahb_hwrite;
      data_phase_word <= ahb_haddr[3:2];
      write_ctrl <= transfer & mapped & ahb_hwrite & word_size & (ahb_haddr[3:2] == CTRL_WORD);
      write_status <= transfer & mapped & ahb_hwrite & word_size & (ahb_haddr[3:2] == STATUS_WORD);
    end
  end

  // Event recording
  assign record = (settle_count == 4'(SETTLE_CYCLES)) & pixel_running;
  assign event_seen = {EVENTS{record}} & (toggle_sync ^ toggle_reference);
  assign sticky_clear = {EVENTS{write_status}} & ahb_hwdata[EVENTS:1];

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      settle_count <= '0;
      toggle_reference <= '0;
      sticky <= '0;
      ctrl_enable <= 1'b0;
    end else begin
      if (settle_count != 4'(SETTLE_CYCLES)) begin
        settle_count <= settle_count + 4'd1;
      end
      toggle_reference <= toggle_sync;
      sticky <= event_seen | (sticky & ~sticky_clear);
      if (write_ctrl) begin
        ctrl_enable <= ahb_hwdata[0];
      end
    end
  end

  // Frame statistics, captured at the edge that sets FRAME_DONE
  clock_gate u_capture_gate (
    .clk        (clk_fab),
    .enable     (event_seen[DONE]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      frame_number <= '0;
      frame_bytes <= '0;
    end else begin
      frame_number <= held_number;
      frame_bytes <= held_bytes;
    end
  end

  // Data phase
  always_comb begin
    ahb_hrdata = '0;
    if (data_phase_read) begin
      case (data_phase_word)
        CTRL_WORD: ahb_hrdata = {31'd0, ctrl_enable};
        STATUS_WORD: ahb_hrdata = {28'd0, sticky, status_busy};
        NUMBER_WORD: ahb_hrdata = frame_number;
        BYTES_WORD: ahb_hrdata = frame_bytes;
      endcase
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
