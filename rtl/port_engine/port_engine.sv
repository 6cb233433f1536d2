// Port engine partition: one lane's traffic generator and checker.
module port_engine #(
  parameter int NUM_RULES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  port_id,

  // LANE
  output logic [15:0] lane_tx_data,
  output logic [1:0]  lane_tx_ctrl,
  output logic        lane_tx_valid,
  input  logic        lane_tx_ready,
  input  logic [15:0] lane_rx_data,
  input  logic [1:0]  lane_rx_ctrl,
  input  logic        lane_rx_valid,
  output logic        lane_rx_ready,

  // REGISTERS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // COMPLETIONS AND ROUTE CHECK
  output logic        cpl_out_valid,
  output logic [39:0] cpl_out_data,
  input  logic [3:0]  cpl_out_credit,
  input  logic        cpl_in_valid,
  input  logic [39:0] cpl_in_data,
  output logic        cpl_in_credit,
  output logic        route_valid,
  output logic [7:0]  route_stream,
  input  logic        route_credit,

  // STATISTICS, TIME-CODES, INTERRUPT
  output logic [19:0] stat_event,
  output logic [1:0]  stat_tx_chars,
  output logic [1:0]  stat_rx_chars,
  input  logic        tc_send,
  input  logic [5:0]  tc_send_value,
  output logic        tc_recv,
  output logic [5:0]  tc_recv_value,
  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        test_mode
);

  // RESET
  // rst_n from the top reaches only this synchronizer, so the partition leaves reset two
  // cycles after the top's own logic. The raw core reset only holds the lane handshakes low.
  logic core_rst_n;
  logic mem_rst_n;
  logic logic_rst_n;

  core_reset u_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .mem_rst_n   (mem_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  // INPUT REGISTERS
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        cpl_in_valid_q;
  logic [39:0] cpl_in_data_q;
  logic        tc_send_q;
  logic [5:0]  tc_send_value_q;
  logic [1:0]  port_id_q;      // tied at the top, registered to keep its wire off the header path

  always_ff @(posedge clk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      cfg_req_q       <= 1'b0;
      cfg_write_q     <= 1'b0;
      cfg_addr_q      <= '0;
      cfg_wdata_q     <= '0;
      cpl_in_valid_q  <= 1'b0;
      cpl_in_data_q   <= '0;
      tc_send_q       <= 1'b0;
      tc_send_value_q <= '0;
      port_id_q       <= '0;
    end else begin
      cfg_req_q       <= cfg_req;
      cfg_write_q     <= cfg_write;
      cfg_addr_q      <= cfg_addr;
      cfg_wdata_q     <= cfg_wdata;
      cpl_in_valid_q  <= cpl_in_valid;
      cpl_in_data_q   <= cpl_in_data;
      tc_send_q       <= tc_send;
      tc_send_value_q <= tc_send_value;
      port_id_q       <= port_id;
    end
  end

  // LANE HANDSHAKES
  // Both drop with the raw core reset, so the lane neither offers nor takes a word while the
  // logic waits for its edge-aligned reset.
  logic rx_ready;
  logic tx_valid;

  always_ff @(posedge clk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= 1'b1;
    end
  end

  assign lane_rx_ready = rx_ready & core_rst_n;
  assign lane_tx_valid = tx_valid & core_rst_n;

  // Chain heads for scan stitching
  always_ff @(posedge clk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      scan_out <= '0;
    end else if (scan_en) begin
      scan_out <= scan_in;
    end
  end

  // UNIT CONNECTIONS
  logic        gen_enable;
  logic        budget_ok;
  logic        link_enable;
  logic [15:0] timeout_limit;
  logic [63:0] stream_enable;
  logic        pick_valid;
  logic [5:0]  pick_stream;
  logic        prep_idle;
  logic        gap_valid;
  logic [9:0]  gap_cycles;
  logic        rule_valid;
  logic [2:0]  rule_action;
  logic [7:0]  rule_param;
  logic        rules_fired;
  logic        rule_write;
  logic        rule_read;
  logic [5:0]  rule_index;
  logic [1:0]  rule_word;
  logic [31:0] rule_write_data;
  logic [31:0] rule_read_data;
  logic        tag_valid;
  logic [9:0]  tag;
  logic [1:0]  tag_generation;
  logic        entry_write;
  logic [9:0]  entry_tag;
  logic [1:0]  entry_generation;
  logic [5:0]  entry_stream;
  logic [15:0] entry_sequence;
  logic [5:0]  entry_length;
  logic [2:0]  entry_action;
  logic        entry_duplicate;
  logic        entry_ready;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_done;
  logic [63:0] table_read_data;
  logic        push_ready;
  logic [1:0]  push_count;
  logic [11:0] push_char0;
  logic [11:0] push_char1;
  logic        gen_abort;
  logic        first_popped;
  logic        header_sent;
  logic        fct_received;
  logic        disc_received;
  logic        rx_link_error;
  logic        fct_request;
  logic        fct_sent;
  logic        link_quiet;
  logic        quiet_start;
  logic        fct_drop;
  logic        fct_allowed;
  logic        link_running;
  logic [9:0]  credit;
  logic        credit_error;
  logic        disconnect_started;
  logic        tx_packet;
  logic [1:0]  tx_chars;
  logic        tx_fct;
  logic        rx_fct;
  logic        tx_time;
  logic        credit_stall;
  logic [1:0]  char_valid;
  logic [15:0] char_data;
  logic [3:0]  char_kind;
  logic        char_cut;
  logic        tc_received;
  logic [5:0]  tc_value;
  logic [1:0]  rx_chars;
  logic [9:0]  granted;
  logic        arrival_valid;
  logic [40:0] arrival_data;
  logic        arrival_pop;
  logic [9:0]  queue_nine;
  logic        rx_packet;
  logic        rx_payload_error;
  logic        rx_length_error;
  logic        rx_eep;
  logic        rx_runt;
  logic        rx_injected;
  logic        sweep_done;
  logic        order_gap;
  logic        order_old;
  logic        order_error;
  logic        retired;
  logic        stale;
  logic        timeout;
  logic        timeout_injected;
  logic [10:0] inflight_count;
  logic [7:0]  error_events;

  assign error_events = {disc_received, rx_link_error | credit_error, stale, timeout, rx_runt, order_error, rx_length_error, rx_payload_error};

  pe_regs #(
    .NUM_RULES (NUM_RULES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_mode        (test_mode),
    .cfg_req          (cfg_req_q),
    .cfg_write        (cfg_write_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .gen_enable       (gen_enable),
    .budget_ok        (budget_ok),
    .link_enable      (link_enable),
    .timeout_limit    (timeout_limit),
    .stream_enable    (stream_enable),
    .packet_start     (pick_valid),
    .link_running     (link_running),
    .sweep_done       (sweep_done),
    .credit           (credit),
    .granted          (granted),
    .inflight_count   (inflight_count),
    .error_events     (error_events),
    .irq              (irq),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .rule_write       (rule_write),
    .rule_read        (rule_read),
    .rule_index       (rule_index),
    .rule_word        (rule_word),
    .rule_write_data  (rule_write_data),
    .rule_read_data   (rule_read_data)
  );

  pe_rules #(
    .NUM_RULES (NUM_RULES)
  ) u_rules (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .test_mode      (test_mode),
    .reg_write      (rule_write),
    .reg_read       (rule_read),
    .reg_rule       (rule_index),
    .reg_word       (rule_word),
    .reg_write_data (rule_write_data),
    .reg_read_data  (rule_read_data),
    .eval           (pick_valid),
    .eval_stream    (pick_stream),
    .result_valid   (rule_valid),
    .result_action  (rule_action),
    .result_param   (rule_param),
    .fired_any      (rules_fired)
  );

  pe_sched u_sched (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .test_mode     (test_mode),
    .gen_enable    (gen_enable),
    .budget_ok     (budget_ok),
    .prep_idle     (prep_idle),
    .tag_valid     (tag_valid),
    .stream_enable (stream_enable),
    .gap_valid     (gap_valid),
    .gap_cycles    (gap_cycles),
    .pick_valid    (pick_valid),
    .pick_stream   (pick_stream)
  );

  pe_gen u_gen (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .mem_rst_n        (mem_rst_n),
    .port_id          (port_id_q),
    .pick_valid       (pick_valid),
    .pick_stream      (pick_stream),
    .prep_idle        (prep_idle),
    .gap_valid        (gap_valid),
    .gap_cycles       (gap_cycles),
    .rule_valid       (rule_valid),
    .rule_action      (rule_action),
    .rule_param       (rule_param),
    .tag              (tag),
    .tag_generation   (tag_generation),
    .entry_ready      (entry_ready),
    .entry_write      (entry_write),
    .entry_tag        (entry_tag),
    .entry_generation (entry_generation),
    .entry_stream     (entry_stream),
    .entry_sequence   (entry_sequence),
    .entry_length     (entry_length),
    .entry_action     (entry_action),
    .entry_duplicate  (entry_duplicate),
    .push_ready       (push_ready),
    .push_count       (push_count),
    .push_char0       (push_char0),
    .push_char1       (push_char1),
    .gen_abort        (gen_abort),
    .first_popped     (first_popped),
    .header_sent      (header_sent),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  pe_inflight u_inflight (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .mem_rst_n        (mem_rst_n),
    .timeout_limit    (timeout_limit),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .tag_generation   (tag_generation),
    .tag_take         (pick_valid),
    .entry_write      (entry_write),
    .entry_tag        (entry_tag),
    .entry_generation (entry_generation),
    .entry_stream     (entry_stream),
    .entry_sequence   (entry_sequence),
    .entry_length     (entry_length),
    .entry_action     (entry_action),
    .entry_duplicate  (entry_duplicate),
    .entry_ready      (entry_ready),
    .cpl_valid        (cpl_in_valid_q),
    .cpl_data         (cpl_in_data_q),
    .cpl_credit       (cpl_in_credit),
    .retired          (retired),
    .stale            (stale),
    .timeout          (timeout),
    .timeout_injected (timeout_injected),
    .inflight_count   (inflight_count)
  );

  pe_tx u_tx (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .push_count         (push_count),
    .push_char0         (push_char0),
    .push_char1         (push_char1),
    .push_ready         (push_ready),
    .gen_abort          (gen_abort),
    .first_popped       (first_popped),
    .header_sent        (header_sent),
    .fct_received       (fct_received),
    .disc_received      (disc_received),
    .rx_link_error      (rx_link_error),
    .fct_request        (fct_request),
    .fct_sent           (fct_sent),
    .link_quiet         (link_quiet),
    .quiet_start        (quiet_start),
    .fct_drop           (fct_drop),
    .fct_allowed        (fct_allowed),
    .link_enable        (link_enable),
    .sweep_done         (sweep_done),
    .tc_send            (tc_send_q),
    .tc_send_value      (tc_send_value_q),
    .lane_tx_ready      (lane_tx_ready),
    .lane_tx_valid      (tx_valid),
    .lane_tx_data       (lane_tx_data),
    .lane_tx_ctrl       (lane_tx_ctrl),
    .link_running       (link_running),
    .credit             (credit),
    .credit_error       (credit_error),
    .disconnect_started (disconnect_started),
    .tx_packet          (tx_packet),
    .tx_chars           (tx_chars),
    .tx_fct             (tx_fct),
    .rx_fct             (rx_fct),
    .tx_time            (tx_time),
    .credit_stall       (credit_stall)
  );

  pe_rx u_rx (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .lane_rx_valid (lane_rx_valid),
    .lane_rx_data  (lane_rx_data),
    .lane_rx_ctrl  (lane_rx_ctrl),
    .link_quiet    (link_quiet),
    .quiet_start   (quiet_start),
    .fct_drop      (fct_drop),
    .fct_allowed   (fct_allowed),
    .fct_sent      (fct_sent),
    .queue_nine    (queue_nine),
    .fct_request   (fct_request),
    .char_valid    (char_valid),
    .char_data     (char_data),
    .char_kind     (char_kind),
    .char_cut      (char_cut),
    .fct_received  (fct_received),
    .disc_received (disc_received),
    .link_error    (rx_link_error),
    .tc_received   (tc_received),
    .tc_value      (tc_value),
    .rx_chars      (rx_chars),
    .granted       (granted)
  );

  pe_check u_check (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_mode        (test_mode),
    .char_valid       (char_valid),
    .char_data        (char_data),
    .char_kind        (char_kind),
    .char_cut         (char_cut),
    .arrival_valid    (arrival_valid),
    .arrival_data     (arrival_data),
    .arrival_pop      (arrival_pop),
    .queue_nine       (queue_nine),
    .rx_packet        (rx_packet),
    .rx_payload_error (rx_payload_error),
    .rx_length_error  (rx_length_error),
    .rx_eep           (rx_eep),
    .rx_runt          (rx_runt),
    .rx_injected      (rx_injected)
  );

  pe_order u_order (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .mem_rst_n      (mem_rst_n),
    .port_id        (port_id_q),
    .arrival_valid  (arrival_valid),
    .arrival_data   (arrival_data),
    .arrival_pop    (arrival_pop),
    .sweep_done     (sweep_done),
    .cpl_out_valid  (cpl_out_valid),
    .cpl_out_data   (cpl_out_data),
    .cpl_out_credit (cpl_out_credit),
    .route_valid    (route_valid),
    .route_stream   (route_stream),
    .route_credit   (route_credit),
    .order_gap      (order_gap),
    .order_old      (order_old),
    .order_error    (order_error)
  );

  // STATISTICS AND TIME-CODE OUTPUTS
  always_ff @(posedge clk or negedge logic_rst_n) begin
    if (!logic_rst_n) begin
      stat_event    <= '0;
      stat_tx_chars <= '0;
      stat_rx_chars <= '0;
      tc_recv       <= 1'b0;
      tc_recv_value <= '0;
    end else begin
      stat_event <= {credit_stall, tc_received, tx_time, disconnect_started, rx_fct, tx_fct,
                     rules_fired, timeout_injected, timeout, stale, retired, rx_injected,
                     order_old, order_gap, rx_runt, rx_eep, rx_length_error, rx_payload_error,
                     rx_packet, tx_packet};
      stat_tx_chars <= tx_chars;
      stat_rx_chars <= rx_chars;
      tc_recv       <= tc_received;
      tc_recv_value <= tc_value;
    end
  end

endmodule
