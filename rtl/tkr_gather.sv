// ============================================================================
// tkr_gather.sv
// Gather scheduler and weight read requests
// ============================================================================
module tkr_gather (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              start,
  input  logic [4:0]        topk,
  input  logic [15:0][11:0] slot_channels,
  // Read requests, column c delayed by c cycles
  output logic [7:0][1:0]   rd_valid,
  output logic [7:0][15:0]  rd_row,
  // Crossbar control, one edge ahead of the issue station
  output logic [3:0]        lane_valid,
  output logic [3:0][3:0]   lane_bank,
  output logic [3:0]        lane_direct,
  output logic [3:0]        group_mask,
  output logic              group_last,
  output logic [3:0]        next_mask
);

  // --------------------------------------------------------------------------
  // Window registers
  // --------------------------------------------------------------------------
  // Slot s belongs to lane s mod 4 of group s / 4. The window holds the
  // group of the oldest slot not yet issued and the group after it, so the
  // next four slots in order are lanes offset..3 of the first group and
  // lanes 0..offset-1 of the second.
  logic             active_q;
  logic [1:0]       offset_q;
  logic [3:0]       wrap_q;
  logic [2:0]       group_q;
  logic [3:0][3:0]  this_bank_q;
  logic [3:0][3:0]  next_bank_q;
  logic [3:0]       this_in_k_q;
  logic [3:0]       next_in_k_q;

  logic [2:0]       group_far;
  logic [3:0][3:0]  first_bank;
  logic [3:0][3:0]  second_bank;
  logic [3:0][11:0] far_channel;
  logic [3:0][3:0]  far_bank;
  logic [3:0]       far_in_k;

  assign group_far = group_q + 3'd2;

  for (genvar l = 0; l < 4; l++) begin : g_far
    assign first_bank[l]  = {slot_channels[l][5:3], slot_channels[l][0]};
    assign second_bank[l] = {slot_channels[4 + l][5:3], slot_channels[4 + l][0]};
    assign far_channel[l] = slot_channels[{group_far[1:0], 2'(l)}];
    assign far_bank[l]    = {far_channel[l][5:3], far_channel[l][0]};
    assign far_in_k[l]    = ({group_far, 2'(l)} < topk);
  end

  // --------------------------------------------------------------------------
  // Lanes in window order
  // --------------------------------------------------------------------------
  // wrap_q marks the lanes taken from the second group. It is kept as its
  // own register so that the scheduling loop does not share the offset's
  // fan-out to the row selection.
  logic [3:0][3:0]  window_bank;
  logic [3:0][11:0] window_channel;
  logic [3:0][7:0]  window_row;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0] window_group;

    assign window_group      = group_q[1:0] + {1'b0, wrap_q[l]};
    assign window_channel[l] = slot_channels[{window_group, 2'(l)}];
    assign window_row[l]     = {window_channel[l][11:6], window_channel[l][2:1]};
    assign window_bank[l]    = wrap_q[l] ? next_bank_q[l] : this_bank_q[l];
  end

  // --------------------------------------------------------------------------
  // Issue in slot order, stopping at the first bank conflict
  // --------------------------------------------------------------------------
  // The issue set is worked out for each of the four offsets straight from
  // the window registers and then selected by the offset, which keeps the
  // offset out of the comparisons.
  logic [3:0][3:0] issue_case;
  logic [3:0][1:0] step_case;
  logic [3:0]      issue;
  logic [1:0]      issue_step;
  logic            advance;

  for (genvar r = 0; r < 4; r++) begin : g_case
    logic [3:0][3:0] case_bank;
    logic [3:0]      case_in_k;
    logic [3:0]      lane_free;
    logic [3:0]      order;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      if (l < r) begin : g_second
        assign case_bank[l] = next_bank_q[l];
        assign case_in_k[l] = next_in_k_q[l];
      end else begin : g_first
        assign case_bank[l] = this_bank_q[l];
        assign case_in_k[l] = this_in_k_q[l];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_order
      localparam int LANE = (r + i) % 4;

      logic [3:0] conflict;

      for (genvar j = 0; j < 4; j++) begin : g_conflict
        if (j < i) begin : g_earlier
          assign conflict[j] = (case_bank[LANE] == case_bank[(r + j) % 4]);
        end else begin : g_later
          assign conflict[j] = 1'b0;
        end
      end

      assign lane_free[i] = case_in_k[LANE] & !(|conflict);

      if (i == 0) begin : g_head
        assign order[i] = lane_free[i];
      end else begin : g_tail
        assign order[i] = order[i - 1] & lane_free[i];
      end

      assign issue_case[r][LANE] = order[i];
    end

    // Four slots wrap the offset back to where it was
    assign step_case[r] = {1'b0, order[0]} + {1'b0, order[1]} + {1'b0, order[2]} + {1'b0, order[3]};
  end

  assign issue      = issue_case[offset_q] & {4{active_q}};
  assign issue_step = active_q ? step_case[offset_q] : 2'd0;

  // All lanes of the first group from the offset on are issued
  assign advance = &(issue | wrap_q);

  // --------------------------------------------------------------------------
  // Row groups
  // --------------------------------------------------------------------------
  // A group completes when its last slot below k is issued. Only the final
  // issue can complete two groups, and the second one then leaves a cycle
  // later from the crossbar's holding registers.
  logic complete;
  logic complete_next;

  assign complete      = issue[offset_q] & (&(wrap_q | ~this_in_k_q | issue));
  assign complete_next = complete & (|(next_in_k_q & wrap_q)) & (&(~next_in_k_q | (wrap_q & issue)));

  // --------------------------------------------------------------------------
  // Scheduler state
  // --------------------------------------------------------------------------
  // The window is filled one edge before the first decision. Scheduling
  // stops at the first decision that finds no slot below k, one cycle after
  // the last issue.
  logic       window_clk;
  logic [1:0] offset_next;

  assign offset_next = offset_q + issue_step;

  tkr_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (start | active_q),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      offset_q <= 2'd0;
      wrap_q   <= 4'd0;
      group_q  <= 3'd0;
    end else if (start) begin
      active_q <= 1'b1;
      offset_q <= 2'd0;
      wrap_q   <= 4'd0;
      group_q  <= 3'd0;
    end else if (active_q) begin
      active_q <= issue[offset_q];
      offset_q <= offset_next;
      wrap_q   <= 4'((5'd1 << offset_next) - 5'd1);
      if (advance) begin
        group_q <= group_q + 3'd1;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (start) begin
      this_bank_q <= first_bank;
      next_bank_q <= second_bank;
      for (int l = 0; l < 4; l++) begin
        this_in_k_q[l] <= (5'(l) < topk);
        next_in_k_q[l] <= (5'(4 + l) < topk);
      end
    end else if (advance) begin
      this_bank_q <= next_bank_q;
      next_bank_q <= far_bank;
      this_in_k_q <= next_in_k_q;
      next_in_k_q <= far_in_k;
    end
  end

  // --------------------------------------------------------------------------
  // Decision registers
  // --------------------------------------------------------------------------
  logic            gather_clk;
  logic            pipe_busy;
  logic [3:0][7:0] lane_row;

  tkr_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (active_q | pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 4'd0;
      group_mask <= 4'd0;
      next_mask  <= 4'd0;
    end else begin
      lane_valid <= issue;
      group_mask <= complete ? this_in_k_q : 4'd0;
      next_mask  <= complete_next ? next_in_k_q : 4'd0;
    end
  end

  always_ff @(posedge gather_clk) begin
    lane_bank   <= window_bank;
    lane_row    <= window_row;
    lane_direct <= issue & ~wrap_q & {4{complete}};
    group_last  <= !next_in_k_q[0];
  end

  // --------------------------------------------------------------------------
  // Issue station, one request per bank
  // --------------------------------------------------------------------------
  logic [7:0][1:0]  station_valid_q;
  logic [7:0][15:0] station_row_q;
  logic [7:0][1:0]  bank_hit_valid;
  logic [7:0][15:0] bank_hit_row;

  for (genvar p = 0; p < 8; p++) begin : g_bank
    for (genvar b = 0; b < 2; b++) begin : g_half
      logic [3:0] hit;

      for (genvar l = 0; l < 4; l++) begin : g_lane
        assign hit[l] = lane_valid[l] & (lane_bank[l] == 4'(2 * p + b));
      end

      // Lanes of one decision never share a bank
      assign bank_hit_valid[p][b]        = |hit;
      assign bank_hit_row[p][8 * b +: 8] = ({8{hit[0]}} & lane_row[0]) | ({8{hit[1]}} & lane_row[1])
                                         | ({8{hit[2]}} & lane_row[2]) | ({8{hit[3]}} & lane_row[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid_q <= '0;
    end else begin
      station_valid_q <= bank_hit_valid;
    end
  end

  always_ff @(posedge gather_clk) begin
    station_row_q <= bank_hit_row;
  end

  // --------------------------------------------------------------------------
  // Column delays
  // --------------------------------------------------------------------------
  logic [7:0] delay_busy;

  for (genvar p = 0; p < 8; p++) begin : g_column
    localparam int COLUMN = p % 4;

    if (COLUMN == 0) begin : g_direct
      assign rd_valid[p]   = station_valid_q[p];
      assign rd_row[p]     = station_row_q[p];
      assign delay_busy[p] = 1'b0;
    end else begin : g_delay
      logic [COLUMN-1:0][1:0]  valid_q;
      logic [COLUMN-1:0][15:0] row_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= '0;
        end else begin
          valid_q[0] <= station_valid_q[p];
          for (int s = 1; s < COLUMN; s++) begin
            valid_q[s] <= valid_q[s - 1];
          end
        end
      end

      always_ff @(posedge gather_clk) begin
        row_q[0] <= station_row_q[p];
        for (int s = 1; s < COLUMN; s++) begin
          row_q[s] <= row_q[s - 1];
        end
      end

      assign rd_valid[p]   = valid_q[COLUMN - 1];
      assign rd_row[p]     = row_q[COLUMN - 1];
      assign delay_busy[p] = |valid_q;
    end
  end

  assign pipe_busy = (|lane_valid) | (|station_valid_q) | (|delay_busy);

endmodule
