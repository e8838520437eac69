// Miter of revision B's lane_fifo against its mutant with at_high_level never reset
module fifo_at_high_level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        read
);

  logic first;

  reset_rule u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n),
    .first(first)
  );

  // Port values of one copy
  typedef struct packed {
    logic [31:0] read_data;
    logic        read_available;
    logic [8:0]  fill;
    logic        room;
    logic        high_event;
  } ports_t;

  ports_t gold_ports;
  ports_t mutant_ports;

  lane_fifo gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .write         (write),
    .write_data    (write_data),
    .read          (read),
    .read_data     (gold_ports.read_data),
    .read_available(gold_ports.read_available),
    .fill          (gold_ports.fill),
    .room          (gold_ports.room),
    .high_event    (gold_ports.high_event)
  );

  lane_fifo_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .write         (write),
    .write_data    (write_data),
    .read          (read),
    .read_data     (mutant_ports.read_data),
    .read_available(mutant_ports.read_available),
    .fill          (mutant_ports.fill),
    .room          (mutant_ports.room),
    .high_event    (mutant_ports.high_event)
  );

  // The SRAM model keeps no contents. Both memories start alike and take the same writes (checked below), so a read
  // of one address in the same cycle returns the same word in both.
  always_comb begin
    if (gold.u_ram.u_macro.B_MEN && mutant.u_ram.u_macro.B_MEN
        && gold.u_ram.u_macro.B_ADDR == mutant.u_ram.u_macro.B_ADDR) begin
      assume (gold.u_ram.u_macro.read_value == mutant.u_ram.u_macro.read_value);
    end
  end

  // Register groups
  `define SAME(name) (gold.name == mutant.name)

  logic same_state;
  logic same_writes;

  assign same_state = `SAME(write_pointer) && `SAME(read_pointer) && `SAME(fill) && `SAME(read_available)
                      && `SAME(room) && `SAME(u_ram.u_macro.B_DOUT);

  assign same_writes = gold.u_ram.u_macro.A_MEN == mutant.u_ram.u_macro.A_MEN
                       && (!gold.u_ram.u_macro.A_MEN
                           || (gold.u_ram.u_macro.A_ADDR == mutant.u_ram.u_macro.A_ADDR
                               && gold.u_ram.u_macro.A_DIN == mutant.u_ram.u_macro.A_DIN));

  // Same power-up state, the mutated flag aside
  always_comb begin
    if (first) begin
      assume (same_state);
    end
  end

  // Both FIFOs take the same writes, and the ports agree in every cycle. The mutated flag can differ only while
  // reset is asserted, when the fill is 0. The register groups stay out of the assertion, so that a caught mutant
  // fails on a port, and PDR finds the invariant on its own.
  always_comb begin
    assert (same_writes && gold_ports == mutant_ports);
  end

endmodule
