// In-flight table with tag allocation, retire on completion and the timeout scan.
module pe_inflight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,     // SRAM input flops, synchronous
  input  logic [15:0] timeout_limit,

  // allocation
  output logic        tag_valid,
  output logic [9:0]  tag,
  output logic [1:0]  tag_generation,
  input  logic        tag_take,
  input  logic        entry_write,
  input  logic [9:0]  entry_tag,
  input  logic [1:0]  entry_generation,
  input  logic [5:0]  entry_stream,
  input  logic [15:0] entry_sequence,
  input  logic [5:0]  entry_length,
  input  logic [2:0]  entry_action,
  input  logic        entry_duplicate,
  output logic        entry_ready,

  // completions from the crossbar, already registered
  input  logic        cpl_valid,
  input  logic [39:0] cpl_data,
  output logic        cpl_credit,

  // events and status
  output logic        retired,
  output logic        stale,
  output logic        timeout,
  output logic        timeout_injected,
  output logic [10:0] inflight_count
);

  // Entry: generation 1:0, stream 7:2, sequence 23:8, action 26:24, second copy due 27,
  // send time 43:28, length 49:44, valid 50. Generations are kept while a tag is free.
  localparam int VALID_BIT = 50;
  localparam int COPY_BIT = 27;

  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_RETIRE = 2'd1;
  localparam logic [1:0] OP_WALK   = 2'd2;

  logic [15:0] time_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 16'd1;
    end
  end

  // COMPLETION QUEUE
  localparam int QUEUE_DEPTH = 4;

  logic [33:0] queue [QUEUE_DEPTH];   // tag, generation, stream, sequence
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [9:0]  head_tag;

  assign head_tag = queue[queue_head][9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      cpl_credit  <= 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (cpl_valid) begin
        queue[queue_tail] <= cpl_data[35:2];
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, cpl_valid} - {2'd0, queue_pop};
      cpl_credit <= queue_pop;
    end
  end

  // PIPELINE STAGES
  // Grant, SRAM access, read data registered, decision. A decision's write-back is granted in the next cycle.
  logic        access_valid;
  logic [1:0]  access_op;
  logic [9:0]  access_tag;
  logic [33:10] access_cpl;
  logic        data_valid;
  logic [1:0]  data_op;
  logic [9:0]  data_tag;
  logic [33:10] data_cpl;
  logic        decide_valid;
  logic [1:0]  decide_op;
  logic [9:0]  decide_tag;
  logic [33:10] decide_cpl;
  logic [63:0] decide_word;
  logic        writeback_pending;
  logic [9:0]  writeback_tag;
  logic [63:0] writeback_word;

  // ENTRY WRITE AND RESERVED TAGS
  logic        entry_pending;
  logic [63:0] entry_word;
  logic [9:0]  entry_word_tag;
  logic        held_valid;      // taken by the generator, entry not yet written
  logic [9:0]  held_tag;
  logic        sweeping;        // entries are cleared one per cycle after reset

  assign entry_ready = ~entry_pending;

  // HAZARDS
  // A read must not pass a write-back still in the pipeline for the same tag, so the walker skips such a tag and a completion waits.
  function automatic logic pending_on(
    input logic [9:0] probe,
    input logic       stage1, input logic [9:0] tag1,
    input logic       stage2, input logic [9:0] tag2,
    input logic       stage3, input logic [9:0] tag3,
    input logic       stage4, input logic [9:0] tag4
  );
    return (stage1 & (tag1 == probe)) | (stage2 & (tag2 == probe)) | (stage3 & (tag3 == probe)) | (stage4 & (tag4 == probe));
  endfunction

  logic [9:0] walker;
  logic       walker_hazard;
  logic       head_hazard;
  logic [1:0] scan_wait;
  logic       scan_urgent;

  assign walker_hazard = pending_on(walker, access_valid, access_tag, data_valid, data_tag, decide_valid, decide_tag, writeback_pending, writeback_tag)
                       | (held_valid & (held_tag == walker)) | (tag_valid & (tag == walker)) | (entry_pending & (entry_word_tag == walker));
  assign head_hazard = pending_on(head_tag, access_valid, access_tag, data_valid, data_tag, decide_valid, decide_tag, writeback_pending, writeback_tag);
  assign scan_urgent = scan_wait == 2'd3;

  // ARBITRATION
  // Writes first; the walker gets a slot at least every fourth cycle.
  logic grant_sweep;
  logic grant_writeback;
  logic grant_entry;
  logic grant_retire;
  logic grant_walk;
  logic retire_request;
  logic walk_request;

  assign retire_request = ~sweeping & (queue_count != 3'd0) & ~head_hazard;
  assign walk_request = ~sweeping & ~walker_hazard;
  assign grant_sweep = sweeping;
  assign grant_writeback = ~sweeping & writeback_pending;
  assign grant_entry = ~sweeping & ~writeback_pending & entry_pending;
  assign grant_walk = ~sweeping & ~writeback_pending & ~entry_pending & walk_request & (scan_urgent | ~retire_request);
  assign grant_retire = ~sweeping & ~writeback_pending & ~entry_pending & ~grant_walk & retire_request;
  assign queue_pop = grant_retire;

  logic        sram_enable;
  logic        sram_write;
  logic        sram_clear;
  logic [9:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_read_data;

  // The write data is an AND-OR of one-hot grants, and the clear sweep writes zero.
  // The sweep writes only the valid bit. Each tag then keeps its generation across a core
  // reset, and a completion from before the reset can't retire the tag's next packet.
  logic [63:0] write_data_next;

  assign sram_write_mask = {{(63 - VALID_BIT){~sram_clear}}, 1'b1, {VALID_BIT{~sram_clear}}};

  assign write_data_next = (writeback_word & {64{grant_writeback}}) | (entry_word & {64{grant_entry}});

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_clear      <= 1'b0;
      sram_address    <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= grant_sweep | grant_writeback | grant_entry | grant_retire | grant_walk;
      sram_clear  <= grant_sweep;
      if (grant_sweep | grant_writeback | grant_entry) begin
        sram_write_data <= write_data_next;
      end
      if (grant_sweep) begin
        sram_write   <= 1'b1;
        sram_address <= walker;
      end else if (grant_writeback) begin
        sram_write   <= 1'b1;
        sram_address <= writeback_tag;
      end else if (grant_entry) begin
        sram_write   <= 1'b1;
        sram_address <= entry_word_tag;
      end else if (grant_retire) begin
        sram_write   <= 1'b0;
        sram_address <= head_tag;
      end else begin
        sram_write   <= 1'b0;
        sram_address <= walker;
      end
    end
  end

  sram_1024x64 u_inflight_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask (sram_write_mask),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_op    <= OP_NONE;
      access_tag   <= '0;
      access_cpl   <= '0;
      data_valid   <= 1'b0;
      data_op      <= OP_NONE;
      data_tag     <= '0;
      data_cpl     <= '0;
      decide_valid <= 1'b0;
      decide_op    <= OP_NONE;
      decide_tag   <= '0;
      decide_cpl   <= '0;
      decide_word  <= '0;
    end else begin
      access_valid <= grant_retire | grant_walk;
      if (grant_retire) begin
        access_op  <= OP_RETIRE;
        access_tag <= head_tag;
        access_cpl <= queue[queue_head][33:10];
      end else begin
        access_op  <= OP_WALK;
        access_tag <= walker;
      end
      data_valid   <= access_valid;
      data_op      <= access_op;
      data_tag     <= access_tag;
      data_cpl     <= access_cpl;
      // 1024x64 read data arrives late in the cycle and goes straight into these flops
      decide_valid <= data_valid;
      decide_op    <= data_op;
      decide_tag   <= data_tag;
      decide_cpl   <= data_cpl;
      decide_word  <= sram_read_data;
    end
  end

  // DECISION
  logic        entry_valid;
  logic        cpl_match;
  logic        retire_now;
  logic        copy_now;
  logic        timeout_now;
  logic        reserve_now;
  logic [15:0] age;

  assign entry_valid = decide_word[VALID_BIT];
  assign cpl_match = entry_valid & (decide_word[1:0] == decide_cpl[11:10]) & (decide_word[7:2] == decide_cpl[17:12]) & (decide_word[23:8] == decide_cpl[33:18]);
  assign age = time_now - decide_word[43:28];
  assign retire_now = decide_valid & (decide_op == OP_RETIRE) & cpl_match & ~decide_word[COPY_BIT];
  assign copy_now = decide_valid & (decide_op == OP_RETIRE) & cpl_match & decide_word[COPY_BIT];
  assign timeout_now = decide_valid & (decide_op == OP_WALK) & entry_valid & (age > timeout_limit);
  assign reserve_now = decide_valid & (decide_op == OP_WALK) & ~entry_valid & ~tag_valid & ~tag_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired           <= 1'b0;
      stale             <= 1'b0;
      timeout           <= 1'b0;
      timeout_injected  <= 1'b0;
      writeback_pending <= 1'b0;
      writeback_tag     <= '0;
      writeback_word    <= '0;
    end else begin
      retired          <= retire_now;
      stale            <= decide_valid & (decide_op == OP_RETIRE) & ~cpl_match;
      timeout          <= timeout_now & (decide_word[26:24] == 3'd0);
      timeout_injected <= timeout_now & (decide_word[26:24] != 3'd0);
      writeback_pending <= retire_now | copy_now | timeout_now;
      writeback_tag     <= decide_tag;
      writeback_word    <= decide_word;
      if (retire_now | timeout_now) begin
        writeback_word[VALID_BIT] <= 1'b0;
      end
      if (copy_now) begin
        writeback_word[COPY_BIT] <= 1'b0;
      end
    end
  end

  // Counted from the registered events, a cycle after the decision, to keep the age compare off the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= inflight_count + {10'd0, grant_entry} - {10'd0, retired | timeout | timeout_injected};
    end
  end

  // ALLOCATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid      <= 1'b0;
      tag            <= '0;
      tag_generation <= '0;
      held_valid     <= 1'b0;
      held_tag       <= '0;
      entry_pending  <= 1'b0;
      entry_word     <= '0;
      entry_word_tag <= '0;
    end else begin
      if (tag_take) begin
        tag_valid  <= 1'b0;
        held_valid <= 1'b1;
        held_tag   <= tag;
      end else if (reserve_now) begin
        tag_valid      <= 1'b1;
        tag            <= decide_tag;
        tag_generation <= decide_word[1:0] + 2'd1;
      end
      if (grant_entry && held_valid && held_tag == entry_word_tag && !tag_take) begin
        held_valid <= 1'b0;
      end
      if (entry_write) begin
        entry_pending  <= 1'b1;
        entry_word_tag <= entry_tag;
        entry_word     <= {13'd0, 1'b1, entry_length, time_now, entry_duplicate, entry_action, entry_sequence, entry_stream, entry_generation};
      end else if (grant_entry) begin
        entry_pending <= 1'b0;
      end
    end
  end

  // WALKER
  // After reset the walker first clears every valid bit, then reads one tag after another for the timeout scan and allocation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker    <= '0;
      sweeping  <= 1'b1;
      scan_wait <= '0;
    end else if (sweeping) begin
      walker <= walker + 10'd1;
      if (walker == 10'd1023) begin
        sweeping <= 1'b0;
      end
    end else if (walk_request & ~grant_walk) begin
      if (!scan_urgent) begin
        scan_wait <= scan_wait + 2'd1;
      end
    end else begin
      scan_wait <= '0;
      walker <= walker + 10'd1;
    end
  end

endmodule
