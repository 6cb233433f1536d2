// Lane receive register, character decode and receive credit.
module pe_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rx_valid,
  input  logic [15:0] lane_rx_data,
  input  logic [1:0]  lane_rx_ctrl,
  input  logic        link_quiet,
  input  logic        quiet_start,
  input  logic        fct_drop,
  input  logic        fct_allowed,
  input  logic        fct_sent,
  input  logic [9:0]  queue_nine,      // 9 x arrival queue occupancy
  output logic        fct_request,
  output logic [1:0]  char_valid,
  output logic [15:0] char_data,
  output logic [3:0]  char_kind,
  output logic        char_cut,
  output logic        fct_received,
  output logic        disc_received,
  output logic        link_error,
  output logic        tc_received,
  output logic [5:0]  tc_value,
  output logic [1:0]  rx_chars,
  output logic [9:0]  granted
);

  // LANE INPUT REGISTER
  logic        word_valid;
  logic [15:0] word_data;
  logic [1:0]  word_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
      word_ctrl  <= '0;
    end else begin
      word_valid <= lane_rx_valid;
      word_data  <= lane_rx_data;
      word_ctrl  <= lane_rx_ctrl;
    end
  end

  // CHARACTER DECODE
  logic [1:0] is_data;
  logic [1:0] is_fct;
  logic [1:0] is_eop;
  logic [1:0] is_eep;
  logic [1:0] is_disc;
  logic [1:0] is_time;
  logic [1:0] is_invalid;
  logic       quiet;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [7:0] code;
      logic       control;
      code = word_data[8*slot +: 8];
      control = word_valid & word_ctrl[slot];
      is_data[slot] = word_valid & ~word_ctrl[slot];
      is_fct[slot] = control & (code == 8'h01);
      is_eop[slot] = control & (code == 8'h02);
      is_eep[slot] = control & (code == 8'h03);
      is_disc[slot] = control & (code == 8'h04);
      is_time[slot] = control & (code[7:6] == 2'b01);
      is_invalid[slot] = control & ~(code == 8'h00) & ~is_fct[slot] & ~is_eop[slot] & ~is_eep[slot] & ~is_disc[slot] & ~is_time[slot];
    end
  end

  // The cycle of quiet_start already counts as quiet, so char_cut never comes with characters.
  assign quiet = link_quiet | quiet_start;

  // RECEIVE CREDIT
  logic [1:0] counted;
  logic [1:0] accepted;
  logic       credit_error;
  logic       granted_zero;
  logic       granted_one;
  logic [9:0] granted_next;

  assign counted = (is_data | is_eop | is_eep) & {2{~quiet}};
  assign granted_zero = granted == 10'd0;
  assign granted_one = granted == 10'd1;
  assign accepted[0] = counted[0] & ~granted_zero;
  assign accepted[1] = counted[1] & ~granted_zero & ~(granted_one & accepted[0]);
  assign credit_error = |(counted & ~accepted);

  // fct_sent follows lane_tx_ready, so it only picks between two sums made ahead of it.
  // The room left under the FCT rule is kept with G, as 449 - G and 440 - G (for a packet
  // ending on the character outputs), so the request needs one compare and no adder.
  logic [9:0]         granted_fct;
  logic signed [11:0] room;
  logic signed [11:0] room_ending;
  logic               granted_low;    // G <= 448

  assign granted_next = granted - {9'd0, accepted[0]} - {9'd0, accepted[1]};
  assign granted_fct = granted_next + 10'd64;

  // The pick is an AND-OR rather than a mux, so synthesis keeps the sums ahead of fct_sent.
  logic signed [11:0] room_next;
  logic signed [11:0] room_fct;
  logic signed [11:0] room_ending_next;
  logic signed [11:0] room_ending_fct;

  assign room_next = 12'sd449 - $signed({2'd0, granted_next});
  assign room_fct = 12'sd449 - $signed({2'd0, granted_fct});
  assign room_ending_next = 12'sd440 - $signed({2'd0, granted_next});
  assign room_ending_fct = 12'sd440 - $signed({2'd0, granted_fct});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted     <= '0;
      room        <= 12'sd449;
      room_ending <= 12'sd440;
      granted_low <= 1'b1;
    end else if (quiet_start) begin
      granted     <= '0;
      room        <= 12'sd449;
      room_ending <= 12'sd440;
      granted_low <= 1'b1;
    end else begin
      granted     <= (granted_fct & {10{fct_sent}}) | (granted_next & {10{~fct_sent}});
      room        <= (room_fct & {12{fct_sent}}) | (room_next & {12{~fct_sent}});
      room_ending <= (room_ending_fct & {12{fct_sent}}) | (room_ending_next & {12{~fct_sent}});
      granted_low <= ((granted_fct <= 10'd448) & fct_sent) | ((granted_next <= 10'd448) & ~fct_sent);
    end
  end

  // FCT REQUEST
  // An end marker or cut on the character outputs is counted as one more queued header,
  // because the packet it ends has left G but is not yet in the queue. The queue count comes
  // already multiplied by 9.
  logic ending;

  assign fct_request = fct_allowed & granted_low & ($signed({2'd0, queue_nine}) <= (ending ? room_ending : room));

  // DECODED CHARACTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      char_valid <= '0;
      char_data  <= '0;
      char_kind  <= '0;
      char_cut   <= 1'b0;
      ending     <= 1'b0;
      rx_chars   <= '0;
    end else begin
      char_valid <= accepted;
      char_data  <= word_data;
      char_kind  <= {is_eep[1], is_eop[1], is_eep[0], is_eop[0]};
      char_cut   <= quiet_start;
      ending     <= |(accepted & (is_eop | is_eep)) | quiet_start;
      rx_chars   <= {1'b0, counted[0]} + {1'b0, counted[1]};
    end
  end

  // LINK EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_received <= 1'b0;
      link_error    <= 1'b0;
    end else begin
      disc_received <= |is_disc & ~quiet;
      link_error    <= (|is_invalid & ~quiet) | credit_error;
    end
  end

  // RECEIVED FCTS
  // Two FCTs in one word give two pulses, so the second waits in a small backlog.
  // The disconnect clears the backlog, and FCTs decoded in the first 16 cycles of the quiet are dropped.
  logic [1:0] fct_kept;
  logic [2:0] fct_backlog;
  logic [3:0] fct_total;

  assign fct_kept = is_fct & {2{~fct_drop}};
  assign fct_total = {1'b0, fct_backlog} + {3'd0, fct_kept[0]} + {3'd0, fct_kept[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fct_received <= 1'b0;
      fct_backlog  <= '0;
    end else if (quiet_start) begin
      fct_received <= 1'b0;
      fct_backlog  <= '0;
    end else begin
      fct_received <= fct_total != 4'd0;
      if (fct_total > 4'd8) begin
        fct_backlog <= 3'd7;
      end else if (fct_total != 4'd0) begin
        fct_backlog <= fct_total[2:0] - 3'd1;
      end
    end
  end

  // TIME-CODES
  // One code goes out a cycle, in order. A code that finds its cycle taken waits a cycle in the
  // hold register, and one that finds the hold register taken too is dropped.
  logic [1:0] time_seen;
  logic       time_held;
  logic [5:0] time_held_value;

  assign time_seen = is_time & {2{~quiet}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tc_received     <= 1'b0;
      tc_value        <= '0;
      time_held       <= 1'b0;
      time_held_value <= '0;
    end else begin
      tc_received <= time_held | (|time_seen);
      if (time_held) begin
        tc_value <= time_held_value;
      end else if (time_seen[0]) begin
        tc_value <= word_data[5:0];
      end else if (time_seen[1]) begin
        tc_value <= word_data[13:8];
      end
      if (time_held) begin
        time_held <= |time_seen;
        time_held_value <= time_seen[0] ? word_data[5:0] : word_data[13:8];
      end else begin
        time_held <= &time_seen;
        time_held_value <= word_data[13:8];
      end
    end
  end

endmodule
