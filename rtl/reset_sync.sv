// Reset copy for another clock: asynchronous assertion, release after two edges
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  (* keep *) logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan controls the reset pin directly
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
