// Reset of the flops that drive an SRAM's inputs, asserted at a rising edge of clk.
module mem_reset (
  input  logic clk,
  input  logic rst_n,       // core reset, asserted asynchronously
  output logic mem_rst_n
);

  // The core reset is sampled twice, so its assertion reaches the SRAM input flops only at an
  // edge and an access launched before it is done whole. Release follows the core reset, which
  // already leaves reset at an edge, so the first access after it is not lost.
  logic [1:0] seen_n;

  always_ff @(posedge clk) begin
    seen_n <= {seen_n[0], rst_n};
  end

  assign mem_rst_n = seen_n[1] | rst_n;

endmodule
