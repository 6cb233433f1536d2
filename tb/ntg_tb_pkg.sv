package ntg_tb_pkg;

  // CONTROL CHARACTERS
  localparam logic [7:0] CHAR_NULL = 8'h00;
  localparam logic [7:0] CHAR_FCT  = 8'h01;
  localparam logic [7:0] CHAR_EOP  = 8'h02;
  localparam logic [7:0] CHAR_EEP  = 8'h03;
  localparam logic [7:0] CHAR_DISC = 8'h04;

  // A character is {control flag, code}
  localparam logic [8:0] C_NULL = {1'b1, CHAR_NULL};
  localparam logic [8:0] C_FCT  = {1'b1, CHAR_FCT};
  localparam logic [8:0] C_EOP  = {1'b1, CHAR_EOP};
  localparam logic [8:0] C_EEP  = {1'b1, CHAR_EEP};
  localparam logic [8:0] C_DISC = {1'b1, CHAR_DISC};

  function automatic logic is_time(logic [8:0] c);
    return c[8] && (c[7:6] == 2'b01);
  endfunction

  function automatic logic is_end(logic [8:0] c);
    return (c == C_EOP) || (c == C_EEP);
  endfunction

  function automatic logic is_counted(logic [8:0] c);
    return !c[8] || is_end(c);
  endfunction

  function automatic logic is_invalid(logic [8:0] c);
    return c[8] && (c[7:0] > 8'h04) && !is_time(c);
  endfunction

  // RESET TIMING
  // Clock edges after rst_n rises at which the pins first show rx_ready high and the DISC that
  // opens every release, the first FCT and at the earliest the first packet. The port engines
  // leave reset after edge 4, the first FCT is in cycle 262 and the in-flight clear takes 1,024
  // cycles.
  localparam int RX_READY_EDGE = 6;
  localparam int RELEASE_DISC_EDGE = 6;
  localparam int FIRST_FCT_EDGE = 263;
  localparam int FIRST_PACKET_EDGE = 4 + 1024 + 1;

  // TOP REGISTERS
  localparam logic [15:0] R_ID          = 16'h0000;
  localparam logic [15:0] R_CTRL        = 16'h0004;
  localparam logic [15:0] R_TC_CTRL     = 16'h0008;
  localparam logic [15:0] R_TC_PERIOD   = 16'h000C;
  localparam logic [15:0] R_TC_BOUND    = 16'h0010;
  localparam logic [15:0] R_IRQ_STATUS  = 16'h0014;
  localparam logic [15:0] R_IRQ_ENABLE  = 16'h0018;
  localparam logic [15:0] R_ROUTE_INDEX = 16'h0020;
  localparam logic [15:0] R_ROUTE_DATA  = 16'h0024;
  localparam logic [15:0] R_STAT_INDEX  = 16'h0030;
  localparam logic [15:0] R_STAT_LO     = 16'h0034;
  localparam logic [15:0] R_STAT_HI     = 16'h0038;
  localparam logic [15:0] R_STAT_CLEAR  = 16'h003C;

  localparam logic [31:0] ID_VALUE = 32'h4E544701;

  // PORT ENGINE REGISTERS
  localparam logic [11:0] P_CTRL        = 12'h000;
  localparam logic [11:0] P_STATUS      = 12'h004;
  localparam logic [11:0] P_BUDGET      = 12'h008;
  localparam logic [11:0] P_TIMEOUT     = 12'h00C;
  localparam logic [11:0] P_INFLIGHT    = 12'h010;
  localparam logic [11:0] P_ERR_STATUS  = 12'h014;
  localparam logic [11:0] P_ERR_ENABLE  = 12'h018;
  localparam logic [11:0] P_STREAM_EN_LO = 12'h020;
  localparam logic [11:0] P_STREAM_EN_HI = 12'h024;
  localparam logic [11:0] P_STREAM_ADDR = 12'h030;
  localparam logic [11:0] P_STREAM_LO   = 12'h034;
  localparam logic [11:0] P_STREAM_HI   = 12'h038;
  localparam logic [11:0] P_RULE_BASE   = 12'h040;

  localparam int NUM_RULES = 8;

  localparam logic [31:0] CTRL_GEN_EN    = 32'h1;
  localparam logic [31:0] CTRL_BUDGET_EN = 32'h2;
  localparam logic [31:0] CTRL_LINK_EN   = 32'h4;

  function automatic logic [15:0] pe_addr(int port, logic [11:0] offset);
    return 16'h1000 + 16'(port) * 16'h1000 + {4'h0, offset};
  endfunction

  // RULE ACTIONS AND MODES
  localparam int ACT_NONE       = 0;
  localparam int ACT_CORRUPT    = 1;
  localparam int ACT_TRUNCATE   = 2;
  localparam int ACT_DUPLICATE  = 3;
  localparam int ACT_REORDER    = 4;
  localparam int ACT_DISCONNECT = 5;

  localparam int MODE_OFF   = 0;
  localparam int MODE_NTH   = 1;
  localparam int MODE_PROB  = 2;

  // STATISTICS COUNTERS
  localparam int NUM_COUNTERS     = 24;
  localparam int S_TX_PACKETS     = 0;
  localparam int S_TX_CHARS       = 1;
  localparam int S_RX_PACKETS     = 2;
  localparam int S_RX_CHARS       = 3;
  localparam int S_RX_PAYLOAD     = 4;
  localparam int S_RX_LENGTH      = 5;
  localparam int S_RX_EEP         = 6;
  localparam int S_RX_RUNT        = 7;
  localparam int S_ORDER_GAP      = 8;
  localparam int S_ORDER_OLD      = 9;
  localparam int S_RX_INJECTED    = 10;
  localparam int S_RETIRED        = 11;
  localparam int S_STALE          = 12;
  localparam int S_TIMEOUT        = 13;
  localparam int S_TIMEOUT_INJ    = 14;
  localparam int S_RULES_FIRED    = 15;
  localparam int S_FCT_SENT       = 16;
  localparam int S_FCT_RECEIVED   = 17;
  localparam int S_DISCONNECTS    = 18;
  localparam int S_TC_SENT        = 19;
  localparam int S_TC_RECEIVED    = 20;
  localparam int S_ROUTE_ERRORS   = 21;
  localparam int S_TC_ERRORS      = 22;
  localparam int S_CREDIT_STALL   = 23;

  function automatic string counter_name(int c);
    case (c)
      0: return "TX_PACKETS";
      1: return "TX_CHARS";
      2: return "RX_PACKETS";
      3: return "RX_CHARS";
      4: return "RX_PAYLOAD";
      5: return "RX_LENGTH";
      6: return "RX_EEP";
      7: return "RX_RUNT";
      8: return "ORDER_GAP";
      9: return "ORDER_OLD";
      10: return "RX_INJECTED";
      11: return "RETIRED";
      12: return "STALE";
      13: return "TIMEOUT";
      14: return "TIMEOUT_INJECTED";
      15: return "RULES_FIRED";
      16: return "FCT_SENT";
      17: return "FCT_RECEIVED";
      18: return "DISCONNECTS";
      19: return "TC_SENT";
      20: return "TC_RECEIVED";
      21: return "ROUTE_ERRORS";
      22: return "TC_ERRORS";
      23: return "CREDIT_STALL";
      default: return $sformatf("COUNTER_%0d", c);
    endcase
  endfunction

  // ERROR STATUS BITS
  localparam int E_PAYLOAD = 0;
  localparam int E_LENGTH  = 1;
  localparam int E_ORDER   = 2;
  localparam int E_RUNT    = 3;
  localparam int E_TIMEOUT = 4;
  localparam int E_STALE   = 5;
  localparam int E_LINK    = 6;
  localparam int E_DISC    = 7;

  // PAYLOAD LFSR
  function automatic logic [15:0] lfsr_next(logic [15:0] s);
    return (s >> 1) ^ (s[0] ? 16'hB400 : 16'h0000);
  endfunction

  function automatic logic [7:0] payload_byte(logic [15:0] seed, int index);
    logic [15:0] s;
    s = (seed == 16'h0000) ? 16'hFFFF : seed;
    for (int k = 0; k <= index / 2; k++)
      s = lfsr_next(s);
    return (index % 2 == 0) ? s[15:8] : s[7:0];
  endfunction

  // SRAM INPUT EDGES
  int unsigned sram_edge_errors;        // input changes between clock edges, over every macro
  int unsigned sram_changes[$];         // input changes at a rising edge, per checked macro

  function automatic int sram_register();
    sram_changes.push_back(0);
    return sram_changes.size() - 1;
  endfunction

  // STREAM TABLE WORDS
  function automatic logic [63:0] config_word(logic [7:0] path, int length, bit length_random, int gap);
    return {38'h0, 10'(gap), 1'b0, length_random, 6'(length), path};
  endfunction

  function automatic logic [63:0] state_word(logic [15:0] seq, logic [15:0] seed, logic [31:0] sent);
    return {sent, seed, seq};
  endfunction

endpackage
