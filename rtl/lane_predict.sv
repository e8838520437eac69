// Predicts each pixel of the lane from its left, upper and upper-left neighbours and maps the residual to an
// unsigned value. A pixel reads its upper neighbour from the line buffer at its own column and writes itself back
// there two clocks later, so a read always comes before the write of its column. The left and upper-left
// neighbours are the previous pixel and its upper neighbour, and row 0 and column 0 take zero for those outside.
module lane_predict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        pixel_valid,
  input  logic [15:0] pixel_value,
  input  logic [7:0]  pixel_row,
  input  logic [7:0]  pixel_column,
  output logic        mapped_valid,
  output logic [15:0] mapped_value,
  output logic [3:0]  mapped_index
);

  logic        lookup_valid;
  logic [15:0] lookup_value;
  logic [7:0]  lookup_column;
  logic        lookup_first_row;
  logic        lookup_first_column;

  logic        neighbour_valid;
  logic [15:0] neighbour_value;
  logic [7:0]  neighbour_column;
  logic        neighbour_first_row;
  logic        neighbour_first_column;
  logic [15:0] upper_stored;

  logic [15:0] left_held;
  logic [15:0] upper_left_held;

  logic        residual_valid;
  logic [15:0] residual_value;
  logic [15:0] residual_prediction;
  logic [3:0]  residual_index;

  logic        upper_read;
  logic [15:0] upper_data;
  logic [15:0] left;
  logic [15:0] upper;
  logic [15:0] upper_left;
  logic [15:0] prediction;
  logic [15:0] residual;

  // line buffer
  assign upper_read = pixel_valid && (pixel_row != 8'd0);

  sram_2p_256x16 u_line_buffer (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .write        (neighbour_valid),
    .write_address(neighbour_column),
    .write_data   (neighbour_value),
    .read         (upper_read),
    .read_address (pixel_column),
    .read_data    (upper_data)
  );

  // valid pipeline, one copy per lane
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      neighbour_valid <= 1'b0;
      residual_valid <= 1'b0;
      mapped_valid <= 1'b0;
    end else begin
      lookup_valid <= pixel_valid;
      neighbour_valid <= lookup_valid;
      residual_valid <= neighbour_valid;
      mapped_valid <= residual_valid;
      assert (!(upper_read && neighbour_valid && pixel_column == neighbour_column))
        else $error("line buffer read and write of column %0d in one cycle", pixel_column);
    end
  end

  // position pipeline, one copy per lane
  (* keep *)
  always_ff @(posedge clk) begin
    lookup_column <= pixel_column;
    lookup_first_row <= pixel_row == 8'd0;
    lookup_first_column <= pixel_column == 8'd0;
    neighbour_column <= lookup_column;
    neighbour_first_row <= lookup_first_row;
    neighbour_first_column <= lookup_first_column;
    residual_index <= neighbour_column[3:0];
    mapped_index <= residual_index;
  end

  // pixel and upper neighbour
  always_ff @(posedge clk) begin
    lookup_value <= pixel_value;
    neighbour_value <= lookup_value;
    upper_stored <= upper_data;
  end

  // neighbours outside the image
  assign upper = neighbour_first_row ? 16'd0 : upper_stored;
  assign left = neighbour_first_column ? 16'd0 : left_held;
  assign upper_left = neighbour_first_column ? 16'd0 : upper_left_held;

  always_ff @(posedge clk) begin
    if (neighbour_valid) begin
      left_held <= neighbour_value;
      upper_left_held <= upper;
    end
  end

  // median edge predictor
  always_comb begin
    if (upper_left >= left && upper_left >= upper) begin
      prediction = (left < upper) ? left : upper;
    end else if (upper_left <= left && upper_left <= upper) begin
      prediction = (left < upper) ? upper : left;
    end else begin
      prediction = left + upper - upper_left;
    end
  end

  always_ff @(posedge clk) begin
    residual_value <= neighbour_value;
    residual_prediction <= prediction;
  end

  // residual and zigzag map
  assign residual = residual_value - residual_prediction;

  always_ff @(posedge clk) begin
    mapped_value <= {residual[14:0], 1'b0} ^ {16{residual[15]}};
  end

endmodule
