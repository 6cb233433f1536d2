module ntg_scoreboard
  import ntg_tb_pkg::*;
(
  input  logic             clk,
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             axi_aresetn,
  input  logic [15:0]      awaddr,
  input  logic             awvalid,
  input  logic             awready,
  input  logic [31:0]      wdata,
  input  logic [3:0]       wstrb,
  input  logic             wvalid,
  input  logic             wready,
  input  logic [1:0]       bresp,
  input  logic             bvalid,
  input  logic             bready,
  input  logic [15:0]      araddr,
  input  logic             arvalid,
  input  logic             arready,
  input  logic [31:0]      rdata,
  input  logic [1:0]       rresp,
  input  logic             rvalid,
  input  logic             rready,
  input  logic [3:0][15:0] tx_data,
  input  logic [3:0][1:0]  tx_ctrl,
  input  logic [3:0]       tx_valid,
  input  logic [3:0]       tx_ready,
  input  logic [3:0][15:0] rx_data,
  input  logic [3:0][1:0]  rx_ctrl,
  input  logic [3:0]       rx_valid,
  input  logic [3:0]       rx_ready,
  input  logic [5:0]       tc_time,
  input  logic             tc_valid,
  input  logic             irq
);

  localparam int SLACK = 16;            // cycles between a character on the pins and its count
  localparam int HISTORY = 256;

  int timeout_margin = 128;             // allocation may precede the header on the lane

  longint cycle;
  int unsigned errors;
  int unsigned checks;
  bit quiet_report;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // COUNTER MODEL
  // Each counter has a lower and an upper bound. An event whose count the
  // specification fixes raises both, an event whose outcome is free raises only the upper one.
  longint count_lo[4][NUM_COUNTERS];
  longint count_hi[4][NUM_COUNTERS];
  longint base_lo[4][NUM_COUNTERS];
  longint base_hi[4][NUM_COUNTERS];
  longint history_lo[HISTORY][4][NUM_COUNTERS];
  longint history_hi[HISTORY][4][NUM_COUNTERS];

  function automatic void count(int p, int c);
    count_lo[p][c]++;
    count_hi[p][c]++;
  endfunction

  function automatic void count_maybe(int p, int c, int n = 1);
    count_hi[p][c] += n;
  endfunction

  function automatic void count_less(int p, int c, int n = 1);
    count_lo[p][c] -= n;
  endfunction

  function automatic void clear_counters();
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        count_lo[p][c] = 0;
        count_hi[p][c] = 0;
        base_lo[p][c] = 0;
        base_hi[p][c] = 0;
      end
    for (int h = 0; h < HISTORY; h++)
      history_lo[h] = count_lo;
    for (int h = 0; h < HISTORY; h++)
      history_hi[h] = count_hi;
  endfunction

  function automatic longint expected_lo(int p, int c);
    longint v = count_lo[p][c] - base_lo[p][c];
    return (v < 0) ? 0 : v;
  endfunction

  function automatic longint expected_hi(int p, int c);
    return count_hi[p][c] - base_hi[p][c];
  endfunction

  // REGISTER MODEL
  bit          route_en;
  logic [31:0] route_table[256];
  bit          route_known[256];
  logic [7:0]  route_index;
  logic [1:0]  tc_master;
  bit          tc_enable;
  bit          tc_source;
  int          tc_period;
  int          tc_bound;
  logic [11:0] irq_enable;
  logic [7:0]  stat_index;
  logic [31:0] pe_ctrl[4];
  int          pe_timeout[4];
  logic [63:0] stream_enable[4];
  logic [7:0]  stream_addr[4];
  logic [31:0] stream_stage[4];
  longint      budget_written[4];
  longint      generated[4];
  logic [7:0]  err_enable[4];

  // Streams: configuration and state, with the write that may still race the generator
  logic [63:0] stream_config[4][64];
  logic [63:0] config_previous[4][64];
  longint      config_cycle[4][64];
  bit          config_old_allowed[4][64];
  logic [15:0] state_seq[4][64];
  logic [15:0] state_seed[4][64];
  logic [31:0] state_sent[4][64];
  bit          state_known[4][64];
  bit          pending_valid[4][64];
  logic [15:0] pending_seq[4][64];
  logic [15:0] pending_seed[4][64];
  logic [31:0] pending_sent[4][64];
  longint      pending_cycle[4][64];
  bit          alternate_valid[4][64];
  logic [15:0] alternate_seq[4][64];
  logic [15:0] alternate_seed[4][64];
  logic [31:0] alternate_sent[4][64];
  longint      disabled_cycle[4][64];

  // Injection rules
  logic [5:0]  rule_value[4][NUM_RULES];
  logic [5:0]  rule_mask[4][NUM_RULES];
  int          rule_mode[4][NUM_RULES];
  int          rule_n[4][NUM_RULES];
  int          rule_action[4][NUM_RULES];
  int          rule_param[4][NUM_RULES];
  int          rule_count[4][NUM_RULES];
  longint      rule_fired[4][NUM_RULES];
  longint      rule_fired_spread[4][NUM_RULES]; // firings that rest on the stream of an unseen packet
  logic [15:0] rule_lfsr[4];

  // Error status: bits that must be set and bits that may be set
  logic [7:0]  err_must[4];
  logic [7:0]  err_may[4];
  logic [3:0]  route_irq_must;
  logic [3:0]  route_irq_may;
  logic [3:0]  tc_irq_must;
  logic [3:0]  tc_irq_may;

  function automatic void err_event(int p, int bit_index, bit certain);
    err_may[p][bit_index] = 1;
    if (certain)
      err_must[p][bit_index] = 1;
  endfunction

  // IN-FLIGHT MODEL
  bit          entry_valid[4][1024];
  logic [1:0]  entry_gen[4][1024];
  logic [5:0]  entry_stream[4][1024];
  logic [15:0] entry_seq[4][1024];
  int          entry_copies[4][1024];
  bit          entry_injected[4][1024];
  bit          entry_free_outcome[4][1024];
  longint      entry_sent[4][1024];     // latest cycle of the entry write
  longint      entry_sent_early[4][1024]; // earliest cycle of the entry write
  int          inflight_lo[4];
  int          allocated[4];             // entries written, each freed once by a retire or a timeout
  int          allocated_extra[4];       // entries the bench may not see, from dropped write-backs
  int          inflight_hi[4];
  longint      phantom_sent[4][$];
  bit          phantom_injected[4][$];

  function automatic longint timeout_end(int p, longint sent);
    return sent + pe_timeout[p] + 8192 + timeout_margin;
  endfunction

  function automatic bit timeout_possible(int p, longint sent, longint now);
    return now + timeout_margin >= sent + pe_timeout[p];
  endfunction

  function automatic void count_timeout(int p, bit injected);
    if (injected) begin
      count(p, S_TIMEOUT_INJ);
    end else begin
      count(p, S_TIMEOUT);
      err_event(p, E_TIMEOUT, 1);
    end
  endfunction

  // An entry still valid after its latest timeout is freed by the scan
  function automatic void scan_timeouts(int p, bit force_all);
    for (int t = 0; t < 1024; t++) begin
      if (entry_valid[p][t] && (force_all || cycle > timeout_end(p, entry_sent[p][t]))) begin
        entry_valid[p][t] = 0;
        freed_cycle[p][t] = cycle;
        if (entry_free_outcome[p][t]) begin
          count_maybe(p, S_TIMEOUT);
          count_maybe(p, S_TIMEOUT_INJ);
          err_event(p, E_TIMEOUT, 0);
        end else begin
          count_timeout(p, entry_injected[p][t]);
        end
        inflight_lo[p]--;
        inflight_hi[p]--;
      end
    end
    while (phantom_sent[p].size() > 0 && (force_all || cycle > timeout_end(p, phantom_sent[p][0]))) begin
      count_timeout(p, phantom_injected[p][0]);
      void'(phantom_sent[p].pop_front());
      void'(phantom_injected[p].pop_front());
      inflight_lo[p]--;
      inflight_hi[p]--;
    end
  endfunction

  function automatic longint settle_cycle();
    longint latest = cycle;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 1024; t++)
        if (entry_valid[p][t] && timeout_end(p, entry_sent[p][t]) > latest)
          latest = timeout_end(p, entry_sent[p][t]);
      foreach (phantom_sent[p][i])
        if (timeout_end(p, phantom_sent[p][i]) > latest)
          latest = timeout_end(p, phantom_sent[p][i]);
    end
    return latest;
  endfunction

  // A completion at the source port
  function automatic void complete(int source, logic [9:0] tag, logic [1:0] gen, logic [5:0] stream,
                                   logic [15:0] seq, bit ambiguous);
    bit match;
    match = entry_valid[source][tag] && entry_gen[source][tag] == gen
            && entry_stream[source][tag] == stream && entry_seq[source][tag] == seq;
    if (ambiguous) begin
      count_maybe(source, S_RETIRED);
      count_maybe(source, S_STALE);
      err_event(source, E_STALE, 0);
      return;
    end
    if (!match) begin
      count(source, S_STALE);
      err_event(source, E_STALE, 1);
      return;
    end
    if (entry_free_outcome[source][tag] || timeout_possible(source, entry_sent_early[source][tag], cycle)) begin
      // Either it retires here or the scan freed it first and this completion is stale
      entry_valid[source][tag] = 0;
      freed_cycle[source][tag] = timeout_end(source, entry_sent[source][tag]);
      count_maybe(source, S_RETIRED);
      count_maybe(source, S_STALE);
      count_maybe(source, S_TIMEOUT);
      count_maybe(source, S_TIMEOUT_INJ);
      err_event(source, E_STALE, 0);
      err_event(source, E_TIMEOUT, 0);
      inflight_lo[source]--;
      inflight_hi[source]--;
      return;
    end
    entry_copies[source][tag]--;
    if (entry_copies[source][tag] <= 0) begin
      entry_valid[source][tag] = 0;
      freed_cycle[source][tag] = cycle;
      count(source, S_RETIRED);
      inflight_lo[source]--;
      inflight_hi[source]--;
    end
  endfunction

  // RULE EVALUATION
  typedef struct {
    int rule_count[NUM_RULES];
    longint rule_fired[NUM_RULES];
    longint rules_fired_lo;
    longint rules_fired_hi;
    logic [15:0] lfsr;
  } rule_snapshot_t;

  function automatic rule_snapshot_t take_snapshot(int p);
    rule_snapshot_t s;
    for (int r = 0; r < NUM_RULES; r++) begin
      s.rule_count[r] = rule_count[p][r];
      s.rule_fired[r] = rule_fired[p][r];
    end
    s.rules_fired_lo = count_lo[p][S_RULES_FIRED];
    s.rules_fired_hi = count_hi[p][S_RULES_FIRED];
    s.lfsr = rule_lfsr[p];
    return s;
  endfunction

  function automatic void restore_snapshot(int p, rule_snapshot_t s);
    for (int r = 0; r < NUM_RULES; r++) begin
      rule_count[p][r] = s.rule_count[r];
      rule_fired[p][r] = s.rule_fired[r];
    end
    count_lo[p][S_RULES_FIRED] = s.rules_fired_lo;
    count_hi[p][S_RULES_FIRED] = s.rules_fired_hi;
    rule_lfsr[p] = s.lfsr;
  endfunction

  // Returns the action of the lowest firing rule, -1 when none fires
  function automatic int evaluate_rules(int p, logic [5:0] stream, output int param);
    int acting = -1;
    bit any = 0;
    param = 0;
    rule_lfsr[p] = lfsr_next(rule_lfsr[p]);
    for (int r = 0; r < NUM_RULES; r++) begin
      bit fire = 0;
      if (rule_mode[p][r] == MODE_OFF || rule_mode[p][r] == 3)
        continue;
      if (((stream ^ rule_value[p][r]) & rule_mask[p][r]) != 6'd0)
        continue;
      if (rule_mode[p][r] == MODE_NTH) begin
        rule_count[p][r]++;
        if (rule_count[p][r] >= ((rule_n[p][r] == 0) ? 1 : rule_n[p][r])) begin
          rule_count[p][r] = 0;
          fire = 1;
        end
      end else if (rule_mode[p][r] == MODE_PROB) begin
        fire = rule_lfsr[p] < 16'(rule_n[p][r]);
      end
      if (fire) begin
        rule_fired[p][r]++;
        any = 1;
        if (acting < 0) begin
          acting = rule_action[p][r];
          param = rule_param[p][r];
        end
      end
    end
    if (any)
      count(p, S_RULES_FIRED);
    if (acting > 5)
      acting = ACT_NONE;
    return any ? acting : -1;
  endfunction

  function automatic bit reorder_rule_active(int p);
    for (int r = 0; r < NUM_RULES; r++)
      if ((rule_mode[p][r] == MODE_NTH || rule_mode[p][r] == MODE_PROB) && rule_action[p][r] == ACT_REORDER)
        return 1;
    return 0;
  endfunction

  // A packet may sit in the hold from the time a reorder rule is on until the model has seen a
  // held packet go out with the rule off. Switching the rule off does not empty the hold, and the
  // packet that releases it still carries the injected flag (Interface specification, Injection
  // rules).
  bit          reorder_hold_possible[4];

  function automatic bit has_reorder_rule(int p);
    return reorder_hold_possible[p] || reorder_rule_active(p);
  endfunction

  // TRANSMIT SIDE
  typedef struct {
    bit          active;
    longint      start;
    int          chars;                 // counted characters of the packet seen, path byte included
    logic [7:0]  header[9];
    logic [7:0]  payload[$];
    bit          header_done;
    bit          is_copy;
    bit          deferred;
    int          action;
    int          param;
    logic [5:0]  stream;
    logic [15:0] seed;
    int          length;
  } tx_packet_t;

  tx_packet_t  tx_packet[4];
  bit          disc_due[4];
  longint      disc_due_cycle[4];
  logic [7:0]  last_header[4][9];
  int          last_action[4];
  bit          copy_owed[4];
  bit          deferred_valid[4];
  logic [7:0]  deferred_header[4][9];
  longint      deferred_start[4];
  rule_snapshot_t deferred_snapshot[4];
  longint      deferred_hold_from[4];   // the held packet's entry is written after this cycle
  longint      last_start[4];           // start of the last new packet on the lane
  bit          budget_behind_hold[4];   // PE_BUDGET written with the reorder rule off and a packet maybe held
  bit          reorder_owed[4];
  logic [5:0]  reorder_stream[4];
  logic [15:0] reorder_seq[4];

  int          credit_mirror[4];        // the port's transmit credit as seen at the pins
  int unsigned fct_inside_packet[4];
  int unsigned fct_while_stalled[4];
  int          grant_mirror[4];         // the port's G as seen at the pins
  longint      low_credit_until[4];
  bit          port_running[4];         // FCT sent since the last reset or disconnect
  longint      below_grant_since[4];
  longint      fct_word[4][$];          // FCTs received and not yet taken: word cycle
  longint      fct_take[4][$];          // and the cycle in which the port takes each
  longint      fct_last_take[4];

  // Disconnects seen at the pins
  bit          disc_active[4];
  longint      disc_event[4];
  longint      quiet_from[4];
  longint      quiet_to[4];
  bit          abandon_allowed[4];
  longint      stimulus_cycle[4];
  logic [17:0] offered_word[4];
  bit          offered[4];

  // Token check
  bit          token_wait[4];
  longint      token_cycle[4];
  bit          generation_waiting[4]; // set by a test when a packet surely waits for credit

  // Loose counting after a disconnect the bench could not time exactly
  function automatic void loosen_receive(int p);
    int list[9] = '{S_RX_PACKETS, S_RX_RUNT, S_RX_LENGTH, S_RX_PAYLOAD, S_RX_EEP, S_ORDER_GAP,
                    S_ORDER_OLD, S_RX_INJECTED, S_ROUTE_ERRORS};
    foreach (list[i]) begin
      count_maybe(p, list[i]);
      count_less(p, list[i]);
    end
    for (int b = 0; b < 4; b++)
      err_may[p][b] = 1;
  endfunction

  function automatic bit stream_active(int p, int s);
    return stream_enable[p][s] || (cycle - disabled_cycle[p][s] < 400);
  endfunction

  // A packet built before a STATE write may still carry the old chain of numbers
  int          state_race_cycles = 200;
  longint      state_race_seen;

  // Checks the header against the stream table and returns 1 on a match
  function automatic bit header_matches_state(int p, logic [5:0] s, logic [15:0] seq, logic [15:0] seed,
                                              longint start, bit report);
    if (pending_valid[p][s] && seq == pending_seq[p][s] && seed == pending_seed[p][s]) begin
      state_seq[p][s] = pending_seq[p][s];
      state_seed[p][s] = pending_seed[p][s];
      state_sent[p][s] = pending_sent[p][s];
      pending_valid[p][s] = 0;
      state_known[p][s] = 1;
      return 1;
    end
    if (pending_valid[p][s] && start > pending_cycle[p][s] + state_race_cycles) begin
      if (report)
        fail($sformatf("port %0d stream %0d: seq 0x%04h seed 0x%04h, the STATE write at cycle %0d asked for seq 0x%04h seed 0x%04h",
                       p, s, seq, seed, pending_cycle[p][s], pending_seq[p][s], pending_seed[p][s]));
      return 0;
    end
    if (alternate_valid[p][s] && seq == alternate_seq[p][s] && seed == alternate_seed[p][s]) begin
      state_seq[p][s] = alternate_seq[p][s];
      state_seed[p][s] = alternate_seed[p][s];
      state_sent[p][s] = alternate_sent[p][s];
      alternate_valid[p][s] = 0;
      return 1;
    end
    if (!state_known[p][s]) begin
      state_seq[p][s] = seq;
      state_seed[p][s] = seed;
      state_known[p][s] = 1;
      return 1;
    end
    if (pending_valid[p][s] && seq == state_seq[p][s] && seed == state_seed[p][s]
        && start - pending_cycle[p][s] > state_race_seen)
      state_race_seen = start - pending_cycle[p][s];
    if (seq != state_seq[p][s] || seed != state_seed[p][s]) begin
      if (report)
        fail($sformatf("port %0d stream %0d: header seq 0x%04h seed 0x%04h, expected seq 0x%04h seed 0x%04h",
                       p, s, seq, seed, state_seq[p][s], state_seed[p][s]));
      return 0;
    end
    alternate_valid[p][s] = 0;
    return 1;
  endfunction

  // STATE before the last header, whose write-back a core reset may catch in flight
  logic [15:0] previous_seq[4][64];
  logic [15:0] previous_seed[4][64];
  logic [31:0] previous_sent[4][64];
  bit          previous_known[4][64];

  function automatic void advance_state(int p, logic [5:0] s);
    previous_seq[p][s] = state_seq[p][s];
    previous_seed[p][s] = state_seed[p][s];
    previous_sent[p][s] = state_sent[p][s];
    previous_known[p][s] = 1;
    state_seq[p][s] = state_seq[p][s] + 16'd1;
    state_seed[p][s] = lfsr_next(state_seed[p][s]);
    state_sent[p][s] = state_sent[p][s] + 32'd1;
  endfunction

  function automatic int expected_length(logic [63:0] config_value, logic [15:0] seed);
    return config_value[14] ? int'(seed[5:0]) : int'(config_value[13:8]);
  endfunction

  // Path and length against CONFIG, old or new around a write
  function automatic void check_config(int p, logic [5:0] s, logic [7:0] path, int length, logic [15:0] seed,
                                       longint start);
    logic [63:0] now_config = stream_config[p][s];
    logic [63:0] old_config = config_previous[p][s];
    bit new_ok = (path == now_config[7:0]) && (length == expected_length(now_config, seed));
    bit old_ok = (path == old_config[7:0]) && (length == expected_length(old_config, seed));
    if (new_ok) begin
      config_old_allowed[p][s] = 0;
      return;
    end
    if (old_ok && config_old_allowed[p][s] && start <= config_cycle[p][s] + 200)
      return;
    fail($sformatf("port %0d stream %0d: path %0d length %0d, CONFIG gives path %0d length %0d",
                   p, s, path, length, now_config[7:0], expected_length(now_config, seed)));
  endfunction

  bit          walker_known[4];
  logic [9:0]  walker_last[4];
  bit          gen_known[4][1024];
  logic [1:0]  gen_last[4][1024];
  int          gen_resets[4][1024];     // core resets in generation since the tag was last seen
  longint      freed_cycle[4][1024];

  function automatic void record_entry(int p, logic [7:0] header[9], int copies, bit injected, bit free_outcome,
                                       longint written_from = -1);
    logic [9:0] tag = {header[5][1:0], header[6]};
    logic [1:0] gen = header[5][7:6];

    // Tags come from a walker that takes the next free tag, and each allocation raises the generation
    if (gen_known[p][tag] && 2'(gen - gen_last[p][tag] - 2'd1) > 2'(gen_resets[p][tag]))
      fail($sformatf("port %0d tag %0d: generation %0d after %0d, with %0d core resets between", p, tag, gen,
                     gen_last[p][tag], gen_resets[p][tag]));
    gen_known[p][tag] = 1;
    gen_last[p][tag] = gen;
    gen_resets[p][tag] = 0;
    // The walker runs on its own, so tags only have to come in its circular order
    if (walker_known[p] && tag == walker_last[p])
      fail($sformatf("port %0d allocated tag %0d twice in a row", p, tag));
    walker_known[p] = 1;
    walker_last[p] = tag;
    if (entry_valid[p][tag] && !timeout_possible(p, entry_sent_early[p][tag], cycle))
      fail($sformatf("port %0d tag %0d given to a new packet while still in flight (stream %0d seq 0x%04h)",
                     p, tag, entry_stream[p][tag], entry_seq[p][tag]));
    if (entry_valid[p][tag]) begin
      // The old owner timed out at some point
      entry_valid[p][tag] = 0;
      count_timeout(p, entry_injected[p][tag]);
      inflight_lo[p]--;
      inflight_hi[p]--;
    end
    entry_valid[p][tag] = 1;
    entry_gen[p][tag] = gen;
    entry_stream[p][tag] = header[1][5:0];
    entry_seq[p][tag] = {header[3], header[4]};
    entry_copies[p][tag] = copies;
    entry_injected[p][tag] = injected;
    entry_free_outcome[p][tag] = free_outcome;
    entry_sent[p][tag] = cycle;
    entry_sent_early[p][tag] = (written_from >= 0) ? written_from : cycle;
    allocated[p]++;
    inflight_lo[p]++;
    inflight_hi[p]++;
  endfunction

  // A new packet's header is whole on the lane
  function automatic void tx_header(int p);
    tx_packet_t pkt = tx_packet[p];
    logic [5:0] s = pkt.header[1][5:0];
    logic [15:0] seq = {pkt.header[3], pkt.header[4]};
    logic [15:0] seed = {pkt.header[7], pkt.header[8]};
    bit injected = pkt.header[2][7];
    int length = pkt.header[2][5:0];
    int action;
    int param;
    rule_snapshot_t snapshot;

    if (pkt.header[1][7:6] != p[1:0])
      fail($sformatf("port %0d sent a packet of source port %0d", p, pkt.header[1][7:6]));
    if (pkt.header[2][6])
      fail($sformatf("port %0d stream %0d: flags bit 6 set", p, s));
    if (pkt.header[5][5:2] != 4'd0)
      fail($sformatf("port %0d stream %0d: tag bits 13:10 are 0x%0h", p, s, pkt.header[5][5:2]));

    // Second copy of a duplicated packet
    if (copy_owed[p]) begin
      copy_owed[p] = 0;
      if (pkt.header == last_header[p]) begin
        tx_packet[p].is_copy = 1;
        tx_packet[p].action = ACT_NONE;
        tx_packet[p].seed = seed;
        tx_packet[p].length = length;
        return;
      end
      fail($sformatf("port %0d: the duplicate rule fired but the next packet is not the copy", p));
    end

    if (!stream_active(p, s))
      fail($sformatf("port %0d sent on stream %0d, which is not enabled", p, s));
    // A held packet that started before a PE_BUDGET write took its start from the old budget,
    // and its release does not lower the new one (Interface specification, Generation)
    if (pe_ctrl[p][1] && !(deferred_valid[p] && budget_behind_hold[p])) begin
      generated[p]++;
      if (generated[p] > budget_written[p])
        fail($sformatf("port %0d started packet %0d with a budget of %0d", p, generated[p], budget_written[p]));
    end

    // The packet held by a reorder rule follows the one sent in its place
    if (deferred_valid[p]) begin
      deferred_valid[p] = 0;
      budget_behind_hold[p] = 0;
      restore_snapshot(p, deferred_snapshot[p]);
      action = evaluate_rules(p, s, param);

      // A rule switched off while this packet was held was tested on it before the RULE_MATCH
      // write, which cleared that rule's firings and match count. The packet still counts once in
      // RULES_FIRED, and the hold is empty from now on.
      if (action != ACT_REORDER && (reorder_rule_active(p) || action >= ACT_CORRUPT))
        fail($sformatf("port %0d stream %0d seq 0x%04h: arrived after a packet with an unexplained injected flag, but no reorder rule held it",
                       p, s, seq));
      if (action < ACT_NONE)
        count(p, S_RULES_FIRED);
      if (!reorder_rule_active(p))
        reorder_hold_possible[p] = 0;
      if (!injected)
        fail($sformatf("port %0d stream %0d: reordered packet without the injected flag", p, s));
      void'(header_matches_state(p, s, seq, seed, pkt.start, 1));
      check_config(p, s, pkt.header[0], length, seed, pkt.start);
      advance_state(p, s);
      record_entry(p, pkt.header, 1, 1, 0, deferred_hold_from[p]);

      // Now the packet that went first
      begin
        logic [5:0] ds = deferred_header[p][1][5:0];
        logic [15:0] dseq = {deferred_header[p][3], deferred_header[p][4]};
        logic [15:0] dseed = {deferred_header[p][7], deferred_header[p][8]};
        int dparam;
        int daction = evaluate_rules(p, ds, dparam);
        if (daction > ACT_NONE && daction != ACT_REORDER)
          fail($sformatf("port %0d stream %0d: packet sent ahead of a reordered one also had action %0d", p, ds, daction));
        void'(header_matches_state(p, ds, dseq, dseed, deferred_start[p], 1));
        check_config(p, ds, deferred_header[p][0], deferred_header[p][2][5:0], dseed, deferred_start[p]);
        advance_state(p, ds);
      end
      tx_packet[p].action = ACT_NONE;
      tx_packet[p].seed = seed;
      tx_packet[p].length = length;
      last_header[p] = pkt.header;
      last_action[p] = ACT_NONE;
      return;
    end

    snapshot = take_snapshot(p);
    action = evaluate_rules(p, s, param);

    // An injected flag that no rule explains, or a reorder that did not hold this packet: the
    // next packet may be a held one, whose rules were tested first. Only the rule checks wait.
    // This packet's entry was written when it was generated (Jackfruit-NTG specification,
    // Operation), and on a stalled lane its completion can return before the held packet's
    // header is whole. The held packet's entry was written when it entered the hold, after the
    // packet ahead of this one was generated (Interface specification, Injection rules).
    if (injected && (action < ACT_CORRUPT || action == ACT_REORDER) && has_reorder_rule(p)) begin
      restore_snapshot(p, snapshot);
      deferred_valid[p] = 1;
      deferred_header[p] = pkt.header;
      deferred_start[p] = pkt.start;
      deferred_snapshot[p] = snapshot;
      deferred_hold_from[p] = last_start[p];
      last_start[p] = pkt.start;
      record_entry(p, pkt.header, 1, 1, 0);
      tx_packet[p].action = ACT_NONE;
      tx_packet[p].deferred = 1;
      tx_packet[p].seed = seed;
      tx_packet[p].length = length;
      last_header[p] = pkt.header;
      last_action[p] = ACT_NONE;
      return;
    end

    budget_behind_hold[p] = 0;
    last_start[p] = pkt.start;
    if (action == ACT_REORDER)
      fail($sformatf("port %0d stream %0d seq 0x%04h: a reorder rule fired but the packet went out first", p, s, seq));
    if (action == ACT_DISCONNECT && param < 9)
      fail($sformatf("port %0d stream %0d seq 0x%04h: disconnect rule with PARAM %0d, but the header went out whole",
                     p, s, seq, param));
    if (injected != (action >= ACT_CORRUPT))
      fail($sformatf("port %0d stream %0d seq 0x%04h: injected flag %0d, rules give action %0d",
                     p, s, seq, injected, action));
    void'(header_matches_state(p, s, seq, seed, pkt.start, 1));
    check_config(p, s, pkt.header[0], length, seed, pkt.start);
    advance_state(p, s);
    record_entry(p, pkt.header, (action == ACT_DUPLICATE) ? 2 : 1, action >= ACT_CORRUPT,
                 action == ACT_DISCONNECT && param < 10 + length);
    tx_packet[p].action = action;
    tx_packet[p].param = param;
    tx_packet[p].seed = seed;
    tx_packet[p].length = length;
    last_header[p] = pkt.header;
    last_action[p] = action;
    if (action == ACT_DUPLICATE)
      copy_owed[p] = 1;
  endfunction

  // The end marker of a packet went out
  function automatic void tx_end(int p, logic [8:0] marker);
    tx_packet_t pkt = tx_packet[p];
    int length = pkt.length;
    int expect_count = length;
    bit expect_eep = 0;
    int flip = -1;

    count(p, S_TX_PACKETS);
    if (!pkt.header_done) begin
      fail($sformatf("port %0d sent an end marker after %0d characters", p, pkt.chars));
      return;
    end
    case (pkt.action)
      ACT_CORRUPT: if (length > 0) flip = pkt.param % length;
      ACT_TRUNCATE: begin
        expect_count = pkt.param % (length + 1);
        expect_eep = 1;
      end
      ACT_DISCONNECT: begin
        if (pkt.param < pkt.chars)
          fail($sformatf("port %0d: disconnect rule with PARAM %0d, but the packet ended after %0d characters",
                         p, pkt.param, pkt.chars));
        disc_due[p] = 1;
        disc_due_cycle[p] = cycle;
      end
      default: ;
    endcase
    if ((marker == C_EEP) != expect_eep)
      fail($sformatf("port %0d stream %0d: end marker %s, expected %s", p, pkt.stream,
                     marker == C_EEP ? "EEP" : "EOP", expect_eep ? "EEP" : "EOP"));
    if (pkt.payload.size() != expect_count)
      fail($sformatf("port %0d stream %0d: %0d payload bytes, expected %0d (length %0d, action %0d)",
                     p, pkt.stream, pkt.payload.size(), expect_count, length, pkt.action));
    begin
      logic [15:0] s = (pkt.seed == 16'h0000) ? 16'hFFFF : pkt.seed;
      int bad = 0;
      for (int i = 0; i < pkt.payload.size(); i++) begin
        logic [7:0] b;
        if (i % 2 == 0)
          s = lfsr_next(s);
        b = (i % 2 == 0) ? s[15:8] : s[7:0];
        if (i == flip)
          b = ~b;
        if (pkt.payload[i] != b)
          bad++;
        if (pkt.payload[i] != b && bad <= 2)
          fail($sformatf("port %0d stream %0d: payload byte %0d is 0x%02h, expected 0x%02h (seed 0x%04h, action %0d)",
                         p, pkt.stream, i, pkt.payload[i], b, pkt.seed, pkt.action));
      end
    end
    tx_packet[p].active = 0;
  endfunction

  int          last_cut_chars[4];       // characters of the packet that the last disconnect stopped
  int          cut_extra = 1;           // packets prepared behind a cut header, abandoned unseen
  int          stalled_cut_extra = 2;   // the same with the word carrying header character 8 withdrawn
  int          last_cut_extra[4];
  bit          start_withdrawn[4];      // the withdrawn word began a packet
  bit          header_end_withdrawn[4]; // the withdrawn word carried header character 8

  // The port's packet stopped at a disconnect
  function automatic void tx_cut(int p, bit explained);
    tx_packet_t pkt = tx_packet[p];
    int param;
    int action;
    // The second copy of a duplicate is abandoned, and the entry then times out or retires
    if (copy_owed[p] || (pkt.active && pkt.is_copy)) begin
      logic [9:0] tag = {last_header[p][5][1:0], last_header[p][6]};
      tx_packet[p].active = 0;
      copy_owed[p] = 0;
      if (entry_valid[p][tag])
        entry_free_outcome[p][tag] = 1;
      return;
    end
    last_cut_chars[p] = pkt.active ? pkt.chars : 0;
    if (!pkt.active) begin
      if (start_withdrawn[p])
        abandon_unseen(p);
      else if (!explained)
        tx_unseen_disconnect(p);
      start_withdrawn[p] = 0;
      return;
    end
    tx_packet[p].active = 0;
    if (pkt.header_done) begin
      if (pkt.action == ACT_DISCONNECT) begin
        if (pkt.chars != pkt.param)
          fail($sformatf("port %0d: disconnect rule with PARAM %0d stopped the packet after %0d characters",
                         p, pkt.param, pkt.chars));
      end else if (!abandon_allowed[p]) begin
        fail($sformatf("port %0d abandoned a packet after %0d characters with no cause", p, pkt.chars));
      end
      begin
        logic [9:0] tag = {pkt.header[5][1:0], pkt.header[6]};
        if (!pkt.is_copy && entry_valid[p][tag])
          entry_free_outcome[p][tag] = 1;
      end
      return;
    end

    // Cut inside the header: the sequence number goes to the next packet
    if (pkt.chars >= 2) begin
      logic [5:0] s = pkt.header[1][5:0];
      action = evaluate_rules(p, s, param);
      if (pe_ctrl[p][1])
        generated[p]++;
      if (action == ACT_DISCONNECT) begin
        if (param != pkt.chars)
          fail($sformatf("port %0d stream %0d: disconnect rule with PARAM %0d stopped the header after %0d characters",
                         p, s, param, pkt.chars));
      end else if (!abandon_allowed[p]) begin
        fail($sformatf("port %0d stream %0d: header cut after %0d characters with no cause (rules give %0d)",
                       p, s, pkt.chars, action));
      end else begin
        // Packets already prepared with the number from the dropped write-back time out too
        last_cut_extra[p] = header_end_withdrawn[p] ? stalled_cut_extra : cut_extra;
        count_maybe(p, S_TIMEOUT, last_cut_extra[p]);
        allocated_extra[p] += last_cut_extra[p];
        err_event(p, E_TIMEOUT, 0);
      end
      phantom_sent[p].push_back(cycle);
      allocated[p]++;
      walker_known[p] = 0;
      for (int t = 0; t < 1024; t++)
        gen_known[p][t] = 0;
      phantom_injected[p].push_back(action >= ACT_CORRUPT);
      inflight_lo[p]++;
      inflight_hi[p]++;
    end else begin
      abandon_unseen(p);
    end
  endfunction

  // A packet cut after its path byte, or whose first word was withdrawn: an injected disconnect
  // rule at character 1, or a link event, which can also take a packet prepared behind it
  function automatic void abandon_unseen(int p);
    if (abandon_allowed[p]) begin
      count_maybe(p, S_TIMEOUT, cut_extra);
      allocated_extra[p] += cut_extra;
      err_event(p, E_TIMEOUT, 0);
    end
    if (pe_ctrl[p][1])
      generated[p]++;
    phantom_sent[p].push_back(cycle);
    allocated[p]++;
    walker_known[p] = 0;
    for (int t = 0; t < 1024; t++)
      gen_known[p][t] = 0;
    phantom_injected[p].push_back(!abandon_allowed[p]);
    inflight_lo[p]++;
    inflight_hi[p]++;
  endfunction

  // A disconnect between packets with no other cause: a disconnect rule with PARAM 0 fired on a
  // packet of which nothing went out. The lane does not show that packet's stream, so every
  // active stream on which the rules give this action is a candidate. Their match counts must
  // agree, and firings that differ between them are kept as a range.
  int unsigned unseen_disconnects[4];

  function automatic void tx_unseen_disconnect(int p);
    rule_snapshot_t saved = take_snapshot(p);
    rule_snapshot_t chosen;
    rule_snapshot_t result;
    longint low[NUM_RULES];
    longint high[NUM_RULES];
    int candidates = 0;
    bit counts_differ = 0;
    int action;
    int param;

    for (int s = 0; s < 64; s++) begin
      if (!stream_active(p, s))
        continue;
      action = evaluate_rules(p, 6'(s), param);
      result = take_snapshot(p);
      restore_snapshot(p, saved);
      if (action != ACT_DISCONNECT || param != 0)
        continue;
      if (candidates == 0) begin
        chosen = result;
        for (int r = 0; r < NUM_RULES; r++) begin
          low[r] = result.rule_fired[r];
          high[r] = result.rule_fired[r];
        end
      end else begin
        for (int r = 0; r < NUM_RULES; r++) begin
          if (result.rule_count[r] != chosen.rule_count[r])
            counts_differ = 1;
          if (result.rule_fired[r] < low[r])
            low[r] = result.rule_fired[r];
          if (result.rule_fired[r] > high[r])
            high[r] = result.rule_fired[r];
        end
      end
      candidates++;
    end
    if (candidates == 0) begin
      fail($sformatf("port %0d disconnected between packets with no cause", p));
      return;
    end
    if (counts_differ)
      fail($sformatf("bench: port %0d disconnected at character 0 of an unseen packet, and the rules' match counts depend on its stream",
                     p));

    restore_snapshot(p, chosen);
    for (int r = 0; r < NUM_RULES; r++) begin
      rule_fired[p][r] = low[r];
      rule_fired_spread[p][r] += high[r] - low[r];
    end
    unseen_disconnects[p]++;
    if (pe_ctrl[p][1]) begin
      generated[p]++;
      if (generated[p] > budget_written[p])
        fail($sformatf("port %0d started packet %0d with a budget of %0d", p, generated[p], budget_written[p]));
    end

    // Its entry was written unseen and times out as injected
    phantom_sent[p].push_back(cycle);
    phantom_injected[p].push_back(1);
    allocated[p]++;
    walker_known[p] = 0;
    for (int t = 0; t < 1024; t++)
      gen_known[p][t] = 0;
    inflight_lo[p]++;
    inflight_hi[p]++;
  endfunction

  function automatic void tx_char(int p, logic [8:0] c);
    if (c == C_NULL)
      return;
    if (c == C_FCT) begin
      count(p, S_FCT_SENT);
      if (tx_packet[p].active)
        fct_inside_packet[p]++;
      if (tx_packet[p].active && credit_mirror[p] == 0)
        fct_while_stalled[p]++;
      grant_mirror[p] += 64;
      port_running[p] = 1;
      if (grant_mirror[p] > 512)
        fail($sformatf("port %0d granted more than 512 characters (G %0d)", p, grant_mirror[p]));
      link_up[p] = 1;
      return;
    end
    if (c == C_DISC) begin
      port_disconnect(p, cycle);
      return;
    end
    if (is_time(c)) begin
      count(p, S_TC_SENT);
      time_sent(p, c[5:0]);
      return;
    end
    if (is_invalid(c)) begin
      fail($sformatf("port %0d sent invalid control character 0x%02h", p, c[7:0]));
      return;
    end

    // Counted character
    count(p, S_TX_CHARS);
    credit_mirror[p]--;
    if (credit_mirror[p] < 0) begin
      fail($sformatf("port %0d sent a counted character without credit", p));
      credit_mirror[p] = 0;
    end
    if (!tx_packet[p].active) begin
      if (is_end(c)) begin
        fail($sformatf("port %0d sent an end marker outside a packet", p));
        count(p, S_TX_PACKETS);
        return;
      end
      tx_packet[p].active = 1;
      tx_packet[p].start = cycle;
      tx_packet[p].chars = 0;
      tx_packet[p].header_done = 0;
      tx_packet[p].is_copy = 0;
      tx_packet[p].deferred = 0;
      tx_packet[p].action = -1;
      tx_packet[p].param = 0;
      tx_packet[p].stream = 0;
      tx_packet[p].seed = 0;
      tx_packet[p].length = 0;
      tx_packet[p].payload.delete();
    end
    if (is_end(c)) begin
      tx_packet[p].chars++;
      tx_end(p, c);
      return;
    end
    if (tx_packet[p].chars < 9) begin
      tx_packet[p].header[tx_packet[p].chars] = c[7:0];
      if (tx_packet[p].chars == 1)
        tx_packet[p].stream = c[5:0];
    end else begin
      tx_packet[p].payload.push_back(c[7:0]);
    end
    tx_packet[p].chars++;
    if (tx_packet[p].chars == 9) begin
      tx_packet[p].header_done = 1;
      tx_header(p);
    end
    if (tx_packet[p].action == ACT_DISCONNECT && tx_packet[p].chars > tx_packet[p].param)
      fail($sformatf("port %0d: disconnect rule with PARAM %0d, but character %0d went out",
                     p, tx_packet[p].param, tx_packet[p].chars - 1));
    if (tx_packet[p].action == ACT_DISCONNECT && tx_packet[p].chars == tx_packet[p].param) begin
      disc_due[p] = 1;
      disc_due_cycle[p] = cycle;
    end
  endfunction

  // RECEIVE SIDE
  typedef struct {
    bit          active;
    int          count;                 // characters of the packet, header included
    logic [7:0]  header[8];
    logic [7:0]  payload[$];
    bit          uncertain;
  } rx_packet_t;

  rx_packet_t  rx_packet[4];
  logic [15:0] expected_seq[4][256];
  bit          expected_known[4][256];  // cleared by a core reset: the next arrival is in order
  logic [24:0] arrival_log[4][$];       // {injected, global stream, sequence} of each whole header

  function automatic void rx_header_whole(int q);
    rx_packet_t pkt = rx_packet[q];
    logic [7:0] global_stream = pkt.header[0];
    logic [15:0] seq = {pkt.header[2], pkt.header[3]};
    bit injected = pkt.header[1][7];
    logic [15:0] e = expected_known[q][global_stream] ? expected_seq[q][global_stream] : seq;
    logic [15:0] d = seq - e;

    expected_known[q][global_stream] = 1;
    arrival_log[q].push_back({injected, global_stream, seq});
    count(q, S_RX_PACKETS);
    if (injected)
      count(q, S_RX_INJECTED);
    if (d == 16'd0) begin
      expected_seq[q][global_stream] = seq + 16'd1;
    end else if (d < 16'd32768) begin
      expected_seq[q][global_stream] = seq + 16'd1;
      if (!injected) begin
        count(q, S_ORDER_GAP);
        err_event(q, E_ORDER, 1);
      end
    end else if (!injected) begin
      count(q, S_ORDER_OLD);
      err_event(q, E_ORDER, 1);
    end
    if (route_en) begin
      if (!route_known[global_stream])
        fail($sformatf("bench: route check on with no table entry for stream 0x%02h", global_stream));
      else if (!route_table[global_stream][q]) begin
        count(q, S_ROUTE_ERRORS);
        route_irq_must[q] = 1;
        route_irq_may[q] = 1;
      end
    end
  endfunction

  function automatic void rx_finish(int q, bit eep, bit cut);
    rx_packet_t pkt = rx_packet[q];
    bit injected;
    int length;
    int received;
    bit payload_bad = 0;
    logic [15:0] s;

    rx_packet[q].active = 0;
    if (pkt.count < 8) begin
      count_runt(q);
      return;
    end
    injected = pkt.header[1][7];
    length = pkt.header[1][5:0];
    s = {pkt.header[6], pkt.header[7]};
    if (s == 16'h0000)
      s = 16'hFFFF;
    for (int i = 0; i < pkt.payload.size(); i++) begin
      if (i % 2 == 0)
        s = lfsr_next(s);
      if (pkt.payload[i] != ((i % 2 == 0) ? s[15:8] : s[7:0]))
        payload_bad = 1;
    end
    received = (pkt.payload.size() > 64) ? 64 : pkt.payload.size();
    if (!injected) begin
      if (payload_bad) begin
        count(q, S_RX_PAYLOAD);
        err_event(q, E_PAYLOAD, 1);
      end
      if (received != length) begin
        count(q, S_RX_LENGTH);
        err_event(q, E_LENGTH, 1);
      end
      if (eep && !cut)
        count(q, S_RX_EEP);
    end
    complete(pkt.header[0][7:6], {pkt.header[4][1:0], pkt.header[5]}, pkt.header[4][7:6],
             pkt.header[0][5:0], {pkt.header[2], pkt.header[3]}, pkt.uncertain);
  endfunction

  // Two runts that end in one word count once
  longint last_runt_word[4];

  function automatic void count_runt(int q);
    err_event(q, E_RUNT, 1);
    if (last_runt_word[q] == word_cycle)
      return;
    last_runt_word[q] = word_cycle;
    count(q, S_RX_RUNT);
  endfunction

  // Receive words are taken one cycle late, so that a disconnect that the port shows on its
  // transmit pins in cycle D is known when the word of cycle D - 1 is judged.
  longint word_cycle;

  function automatic bit in_quiet(int q, longint w);
    if (!disc_active[q])
      return !link_up[q];
    return (w >= disc_event[q] - 1 && w <= disc_event[q] + 62) || !link_up[q];
  endfunction

  function automatic void rx_char(int q, logic [8:0] c, bit uncertain);
    if (c == C_NULL)
      return;
    if (c == C_FCT) begin
      longint take = (fct_last_take[q] >= word_cycle + 2) ? fct_last_take[q] + 1 : word_cycle + 2;
      fct_last_take[q] = take;
      if (disc_active[q] && word_cycle >= disc_event[q] - 3 && word_cycle < disc_event[q] + 15)
        return;
      fct_word[q].push_back(word_cycle);
      fct_take[q].push_back(take);

      // The partner broke the credit rule on purpose: a link error at this word
      if (credit_mirror[q] + 64 * fct_word[q].size() > 512 && link_up[q] && !disc_active[q])
        stimulus(q, word_cycle);
      return;
    end
    if (in_quiet(q, word_cycle))
      return;
    if (c == C_DISC) begin
      err_event(q, E_DISC, 1);
      stimulus(q, word_cycle);
      return;
    end
    if (is_invalid(c)) begin
      err_event(q, E_LINK, 1);
      stimulus(q, word_cycle);
      return;
    end
    if (is_time(c)) begin
      count(q, S_TC_RECEIVED);
      time_received(q, c[5:0]);
      return;
    end

    // Counted character; with G at zero a credit error that goes no further
    count(q, S_RX_CHARS);
    if (grant_mirror[q] <= 0) begin
      err_event(q, E_LINK, 1);
      if (link_up[q] && !disc_active[q])
        stimulus(q, word_cycle);
      return;
    end
    grant_mirror[q]--;
    rx_char_times[q].push_back(word_cycle);
    while (rx_char_times[q].size() > 8)
      void'(rx_char_times[q].pop_front());
    if (!rx_packet[q].active) begin
      if (is_end(c)) begin
        count_runt(q);
        return;
      end
      rx_packet[q].active = 1;
      rx_packet[q].count = 0;
      rx_packet[q].uncertain = 0;
      rx_packet[q].payload.delete();
    end
    if (uncertain)
      rx_packet[q].uncertain = 1;
    if (is_end(c)) begin
      rx_finish(q, c == C_EEP, 0);
      return;
    end
    if (rx_packet[q].count < 8)
      rx_packet[q].header[rx_packet[q].count] = c[7:0];
    else
      rx_packet[q].payload.push_back(c[7:0]);
    rx_packet[q].count++;
    if (rx_packet[q].count == 8)
      rx_header_whole(q);
  endfunction

  // FCTS TAKEN
  // An FCT is judged in the cycle after it was taken, once a disconnect shown in that cycle
  // is known, because the port drops every FCT that it takes from D - 1 onward.
  function automatic void take_fcts(int p);
    while (fct_take[p].size() > 0 && fct_take[p][0] <= cycle - 1) begin
      longint word = fct_word[p].pop_front();
      void'(fct_take[p].pop_front());
      count(p, S_FCT_RECEIVED);
      if (credit_mirror[p] + 64 > 512) begin
        err_event(p, E_LINK, 1);
        continue;
      end
      credit_mirror[p] += 64;
      if (!token_wait[p] && credit_mirror[p] == 64 && !in_quiet(p, word)
          && ((tx_packet[p].active && tx_packet[p].action != ACT_DISCONNECT) || generation_waiting[p])) begin
        token_wait[p] = 1;
        token_cycle[p] = word;
      end
    end
  endfunction

  // DISCONNECT AT A PORT
  // D is the cycle in which the disconnect shows on the port's transmit pins. For a character
  // that the router sent in cycle e the specification fixes D = e + 3.
  bit          link_up[4];
  longint      expected_d[4];
  bit          expect_d_valid[4];
  bit          release_disc[4];         // the next disconnect is the one that opens a release
  longint      rx_char_times[4][$];

  function automatic void stimulus(int q, longint e);
    if (expect_d_valid[q])
      return;
    expect_d_valid[q] = 1;
    expected_d[q] = e + 3;
    abandon_allowed[q] = 1;
  endfunction

  function automatic void port_disconnect(int p, longint d);
    bit explained = disc_due[p] || release_disc[p] || expect_d_valid[p] || abandon_allowed[p];
    disc_due[p] = 0;
    if (disc_active[p] && d <= disc_event[p] + 64)
      return;
    if (expect_d_valid[p] && d != expected_d[p])
      fail($sformatf("port %0d showed the disconnect in cycle %0d, expected D = %0d", p, d, expected_d[p]));
    expect_d_valid[p] = 0;
    disc_active[p] = 1;
    disc_event[p] = d;
    port_running[p] = 0;
    link_up[p] = 0;

    // The disconnect at a release falls in the statistics sweep
    if (release_disc[p])
      count_maybe(p, S_DISCONNECTS);
    else
      count(p, S_DISCONNECTS);
    release_disc[p] = 0;

    // Transmit credit is zeroed in D - 1. FCTs still to be taken are dropped and not counted,
    // except one taken in D - 1 that would pass 512, which is a credit error.
    foreach (fct_take[p][i]) begin
      if (fct_take[p][i] == d - 1 && credit_mirror[p] + 64 > 512) begin
        count(p, S_FCT_RECEIVED);
        err_event(p, E_LINK, 1);
      end
    end
    fct_word[p].delete();
    fct_take[p].delete();
    credit_mirror[p] = 0;
    grant_mirror[p] = 0;
    token_wait[p] = 0;
    generation_waiting[p] = 0;

    tx_cut(p, explained);
    abandon_allowed[p] = 0;
    if (rx_packet[p].active)
      rx_finish(p, 0, 1);
  endfunction

  // TIME-CODES
  bit          tc_owed[4];
  logic [5:0]  tc_owed_value[4];
  longint      tc_owed_cycle[4];
  bit          tc_master_owed;
  logic [5:0]  tc_master_value;
  longint      tc_master_cycle;
  int          tc_master_wait;
  logic [5:0]  tc_last;
  longint      tc_last_cycle;
  bit          tc_period_known;
  int unsigned tc_ticks;
  longint      tc_error_cycle[4];

  function automatic void tc_error(int q, longint at, bit certain);
    tc_irq_may[q] = 1;
    if (!certain) begin
      count_maybe(q, S_TC_ERRORS);
      return;
    end
    tc_irq_must[q] = 1;
    if (tc_error_cycle[q] == at)
      return;
    tc_error_cycle[q] = at;
    count(q, S_TC_ERRORS);
  endfunction

  function automatic void time_tick(logic [5:0] value);
    int period = (tc_period < 64) ? 64 : tc_period;
    tc_ticks++;
    if (value != tc_last + 6'd1)
      fail($sformatf("tc_time %0d after %0d", value, tc_last));
    if (!tc_enable)
      fail("tc_valid while TC_CTRL.EN is 0");
    if (tc_source == 0 && tc_period_known && cycle - tc_last_cycle != period)
      fail($sformatf("time-code period %0d cycles, TC_PERIOD gives %0d", cycle - tc_last_cycle, period));
    tc_period_known = tc_source == 0;
    tc_last = value;
    tc_last_cycle = cycle;
    if (tc_master_owed && tc_master_wait > 0)
      fail($sformatf("master port %0d never sent time-code %0d", tc_master, tc_master_value));
    tc_master_owed = 1;
    tc_master_value = value;
    tc_master_cycle = cycle;
    tc_master_wait = 0;
    for (int q = 0; q < 4; q++) begin
      if (q == tc_master)
        continue;
      if (tc_owed[q])
        tc_error(q, cycle, 1);
      tc_owed[q] = 1;
      tc_owed_value[q] = value;
      tc_owed_cycle[q] = cycle;
    end
  endfunction

  function automatic void time_sent(int p, logic [5:0] value);
    if (p != tc_master)
      fail($sformatf("port %0d sent time-code %0d but the master is port %0d", p, value, tc_master));
    else if (!tc_master_owed || value != tc_master_value)
      fail($sformatf("master port %0d sent time-code %0d, expected %s%0d", p, value,
                     tc_master_owed ? "" : "none after ", tc_master_value));
    tc_master_owed = 0;
  endfunction

  // A code on the receive pins in cycle c reaches the checker in cycle c + 3
  function automatic void time_received(int q, logic [5:0] value);
    longint at = word_cycle + 3;
    if (q == tc_master || !tc_owed[q]) begin
      tc_error(q, at, 1);
      return;
    end
    if (value != tc_owed_value[q]) begin
      tc_error(q, at, 1);
      return;
    end
    if (at - tc_owed_cycle[q] > tc_bound - 1) begin
      // At the bound itself the bench allows a cycle either way
      tc_error(q, at, 0);
      tc_error(q, at + 1, 0);
    end
    tc_owed[q] = 0;
  endfunction

  // AXI SNOOP
  logic [15:0] aw_queue[$];
  longint      aw_cycle_queue[$];
  logic [35:0] w_queue[$];
  logic [15:0] ar_queue[$];
  longint      ar_cycle_queue[$];
  typedef struct {
    longint due;
    int port;
    int counter;
    longint value;
    longint lo;
  } stat_check_t;
  stat_check_t stat_checks[$];
  longint      clear_due[$];
  int          clear_port[$];
  int          clear_counter[$];
  bit          read_checks_on = 1;

  function automatic bit pin_counter(int c);
    return c inside {S_TX_PACKETS, S_TX_CHARS, S_RX_PACKETS, S_RX_CHARS, S_RX_RUNT, S_FCT_SENT,
                     S_FCT_RECEIVED, S_TC_SENT, S_TC_RECEIVED, S_RX_INJECTED};
  endfunction

  function automatic longint history_value_lo(int p, int c, longint at);
    if (at < 0)
      return 0;
    if (cycle - at >= HISTORY)
      return 0;
    return history_lo[at % HISTORY][p][c];
  endfunction

  function automatic longint history_value_hi(int p, int c, longint at);
    if (cycle - at >= HISTORY)
      at = cycle - HISTORY + 1;
    return history_hi[at % HISTORY][p][c];
  endfunction

  function automatic bit late_write(logic [15:0] addr);
    return addr == R_STAT_CLEAR || addr == R_IRQ_STATUS
           || (addr >= 16'h1000 && addr < 16'h5000 && addr[11:0] == P_ERR_STATUS);
  endfunction

  function automatic void apply_write(logic [15:0] addr, logic [31:0] data, longint aw_cycle);
    int p;
    logic [11:0] offset;
    if (addr < 16'h0100) begin
      case (addr)
        R_CTRL: route_en = data[0];
        R_TC_CTRL: begin
          tc_master = data[1:0];
          if (tc_enable && !data[2])
            tc_master_owed = 0;
          if (tc_enable && data[1:0] != tc_master)
            fail("bench: TC_CTRL.MASTER changed while EN is 1");
          tc_enable = data[2];
          tc_source = data[3];
          tc_period_known = 0;
        end
        R_TC_PERIOD: begin
          tc_period = data[23:0];
          tc_period_known = 0;
        end
        R_TC_BOUND: tc_bound = data[15:0];
        R_IRQ_STATUS: begin
          route_irq_must &= ~data[7:4];
          route_irq_may &= ~data[7:4];
          tc_irq_must &= ~data[11:8];
          tc_irq_may &= ~data[11:8];
        end
        R_IRQ_ENABLE: irq_enable = data[11:0];
        R_ROUTE_INDEX: route_index = data[7:0];
        R_ROUTE_DATA: begin
          route_table[route_index] = data;
          route_known[route_index] = 1;
        end
        R_STAT_INDEX: stat_index = data[7:0];
        R_STAT_CLEAR: begin
          p = data[7:6];
          // Events before the address handshake are surely cleared, events after the
          // response surely counted
          if (data[5:0] < NUM_COUNTERS) begin
            base_hi[p][data[5:0]] = history_value_hi(p, data[5:0], aw_cycle - SLACK);
            base_lo[p][data[5:0]] = count_lo[p][data[5:0]];
            clear_due.push_back(cycle + SLACK);
            clear_port.push_back(p);
            clear_counter.push_back(data[5:0]);
          end
        end
        default: ;
      endcase
      return;
    end
    if (addr < 16'h1000 || addr >= 16'h5000)
      return;
    p = (addr - 16'h1000) >> 12;
    offset = addr[11:0];
    case (offset)
      P_CTRL: begin
        if (pe_ctrl[p][2] && !data[2])
          abandon_allowed[p] = 1;
        if (!data[2])
          link_en_cleared[p] = 1;
        pe_ctrl[p] = data;
      end
      P_BUDGET: begin
        budget_written[p] = data;
        generated[p] = 0;
        budget_behind_hold[p] = reorder_hold_possible[p] && !reorder_rule_active(p);
      end
      P_TIMEOUT: pe_timeout[p] = data[15:0];
      P_ERR_STATUS: begin
        err_must[p] &= ~data[7:0];
        err_may[p] &= ~data[7:0];
      end
      P_ERR_ENABLE: err_enable[p] = data[7:0];
      P_STREAM_EN_LO, P_STREAM_EN_HI: begin
        for (int i = 0; i < 32; i++) begin
          int s = i + ((offset == P_STREAM_EN_HI) ? 32 : 0);
          if (stream_enable[p][s] && !data[i])
            disabled_cycle[p][s] = cycle;
          stream_enable[p][s] = data[i];
        end
      end
      P_STREAM_ADDR: stream_addr[p] = data[7:0];
      P_STREAM_LO: stream_stage[p] = data;
      P_STREAM_HI: begin
        int s = stream_addr[p][7:2];
        logic [63:0] value = {data, stream_stage[p]};
        case (stream_addr[p][1:0])
          2'd0: begin
            config_previous[p][s] = stream_config[p][s];
            stream_config[p][s] = value;
            config_cycle[p][s] = cycle;
            config_old_allowed[p][s] = 1;
          end
          2'd1: begin
            pending_valid[p][s] = 1;
            pending_seq[p][s] = value[15:0];
            pending_seed[p][s] = value[31:16];
            pending_sent[p][s] = value[63:32];
            pending_cycle[p][s] = cycle;
            if (!stream_active(p, s)) begin
              state_seq[p][s] = value[15:0];
              state_seed[p][s] = value[31:16];
              state_sent[p][s] = value[63:32];
              state_known[p][s] = 1;
              pending_valid[p][s] = 0;
            end
          end
          default: ;
        endcase
      end
      default: begin
        if (offset >= P_RULE_BASE && offset < P_RULE_BASE + 12'h10 * NUM_RULES) begin
          int r = (offset - P_RULE_BASE) >> 4;
          // The rule checks of a held packet and its releaser use the settings at the time of
          // the checks, which only the lane shows
          if (deferred_valid[p] && offset[3:0] <= 4'h4)
            fail($sformatf("bench: port %0d rule %0d written while the model waits for a held packet", p, r));
          case (offset[3:0])
            4'h0: begin
              rule_value[p][r] = data[5:0];
              rule_mask[p][r] = data[11:6];
              rule_mode[p][r] = data[13:12];
              rule_n[p][r] = data[31:16];
              rule_count[p][r] = 0;
              rule_fired[p][r] = 0;
              rule_fired_spread[p][r] = 0;
            end
            4'h4: begin
              rule_action[p][r] = data[2:0];
              rule_param[p][r] = data[15:8];
            end
            default: ;
          endcase
          if (reorder_rule_active(p))
            reorder_hold_possible[p] = 1;
        end
      end
    endcase
  endfunction

  function automatic void observe_read(logic [15:0] addr, logic [31:0] data, logic [1:0] resp, longint ar_cycle);
    if (addr == R_STAT_LO && resp == 2'b00 && read_checks_on) begin
      int p = stat_index[7:6];
      int c = stat_index[5:0];
      if (c < NUM_COUNTERS && pin_counter(c)) begin
        stat_check_t check;
        check.due = cycle + SLACK;
        check.port = p;
        check.counter = c;
        check.value = data;
        check.lo = history_value_lo(p, c, ar_cycle - SLACK) - base_lo[p][c];
        stat_checks.push_back(check);
      end
    end
  endfunction

  // MODEL RESET WITH THE CORE
  function automatic void core_reset();
    clear_counters();
    route_en = 0;
    tc_master = 0;
    tc_enable = 0;
    tc_source = 0;
    tc_period = 32'h2710;
    tc_bound = 32'h100;
    tc_last = 0;
    tc_period_known = 0;
    tc_master_owed = 0;
    irq_enable = 0;
    route_index = 0;
    stat_index = 0;
    route_irq_must = 0;
    route_irq_may = 0;
    tc_irq_must = 0;
    tc_irq_may = 0;
    for (int p = 0; p < 4; p++) begin
      rule_lfsr[p] = 16'hFFFF;

      // Tags keep their generations over a core reset. A packet in preparation at the reset
      // may have taken a tag unseen, and since the walker runs on its own that can be any tag,
      // but a tag only once at one reset. Its next allocation may then be one generation further
      // for each such reset, and after three nothing is known.
      if (pe_ctrl[p][0] && (!pe_ctrl[p][1] || generated[p] < budget_written[p])) begin
        for (int t = 0; t < 1024; t++) begin
          gen_resets[p][t]++;
          if (gen_resets[p][t] > 2)
            gen_known[p][t] = 0;
        end
      end
      walker_known[p] = 0;
      for (int t = 0; t < 1024; t++)
        freed_cycle[p][t] = -100000;
      link_up[p] = 0;
      expect_d_valid[p] = 0;
      release_disc[p] = 0;
      first_fct_at[p] = 0;
      first_packet_at[p] = 0;
      link_en_cleared[p] = 0;
      pe_ctrl[p] = 32'h4;
      pe_timeout[p] = 32'h4000;
      stream_enable[p] = 0;
      stream_addr[p] = 0;
      budget_written[p] = 0;
      generated[p] = 0;
      err_enable[p] = 0;
      err_must[p] = 0;
      err_may[p] = 0;
      tc_owed[p] = 0;
      for (int r = 0; r < NUM_RULES; r++) begin
        rule_mode[p][r] = 0;
        rule_action[p][r] = 0;
        rule_param[p][r] = 0;
        rule_value[p][r] = 0;
        rule_mask[p][r] = 0;
        rule_n[p][r] = 0;
        rule_count[p][r] = 0;
        rule_fired[p][r] = 0;
        rule_fired_spread[p][r] = 0;
      end
      for (int t = 0; t < 1024; t++) begin
        entry_valid[p][t] = 0;
        freed_cycle[p][t] = cycle;
      end
      phantom_sent[p].delete();
      phantom_injected[p].delete();
      allocated[p] = 0;
      allocated_extra[p] = 0;
      inflight_lo[p] = 0;
      inflight_hi[p] = 0;
      for (int g = 0; g < 256; g++) begin
        expected_seq[p][g] = 0;
        expected_known[p][g] = 0;
      end
      for (int s = 0; s < 64; s++) begin
        // A write-back racing the reset may or may not have landed
        if (pending_valid[p][s]) begin
          state_seq[p][s] = pending_seq[p][s];
          state_seed[p][s] = pending_seed[p][s];
          state_sent[p][s] = pending_sent[p][s];
          pending_valid[p][s] = 0;
        end
        config_old_allowed[p][s] = 0;
        if (tx_packet[p].active && tx_packet[p].stream == s)
          state_known[p][s] = 0;
        disabled_cycle[p][s] = -10000;
      end
      tx_packet[p].active = 0;
      rx_packet[p].active = 0;
      copy_owed[p] = 0;
      deferred_valid[p] = 0;
      reorder_hold_possible[p] = 0;
      budget_behind_hold[p] = 0;
      last_start[p] = cycle;
      credit_mirror[p] = 0;
      fct_word[p].delete();
      fct_take[p].delete();
      fct_last_take[p] = 0;
      grant_mirror[p] = 0;
      port_running[p] = 0;
      disc_active[p] = 0;
      token_wait[p] = 0;
      generation_waiting[p] = 0;
      offered[p] = 0;
      rx_moved[p] = 0;
      disc_due[p] = 0;
    end
    aw_queue.delete();
    aw_cycle_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    ar_cycle_queue.delete();
    stat_checks.delete();
    clear_due.delete();
    clear_port.delete();
    clear_counter.delete();
  endfunction

  // A stream whose state the reset may have caught mid write-back
  function automatic void allow_state(int p, int s, logic [15:0] seq, logic [15:0] seed, logic [31:0] sent);
    alternate_valid[p][s] = 1;
    alternate_seq[p][s] = seq;
    alternate_seed[p][s] = seed;
    alternate_sent[p][s] = sent;
  endfunction

  function automatic void set_state(int p, int s, logic [15:0] seq, logic [15:0] seed, logic [31:0] sent);
    state_seq[p][s] = seq;
    state_seed[p][s] = seed;
    state_sent[p][s] = sent;
    state_known[p][s] = 1;
    pending_valid[p][s] = 0;
    alternate_valid[p][s] = 0;
    previous_known[p][s] = 0;
  endfunction

  // QUERIES FOR THE TESTS
  function automatic bit idle();
    for (int p = 0; p < 4; p++)
      if (tx_packet[p].active || rx_packet[p].active || copy_owed[p] || deferred_valid[p])
        return 0;
    return 1;
  endfunction

  function automatic int inflight_now(int p);
    return inflight_lo[p];
  endfunction

  function automatic void settle();
    for (int p = 0; p < 4; p++)
      scan_timeouts(p, cycle > settle_cycle());
  endfunction

  function automatic void check_counter(int p, int c, longint value);
    longint lo = expected_lo(p, c);
    longint hi = expected_hi(p, c);
    checks++;
    if (c == S_CREDIT_STALL)
      return;
    if (value < lo || value > hi) begin
      if (lo == hi)
        fail($sformatf("port %0d counter %0d %s reads %0d, expected %0d", p, c, counter_name(c), value, lo));
      else
        fail($sformatf("port %0d counter %0d %s reads %0d, expected %0d to %0d", p, c, counter_name(c),
                       value, lo, hi));
    end
  endfunction

  function automatic void check_err_status(int p, logic [31:0] value);
    checks++;
    if ((value[7:0] & err_must[p]) != err_must[p] || (value[7:0] & ~err_may[p]) != 0)
      fail($sformatf("port %0d ERR_STATUS 0x%02h, bits 0x%02h must be set and only 0x%02h may be",
                     p, value[7:0], err_must[p], err_may[p]));
    if (value[31:8] != 0)
      fail($sformatf("port %0d ERR_STATUS 0x%08h has bits above 7 set", p, value));
  endfunction

  function automatic void check_irq_status(logic [31:0] value, logic [31:0] port_bits);
    checks++;
    if (value[3:0] != port_bits[3:0])
      fail($sformatf("IRQ_STATUS port bits 0x%0h, the ports' ERR_STATUS and ERR_ENABLE give 0x%0h",
                     value[3:0], port_bits[3:0]));
    if ((value[7:4] & route_irq_must) != route_irq_must || (value[7:4] & ~route_irq_may) != 0)
      fail($sformatf("IRQ_STATUS route bits 0x%0h, expected 0x%0h (may 0x%0h)", value[7:4], route_irq_must,
                     route_irq_may));
    if ((value[11:8] & tc_irq_must) != tc_irq_must || (value[11:8] & ~tc_irq_may) != 0)
      fail($sformatf("IRQ_STATUS time-code bits 0x%0h, expected 0x%0h (may 0x%0h)", value[11:8], tc_irq_must,
                     tc_irq_may));
  endfunction

  // CLOCKED MONITORS
  initial begin
    core_reset();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 64; s++) begin
        state_known[p][s] = 0;
        stream_config[p][s] = '0;
        config_previous[p][s] = '0;
      end
    for (int g = 0; g < 256; g++)
      route_known[g] = 0;
  end

  bit   reset_active;
  bit   armed;                          // a reset has been seen; the pins before it are not judged
  int   since_release;
  longint first_fct_at[4];
  bit   exact_link_start;               // set by a test: the first FCT in exactly its cycle
  longint first_packet_at[4];
  bit   link_en_cleared[4];
  bit   rx_moved[4];
  logic [17:0] rx_word[4];

  always @(posedge clk) begin
    cycle++;

    // RESET RULES
    if (!rst_n) begin
      if (!reset_active)
        core_reset();
      reset_active = 1;
      since_release = 0;

      armed = 1;
      if (rx_ready != 4'b0)
        fail($sformatf("rx_ready 0x%0h while the core is in reset", rx_ready));
      if (tx_valid != 4'b0)
        fail($sformatf("tx_valid 0x%0h while the core is in reset", tx_valid));
      if (irq)
        fail("irq high while the core is in reset");
      if (tc_valid)
        fail("tc_valid high while the core is in reset");
    end else if (armed) begin
      reset_active = 0;
      since_release++;
      // The port engines leave reset after edge 4 and raise rx_ready one cycle later
      if (since_release <= RX_READY_EDGE - 1 && rx_ready != 4'b0)
        fail($sformatf("rx_ready 0x%0h at edge %0d after rst_n rose, before the port engines' release",
                       rx_ready, since_release));
      if (since_release >= RX_READY_EDGE && rx_ready != 4'hF)
        fail($sformatf("rx_ready 0x%0h at edge %0d after rst_n rose, with the port engines out of reset",
                       rx_ready, since_release));
      if (since_release >= 4 && ($isunknown(tx_valid) || $isunknown(rx_ready) || $isunknown(irq)
                                 || $isunknown(tc_valid) || $isunknown(tc_time)))
        fail("a control output is unknown after reset");

      // Every release begins with a disconnect, D being the port engines' first cycle out of reset
      for (int p = 0; p < 4; p++) begin
        if (since_release == 1) begin
          expect_d_valid[p] = 1;
          expected_d[p] = cycle + RELEASE_DISC_EDGE - 1;
          release_disc[p] = 1;
        end
        if (since_release < RELEASE_DISC_EDGE && tx_valid[p] === 1'b1)
          fail($sformatf("port %0d tx_valid high at edge %0d after rst_n rose, before the port engines' release",
                         p, since_release));
        if (since_release == RELEASE_DISC_EDGE) begin
          if (!(tx_valid[p] === 1'b1 && {tx_ctrl[p][0], tx_data[p][7:0]} == C_DISC
                && {tx_ctrl[p][1], tx_data[p][15:8]} == C_NULL))
            fail($sformatf("port %0d offered no DISC word in cycle D, %0d cycles after rst_n rose (valid %b, word 0x%03h 0x%03h)",
                           p, RELEASE_DISC_EDGE - 1, tx_valid[p], {tx_ctrl[p][0], tx_data[p][7:0]},
                           {tx_ctrl[p][1], tx_data[p][15:8]}));
        end
      end
    end

    if (rst_n && armed && since_release > 2) begin
      for (int p = 0; p < 4; p++) begin
        logic [8:0] c0;
        logic [8:0] c1;
        c0 = {tx_ctrl[p][0], tx_data[p][7:0]};
        c1 = {tx_ctrl[p][1], tx_data[p][15:8]};

        // FIRST FCT AND FIRST PACKET AFTER RESET
        if (first_fct_at[p] == 0 && tx_valid[p] && (c0 == C_FCT || c1 == C_FCT)) begin
          first_fct_at[p] = since_release;
          if (since_release < FIRST_FCT_EDGE || (exact_link_start && !link_en_cleared[p]
                                                 && since_release != FIRST_FCT_EDGE))
            fail($sformatf("port %0d offered its first FCT at edge %0d after rst_n rose, expected edge %0d",
                           p, since_release, FIRST_FCT_EDGE));
        end
        if (first_fct_at[p] == 0 && !link_en_cleared[p] && since_release > FIRST_FCT_EDGE + 64) begin
          fail($sformatf("port %0d offered no FCT by edge %0d after rst_n rose", p, FIRST_FCT_EDGE + 64));
          first_fct_at[p] = -1;
        end
        if (first_packet_at[p] == 0 && tx_valid[p] && (!c0[8] || !c1[8])) begin
          first_packet_at[p] = since_release;
          if (since_release < FIRST_PACKET_EDGE)
            fail($sformatf("port %0d started a packet at edge %0d after rst_n rose, before the in-flight clear",
                           p, since_release));
        end

        // HANDSHAKE ON THE TRANSMIT LANE
        if (offered[p]) begin
          if (!tx_valid[p]) begin
            automatic int carried = 0;
            if (is_counted({offered_word[p][16], offered_word[p][7:0]}))
              carried++;
            if (is_counted({offered_word[p][17], offered_word[p][15:8]}))
              carried++;
            start_withdrawn[p] = !tx_packet[p].active && (!offered_word[p][16] || !offered_word[p][17]);
            header_end_withdrawn[p] = tx_packet[p].active && tx_packet[p].chars < 9
                                      && tx_packet[p].chars + carried >= 9;
            port_disconnect(p, cycle);
            start_withdrawn[p] = 0;
            header_end_withdrawn[p] = 0;
          end else if ({tx_ctrl[p], tx_data[p]} != offered_word[p]) begin
            fail($sformatf("port %0d changed an offered word from 0x%05h to 0x%05h before it moved",
                           p, offered_word[p], {tx_ctrl[p], tx_data[p]}));
          end
        end
        // A DISC word shows the disconnect whether or not it moves
        if (tx_valid[p] && c0 == C_DISC)
          port_disconnect(p, cycle);
        if (expect_d_valid[p] && cycle > expected_d[p]) begin
          fail($sformatf("port %0d: no DISC word and no withdrawn word in cycle D = %0d after the event", p,
                         expected_d[p]));
          port_disconnect(p, expected_d[p]);
        end

        // QUIET AFTER A DISCONNECT
        if (disc_active[p] && tx_valid[p] && cycle > disc_event[p] && cycle <= disc_event[p] + 64)
          fail($sformatf("port %0d tx_valid high in cycle D + %0d of a disconnect", p, cycle - disc_event[p]));
        if (disc_active[p] && tx_valid[p] && cycle > disc_event[p] + 64 && !pe_ctrl[p][2])
          fail($sformatf("port %0d tx_valid high with LINK_EN clear", p));
        if (disc_active[p] && cycle > disc_event[p] + 64 && port_running[p])
          disc_active[p] = 0;
        offered[p] = tx_valid[p] && !tx_ready[p];
        offered_word[p] = {tx_ctrl[p], tx_data[p]};

        take_fcts(p);

        // TOKEN TO FIRST CHARACTER
        if (token_wait[p]) begin
          if (tx_valid[p] && (is_counted(c0) || is_counted(c1))) begin
            token_wait[p] = 0;
            generation_waiting[p] = 0;
          end else if (cycle > token_cycle[p] + 3) begin
            fail($sformatf("port %0d: FCT at cycle %0d released no character by cycle %0d",
                           p, token_cycle[p], token_cycle[p] + 3));
            token_wait[p] = 0;
          end
        end

        // INJECTED DISCONNECT FOLLOWS AT ONCE
        if (disc_due[p] && tx_valid[p] && c0 != C_DISC && cycle > disc_due_cycle[p]) begin
          fail($sformatf("port %0d: disconnect rule placed, but the next word is 0x%03h 0x%03h", p, c0, c1));
          disc_due[p] = 0;
        end
        if (disc_due[p] && cycle > disc_due_cycle[p] + 4) begin
          fail($sformatf("port %0d: disconnect rule placed in cycle %0d, no disconnect shown", p, disc_due_cycle[p]));
          disc_due[p] = 0;
        end

        // CHARACTERS FROM THE PORT
        if (tx_valid[p] && tx_ready[p]) begin
          tx_char(p, c0);
          if (c0 == C_DISC && c1 != C_NULL)
            fail($sformatf("port %0d sent 0x%03h after DISC in the same word", p, c1));
          else
            tx_char(p, c1);
        end

        // CREDIT STALL BOUND
        if (credit_mirror[p] < 3)
          low_credit_until[p] = cycle + 3;
        if (cycle <= low_credit_until[p])
          count_maybe(p, S_CREDIT_STALL);

        // FCTS ARE NOT HELD BACK
        if (link_up[p] && !disc_active[p] && pe_ctrl[p][2] && grant_mirror[p] <= 448) begin
          if (below_grant_since[p] == 0)
            below_grant_since[p] = cycle;
          else if (cycle - below_grant_since[p] > 3000) begin
            fail($sformatf("port %0d kept G at %0d for 3000 cycles without an FCT", p, grant_mirror[p]));
            below_grant_since[p] = cycle;
          end
        end else begin
          below_grant_since[p] = 0;
        end
      end

      // CHARACTERS TO THE PORTS, ONE CYCLE LATE
      word_cycle = cycle - 1;
      for (int q = 0; q < 4; q++) begin
        if (rx_moved[q]) begin
          rx_char(q, rx_word[q][8:0], 0);
          rx_char(q, rx_word[q][17:9], 0);
        end
        rx_moved[q] = rx_valid[q] && rx_ready[q];
        rx_word[q] = {rx_ctrl[q][1], rx_data[q][15:8], rx_ctrl[q][0], rx_data[q][7:0]};
      end

      // TIME-CODES
      if (tc_valid)
        time_tick(tc_time);
      if (tc_master_owed && tx_ready[tc_master])
        tc_master_wait++;
      if (tc_master_owed && tc_master_wait > 6) begin
        fail($sformatf("master port %0d did not send time-code %0d within 6 ready cycles of tc_valid",
                       tc_master, tc_master_value));
        tc_master_owed = 0;
      end
      for (int q = 0; q < 4; q++) begin
        if (tc_owed[q] && cycle + 2 > tc_owed_cycle[q] + tc_bound + 1) begin
          tc_error(q, cycle + 2, 1);
          tc_owed[q] = 0;
        end
      end

      // TIMEOUTS THAT HAVE SURELY HAPPENED
      if (cycle % 256 == 0)
        for (int p = 0; p < 4; p++)
          scan_timeouts(p, 0);
    end

    // DEFERRED COUNTER CHECKS
    while (stat_checks.size() > 0 && stat_checks[0].due <= cycle) begin
      automatic stat_check_t check = stat_checks.pop_front();
      automatic longint hi = count_hi[check.port][check.counter] - base_hi[check.port][check.counter];
      checks++;
      if (check.value < check.lo || check.value > hi)
        fail($sformatf("STAT_LO of port %0d counter %s read %0d, expected %0d to %0d", check.port,
                       counter_name(check.counter), check.value, check.lo, hi));
    end
    while (clear_due.size() > 0 && clear_due[0] <= cycle) begin
      automatic int p = clear_port.pop_front();
      automatic int c = clear_counter.pop_front();
      void'(clear_due.pop_front());
      base_lo[p][c] = count_lo[p][c];
    end
    history_lo[cycle % HISTORY] = count_lo;
    history_hi[cycle % HISTORY] = count_hi;
  end

  // AXI snoop on aclk
  always @(posedge aclk) begin
    if (!axi_aresetn) begin
      aw_queue.delete();
      aw_cycle_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      ar_cycle_queue.delete();
    end else begin
      if (awvalid && awready) begin
        aw_queue.push_back(awaddr);
        aw_cycle_queue.push_back(cycle);
      end

      // Writes take effect between the handshake and the response, so the model takes them at
      // the handshake. Clears wait for the response to bound their effect.
      if (awvalid && awready && wvalid && wready && wstrb == 4'hF && rst_n && !late_write(awaddr))
        apply_write(awaddr, wdata, cycle);
      if (wvalid && wready)
        w_queue.push_back({wstrb, wdata});

      // A write that clears LINK_EN takes the link down before its response
      if (wvalid && wready && awvalid && awready && awaddr >= 16'h1000 && awaddr < 16'h5000
          && awaddr[11:0] == P_CTRL && !wdata[2] && wstrb == 4'hF)
        abandon_allowed[(awaddr - 16'h1000) >> 12] = 1;
      if (bvalid && bready && aw_queue.size() > 0 && w_queue.size() > 0) begin
        automatic logic [15:0] addr = aw_queue.pop_front();
        automatic longint aw_cycle = aw_cycle_queue.pop_front();
        automatic logic [35:0] w = w_queue.pop_front();
        if (bresp == 2'b00 && w[35:32] == 4'hF && rst_n && late_write(addr))
          apply_write(addr, w[31:0], aw_cycle);
      end
      if (arvalid && arready) begin
        ar_queue.push_back(araddr);
        ar_cycle_queue.push_back(cycle);
      end
      if (rvalid && rready && ar_queue.size() > 0) begin
        automatic logic [15:0] addr = ar_queue.pop_front();
        automatic longint ar_cycle = ar_cycle_queue.pop_front();
        observe_read(addr, rdata, rresp, ar_cycle);
      end
    end
  end

endmodule
