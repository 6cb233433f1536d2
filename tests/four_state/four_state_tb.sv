`timescale 1ns / 1ps

module four_state_tb;

  localparam int ClkHalf = 5;
  localparam int HandshakeLimit = 200;
  localparam int ReportLimit = 20;

  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        axi_aresetn = 1'bx;
  logic        checking = 1'b0;
  logic        boundary_checking = 1'b0;
  int          failures = 0;
  int          cycle = 0;

  logic [15:0] tx_data [4];
  logic [1:0]  tx_ctrl [4];
  logic        tx_valid [4];
  logic        tx_ready [4];
  logic [15:0] rx_data [4];
  logic [1:0]  rx_ctrl [4];
  logic        rx_valid [4];
  logic        rx_ready [4];

  logic [15:0] awaddr = 'x;
  logic [2:0]  awprot = 'x;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = 'x;
  logic [3:0]  wstrb = 'x;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = 'x;
  logic [2:0]  arprot = 'x;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        tc_tick = 1'bx;   // ignored while the timer is the source
  logic [5:0]  tc_time;
  logic        tc_valid;
  logic        irq;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  // CLOCKS
  // Every rising edge of axi_aclk falls on a rising edge of clk.
  always #(ClkHalf) clk = ~clk;

  initial begin
    #(ClkHalf);
    forever begin
      axi_aclk = ~axi_aclk;
      #(2 * ClkHalf);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TRAFFIC SEEN
  int words_moved = 0;
  int completions = 0;
  int time_codes = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      words_moved += tx_valid[lane] === 1'b1 && tx_ready[lane] === 1'b1;
      completions += dut.cpl_out_valid[lane] === 1'b1;
    end
    time_codes += tc_valid === 1'b1;
  end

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
    .s_axi_awaddr   (awaddr),
    .s_axi_awprot   (awprot),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arprot   (arprot),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .tc_tick        (tc_tick),
    .tc_time        (tc_time),
    .tc_valid       (tc_valid),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (1'b0)
  );

  // LANE LOOPBACK
  // Each lane returns its own words, as a router would with the path byte
  // deleted. Receive data and flags stay unknown while no word is offered.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [8:0] queue [64];   // control flag and code of each character
    int         head;
    int         count;
    logic       path_next;
    logic [31:0] pattern;

    task automatic take(input logic control, input logic [7:0] code);
      if (control && code == 8'h00) begin
        return;
      end
      if (!control && path_next) begin
        path_next = 1'b0;
        return;
      end
      if (control && (code == 8'h02 || code == 8'h03 || code == 8'h04)) begin
        path_next = 1'b1;
      end
      if (count == 64) begin
        report($sformatf("lane %0d loopback overflow", lane));
        return;
      end
      queue[(head + count) % 64] = {control, code};
      count++;
    endtask

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head = 0;
        count = 0;
        path_next = 1'b1;
        rx_valid[lane] <= 1'b0;
        rx_data[lane] <= 'x;
        rx_ctrl[lane] <= 'x;
      end else begin
        if (tx_valid[lane] === 1'b1 && tx_ready[lane] === 1'b1) begin
          take(tx_ctrl[lane][0], tx_data[lane][7:0]);
          take(tx_ctrl[lane][1], tx_data[lane][15:8]);
        end
        if (count == 0) begin
          rx_valid[lane] <= 1'b0;
          rx_data[lane] <= 'x;
          rx_ctrl[lane] <= 'x;
        end else begin
          logic [8:0] first;
          logic [8:0] second;
          first = queue[head];
          second = count > 1 ? queue[(head + 1) % 64] : 9'h100;
          head = (head + (count > 1 ? 2 : 1)) % 64;
          count = count > 1 ? count - 2 : 0;
          rx_valid[lane] <= 1'b1;
          rx_data[lane] <= {second[7:0], first[7:0]};
          rx_ctrl[lane] <= {second[8], first[8]};
        end
      end
    end

    // Lanes 1 and 3 stall the transmitter at random.
    initial begin
      pattern = 32'h1D87_2B41 + lane;
      tx_ready[lane] = 1'b1;
      forever begin
        @(negedge clk);
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        tx_ready[lane] = lane % 2 == 0 ? 1'b1 : pattern[0] | pattern[3];
      end
    end
  end

  // KNOWN CONTROL OUTPUTS
  function automatic void report(input string message);
    failures++;
    if (failures <= ReportLimit) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic known(input string name, input logic [79:0] value);
    if ($isunknown(value)) begin
      report($sformatf("%s is unknown (%0b)", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        known($sformatf("lane%0d_tx_valid", lane), tx_valid[lane]);
        known($sformatf("lane%0d_rx_ready", lane), rx_ready[lane]);
        if (tx_valid[lane] === 1'b1) begin
          known($sformatf("lane%0d_tx_ctrl", lane), tx_ctrl[lane]);
        end
      end
      known("s_axi_awready", awready);
      known("s_axi_wready", wready);
      known("s_axi_bvalid", bvalid);
      known("s_axi_arready", arready);
      known("s_axi_rvalid", rvalid);
      if (bvalid === 1'b1) begin
        known("s_axi_bresp", bresp);
      end
      if (rvalid === 1'b1) begin
        known("s_axi_rresp", rresp);
      end
      known("tc_valid", tc_valid);
      known("irq", irq);

    end

    // Partition outputs as the top sees them
    if (boundary_checking) begin
      known("cfg_ack", dut.cfg_ack);
      known("cpl_out_valid", dut.cpl_out_valid);
      known("cpl_in_credit", dut.cpl_in_credit);
      known("route_valid", dut.route_valid);
      known("stat_event", dut.stat_event);
      known("stat_tx_chars", dut.stat_tx_chars);
      known("stat_rx_chars", dut.stat_rx_chars);
      known("tc_recv", dut.tc_recv);
      known("port irq", dut.port_irq);
    end
  end

  // AXI4-LITE ACCESSES
  typedef enum int {AwReady, BValid, ArReady, RValid} handshake_t;

  task automatic wait_for(input handshake_t which);
    int waited;
    logic seen;
    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited++;
      case (which)
        AwReady: seen = awready;
        BValid:  seen = bvalid;
        ArReady: seen = arready;
        default: seen = rvalid;
      endcase
    end while (seen !== 1'b1 && waited < HandshakeLimit);
    if (seen !== 1'b1) begin
      report($sformatf("no %s within %0d aclk cycles", which.name(), HandshakeLimit));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    @(negedge axi_aclk);
    awaddr = address;
    awprot = 3'b000;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    wait_for(AwReady);
    @(negedge axi_aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 'x;
    awprot = 'x;
    wdata = 'x;
    wstrb = 'x;
    bready = 1'b1;
    if (bvalid !== 1'b1) begin
      wait_for(BValid);
    end
    @(negedge axi_aclk);
    bready = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    @(negedge axi_aclk);
    araddr = address;
    arprot = 3'b000;
    arvalid = 1'b1;
    wait_for(ArReady);
    @(negedge axi_aclk);
    arvalid = 1'b0;
    araddr = 'x;
    arprot = 'x;
    rready = 1'b1;
    if (rvalid !== 1'b1) begin
      wait_for(RValid);
    end
    data = rdata;
    @(negedge axi_aclk);
    rready = 1'b0;
  endtask

  // IN-FLIGHT GENERATIONS
  // The in-flight tables keep each tag's generation without a reset, by
  // design. In silicon it powers up as some 0 or 1, so bits 1:0 of every
  // entry start from a pseudorandom value. Left unknown, they make the first
  // completion compare X with X. Every other SRAM bit starts unknown.
  `define INFLIGHT_TABLE(port) dut.port.u_inflight.u_inflight_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  initial begin
    int seed;
    seed = 7;
    for (int entry = 0; entry < 1024; entry++) begin
      `INFLIGHT_TABLE(u_port0)[entry][1:0] = $random(seed);
      `INFLIGHT_TABLE(u_port1)[entry][1:0] = $random(seed);
      `INFLIGHT_TABLE(u_port2)[entry][1:0] = $random(seed);
      `INFLIGHT_TABLE(u_port3)[entry][1:0] = $random(seed);
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;

    // Both resets from power-up
    #1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    @(negedge clk);
    checking = 1'b1;

    // The logic takes its reset just after the second rising edge, the pins at once
    repeat (2) @(posedge clk);
    @(negedge clk);
    boundary_checking = 1'b1;
    repeat (17) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (10) @(negedge clk);

    read(16'h0000, data);
    if (data !== 32'h4E54_4701) begin
      report($sformatf("ID reads %h", data));
    end

    // One stream on port 0, time-codes and every interrupt enabled
    write(16'h0018, 32'h0000_0FFF);
    write(16'h000C, 32'h0000_0040);
    write(16'h0008, 32'h0000_0004);
    write(16'h0020, 32'h0000_0000);
    write(16'h0024, 32'h0000_0001);
    write(16'h1018, 32'h0000_00FF);
    write(16'h1030, 32'h0000_0000);
    write(16'h1034, 32'h0000_0801);
    write(16'h1038, 32'h0000_0000);
    write(16'h1030, 32'h0000_0001);
    write(16'h1034, 32'h1234_0000);
    write(16'h1038, 32'h0000_0000);
    write(16'h1020, 32'h0000_0001);
    write(16'h1008, 32'h0000_00C8);
    write(16'h1000, 32'h0000_0007);
    repeat (1500) @(negedge clk);
    read(16'h1004, data);
    read(16'h1010, data);

    // Core reset alone, in traffic, and an access right after it
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    read(16'h0000, data);
    repeat (400) @(negedge clk);

    // AXI reset alone
    @(negedge axi_aclk);
    axi_aresetn = 1'b0;
    repeat (5) @(negedge axi_aclk);
    axi_aresetn = 1'b1;
    read(16'h0000, data);
    repeat (300) @(negedge clk);

    // A run without packets and time-codes proves little.
    if (completions == 0 || time_codes == 0) begin
      report("no completion or no time-code in the run");
    end
    $display("%0d lane words moved, %0d completions, %0d time-codes", words_moved, completions, time_codes);
    if (failures == 0) begin
      $display("FOUR STATE PASS after %0d cycles", cycle);
    end else begin
      $display("FOUR STATE FAIL with %0d unknown or missing values in %0d cycles", failures, cycle);
    end
    $finish;
  end

endmodule
