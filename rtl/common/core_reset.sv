// Core reset of one level: the raw reset for pins, and two resets that assert at rising edges.
module core_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,     // scan takes the raw reset pin
  output logic rst_n_out,     // asserted asynchronously, for pins that must drop at once
  output logic mem_rst_n,     // synchronous reset of the SRAM input flops
  output logic logic_rst_n    // asynchronous reset of every other flop, asserted at an edge
);

  logic core_rst_n;

  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // EDGE-ALIGNED RESETS
  // mask_q samples the core reset once and holds the SRAM input flops from the next edge.
  // logic_q follows one edge later, so the logic is cleared only while the SRAM inputs are
  // held and no macro access is computed from partly cleared logic. held_q lets both follow
  // the core reset's own release, and keeps a reset shorter than two edges for one cycle.
  logic mask_q;
  logic logic_q;
  logic held_q;
  logic release_now;

  assign release_now = core_rst_n & held_q;

  always_ff @(posedge clk) begin
    mask_q  <= core_rst_n;
    logic_q <= mask_q | release_now;
    held_q  <= ~logic_q;
  end

  assign rst_n_out   = core_rst_n;
  assign mem_rst_n   = test_mode ? core_rst_n : (mask_q | release_now);
  assign logic_rst_n = test_mode ? core_rst_n : (logic_q | release_now);

endmodule
