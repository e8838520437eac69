// Two-port 256 x 16 SRAM, port A writes and port B reads, both on one clock
module sram_2p_256x16 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data
);

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write & ~scan_mode),
    .A_WEN      (write),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN ({16{1'b0}}),
    .A_BIST_BM  ({16{1'b0}}),
    .B_CLK      (clk),
    .B_MEN      (read & ~scan_mode),
    .B_WEN      (1'b0),
    .B_REN      (read),
    .B_ADDR     (read_address),
    .B_DIN      ({16{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       ({16{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN ({16{1'b0}}),
    .B_BIST_BM  ({16{1'b0}})
  );

endmodule
