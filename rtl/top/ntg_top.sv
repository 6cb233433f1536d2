// Top of the traffic generator with its four port engines, register port and shared units.
module ntg_top (
  input  logic         clk,
  input  logic         axi_aclk,
  input  logic         rst_n,
  input  logic         axi_aresetn,

  output logic [15:0]  lane0_tx_data,
  output logic [1:0]   lane0_tx_ctrl,
  output logic         lane0_tx_valid,
  input  logic         lane0_tx_ready,
  input  logic [15:0]  lane0_rx_data,
  input  logic [1:0]   lane0_rx_ctrl,
  input  logic         lane0_rx_valid,
  output logic         lane0_rx_ready,
  output logic [15:0]  lane1_tx_data,
  output logic [1:0]   lane1_tx_ctrl,
  output logic         lane1_tx_valid,
  input  logic         lane1_tx_ready,
  input  logic [15:0]  lane1_rx_data,
  input  logic [1:0]   lane1_rx_ctrl,
  input  logic         lane1_rx_valid,
  output logic         lane1_rx_ready,
  output logic [15:0]  lane2_tx_data,
  output logic [1:0]   lane2_tx_ctrl,
  output logic         lane2_tx_valid,
  input  logic         lane2_tx_ready,
  input  logic [15:0]  lane2_rx_data,
  input  logic [1:0]   lane2_rx_ctrl,
  input  logic         lane2_rx_valid,
  output logic         lane2_rx_ready,
  output logic [15:0]  lane3_tx_data,
  output logic [1:0]   lane3_tx_ctrl,
  output logic         lane3_tx_valid,
  input  logic         lane3_tx_ready,
  input  logic [15:0]  lane3_rx_data,
  input  logic [1:0]   lane3_rx_ctrl,
  input  logic         lane3_rx_valid,
  output logic         lane3_rx_ready,

  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         tc_tick,
  output logic [5:0]   tc_time,
  output logic         tc_valid,
  output logic         irq,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         test_mode
);

  logic         core_rst_n;
  logic         mem_rst_n;
  logic         logic_rst_n;
  logic         axi_rst_n;
  logic [1:0]   core_hold;
  logic         core_alive;
  logic         request_rst_n;

  logic         request_toggle;
  logic         request_write;
  logic [15:2]  request_address;
  logic [31:0]  request_wdata;
  logic         answer_toggle;
  logic         answer_error;
  logic         answer_busy;
  logic [31:0]  answer_rdata;

  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic [3:0]   cpl_out_valid;
  logic [159:0] cpl_out_data;
  logic [15:0]  cpl_out_credit;
  logic [3:0]   cpl_in_valid;
  logic [159:0] cpl_in_data;
  logic [3:0]   cpl_in_credit;
  logic [3:0]   route_valid;
  logic [31:0]  route_stream;
  logic [3:0]   route_credit;
  logic [79:0]  stat_event;
  logic [7:0]   stat_tx_chars;
  logic [7:0]   stat_rx_chars;
  logic [3:0]   tc_send;
  logic [5:0]   tc_send_value;
  logic [3:0]   tc_recv;
  logic [23:0]  tc_recv_value;
  logic [3:0]   port_irq;
  logic [7:0]   partition_scan [4];

  logic         route_enable;
  logic [1:0]   tc_master;
  logic         tc_enable;
  logic         tc_source;
  logic [23:0]  tc_period;
  logic [15:0]  tc_bound;
  logic         irq_status_write;
  logic         irq_enable_write;
  logic [11:0]  irq_write_data;
  logic [11:0]  irq_status;
  logic [11:0]  irq_enable;
  logic         table_request;
  logic         table_write;
  logic [7:0]   table_index;
  logic [31:0]  table_wdata;
  logic         table_ack;
  logic [31:0]  table_rdata;
  logic         stat_request;
  logic         stat_clear;
  logic [7:0]   stat_index;
  logic         stat_ack;
  logic [63:0]  stat_value;
  logic [3:0]   route_error;
  logic [3:0]   tc_error;
  logic         tc_valid_level;
  logic         irq_level;

  // RESETS
  core_reset u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .mem_rst_n   (mem_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_aclk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // The core reset is held two cycles longer for the copy in the aclk
  // domain, so the shortest core reset still spans two aclk edges.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold <= 2'b00;
    end else begin
      core_hold <= {core_hold[0], 1'b1};
    end
  end

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_to_axi (
    .clk   (axi_aclk),
    .rst_n (axi_rst_n),
    .d     (core_hold[1]),
    .q     (core_alive)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_axi_to_core (
    .clk   (clk),
    .rst_n (logic_rst_n),
    .d     (axi_rst_n),
    .q     (request_rst_n)
  );

  // REGISTER PORT
  axi_lite_slave u_axi (
    .aclk            (axi_aclk),
    .axi_rst_n       (axi_rst_n),
    .request_rst_n   (request_rst_n),
    .core_rst_n      (core_rst_n),
    .core_alive      (core_alive),
    .test_mode       (test_mode),
    .s_axi_awaddr    (s_axi_awaddr[15:2]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr[15:2]),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .answer_toggle   (answer_toggle),
    .answer_error    (answer_error),
    .answer_busy     (answer_busy),
    .answer_rdata    (answer_rdata)
  );

  top_regs u_regs (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .axi_rst_n        (axi_rst_n),
    .request_rst_n    (request_rst_n),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .answer_toggle    (answer_toggle),
    .answer_error     (answer_error),
    .answer_busy      (answer_busy),
    .answer_rdata     (answer_rdata),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .route_enable     (route_enable),
    .tc_master        (tc_master),
    .tc_enable        (tc_enable),
    .tc_source        (tc_source),
    .tc_period        (tc_period),
    .tc_bound         (tc_bound),
    .irq_status_write (irq_status_write),
    .irq_enable_write (irq_enable_write),
    .irq_write_data   (irq_write_data),
    .irq_status       (irq_status),
    .irq_enable       (irq_enable),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata),
    .stat_request     (stat_request),
    .stat_clear       (stat_clear),
    .stat_index       (stat_index),
    .stat_ack         (stat_ack),
    .stat_value       (stat_value)
  );

  // SHARED UNITS
  cpl_xbar u_xbar (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .test_mode      (test_mode),
    .cpl_out_valid  (cpl_out_valid),
    .cpl_out_data   (cpl_out_data),
    .cpl_out_credit (cpl_out_credit),
    .cpl_in_valid   (cpl_in_valid),
    .cpl_in_data    (cpl_in_data),
    .cpl_in_credit  (cpl_in_credit)
  );

  route_check u_route (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .mem_rst_n     (mem_rst_n),
    .route_valid   (route_valid),
    .route_stream  (route_stream),
    .route_credit  (route_credit),
    .route_enable  (route_enable),
    .route_error   (route_error),
    .table_request (table_request),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_ack     (table_ack),
    .table_rdata   (table_rdata)
  );

  stats u_stats (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .mem_rst_n     (mem_rst_n),
    .stat_event    (stat_event),
    .stat_tx_chars (stat_tx_chars),
    .stat_rx_chars (stat_rx_chars),
    .route_error   (route_error),
    .tc_error      (tc_error),
    .request       (stat_request),
    .clear         (stat_clear),
    .index         (stat_index),
    .ack           (stat_ack),
    .value         (stat_value)
  );

  timecode u_timecode (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .tc_enable     (tc_enable),
    .tc_source     (tc_source),
    .tc_master     (tc_master),
    .tc_period     (tc_period),
    .tc_bound      (tc_bound),
    .tc_tick       (tc_tick),
    .tc_time       (tc_time),
    .tc_valid      (tc_valid_level),
    .tc_send       (tc_send),
    .tc_send_value (tc_send_value),
    .tc_recv       (tc_recv),
    .tc_recv_value (tc_recv_value),
    .tc_error      (tc_error)
  );

  irq_ctrl u_irq (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .port_irq     (port_irq),
    .route_error  (route_error),
    .tc_error     (tc_error),
    .status_write (irq_status_write),
    .enable_write (irq_enable_write),
    .write_data   (irq_write_data),
    .status       (irq_status),
    .enable       (irq_enable),
    .irq          (irq_level)
  );

  // Both outputs drop with the raw core reset, ahead of the logic's edge-aligned reset
  assign tc_valid = tc_valid_level & core_rst_n;
  assign irq      = irq_level & core_rst_n;

  // SCAN
  // The top's own flops are stitched in between partition 3 and scan_out after placement.
  assign scan_out = partition_scan[3];

  // PORT ENGINES
  port_engine u_port0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_id        (2'd0),
    .lane_tx_data   (lane0_tx_data),
    .lane_tx_ctrl   (lane0_tx_ctrl),
    .lane_tx_valid  (lane0_tx_valid),
    .lane_tx_ready  (lane0_tx_ready),
    .lane_rx_data   (lane0_rx_data),
    .lane_rx_ctrl   (lane0_rx_ctrl),
    .lane_rx_valid  (lane0_rx_valid),
    .lane_rx_ready  (lane0_rx_ready),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .cpl_out_valid  (cpl_out_valid[0]),
    .cpl_out_data   (cpl_out_data[39:0]),
    .cpl_out_credit (cpl_out_credit[3:0]),
    .cpl_in_valid   (cpl_in_valid[0]),
    .cpl_in_data    (cpl_in_data[39:0]),
    .cpl_in_credit  (cpl_in_credit[0]),
    .route_valid    (route_valid[0]),
    .route_stream   (route_stream[7:0]),
    .route_credit   (route_credit[0]),
    .stat_event     (stat_event[19:0]),
    .stat_tx_chars  (stat_tx_chars[1:0]),
    .stat_rx_chars  (stat_rx_chars[1:0]),
    .tc_send        (tc_send[0]),
    .tc_send_value  (tc_send_value),
    .tc_recv        (tc_recv[0]),
    .tc_recv_value  (tc_recv_value[5:0]),
    .irq            (port_irq[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (partition_scan[0]),
    .test_mode      (test_mode)
  );

  port_engine u_port1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_id        (2'd1),
    .lane_tx_data   (lane1_tx_data),
    .lane_tx_ctrl   (lane1_tx_ctrl),
    .lane_tx_valid  (lane1_tx_valid),
    .lane_tx_ready  (lane1_tx_ready),
    .lane_rx_data   (lane1_rx_data),
    .lane_rx_ctrl   (lane1_rx_ctrl),
    .lane_rx_valid  (lane1_rx_valid),
    .lane_rx_ready  (lane1_rx_ready),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .cpl_out_valid  (cpl_out_valid[1]),
    .cpl_out_data   (cpl_out_data[79:40]),
    .cpl_out_credit (cpl_out_credit[7:4]),
    .cpl_in_valid   (cpl_in_valid[1]),
    .cpl_in_data    (cpl_in_data[79:40]),
    .cpl_in_credit  (cpl_in_credit[1]),
    .route_valid    (route_valid[1]),
    .route_stream   (route_stream[15:8]),
    .route_credit   (route_credit[1]),
    .stat_event     (stat_event[39:20]),
    .stat_tx_chars  (stat_tx_chars[3:2]),
    .stat_rx_chars  (stat_rx_chars[3:2]),
    .tc_send        (tc_send[1]),
    .tc_send_value  (tc_send_value),
    .tc_recv        (tc_recv[1]),
    .tc_recv_value  (tc_recv_value[11:6]),
    .irq            (port_irq[1]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan[0]),
    .scan_out       (partition_scan[1]),
    .test_mode      (test_mode)
  );

  port_engine u_port2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_id        (2'd2),
    .lane_tx_data   (lane2_tx_data),
    .lane_tx_ctrl   (lane2_tx_ctrl),
    .lane_tx_valid  (lane2_tx_valid),
    .lane_tx_ready  (lane2_tx_ready),
    .lane_rx_data   (lane2_rx_data),
    .lane_rx_ctrl   (lane2_rx_ctrl),
    .lane_rx_valid  (lane2_rx_valid),
    .lane_rx_ready  (lane2_rx_ready),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .cpl_out_valid  (cpl_out_valid[2]),
    .cpl_out_data   (cpl_out_data[119:80]),
    .cpl_out_credit (cpl_out_credit[11:8]),
    .cpl_in_valid   (cpl_in_valid[2]),
    .cpl_in_data    (cpl_in_data[119:80]),
    .cpl_in_credit  (cpl_in_credit[2]),
    .route_valid    (route_valid[2]),
    .route_stream   (route_stream[23:16]),
    .route_credit   (route_credit[2]),
    .stat_event     (stat_event[59:40]),
    .stat_tx_chars  (stat_tx_chars[5:4]),
    .stat_rx_chars  (stat_rx_chars[5:4]),
    .tc_send        (tc_send[2]),
    .tc_send_value  (tc_send_value),
    .tc_recv        (tc_recv[2]),
    .tc_recv_value  (tc_recv_value[17:12]),
    .irq            (port_irq[2]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan[1]),
    .scan_out       (partition_scan[2]),
    .test_mode      (test_mode)
  );

  port_engine u_port3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_id        (2'd3),
    .lane_tx_data   (lane3_tx_data),
    .lane_tx_ctrl   (lane3_tx_ctrl),
    .lane_tx_valid  (lane3_tx_valid),
    .lane_tx_ready  (lane3_tx_ready),
    .lane_rx_data   (lane3_rx_data),
    .lane_rx_ctrl   (lane3_rx_ctrl),
    .lane_rx_valid  (lane3_rx_valid),
    .lane_rx_ready  (lane3_rx_ready),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .cpl_out_valid  (cpl_out_valid[3]),
    .cpl_out_data   (cpl_out_data[159:120]),
    .cpl_out_credit (cpl_out_credit[15:12]),
    .cpl_in_valid   (cpl_in_valid[3]),
    .cpl_in_data    (cpl_in_data[159:120]),
    .cpl_in_credit  (cpl_in_credit[3]),
    .route_valid    (route_valid[3]),
    .route_stream   (route_stream[31:24]),
    .route_credit   (route_credit[3]),
    .stat_event     (stat_event[79:60]),
    .stat_tx_chars  (stat_tx_chars[7:6]),
    .stat_rx_chars  (stat_rx_chars[7:6]),
    .tc_send        (tc_send[3]),
    .tc_send_value  (tc_send_value),
    .tc_recv        (tc_recv[3]),
    .tc_recv_value  (tc_recv_value[23:18]),
    .irq            (port_irq[3]),
    .scan_en        (scan_en),
    .scan_in        (partition_scan[2]),
    .scan_out       (partition_scan[3]),
    .test_mode      (test_mode)
  );

endmodule
