// Statistics counters kept as small accumulators folded into a 256x64 SRAM.
module stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,     // SRAM input flops, synchronous

  input  logic [79:0] stat_event,           // port p in bits 20p+19:20p
  input  logic [7:0]  stat_tx_chars,        // port p in bits 2p+1:2p
  input  logic [7:0]  stat_rx_chars,
  input  logic [3:0]  route_error,
  input  logic [3:0]  tc_error,

  input  logic        request,
  input  logic        clear,
  input  logic [7:0]  index,
  output logic        ack,
  output logic [63:0] value
);

  // Accumulator width of each counter, from its highest rate over the
  // longest time between two folds (1,024 cycles of sweep, and 1,536 for the
  // first fold after the clear sweep). Packet counters see at most one
  // header every 4.5 cycles, character counters two a cycle, and the others
  // at most one event a cycle.
  function automatic int counter_width(int counter);
    case (counter)
      1, 3:                          return 12;
      7, 11, 12, 13, 14, 17, 20, 22, 23: return 11;
      19:                            return 10;
      18:                            return 6;
      default:                       return 9;
    endcase
  endfunction

  logic [19:0]  event_q [4];
  logic [1:0]   tx_chars_q [4];
  logic [1:0]   rx_chars_q [4];
  logic [11:0]  accumulator [4][24];
  logic [23:0]  take [4];
  logic [23:0]  drop [4];

  logic [1:0]   phase;
  logic         clearing;
  logic [7:0]   clear_address;
  logic [7:0]   sweep_index;
  logic         sweep_active;
  logic         sweep_due;            // sweep write-back in slot 1
  logic [7:0]   sweep_write_index;
  logic         pending_read;
  logic         pending_clear;
  logic [7:0]   register_index;
  logic [3:0]   register_port;        // register_index decoded
  logic [2:0]   register_group;
  logic [7:0]   register_member;
  logic         register_read;
  logic         register_write;
  logic [3:0]   fold_port;            // counter taken this cycle, decoded
  logic [2:0]   fold_group;
  logic [7:0]   fold_member;
  logic [11:0]  selected_q;
  logic [11:0]  low_q;
  logic         carry_q;
  logic [3:0]   block_ones_q;         // each 13-bit block of data_q[63:12] all ones
  logic         sum_cycle;            // second adder cycle, as phase[0]
  logic         read_due;             // read data to take, as phase[0]

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [63:0]  sram_wdata;
  logic [63:0]  sram_rdata;
  logic [63:0]  data_q;

  logic [7:0]   sweep_next;
  logic         register_busy;
  logic         start_read;
  logic         start_clear;
  logic         load_wdata;
  logic [3:0]   clear_port;
  logic [7:0]   fold_index;
  logic         fold_valid;
  logic [11:0]  selected;
  logic [12:0]  low_sum;
  logic [3:0]   block_ones;
  logic [3:0]   block_carry;
  logic [51:0]  high_mask;
  logic [63:0]  sum;

  // EVENT INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        event_q[p]    <= 20'h0;
        tx_chars_q[p] <= 2'h0;
        rx_chars_q[p] <= 2'h0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        event_q[p]    <= stat_event[20 * p +: 20];
        tx_chars_q[p] <= stat_tx_chars[2 * p +: 2];
        rx_chars_q[p] <= stat_rx_chars[2 * p +: 2];
      end
    end
  end

  // SLOT SCHEDULE
  // The SRAM takes the access loaded in the cycle before each slot. Slot 0 is
  // the sweep read and slot 1 the sweep write of the entry read in the frame
  // before. Slot 2 is a register read and slot 3 its write-back in the next
  // frame, or the write of a clear. Each fold thus has two cycles from its
  // read data to its write data. A register access waits while the sweep
  // folds its counter, and the sweep skips a counter whose register fold is
  // still to be written back, because that fold has emptied the accumulator.
  assign sweep_next    = sweep_index + 8'd1;
  assign register_busy = register_read || register_write;
  assign start_read    = (phase == 2'd1) && pending_read && !register_busy && !clearing && (register_index != sweep_index);
  assign start_clear   = (phase == 2'd2) && pending_clear && !register_busy && !clearing && (register_index != sweep_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase             <= 2'd2;
      sum_cycle         <= 1'b0;
      read_due          <= 1'b0;
      clearing          <= 1'b1;
      clear_address     <= 8'h0;
      sweep_index       <= 8'hFF;
      sweep_active      <= 1'b0;
      sweep_due         <= 1'b0;
      sweep_write_index <= 8'h0;
      pending_read      <= 1'b0;
      pending_clear     <= 1'b0;
      register_index    <= 8'h0;
      register_port     <= 4'h0;
      register_group    <= 3'h0;
      register_member   <= 8'h0;
      register_read     <= 1'b0;
      register_write    <= 1'b0;
      ack               <= 1'b0;
      value             <= 64'h0;
    end else begin
      phase       <= phase + 2'd1;
      sum_cycle   <= !sum_cycle;
      read_due    <= !read_due;
      ack         <= 1'b0;
      if (request) begin
        pending_read    <= !clear;
        pending_clear   <= clear;
        register_index  <= index;
        register_port   <= 4'(4'h1 << index[7:6]) & {4{!index[5]}};
        register_group  <= 3'(4'h1 << index[4:3]);
        register_member <= 8'(8'h1 << index[2:0]);
      end
      case (phase)
        2'd0: begin
          if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hFF) begin
              clearing <= 1'b0;
            end
          end
        end
        2'd1: begin
          if (register_read) begin
            register_read  <= 1'b0;
            register_write <= 1'b1;
            ack            <= 1'b1;
            value          <= sum;
          end else if (start_read) begin
            pending_read  <= 1'b0;
            register_read <= 1'b1;
          end
        end
        2'd2: begin
          if (clearing) begin
            clear_address <= clear_address + 8'd1;
          end else if (register_write) begin
            register_write <= 1'b0;
          end else if (start_clear) begin
            pending_clear <= 1'b0;
            ack           <= 1'b1;
          end
        end
        default: begin
          sweep_due         <= sweep_active;
          sweep_write_index <= sweep_index;
          if (clearing) begin
            sweep_active <= 1'b0;
          end else begin
            sweep_index  <= sweep_next;
            sweep_active <= !(register_busy && (register_index == sweep_next));
          end
        end
      endcase
    end
  end

  // SRAM INPUTS
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 8'h0;
    end else begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      case (phase)
        2'd0: begin
          if (clearing) begin
            sram_enable  <= 1'b1;
            sram_write   <= 1'b1;
            sram_address <= clear_address;
          end else if (sweep_due) begin
            sram_enable  <= 1'b1;
            sram_write   <= 1'b1;
            sram_address <= sweep_write_index;
          end
        end
        2'd1: begin
          if (!register_read && start_read) begin
            sram_enable  <= 1'b1;
            sram_address <= register_index;
          end
        end
        2'd2: begin
          if (clearing || register_write || start_clear) begin
            sram_enable  <= 1'b1;
            sram_write   <= 1'b1;
            sram_address <= clearing ? clear_address : register_index;
          end
        end
        default: begin
          if (!clearing) begin
            sram_enable  <= !(register_busy && (register_index == sweep_next));
            sram_address <= sweep_next;
          end
        end
      endcase
    end
  end

  // WRITE DATA
  // Loaded with the fold result in the second adder cycle, or with zero for
  // a clear, and held until the write slot.
  assign load_wdata = phase[0] ? ((phase[1] && sweep_active) || (!phase[1] && register_read)) : (clearing || start_clear);

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      sram_wdata <= 64'h0;
    end else if (load_wdata) begin
      sram_wdata <= sum & {64{sum_cycle}};
    end
  end

  // TABLE
  sram_256x64 u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_wdata),
    .read_data  (sram_rdata)
  );

  // Read data go straight into flops, taken one cycle after each read slot
  // and held for the two adder cycles. They are not sampled after a write
  // slot, so nothing depends on what the macro drives then. The enable and
  // the write data select have flops of their own that toggle with
  // phase[0], so that phase[0] does not drive 128 more loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 64'h0;
    end else if (read_due) begin
      data_q <= sram_rdata;
    end
  end

  // FOLD SELECT
  // The accumulator is taken in the cycle before the read data reach
  // data_q, the sweep's in phase 1 and a register read's in phase 3. The
  // counter is decoded into flops one cycle earlier, so the take and the
  // 96-way select start from one-hot flops and no index bit drives every
  // accumulator.
  assign fold_index = phase[1] ? register_index : sweep_index;
  assign fold_valid = (phase == 2'd0) ? sweep_active : ((phase == 2'd2) && register_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_port   <= 4'h0;
      fold_group  <= 3'h0;
      fold_member <= 8'h0;
      selected_q  <= 12'h0;
    end else begin
      fold_port   <= 4'(4'h1 << fold_index[7:6]) & {4{fold_valid && !fold_index[5]}};
      fold_group  <= 3'(4'h1 << fold_index[4:3]);
      fold_member <= 8'(8'h1 << fold_index[2:0]);
      selected_q  <= selected;
    end
  end

  always_comb begin
    selected = 12'h0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 24; c++) begin
        selected = selected | (accumulator[p][c] & {12{take[p][c]}});
      end
    end
  end

  assign clear_port = register_port & {4{start_clear}};

  // FOLD ADDER
  // First cycle: the low twelve bits and their carry, and whether each
  // 13-bit block of the high part is all ones. Second cycle: the carry
  // increments the high part through the blocks.
  assign low_sum = {1'b0, data_q[11:0]} + {1'b0, selected_q};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      block_ones[b] = &data_q[12 + 13 * b +: 13];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q        <= 12'h0;
      carry_q      <= 1'b0;
      block_ones_q <= 4'h0;
    end else begin
      low_q        <= low_sum[11:0];
      carry_q      <= low_sum[12];
      block_ones_q <= block_ones;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      block_carry[b] = carry_q;
      for (int lower = 0; lower < b; lower++) begin
        block_carry[b] = block_carry[b] & block_ones_q[lower];
      end
      high_mask[13 * b] = block_carry[b];
      for (int i = 1; i < 13; i++) begin
        high_mask[13 * b + i] = high_mask[13 * b + i - 1] & data_q[12 + 13 * b + i - 1];
      end
    end
  end

  assign sum = {data_q[63:12] ^ high_mask, low_q};

  // ACCUMULATORS
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar c = 0; c < 24; c++) begin : g_counter
      localparam int WIDTH = counter_width(c);

      logic [1:0]       increment;
      logic [WIDTH-1:0] count;

      if (c == 1) begin : g_tx
        assign increment = tx_chars_q[p];
      end else if (c == 3) begin : g_rx
        assign increment = rx_chars_q[p];
      end else if (c == 21) begin : g_route
        assign increment = {1'b0, route_error[p]};
      end else if (c == 22) begin : g_timecode
        assign increment = {1'b0, tc_error[p]};
      end else if (c == 23) begin : g_stall
        assign increment = {1'b0, event_q[p][19]};
      end else if (c >= 4) begin : g_high
        assign increment = {1'b0, event_q[p][c - 2]};
      end else begin : g_low
        assign increment = {1'b0, event_q[p][c / 2]};
      end

      assign take[p][c] = fold_port[p] && fold_group[c / 8] && fold_member[c % 8];
      assign drop[p][c] = clear_port[p] && register_group[c / 8] && register_member[c % 8];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (drop[p][c]) begin
          count <= '0;
        end else if (take[p][c]) begin
          count <= WIDTH'(increment);
        end else begin
          count <= count + WIDTH'(increment);
        end
      end

      assign accumulator[p][c] = 12'(count);
    end
  end

endmodule
