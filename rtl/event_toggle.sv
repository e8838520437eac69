// Event pulse to a toggle for a slower clock domain
module event_toggle (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  output logic toggle
);

  // Flips are at least 4 clocks apart so that every level outlasts a clk_fab period. None comes in the first
  // 16 clocks after reset, so the other side sees the reset before any new flip.
  localparam int unsigned SPACING = 4;
  localparam int unsigned STARTUP = 16;

  logic       pending;
  logic [4:0] wait_count;
  logic       request;
  logic       flip;

  assign request = pulse | pending;
  assign flip = request & (wait_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      pending <= 1'b0;
      wait_count <= 5'(STARTUP);
    end else begin
      toggle <= toggle ^ flip;
      pending <= request & ~flip;
      if (flip) begin
        wait_count <= 5'(SPACING - 1);
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 5'd1;
      end
    end
  end

endmodule
