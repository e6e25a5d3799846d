// ============================================================================
// tkr_xbar.sv
// Bank crossbar and row group output registers
// ============================================================================
module tkr_xbar (
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_early,
  input  logic               scan_en,
  // Control from the gather scheduler, one edge ahead of the issue station
  input  logic [3:0]         lane_valid,
  input  logic [3:0][3:0]    lane_bank,
  input  logic [3:0]         lane_direct,
  input  logic [3:0]         group_mask,
  input  logic               group_last,
  input  logic [3:0]         next_mask,
  // Bank rows from column 3, bank {partition, bank}
  input  logic [15:0][127:0] bank_data,
  // East port
  output logic [3:0]         row_valid,
  output logic               row_last,
  output logic [511:0]       row_data
);

  // --------------------------------------------------------------------------
  // Control delay
  // --------------------------------------------------------------------------
  // Rows issued at edge t reach column 3 after edge t + 6, so the control
  // made one edge before the issue passes seven stages. The last stage holds
  // the bank select one-hot for the crossbar.
  localparam int STAGES = 6;

  logic [STAGES-1:0][3:0]      valid_q;
  logic [STAGES-1:0][3:0]      mask_q;
  logic [STAGES-1:0][3:0]      next_q;
  logic [STAGES-1:0][3:0][3:0] bank_q;
  logic [STAGES-1:0][3:0]      direct_q;
  logic [STAGES-1:0]           last_q;
  logic                        pipe_clk;
  logic                        pipe_busy;

  assign pipe_busy = (|lane_valid) | (|valid_q);

  tkr_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      mask_q  <= '0;
      next_q  <= '0;
    end else begin
      valid_q[0] <= lane_valid;
      mask_q[0]  <= group_mask;
      next_q[0]  <= next_mask;
      for (int s = 1; s < STAGES; s++) begin
        valid_q[s] <= valid_q[s - 1];
        mask_q[s]  <= mask_q[s - 1];
        next_q[s]  <= next_q[s - 1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    bank_q[0]   <= lane_bank;
    direct_q[0] <= lane_direct;
    last_q[0]   <= group_last;
    for (int s = 1; s < STAGES; s++) begin
      bank_q[s]   <= bank_q[s - 1];
      direct_q[s] <= direct_q[s - 1];
      last_q[s]   <= last_q[s - 1];
    end
  end

  // Final stage
  logic [3:0]       arrive_q;
  logic [3:0]       out_mask_q;
  logic [3:0]       pend_mask_q;
  logic [3:0]       next_mask_q;
  logic [3:0][15:0] select_q;
  logic [3:0]       direct_end_q;
  logic             last_end_q;
  logic             end_clk;

  tkr_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (|valid_q[STAGES-1]),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_q    <= 4'd0;
      out_mask_q  <= 4'd0;
      next_mask_q <= 4'd0;
      pend_mask_q <= 4'd0;
    end else begin
      arrive_q    <= valid_q[STAGES-1];
      out_mask_q  <= mask_q[STAGES-1];
      next_mask_q <= next_q[STAGES-1];
      pend_mask_q <= next_mask_q;
    end
  end

  logic [3:0][3:0] bank_end;

  assign bank_end = bank_q[STAGES-1];

  always_ff @(posedge end_clk) begin
    for (int l = 0; l < 4; l++) begin
      select_q[l] <= 16'd1 << bank_end[l];
    end
    direct_end_q <= direct_q[STAGES-1];
    last_end_q   <= last_q[STAGES-1];
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic [3:0][127:0] lane_data;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [15:0][127:0] term;

    for (genvar n = 0; n < 16; n++) begin : g_bank
      assign term[n] = bank_data[n] & {128{select_q[l][n]}};
    end

    always_comb begin
      lane_data[l] = 128'd0;
      for (int n = 0; n < 16; n++) begin
        lane_data[l] = lane_data[l] | term[n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------
  // A row whose group is not complete waits here. A lane never receives a
  // second row before its held row has left.
  logic [3:0][127:0] held_q;
  logic [3:0]        held_clk;

  for (genvar l = 0; l < 4; l++) begin : g_held
    tkr_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (arrive_q[l] & !direct_end_q[l]),
      .scan_en   (scan_en),
      .gated_clk (held_clk[l])
    );

    logic [127:0] row_q;

    always_ff @(posedge held_clk[l]) begin
      row_q <= lane_data[l];
    end

    assign held_q[l] = row_q;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic [3:0]        send_mask;
  logic [3:0][127:0] send_data;
  logic              send_last;
  logic              out_clk;

  always_comb begin
    send_mask = reset_early ? 4'd0 : (out_mask_q | pend_mask_q);
    send_last = (|out_mask_q) ? last_end_q : (|pend_mask_q);
    for (int l = 0; l < 4; l++) begin
      if (!send_mask[l]) begin
        send_data[l] = 128'd0;
      end else if (out_mask_q[l] && direct_end_q[l]) begin
        send_data[l] = lane_data[l];
      end else begin
        send_data[l] = held_q[l];
      end
    end
  end

  tkr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    ((|send_mask) | (|row_valid) | reset_early),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    row_valid <= send_mask;
    row_last  <= (|send_mask) & send_last;
    row_data  <= send_data;
  end

endmodule
