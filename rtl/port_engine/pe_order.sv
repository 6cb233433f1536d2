// Order check against the expected-sequence table, with completion and route outputs.
module pe_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,     // SRAM input flops, synchronous
  input  logic [1:0]  port_id,
  input  logic        arrival_valid,
  input  logic [40:0] arrival_data,
  output logic        arrival_pop,
  output logic        sweep_done,
  output logic        cpl_out_valid,
  output logic [39:0] cpl_out_data,
  input  logic [3:0]  cpl_out_credit,
  output logic        route_valid,
  output logic [7:0]  route_stream,
  input  logic        route_credit,
  output logic        order_gap,
  output logic        order_old,
  output logic        order_error
);

  // CREDITS
  logic [3:0] cpl_credit_pulse;
  logic       route_credit_pulse;
  logic [2:0] cpl_credit [4];
  logic [2:0] route_credits;
  logic [3:0] cpl_credit_ready;   // cpl_credit[d] != 0, registered
  logic       route_credit_ready;
  logic [1:0] destination;

  assign destination = arrival_data[7:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_credit_pulse   <= '0;
      route_credit_pulse <= 1'b0;
    end else begin
      cpl_credit_pulse   <= cpl_out_credit;
      route_credit_pulse <= route_credit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        cpl_credit[port] <= 3'd4;
      end
      cpl_credit_ready <= '1;
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic [2:0] credit_next;
        credit_next = cpl_credit[port] + {2'd0, cpl_credit_pulse[port]} - {2'd0, arrival_pop && destination == 2'(port)};
        cpl_credit[port] <= credit_next;
        cpl_credit_ready[port] <= credit_next != 3'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_credits      <= 3'd4;
      route_credit_ready <= 1'b1;
    end else begin
      logic [2:0] credit_next;
      credit_next = route_credits + {2'd0, route_credit_pulse} - {2'd0, arrival_pop};
      route_credits      <= credit_next;
      route_credit_ready <= credit_next != 3'd0;
    end
  end

  // PIPELINE CONTROL
  // Stage 1 reads the table, stage 2 registers the read data, stage 3 checks and loads the write-back.
  // The write-back shares the SRAM input flops with the reads, so no arrival is popped while
  // stage 3 is busy. This gives one arrival every two cycles at most. The stage registers load
  // every cycle because the valid bits qualify them.
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [32:0] stage1_fields;  // arrival without its stream, which is held in sram_address
  logic [40:0] stage2_fields;
  logic [40:0] stage3_fields;

  assign arrival_pop = arrival_valid & sweep_done & ~stage3_valid & cpl_credit_ready[destination] & route_credit_ready;

  // SRAM INPUT FLOPS
  // A table word is the expected number in bits 15:0 and a known flag in bit 16. The clear
  // writes zero, so no stream has an expectation after reset.
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [16:0] sram_write_data;
  logic [31:0] sram_read_data;
  logic [7:0]  sweep_address;

  // EXPECTED NUMBER AND BYPASS
  logic [16:0] read_expected;
  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [16:0] pending_expected;
  logic [7:0]  stream;
  logic [15:0] sequence_number;
  logic [16:0] expected;
  logic        known;
  logic [15:0] distance;
  logic        in_order;
  logic        ahead;
  logic [16:0] expected_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      stage3_valid  <= 1'b0;
      stage1_fields <= '0;
      stage2_fields <= '0;
      stage3_fields <= '0;
      read_expected <= '0;
    end else begin
      stage1_valid  <= arrival_pop;
      stage2_valid  <= stage1_valid;
      stage3_valid  <= stage2_valid;
      stage1_fields <= arrival_data[40:8];
      stage2_fields <= {stage1_fields, sram_address};
      stage3_fields <= stage2_fields;
      read_expected <= sram_read_data[16:0];
    end
  end

  // Table clear after reset, one word per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done    <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_done    <= sweep_address == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      sram_address    <= '0;
      sram_write_data <= '0;
    end else if (!sweep_done) begin
      sram_enable     <= 1'b1;
      sram_write      <= 1'b1;
      sram_address    <= sweep_address;
      sram_write_data <= '0;
    end else if (stage3_valid) begin
      sram_enable     <= 1'b1;
      sram_write      <= 1'b1;
      sram_address    <= stream;
      sram_write_data <= expected_next;
    end else if (arrival_pop) begin
      sram_enable     <= 1'b1;
      sram_write      <= 1'b0;
      sram_address    <= arrival_data[7:0];
    end else begin
      sram_enable     <= 1'b0;
    end
  end

  sram_256x32 u_expected_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({15'd0, sram_write_data}),
    .read_data  (sram_read_data)
  );

  // A stage-3 arrival read the table up to two cycles before the two write-backs just ahead
  // of it reached the SRAM: the one in the SRAM input flops and the one before (pending).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid    <= 1'b0;
      pending_address  <= '0;
      pending_expected <= '0;
    end else begin
      pending_valid    <= sram_enable & sram_write;
      pending_address  <= sram_address;
      pending_expected <= sram_write_data;
    end
  end

  // ORDER CHECK
  assign stream = stage3_fields[7:0];
  assign sequence_number = stage3_fields[23:8];

  always_comb begin
    if (sram_enable && sram_write && sram_address == stream) begin
      expected = sram_write_data;
    end else if (pending_valid && pending_address == stream) begin
      expected = pending_expected;
    end else begin
      expected = read_expected;
    end
  end

  // The first arrival of a stream after reset is in order whatever its number.
  assign known = expected[16];
  assign distance = sequence_number - expected[15:0];
  assign in_order = ~known | (distance == 16'd0);
  assign ahead = ~known | ~distance[15];
  assign expected_next = ahead ? {1'b1, sequence_number + 16'd1} : expected;

  // COMPLETION AND ROUTE OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_out_valid <= 1'b0;
      cpl_out_data  <= '0;
      route_valid   <= 1'b0;
      route_stream  <= '0;
      order_gap     <= 1'b0;
      order_old     <= 1'b0;
      order_error   <= 1'b0;
    end else begin
      cpl_out_valid <= stage3_valid;
      route_valid   <= stage3_valid;
      if (stage3_valid) begin
        cpl_out_data <= {stage3_fields[39:36], sequence_number, stream[5:0], stage3_fields[35:24], stream[7:6]};
        route_stream <= stream;
      end
      order_gap   <= stage3_valid & ~stage3_fields[40] & ahead & ~in_order;
      order_old   <= stage3_valid & ~stage3_fields[40] & ~ahead;
      order_error <= stage3_valid & ~stage3_fields[40] & ~in_order;
    end
  end

endmodule
