// Coded word FIFO of one lane
module lane_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        read,
  output logic [31:0] read_data,
  output logic        read_available,
  output logic [8:0]  fill,
  output logic        room
);

  // Room is judged on the fill after this clock's write and read, and s_pix_tready follows it one clock later, so
  // two more beats can be taken after room falls. The words still to come from pixels already taken then belong to
  // two blocks at most: the block that those beats can complete and the block before it, which may still be coding.
  // Each is a descriptor and at most 9 payload words. Any earlier block ended at least 32 pixels before the last
  // beat, and a block writes its last word at most 20 clocks after its last pixel, so it has finished. The beats
  // in pix_input's three pipeline stages leave only two clocks of that argument, so we keep four words more.
  localparam int RESERVE = 24;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] fill_next;

  sram_2p_256x32 u_ram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .write        (write),
    .write_address(write_pointer),
    .write_data   (write_data),
    .read         (read),
    .read_address (read_pointer),
    .read_data    (read_data)
  );

  assign fill_next = fill + 9'(write) - 9'(read);

  // pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      fill <= 9'd0;
      read_available <= 1'b0;
      room <= 1'b1;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      fill <= fill_next;
      read_available <= fill_next != 9'd0;
      room <= fill_next <= 9'(256 - RESERVE);
      assert (!(write && fill == 9'd256))
        else $error("FIFO written when full");
      assert (!(read && !read_available))
        else $error("FIFO read when empty");
      assert (!(write && read && write_pointer == read_pointer))
        else $error("FIFO read and write of address %0d in one cycle", write_pointer);
    end
  end

endmodule
