// Finds the exact length of each block in every form and chooses the shortest. Each value adds its Rice cost for
// every parameter k into that parameter's accumulator and ORs itself into the plane mask. The sixteenth value
// completes the bit-shuffled length, and in the next clock a two-level tournament of four-way comparisons picks
// the shortest form, ties going to bit-shuffled and then to the smallest k.
module lane_cost #(
  parameter int RICE_K_COUNT = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mapped_valid,
  input  logic [15:0] mapped_value,
  input  logic [3:0]  mapped_index,
  output logic        choice_valid,
  output logic [3:0]  choice_mode,
  output logic [8:0]  choice_length
);

  localparam int SLOTS = 16;
  localparam logic [9:0] NO_LENGTH = 10'h3FF;

  logic [9:0]  rice_length [RICE_K_COUNT];
  logic [15:0] plane_mask;
  logic [15:0] block_mask;
  logic [4:0]  plane_count;
  logic [4:0]  top_plane;
  logic [8:0]  shuffle_length;
  logic        block_end;

  logic [9:0] slot_length [SLOTS];
  logic [3:0] slot_mode [SLOTS];
  logic [9:0] group_length [4];
  logic [3:0] group_mode [4];
  logic [3:0] group_wins;
  logic [9:0] best_length;
  logic [3:0] best_mode;

  // one-hot first shortest of four lengths, ties to the lower position
  function automatic logic [3:0] first_shortest(input logic [39:0] lengths);
    logic [3:0] wins;
    for (int i = 0; i < 4; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && (lengths[10 * i +: 10] < lengths[10 * j +: 10]);
        end
        if (j > i) begin
          wins[i] = wins[i] && (lengths[10 * i +: 10] <= lengths[10 * j +: 10]);
        end
      end
    end
    return wins;
  endfunction

  // Each value costs q + 1 + k, or 32 as an escape. The accumulator adds only the part beyond 1 + k and starts the
  // block at the 4 mode bits plus 16 * (1 + k), which keeps the addend within 5 bits.
  for (genvar k = 0; k < RICE_K_COUNT; k++) begin : g_rice
    logic [4:0] value_cost;

    // value cost beyond 1 + k
    always_comb begin
      if ((mapped_value >> (k + 4)) != 16'd0) begin
        value_cost = 5'(31 - k);
      end else begin
        value_cost = 5'(mapped_value >> k);
      end
    end

    always_ff @(posedge clk) begin
      if (mapped_valid) begin
        if (mapped_index == 4'd0) begin
          rice_length[k] <= 10'(4 + 16 * (k + 1)) + 10'(value_cost);
        end else begin
          rice_length[k] <= rice_length[k] + 10'(value_cost);
        end
      end
    end
  end

  // plane mask
  assign block_mask = ((mapped_index == 4'd0) ? 16'd0 : plane_mask) | mapped_value;

  always_ff @(posedge clk) begin
    if (mapped_valid) begin
      plane_mask <= block_mask;
    end
  end

  // bit-shuffled length from the finished mask
  always_comb begin
    plane_count = 5'd0;
    top_plane = 5'd0;
    for (int p = 0; p < 16; p++) begin
      plane_count = plane_count + 5'(block_mask[p]);
      if (block_mask[p]) begin
        top_plane = 5'(p + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mapped_valid && mapped_index == 4'd15) begin
      if (top_plane == 5'd0) begin
        shuffle_length <= 9'd9;
      end else begin
        shuffle_length <= 9'd9 + {plane_count, 4'(top_plane - 5'd1)};
      end
    end
  end

  // block end and choice strobe, one copy per lane
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
      choice_valid <= 1'b0;
    end else begin
      block_end <= mapped_valid && mapped_index == 4'd15;
      choice_valid <= block_end;
    end
  end

  // candidates in tie order, unused slots never win
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_length[s] = NO_LENGTH;
      slot_mode[s] = 4'd0;
    end
    slot_length[0] = {1'b0, shuffle_length};
    slot_mode[0] = 4'd15;
    for (int k = 0; k < RICE_K_COUNT; k++) begin
      slot_length[k + 1] = rice_length[k];
      slot_mode[k + 1] = 4'(k);
    end
  end

  // tournament of four groups of four
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] wins;

    assign wins = first_shortest({slot_length[4 * g + 3], slot_length[4 * g + 2], slot_length[4 * g + 1],
                                  slot_length[4 * g]});

    always_comb begin
      group_length[g] = 10'd0;
      group_mode[g] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        group_length[g] = group_length[g] | (wins[i] ? slot_length[4 * g + i] : 10'd0);
        group_mode[g] = group_mode[g] | (wins[i] ? slot_mode[4 * g + i] : 4'd0);
      end
    end
  end

  assign group_wins = first_shortest({group_length[3], group_length[2], group_length[1], group_length[0]});

  always_comb begin
    best_length = 10'd0;
    best_mode = 4'd0;
    for (int g = 0; g < 4; g++) begin
      best_length = best_length | (group_wins[g] ? group_length[g] : 10'd0);
      best_mode = best_mode | (group_wins[g] ? group_mode[g] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      choice_mode <= best_mode;
      choice_length <= best_length[8:0];
    end
  end

endmodule
