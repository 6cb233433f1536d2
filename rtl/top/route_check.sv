// Expected-route lookup of every arrival, with register access to the table.
module route_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,     // SRAM input flops, synchronous

  input  logic [3:0]  route_valid,
  input  logic [31:0] route_stream,         // port p in bits 8p+7:8p
  output logic [3:0]  route_credit,
  input  logic        route_enable,
  output logic [3:0]  route_error,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [31:0] table_wdata,
  output logic        table_ack,
  output logic [31:0] table_rdata
);

  localparam int DEPTH = 4;

  logic [3:0]       arrival_valid;
  logic [7:0]       arrival_stream [4];
  logic [7:0]       queue [4][DEPTH];
  logic [2:0]       write_pointer [4];
  logic [2:0]       read_pointer [4];
  logic [3:0]       waiting;
  logic [1:0]       last_port;

  logic             lookup;
  logic [1:0]       lookup_port;
  logic             table_pending;
  logic             table_issue;

  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [31:0]      sram_wdata;
  logic [31:0]      sram_rdata;
  logic             access_lookup;
  logic             access_table;
  logic [1:0]       access_port;
  logic             read_lookup;
  logic             read_table;
  logic [1:0]       read_port;
  logic             result_lookup;
  logic             result_table;
  logic [1:0]       result_port;
  logic [31:0]      result_data;

  // ARRIVAL QUEUES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 4'h0;
      for (int p = 0; p < 4; p++) begin
        arrival_stream[p] <= 8'h0;
      end
    end else begin
      arrival_valid <= route_valid;
      for (int p = 0; p < 4; p++) begin
        arrival_stream[p] <= route_stream[8 * p +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        write_pointer[p] <= 3'h0;
        read_pointer[p]  <= 3'h0;
        for (int i = 0; i < DEPTH; i++) begin
          queue[p][i] <= 8'h0;
        end
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (arrival_valid[p]) begin
          queue[p][write_pointer[p][1:0]] <= arrival_stream[p];
          write_pointer[p]                <= write_pointer[p] + 3'd1;
        end
        if (lookup && (lookup_port == 2'(p))) begin
          read_pointer[p] <= read_pointer[p] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = write_pointer[p] != read_pointer[p];
    end
  end

  // ROUND ROBIN
  // Lookups go ahead of register access. A port can send at most one whole
  // header every 4.5 cycles, so the table still has free cycles for it.
  always_comb begin
    lookup      = 1'b0;
    lookup_port = last_port;
    for (int i = 1; i <= 4; i++) begin
      if (!lookup && waiting[2'(last_port + 2'(i))]) begin
        lookup      = 1'b1;
        lookup_port = 2'(last_port + 2'(i));
      end
    end
  end

  assign table_issue = table_pending && !lookup;

  // TABLE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port     <= 2'h0;
      table_pending <= 1'b0;
      route_credit  <= 4'h0;
      access_lookup <= 1'b0;
      access_table  <= 1'b0;
      access_port   <= 2'h0;
    end else begin
      route_credit <= 4'h0;
      if (lookup) begin
        last_port                 <= lookup_port;
        route_credit[lookup_port] <= 1'b1;
      end
      if (table_request) begin
        table_pending <= 1'b1;
      end else if (table_issue) begin
        table_pending <= 1'b0;
      end
      access_lookup <= lookup;
      access_table  <= table_issue;
      access_port   <= lookup_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 8'h0;
      sram_wdata   <= 32'h0;
    end else begin
      sram_enable  <= lookup || table_issue;
      sram_write   <= table_issue && table_write;
      sram_address <= lookup ? queue[lookup_port][read_pointer[lookup_port][1:0]] : table_index;
      sram_wdata   <= table_wdata;
    end
  end

  sram_256x32 u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_wdata),
    .read_data  (sram_rdata)
  );

  // RESULT
  // Read data arrive late in the cycle after the access, so they are
  // registered before the port bit is selected.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lookup   <= 1'b0;
      read_table    <= 1'b0;
      read_port     <= 2'h0;
      result_lookup <= 1'b0;
      result_table  <= 1'b0;
      result_port   <= 2'h0;
      result_data   <= 32'h0;
      route_error   <= 4'h0;
    end else begin
      read_lookup   <= access_lookup;
      read_table    <= access_table;
      read_port     <= access_port;
      result_lookup <= read_lookup;
      result_table  <= read_table;
      result_port   <= read_port;
      result_data   <= sram_rdata;
      route_error   <= 4'h0;
      if (result_lookup && route_enable && !result_data[5'(result_port)]) begin
        route_error[result_port] <= 1'b1;
      end
    end
  end

  assign table_ack   = result_table;
  assign table_rdata = result_data;

endmodule
