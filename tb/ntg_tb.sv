`timescale 1ns / 1ps

module ntg_tb;
  import ntg_tb_pkg::*;

  // CLOCKS AND RESETS
  realtime period_ns = 10.0;
  bit   scan_clocks;                    // in scan shift axi_aclk runs with clk
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  // Both resets start high and fall after six cycles, once the reset synchronizers hold ones.
  // From a random start a reset held low from time 0 can leave a synchronized reset at 0 with no
  // falling edge, and flops behind closed clock gates are then never reset.
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = scan_clocks ? 1'b1 : ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (scan_clocks)
        axi_aclk = 1'b0;
    end
  end

  // DUT PINS
  logic [3:0][15:0] tx_data;
  logic [3:0][1:0]  tx_ctrl;
  logic [3:0]       tx_valid;
  logic [3:0]       tx_ready;
  logic [3:0][15:0] rx_data;
  logic [3:0][1:0]  rx_ctrl;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_ready;

  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic        tc_tick = 1'b0;
  logic [5:0]  tc_time;
  logic        tc_valid;
  logic        irq;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic        test_mode = 1'b0;

  ntg_top dut (
    .clk            (clk),
    .axi_aclk       (axi_aclk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .lane0_tx_data  (tx_data[0]),
    .lane0_tx_ctrl  (tx_ctrl[0]),
    .lane0_tx_valid (tx_valid[0]),
    .lane0_tx_ready (tx_ready[0]),
    .lane0_rx_data  (rx_data[0]),
    .lane0_rx_ctrl  (rx_ctrl[0]),
    .lane0_rx_valid (rx_valid[0]),
    .lane0_rx_ready (rx_ready[0]),
    .lane1_tx_data  (tx_data[1]),
    .lane1_tx_ctrl  (tx_ctrl[1]),
    .lane1_tx_valid (tx_valid[1]),
    .lane1_tx_ready (tx_ready[1]),
    .lane1_rx_data  (rx_data[1]),
    .lane1_rx_ctrl  (rx_ctrl[1]),
    .lane1_rx_valid (rx_valid[1]),
    .lane1_rx_ready (rx_ready[1]),
    .lane2_tx_data  (tx_data[2]),
    .lane2_tx_ctrl  (tx_ctrl[2]),
    .lane2_tx_valid (tx_valid[2]),
    .lane2_tx_ready (tx_ready[2]),
    .lane2_rx_data  (rx_data[2]),
    .lane2_rx_ctrl  (rx_ctrl[2]),
    .lane2_rx_valid (rx_valid[2]),
    .lane2_rx_ready (rx_ready[2]),
    .lane3_tx_data  (tx_data[3]),
    .lane3_tx_ctrl  (tx_ctrl[3]),
    .lane3_tx_valid (tx_valid[3]),
    .lane3_tx_ready (tx_ready[3]),
    .lane3_rx_data  (rx_data[3]),
    .lane3_rx_ctrl  (rx_ctrl[3]),
    .lane3_rx_valid (rx_valid[3]),
    .lane3_rx_ready (rx_ready[3]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .tc_tick        (tc_tick),
    .tc_time        (tc_time),
    .tc_valid       (tc_valid),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  ntg_router u_router (
    .clk        (clk),
    .tx_data    (tx_data),
    .tx_ctrl    (tx_ctrl),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .rx_data    (rx_data),
    .rx_ctrl    (rx_ctrl),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready)
  );

  ntg_axi_master u_axi (
    .aclk    (axi_aclk),
    .aresetn (axi_aresetn),
    .awaddr  (s_axi_awaddr),
    .awprot  (s_axi_awprot),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arprot  (s_axi_arprot),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  ntg_scoreboard u_sb (
    .clk         (clk),
    .aclk        (axi_aclk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .awaddr      (s_axi_awaddr),
    .awvalid     (s_axi_awvalid),
    .awready     (s_axi_awready),
    .wdata       (s_axi_wdata),
    .wstrb       (s_axi_wstrb),
    .wvalid      (s_axi_wvalid),
    .wready      (s_axi_wready),
    .bresp       (s_axi_bresp),
    .bvalid      (s_axi_bvalid),
    .bready      (s_axi_bready),
    .araddr      (s_axi_araddr),
    .arvalid     (s_axi_arvalid),
    .arready     (s_axi_arready),
    .rdata       (s_axi_rdata),
    .rresp       (s_axi_rresp),
    .rvalid      (s_axi_rvalid),
    .rready      (s_axi_rready),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .rx_data     (rx_data),
    .rx_ctrl     (rx_ctrl),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .tc_time     (tc_time),
    .tc_valid    (tc_valid),
    .irq         (irq)
  );

  // AXI READINESS WHILE THE AXI DOMAIN IS IN RESET
  int axi_since_release;
  int writes_open;
  int reads_open;

  always @(posedge axi_aclk) begin
    if (armed && axi_aresetn && s_axi_awready != s_axi_wready)
      fail($sformatf("AWREADY %0d and WREADY %0d do not rise together", s_axi_awready, s_axi_wready));
    if (armed && !axi_aresetn) begin
      axi_since_release = 0;
      writes_open = 0;
      reads_open = 0;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("an AXI ready or valid is high while the AXI domain is in reset");
    end else if (armed) begin
      axi_since_release++;
      if (axi_since_release <= 2 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high %0d aclk cycles after axi_aresetn rose", axi_since_release));
      if (s_axi_bvalid === 1'b1 && writes_open == 0)
        fail("BVALID with no write outstanding");
      if (s_axi_rvalid === 1'b1 && reads_open == 0)
        fail("RVALID with no read outstanding");
      if (s_axi_awvalid && s_axi_awready)
        writes_open++;
      if (s_axi_bvalid && s_axi_bready)
        writes_open--;
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;
      if (axi_since_release > 4 && ($isunknown(s_axi_awready) || $isunknown(s_axi_wready)
                                    || $isunknown(s_axi_arready) || $isunknown(s_axi_bvalid)
                                    || $isunknown(s_axi_rvalid)))
        fail("an AXI control output is unknown after reset");
    end
  end

  // AXI RESPONSES AT A CORE RESET
  // Edge 1 is the first aclk edge that finds rst_n low, and the slave sees the reset at edge 2. A
  // handshake at edge 2 or later, with rst_n still low, answers SLVERR at the next edge. One at
  // edge 1 answers SLVERR at edge 3, and an earlier one with no response before edge 2 answers
  // by edge 4.
  longint aclk_edge;
  longint core_fall_edge = -1;          // edge 1 of the last core reset
  longint core_release_edge = -1;       // first edge that finds rst_n high again
  longint write_handshake = -1;
  longint read_handshake = -1;
  logic [15:0] write_address;
  logic [15:0] read_address;
  int unsigned reset_answers_judged[3]; // handshake at edge 2 or later, at edge 1, earlier

  function automatic bit core_mapped(logic [15:0] address);
    return address[15:8] == 8'h00 || (address[15:12] >= 4'h1 && address[15:12] <= 4'h4);
  endfunction

  function automatic void judge_reset_answer(string kind, logic [15:0] address, longint handshake, longint rise,
                                             logic [1:0] resp);
    longint f = core_fall_edge;
    logic [1:0] error = core_mapped(address) ? 2'b10 : 2'b11;
    bit held = core_release_edge < 0 || core_release_edge > f + 1;
    string what;
    if (f < 0 || !held || (core_release_edge >= 0 && handshake >= core_release_edge))
      return;
    what = $sformatf("%s of 0x%04h with its handshake at edge %0d of a core reset: response %0d at edge %0d", kind,
                     address, handshake - f + 1, resp, rise - f + 1);
    if (handshake >= f + 1) begin
      reset_answers_judged[0]++;
      if (rise != handshake + 1 || resp != error)
        fail($sformatf("%s, expected %0d at edge %0d", what, error, handshake - f + 2));
    end else if (handshake == f) begin
      reset_answers_judged[1]++;
      if (rise != f + 2 || resp != error)
        fail($sformatf("%s, expected %0d at edge 3", what, error));
    end else if (rise >= f + 1) begin
      reset_answers_judged[2]++;
      if (rise > f + 3)
        fail($sformatf("%s, expected one by edge 4", what));
    end
  endfunction

  always @(posedge axi_aclk) begin
    aclk_edge++;
    if (!armed || !axi_aresetn || test_mode) begin
      core_fall_edge = -1;
      core_release_edge = -1;
      write_handshake = -1;
      read_handshake = -1;
    end else begin
      if (!rst_n && (core_fall_edge < 0 || core_release_edge >= 0)) begin
        core_fall_edge = aclk_edge;
        core_release_edge = -1;
      end
      if (rst_n && core_fall_edge >= 0 && core_release_edge < 0)
        core_release_edge = aclk_edge;

      // A response seen high here rose at the edge before
      if (s_axi_bvalid && write_handshake >= 0) begin
        judge_reset_answer("write", write_address, write_handshake, aclk_edge - 1, s_axi_bresp);
        write_handshake = -1;
      end
      if (s_axi_rvalid && read_handshake >= 0) begin
        judge_reset_answer("read", read_address, read_handshake, aclk_edge - 1, s_axi_rresp);
        read_handshake = -1;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        write_handshake = aclk_edge;
        write_address = s_axi_awaddr;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_handshake = aclk_edge;
        read_address = s_axi_araddr;
      end
    end
  end

  // RUN CONTROL
  string   test_name = "workload";
  int      seed = 1;
  int unsigned bench_errors;
  longint  watchdog_cycles = 400000;
  longint  watchdog_base;               // cycle at which the current test started
  bit      show_counters;               // +show_counters prints every nonzero counter at the end

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, u_sb.cycle, $realtime);
  endfunction

  function automatic longint now();
    return u_sb.cycle;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Watchdog
  initial begin
    @(posedge clk);
    wait (u_sb.cycle >= watchdog_base + watchdog_cycles);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    $finish(0);
  end

  // END MARKERS ON THE TRANSMIT LANES
  longint end_times[4][$];
  longint start_times[4][$];
  longint stream_starts[4][64][$];      // start of each packet whose stream byte went out
  bit     in_packet[4];
  bit     stream_next[4];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && tx_valid[p] && tx_ready[p]) begin
        for (int k = 0; k < 2; k++) begin
          logic [8:0] c;
          c = {tx_ctrl[p][k], tx_data[p][8*k +: 8]};
          if (is_end(c)) begin
            end_times[p].push_back(u_sb.cycle);
            in_packet[p] = 0;
            stream_next[p] = 0;
          end else if (!c[8]) begin
            if (stream_next[p])
              stream_starts[p][c[5:0]].push_back(start_times[p][$]);
            stream_next[p] = !in_packet[p];
            if (!in_packet[p])
              start_times[p].push_back(u_sb.cycle);
            in_packet[p] = 1;
          end else if (c == C_DISC) begin
            in_packet[p] = 0;
            stream_next[p] = 0;
          end
        end
      end
      if (!rst_n) begin
        in_packet[p] = 0;
        stream_next[p] = 0;
      end
    end
  end

  // LANE TRACE FOR DEBUGGING (+trace=FIRST_CYCLE:LAST_CYCLE)
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    string text;
    if ($value$plusargs("trace=%s", text))
      void'($sscanf(text, "%d:%d", trace_from, trace_to));
  end

  always @(posedge clk) begin
    if (u_sb.cycle >= trace_from && u_sb.cycle <= trace_to)
      for (int p = 0; p < 4; p++)
        $display("trace %0d lane %0d tx %b%b %03h %03h rx %b%b %03h %03h", u_sb.cycle, p, tx_valid[p], tx_ready[p],
                 {tx_ctrl[p][0], tx_data[p][7:0]}, {tx_ctrl[p][1], tx_data[p][15:8]}, rx_valid[p], rx_ready[p],
                 {rx_ctrl[p][0], rx_data[p][7:0]}, {rx_ctrl[p][1], rx_data[p][15:8]});
  end

  // REGISTER ACCESS
  task automatic write_resp(logic [15:0] addr, logic [31:0] data, output logic [2:0] resp,
                            input logic [3:0] strb = 4'hF);
    u_axi.write(addr, data, strb, resp);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [2:0] resp;
    u_axi.write(addr, data, 4'hF, resp);
    if (resp != 3'b000)
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d, expected OKAY", data, addr, resp));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    logic [2:0] resp;
    u_axi.read(addr, data, resp);
    if (resp != 3'b000)
      fail($sformatf("read of 0x%04h answered %0d, expected OKAY", addr, resp));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic pe_write(int p, logic [11:0] offset, logic [31:0] data);
    reg_write(pe_addr(p, offset), data);
  endtask

  task automatic pe_read(int p, logic [11:0] offset, output logic [31:0] data);
    reg_read(pe_addr(p, offset), data);
  endtask

  task automatic table_write(int p, int word, logic [63:0] value);
    pe_write(p, P_STREAM_ADDR, word);
    pe_write(p, P_STREAM_LO, value[31:0]);
    pe_write(p, P_STREAM_HI, value[63:32]);
  endtask

  task automatic table_read(int p, int word, output logic [63:0] value);
    logic [31:0] lo;
    logic [31:0] hi;
    pe_write(p, P_STREAM_ADDR, word);
    pe_read(p, P_STREAM_LO, lo);
    pe_read(p, P_STREAM_HI, hi);
    value = {hi, lo};
  endtask

  task automatic stream(int p, int s, int path, int length, bit length_random, int gap,
                        logic [15:0] seq, logic [15:0] seed_value);
    table_write(p, 4 * s, config_word(path, length, length_random, gap));
    table_write(p, 4 * s + 1, state_word(seq, seed_value, 32'd0));
  endtask

  task automatic enable_streams(int p, logic [63:0] mask);
    pe_write(p, P_STREAM_EN_LO, mask[31:0]);
    pe_write(p, P_STREAM_EN_HI, mask[63:32]);
  endtask

  task automatic generate_on(int p, int budget = -1);
    if (budget >= 0) begin
      pe_write(p, P_BUDGET, budget);
      pe_write(p, P_CTRL, CTRL_LINK_EN | CTRL_GEN_EN | CTRL_BUDGET_EN);
    end else begin
      pe_write(p, P_CTRL, CTRL_LINK_EN | CTRL_GEN_EN);
    end
  endtask

  task automatic rule(int p, int r, int value, int mask, int mode, int n, int action, int param);
    pe_write(p, P_RULE_BASE + 12'(16 * r) + 12'h4, {16'h0, 8'(param), 5'h0, 3'(action)});
    pe_write(p, P_RULE_BASE + 12'(16 * r), {16'(n), 2'b00, 2'(mode), 6'(mask), 6'(value)});
  endtask

  task automatic route(int global_stream, logic [31:0] value);
    reg_write(R_ROUTE_INDEX, global_stream);
    reg_write(R_ROUTE_DATA, value);
  endtask

  // RESETS
  bit armed;                            // the first reset has been asserted

  task automatic reset_both();
    if (!armed)
      cycles(6);
    #(period_ns * 0.3);
    armed = 1;
    u_router.armed = 1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    cycles(8);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    cycles(4);
  endtask

  task automatic core_reset_pulse(int length);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(length);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  // Waits until every lane and the router are empty
  task automatic wait_idle(int limit = 30000);
    int quiet = 0;
    int n = 0;
    while (quiet < 64) begin
      @(posedge clk);
      n++;
      if (u_sb.idle() && u_router.buffered() == 0)
        quiet++;
      else
        quiet = 0;
      if (n > limit) begin
        fail($sformatf("traffic still moving %0d cycles after generation stopped", limit));
        return;
      end
    end
  endtask

  task automatic wait_budgets(int limit = 100000);
    logic [31:0] value;
    longint start = now();
    for (int p = 0; p < 4; p++) begin
      forever begin
        pe_read(p, P_BUDGET, value);
        if (value == 0 || (u_sb.pe_ctrl[p] & CTRL_BUDGET_EN) == 0)
          break;
        if (now() - start > limit) begin
          fail($sformatf("port %0d still has budget %0d after %0d cycles", p, value, limit));
          break;
        end
        cycles(200);
      end
    end
  endtask

  // ERROR STATUS IN TRAFFIC
  // A bit that the model does not allow is a false report. Bits the model requires may still be
  // on their way, so they are left to the end of the run.
  task automatic check_no_false_errors(string what);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      pe_read(p, P_ERR_STATUS, value);
      if ((value[7:0] & ~u_sb.err_may[p]) != 0)
        fail($sformatf("%s: port %0d ERR_STATUS 0x%02h, only 0x%02h may be set (order 0x04, timeout 0x10, stale 0x20, link 0x40)",
                       what, p, value[7:0], u_sb.err_may[p]));
    end
  endtask

  // Order, timeout and stale counters that the model expects at zero
  task automatic check_clean_reports(string what);
    int counters[4] = '{S_ORDER_GAP, S_ORDER_OLD, S_STALE, S_TIMEOUT};
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      foreach (counters[i]) begin
        reg_write(R_STAT_INDEX, 64 * p + counters[i]);
        reg_read(R_STAT_LO, value);
        if (value != 0 && u_sb.expected_hi(p, counters[i]) == 0)
          fail($sformatf("%s: port %0d %s reads %0d, expected 0", what, p, counter_name(counters[i]), value));
      end
    end
    check_no_false_errors(what);
  endtask

  // Link counts on both sides of a lane, read while the lane is idle
  task automatic check_lane_credit(int p, string what);
    logic [31:0] status;
    pe_read(p, P_STATUS, status);
    if (status[13:4] != 10'(u_router.granted[p]) || status[25:16] != 10'(u_router.credit[p]))
      fail($sformatf("%s: port %0d PE_STATUS gives transmit credit %0d and G %0d, the router granted %0d and holds %0d",
                     what, p, status[13:4], status[25:16], u_router.granted[p], u_router.credit[p]));
    if (status[13:4] > 512 || u_router.credit[p] > 512)
      fail($sformatf("%s: port %0d transmit credit %0d, router credit %0d, above 512", what, p, status[13:4],
                     u_router.credit[p]));
  endtask

  // POWER-UP CONTENTS
  // With +verilator+rand+reset+2 the tables that have no reset start random. The run prints what
  // it reads from them, so that its log shows whether the randomisation took effect.
  bit power_up_random;

  task automatic power_up_probe();
    logic [63:0] word;
    logic [31:0] value;
    int nonzero = 0;
    for (int p = 0; p < 4; p++) begin
      table_read(p, 255, word);
      $display("power-up contents: port %0d stream table word 255 reads 0x%016h", p, word);
      if (word != 0)
        nonzero++;
    end
    reg_write(R_ROUTE_INDEX, 255);
    reg_read(R_ROUTE_DATA, value);
    reg_write(R_ROUTE_INDEX, 0);
    $display("power-up contents: route table entry 255 reads 0x%08h", value);
    if (value != 0)
      nonzero++;
    if (nonzero == 0)
      fail("randomised power-up state did not take effect: every table word read was zero");
    else
      $display("power-up contents: %0d of 5 words nonzero, the randomisation took effect", nonzero);
  endtask

  // END OF RUN: STOP, DRAIN, SETTLE AND COMPARE EVERY COUNTER
  task automatic finish_run();
    logic [31:0] value;
    logic [31:0] hi;
    logic [31:0] port_irq;
    logic [31:0] err_enable_value;
    longint settle_at;

    for (int p = 0; p < 4; p++)
      if (u_sb.pe_ctrl[p][0])
        pe_write(p, P_CTRL, u_sb.pe_ctrl[p] & ~CTRL_GEN_EN);
    if (u_sb.tc_enable)
      reg_write(R_TC_CTRL, 32'h0);
    u_router.fault_permille = '{default: 0};
    u_router.ready_low_permille = 0;
    u_router.lane_ready_low_permille = '{default: 0};
    u_router.hold_ready = 4'b0;
    u_router.out_hold = 4'b0;
    u_router.fct_stop = 4'b0;
    wait_idle();
    cycles(300);

    settle_at = u_sb.settle_cycle();
    if (settle_at > now() + 60000) begin
      fail($sformatf("in-flight entries would need until cycle %0d to time out", settle_at));
    end else begin
      while (now() <= settle_at)
        cycles(256);
    end
    u_sb.settle();

    // Counters; every entry written is freed exactly once
    for (int p = 0; p < 4; p++) begin
      longint freed = 0;
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        reg_write(R_STAT_INDEX, 64 * p + c);
        reg_read(R_STAT_LO, value);
        u_sb.check_counter(p, c, value);
        if (c == S_RETIRED || c == S_TIMEOUT || c == S_TIMEOUT_INJ)
          freed += value;
        if (show_counters && value != 0)
          $display("port %0d %-16s %0d (expected %0d to %0d)", p, counter_name(c), value, u_sb.expected_lo(p, c),
                   u_sb.expected_hi(p, c));
        if (c == S_TX_CHARS || c == S_RX_CHARS || c == S_CREDIT_STALL) begin
          reg_read(R_STAT_HI, hi);
          if (hi != 0)
            fail($sformatf("port %0d counter %s bits 63:32 read 0x%08h", p, counter_name(c), hi));
        end
      end
      if (freed < u_sb.allocated[p] || freed > u_sb.allocated[p] + u_sb.allocated_extra[p])
        fail($sformatf("port %0d freed %0d entries (RETIRED + TIMEOUT + TIMEOUT_INJECTED) of %0d written", p, freed,
                       u_sb.allocated[p]));
      reg_write(R_STAT_INDEX, 64 * p + 24 + 13 * p);
      reg_read(R_STAT_LO, value);
      reg_read(R_STAT_HI, hi);
      if (value != 0 || hi != 0)
        fail($sformatf("port %0d counter %0d, which never counts, reads 0x%08h%08h", p, 24 + 13 * p, hi, value));
    end

    // Rule firings and budgets
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < NUM_RULES; r++) begin
        if (u_sb.rule_mode[p][r] == MODE_NTH || u_sb.rule_mode[p][r] == MODE_PROB) begin
          pe_read(p, P_RULE_BASE + 12'(16 * r) + 12'h8, value);
          if (value < 32'(u_sb.rule_fired[p][r]) || value > 32'(u_sb.rule_fired[p][r] + u_sb.rule_fired_spread[p][r]))
            fail($sformatf("port %0d RULE_FIRED(%0d) reads %0d, expected %0d to %0d", p, r, value, u_sb.rule_fired[p][r],
                           u_sb.rule_fired[p][r] + u_sb.rule_fired_spread[p][r]));
        end
      end
      if (u_sb.pe_ctrl[p][1]) begin
        pe_read(p, P_BUDGET, value);
        if (value != 32'(u_sb.budget_written[p] - u_sb.generated[p]))
          fail($sformatf("port %0d PE_BUDGET reads %0d, expected %0d", p, value,
                         u_sb.budget_written[p] - u_sb.generated[p]));
      end
    end

    // Status
    port_irq = 0;
    for (int p = 0; p < 4; p++) begin
      pe_read(p, P_ERR_STATUS, value);
      u_sb.check_err_status(p, value);
      pe_read(p, P_ERR_ENABLE, err_enable_value);
      port_irq[p] = |(value[7:0] & err_enable_value[7:0]);
      pe_read(p, P_STATUS, hi);
      if (hi[13:4] != 10'(u_router.granted[p]) || hi[25:16] != 10'(u_router.credit[p]))
        fail($sformatf("port %0d PE_STATUS gives transmit credit %0d and G %0d, the router granted %0d and holds %0d",
                       p, hi[13:4], hi[25:16], u_router.granted[p], u_router.credit[p]));
      pe_read(p, P_INFLIGHT, value);
      if (value != u_sb.inflight_now(p))
        fail($sformatf("port %0d PE_INFLIGHT reads %0d, expected %0d", p, value, u_sb.inflight_now(p)));
    end
    reg_read(R_IRQ_STATUS, value);
    u_sb.check_irq_status(value, port_irq);
    reg_read(R_IRQ_ENABLE, hi);
    cycles(4);
    if (irq != |(value[11:0] & hi[11:0]))
      fail($sformatf("irq pin %0d with IRQ_STATUS 0x%03h and IRQ_ENABLE 0x%03h", irq, value[11:0], hi[11:0]));
  endtask

  task automatic end_run();
    int total;
    total = bench_errors + u_sb.errors + u_router.errors + u_axi.errors + u_axi.hung + sram_edge_errors;
    $display("test %s: %0d cycles, %0d scoreboard checks, %0d AXI writes, %0d AXI reads", test_name,
             now(), u_sb.checks, u_axi.write_count, u_axi.read_count);
    for (int p = 0; p < 4; p++)
      $display("  port %0d: %0d packets out, %0d in, %0d disconnects seen by the router", p,
               end_times[p].size(), u_router.packets_out[p], u_router.disconnects_seen[p]);
    $display("  %0d SRAM macros checked, %0d input changes between clock edges", sram_changes.size(), sram_edge_errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors (bench %0d, scoreboard %0d, router %0d, AXI %0d, SRAM edges %0d)", total,
               bench_errors, u_sb.errors, u_router.errors, u_axi.errors + u_axi.hung, sram_edge_errors);
    $finish(0);
  endtask

  // WORKLOAD
  // The first packet starts about 1,032 cycles after the port engines leave reset (edge 4)
  localparam int FIRST_PACKET_MIN = FIRST_PACKET_EDGE;
  localparam int FIRST_PACKET_MAX = 4 + 1032 + 1 + 8;

  task automatic test_workload();
    longint first[2];
    longint last[2];
    real mean;
    real worst = 0.0;
    longint window_start;
    longint window_end;
    int busy_misses[4];
    int warm;

    watchdog_cycles = 60000;
    u_router.fct_latency_max = 2;
    reset_both();

    // Phase 1: ports 0 and 1 to ports 2 and 3
    for (int p = 0; p < 2; p++) begin
      stream(p, 0, p + 2, 54, 0, 0, 16'h0000, 16'h1D0F + 16'(p));
      stream(p, 1, p + 2, 54, 0, 0, 16'h0100, 16'h7A31 + 16'(p));
      enable_streams(p, 64'h3);
    end
    generate_on(0);
    generate_on(1);

    warm = 8;
    for (int p = 0; p < 2; p++) begin
      wait (end_times[p].size() >= warm + 33);
      first[p] = end_times[p][warm];
      last[p] = end_times[p][warm + 32];
      mean = real'(last[p] - first[p]) / 32.0;
      $display("lane %0d: 32 packets from cycle %0d to %0d, %0.2f cycles per packet", p, first[p], last[p], mean);
      if (mean > worst)
        worst = mean;
    end
    $display("first packets at edges %0d and %0d after rst_n rose", u_sb.first_packet_at[0], u_sb.first_packet_at[1]);
    for (int p = 0; p < 2; p++)
      if (u_sb.first_packet_at[p] < FIRST_PACKET_MIN || u_sb.first_packet_at[p] > FIRST_PACKET_MAX)
        fail($sformatf("port %0d started its first packet at edge %0d after rst_n rose, expected %0d to %0d", p,
                       u_sb.first_packet_at[p], FIRST_PACKET_MIN, FIRST_PACKET_MAX));
    $display("FIGURE packet_cycles %0.2f", worst);
    if (worst > 32.0)
      fail($sformatf("packet_cycles %0.2f, the specification's goal is 32", worst));

    pe_write(0, P_CTRL, CTRL_LINK_EN);
    pe_write(1, P_CTRL, CTRL_LINK_EN);
    wait_idle();

    // Phase 2: ring, port p to port p + 1
    for (int p = 0; p < 4; p++) begin
      stream(p, 2, (p + 1) % 4, 54, 0, 0, 16'h0000, 16'h3C5A + 16'(p));
      stream(p, 3, (p + 1) % 4, 53, 0, 0, 16'h0200, 16'h0F0F + 16'(p));
      enable_streams(p, 64'hC);
    end
    for (int p = 0; p < 4; p++)
      generate_on(p);
    cycles(600);

    window_start = now();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    busy_misses = '{default: 0};
    repeat (1200) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        if (!(tx_valid[p] && tx_ready[p] && {tx_ctrl[p][0], tx_data[p][7:0]} != C_NULL
              && {tx_ctrl[p][1], tx_data[p][15:8]} != C_NULL))
          busy_misses[p]++;
    end
    window_end = now();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    for (int p = 0; p < 4; p++) begin
      $display("lane %0d: %0d of %0d cycles without two characters", p, busy_misses[p], window_end - window_start);
      if (busy_misses[p] != 0)
        fail($sformatf("ring phase: lane %0d left %0d of %0d cycles without a character in every slot", p,
                       busy_misses[p], window_end - window_start));
    end
    scheduler_gap();
    scheduler_gap_every_stream();
    scheduler_gap_other_ports();
    finish_run();
  endtask

  // SCHEDULER GAP
  // Each port sends header-only packets from stream 25 with GAP 40 and stream 36 with GAP 0.
  // Stream 36 fills the lane while stream 25 waits, and the round robin must go back to stream 25
  // at the first pick after its gap has run. A lane start can follow its pick by up to one
  // 5-cycle packet more or less than the one before, so the interval at the pins is held to GAP
  // less 5 and GAP plus 10.
  localparam int SCHED_GAP = 40;

  task automatic scheduler_gap();
    int from[4][2];
    int streams[2] = '{25, 36};
    longint interval;

    for (int p = 0; p < 4; p++)
      pe_write(p, P_CTRL, CTRL_LINK_EN);
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      stream(p, 25, (p + 1) % 4, 0, 0, SCHED_GAP, 16'h0700, 16'h6A25 + 16'(p));
      stream(p, 36, (p + 1) % 4, 0, 0, 0, 16'h0900, 16'h5B36 + 16'(p));
      enable_streams(p, (64'h1 << 25) | (64'h1 << 36));
      foreach (streams[i])
        from[p][i] = stream_starts[p][streams[i]].size();
    end
    for (int p = 0; p < 4; p++)
      generate_on(p, 54);
    wait_budgets();
    wait_idle();

    for (int p = 0; p < 4; p++) begin
      int sent[2];
      foreach (streams[i])
        sent[i] = stream_starts[p][streams[i]].size() - from[p][i];
      $display("scheduler: port %0d sent %0d packets of stream 25 (GAP %0d) and %0d of stream 36 (GAP 0)", p, sent[0],
               SCHED_GAP, sent[1]);
      if (sent[0] < 5 || sent[1] < 30)
        fail($sformatf("scheduler: port %0d sent %0d packets of stream 25 and %0d of stream 36 out of 54, expected at least 5 and 30",
                       p, sent[0], sent[1]));
      for (int i = from[p][0] + 1; i < stream_starts[p][25].size(); i++) begin
        interval = stream_starts[p][25][i] - stream_starts[p][25][i - 1];
        if (interval < SCHED_GAP - 5 || interval > SCHED_GAP + 10)
          fail($sformatf("scheduler: port %0d started stream 25 again %0d cycles after its previous packet, GAP is %0d",
                         p, interval, SCHED_GAP));
      end
    end
  endtask

  // GAP ON EVERY STREAM OF PORT 0
  // Streams k and k + 32 of port 0 run as the only pair, one at GAP 40 and one at GAP 0, with the
  // roles swapped on every other pair. The GAP-0 stream must fill the lane between the other's
  // packets, which must keep their gap, so a scheduler fault on any single stream shows.
  localparam int PAIR_INTERVALS = 3;
  localparam int PAIR_FILL_MIN = 5;    // GAP-0 packets per interval; 7 fit in 40 cycles

  task automatic scheduler_gap_every_stream();
    int gap_stream;
    int fill_stream;
    int gap_from;
    int fill_count;
    longint first;
    longint last;
    longint interval;

    pe_write(0, P_CTRL, CTRL_LINK_EN);
    for (int k = 0; k < 32; k++) begin
      gap_stream = (k % 2 == 1) ? k + 32 : k;
      fill_stream = (k % 2 == 1) ? k : k + 32;
      stream(0, gap_stream, 1, 0, 0, SCHED_GAP, 16'h0B00, 16'h2C00 + 16'(gap_stream));
      stream(0, fill_stream, 1, 0, 0, 0, 16'h0D00, 16'h3E00 + 16'(fill_stream));
      enable_streams(0, (64'h1 << gap_stream) | (64'h1 << fill_stream));
      gap_from = stream_starts[0][gap_stream].size();
      generate_on(0);
      for (int n = 0; n < 1000 && stream_starts[0][gap_stream].size() < gap_from + PAIR_INTERVALS + 1; n++)
        @(posedge clk);
      pe_write(0, P_CTRL, CTRL_LINK_EN);
      if (stream_starts[0][gap_stream].size() < gap_from + PAIR_INTERVALS + 1) begin
        fail($sformatf("scheduler: port 0 sent %0d packets of stream %0d (GAP %0d) in 1000 cycles beside stream %0d",
                       stream_starts[0][gap_stream].size() - gap_from, gap_stream, SCHED_GAP, fill_stream));
        continue;
      end

      for (int i = gap_from + 1; i <= gap_from + PAIR_INTERVALS; i++) begin
        interval = stream_starts[0][gap_stream][i] - stream_starts[0][gap_stream][i - 1];
        if (interval < SCHED_GAP - 5 || interval > SCHED_GAP + 10)
          fail($sformatf("scheduler: port 0 started stream %0d again %0d cycles after its previous packet, GAP is %0d",
                         gap_stream, interval, SCHED_GAP));
      end
      first = stream_starts[0][gap_stream][gap_from];
      last = stream_starts[0][gap_stream][gap_from + PAIR_INTERVALS];
      fill_count = 0;
      foreach (stream_starts[0][fill_stream][i])
        if (stream_starts[0][fill_stream][i] > first && stream_starts[0][fill_stream][i] < last)
          fill_count++;
      if (fill_count < PAIR_FILL_MIN * PAIR_INTERVALS)
        fail($sformatf("scheduler: port 0 sent %0d packets of stream %0d (GAP 0) in %0d cycles beside stream %0d (GAP %0d), expected at least %0d",
                       fill_count, fill_stream, last - first, gap_stream, SCHED_GAP, PAIR_FILL_MIN * PAIR_INTERVALS));
    end
    enable_streams(0, 64'h0);
    wait_idle();
  endtask

  // GAP ON EVERY STREAM OF PORTS 1 TO 3
  // All 64 streams of each port send header-only packets at once, with a GAP longer than the 320
  // cycles that one packet of each takes on the lane. Every stream must then start again about
  // once per GAP, so a stream that the scheduler stops picking after a gap shows on any port.
  localparam int WIDE_GAP = 400;
  localparam int WIDE_STARTS = 4;
  localparam int WIDE_LATE = 40;        // a start may wait this long for its turn

  task automatic scheduler_gap_other_ports();
    int from[4][64];
    int starts;
    int short_streams;
    longint limit;
    longint interval;
    longint longest;
    logic [63:0] word;

    for (int p = 1; p < 4; p++)
      pe_write(p, P_CTRL, CTRL_LINK_EN);
    wait_idle();

    // CONFIG alone, with STREAM_LO written once for each port, because a STREAM_HI write takes
    // the staged low half again. Each stream goes on from the STATE that it holds.
    for (int p = 1; p < 4; p++) begin
      word = config_word((p + 1) % 4, 0, 0, WIDE_GAP);
      pe_write(p, P_STREAM_LO, word[31:0]);
      for (int s = 0; s < 64; s++) begin
        pe_write(p, P_STREAM_ADDR, 4 * s);
        pe_write(p, P_STREAM_HI, word[63:32]);
        from[p][s] = stream_starts[p][s].size();
      end
      enable_streams(p, '1);
    end
    for (int p = 1; p < 4; p++)
      generate_on(p);

    // Until every stream has started WIDE_STARTS times
    limit = now() + WIDE_STARTS * (WIDE_GAP + WIDE_LATE) + 1000;
    forever begin
      short_streams = 0;
      for (int p = 1; p < 4; p++)
        for (int s = 0; s < 64; s++)
          if (stream_starts[p][s].size() - from[p][s] < WIDE_STARTS)
            short_streams++;
      if (short_streams == 0 || now() > limit)
        break;
      cycles(20);
    end
    for (int p = 1; p < 4; p++)
      pe_write(p, P_CTRL, CTRL_LINK_EN);

    for (int p = 1; p < 4; p++) begin
      longest = 0;
      for (int s = 0; s < 64; s++) begin
        starts = stream_starts[p][s].size() - from[p][s];
        if (starts < WIDE_STARTS)
          fail($sformatf("scheduler: port %0d sent %0d packets of stream %0d (GAP %0d) beside 63 other streams, expected %0d",
                         p, starts, s, WIDE_GAP, WIDE_STARTS));
        for (int i = from[p][s] + 1; i < stream_starts[p][s].size(); i++) begin
          interval = stream_starts[p][s][i] - stream_starts[p][s][i - 1];
          if (interval > longest)
            longest = interval;
          if (interval < WIDE_GAP - 5 || interval > WIDE_GAP + WIDE_LATE)
            fail($sformatf("scheduler: port %0d started stream %0d again %0d cycles after its previous packet, GAP is %0d",
                           p, s, interval, WIDE_GAP));
        end
      end
      $display("scheduler: port %0d, 64 streams at GAP %0d: longest interval %0d cycles", p, WIDE_GAP, longest);
    end
    for (int p = 1; p < 4; p++)
      enable_streams(p, 64'h0);
    wait_idle();
  endtask

  // LINK START
  task automatic test_link_start();
    longint release_cycle;
    logic [31:0] value;

    watchdog_cycles = 60000;
    u_router.fct_stop = 4'hF;
    u_sb.exact_link_start = 1;
    reset_both();
    release_cycle = now();
    if (power_up_random)
      power_up_probe();

    // Eight FCTs at link start, not before the expected-sequence clear
    for (int p = 0; p < 4; p++)
      stream(p, 0, (p == 1) ? 0 : (p == 3) ? 2 : 1, 0, 0, 0, 16'h0000, 16'hACE1 + 16'(p));
    stream(0, 1, 1, 3, 0, 0, 16'h0010, 16'h5EED);
    for (int p = 0; p < 4; p++)
      enable_streams(p, (p == 0) ? 64'h3 : 64'h1);
    for (int p = 0; p < 4; p++)
      generate_on(p, 120);
    while (now() < release_cycle + 400)
      @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (u_router.fct_from_port[p] != 8)
        fail($sformatf("port %0d sent %0d FCTs at link start, expected 8", p, u_router.fct_from_port[p]));
    end

    // Zero credit: a single FCT releases the first character within 3 cycles. The in-flight
    // clear holds generation for about 1,032 cycles after the port engines leave reset.
    while (now() < release_cycle + 1200)
      @(posedge clk);
    for (int p = 0; p < 4; p++)
      if (u_router.credit[p] != 512)
        fail($sformatf("router holds %0d credit for port %0d after link start, expected 512", u_router.credit[p], p));
    for (int p = 0; p < 4; p++) begin
      u_sb.generation_waiting[p] = 1;
      u_router.control_queue[p].push_back(C_FCT);
      u_router.granted[p] += 64;
      cycles(60);
      if (u_sb.generation_waiting[p])
        fail($sformatf("port %0d sent nothing after its first FCT", p));
      u_sb.generation_waiting[p] = 0;
    end

    // A second single FCT, now inside a packet stalled for credit
    for (int p = 0; p < 4; p++) begin
      u_router.control_queue[p].push_back(C_FCT);
      u_router.granted[p] += 64;
      cycles(40);
    end

    // Credit flows again, with short stalls while the port also receives
    u_router.fct_stop = 4'h0;
    u_router.fct_latency_max = 15;
    for (int k = 0; k < 12; k++) begin
      cycles(150);
      u_router.fct_stop[k % 4] = 1'b1;
      cycles(90);
      u_router.fct_stop[k % 4] = 1'b0;
    end
    wait_budgets();
    if (power_up_random) begin
      wait_idle();
      check_clean_reports("random power-up state");
    end
    finish_run();
  endtask

  // INJECTION
  task automatic test_inject();
    watchdog_cycles = 120000;
    reset_both();
    for (int p = 0; p < 4; p++)
      pe_write(p, P_TIMEOUT, 256);
    u_sb.timeout_margin = 96;

    // Port 0: duplicates on minimum packets, corrupt and truncate, plus router faults
    stream(0, 5, 1, 0, 0, 0, 16'h0000, 16'h1111);
    stream(0, 9, 3, 30, 0, 0, 16'h0040, 16'h2222);
    rule(0, 0, 5, 6'h3F, MODE_NTH, 3, ACT_DUPLICATE, 0);
    rule(0, 1, 9, 6'h3F, MODE_NTH, 2, ACT_CORRUPT, 7);
    rule(0, 2, 9, 6'h3F, MODE_NTH, 3, ACT_TRUNCATE, 4);
    rule(0, 3, 0, 6'h00, MODE_PROB, 0, ACT_CORRUPT, 1);
    rule(0, 4, 9, 6'h3F, MODE_NTH, 5, ACT_NONE, 0);
    enable_streams(0, 64'h220);

    // Port 1: reorder on a single stream, then across two streams
    stream(1, 2, 0, 10, 0, 0, 16'h0000, 16'h3333);
    stream(1, 0, 3, 8, 0, 0, 16'h0000, 16'h4444);
    rule(1, 0, 2, 6'h3F, MODE_NTH, 5, ACT_REORDER, 0);
    enable_streams(1, 64'h1);

    // Port 2: disconnect inside a header and after it
    stream(2, 3, 3, 20, 0, 0, 16'h0000, 16'h5555);
    rule(2, 0, 3, 6'h3F, MODE_NTH, 4, ACT_DISCONNECT, 5);
    rule(2, 1, 3, 6'h3F, MODE_NTH, 7, ACT_DISCONNECT, 20);
    enable_streams(2, 64'h8);

    // Port 3: completions spread over the timeout window
    stream(3, 0, 0, 4, 0, 0, 16'h0000, 16'h6666);
    enable_streams(3, 64'h1);

    // Router: second copy of the first duplicate dropped, a late arrival, spread delays
    u_router.add_fault(0, 3, u_router.F_DROP, 0);
    u_router.add_fault(1, 3, u_router.F_DELAY, 9300);
    for (int k = 0; k < 24; k++)
      u_router.add_fault(3, k, u_router.F_DELAY, 180 + 370 * k);

    generate_on(0, 42);
    generate_on(1, 10);
    generate_on(2, 16);
    generate_on(3, 24);
    wait_budgets();
    wait_idle();

    // Reorder across two streams, router faults on plain packets
    pe_write(1, P_CTRL, CTRL_LINK_EN);
    enable_streams(1, 64'h5);
    stream(1, 2, 0, 10, 0, 0, 16'h0100, 16'h7777);
    stream(1, 0, 0, 0, 0, 0, 16'h0200, 16'h8888);
    rule(1, 0, 2, 6'h3F, MODE_NTH, 3, ACT_REORDER, 0);
    generate_on(1, 13);
    stream(3, 1, 2, 12, 0, 0, 16'h0000, 16'h9999);
    enable_streams(3, 64'h2);
    u_router.add_fault(3, u_router.in_count[3] + 2, u_router.F_CORRUPT, 1);
    u_router.add_fault(3, u_router.in_count[3] + 4, u_router.F_DROP, 0);
    u_router.add_fault(3, u_router.in_count[3] + 6, u_router.F_DUPLICATE, 0);
    u_router.add_fault(3, u_router.in_count[3] + 8, u_router.F_RUNT, 5);
    u_router.add_fault(3, u_router.in_count[3] + 10, u_router.F_SWAP, 0);
    generate_on(3, 16);
    wait_budgets();
    wait_idle();

    reorder_and_duplicate_at_five();
    fct_on_way_at_injected_disconnect();
    disconnect_past_end();
    reorder_under_lane_stalls();
    reorder_against_table_writes();
    finish_run();
  endtask

  // REORDER UNDER LANE STALLS
  // Port 0 sends four short streams with every third packet held for reorder, and lane 0
  // refuses 45% of the words offered. The completion of a releasing packet then often comes back
  // before the held packet's header is whole on lane 0, and it still retires, because the entry
  // was written when the packet was generated. The last packet of the budget stays held while
  // the rule is switched off, and the next packet releases it with the injected flag.
  localparam int STALL_PACKETS = 60;

  task automatic reorder_under_lane_stalls();
    int counters[3] = '{S_RETIRED, S_STALE, S_TIMEOUT_INJ};
    int rise[3] = '{STALL_PACKETS + 1, 0, 0};
    logic [31:0] count_before[3];
    logic [31:0] value;
    int sent;

    pe_write(0, P_TIMEOUT, 32'h4000);
    for (int s = 0; s < 4; s++)
      stream(0, 20 + s, 1 + s % 3, s, 0, 0, 16'h0000, 16'h2000 + 16'(s));
    rule(0, 0, 0, 6'h00, MODE_NTH, 3, ACT_REORDER, 0);
    enable_streams(0, 64'hF << 20);
    foreach (counters[i])
      read_counter(0, counters[i], count_before[i]);
    sent = end_times[0].size();
    u_router.lane_ready_low_permille[0] = 450;
    generate_on(0, STALL_PACKETS);
    wait_budgets();
    wait_idle();
    if (end_times[0].size() - sent != STALL_PACKETS - 1)
      fail($sformatf("reorder under lane stalls: port 0 sent %0d of %0d packets, expected the last one held",
                     end_times[0].size() - sent, STALL_PACKETS));

    // Rule off with a packet held, then one more packet
    rule(0, 0, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    generate_on(0, 1);
    wait_budgets();
    wait_idle();
    u_router.lane_ready_low_permille[0] = 0;
    $display("reorder under lane stalls: port 0 sent %0d packets", end_times[0].size() - sent);
    foreach (counters[i]) begin
      read_counter(0, counters[i], value);
      if (value - count_before[i] != rise[i])
        fail($sformatf("reorder under lane stalls: port 0 %s rose by %0d, expected %0d", counter_name(counters[i]),
                       value - count_before[i], rise[i]));
    end
    pe_read(0, P_BUDGET, value);
    if (value != 0)
      fail($sformatf("reorder under lane stalls: port 0 PE_BUDGET reads %0d after the held packet went out, expected 0",
                     value));
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    pe_write(0, P_TIMEOUT, 256);
  endtask

  // REORDER AGAINST TABLE WRITES
  // As above with five header-only streams, while software writes a stored-only table word back
  // to back. When a held packet goes out, the next reorder packet can be ready with four STATE
  // write-backs pending, the oldest one due in that very cycle. A table write that takes the
  // SRAM in that cycle delays it, and the reorder packet must wait for it, or the oldest
  // stream's next packet repeats its sequence number. With five streams the reorder packet's
  // stream differs from those of the three write-backs that still wait for their headers.
  localparam int TABLE_WRITE_PACKETS = 300;

  task automatic reorder_against_table_writes();
    bit writing = 1;
    logic [63:0] word;

    pe_write(0, P_TIMEOUT, 32'h4000);
    for (int s = 0; s < 5; s++)
      stream(0, 40 + s, 1 + s % 3, 0, 0, 0, 16'h0000, 16'h4000 + 16'(s));
    rule(0, 0, 0, 6'h00, MODE_NTH, 3, ACT_REORDER, 0);
    enable_streams(0, 64'h1F << 40);
    pe_write(0, P_STREAM_ADDR, 4 * 50 + 2);
    pe_write(0, P_STREAM_LO, 32'h5050_0202);
    u_router.lane_ready_low_permille[0] = 450;
    generate_on(0, TABLE_WRITE_PACKETS);
    fork
      begin
        wait_budgets();
        writing = 0;
      end
      for (int k = 0; writing; k++)
        pe_write(0, P_STREAM_HI, 32'h5050_0000 + 32'(k));
    join
    rule(0, 0, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    generate_on(0, 1);
    wait_budgets();
    wait_idle();
    u_router.lane_ready_low_permille[0] = 0;
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    pe_write(0, P_TIMEOUT, 256);

    // Every write-back landed
    for (int s = 40; s < 45; s++) begin
      table_read(0, 4 * s + 1, word);
      if (word != state_word(u_sb.state_seq[0][s], u_sb.state_seed[0][s], u_sb.state_sent[0][s]))
        fail($sformatf("reorder against table writes: port 0 stream %0d STATE reads 0x%016h, expected 0x%016h", s, word,
                       state_word(u_sb.state_seq[0][s], u_sb.state_seed[0][s], u_sb.state_sent[0][s])));
    end
  endtask

  // REORDER 6,5,7 AND DUPLICATE 5,5,6
  // Port 2 holds sequence 5 of its stream 12 for port 1, and port 0 sends sequence 5 of its
  // stream 13 twice to port 3. With E = 5 at each receiver the unflagged packet that follows the
  // flagged ones is in order, so neither receiver counts an order fault.
  function automatic string arrivals(int q, int base, logic [7:0] global_stream);
    string text = "";
    for (int i = base; i < u_sb.arrival_log[q].size(); i++) begin
      if (u_sb.arrival_log[q][i][23:16] == global_stream) begin
        text = {text, $sformatf(" %0d", u_sb.arrival_log[q][i][15:0])};
        if (u_sb.arrival_log[q][i][24])
          text = {text, "*"};
      end
    end
    return text;
  endfunction

  task automatic reorder_and_duplicate_at_five();
    int receivers[2] = '{1, 3};
    logic [7:0] streams[2] = '{{2'd2, 6'd12}, {2'd0, 6'd13}};
    string expected[2] = '{" 0 1 2 3 4 6* 5* 7 8", " 0 1 2 3 4 5* 5* 6 7 8"};
    logic [31:0] count_before[2][3];
    logic [31:0] value;
    int base[2];
    string text;
    int counters[3] = '{S_ORDER_GAP, S_ORDER_OLD, S_RX_INJECTED};

    for (int r = 0; r < 5; r++)
      rule(0, r, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    for (int r = 0; r < 2; r++)
      rule(2, r, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    stream(2, 12, 1, 6, 0, 0, 16'h0000, 16'h1212);
    rule(2, 0, 12, 6'h3F, MODE_NTH, 6, ACT_REORDER, 0);
    enable_streams(2, 64'h1 << 12);
    stream(0, 13, 3, 6, 0, 0, 16'h0000, 16'h1313);
    rule(0, 0, 13, 6'h3F, MODE_NTH, 6, ACT_DUPLICATE, 0);
    enable_streams(0, 64'h1 << 13);
    for (int i = 0; i < 2; i++) begin
      pe_write(receivers[i], P_ERR_STATUS, 32'h4);
      foreach (counters[c])
        read_counter(receivers[i], counters[c], count_before[i][c]);
      base[i] = u_sb.arrival_log[receivers[i]].size();
    end
    generate_on(2, 9);
    generate_on(0, 9);
    wait_budgets();
    wait_idle();

    for (int i = 0; i < 2; i++) begin
      int q = receivers[i];
      text = arrivals(q, base[i], streams[i]);
      $display("%s at port %0d, E = 5:%s", (i == 0) ? "reorder" : "duplicate", q, text);
      if (text != expected[i])
        fail($sformatf("%s rule on port %0d: port %0d received%s (* injected)", (i == 0) ? "reorder" : "duplicate",
                       (i == 0) ? 2 : 0, q, text));
      foreach (counters[c]) begin
        read_counter(q, counters[c], value);
        if (value - count_before[i][c] != ((counters[c] == S_RX_INJECTED) ? 2 : 0))
          fail($sformatf("%s at E = 5: port %0d %s rose by %0d, expected %0d", (i == 0) ? "reorder 6,5,7" : "duplicate 5,5,6",
                         q, counter_name(counters[c]), value - count_before[i][c], (counters[c] == S_RX_INJECTED) ? 2 : 0));
      end
      pe_read(q, P_ERR_STATUS, value);
      if (value[E_ORDER])
        fail($sformatf("%s at E = 5: port %0d ERR_STATUS 0x%02h has the order bit set",
                       (i == 0) ? "reorder 6,5,7" : "duplicate 5,5,6", q, value[7:0]));
    end
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    pe_write(2, P_CTRL, CTRL_LINK_EN);
    rule(0, 0, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    rule(2, 0, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
  endtask

  // FCTS ON THEIR WAY AT AN INJECTED DISCONNECT
  // The router clears its counts 6 cycles after it sees each DISC from port 2 and sends one more
  // FCT at once, as a partner at the far end of the lane would. The port drops all of them, so
  // both sides agree on the credit after every restart.
  task automatic fct_on_way_at_injected_disconnect();
    int on_way = u_router.fcts_on_way[2];
    int disconnects = u_router.disconnects_seen[2];

    u_router.disc_delay[2] = 6;
    u_router.fct_on_disc[2] = 1'b1;
    stream(2, 14, 3, 20, 0, 0, 16'h0000, 16'h1414);
    rule(2, 0, 14, 6'h3F, MODE_NTH, 4, ACT_DISCONNECT, 20);
    rule(2, 1, 14, 6'h3F, MODE_NTH, 7, ACT_DISCONNECT, 5);
    enable_streams(2, 64'h1 << 14);
    generate_on(2, 16);
    wait_budgets();
    wait_idle();
    cycles(300);
    $display("%0d FCTs on their way at %0d disconnects of port 2", u_router.fcts_on_way[2] - on_way,
             u_router.disconnects_seen[2] - disconnects);
    if (u_router.fcts_on_way[2] == on_way)
      fail("no FCT was on its way to port 2 at an injected disconnect");
    check_lane_credit(2, "FCTs on their way at injected disconnects");
    u_router.disc_delay[2] = 0;
    u_router.fct_on_disc[2] = 1'b0;
  endtask

  // DISCONNECT RULE PAST THE END MARKER
  // PARAM 255 lies beyond every end marker, so the disconnect takes character E + 1 and its DISC
  // word follows the word that carries the EOP. Every packet of stream 20 (20 bytes) is followed
  // by one, so each starts in slot 0 after the quiet and has its last payload byte in slot 0.
  // Stream 21 (random lengths) has one after every second packet. Every packet goes out whole and
  // retires.
  localparam int PAST_END_PACKETS = 16;

  task automatic disconnect_past_end();
    int counters[3] = '{S_RETIRED, S_TIMEOUT_INJ, S_DISCONNECTS};
    logic [31:0] count_before[3];
    logic [31:0] value;
    int disconnects = u_router.disconnects_seen[2];
    int sent = end_times[2].size();
    int fired;

    stream(2, 20, 3, 20, 0, 0, 16'h0000, 16'h2020);
    stream(2, 21, 3, 0, 1, 0, 16'h0000, 16'h2121);
    rule(2, 0, 20, 6'h3F, MODE_NTH, 1, ACT_DISCONNECT, 255);
    rule(2, 1, 21, 6'h3F, MODE_NTH, 2, ACT_DISCONNECT, 255);
    enable_streams(2, 64'h3 << 20);
    foreach (counters[i])
      read_counter(2, counters[i], count_before[i]);
    generate_on(2, PAST_END_PACKETS);
    wait_budgets();
    wait_idle();

    fired = u_sb.rule_fired[2][0] + u_sb.rule_fired[2][1];
    $display("disconnect past the end marker: port 2 sent %0d packets, %0d of them followed by DISC",
             end_times[2].size() - sent, fired);
    if (end_times[2].size() - sent != PAST_END_PACKETS || fired < PAST_END_PACKETS / 2)
      fail($sformatf("disconnect past the end marker: port 2 sent %0d whole packets with %0d rule firings, expected %0d and at least %0d",
                     end_times[2].size() - sent, fired, PAST_END_PACKETS, PAST_END_PACKETS / 2));
    if (u_router.disconnects_seen[2] - disconnects != fired)
      fail($sformatf("disconnect past the end marker: the router saw %0d disconnects from port 2, the rules fired %0d times",
                     u_router.disconnects_seen[2] - disconnects, fired));
    foreach (counters[i]) begin
      automatic int rise = (counters[i] == S_RETIRED) ? PAST_END_PACKETS : (counters[i] == S_DISCONNECTS) ? fired : 0;
      read_counter(2, counters[i], value);
      if (value - count_before[i] != rise)
        fail($sformatf("disconnect past the end marker: port 2 %s rose by %0d, expected %0d", counter_name(counters[i]),
                       value - count_before[i], rise));
    end
    rule(2, 0, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    rule(2, 1, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    pe_write(2, P_CTRL, CTRL_LINK_EN);
  endtask

  // DISCONNECT
  task automatic read_counter(int p, int c, output logic [31:0] value);
    reg_write(R_STAT_INDEX, 64 * p + c);
    reg_read(R_STAT_LO, value);
  endtask

  // FCTs placed on port 0's receive pins around a disconnect in cycle D. Each FCT is taken two
  // cycles after its word, one per cycle. Taken before D - 1 it counts and is then zeroed, taken
  // later it is dropped unless its word was at D + 15 or later.
  task automatic placed_fcts(longint d, longint words[$], logic [31:0] received, string what);
    logic [31:0] now_received;
    logic [31:0] status;
    longint take = 0;
    int counted = 0;
    int kept = 0;

    foreach (words[i]) begin
      take = (take >= words[i] + 2) ? take + 1 : words[i] + 2;
      if (take <= d - 2)
        counted++;
      else if (words[i] >= d + 15) begin
        counted++;
        kept++;
      end
    end
    foreach (words[i])
      u_router.planned_fct[0].push_back(words[i]);
    while (now() < d + 40 || now() < words[$] + 8)
      @(posedge clk);
    if (u_sb.disc_event[0] != d)
      fail($sformatf("%s: port 0 showed the disconnect in cycle %0d, expected D = %0d", what, u_sb.disc_event[0], d));
    pe_read(0, P_STATUS, status);
    read_counter(0, S_FCT_RECEIVED, now_received);
    if (status[13:4] != 10'(64 * kept) || u_router.granted[0] != 64 * kept || u_sb.credit_mirror[0] != 64 * kept)
      fail($sformatf("%s: port 0 transmit credit %0d after the disconnect, the router holds %0d, expected %0d",
                     what, status[13:4], u_router.granted[0], 64 * kept));
    if (now_received - received != counted)
      fail($sformatf("%s: FCT_RECEIVED of port 0 rose by %0d, expected %0d", what, now_received - received, counted));
    cycles(120);
  endtask

  task automatic test_disconnect();
    int fcts;
    logic [8:0] chars[$];
    logic [31:0] value;
    longint d;
    longint start;
    longint latency;
    int packets;
    int grant;
    int target;
    int unseen;
    logic [8:0] raw[$];

    watchdog_cycles = 80000;
    reset_both();
    for (int p = 0; p < 4; p++)
      pe_write(p, P_TIMEOUT, 256);
    cycles(300);

    // Eight FCTs outstanding at port 1, then DISC from the router
    if (u_router.credit[1] != 512)
      fail($sformatf("port 1 has granted %0d characters before the disconnect, expected 512", u_router.credit[1]));
    fcts = u_router.fct_from_port[1];
    u_router.send_disc(1);
    cycles(220);
    if (u_router.fct_from_port[1] - fcts != 8)
      fail($sformatf("port 1 sent %0d FCTs after restarting, expected 8", u_router.fct_from_port[1] - fcts));
    stream(0, 0, 1, 54, 0, 0, 16'h0000, 16'hBEEF);
    enable_streams(0, 64'h1);
    generate_on(0, 12);
    wait_budgets();
    wait_idle();

    // Runts at the highest rate into port 2
    for (int k = 0; k < 300; k++) begin
      chars = '{{1'b0, 8'(k)}, C_EOP};
      u_router.inject_packet(2, chars);
    end
    for (int k = 0; k < 20; k++) begin
      chars.delete();
      for (int i = 0; i < 7; i++)
        chars.push_back({1'b0, 8'(k + i)});
      chars.push_back(C_EEP);
      u_router.inject_packet(2, chars);
    end
    wait_idle();

    // Ready held low across a disconnect and across a link error
    stream(3, 0, 0, 54, 0, 0, 16'h0000, 16'hC0DE);
    enable_streams(3, 64'h1);
    generate_on(3);
    cycles(200);
    u_router.hold_ready[3] = 1'b1;
    @(posedge clk);
    u_router.send_disc(3);
    cycles(7);
    u_router.hold_ready[3] = 1'b0;
    cycles(300);
    u_router.hold_ready[3] = 1'b1;
    @(posedge clk);
    u_router.send_invalid(3);
    cycles(7);
    u_router.hold_ready[3] = 1'b0;
    cycles(200);
    pe_write(3, P_CTRL, CTRL_LINK_EN);
    wait_idle();

    // Credit error: an FCT beyond eight outstanding
    u_router.send_fct_overflow(2);
    cycles(200);

    // Software takes the link down and up again
    fcts = u_router.fct_from_port[1];
    pe_write(1, P_CTRL, 32'h0);
    cycles(500);
    if (u_router.fct_from_port[1] != fcts)
      fail($sformatf("port 1 sent %0d FCTs with LINK_EN clear", u_router.fct_from_port[1] - fcts));
    pe_read(1, P_STATUS, value);
    if (value[0])
      fail("PE_STATUS reports the link running with LINK_EN clear");
    pe_write(1, P_CTRL, CTRL_LINK_EN);
    cycles(200);
    if (u_router.fct_from_port[1] - fcts != 8)
      fail($sformatf("port 1 sent %0d FCTs after LINK_EN was set again, expected 8", u_router.fct_from_port[1] - fcts));

    // FCTs around a DISC from the router, on the pins from D - 6 to D + 18. The router returns
    // no FCTs of its own to port 0, which generates nothing, so the port's transmit credit after
    // the quiet is the FCTs kept. A first disconnect clears the credit that port 0 holds.
    u_router.fct_stop[0] = 1'b1;
    u_router.send_disc(0);
    cycles(150);
    for (int offset = -6; offset <= 18; offset++) begin
      read_counter(0, S_FCT_RECEIVED, value);
      d = now() + 10;
      u_router.planned_disc[0] = d - 3;
      placed_fcts(d, '{d + offset}, value,
                  $sformatf("FCT at D %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
    end

    // A backlog at D: two FCTs in each word from D - 6 to D - 4, and the edge of the window
    read_counter(0, S_FCT_RECEIVED, value);
    d = now() + 10;
    u_router.planned_disc[0] = d - 3;
    placed_fcts(d, '{d - 6, d - 6, d - 5, d - 5, d - 4, d - 4, d + 14, d + 15}, value, "backlog at D");

    // A disconnect that the port starts, LINK_EN cleared, with FCTs at D - 3 and D - 2. The
    // first write measures the time from the request to D.
    @(posedge axi_aclk);
    #1;
    start = now();
    pe_write(0, P_CTRL, 32'h0);
    cycles(20);
    latency = u_sb.disc_event[0] - start;
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    cycles(200);
    read_counter(0, S_FCT_RECEIVED, value);
    @(posedge axi_aclk);
    #1;
    start = now();
    fork
      pe_write(0, P_CTRL, 32'h0);
      placed_fcts(start + latency, '{start + latency - 3, start + latency - 2, start + latency + 15}, value,
                  "LINK_EN cleared");
    join
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    cycles(200);

    // The word carrying header character 8 held and withdrawn at a DISC from the router, in
    // back-to-back packets of one stream: the header is not whole, so the stream's next packet
    // carries the same number. Entries abandoned unseen are counted as in test=registers, with
    // the timeout raised so that they stay in flight. The generator has also prepared the next
    // packet from the cut packet's write-back, so two are allowed per cut, for three lost-packet
    // timeouts with the cut packet.
    pe_write(3, P_TIMEOUT, 32'h4000);
    stream(3, 1, 0, 1, 0, 0, 16'h0000, 16'h3C3C);
    enable_streams(3, 64'h2);
    pe_read(3, P_INFLIGHT, value);
    unseen = value - u_sb.inflight_now(3);
    for (int k = 0; k < 4; k++) begin
      generate_on(3);
      cycles(37 + 7 * k);
      u_router.stall_header_end[3] = 1'b1;
      cycles(40);
      pe_write(3, P_CTRL, CTRL_LINK_EN);
      wait_idle();
      pe_read(3, P_INFLIGHT, value);
      $display("withdrawn header %0d: D = %0d after %0d characters, %0d entries abandoned unseen", k,
               u_sb.disc_event[3], u_sb.last_cut_chars[3], value - u_sb.inflight_now(3) - unseen);
      if (u_sb.last_cut_extra[3] != u_sb.stalled_cut_extra)
        fail($sformatf("withdrawn header %0d: the disconnect did not withdraw the word carrying header character 8", k));
      if (value - u_sb.inflight_now(3) - unseen > u_sb.stalled_cut_extra)
        fail($sformatf("withdrawn header %0d after %0d characters left %0d entries abandoned unseen, more than %0d", k,
                       u_sb.last_cut_chars[3], value - u_sb.inflight_now(3) - unseen, u_sb.stalled_cut_extra));
      u_sb.last_cut_extra[3] = 0;
      unseen = value - u_sb.inflight_now(3);
    end
    pe_write(3, P_TIMEOUT, 256);
    cycles(8192 + 600);

    // Credit error with G at 1: the second counted character of a word. Port 2's transmitter
    // holds the first word of a packet, so it sends no FCT and its G only falls.
    u_router.hold_ready[2] = 1'b1;
    stream(2, 0, 1, 10, 0, 0, 16'h0000, 16'h2B2B);
    enable_streams(2, 64'h1);
    generate_on(2, 1);
    cycles(40);
    pe_read(2, P_STATUS, value);
    grant = value[25:16];
    if (grant != u_sb.grant_mirror[2])
      fail($sformatf("port 2 PE_STATUS gives G %0d, the bench counts %0d", grant, u_sb.grant_mirror[2]));
    raw.delete();
    if (grant % 2 == 0)
      raw.push_back(C_NULL);
    target = raw.size() + grant + 1;
    for (int k = 0; raw.size() < target; k++) begin
      logic [15:0] seed_value = 16'h2C00 + 16'(k);
      logic [8:0] packet[$] = '{{1'b0, 8'h01}, {1'b0, 8'd40}, {1'b0, 8'h00}, {1'b0, 8'(k)}, {1'b0, 8'h00},
                                {1'b0, 8'(200 + k)}, {1'b0, seed_value[15:8]}, {1'b0, seed_value[7:0]}};
      for (int i = 0; i < 40; i++)
        packet.push_back({1'b0, payload_byte(seed_value, i)});
      packet.push_back(C_EOP);
      while (packet.size() > 0 && raw.size() < target)
        raw.push_back(packet.pop_front());
    end
    for (int i = 0; i < raw.size(); i += 2)
      u_router.raw_words[2].push_back({raw[i + 1], raw[i]});
    cycles(raw.size() / 2 + 20);
    u_router.hold_ready[2] = 1'b0;
    cycles(200);

    // Port 0 spends the 64 characters that it holds and no more, then credit flows again
    packets = end_times[0].size();
    stream(0, 2, 1, 54, 0, 0, 16'h0000, 16'h0DD5);
    enable_streams(0, 64'h4);
    generate_on(0, 3);
    cycles(600);
    if (end_times[0].size() != packets + 1 || u_router.granted[0] != 0)
      fail($sformatf("port 0 sent %0d packets on 64 characters of credit, and the router holds %0d",
                     end_times[0].size() - packets, u_router.granted[0]));
    u_router.fct_stop[0] = 1'b0;
    wait_budgets();
    held_for_credit_at_disconnect();
    finish_run();
  endtask

  // PACKETS HELD FOR CREDIT AT A DISCONNECT
  // The router returns no FCTs to port 1 and each round grants one by hand, so port 1 sends one
  // 64-character packet and holds the next one for credit with nothing of it loaded, while
  // another waits behind it and a third is prepared. A DISC from the router then ends the round.
  // All three must be sent again after the quiet with the same tags and entries, so the port
  // sends its whole budget, every entry retires and none times out. Streams 6 and 7 take turns
  // with a corrupt and a truncate rule on every packet, and a packet prepared again after the
  // disconnect must keep its corrupt position or truncation length. Each round moves the held
  // packet one place further along the port's packet sequence.
  localparam int HELD_ROUNDS = 8;
  localparam int HELD_BUDGET = HELD_ROUNDS + 4;

  task automatic held_for_credit_at_disconnect();
    int counters[3] = '{S_RETIRED, S_TIMEOUT, S_TIMEOUT_INJ};
    int rise[3] = '{HELD_BUDGET, 0, 0};
    logic [31:0] count_before[3];
    logic [31:0] value;
    int sent;
    int sent_before;

    // Port 1 starts from zero credit. The timeout is raised so that no held entry expires.
    wait_idle();
    pe_write(1, P_TIMEOUT, 32'h4000);
    u_router.fct_stop[1] = 1'b1;
    u_router.send_disc(1);
    cycles(150);
    stream(1, 6, 3, 54, 0, 0, 16'h0000, 16'h6A6A);
    stream(1, 7, 3, 60, 0, 0, 16'h0000, 16'h7B7B);
    rule(1, 0, 6, 6'h3F, MODE_NTH, 1, ACT_CORRUPT, 200);
    rule(1, 1, 7, 6'h3F, MODE_NTH, 1, ACT_TRUNCATE, 54);
    enable_streams(1, 64'hC0);
    foreach (counters[i])
      read_counter(1, counters[i], count_before[i]);
    sent = end_times[1].size();
    generate_on(1, HELD_BUDGET);
    cycles(100);

    for (int k = 0; k < HELD_ROUNDS; k++) begin
      sent_before = end_times[1].size();
      u_sb.generation_waiting[1] = 1;
      u_router.control_queue[1].push_back(C_FCT);
      u_router.granted[1] += 64;
      for (int n = 0; n < 200 && end_times[1].size() == sent_before; n++)
        @(posedge clk);
      cycles(20);
      if (end_times[1].size() != sent_before + 1)
        fail($sformatf("held for credit, round %0d: port 1 sent %0d packets on one FCT, expected 1", k,
                       end_times[1].size() - sent_before));
      u_router.send_disc(1);
      cycles(150);
    end

    // Credit flows again and the rest of the budget goes out
    u_router.fct_stop[1] = 1'b0;
    wait_budgets();
    wait_idle();
    $display("held for credit: port 1 sent %0d packets of a budget of %0d across %0d disconnects",
             end_times[1].size() - sent, HELD_BUDGET, HELD_ROUNDS);
    if (end_times[1].size() - sent != HELD_BUDGET)
      fail($sformatf("held for credit: port 1 sent %0d packets of a budget of %0d, so a packet held at a disconnect was lost",
                     end_times[1].size() - sent, HELD_BUDGET));
    foreach (counters[i]) begin
      read_counter(1, counters[i], value);
      if (value - count_before[i] != rise[i])
        fail($sformatf("held for credit: port 1 %s rose by %0d, expected %0d", counter_name(counters[i]),
                       value - count_before[i], rise[i]));
    end
    pe_read(1, P_INFLIGHT, value);
    if (value != 0)
      fail($sformatf("held for credit: port 1 PE_INFLIGHT reads %0d with every packet retired, expected 0", value));
    rule(1, 0, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    rule(1, 1, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    pe_write(1, P_CTRL, CTRL_LINK_EN);
    pe_write(1, P_TIMEOUT, 256);
  endtask

  // STATISTICS
  task automatic test_stats();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] hi;
    int gap_base[4];

    watchdog_cycles = 60000;
    reset_both();
    stream(0, 0, 1, 63, 0, 0, 16'h0000, 16'hA5A5);
    enable_streams(0, 64'h1);
    stream(2, 0, 3, 0, 0, 0, 16'h0000, 16'h5A5A);
    enable_streams(2, 64'h1);
    generate_on(0);
    generate_on(2);
    cycles(300);

    // Poll TX_CHARS of port 0 at two events per cycle
    reg_write(R_STAT_INDEX, 64 * 0 + S_TX_CHARS);
    previous = 0;
    for (int k = 0; k < 40; k++) begin
      reg_read(R_STAT_LO, value);
      if (value < previous)
        fail($sformatf("TX_CHARS of port 0 fell from %0d to %0d", previous, value));
      previous = value;
      reg_read(R_STAT_HI, hi);
      if (hi != 0)
        fail($sformatf("TX_CHARS of port 0 bits 63:32 read 0x%08h", hi));
    end

    // Poll RX_PACKETS of port 3 (header-only packets, the highest packet rate)
    reg_write(R_STAT_INDEX, 64 * 3 + S_RX_PACKETS);
    previous = 0;
    for (int k = 0; k < 30; k++) begin
      reg_read(R_STAT_LO, value);
      if (value < previous)
        fail($sformatf("RX_PACKETS of port 3 fell from %0d to %0d", previous, value));
      previous = value;
    end

    // Clear in traffic, then poll again
    reg_write(R_STAT_CLEAR, 64 * 0 + S_TX_CHARS);
    reg_write(R_STAT_INDEX, 64 * 0 + S_TX_CHARS);
    previous = 0;
    for (int k = 0; k < 20; k++) begin
      reg_read(R_STAT_LO, value);
      if (value < previous)
        fail($sformatf("TX_CHARS of port 0 fell from %0d to %0d after a clear", previous, value));
      if (k == 0 && value > 400)
        fail($sformatf("TX_CHARS of port 0 read %0d just after a clear", value));
      previous = value;
    end
    reg_write(R_STAT_CLEAR, 64 * 1 + S_RX_CHARS);
    reg_write(R_STAT_CLEAR, 64 * 3 + S_RX_PACKETS);
    reg_write(R_STAT_CLEAR, 64 * 2 + S_FCT_RECEIVED);
    cycles(500);
    reg_write(R_STAT_CLEAR, 64 * 1 + S_RX_PAYLOAD);
    reg_write(R_STAT_INDEX, 64 * 1 + S_RX_PAYLOAD);
    reg_expect(R_STAT_LO, 32'h0, "RX_PAYLOAD of port 1 after a clear");
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    pe_write(2, P_CTRL, CTRL_LINK_EN);
    wait_idle();

    // Completions to their own port, every rule counting, corrupt and truncate on odd lengths
    for (int p = 0; p < 4; p++) begin
      stream(p, 0, p, 1, 0, 0, 16'h0000, 16'h6100 + 16'(p));
      stream(p, 1, p, 13, 0, 0, 16'h0000, 16'h6200 + 16'(p));
      for (int r = 0; r < 6; r++)
        rule(p, r, 0, 6'h3F, MODE_NTH, r + 2, ACT_NONE, 0);
      rule(p, 6, 1, 6'h3F, MODE_NTH, 3, ACT_CORRUPT, 200);
      rule(p, 7, 1, 6'h3F, MODE_NTH, 4, ACT_TRUNCATE, 100);
      enable_streams(p, 64'h3);
    end
    for (int p = 0; p < 4; p++)
      generate_on(p, 48);
    wait_budgets();
    wait_idle();

    // One stream alone at GAP 0 sends a header-only packet every 5.0 cycles, measured on
    // lanes that carry only packets
    for (int half = 0; half < 2; half++) begin
      int base[2];
      for (int i = 0; i < 2; i++) begin
        int p = 2 * half + i;
        stream(p, 2, (p + 2) % 4, 0, 0, 0, 16'h0000, 16'h6300 + 16'(p));
        enable_streams(p, 64'h4);
      end
      for (int i = 0; i < 2; i++) begin
        base[i] = end_times[2 * half + i].size();
        generate_on(2 * half + i);
      end
      for (int i = 0; i < 2; i++) begin
        int p = 2 * half + i;
        while (end_times[p].size() < base[i] + 8 + 33)
          @(posedge clk);
        if (end_times[p][base[i] + 8 + 32] - end_times[p][base[i] + 8] > 5 * 32)
          fail($sformatf("port %0d sent 32 header-only packets of one stream in %0d cycles, expected 160", p,
                         end_times[p][base[i] + 8 + 32] - end_times[p][base[i] + 8]));
      end
      for (int i = 0; i < 2; i++)
        pe_write(2 * half + i, P_CTRL, CTRL_LINK_EN);
      wait_idle();
    end

    // GAP 40 on stream 25 of every port
    for (int p = 0; p < 4; p++) begin
      stream(p, 25, (p + 1) % 4, 0, 0, 40, 16'h0000, 16'h6400 + 16'(p));
      enable_streams(p, 64'h1 << 25);
    end
    for (int p = 0; p < 4; p++) begin
      gap_base[p] = start_times[p].size();
      generate_on(p, 6);
    end
    wait_budgets();
    wait_idle();
    for (int p = 0; p < 4; p++)
      for (int k = gap_base[p] + 1; k < start_times[p].size(); k++)
        if (start_times[p][k] - start_times[p][k - 1] < 36 || start_times[p][k] - start_times[p][k - 1] > 65)
          fail($sformatf("port %0d: a stream with GAP 40 started packets %0d cycles apart", p,
                         start_times[p][k] - start_times[p][k - 1]));
    finish_run();
    scan_shift();
  endtask

  // SCAN SHIFT AT 25 MHZ
  // A random marker goes into every chain, and each chain's latency is where its marker comes out.
  // The latency is measured because the chains are one flop per partition in RTL and about 4,000
  // flops after scan insertion, and not all of the same length there.
  localparam int SCAN_MARKER = 64;      // marker bits per chain
  localparam int SCAN_LIMIT = 5000;     // longest chain accepted, in shift cycles
  localparam int SCAN_MIN = 4;          // one flop in each partition

  task automatic scan_shift();
    realtime functional_period = period_ns;
    logic [SCAN_MARKER-1:0] marker[8];
    logic [SCAN_MARKER-1:0] window[8];
    logic [7:0] applied[$];
    int latency[8];
    int located = 0;
    int confirmed_at = 0;               // every chain has repeated a whole marker by this shift
    int mismatches = 0;
    string text = "";

    for (int k = 0; k < 8; k++) begin
      marker[k] = {$urandom, $urandom};
      window[k] = '0;
      latency[k] = -1;
    end

    // Scan flops hold the functional state, so no pin is judged until the next reset
    @(negedge clk);
    armed = 0;
    u_sb.armed = 0;
    u_router.armed = 0;
    period_ns = 40.0;
    scan_clocks = 1;
    test_mode = 1'b1;
    scan_en = 1'b1;

    // scan_out at negedge n shows scan_in of negedge n - latency
    for (int n = 0; n < SCAN_LIMIT + 2 * SCAN_MARKER; n++) begin
      if (n > 0)
        @(negedge clk);
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out 0x%02h is unknown at shift %0d", scan_out, n));
        break;
      end
      for (int k = 0; k < 8; k++) begin
        window[k] = {window[k][SCAN_MARKER-2:0], scan_out[k]};
        if (latency[k] > 0 && scan_out[k] != applied[n - latency[k]][k]) begin
          mismatches++;
          fail($sformatf("chain %0d: scan_out %0d at shift %0d, scan_in was %0d %0d shifts before", k, scan_out[k],
                         n, applied[n - latency[k]][k], latency[k]));
        end else if (latency[k] < 0 && n >= SCAN_MARKER - 1 && window[k] == marker[k]) begin
          latency[k] = n + 1 - SCAN_MARKER;
          located++;
          confirmed_at = n + SCAN_MARKER;
        end
      end
      if (located == 8 && n >= confirmed_at)
        break;
      if (n >= SCAN_LIMIT + SCAN_MARKER - 1 && located < 8)
        break;

      scan_in = 8'($urandom);
      if (n < SCAN_MARKER)
        for (int k = 0; k < 8; k++)
          scan_in[k] = marker[k][SCAN_MARKER - 1 - n];
      applied.push_back(scan_in);
    end

    for (int k = 0; k < 8; k++) begin
      text = {text, $sformatf(" %0d", latency[k])};
      if (latency[k] < 0)
        fail($sformatf("chain %0d: the marker did not come out within %0d shift cycles", k, SCAN_LIMIT));
      else if (latency[k] < SCAN_MIN)
        fail($sformatf("chain %0d: latency of %0d shift cycles, below %0d", k, latency[k], SCAN_MIN));
    end
    $display("scan chains 0 to 7: latency%s shift cycles, %0d shifts, %0d mismatches", text, applied.size(),
             mismatches);

    // Functional mode and a reset re-arm the checks
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    scan_clocks = 0;
    period_ns = functional_period;
    reset_both();
    cycles(FIRST_FCT_EDGE + 80);
  endtask

  // TIME-CODES
  task automatic test_timecode();
    int ticks;
    int delay;
    watchdog_cycles = 80000;
    reset_both();
    for (int p = 0; p < 4; p++) begin
      stream(p, 0, (p + 1) % 4, 40, 0, 60, 16'h0000, 16'h1357 + 16'(p));
      enable_streams(p, 64'h1);
    end
    for (int p = 0; p < 4; p++)
      generate_on(p);
    cycles(300);

    // Internal timer, master port 2
    reg_write(R_TC_PERIOD, 300);
    reg_write(R_TC_CTRL, 32'h4 | 32'h2);
    cycles(1000);
    u_router.fct_stop[2] = 1'b1;
    cycles(1400);
    u_router.fct_stop[2] = 1'b0;

    // Periods below 64 act as 64
    reg_write(R_TC_PERIOD, 10);
    cycles(400);
    reg_write(R_TC_PERIOD, 300);

    // Errors seen by the ports
    u_router.tc_drop_next[1] = 1'b1;
    cycles(300);
    u_router.tc_duplicate_next[3] = 1'b1;
    cycles(300);
    u_router.tc_wrong_next[0] = 1'b1;
    cycles(300);
    u_router.tc_reflect = 1'b1;
    cycles(300);
    u_router.tc_reflect = 1'b0;
    cycles(300);

    // Tick pin, master port 0; MASTER changes only while EN is 0
    reg_write(R_TC_CTRL, 32'h0);
    cycles(300);
    reg_write(R_TC_CTRL, 32'h8 | 32'h4 | 32'h0);
    for (int k = 0; k < 5; k++) begin
      ticks = u_sb.tc_ticks;
      @(posedge clk);
      #(period_ns * 0.2);
      tc_tick = 1'b1;
      @(posedge clk);
      delay = 0;
      while (!tc_valid && delay < 10) begin
        @(posedge clk);
        delay++;
      end
      if (delay != 2)
        fail($sformatf("tc_valid %0d cycles after the first cycle with tc_tick at 1, expected 2", delay));
      cycles(20);
      if (u_sb.tc_ticks != ticks + 1)
        fail($sformatf("tc_tick rising gave %0d time-codes within 20 cycles", u_sb.tc_ticks - ticks));
      cycles(60);
      #(period_ns * 0.2);
      tc_tick = 1'b0;
      cycles(200);
    end

    // A late code, and a tick while a code is still owed
    u_router.tc_delay[3] = 300;
    ticks = u_sb.tc_ticks;
    tc_tick = 1'b1;
    cycles(400);
    tc_tick = 1'b0;
    u_router.tc_delay[3] = 150;
    cycles(10);
    tc_tick = 1'b1;
    cycles(100);
    tc_tick = 1'b0;
    cycles(10);
    tc_tick = 1'b1;
    cycles(400);
    u_router.tc_delay[3] = 0;
    tc_tick = 1'b0;

    // Ticks while TC_CTRL.EN is 0 are ignored
    reg_write(R_TC_CTRL, 32'h8);
    ticks = u_sb.tc_ticks;
    for (int k = 0; k < 3; k++) begin
      cycles(50);
      tc_tick = 1'b1;
      cycles(50);
      tc_tick = 1'b0;
    end
    cycles(50);
    if (u_sb.tc_ticks != ticks)
      fail("tc_tick started a time-code with TC_CTRL.EN clear");

    // Every time value through master port 0, from the internal timer at its shortest period
    reg_write(R_TC_PERIOD, 64);
    reg_write(R_TC_CTRL, 32'h4);
    ticks = u_sb.tc_ticks;
    for (int n = 0; n < 64 * 70 && u_sb.tc_ticks < ticks + 65; n++)
      @(posedge clk);
    if (u_sb.tc_ticks < ticks + 65)
      fail($sformatf("master port 0 sent %0d time-codes in %0d cycles at TC_PERIOD 64", u_sb.tc_ticks - ticks, 64 * 70));
    cycles(100);
    finish_run();
  endtask

  // CORE RESET
  logic [63:0] old_word;
  logic [63:0] new_word;

  task automatic measure_table_write(int p, int word, output int duration);
    longint start;
    pe_write(p, P_STREAM_ADDR, word);
    pe_write(p, P_STREAM_LO, 32'h0);
    start = now();
    pe_write(p, P_STREAM_HI, 32'h0);
    duration = now() - start;
  endtask

  task automatic ring_traffic(int length, int gap);
    for (int p = 0; p < 4; p++) begin
      enable_streams(p, 64'h1);
      generate_on(p);
    end
  endtask

  localparam int HELD = 6;

  // CORE RESET WITH THE PARTNER'S COUNTS KEPT
  // Port 3 idles with eight FCTs granted each way and no word on offer while ports 0 to 2 send
  // in a ring. The router is not reset with the core and clears its counts only on the DISC
  // that opens the release, after which both sides must agree and traffic must run again.
  task automatic reset_with_partner_counts();
    int sent[4];
    int delivered[4];
    logic [31:0] value;

    for (int p = 0; p < 3; p++) begin
      stream(p, 1, (p + 1) % 3, 30, 0, 0, 16'h0200 + 16'(p), 16'h3141 + 16'(p));
      enable_streams(p, 64'h2);
      generate_on(p);
    end
    stream(3, 1, 0, 30, 0, 0, 16'h0300, 16'h2718);
    cycles(1500);
    @(negedge clk);
    if (u_router.credit[3] != 512 || u_router.granted[3] != 512 || tx_valid[3] || rx_valid[3])
      fail($sformatf("lane 3 before the core reset: router credit %0d, granted %0d, tx_valid %0d, rx_valid %0d, expected 512, 512, 0, 0",
                     u_router.credit[3], u_router.granted[3], tx_valid[3], rx_valid[3]));
    if (end_times[0].size() == 0 || u_router.packets_out[1] == 0)
      fail("no traffic on ports 0 to 2 before the core reset");
    core_reset_pulse(8);

    // Port 3 grants eight FCTs again from the expected-sequence clear on, and no more
    cycles(400);
    if (u_router.credit[3] != 512)
      fail($sformatf("router holds %0d credit for port 3 after the release, expected 512", u_router.credit[3]));
    check_lane_credit(3, "core reset with the partner's counts kept");

    // Traffic again from the stream table as it stands
    for (int p = 0; p < 4; p++) begin
      sent[p] = end_times[p].size();
      delivered[p] = u_router.packets_out[p];
      enable_streams(p, 64'h2);
      generate_on(p);
    end
    cycles(1500);
    for (int p = 0; p < 4; p++) begin
      if (end_times[p].size() - sent[p] < 10)
        fail($sformatf("port %0d sent %0d packets in 1,500 cycles after a core reset with the partner's counts kept", p,
                       end_times[p].size() - sent[p]));
      if (p < 3 && u_router.packets_out[p] - delivered[p] < 10)
        fail($sformatf("port %0d received %0d packets in 1,500 cycles after a core reset with the partner's counts kept", p,
                       u_router.packets_out[p] - delivered[p]));
      pe_read(p, P_ERR_STATUS, value);
      if (value[E_LINK])
        fail($sformatf("port %0d counted a link or credit error after a core reset with the partner's counts kept", p));
    end
    check_no_false_errors("core reset with the partner's counts kept");
    for (int p = 0; p < 4; p++)
      pe_write(p, P_CTRL, CTRL_LINK_EN);
    wait_idle();
    for (int p = 0; p < 4; p++)
      check_lane_credit(p, "idle after a core reset with the partner's counts kept");
  endtask

  // WRITE PENDING AT A CORE RESET
  // A ROUTE_DATA write whose address and data handshakes have just completed is cut by a core
  // reset, after an odd or even number of writes and reads since both domains left reset. It
  // answers SLVERR and is not executed, neither before the reset nor after it, where ROUTE_INDEX
  // is 0. The first access after the release is served normally.
  task automatic write_pending_at_core_reset(bit writes_odd, bit reads_odd);
    logic [2:0] resp;
    logic [31:0] kept = 32'hA5C3_0000 | 32'(2 * writes_odd + reads_odd);
    logic [31:0] entry_zero = 32'h0F0F_1200 | 32'(2 * writes_odd + reads_odd);
    int unsigned writes;
    int unsigned reads;
    string what = $sformatf("write pending at a core reset after %s writes and %s reads",
                            writes_odd ? "odd" : "even", reads_odd ? "odd" : "even");

    reset_both();
    writes = u_axi.write_count;
    reads = u_axi.read_count;
    route(0, entry_zero);
    route(9, kept);
    if ((u_axi.write_count - writes) % 2 != writes_odd)
      reg_write(R_TC_BOUND, 32'h100);
    if ((u_axi.read_count - reads) % 2 != reads_odd)
      reg_expect(R_ID, ID_VALUE, "ID");
    @(posedge axi_aclk);
    fork
      write_resp(R_ROUTE_DATA, ~kept, resp);
      begin
        do
          @(posedge axi_aclk);
        while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready));
        #(period_ns * 0.3);
        rst_n = 1'b0;
      end
    join
    if (resp != 3'b010)
      fail($sformatf("%s: answered %0d, expected SLVERR", what, resp));
    cycles(8);
    #(period_ns * 0.4);
    rst_n = 1'b1;

    // First cycle after the synchronized release
    @(posedge clk);
    @(posedge clk);
    @(posedge axi_aclk);
    reg_write(R_ROUTE_INDEX, 9);
    reg_expect(R_ROUTE_DATA, kept, {what, ": ROUTE_DATA entry 9"});
    reg_write(R_ROUTE_INDEX, 0);
    reg_expect(R_ROUTE_DATA, entry_zero, {what, ": ROUTE_DATA entry 0"});
    u_sb.route_table[9] = kept;
  endtask

  // ANSWERS TO ACCESSES AT A CORE RESET
  // A read of ID or a write of TC_BOUND is requested at an aclk edge, and rst_n falls j clk cycles
  // and 3 ns later, j = 0 to 5. The handshake then comes at edge 2 of the reset
  // (j = 0, 1), at edge 1 (j = 2, 3) or before the fall (j = 4, 5). Each access answers SLVERR,
  // and the AXI response check judges when.
  task automatic answers_at_core_reset();
    logic [2:0] resp;
    logic [31:0] value;
    int unsigned judged[3] = reset_answers_judged;

    for (int write = 0; write < 2; write++) begin
      for (int j = 0; j < 6; j++) begin
        @(posedge axi_aclk);
        fork
          if (write)
            write_resp(R_TC_BOUND, 32'h200, resp);
          else
            u_axi.read(R_ID, value, resp);
          begin
            cycles(j);
            #(period_ns * 0.3);
            rst_n = 1'b0;
          end
        join
        if (resp != 3'b010 || (!write && value != 0))
          fail($sformatf("%s with rst_n falling %0d clk edges after the request: answered %0d with 0x%08h, expected SLVERR and 0",
                         write ? "write of TC_BOUND" : "read of ID", j, resp, write ? 32'h0 : value));
        cycles(8);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        cycles(400);
      end
    end
    reg_expect(R_TC_BOUND, 32'h100, "TC_BOUND after writes cut by core resets");
    $display("answers at a core reset: %0d judged with the handshake at edge 2 or later, %0d at edge 1, %0d before the fall",
             reset_answers_judged[0] - judged[0], reset_answers_judged[1] - judged[1], reset_answers_judged[2] - judged[2]);
    for (int i = 0; i < 3; i++)
      if (reset_answers_judged[i] - judged[i] < 4)
        fail($sformatf("answers at a core reset: %0d accesses judged in case %0d, expected 4 or more",
                       reset_answers_judged[i] - judged[i], i));
  endtask

  task automatic test_reset_core();
    int duration;
    int repeats;
    logic [63:0] states[4];
    logic [31:0] retired;
    logic [2:0] resp;
    logic [31:0] value;
    logic [63:0] read_word;
    bit resp_ok;

    watchdog_cycles = 150000;
    reset_both();
    reset_with_partner_counts();
    write_pending_at_core_reset(1, 0);
    write_pending_at_core_reset(0, 0);
    write_pending_at_core_reset(0, 1);
    answers_at_core_reset();

    reset_both();
    measure_table_write(1, 4 * 50 + 2, duration);
    $display("a stream-table write takes %0d cycles from AWVALID to the response", duration);
    old_word = 64'h0;
    for (int p = 0; p < 4; p++)
      stream(p, 0, (p + 1) % 4, 20, 0, 0, 16'h0000, 16'h2468 + 16'(p));
    ring_traffic(20, 0);

    for (int k = 0; k <= duration + 4; k++) begin
      // Traffic runs again about 1,030 cycles after each core reset. STATE is not loaded again,
      // and arrivals still in the router at the reset must not count as order faults.
      cycles((k == 0) ? 600 : 1150);
      check_no_false_errors($sformatf("traffic after core reset %0d", k));
      new_word = {16'hA000 + 16'(k), 16'h5A5A, 16'h0F0F ^ 16'(k), 16'hC000 + 16'(k)};
      pe_write(1, P_STREAM_ADDR, 4 * 50 + 2);
      pe_write(1, P_STREAM_LO, new_word[31:0]);
      @(posedge axi_aclk);
      fork
        write_resp(pe_addr(1, P_STREAM_HI), new_word[63:32], resp);
        begin
          cycles(k);
          #(period_ns * ((k % 2) ? 0.7 : 0.3));
          rst_n = 1'b0;
        end
      join
      if (resp != 3'b000 && resp != 3'b010)
        fail($sformatf("table write cut by a core reset answered %0d, expected OKAY or SLVERR", resp));
      resp_ok = resp == 3'b000;

      // The core answers SLVERR with zero while in reset
      u_axi.read(R_ID, value, resp);
      if (resp != 3'b010 || value != 0)
        fail($sformatf("read of ID in core reset answered %0d with 0x%08h, expected SLVERR and 0", resp, value));
      cycles(8);
      #(period_ns * 0.4);
      rst_n = 1'b1;

      // First cycle after the synchronized release
      @(posedge clk);
      @(posedge clk);
      @(posedge axi_aclk);
      reg_write(pe_addr(1, P_STREAM_ADDR), 4 * 50 + 2);
      pe_read(1, P_STREAM_LO, read_word[31:0]);
      pe_read(1, P_STREAM_HI, read_word[63:32]);
      if (read_word != old_word && read_word != new_word)
        fail($sformatf("reset %0d cycles into a table write: word reads 0x%016h, old 0x%016h, new 0x%016h", k,
                       read_word, old_word, new_word));
      if (resp_ok && read_word != new_word)
        fail($sformatf("reset %0d cycles into a table write answered OKAY, but the word was not written", k));
      old_word = read_word;
      reg_expect(R_ID, ID_VALUE, "ID after a core reset");

      // Traffic again, from the state the table holds
      for (int p = 0; p < 4; p++) begin
        logic [63:0] state;
        table_read(p, 1, state);
        u_sb.set_state(p, 0, state[15:0], state[31:16], state[63:32]);
      end
      ring_traffic(20, 0);
    end

    // Core reset with packets still in the router
    cycles(1300);
    u_router.out_hold = 4'hF;
    cycles(200);
    core_reset_pulse(8);
    cycles(4);
    for (int p = 0; p < 4; p++) begin
      logic [63:0] state;
      table_read(p, 1, state);
      u_sb.set_state(p, 0, state[15:0], state[31:16], state[63:32]);
    end
    reg_write(R_STAT_INDEX, S_TX_PACKETS);
    reg_expect(R_STAT_LO, 32'h0, "TX_PACKETS of port 0 after a core reset");
    cycles(300);
    u_router.out_hold = 4'h0;
    ring_traffic(20, 0);
    cycles(2500);

    // Packets from before a core reset, held in the router until after the first allocations
    // that follow a second reset, with STATE rewritten to its value before the first. Every
    // completion of the held packets is stale and every new packet retires.
    for (int p = 0; p < 4; p++)
      pe_write(p, P_CTRL, CTRL_LINK_EN);
    wait_idle();
    core_reset_pulse(8);
    cycles(4);
    for (int p = 0; p < 4; p++) begin
      table_read(p, 1, states[p]);
      u_sb.set_state(p, 0, states[p][15:0], states[p][31:16], states[p][63:32]);
      u_router.park_count[p] = HELD;
      enable_streams(p, 64'h1);
      generate_on(p, HELD);
    end
    wait_budgets();
    wait_idle();
    if (u_router.parked.size() != 4 * HELD)
      fail($sformatf("the router holds %0d packets from before the reset, expected %0d", u_router.parked.size(),
                     4 * HELD));

    core_reset_pulse(8);
    cycles(4);
    for (int p = 0; p < 4; p++) begin
      table_write(p, 1, states[p]);
      u_sb.set_state(p, 0, states[p][15:0], states[p][31:16], states[p][63:32]);
      u_router.park_count[p] = HELD;
      enable_streams(p, 64'h1);
      generate_on(p, HELD);
    end
    wait_budgets();
    wait_idle();
    repeats = 0;
    for (int i = 0; i < 4 * HELD; i++) begin
      automatic int source = u_router.parked[i].source;
      automatic logic [8:0] chars[$] = u_router.parked[i].chars;
      automatic logic [9:0] tag = {chars[4][1:0], chars[5][7:0]};
      if (u_sb.entry_valid[source][tag] && u_sb.entry_seq[source][tag] == {chars[2][7:0], chars[3][7:0]})
        repeats++;
    end
    $display("%0d of %0d held packets repeat the tag, stream and sequence of an entry in flight", repeats, 4 * HELD);

    // The held packets first, while the new ones are still in flight, then the new ones
    u_router.release_parked(4 * HELD);
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_counter(p, S_STALE, value);
      read_counter(p, S_RETIRED, retired);
      if (value != HELD || retired != 0)
        fail($sformatf("port %0d: %0d stale and %0d retired after its %0d packets from before the reset", p, value,
                       retired, HELD));
    end
    u_router.release_parked();
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      read_counter(p, S_STALE, value);
      read_counter(p, S_RETIRED, retired);
      if (value != HELD || retired != HELD)
        fail($sformatf("port %0d: %0d stale and %0d retired after %0d packets from before the reset and %0d new ones",
                       p, value, retired, HELD, HELD));
    end
    finish_run();
  endtask

  // AXI RESET WITH BOTH DIRECTIONS IDLE
  // The last access before the AXI reset clears TX_CHARS of port 0, which then counts port 0's
  // traffic. Executed again after the reset, it would clear the counter a second time, and a
  // stray answer would reach the read that follows in the first cycle after the release.
  task automatic idle_axi_reset(bit writes_odd, bit reads_odd);
    logic [31:0] value;
    longint counted_from;
    longint counted_to;
    int unsigned writes;
    int unsigned reads;
    string what = $sformatf("AXI reset with both directions idle after %s writes and %s reads",
                            writes_odd ? "odd" : "even", reads_odd ? "odd" : "even");

    reset_both();
    writes = u_axi.write_count;
    reads = u_axi.read_count;
    stream(0, 0, 1, 54, 0, 0, 16'h0000, 16'h5151);
    enable_streams(0, 64'h1);
    generate_on(0);
    reg_write(R_STAT_INDEX, 64 * 0 + S_TX_CHARS);
    cycles(1300);
    if ((u_axi.write_count - writes + 1) % 2 != writes_odd)
      reg_write(R_TC_BOUND, 32'h100);
    if ((u_axi.read_count - reads) % 2 != reads_odd)
      reg_expect(R_ID, ID_VALUE, "ID");
    reg_write(R_STAT_CLEAR, 64 * 0 + S_TX_CHARS);
    counted_from = u_sb.count_lo[0][S_TX_CHARS];
    cycles(60);
    counted_to = u_sb.count_lo[0][S_TX_CHARS];

    @(posedge axi_aclk);
    #(period_ns * 0.3);
    axi_aresetn = 1'b0;
    repeat (3)
      @(posedge axi_aclk);
    #(period_ns * 0.5);
    axi_aresetn = 1'b1;

    // First aclk cycle after the synchronized release
    @(posedge axi_aclk);
    @(posedge axi_aclk);
    reg_read(R_STAT_LO, value);
    if (value < counted_to - counted_from || value > u_sb.count_hi[0][S_TX_CHARS] - counted_from + 64)
      fail($sformatf("%s: TX_CHARS of port 0 reads %0d, the port sent %0d to %0d since the clear", what, value,
                     counted_to - counted_from, u_sb.count_hi[0][S_TX_CHARS] - counted_from));
    reg_expect(R_ID, ID_VALUE, {what, ": ID"});
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    wait_idle();
  endtask

  // AXI RESET
  task automatic test_reset_axi();
    int duration;
    logic [2:0] resp;
    logic [63:0] read_word;
    bit resp_ok;

    watchdog_cycles = 80000;
    idle_axi_reset(1, 0);
    idle_axi_reset(0, 0);
    idle_axi_reset(0, 1);

    reset_both();
    measure_table_write(2, 4 * 60 + 3, duration);
    $display("a stream-table write takes %0d cycles from AWVALID to the response", duration);
    old_word = 64'h0;
    for (int p = 0; p < 4; p++) begin
      stream(p, 0, (p + 1) % 4, 30, 0, 40, 16'h0000, 16'h1357 + 16'(p));
      enable_streams(p, 64'h1);
    end
    for (int p = 0; p < 4; p++)
      generate_on(p);

    for (int k = 0; k <= duration + 4; k++) begin
      cycles(40);
      new_word = {16'hB000 + 16'(k), 16'h3C3C, 16'hF0F0 ^ 16'(k), 16'hD000 + 16'(k)};
      pe_write(2, P_STREAM_ADDR, 4 * 60 + 3);
      pe_write(2, P_STREAM_LO, new_word[31:0]);
      @(posedge axi_aclk);
      fork
        write_resp(pe_addr(2, P_STREAM_HI), new_word[63:32], resp);
        begin
          cycles(k);
          #(period_ns * ((k % 2) ? 0.7 : 0.3));
          axi_aresetn = 1'b0;
        end
      join
      resp_ok = resp == 3'b000;
      repeat (3)
        @(posedge axi_aclk);
      #(period_ns * 0.5);
      axi_aresetn = 1'b1;

      // First aclk cycle after the synchronized release; STREAM_ADDR is a core register
      @(posedge axi_aclk);
      @(posedge axi_aclk);
      pe_read(2, P_STREAM_LO, read_word[31:0]);
      pe_read(2, P_STREAM_HI, read_word[63:32]);
      if (read_word != old_word && read_word != new_word)
        fail($sformatf("AXI reset %0d cycles into a table write: word reads 0x%016h, old 0x%016h, new 0x%016h",
                       k, read_word, old_word, new_word));
      if (resp_ok && read_word != new_word)
        fail($sformatf("AXI reset %0d cycles into a table write answered OKAY, but the word was not written", k));
      old_word = read_word;
    end
    cycles(500);
    finish_run();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [2:0] resp;
    logic [31:0] value;
    logic [31:0] stale_before;
    int unseen;
    logic [63:0] word;
    logic [15:0] seq_before;
    longint starts;
    logic [11:0] offsets[6] = '{12'h01C, 12'h028, 12'h03C, 12'h140, 12'h7F0, 12'hFFC};
    logic [15:0] addrs[4] = '{16'h0100, 16'h0FFC, 16'h5000, 16'hFFFC};
    int streams[2] = '{7, 63};
    int entries[4] = '{0, 1, 128, 255};

    watchdog_cycles = 120000;
    reset_both();

    // Reset values
    reg_expect(R_ID, ID_VALUE, "ID");
    reg_expect(R_CTRL, 32'h0, "CTRL");
    reg_expect(R_TC_CTRL, 32'h0, "TC_CTRL");
    reg_expect(R_TC_PERIOD, 32'h2710, "TC_PERIOD");
    reg_expect(R_TC_BOUND, 32'h100, "TC_BOUND");
    reg_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    reg_expect(R_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_expect(R_ROUTE_INDEX, 32'h0, "ROUTE_INDEX");
    reg_expect(R_STAT_INDEX, 32'h0, "STAT_INDEX");
    for (int p = 0; p < 4; p++) begin
      reg_expect(pe_addr(p, P_CTRL), 32'h4, "PE_CTRL");
      reg_expect(pe_addr(p, P_BUDGET), 32'h0, "PE_BUDGET");
      reg_expect(pe_addr(p, P_TIMEOUT), 32'h4000, "PE_TIMEOUT");
      reg_expect(pe_addr(p, P_INFLIGHT), 32'h0, "PE_INFLIGHT");
      reg_expect(pe_addr(p, P_ERR_STATUS), 32'h0, "ERR_STATUS");
      reg_expect(pe_addr(p, P_ERR_ENABLE), 32'h0, "ERR_ENABLE");
      reg_expect(pe_addr(p, P_STREAM_EN_LO), 32'h0, "STREAM_EN_LO");
      reg_expect(pe_addr(p, P_STREAM_EN_HI), 32'h0, "STREAM_EN_HI");
      reg_expect(pe_addr(p, P_STREAM_ADDR), 32'h0, "STREAM_ADDR");
      for (int r = 0; r < NUM_RULES; r += 5) begin
        reg_expect(pe_addr(p, P_RULE_BASE + 12'(16 * r)), 32'h0, "RULE_MATCH");
        reg_expect(pe_addr(p, P_RULE_BASE + 12'(16 * r) + 12'h4), 32'h0, "RULE_ACTION");
        reg_expect(pe_addr(p, P_RULE_BASE + 12'(16 * r) + 12'h8), 32'h0, "RULE_FIRED");
        reg_expect(pe_addr(p, P_RULE_BASE + 12'(16 * r) + 12'hC), 32'h0, "reserved rule word");
      end
    end
    cycles(300);
    for (int p = 0; p < 4; p++) begin
      pe_read(p, P_STATUS, value);
      if (value[1:0] != 2'b11 || value[13:4] != 10'(u_router.granted[p]) || value[25:16] != 10'(u_router.credit[p]))
        fail($sformatf("port %0d PE_STATUS 0x%08h, expected link running, sweep done, credit %0d, G %0d", p, value,
                       u_router.granted[p], u_router.credit[p]));
    end

    // Writable bits
    reg_write(R_CTRL, 32'hFFFF_FFFF);
    reg_expect(R_CTRL, 32'h1, "CTRL after writing ones");
    reg_write(R_CTRL, 32'h0);
    reg_write(R_TC_PERIOD, 32'hFFFF_FFFF);
    reg_expect(R_TC_PERIOD, 32'h00FF_FFFF, "TC_PERIOD after writing ones");
    reg_write(R_TC_CTRL, 32'hFFFF_FFF3);
    reg_expect(R_TC_CTRL, 32'h3, "TC_CTRL after writing ones but EN");
    reg_write(R_TC_CTRL, 32'h0);
    reg_write(R_TC_PERIOD, 32'h2710);
    reg_write(R_TC_BOUND, 32'hFFFF_FFFF);
    reg_expect(R_TC_BOUND, 32'h0000_FFFF, "TC_BOUND after writing ones");
    reg_write(R_TC_BOUND, 32'h100);
    reg_write(R_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(R_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE after writing ones");
    reg_write(R_IRQ_ENABLE, 32'h0);
    reg_write(R_ROUTE_INDEX, 32'hFFFF_FFFF);
    reg_expect(R_ROUTE_INDEX, 32'h0000_00FF, "ROUTE_INDEX after writing ones");
    reg_write(R_STAT_INDEX, 32'hFFFF_FFFF);
    reg_expect(R_STAT_INDEX, 32'h0000_00FF, "STAT_INDEX after writing ones");
    for (int p = 0; p < 4; p++) begin
      pe_write(p, P_BUDGET, 32'hDEAD_BEEF);
      reg_expect(pe_addr(p, P_BUDGET), 32'hDEAD_BEEF, "PE_BUDGET");
      pe_write(p, P_BUDGET, 32'h0);
      pe_write(p, P_TIMEOUT, 32'hFFFF_BFFF);
      reg_expect(pe_addr(p, P_TIMEOUT), 32'h0000_BFFF, "PE_TIMEOUT after writing 49151 with high bits");
      pe_write(p, P_TIMEOUT, 32'h4000);
      pe_write(p, P_ERR_ENABLE, 32'hFFFF_FFFF);
      reg_expect(pe_addr(p, P_ERR_ENABLE), 32'h0000_00FF, "ERR_ENABLE after writing ones");
      pe_write(p, P_ERR_ENABLE, 32'h0);
      pe_write(p, P_STREAM_ADDR, 32'hFFFF_FFFF);
      reg_expect(pe_addr(p, P_STREAM_ADDR), 32'h0000_00FF, "STREAM_ADDR after writing ones");
      pe_write(p, P_STREAM_EN_LO, 32'h8421_1248);
      reg_expect(pe_addr(p, P_STREAM_EN_LO), 32'h8421_1248, "STREAM_EN_LO");
      pe_write(p, P_STREAM_EN_HI, 32'h1248_8421);
      reg_expect(pe_addr(p, P_STREAM_EN_HI), 32'h1248_8421, "STREAM_EN_HI");
      pe_write(p, P_STREAM_EN_LO, 32'h0);
      pe_write(p, P_STREAM_EN_HI, 32'h0);
      for (int r = 0; r < NUM_RULES; r++) begin
        logic [11:0] base = P_RULE_BASE + 12'(16 * r);
        pe_write(p, base, 32'hFFFF_CFFF ^ 32'(r << 16));
        reg_expect(pe_addr(p, base), 32'hFFFF_0FFF ^ 32'(r << 16), $sformatf("RULE_MATCH(%0d) with mode off", r));
        pe_write(p, base + 12'h4, 32'hFFFF_FFFF ^ 32'(r << 8));
        reg_expect(pe_addr(p, base + 12'h4), 32'h0000_FF07 ^ 32'(r << 8), $sformatf("RULE_ACTION(%0d)", r));
        pe_write(p, base + 12'h8, 32'h1234_5678);
        reg_expect(pe_addr(p, base + 12'h8), 32'h0, $sformatf("RULE_FIRED(%0d) after a write", r));
        pe_write(p, base, 32'h0);
        pe_write(p, base + 12'h4, 32'h0);
      end

      // Unlisted offsets read 0 and ignore writes
      for (int i = 0; i < 6; i++) begin
        pe_write(p, offsets[i], 32'hFFFF_FFFF);
        reg_expect(pe_addr(p, offsets[i]), 32'h0, "an unlisted port engine offset");
      end

      // Rules end at NUM_RULES: the words from 0x0C0 read 0 and a write there reaches no rule
      for (int r = 0; r < NUM_RULES; r++) begin
        pe_write(p, P_RULE_BASE + 12'(16 * r), 32'h0003_0000 | 32'(r));
        pe_write(p, P_RULE_BASE + 12'(16 * r) + 12'h4, 32'h0000_0100 * r);
      end
      for (logic [11:0] offset = P_RULE_BASE + 12'(16 * NUM_RULES); offset < 12'h140; offset += 12'h4) begin
        pe_write(p, offset, 32'hFFFF_FFFF);
        reg_expect(pe_addr(p, offset), 32'h0, $sformatf("offset 0x%03h beyond the last rule", offset));
      end
      for (int r = 0; r < NUM_RULES; r++) begin
        reg_expect(pe_addr(p, P_RULE_BASE + 12'(16 * r)), 32'h0003_0000 | 32'(r),
                   $sformatf("RULE_MATCH(%0d) after writes beyond the last rule", r));
        reg_expect(pe_addr(p, P_RULE_BASE + 12'(16 * r) + 12'h4), 32'h0000_0100 * r,
                   $sformatf("RULE_ACTION(%0d) after writes beyond the last rule", r));
        pe_write(p, P_RULE_BASE + 12'(16 * r), 32'h0);
        pe_write(p, P_RULE_BASE + 12'(16 * r) + 12'h4, 32'h0);
      end
    end

    // A duplicate rule written at rule 8 of port 1 must not act
    pe_write(1, P_RULE_BASE + 12'(16 * NUM_RULES) + 12'h4, ACT_DUPLICATE);
    pe_write(1, P_RULE_BASE + 12'(16 * NUM_RULES), {16'd1, 2'b00, 2'(MODE_NTH), 6'h00, 6'h00});

    // Other top offsets read 0; read-only registers ignore writes
    for (int i = 0; i < 4; i++) begin
      logic [15:0] top_offsets[4] = '{16'h001C, 16'h0028, 16'h0040, 16'h00FC};
      reg_write(top_offsets[i], 32'hFFFF_FFFF);
      reg_expect(top_offsets[i], 32'h0, "an unlisted top offset");
    end
    reg_write(R_ID, 32'h1234_5678);
    reg_expect(R_ID, ID_VALUE, "ID after a write");
    reg_expect(R_STAT_CLEAR, 32'h0, "STAT_CLEAR");
    reg_expect(R_ID + 16'h2, ID_VALUE, "ID at byte offset 2");
    pe_write(1, P_INFLIGHT, 32'h7FF);
    reg_expect(pe_addr(1, P_INFLIGHT), 32'h0, "PE_INFLIGHT after a write");

    // Partial writes answer SLVERR and change nothing
    write_resp(R_IRQ_ENABLE, 32'h0000_0FFF, resp, 4'h3);
    if (resp != 3'b010)
      fail($sformatf("write with wstrb 0x3 answered %0d, expected SLVERR", resp));
    reg_expect(R_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a partial write");
    write_resp(pe_addr(2, P_BUDGET), 32'h55, resp, 4'h1);
    if (resp != 3'b010)
      fail($sformatf("write with wstrb 0x1 answered %0d, expected SLVERR", resp));
    reg_expect(pe_addr(2, P_BUDGET), 32'h0, "PE_BUDGET after a partial write");

    // Unmapped addresses answer DECERR
    for (int i = 0; i < 4; i++) begin
      u_axi.read(addrs[i], value, resp);
      if (resp != 3'b011 || value != 0)
        fail($sformatf("read of 0x%04h answered %0d with 0x%08h, expected DECERR and 0", addrs[i], resp, value));
      write_resp(addrs[i], 32'h1, resp);
      if (resp != 3'b011)
        fail($sformatf("write to 0x%04h answered %0d, expected DECERR", addrs[i], resp));
    end

    // Stream table: every word of two streams per port, 64 bits each
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 2; j++) begin
        for (int w = 0; w < 4; w++) begin
          logic [63:0] pattern = {32'hA5000000 | 32'(p << 16) | 32'(streams[j] << 8) | 32'(w), 32'h0F1E2D3C ^ 32'(w << 24)};
          table_write(p, 4 * streams[j] + w, pattern);
        end
      end
      for (int j = 0; j < 2; j++) begin
        for (int w = 3; w >= 0; w--) begin
          logic [63:0] pattern = {32'hA5000000 | 32'(p << 16) | 32'(streams[j] << 8) | 32'(w), 32'h0F1E2D3C ^ 32'(w << 24)};
          table_read(p, 4 * streams[j] + w, word);
          if (word != pattern)
            fail($sformatf("port %0d stream table word %0d reads 0x%016h, wrote 0x%016h", p, 4 * streams[j] + w,
                           word, pattern));
        end
      end

      // STREAM_HI now holds a nonzero word, which no other offset may return
      for (int i = 0; i < 6; i++)
        reg_expect(pe_addr(p, offsets[i]), 32'h0, "an unlisted port engine offset after a STREAM_LO read");
      reg_expect(pe_addr(p, P_STREAM_HI), word[63:32], "STREAM_HI after the unlisted offsets");
    end

    // Route table: all 32 bits stored
    for (int i = 0; i < 4; i++) begin
      route(entries[i], 32'hC0DE_0000 | 32'(entries[i] * 16'h0101));
    end
    for (int i = 0; i < 4; i++) begin
      reg_write(R_ROUTE_INDEX, entries[i]);
      reg_expect(R_ROUTE_DATA, 32'hC0DE_0000 | 32'(entries[i] * 16'h0101), "ROUTE_DATA");
    end

    // Gap, a zero seed and random lengths
    stream(2, 5, 3, 0, 0, 150, 16'h0000, 16'h0BAD);
    enable_streams(2, 64'h20);
    stream(3, 1, 2, 6, 0, 0, 16'h0007, 16'h0000);
    stream(3, 2, 2, 0, 1, 0, 16'h0100, 16'h1234);
    enable_streams(3, 64'h6);
    starts = start_times[2].size();
    generate_on(2, 8);
    generate_on(3, 10);
    wait_budgets();
    wait_idle();
    for (int k = starts + 1; k < start_times[2].size(); k++)
      if (start_times[2][k] - start_times[2][k - 1] < 146 || start_times[2][k] - start_times[2][k - 1] > 175)
        fail($sformatf("stream with GAP 150 started packets %0d cycles apart", start_times[2][k] - start_times[2][k - 1]));
    table_read(3, 4 * 1 + 1, word);
    if (word != state_word(16'h0007 + 16'(u_sb.state_seq[3][1] - 16'h0007), 16'h0000, u_sb.state_sent[3][1]))
      fail($sformatf("port 3 stream 1 STATE reads 0x%016h after its packets", word));
    reg_expect(pe_addr(3, P_BUDGET), 32'h0, "PE_BUDGET after the budget ran out");

    // STATE writes swept in single cycles across the preparation of back-to-back header-only
    // packets, then of packets GAP 12 apart. Each entry must carry its header's number, so none
    // of the completions is stale, and the stream goes on from the written number.
    read_counter(0, S_STALE, stale_before);
    stream(0, 0, 1, 0, 0, 0, 16'h0000, 16'h4242);
    enable_streams(0, 64'h1);
    generate_on(0);
    u_sb.state_race_seen = 0;
    for (int k = 0; k < 30; k++) begin
      if (k == 12)
        table_write(0, 0, config_word(1, 0, 0, 12));
      starts = start_times[0].size();
      for (int n = 0; n < 400 && start_times[0].size() == starts; n++)
        @(posedge clk);
      cycles((k < 12) ? k : k - 12);
      table_write(0, 1, state_word(16'h8000 + 16'(k * 256), 16'h1001 + 16'(k), 32'h100 * k));
      cycles(60);
      seq_before = u_sb.state_seq[0][0];
      table_read(0, 1, word);
      if ((16'(word[15:0] - seq_before) > 16'd40 && 16'(seq_before - word[15:0]) > 16'd2)
          || 16'(seq_before - (16'h8000 + 16'(k * 256))) > 16'd40)
        fail($sformatf("STATE read 0x%016h after writing sequence 0x%04h, the model is at 0x%04h", word,
                       16'h8000 + 16'(k * 256), seq_before));
    end
    $display("a packet started %0d cycles after a STATE write with the number from before it", u_sb.state_race_seen);
    table_write(0, 0, config_word(2, 5, 0, 0));
    cycles(200);
    table_write(0, 0, config_word(3, 0, 0, 0));
    cycles(200);
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    wait_idle();
    read_counter(0, S_STALE, value);
    if (value != stale_before)
      fail($sformatf("port 0 counted %0d stale completions while STATE writes met its packets", value - stale_before));

    // Back-to-back table writes of a stored-only word against two alternating streams, one with
    // LENGTH 9 whose every packet is corrupted at PARAM 7 and one with LENGTH 0. Their packets
    // repeat every 29 cycles, which no write period divides, so the writes meet every cycle of
    // the pattern. A pick that meets a register access reads its CONFIG a cycle late, and its
    // corrupt offset must still come from its own LENGTH and not from the other stream's.
    stream(0, 4, 1, 9, 0, 0, 16'h0000, 16'h4444);
    stream(0, 5, 2, 0, 0, 0, 16'h0000, 16'h5555);
    rule(0, 0, 4, 6'h3F, MODE_NTH, 1, ACT_CORRUPT, 7);
    pe_write(0, P_STREAM_ADDR, 4 * 6 + 2);
    pe_write(0, P_STREAM_LO, 32'h0606_0202);
    enable_streams(0, 64'h30);
    generate_on(0);
    cycles(40);
    for (int k = 0; k < 96; k++)
      pe_write(0, P_STREAM_HI, 32'h0606_0000 + 32'(k));
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    wait_idle();
    rule(0, 0, 0, 0, MODE_OFF, 0, ACT_NONE, 0);
    table_read(0, 4 * 6 + 2, word);
    if (word != {32'h0606_0000 + 32'd95, 32'h0606_0202})
      fail($sformatf("port 0 stream 6 word 2 reads 0x%016h after the sweep", word));

    // Route lookups against ROUTE_DATA access, a route error and the interrupt
    for (int g = 0; g < 256; g++)
      u_sb.route_known[g] = 1;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++)
        route(64 * p + s, (s == 3 && p == 1) ? 32'h4 : 32'hF);
    for (int p = 0; p < 4; p++) begin
      stream(p, 0, (p + 2) % 4, 0, 0, 0, 16'h0000, 16'h7000 + 16'(p));
      stream(p, 1, (p + 3) % 4, 0, 0, 0, 16'h0000, 16'h7100 + 16'(p));
      enable_streams(p, 64'h3);
    end
    stream(1, 3, 0, 2, 0, 0, 16'h0000, 16'h7300);
    enable_streams(1, 64'hB);
    reg_write(R_IRQ_ENABLE, 32'h0F1);
    pe_write(0, P_ERR_ENABLE, 32'h4);
    reg_write(R_CTRL, 32'h1);
    for (int p = 0; p < 4; p++)
      generate_on(p, 60);
    for (int k = 0; k < 20; k++) begin
      route(200 + k, 32'h5A5A_0000 + 32'(k));
      reg_write(R_ROUTE_INDEX, 200 + k);
      reg_expect(R_ROUTE_DATA, 32'h5A5A_0000 + 32'(k), "ROUTE_DATA under route lookups");
    end
    wait_budgets();
    wait_idle();
    reg_read(R_IRQ_STATUS, value);
    if (!value[4] || !irq)
      fail($sformatf("route error on port 0 gave IRQ_STATUS 0x%03h and irq %0d", value, irq));
    reg_write(R_IRQ_STATUS, 32'h10);
    cycles(6);
    reg_read(R_IRQ_STATUS, value);
    if (value[4] || irq)
      fail($sformatf("IRQ_STATUS 0x%03h and irq %0d after clearing the route error", value, irq));

    // A dropped packet opens a gap: order error, port interrupt, then cleared
    pe_write(0, P_TIMEOUT, 256);
    stream(1, 0, 0, 4, 0, 0, 16'h0000, 16'h7400);
    enable_streams(1, 64'h1);
    u_router.add_fault(1, u_router.in_count[1] + 2, u_router.F_DROP, 0);
    pe_write(1, P_TIMEOUT, 256);
    generate_on(1, 6);
    wait_budgets();
    wait_idle();
    cycles(20);
    reg_read(R_IRQ_STATUS, value);
    if (!value[0] || !irq)
      fail($sformatf("order error on port 0 with ERR_ENABLE bit 2 gave IRQ_STATUS 0x%03h and irq %0d", value, irq));
    pe_write(0, P_ERR_STATUS, 32'h4);
    cycles(6);
    reg_read(R_IRQ_STATUS, value);
    if (value[0] || irq)
      fail($sformatf("IRQ_STATUS 0x%03h and irq %0d after clearing ERR_STATUS", value, irq));
    reg_write(R_IRQ_ENABLE, 32'h0);

    // Headers cut by a DISC from the router, swept in single cycles across back-to-back packets
    // of one stream, 11 characters long so that they start in either slot. After each cut
    // generation stops, and the entries still in flight once traffic is idle are those the
    // bench saw and those abandoned unseen. At most one packet is abandoned unseen, for two
    // lost-packet timeouts per cut. The stream goes on from the cut packet's number.
    stream(2, 1, 3, 1, 0, 0, 16'h0000, 16'h3A3A);
    enable_streams(2, 64'h2);
    unseen = 0;
    for (int k = 0; k < 16; k++) begin
      generate_on(2);
      starts = start_times[2].size();
      for (int n = 0; n < 2000 && start_times[2].size() == starts; n++)
        @(posedge clk);
      u_router.planned_disc[2] = now() + 2 + k;
      cycles(40);
      pe_write(2, P_CTRL, CTRL_LINK_EN);
      wait_idle();
      pe_read(2, P_INFLIGHT, value);
      $display("header cut %0d: D = %0d after %0d characters, %0d entries abandoned unseen", k, u_sb.disc_event[2],
               u_sb.last_cut_chars[2], value - u_sb.inflight_now(2) - unseen);
      if (value - u_sb.inflight_now(2) - unseen > 1)
        fail($sformatf("header cut %0d after %0d characters left %0d entries abandoned unseen, more than one", k,
                       u_sb.last_cut_chars[2], value - u_sb.inflight_now(2) - unseen));
      unseen = value - u_sb.inflight_now(2);
    end

    // Abandoned entries time out within PE_TIMEOUT + 8192 cycles of this write
    pe_write(2, P_TIMEOUT, 256);
    cycles(8192 + 600);
    finish_run();
  endtask

  // MODEL COUNTEREXAMPLES
  function automatic void synthetic_header(ref logic [8:0] chars[$], input logic [7:0] global_stream,
                                           input logic [15:0] seq, input logic [9:0] tag, input bit end_eop);
    logic [15:0] seed_value = 16'h1357 ^ seq;
    chars.delete();
    chars.push_back({1'b0, global_stream});
    chars.push_back({1'b0, 8'h00});
    chars.push_back({1'b0, seq[15:8]});
    chars.push_back({1'b0, seq[7:0]});
    chars.push_back({1'b0, 6'b000000, tag[9:8]});
    chars.push_back({1'b0, tag[7:0]});
    chars.push_back({1'b0, seed_value[15:8]});
    chars.push_back({1'b0, seed_value[7:0]});
    if (end_eop)
      chars.push_back(C_EOP);
  endfunction

  task automatic test_models();
    logic [8:0] chars[$];
    int fcts;
    logic [63:0] word;
    logic [31:0] value;
    longint release_cycle;
    int last_starts;

    watchdog_cycles = 120000;
    reset_both();
    release_cycle = now();
    for (int p = 0; p < 4; p++)
      pe_write(p, P_TIMEOUT, 256);
    u_sb.timeout_margin = 96;

    // cex_fct_needs_credit, cex_fct_at_packet_end: port 0 holds one FCT of credit and stalls
    // inside a 62-byte packet while port 1 keeps sending to it
    u_router.fct_stop[0] = 1'b1;
    stream(0, 0, 0, 50, 0, 0, 16'h0000, 16'hF00D);
    enable_streams(0, 64'h1);
    stream(1, 0, 0, 54, 0, 0, 16'h0000, 16'hFACE);
    enable_streams(1, 64'h1);
    generate_on(0, 6);
    generate_on(1, 24);
    while (now() < release_cycle + 1200)
      @(posedge clk);
    u_router.control_queue[0].push_back(C_FCT);
    u_router.granted[0] += 64;
    cycles(900);
    if (u_sb.fct_while_stalled[0] == 0)
      fail("cex_fct_needs_credit: port 0 sent no FCT while stalled at zero credit inside a packet");
    if (u_sb.fct_inside_packet[0] == 0)
      fail("cex_fct_at_packet_end: port 0 sent no FCT inside a packet");
    u_router.fct_stop[0] = 1'b0;

    // cex_grant_kept_on_disconnect: DISC with eight FCTs outstanding at port 2
    cycles(200);
    if (u_router.credit[2] != 512)
      fail($sformatf("cex_grant_kept_on_disconnect: port 2 granted %0d before the disconnect, expected 512",
                     u_router.credit[2]));
    fcts = u_router.fct_from_port[2];
    u_router.send_disc(2);
    cycles(200);
    if (u_router.fct_from_port[2] - fcts != 8)
      fail($sformatf("cex_grant_kept_on_disconnect: port 2 sent %0d FCTs after the restart, expected 8",
                     u_router.fct_from_port[2] - fcts));
    stream(3, 0, 2, 20, 0, 0, 16'h0000, 16'hD00D);
    enable_streams(3, 64'h1);
    generate_on(3, 10);
    wait_budgets();
    wait_idle();

    // cex_room_without_grant, cex_order_no_bypass: header-only floods of port 0's streams into
    // ports 1 to 3, one stream in order with a duplicate and a gap, completions all stale
    for (int g = 0; g < 256; g++)
      u_sb.route_known[g] = 1;
    for (int s = 0; s < 4; s++)
      route(s, 32'hF);
    reg_write(R_CTRL, 32'h1);
    for (int k = 0; k < 160; k++) begin
      for (int q = 1; q < 4; q++) begin
        logic [15:0] seq = (q == 3) ? ((k < 80) ? 16'(k) : 16'(k + 1)) : 16'(k);
        if (q == 3 && k == 40)
          seq = 16'(39);
        synthetic_header(chars, 8'(q), seq, 10'(900 + k), 1);
        u_router.inject_packet(q, chars);
      end
    end
    wait_idle();

    // Decision: a packet cut by a disconnect with its header whole ends as CUT
    synthetic_header(chars, 8'h01, 16'd160, 10'd77, 0);
    for (int i = 0; i < 6; i++)
      chars.push_back({1'b0, 8'(i)});
    u_router.inject_packet(1, chars);
    cycles(30);
    u_router.send_disc(1);
    cycles(200);
    reg_write(R_CTRL, 32'h0);

    // cex_retire_without_match, cex_generation_wrap: one packet held past its timeout while
    // port 1 wraps its tags; cex_scan_rereads_pending, cex_retire_after_scan: completions
    // spread over the timeout window of port 0
    stream(1, 1, 3, 0, 0, 0, 16'h0000, 16'h1111);
    enable_streams(1, 64'h2);
    u_router.add_fault(1, u_router.in_count[1], u_router.F_DELAY, 9400);
    stream(0, 9, 2, 0, 0, 3, 16'h0000, 16'h2222);
    enable_streams(0, 64'h200);
    for (int k = 0; k < 160; k++)
      u_router.add_fault(0, u_router.in_count[0] + k, u_router.F_DELAY, 220 + 53 * k);

    // cex_sequence_at_allocation: disconnects just inside and just after the header
    stream(2, 1, 0, 12, 0, 120, 16'h0000, 16'h3333);
    rule(2, 0, 1, 6'h3F, MODE_NTH, 3, ACT_DISCONNECT, 8);
    rule(2, 1, 1, 6'h3F, MODE_NTH, 5, ACT_DISCONNECT, 9);
    enable_streams(2, 64'h2);

    // Decision on duplicates: DISC inside the second copy's header
    stream(3, 4, 3, 0, 0, 80, 16'h0000, 16'h4444);
    rule(3, 0, 4, 6'h3F, MODE_NTH, 2, ACT_DUPLICATE, 0);
    enable_streams(3, 64'h10);
    u_router.disc_on_copy[3] = 5;

    generate_on(1, 1100);
    generate_on(0, 160);
    generate_on(2, 150);
    generate_on(3, 8);

    // cex_register_write_lost: STATE writes swept across the generator's read and write-back
    stream(2, 2, 0, 20, 0, 0, 16'h0000, 16'h5555);
    enable_streams(2, 64'h6);
    for (int k = 0; k < 12; k++) begin
      last_starts = start_times[2].size();
      for (int n = 0; n < 2000 && start_times[2].size() == last_starts; n++)
        @(posedge clk);
      if (start_times[2].size() == last_starts) begin
        fail("cex_register_write_lost: port 2 stopped sending");
        break;
      end
      cycles(k);
      table_write(2, 4 * 2 + 1, state_word(16'h4000 + 16'(64 * k), 16'h0100 + 16'(k), 32'h0));
      table_read(2, 4 * 2 + 1, word);
      if (word[15:0] - (16'h4000 + 16'(64 * k)) > 16'd6)
        fail($sformatf("cex_register_write_lost: STATE reads 0x%016h after writing sequence 0x%04h", word,
                       16'h4000 + 16'(64 * k)));
    end
    enable_streams(2, 64'h2);

    wait_budgets(150000);
    finish_run();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int budget[4];
    watchdog_cycles = 150000;
    void'($urandom(seed));
    reset_both();
    for (int p = 0; p < 4; p++)
      pe_write(p, P_TIMEOUT, 1500);
    u_sb.timeout_margin = 200;
    u_router.fct_latency_max = 15;
    u_router.ready_low_permille = 50;
    u_router.fault_permille[u_router.F_CORRUPT] = 10;
    u_router.fault_permille[u_router.F_DROP] = 5;
    u_router.fault_permille[u_router.F_DUPLICATE] = 5;
    u_router.fault_permille[u_router.F_DELAY] = 10;
    u_router.fault_permille[u_router.F_RUNT] = 5;
    u_router.fault_permille[u_router.F_SWAP] = 5;

    for (int g = 0; g < 256; g++)
      u_sb.route_known[g] = 1;
    for (int p = 0; p < 4; p++) begin
      int streams = $urandom_range(3, 1);
      logic [63:0] mask = 0;
      for (int k = 0; k < streams; k++) begin
        int s = $urandom_range(63);
        int path = $urandom_range(3);
        mask[s] = 1'b1;
        stream(p, s, path, $urandom_range(63), $urandom_range(3) == 0, $urandom_range(3) == 0 ? $urandom_range(120) : 0,
               16'($urandom), 16'($urandom_range(16'hFFFF, 1)));
        route(64 * p + s, $urandom_range(9) == 0 ? 32'($urandom_range(15)) : 32'(1 << path));
      end
      enable_streams(p, mask);
      for (int r = 0; r < $urandom_range(2); r++) begin
        int actions[4] = '{ACT_NONE, ACT_CORRUPT, ACT_TRUNCATE, ACT_DUPLICATE};
        rule(p, $urandom_range(NUM_RULES - 1), $urandom_range(63), $urandom_range(1) ? 6'h00 : 6'(mask == 0 ? 0 : $urandom_range(63)),
             MODE_NTH, $urandom_range(6, 2), actions[$urandom_range(3)], $urandom_range(255));
      end
      budget[p] = $urandom_range(60, 20);
    end
    reg_write(R_CTRL, 32'h1);
    reg_write(R_TC_PERIOD, 32'(300 + $urandom_range(200)));
    reg_write(R_TC_CTRL, 32'h4 | 32'($urandom_range(3)));
    for (int p = 0; p < 4; p++)
      generate_on(p, budget[p]);
    wait_budgets();
    finish_run();
  endtask

  // DISCONNECT RULE AT CHARACTER 0
  // Rule 3 of port 0 disconnects every second packet of streams 0 and 2 at character 0, so
  // nothing of a fired packet may reach the lane. The packet is abandoned, its entry times out
  // as injected, and its stream's next packet takes its sequence number. With streams 0 to 2 in
  // round robin every stream 2 packet is a second match, so stream 0 is then switched off and
  // every second stream 2 packet fires, which shows the number passed on. The lane cannot show
  // the stream of a packet that never started, so rules 4 and 5 only count the packets of streams
  // 2 and 0. RULE_FIRED less the packets seen then gives the fired packets of each stream, and at
  // least (stream 2 fired + DISC right after an end marker - all fired) of the DISC words right
  // after an end marker cut a stream 2 packet.
  localparam int ZERO_CYCLES = 3000;
  localparam int ZERO_ALONE_CYCLES = 1500;  // without stream 0
  localparam int ZERO_CASES = 3;        // stream 2 packets cut right after an end marker, at least
  // A fired packet spliced onto the next one only behind a packet of odd length, so stream 1,
  // which runs ahead of stream 2, has one.
  localparam int ZERO_LENGTH[2] = '{28, 13};

  bit          zero_watch;
  logic [8:0]  zero_chars[$];           // characters of the packet on lane 0, path byte first
  longint      zero_cycle;
  longint      zero_end_cycle;          // last word on lane 0 that carried an end marker
  bit          zero_end_alone;          // nothing but NULL after that end marker
  int          zero_disc_total;
  int          zero_disc_after_end;
  int          zero_disc_later;
  int          zero_seen[3];            // whole packets of streams 0 to 2
  bit          zero_seq_known[3];
  logic [15:0] zero_seq_next[3];

  function automatic string zero_dump(logic [8:0] chars[$]);
    string text = "";
    for (int i = 0; i < chars.size() && i < 12; i++)
      text = {text, chars[i][8] ? $sformatf(" <%02h>", chars[i][7:0]) : $sformatf(" %02h", chars[i][7:0])};
    if (chars.size() > 12)
      text = {text, " ..."};
    return text;
  endfunction

  // A whole packet must be one of the three streams' own, header and payload from one seed
  function automatic void zero_packet(logic [8:0] marker);
    logic [8:0] chars[$] = zero_chars;
    int s;
    int length;
    logic [15:0] seq;
    logic [15:0] seed_value;
    bit good;

    zero_chars.delete();
    good = chars.size() >= 9 && chars[1][7:6] == 2'd0 && chars[1][5:0] <= 6'd2;
    s = good ? int'(chars[1][5:0]) : 0;
    if (good) begin
      seq = {chars[3][7:0], chars[4][7:0]};
      seed_value = {chars[7][7:0], chars[8][7:0]};
      length = chars[2][5:0];
      good = chars[0] == {1'b0, 8'(s + 1)} && chars[2][7:6] == 2'b00 && marker == C_EOP
             && length == ((s == 2) ? int'(seed_value[5:0]) : ZERO_LENGTH[s]) && chars.size() == 9 + length;
      for (int i = 0; good && i < length; i++)
        good = chars[9 + i] == {1'b0, payload_byte(seed_value, i)};
    end
    if (!good) begin
      fail($sformatf("disconnect at character 0: port 0 sent %0d characters and %s that are no packet of its streams (a spliced packet):%s",
                     chars.size(), (marker == C_EOP) ? "EOP" : "EEP", zero_dump(chars)));
      return;
    end
    if (zero_seq_known[s] && seq != zero_seq_next[s])
      fail($sformatf("disconnect at character 0: stream %0d sent sequence 0x%04h, its previous packet gives 0x%04h", s, seq,
                     zero_seq_next[s]));
    zero_seq_known[s] = 1;
    zero_seq_next[s] = seq + 16'd1;
    zero_seen[s]++;
  endfunction

  always @(posedge clk) begin
    zero_cycle++;
    if (zero_watch && rst_n) begin
      logic [8:0] c[2];
      c[0] = {tx_ctrl[0][0], tx_data[0][7:0]};
      c[1] = {tx_ctrl[0][1], tx_data[0][15:8]};

      // A DISC word shows the disconnect whether or not it moves
      if (tx_valid[0] && c[0] == C_DISC) begin
        zero_disc_total++;
        if (zero_chars.size() != 0) begin
          fail($sformatf("disconnect at character 0: port 0 sent %0d characters of a packet before its DISC:%s",
                         zero_chars.size(), zero_dump(zero_chars)));
          zero_chars.delete();
        end
        if (zero_cycle == zero_end_cycle + 1 && zero_end_alone)
          zero_disc_after_end++;
        else
          zero_disc_later++;
      end else if (tx_valid[0] && tx_ready[0]) begin
        for (int k = 0; k < 2; k++) begin
          if (is_end(c[k])) begin
            zero_packet(c[k]);
            zero_end_cycle = zero_cycle;
            zero_end_alone = k == 1 || c[1] == C_NULL;
          end else if (!c[k][8]) begin
            zero_chars.push_back(c[k]);
          end
        end
      end
    end
  end

  task automatic test_disconnect_zero();
    int gap[2];
    logic [31:0] fired[3];              // RULE_FIRED of rules 3, 4 and 5
    int stream_fired[3];
    int least;
    logic [31:0] value;
    logic [63:0] word;
    longint start;
    int real_counters[7] = '{S_RX_PAYLOAD, S_RX_LENGTH, S_RX_EEP, S_RX_RUNT, S_ORDER_GAP, S_ORDER_OLD, S_STALE};

    watchdog_cycles = 60000;
    void'($urandom(seed));
    reset_both();
    pe_write(0, P_TIMEOUT, 1500);
    foreach (gap[i])
      gap[i] = $urandom_range(29);
    stream(0, 0, 1, ZERO_LENGTH[0], 0, gap[0], 16'h0000, 16'h1D2E);
    stream(0, 1, 2, ZERO_LENGTH[1], 0, gap[1], 16'h0100, 16'h3B4C);
    stream(0, 2, 3, 0, 1, 7, 16'h0200, 16'h5A6B);
    rule(0, 3, 2, 6'h1D, MODE_NTH, 2, ACT_DISCONNECT, 0);
    rule(0, 4, 2, 6'h3F, MODE_NTH, 1, ACT_NONE, 0);
    rule(0, 5, 0, 6'h3F, MODE_NTH, 1, ACT_NONE, 0);
    pe_read(0, P_RULE_BASE + 12'h30, value);
    if (value != 32'h0002_1742)
      fail($sformatf("disconnect at character 0: RULE_MATCH(3) reads 0x%08h, expected 0x00021742", value));
    enable_streams(0, 64'h7);
    $display("disconnect at character 0: stream 0 GAP %0d, stream 1 GAP %0d, stream 2 GAP 7 with random lengths", gap[0],
             gap[1]);

    zero_watch = 1;
    generate_on(0);
    while (start_times[0].size() == 0)
      @(posedge clk);
    start = now();
    while (now() < start + ZERO_CYCLES)
      @(posedge clk);
    enable_streams(0, 64'h6);
    start = now();
    while (now() < start + ZERO_ALONE_CYCLES)
      @(posedge clk);
    if (zero_seen[2] == 0)
      fail("disconnect at character 0: stream 2 sent no packet without stream 0");
    pe_write(0, P_CTRL, CTRL_LINK_EN);
    wait_idle();
    zero_watch = 0;

    // Every firing is one DISC, and the fired packets of streams 0 and 2 add up to them
    for (int r = 0; r < 3; r++)
      pe_read(0, P_RULE_BASE + 12'(16 * (r + 3)) + 12'h8, fired[r]);
    stream_fired[0] = fired[2] - zero_seen[0];
    stream_fired[1] = 0;
    stream_fired[2] = fired[1] - zero_seen[2];
    least = stream_fired[2] + zero_disc_after_end - int'(fired[0]);
    $display("disconnect at character 0: packets seen %0d, %0d and %0d; %0d fired (%0d on stream 0, %0d on stream 2); DISC words %0d, %0d right after an end marker and %0d later, so at least %0d on stream 2 right after an end marker",
             zero_seen[0], zero_seen[1], zero_seen[2], fired[0], stream_fired[0], stream_fired[2], zero_disc_total,
             zero_disc_after_end, zero_disc_later, least);
    if (zero_disc_total != fired[0] || u_sb.unseen_disconnects[0] != fired[0])
      fail($sformatf("disconnect at character 0: %0d DISC words on lane 0 and %0d disconnects of unseen packets in the model for %0d firings of rule 3",
                     zero_disc_total, u_sb.unseen_disconnects[0], fired[0]));
    if (stream_fired[0] < 0 || stream_fired[2] < 0 || stream_fired[0] + stream_fired[2] != fired[0])
      fail($sformatf("disconnect at character 0: rules 5 and 4 counted %0d and %0d packets of streams 0 and 2, the lane carried %0d and %0d, and rule 3 fired %0d times",
                     fired[2], fired[1], zero_seen[0], zero_seen[2], fired[0]));
    if (least < ZERO_CASES)
      fail($sformatf("disconnect at character 0: at least %0d stream 2 packets were cut right after an end marker, the test needs %0d",
                     least, ZERO_CASES));

    // STATE holds every write-back of a packet seen and none of a fired one
    for (int s = 0; s < 3; s++) begin
      table_read(0, 4 * s + 1, word);
      if (word != state_word(u_sb.state_seq[0][s], u_sb.state_seed[0][s], u_sb.state_sent[0][s]))
        fail($sformatf("disconnect at character 0: stream %0d STATE reads 0x%016h, expected 0x%016h", s, word,
                       state_word(u_sb.state_seq[0][s], u_sb.state_seed[0][s], u_sb.state_sent[0][s])));
    end
    finish_run();

    // Every fired entry timed out as injected, and no receiver counted a real fault
    read_counter(0, S_TIMEOUT_INJ, value);
    if (value != fired[0])
      fail($sformatf("disconnect at character 0: port 0 TIMEOUT_INJECTED reads %0d, expected %0d", value, fired[0]));
    read_counter(0, S_TIMEOUT, value);
    if (value != 0)
      fail($sformatf("disconnect at character 0: port 0 TIMEOUT reads %0d, expected 0", value));
    for (int q = 0; q < 4; q++) begin
      foreach (real_counters[i]) begin
        read_counter(q, real_counters[i], value);
        if (value != 0)
          fail($sformatf("disconnect at character 0: port %0d %s reads %0d, expected 0", q, counter_name(real_counters[i]),
                         value));
      end
      pe_read(q, P_ERR_STATUS, value);
      if (value[5:0] != 0)
        fail($sformatf("disconnect at character 0: port %0d ERR_STATUS 0x%02h reports a fault", q, value[7:0]));
    end
  endtask

  // CORE RESETS BETWEEN CLOCK EDGES
  // Every port sends from three streams of the stream table, loaded once. The core reset is
  // asserted at a random point between two clk edges and released between edges, RACE_RESETS
  // times, each once every stream has started again. After each release software only enables
  // the streams again. Each stream must then go on from its STATE, which may lack only the
  // write-back of the header that went out last, with its own CONFIG, and the route table must
  // hold what was written. The SRAM edge checker judges the SRAM pins at every reset.
  localparam int RACE_RESETS = 40;
  localparam int RACE_MACROS = 14;
  localparam int RACE_STREAMS[3] = '{0, 9, 41};    // stream 0 is table word 0
  localparam int RACE_LENGTH[3] = '{30, 0, 4};
  localparam bit RACE_RANDOM[3] = '{0, 1, 0};
  localparam int RACE_GAP[3] = '{0, 150, 300};
  localparam int RACE_EARLY = 60;                  // a start may come this much early or late
  localparam int RACE_LATE = 120;                  // against its GAP, from the packets ahead
  localparam int RACE_SPARE[4] = '{17, 130, 200, 255}; // route entries that no stream uses

  longint      race_release;            // cycle of the last release
  int          race_interval_min[3];
  int          race_interval_max[3];
  int          race_intervals[3];

  function automatic logic [31:0] race_route(int global_stream, int path);
    return {28'hC3A5_000 ^ 28'(global_stream * 28'h1_0101), 4'(1 << path)};
  endfunction

  // Start intervals of one stream since the last release, against its GAP
  function automatic void race_gaps(int p, int k, string what);
    int s = RACE_STREAMS[k];
    for (int i = stream_starts[p][s].size() - 1; i > 0 && stream_starts[p][s][i - 1] > race_release; i--) begin
      longint interval = stream_starts[p][s][i] - stream_starts[p][s][i - 1];
      if (interval < race_interval_min[k])
        race_interval_min[k] = interval;
      if (interval > race_interval_max[k])
        race_interval_max[k] = interval;
      race_intervals[k]++;
      if (interval < RACE_GAP[k] - RACE_EARLY || interval > RACE_GAP[k] + RACE_LATE)
        fail($sformatf("%s: port %0d stream %0d started again after %0d cycles, its GAP is %0d", what, p, s, interval,
                       RACE_GAP[k]));
    end
  endfunction

  // Each stream's next header carries the model's STATE, or the one before it when the reset
  // caught the last write-back
  task automatic race_start();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        automatic int s = RACE_STREAMS[k];
        automatic bit caught = u_sb.previous_known[p][s];
        automatic logic [15:0] seq = u_sb.previous_seq[p][s];
        automatic logic [15:0] seed_value = u_sb.previous_seed[p][s];
        automatic logic [31:0] sent = u_sb.previous_sent[p][s];
        u_sb.set_state(p, s, u_sb.state_seq[p][s], u_sb.state_seed[p][s], u_sb.state_sent[p][s]);
        if (caught)
          u_sb.allow_state(p, s, seq, seed_value, sent);
      end
    end
    reg_write(R_CTRL, 32'h1);
    for (int p = 0; p < 4; p++) begin
      logic [63:0] mask = 0;
      for (int k = 0; k < 3; k++)
        mask[RACE_STREAMS[k]] = 1'b1;
      enable_streams(p, mask);
      generate_on(p);
    end
  endtask

  task automatic test_reset_race();
    int errors_before;
    int racing = 0;
    real fall;
    real rise;
    logic [63:0] word;
    string what;

    watchdog_cycles = 120000;
    void'($urandom(seed));
    reset_both();
    if (sram_changes.size() == 0)
      $display("reset race: this build has no SRAM edge checker, so the SRAM pins are not judged");
    else if (sram_changes.size() != RACE_MACROS)
      fail($sformatf("reset race: the edge checker is bound to %0d SRAM macros, expected %0d", sram_changes.size(),
                     RACE_MACROS));

    // Stream and route tables, once
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        stream(p, RACE_STREAMS[k], (p + 1 + k) % 4, RACE_LENGTH[k], RACE_RANDOM[k], RACE_GAP[k], 16'h1000 * 16'(p + 1),
               16'h2B00 + 16'(16 * p + k));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        route(64 * p + RACE_STREAMS[k], race_route(64 * p + RACE_STREAMS[k], (p + 1 + k) % 4));
    foreach (RACE_SPARE[i])
      route(RACE_SPARE[i], race_route(RACE_SPARE[i], i));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        u_sb.set_state(p, RACE_STREAMS[k], 16'h1000 * 16'(p + 1), 16'h2B00 + 16'(16 * p + k), 32'h0);
    race_interval_min = '{default: 1000000};
    race_interval_max = '{default: 0};
    race_intervals = '{default: 0};
    race_release = now();
    race_start();

    for (int n = 0; n <= RACE_RESETS; n++) begin
      what = (n == 0) ? "reset race before the first reset" : $sformatf("reset race after reset %0d", n);

      // Traffic until every stream has started, then a random while. After the last reset every
      // GAP stream starts three times.
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 3; k++) begin
          automatic int s = RACE_STREAMS[k];
          automatic int starts = (n == RACE_RESETS && k > 0) ? 3 : 1;
          automatic longint limit = now() + 3000;
          while (now() < limit && !(stream_starts[p][s].size() >= starts
                                    && stream_starts[p][s][stream_starts[p][s].size() - starts] > race_release))
            @(posedge clk);
          if (now() >= limit)
            fail($sformatf("%s: port %0d stream %0d did not start %0d times", what, p, s, starts));
        end
      end
      cycles($urandom_range(200));
      check_no_false_errors(what);
      for (int p = 0; p < 4; p++)
        for (int k = 1; k < 3; k++)
          race_gaps(p, k, what);
      if (n == RACE_RESETS)
        break;

      // Reset and release, each strictly between clk edges
      errors_before = sram_edge_errors;
      fall = 0.03 + 0.44 * real'($urandom_range(1000)) / 1000.0 + (($urandom_range(1) == 1) ? 0.5 : 0.0);
      rise = 0.03 + 0.44 * real'($urandom_range(1000)) / 1000.0 + (($urandom_range(1) == 1) ? 0.5 : 0.0);
      @(posedge clk);
      #(period_ns * fall);
      rst_n = 1'b0;
      cycles(8 + $urandom_range(3));
      #(period_ns * rise);
      rst_n = 1'b1;
      if (sram_edge_errors != errors_before)
        racing++;
      race_release = now();
      @(posedge clk);
      @(posedge clk);
      race_start();
    end
    if (sram_changes.size() != 0)
      $display("reset race: %0d core resets, %0d of them changed an SRAM input between clock edges", RACE_RESETS, racing);
    for (int k = 1; k < 3; k++) begin
      $display("reset race: stream %0d (GAP %0d) started again after %0d to %0d cycles, %0d intervals", RACE_STREAMS[k],
               RACE_GAP[k], race_interval_min[k], race_interval_max[k], race_intervals[k]);
      if (race_intervals[k] < 8)
        fail($sformatf("reset race: stream %0d started again only %0d times within a reset", RACE_STREAMS[k],
                       race_intervals[k]));
    end

    // Every macro was in use, and the tables hold what software and the generator wrote
    foreach (sram_changes[i])
      if (sram_changes[i] == 0)
        fail($sformatf("reset race: SRAM macro %0d of the edge checker saw no input change", i));
    for (int p = 0; p < 4; p++)
      pe_write(p, P_CTRL, CTRL_LINK_EN);
    wait_idle();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) begin
        automatic int s = RACE_STREAMS[k];
        automatic logic [63:0] loaded = config_word((p + 1 + k) % 4, RACE_LENGTH[k], RACE_RANDOM[k], RACE_GAP[k]);
        automatic logic [63:0] state = state_word(u_sb.state_seq[p][s], u_sb.state_seed[p][s], u_sb.state_sent[p][s]);
        table_read(p, 4 * s, word);
        if (word != loaded)
          fail($sformatf("reset race: port %0d stream %0d CONFIG reads 0x%016h, loaded 0x%016h", p, s, word, loaded));
        table_read(p, 4 * s + 1, word);
        if (word != state)
          fail($sformatf("reset race: port %0d stream %0d STATE reads 0x%016h, expected 0x%016h", p, s, word, state));
      end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) begin
        automatic int g = 64 * p + RACE_STREAMS[k];
        reg_write(R_ROUTE_INDEX, g);
        reg_expect(R_ROUTE_DATA, race_route(g, (p + 1 + k) % 4), $sformatf("reset race: ROUTE_DATA entry %0d", g));
      end
    foreach (RACE_SPARE[i]) begin
      reg_write(R_ROUTE_INDEX, RACE_SPARE[i]);
      reg_expect(R_ROUTE_DATA, race_route(RACE_SPARE[i], i), $sformatf("reset race: ROUTE_DATA entry %0d", RACE_SPARE[i]));
    end
    finish_run();
  endtask

  // DISPATCH
  // +test=NAME runs one test, +test=NAME,NAME runs several in turn, each from its own reset
  task automatic bench_defaults();
    u_router.hold_ready = 4'b0;
    u_router.ready_low_permille = 0;
    u_router.lane_ready_low_permille = '{default: 0};
    u_router.fct_stop = 4'b0;
    u_router.fct_latency_max = 4;
    u_router.out_hold = 4'b0;
    u_router.fault_permille = '{default: 0};
    u_router.tc_drop_next = 4'b0;
    u_router.tc_duplicate_next = 4'b0;
    u_router.tc_wrong_next = 4'b0;
    u_router.tc_delay = '{default: 0};
    u_router.tc_reflect = 1'b0;
    u_router.disc_on_copy = '{default: 0};
    u_router.disc_delay = '{default: 0};
    u_router.fct_on_disc = 4'b0;
    u_router.park_count = '{default: 0};
    u_router.stall_header_end = '{default: 0};
    u_sb.timeout_margin = 128;
    u_sb.exact_link_start = 0;
    u_sb.generation_waiting = '{default: 0};
  endtask

  task automatic run_test(string name);
    watchdog_base = now();
    case (name)
      "workload": test_workload();
      "link_start": test_link_start();
      "inject": test_inject();
      "disconnect": test_disconnect();
      "disconnect_zero": test_disconnect_zero();
      "stats": test_stats();
      "timecode": test_timecode();
      "reset_core": test_reset_core();
      "reset_race": test_reset_race();
      "reset_axi": test_reset_axi();
      "registers": test_registers();
      "models": test_models();
      "random": test_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names[$];
    int from = 0;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    show_counters = $test$plusargs("show_counters");
    power_up_random = $test$plusargs("verilator+rand+reset+2");
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0)
        bench_defaults();
      run_test(names[i]);
    end
    end_run();
  end

endmodule
