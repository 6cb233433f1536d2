module ntg_sram_edges
  import ntg_tb_pkg::*;
(
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [9:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_BM
);

  localparam int REPORTS = 3;           // changes reported by each macro, all are counted

  int          index;
  string       where;
  int unsigned reported;
  realtime     last_rise = -1.0;
  realtime     suspect_at = -1.0;
  realtime     suspect_rise;
  logic [139:0] pins;
  logic [139:0] suspect_from;
  logic [139:0] suspect_to;

  initial begin
    index = sram_register();
    where = $sformatf("%m");
  end

  function automatic string changed_pins(logic [139:0] from, logic [139:0] to);
    string text = "";
    logic [139:0] diff = from ^ to;
    if (diff[139])
      text = {text, $sformatf(" A_MEN %b->%b", from[139], to[139])};
    if (diff[138])
      text = {text, $sformatf(" A_WEN %b->%b", from[138], to[138])};
    if (diff[137:128] != 0)
      text = {text, $sformatf(" A_ADDR 0x%0h->0x%0h", from[137:128], to[137:128])};
    if (diff[127:64] != 0)
      text = {text, $sformatf(" A_DIN 0x%0h->0x%0h", from[127:64], to[127:64])};
    if (diff[63:0] != 0)
      text = {text, $sformatf(" A_BM 0x%0h->0x%0h", from[63:0], to[63:0])};
    return text;
  endfunction

  function automatic void report();
    sram_edge_errors++;
    reported++;
    if (reported <= REPORTS)
      $display("BENCH FAIL SRAM input changed between clock edges at %0.3f ns (A_CLK rose last at %0.3f ns):%s in %s",
               suspect_at, suspect_rise, changed_pins(suspect_from, suspect_to), where);
    suspect_at = -1.0;
  endfunction

  // CHANGES AGAINST CLOCK EDGES
  // A change seen in the time step of a rising edge may be evaluated before the edge itself, so
  // it is judged at the next edge of either kind, when that time step is over.
  always @(posedge A_CLK) begin
    if (suspect_at >= 0.0 && suspect_at != $realtime)
      report();
    else if (suspect_at == $realtime)
      sram_changes[index]++;
    suspect_at = -1.0;
    last_rise = $realtime;
  end

  always @(negedge A_CLK) begin
    if (suspect_at >= 0.0)
      report();
  end

  always @(A_MEN, A_WEN, A_ADDR, A_DIN, A_BM) begin
    logic [139:0] now_pins;
    now_pins = {A_MEN, A_WEN, A_ADDR, A_DIN, A_BM};

    // Start-up before the first rising edge, and settling from unknown values, are not judged
    if (last_rise >= 0.0 && !$isunknown(pins) && now_pins != pins) begin
      if ($realtime == last_rise) begin
        sram_changes[index]++;
      end else if (suspect_at < 0.0) begin
        suspect_at = $realtime;
        suspect_rise = last_rise;
        suspect_from = pins;
        suspect_to = now_pins;
      end
    end
    pins = now_pins;
  end

  // COUNT AT THE END
  // A change after the last edge is judged here. One in the final time step itself may still
  // meet a rising edge there, so it is only counted as not judged.
  final begin
    int unsigned unjudged = 0;
    if (suspect_at >= 0.0 && suspect_at < $realtime)
      report();
    else if (suspect_at >= 0.0)
      unjudged = 1;
    $display("SRAM edge checker %0d of %0d in %s: %0d input changes at rising edges, %0d between edges, %0d not judged",
             index + 1, sram_changes.size(), where, sram_changes[index], reported, unjudged);
  end

endmodule

// EVERY SRAM MACRO
// Bound by module type, so the checker finds the macros in RTL and in netlists alike.
bind RM_IHPSG13_1P_256x64_c2_bm_bist ntg_sram_edges u_edges (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN),
  .A_BM   (A_BM)
);

bind RM_IHPSG13_1P_1024x64_c2_bm_bist ntg_sram_edges u_edges (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN),
  .A_BM   (A_BM)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist ntg_sram_edges u_edges (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_ADDR (A_ADDR),
  .A_DIN  (A_DIN),
  .A_BM   (A_BM)
);
