// Packet generator with the stream table, header build, payload and rule actions.
module pe_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,     // SRAM input flops, synchronous
  input  logic [1:0]  port_id,

  // scheduler
  input  logic        pick_valid,
  input  logic [5:0]  pick_stream,
  output logic        prep_idle,
  output logic        gap_valid,
  output logic [9:0]  gap_cycles,

  // injection rules
  input  logic        rule_valid,
  input  logic [2:0]  rule_action,
  input  logic [7:0]  rule_param,

  // in-flight table
  input  logic [9:0]  tag,
  input  logic [1:0]  tag_generation,
  input  logic        entry_ready,
  output logic        entry_write,
  output logic [9:0]  entry_tag,
  output logic [1:0]  entry_generation,
  output logic [5:0]  entry_stream,
  output logic [15:0] entry_sequence,
  output logic [5:0]  entry_length,
  output logic [2:0]  entry_action,
  output logic        entry_duplicate,

  // transmitter
  input  logic        push_ready,
  output logic [1:0]  push_count,
  output logic [11:0] push_char0,
  output logic [11:0] push_char1,
  input  logic        gen_abort,
  input  logic        first_popped,
  input  logic        header_sent,

  // register access to the stream table
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data
);

  localparam logic [2:0] ACTION_NONE       = 3'd0;
  localparam logic [2:0] ACTION_CORRUPT    = 3'd1;
  localparam logic [2:0] ACTION_TRUNCATE   = 3'd2;
  localparam logic [2:0] ACTION_DUPLICATE  = 3'd3;
  localparam logic [2:0] ACTION_REORDER    = 3'd4;
  localparam logic [2:0] ACTION_DISCONNECT = 3'd5;

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_EOP    = 2'd1;
  localparam logic [1:0] KIND_EEP    = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  typedef struct packed {
    logic [7:0]  path;
    logic [5:0]  stream;
    logic        injected;
    logic [5:0]  length;
    logic [15:0] sequence_number;
    logic [1:0]  generation;
    logic [9:0]  tag;
    logic [15:0] seed;
    logic [5:0]  payload;           // payload bytes sent before the end marker
    logic        error_end;
    logic        corrupt;
    logic [5:0]  corrupt_index;
    logic        disconnect;
    logic [7:0]  disconnect_index;  // characters sent before the disconnect
    logic        duplicate;
    logic [2:0]  action;
    logic        releases_hold;     // first packet generated after a held one
    logic        cancelled;         // STATE was overwritten by a register write
    logic [63:0] next_state;
  } packet_t;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    lfsr_step = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // SRAM ACCESS ARBITRATION
  // Register access goes first, then the generator's reads, then write-backs. A late write-back
  // is harmless because the reads of that stream take the pending value instead.
  localparam logic [2:0] OP_NONE      = 3'd0;
  localparam logic [2:0] OP_REG_READ  = 3'd1;
  localparam logic [2:0] OP_REG_WRITE = 3'd2;
  localparam logic [2:0] OP_CONFIG    = 3'd3;
  localparam logic [2:0] OP_STATE     = 3'd4;
  localparam logic [2:0] OP_WRITEBACK = 3'd5;

  logic        register_pending;
  logic        grant_register;
  logic        grant_writeback;
  logic        grant_config;
  logic        grant_state;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic [2:0]  access_op;
  logic [2:0]  return_op;

  // PREPARATION STAGE
  localparam logic [1:0] PREP_IDLE   = 2'd0;
  localparam logic [1:0] PREP_FETCH  = 2'd1;
  localparam logic [1:0] PREP_DIVIDE = 2'd2;
  localparam logic [1:0] PREP_READY  = 2'd3;

  logic [1:0]  prep_phase;
  logic [5:0]  prep_stream;
  logic [9:0]  prep_tag;
  logic [1:0]  prep_generation;
  logic        config_issued;
  logic        config_have;
  logic        state_issued;
  logic        state_have;
  logic        rule_have;
  logic [7:0]  config_path;
  logic [5:0]  config_length;
  logic        config_random;
  logic [63:0] prep_state;
  logic [2:0]  prep_action;
  logic [7:0]  prep_param;
  logic        prep_cancel;
  logic [1:0]  divide_step;
  logic [7:0]  divide_bits;
  logic [5:0]  divide_remainder;
  logic        state_wait;
  logic        state_forward;
  logic        forward_hit;
  logic [63:0] forward_state;
  logic        hold_wait;
  packet_t     prep_packet;

  // STAGING REGISTER
  logic        staged_valid;
  packet_t     staged_packet;
  logic [1:0]  staged_record;

  // WRITE-BACK RECORDS
  // One record per packet whose STATE write-back waits for its header, in packet order.
  localparam int RECORDS = 4;

  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_confirmed;
  logic [RECORDS-1:0] record_cancelled;
  logic [RECORDS-1:0] record_blocking;
  logic [RECORDS-1:0] stream_match;
  logic [5:0]         record_stream [RECORDS];
  logic [63:0]        record_state [RECORDS];
  logic [RECORDS-1:0] record_head;       // one-hot, oldest record
  logic [RECORDS-1:0] record_older [RECORDS];  // [i][j]: record i was pushed before record j
  logic [5:0]         head_stream;
  logic [63:0]        head_state;
  logic [1:0]         record_tail;
  logic               record_full;
  logic               record_push;
  logic               record_push_confirmed;
  logic               record_pop;
  logic               record_write_ready;

  // HOLD AND EMIT STAGES
  logic       hold_valid;
  logic       hold_armed;
  packet_t    hold_packet;
  logic       emit_valid;
  packet_t    emit_packet;
  logic [7:0] emit_index;
  logic       emit_copy2;
  logic       emit_has_record;
  logic [1:0] emit_record;
  logic       emit_first_pushed;
  logic [15:0] emit_lfsr;
  logic       emit_have_low;
  logic [2:0] firsts_outstanding;

  // REGISTER REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
    end else if (table_request) begin
      register_pending <= 1'b1;
    end else if (grant_register) begin
      register_pending <= 1'b0;
    end
  end

  // STATE FORWARDING
  for (genvar i = 0; i < RECORDS; i++) begin : g_match
    assign stream_match[i] = record_stream[i] == prep_stream;
  end

  // The youngest pending write-back of the stream replaces the STATE read. A disconnect packet's
  // value is never forwarded: its header may be cut, so the next packet waits for that record to
  // be written or dropped, which costs nothing because the link goes quiet anyway.
  // Record order comes from the age matrix, so no select depends on a pointer.
  logic [RECORDS-1:0] forward_match;
  logic [RECORDS-1:0] forward_youngest;

  always_comb begin
    forward_state = '0;
    for (int i = 0; i < RECORDS; i++) begin
      forward_match[i] = record_valid[i] & ~record_cancelled[i] & stream_match[i];
    end
    for (int i = 0; i < RECORDS; i++) begin
      forward_youngest[i] = forward_match[i] & ~|(forward_match & record_older[i]);
      forward_state = forward_state | (record_state[i] & {64{forward_youngest[i]}});
    end
    forward_hit = |forward_match;
    state_wait = |(forward_youngest & record_blocking);
  end

  // Oldest record, for the write-back
  always_comb begin
    head_stream = '0;
    head_state  = '0;
    for (int i = 0; i < RECORDS; i++) begin
      head_stream = head_stream | (record_stream[i] & {6{record_head[i]}});
      head_state  = head_state | (record_state[i] & {64{record_head[i]}});
    end
  end

  // Registered to keep the record compare off the pick path. It can only fall while a packet
  // is in preparation, so a value one cycle old at worst delays the hold by a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wait <= 1'b0;
    end else begin
      hold_wait <= |(record_valid & ~record_confirmed & ~record_cancelled & stream_match);
    end
  end

  assign state_forward = (prep_phase == PREP_FETCH) & ~state_issued & forward_hit & ~state_wait & ~register_pending & ~gen_abort;

  assign record_write_ready = |(record_head & record_valid & record_confirmed & ~record_cancelled);
  assign grant_register = register_pending;
  assign grant_config = ~grant_register & (((prep_phase == PREP_FETCH) & ~config_issued) | ((prep_phase == PREP_IDLE) & pick_valid));
  assign grant_state = ~grant_register & ~grant_config & (prep_phase == PREP_FETCH) & ~state_issued & ~forward_hit & ~gen_abort;
  assign grant_writeback = ~grant_register & ~grant_config & ~grant_state & record_write_ready;

  // SRAM input flops. The write data is an AND-OR of one-hot grants, so each grant drives one word.
  logic        writeback_only;
  logic [63:0] write_data_next;

  assign writeback_only = ~grant_register & grant_writeback;
  assign write_data_next = (table_write_data & {64{grant_register}}) | (head_state & {64{writeback_only}});

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= grant_register | grant_writeback | grant_config | grant_state;
      if (grant_register | grant_writeback) begin
        sram_write_data <= write_data_next;
      end
      if (grant_register) begin
        sram_write   <= table_write;
        sram_address <= table_address;
      end else if (grant_writeback) begin
        sram_write   <= 1'b1;
        sram_address <= {head_stream, 2'd1};
      end else if (grant_config) begin
        sram_write   <= 1'b0;
        sram_address <= {(prep_phase == PREP_IDLE) ? pick_stream : prep_stream, 2'd0};
      end else if (grant_state) begin
        sram_write   <= 1'b0;
        sram_address <= {prep_stream, 2'd1};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_op <= OP_NONE;
    end else if (grant_register) begin
      access_op <= table_write ? OP_REG_WRITE : OP_REG_READ;
    end else if (grant_writeback) begin
      access_op <= OP_WRITEBACK;
    end else if (grant_config) begin
      access_op <= OP_CONFIG;
    end else if (grant_state) begin
      access_op <= OP_STATE;
    end else begin
      access_op <= OP_NONE;
    end
  end

  sram_256x64 u_stream_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_op <= OP_NONE;
    end else if (gen_abort && access_op == OP_STATE) begin
      return_op <= OP_NONE;
    end else begin
      return_op <= access_op;
    end
  end

  // REGISTER RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done      <= 1'b0;
      table_read_data <= '0;
    end else begin
      table_done <= (return_op == OP_REG_READ) | (return_op == OP_REG_WRITE);
      if (return_op == OP_REG_READ) begin
        table_read_data <= sram_read_data;
      end
    end
  end

  // A register write of STATE drops the pending write-backs of that stream.
  logic       state_overwrite;
  logic [5:0] overwrite_stream;

  assign state_overwrite = grant_register & table_write & (table_address[1:0] == 2'd1);
  assign overwrite_stream = table_address[7:2];

  // PREPARATION
  logic [5:0] prep_length;
  logic [6:0] divisor;
  logic [2:0] rule_action_kept;
  logic       prep_to_hold;
  logic       prep_to_stage;
  logic       prep_leave;

  assign prep_length = config_random ? prep_state[21:16] : config_length;
  assign divisor = (prep_action == ACTION_TRUNCATE) ? {1'b0, prep_length} + 7'd1 : {1'b0, prep_length};
  assign rule_action_kept = (rule_action > ACTION_DISCONNECT) ? ACTION_NONE : rule_action;
  assign prep_idle = (prep_phase == PREP_IDLE) | prep_leave;

  // Preparation completes in the cycle the last of its inputs arrives.
  logic       config_arriving;
  logic       state_arriving;
  logic       inputs_complete;
  logic [5:0] length_arriving;
  logic [2:0] action_arriving;
  logic [7:0] param_arriving;
  logic       divide_arriving;

  assign config_arriving = return_op == OP_CONFIG;
  assign state_arriving = return_op == OP_STATE;
  assign inputs_complete = (config_have | config_arriving) & (state_have | state_arriving) & (rule_have | rule_valid);
  assign action_arriving = rule_valid ? rule_action_kept : prep_action;
  assign param_arriving = rule_valid ? rule_param : prep_param;

  always_comb begin
    logic       random;
    logic [5:0] configured;
    logic [5:0] seed_bits;
    random = config_arriving ? sram_read_data[14] : config_random;
    configured = config_arriving ? sram_read_data[13:8] : config_length;
    seed_bits = state_arriving ? sram_read_data[21:16] : prep_state[21:16];
    length_arriving = random ? seed_bits : configured;
  end

  assign divide_arriving = (action_arriving == ACTION_TRUNCATE) | ((action_arriving == ACTION_CORRUPT) & (length_arriving != 6'd0));

  function automatic logic [6:0] remainder_step(input logic [5:0] remainder, input logic bit_in, input logic [6:0] limit);
    logic [6:0] shifted;
    shifted = {remainder, bit_in};
    if (shifted >= limit) begin
      shifted = shifted - limit;
    end
    return shifted;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_phase       <= PREP_IDLE;
      prep_stream      <= '0;
      prep_tag         <= '0;
      prep_generation  <= '0;
      config_issued    <= 1'b0;
      config_have      <= 1'b0;
      state_issued     <= 1'b0;
      state_have       <= 1'b0;
      rule_have        <= 1'b0;
      config_path      <= '0;
      config_length    <= '0;
      config_random    <= 1'b0;
      prep_state       <= '0;
      prep_action      <= ACTION_NONE;
      prep_param       <= '0;
      prep_cancel      <= 1'b0;
      divide_step      <= '0;
      divide_bits      <= '0;
      divide_remainder <= '0;
      gap_valid        <= 1'b0;
      gap_cycles       <= '0;
    end else begin
      gap_valid <= 1'b0;
      if (grant_config) begin
        config_issued <= 1'b1;
      end
      if (grant_state) begin
        state_issued <= 1'b1;
      end
      if (state_forward) begin
        state_issued <= 1'b1;
        state_have   <= 1'b1;
        prep_state   <= forward_state;
      end
      if (return_op == OP_CONFIG) begin
        config_have   <= 1'b1;
        config_path   <= sram_read_data[7:0];
        config_length <= sram_read_data[13:8];
        config_random <= sram_read_data[14];
        gap_valid     <= 1'b1;
        gap_cycles    <= sram_read_data[25:16];
      end
      if (return_op == OP_STATE) begin
        state_have <= 1'b1;
        prep_state <= sram_read_data;
      end
      if (rule_valid) begin
        rule_have   <= 1'b1;
        prep_action <= rule_action_kept;
        prep_param  <= rule_param;
      end
      if (state_overwrite && prep_phase != PREP_IDLE && state_issued && overwrite_stream == prep_stream) begin
        prep_cancel <= 1'b1;
      end
      case (prep_phase)
        PREP_IDLE: begin
          if (pick_valid) begin
            prep_phase      <= PREP_FETCH;
            prep_stream     <= pick_stream;
            prep_tag        <= tag;
            prep_generation <= tag_generation;
            config_issued   <= grant_config;
            config_have     <= 1'b0;
            state_issued    <= 1'b0;
            state_have      <= 1'b0;
            rule_have       <= 1'b0;
            prep_cancel     <= 1'b0;
          end
        end
        PREP_FETCH: begin
          if (inputs_complete) begin
            prep_phase       <= divide_arriving ? PREP_DIVIDE : PREP_READY;
            divide_step      <= '0;
            divide_bits      <= param_arriving;
            divide_remainder <= '0;
          end
        end
        PREP_DIVIDE: begin
          // PARAM mod divisor, two quotient bits per cycle
          divide_remainder <= 6'(remainder_step(6'(remainder_step(divide_remainder, divide_bits[7], divisor)), divide_bits[6], divisor));
          divide_bits <= {divide_bits[5:0], 2'd0};
          divide_step <= divide_step + 2'd1;
          if (divide_step == 2'd3) begin
            prep_phase <= PREP_READY;
          end
        end
        default: begin
          if (prep_leave) begin
            prep_phase <= PREP_IDLE;
          end
        end
      endcase
      // A disconnect may withdraw the value that STATE came from, so it is fetched again.
      if (gen_abort && prep_phase != PREP_IDLE) begin
        prep_phase   <= PREP_FETCH;
        state_issued <= 1'b0;
        state_have   <= 1'b0;
        prep_cancel  <= 1'b0;
      end
    end
  end

  always_comb begin
    prep_packet.path             = config_path;
    prep_packet.stream           = prep_stream;
    prep_packet.injected         = prep_action != ACTION_NONE;
    prep_packet.length           = prep_length;
    prep_packet.sequence_number  = prep_state[15:0];
    prep_packet.generation       = prep_generation;
    prep_packet.tag              = prep_tag;
    prep_packet.seed             = prep_state[31:16];
    prep_packet.payload          = (prep_action == ACTION_TRUNCATE) ? divide_remainder : prep_length;
    prep_packet.error_end        = prep_action == ACTION_TRUNCATE;
    prep_packet.corrupt          = (prep_action == ACTION_CORRUPT) & (prep_length != 6'd0);
    prep_packet.corrupt_index    = divide_remainder;
    prep_packet.disconnect       = prep_action == ACTION_DISCONNECT;
    prep_packet.disconnect_index = prep_param;
    prep_packet.duplicate        = prep_action == ACTION_DUPLICATE;
    prep_packet.action           = prep_action;
    prep_packet.releases_hold    = 1'b0;
    prep_packet.cancelled        = prep_cancel;
    prep_packet.next_state       = {prep_state[63:32] + 32'd1, lfsr_step(prep_state[31:16]), prep_state[15:0] + 16'd1};
  end

  // EMIT STAGE CHARACTERS
  logic [6:0]  end_index;
  logic [7:0]  marker_index;
  logic [7:0]  last_index;
  logic [7:0]  index0;
  logic [7:0]  index1;
  logic [7:0]  header_bytes [9];
  logic [15:0] lfsr_next;
  logic [7:0]  byte_first;
  logic [7:0]  byte_second;
  logic        slot1_in_packet;
  logic [11:0] char0;
  logic [11:0] char1;
  logic        payload0;
  logic        payload1;
  logic        marker0;
  logic        marker1;
  logic        emit_push;
  logic        emit_done;
  logic        emit_fill;

  // The packet's end, marker and corrupt positions are registered with the emit packet,
  // so each push compares the index with flops only.
  logic [6:0] emit_end_index;
  logic [7:0] emit_marker_index;
  logic [7:0] emit_last_index;
  logic [7:0] emit_last_before;
  logic [7:0] emit_corrupt_at;
  logic [6:0] load_end_index;
  logic [7:0] load_marker_index;
  logic [7:0] load_last_index;

  assign end_index = emit_end_index;
  assign marker_index = emit_marker_index;
  assign last_index = emit_last_index;
  assign index0 = emit_index;
  assign index1 = emit_index + 8'd1;

  assign header_bytes[0] = emit_packet.path;
  assign header_bytes[1] = {port_id, emit_packet.stream};
  assign header_bytes[2] = {emit_packet.injected, 1'b0, emit_packet.length};
  assign header_bytes[3] = emit_packet.sequence_number[15:8];
  assign header_bytes[4] = emit_packet.sequence_number[7:0];
  assign header_bytes[5] = {emit_packet.generation, 4'd0, emit_packet.tag[9:8]};
  assign header_bytes[6] = emit_packet.tag[7:0];
  assign header_bytes[7] = emit_packet.seed[15:8];
  assign header_bytes[8] = emit_packet.seed[7:0];

  // Payload bytes come from the LFSR word in order, and the low byte of a word can wait one cycle.
  assign lfsr_next = lfsr_step(emit_lfsr);
  assign byte_first = emit_have_low ? emit_lfsr[7:0] : lfsr_next[15:8];
  assign byte_second = emit_have_low ? lfsr_next[15:8] : lfsr_next[7:0];

  function automatic logic [11:0] packet_char(
    input logic [7:0] index,
    input logic [7:0] payload_byte,
    input logic [7:0] header_byte,
    input logic       marker_here,
    input logic [6:0] end_at,
    input logic       corrupt_here,
    input logic       error_end,
    input logic       confirm
  );
    logic [11:0] result;
    result = '0;
    if (marker_here) begin
      result[9:8] = KIND_MARKER;
    end else if (index < 8'd9) begin
      result[7:0] = header_byte;
      result[9:8] = KIND_DATA;
      result[10] = index == 8'd0;
      result[11] = confirm & (index == 8'd8);
    end else if (index < {1'b0, end_at}) begin
      result[7:0] = corrupt_here ? ~payload_byte : payload_byte;
      result[9:8] = KIND_DATA;
    end else begin
      result[9:8] = error_end ? KIND_EEP : KIND_EOP;
    end
    return result;
  endfunction

  assign marker0 = emit_packet.disconnect & (index0 == marker_index);
  assign slot1_in_packet = (index0 < last_index) & ~marker0;
  assign payload0 = ~marker0 & (index0 >= 8'd9) & (index0 < {1'b0, end_index});
  assign payload1 = slot1_in_packet & ~marker1 & (index1 >= 8'd9) & (index1 < {1'b0, end_index});

  logic corrupt0;
  logic corrupt1;
  logic confirm;

  assign marker1 = emit_packet.disconnect & (index1 == marker_index);
  assign corrupt0 = emit_packet.corrupt & (index0 == emit_corrupt_at);
  assign corrupt1 = emit_packet.corrupt & (index1 == emit_corrupt_at);
  assign confirm = emit_has_record & ~emit_copy2;
  assign char0 = packet_char(index0, byte_first, header_bytes[index0[3:0] > 4'd8 ? 4'd8 : index0[3:0]], marker0, end_index, corrupt0, emit_packet.error_end, confirm);
  assign char1 = packet_char(index1, payload0 ? byte_second : byte_first, header_bytes[index1[3:0] > 4'd8 ? 4'd8 : index1[3:0]], marker1, end_index, corrupt1, emit_packet.error_end, confirm);

  // PREPARATION RELEASE
  // Preparation hands its packet to the staging register, so its release and the next pick
  // depend on registers only and never on the emit stage. A reorder packet built on a header
  // that is not yet sent waits for it, because its record is confirmed on entering the hold.
  assign prep_to_hold = (prep_phase == PREP_READY) & (prep_action == ACTION_REORDER) & ~hold_valid & ~hold_wait & ~record_full & entry_ready & ~gen_abort;
  assign prep_to_stage = (prep_phase == PREP_READY) & ~((prep_action == ACTION_REORDER) & ~hold_valid) & ~staged_valid & ~record_full & entry_ready & ~gen_abort;
  assign prep_leave = prep_to_stage | prep_to_hold;

  logic hold_release;

  assign hold_release = hold_valid & ~hold_armed;

  // NEXT PACKET SOURCE
  // A duplicate's second copy goes first, then a released held packet, then the staged one.
  logic    next_duplicate;
  logic    next_hold;
  logic    next_available;
  packet_t next_packet;
  logic    emit_load;
  logic    emit_start_fill;
  logic    stage_to_emit;

  assign next_duplicate = emit_valid & emit_packet.duplicate & ~emit_copy2;
  assign next_hold = hold_valid & hold_armed;
  assign next_available = next_duplicate | next_hold | staged_valid;

  always_comb begin
    if (next_duplicate) begin
      next_packet = emit_packet;
    end else if (next_hold) begin
      next_packet = hold_packet;
    end else begin
      next_packet = staged_packet;
    end
  end

  assign emit_push = emit_valid & push_ready & ~gen_abort;
  assign emit_done = emit_push & (index0 >= emit_last_before);
  // A next packet with its disconnect at character 0 is left out of the fill, so that its marker
  // goes out alone in the next push.
  logic next_marker0;

  assign next_marker0 = next_packet.disconnect & (next_packet.disconnect_index == '0);
  assign emit_fill = emit_done & (index0 == last_index) & ~marker0 & next_available & ~next_marker0;
  assign emit_load = ~gen_abort & ((emit_done & ~marker0 & next_available) | (~emit_valid & (next_hold | staged_valid)));
  assign emit_start_fill = emit_fill;
  assign stage_to_emit = emit_load & ~next_duplicate & ~next_hold;

  always_comb begin
    push_count = 2'd0;
    push_char0 = char0;
    push_char1 = char1;
    if (emit_push) begin
      if (emit_fill) begin
        push_count = 2'd2;
        push_char1 = {1'b0, 1'b1, KIND_DATA, next_packet.path};
      end else if (slot1_in_packet) begin
        push_count = 2'd2;
      end else begin
        push_count = 2'd1;
      end
    end
  end

  // ENTRY WRITE
  // The in-flight entry is written when a packet leaves preparation, for the staging register or the hold stage.
  assign entry_write = prep_leave;
  assign entry_tag = prep_packet.tag;
  assign entry_generation = prep_packet.generation;
  assign entry_stream = prep_packet.stream;
  assign entry_sequence = prep_packet.sequence_number;
  assign entry_length = prep_packet.length;
  assign entry_action = (prep_to_stage & hold_release & (prep_action == ACTION_NONE)) ? ACTION_REORDER : prep_action;
  assign entry_duplicate = prep_packet.duplicate;

  // DISCONNECT OUTCOME
  // Records still waiting for their header are dropped. The emit packet starts again after the
  // quiet if nothing of it reached the lane, and the staged packet is kept, unless either took
  // its number from a dropped record. Such a packet is abandoned like the cut one, so the cut
  // number goes to the next packet of the stream.
  logic [RECORDS-1:0] confirm_hit;
  logic [RECORDS-1:0] record_open;
  logic [RECORDS-1:0] record_queued;
  logic [RECORDS-1:0] record_keep;
  logic               emit_started;
  logic               emit_withdrawn;
  logic               emit_rewind;
  logic               staged_withdrawn;
  logic               staged_keep;
  logic               first_pushed_now;

  assign emit_started = emit_first_pushed & (firsts_outstanding == 3'd0);
  assign first_pushed_now = (push_count != 2'd0 && push_char0[10]) || (push_count == 2'd2 && push_char1[10]);

  always_comb begin
    record_open      = '0;
    record_queued    = '0;
    emit_withdrawn   = 1'b0;
    staged_withdrawn = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      record_open[i] = record_valid[i] & ~record_confirmed[i] & ~confirm_hit[i] & ~record_cancelled[i];
      record_queued[i] = record_open[i] & ~(emit_valid && emit_has_record && emit_record == 2'(i)) & ~(staged_valid && staged_record == 2'(i));
      if (record_queued[i] && record_stream[i] == emit_packet.stream) begin
        emit_withdrawn = emit_has_record;
      end
      if (record_queued[i] && record_stream[i] == staged_packet.stream) begin
        staged_withdrawn = 1'b1;
      end
    end
    emit_rewind = emit_valid & ~emit_started & ~emit_copy2 & ~emit_withdrawn;
    if (emit_valid && emit_has_record && !emit_rewind && record_open[emit_record] && emit_packet.stream == staged_packet.stream) begin
      staged_withdrawn = 1'b1;
    end
    staged_keep = staged_valid & ~staged_withdrawn;
    record_keep = '0;
    if (emit_rewind && emit_has_record) begin
      record_keep[emit_record] = 1'b1;
    end
    if (staged_keep) begin
      record_keep[staged_record] = 1'b1;
    end
  end

  // EMIT STAGE
  assign load_end_index = 7'd9 + {1'b0, next_packet.payload};
  assign load_marker_index = (next_packet.disconnect_index > {1'b0, load_end_index}) ? {1'b0, load_end_index} + 8'd1 : next_packet.disconnect_index;
  assign load_last_index = next_packet.disconnect ? load_marker_index : {1'b0, load_end_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_end_index    <= '0;
      emit_marker_index <= '0;
      emit_last_index   <= '0;
      emit_last_before  <= '0;
      emit_corrupt_at   <= '0;
    end else if (emit_load && !gen_abort) begin
      emit_end_index    <= load_end_index;
      emit_marker_index <= load_marker_index;
      emit_last_index   <= load_last_index;
      emit_last_before  <= (load_last_index == 8'd0) ? 8'd0 : load_last_index - 8'd1;
      emit_corrupt_at   <= {2'd0, next_packet.corrupt_index} + 8'd9;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firsts_outstanding <= '0;
    end else if (gen_abort) begin
      firsts_outstanding <= '0;
    end else begin
      firsts_outstanding <= firsts_outstanding + {2'd0, first_pushed_now} - {2'd0, first_popped};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid        <= 1'b0;
      emit_packet       <= '0;
      emit_index        <= '0;
      emit_copy2        <= 1'b0;
      emit_has_record   <= 1'b0;
      emit_record       <= '0;
      emit_first_pushed <= 1'b0;
      emit_lfsr         <= '0;
      emit_have_low     <= 1'b0;
    end else if (gen_abort) begin
      // A packet with nothing on the lane starts again after the quiet, any other is abandoned.
      if (emit_rewind) begin
        emit_index        <= '0;
        emit_first_pushed <= 1'b0;
        emit_lfsr         <= (emit_packet.seed == 16'd0) ? 16'hFFFF : emit_packet.seed;
        emit_have_low     <= 1'b0;
      end else begin
        emit_valid <= 1'b0;
      end
    end else if (emit_load) begin
      emit_valid        <= 1'b1;
      emit_packet       <= next_packet;
      emit_index        <= emit_start_fill ? 8'd1 : 8'd0;
      emit_first_pushed <= emit_start_fill;
      emit_lfsr         <= (next_packet.seed == 16'd0) ? 16'hFFFF : next_packet.seed;
      emit_have_low     <= 1'b0;
      if (next_duplicate) begin
        emit_copy2      <= 1'b1;
        emit_has_record <= 1'b0;
      end else if (next_hold) begin
        emit_copy2      <= 1'b0;
        emit_has_record <= 1'b0;
      end else begin
        emit_copy2      <= 1'b0;
        emit_has_record <= 1'b1;
        emit_record     <= staged_record;
      end
    end else if (emit_done) begin
      emit_valid <= 1'b0;
    end else if (emit_push) begin
      emit_index <= emit_index + 8'd2;
      if (index0 == 8'd0) begin
        emit_first_pushed <= 1'b1;
      end
      if (payload0 & payload1) begin
        emit_lfsr <= lfsr_next;
      end else if (payload0 | payload1) begin
        if (emit_have_low) begin
          emit_have_low <= 1'b0;
        end else begin
          emit_lfsr     <= lfsr_next;
          emit_have_low <= 1'b1;
        end
      end
    end
  end

  // STAGING REGISTER
  // The first packet generated after a held one carries the injected flag and arms the hold when it is emitted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid  <= 1'b0;
      staged_packet <= '0;
      staged_record <= '0;
    end else if (gen_abort) begin
      staged_valid <= staged_keep;
    end else if (prep_to_stage) begin
      staged_valid  <= 1'b1;
      staged_packet <= prep_packet;
      staged_record <= record_tail;
      if (hold_release) begin
        staged_packet.injected      <= 1'b1;
        staged_packet.releases_hold <= 1'b1;
      end
    end else if (stage_to_emit) begin
      staged_valid <= 1'b0;
    end
  end

  // HOLD STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_armed  <= 1'b0;
      hold_packet <= '0;
    end else if (prep_to_hold) begin
      hold_valid  <= 1'b1;
      hold_armed  <= 1'b0;
      hold_packet <= prep_packet;
    end else if (emit_load & next_hold & ~next_duplicate) begin
      hold_valid <= 1'b0;
      hold_armed <= 1'b0;
    end else if (stage_to_emit & staged_packet.releases_hold) begin
      hold_armed <= 1'b1;
    end
  end

  // WRITE-BACK RECORD QUEUE
  // A held packet's record is confirmed at once, so its number is never reused.
  logic [2:0] record_count;

  assign record_push = prep_leave;
  assign record_push_confirmed = prep_to_hold;
  assign record_pop = |(record_head & record_valid & record_confirmed & (record_cancelled | {RECORDS{grant_writeback}}));
  assign record_full = record_count == 3'(RECORDS);

  // header_sent confirms the oldest record still waiting for its header
  logic [RECORDS-1:0] waiting;

  always_comb begin
    waiting = record_valid & ~record_confirmed;
    for (int i = 0; i < RECORDS; i++) begin
      logic older_waiting;
      older_waiting = 1'b0;
      for (int j = 0; j < RECORDS; j++) begin
        older_waiting = older_waiting | (waiting[j] & record_older[j][i]);
      end
      confirm_hit[i] = header_sent & waiting[i] & ~older_waiting;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid     <= '0;
      record_confirmed <= '0;
      record_cancelled <= '0;
      record_blocking  <= '0;
      record_head      <= RECORDS'(1);
      record_tail      <= '0;
      record_count     <= '0;
      for (int i = 0; i < RECORDS; i++) begin
        record_stream[i] <= '0;
        record_state[i]  <= '0;
        record_older[i]  <= '0;
      end
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (confirm_hit[i]) begin
          record_confirmed[i] <= 1'b1;
        end
        if (state_overwrite && record_stream[i] == overwrite_stream) begin
          record_cancelled[i] <= 1'b1;
        end
        if (gen_abort && record_valid[i] && !record_confirmed[i] && !confirm_hit[i] && !record_keep[i]) begin
          record_confirmed[i] <= 1'b1;
          record_cancelled[i] <= 1'b1;
        end
      end
      if (record_pop) begin
        record_valid <= record_valid & ~record_head;
        record_head  <= {record_head[RECORDS-2:0], record_head[RECORDS-1]};
      end
      if (record_push) begin
        record_valid[record_tail]     <= 1'b1;
        record_confirmed[record_tail] <= record_push_confirmed;
        record_cancelled[record_tail] <= prep_packet.cancelled | (state_overwrite && overwrite_stream == prep_stream);
        record_blocking[record_tail]  <= prep_action == ACTION_DISCONNECT;
        record_stream[record_tail]    <= prep_stream;
        record_state[record_tail]     <= prep_packet.next_state;
        for (int i = 0; i < RECORDS; i++) begin
          record_older[i][record_tail] <= 1'b1;
        end
        record_older[record_tail] <= '0;
        record_tail <= record_tail + 2'd1;
      end
      record_count <= record_count + {2'd0, record_push} - {2'd0, record_pop};
    end
  end

endmodule
