// ============================================================================
// tkr_part.sv
// Partition: stations, candidate list, FP4 readback, weight banks
// ============================================================================

module tkr_part
  import tkr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // West edge
  input  logic [3:0]    act_in_valid,
  input  logic [511:0]  act_in_data,
  input  logic [2:0]    fp4_in_valid,
  input  logic [2:0]    fp4_in_last,
  input  logic [95:0]   fp4_in_data,
  input  logic [23:0]   fp4_in_scale,
  input  logic [2:0]    cand_in_valid,
  input  logic [47:0]   cand_in_value,
  input  logic [26:0]   cand_in_index,
  input  logic [767:0]  bank_in_data,

  // East edge
  output logic [2:0]    act_out_valid,
  output logic [383:0]  act_out_data,
  output logic [3:0]    fp4_out_valid,
  output logic [3:0]    fp4_out_last,
  output logic [127:0]  fp4_out_data,
  output logic [31:0]   fp4_out_scale,
  output logic [3:0]    cand_out_valid,
  output logic [63:0]   cand_out_value,
  output logic [35:0]   cand_out_index,
  output logic [1023:0] bank_out_data,

  // Channel edge
  input  logic          sel_valid,
  input  logic [4:0]    sel_count,
  input  logic [1:0]    rd_valid,
  input  logic [15:0]   rd_row,
  input  logic          fill_valid,
  input  logic [8:0]    fill_addr,
  input  logic [127:0]  fill_data,
  input  logic [6:0]    cfg_beats,
  input  logic          scan_en,
  // Scan chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Local reset stage
  // --------------------------------------------------------------------------
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // --------------------------------------------------------------------------
  // Activation station
  // --------------------------------------------------------------------------
  // Slot 0 is the own slice, slots 1 to 3 pass east as act_out 0 to 2.
  logic [3:0]                  act_valid_q;
  logic [3:0][SLICE_WIDTH-1:0] act_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      act_valid_q <= '0;
    end else begin
      act_valid_q <= act_in_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_act
    logic                   slot_clk;
    logic [SLICE_WIDTH-1:0] data_q;

    tkr_clock_gate u_act_gate (
      .clk       (clk),
      .enable    (act_in_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= act_in_data[SLICE_WIDTH*s +: SLICE_WIDTH];
    end

    assign act_data_q[s] = data_q;
  end

  assign act_out_valid = act_valid_q[3:1];
  assign act_out_data = act_data_q[3:1];

  // --------------------------------------------------------------------------
  // FP4, candidate and bank stations
  // --------------------------------------------------------------------------
  // The bank slots carry no valid, so their station runs ungated.
  logic [2:0] fp4_valid_q;
  logic [2:0] fp4_last_q;
  logic [2:0] cand_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fp4_valid_q <= '0;
      fp4_last_q <= '0;
      cand_valid_q <= '0;
    end else begin
      fp4_valid_q <= fp4_in_valid;
      fp4_last_q <= fp4_in_last;
      cand_valid_q <= cand_in_valid;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_pass
    logic        fp4_clk;
    logic [31:0] fp4_data_q;
    logic [7:0]  fp4_scale_q;
    logic        cand_clk;
    logic [15:0] cand_value_q;
    logic [8:0]  cand_index_q;

    tkr_clock_gate u_fp4_gate (
      .clk       (clk),
      .enable    (fp4_in_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (fp4_clk)
    );

    always_ff @(posedge fp4_clk) begin
      fp4_data_q <= fp4_in_data[32*s +: 32];
      fp4_scale_q <= fp4_in_scale[8*s +: 8];
    end

    assign fp4_out_data[32*(s+1) +: 32] = fp4_data_q;
    assign fp4_out_scale[8*(s+1) +: 8] = fp4_scale_q;

    tkr_clock_gate u_cand_gate (
      .clk       (clk),
      .enable    (cand_in_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      cand_value_q <= cand_in_value[16*s +: 16];
      cand_index_q <= cand_in_index[9*s +: 9];
    end

    assign cand_out_value[16*(s+1) +: 16] = cand_value_q;
    assign cand_out_index[9*(s+1) +: 9] = cand_index_q;
  end

  always_ff @(posedge clk) begin
    bank_out_data[1023:256] <= bank_in_data;
  end

  // --------------------------------------------------------------------------
  // Channel edge stations
  // --------------------------------------------------------------------------
  logic [BEATS_WIDTH-1:0]            cfg_beats_q;
  logic                              sel_valid_q;
  logic [COUNT_WIDTH-1:0]            sel_count_q;
  logic [1:0]                        rd_valid_q;
  logic [1:0][ROW_ADDRESS_WIDTH-1:0] rd_row_q;
  logic                              fill_valid_q;
  logic [8:0]                        fill_addr_q;
  logic [ROW_WIDTH-1:0]              fill_data_q;

  always_ff @(posedge clk) begin
    cfg_beats_q <= cfg_beats;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sel_valid_q <= 1'b0;
      rd_valid_q <= '0;
      fill_valid_q <= 1'b0;
    end else begin
      sel_valid_q <= sel_valid;
      rd_valid_q <= rd_valid;
      fill_valid_q <= fill_valid;
    end
  end

  // The channel-edge inputs come from the top column, up to four partitions
  // away, and leave too little of the period to drive a clock-gate enable,
  // whose clock arrives well ahead of the flops it gates. Their data stations
  // therefore load every cycle. Each is read only in the cycle after it is
  // loaded, together with its registered valid, so no value needs holding.
  always_ff @(posedge clk) begin
    sel_count_q <= sel_count;
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_rd
    always_ff @(posedge clk) begin
      rd_row_q[b] <= rd_row[8*b +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Beat count of the own slice
  // --------------------------------------------------------------------------
  logic [BEAT_WIDTH-1:0] beat_index;
  logic                  beat_first;
  logic                  beat_last;

  assign beat_first = beat_index == '0;
  assign beat_last = BEATS_WIDTH'(beat_index) + 1'b1 == cfg_beats_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
    end else if (act_valid_q[0]) begin
      beat_index <= beat_last ? '0 : beat_index + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Survivors and candidate list
  // --------------------------------------------------------------------------
  logic                         survivor_valid;
  logic                         survivor_first;
  logic                         survivor_last;
  logic [BEAT_WIDTH-1:0]        survivor_beat;
  logic [SURVIVORS-1:0][VALUE_WIDTH-1:0]            survivor_value;
  logic [SURVIVORS-1:0][LANE_WIDTH-1:0]             survivor_lane;
  logic                                             list_final;
  logic [LIST_DEPTH-1:0][VALUE_WIDTH-1:0]           entry_value;
  logic [LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0]     entry_index;
  logic [1:0][LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0] shadow_index;
  logic                                             own_cand_valid;
  logic [VALUE_WIDTH-1:0]                           own_cand_value;
  logic [LOCAL_INDEX_WIDTH-1:0]                     own_cand_index;

  tkr_sorter u_sorter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .beat_valid     (act_valid_q[0]),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_index     (beat_index),
    .beat_data      (act_data_q[0]),
    .survivor_valid (survivor_valid),
    .survivor_first (survivor_first),
    .survivor_last  (survivor_last),
    .survivor_beat  (survivor_beat),
    .survivor_value (survivor_value),
    .survivor_lane  (survivor_lane)
  );

  tkr_cand_list u_list (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .survivor_valid (survivor_valid),
    .survivor_first (survivor_first),
    .survivor_last  (survivor_last),
    .survivor_beat  (survivor_beat),
    .survivor_value (survivor_value),
    .survivor_lane  (survivor_lane),
    .list_final     (list_final),
    .entry_value    (entry_value),
    .entry_index    (entry_index)
  );

  tkr_cand_shadow u_shadow (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .list_final   (list_final),
    .entry_value  (entry_value),
    .entry_index  (entry_index),
    .shadow_index (shadow_index),
    .cand_valid   (own_cand_valid),
    .cand_value   (own_cand_value),
    .cand_index   (own_cand_index)
  );

  assign cand_out_valid = {cand_valid_q, own_cand_valid};
  assign cand_out_value[15:0] = own_cand_value;
  assign cand_out_index[8:0] = own_cand_index;

  // --------------------------------------------------------------------------
  // Ring readback and FP4 packing
  // --------------------------------------------------------------------------
  logic                   read_valid;
  logic                   read_last;
  logic [1:0]             read_position;
  logic [LANES-1:0]       read_selected;
  logic [LANES-1:0][11:0] read_fields;
  logic                   own_fp4_valid;
  logic                   own_fp4_last;
  logic [FP4_WIDTH-1:0]   own_fp4_data;
  logic [SCALE_WIDTH-1:0] own_fp4_scale;

  tkr_readback u_readback (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg_beats     (cfg_beats_q),
    .beat_valid    (act_valid_q[0]),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (act_data_q[0]),
    .sel_valid     (sel_valid_q),
    .sel_count     (sel_count_q),
    .shadow_index  (shadow_index),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .read_position (read_position),
    .read_selected (read_selected),
    .read_fields   (read_fields)
  );

  tkr_fp4_pack u_pack (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .read_position (read_position),
    .read_selected (read_selected),
    .read_fields   (read_fields),
    .fp4_valid     (own_fp4_valid),
    .fp4_last      (own_fp4_last),
    .fp4_data      (own_fp4_data),
    .fp4_scale     (own_fp4_scale)
  );

  assign fp4_out_valid = {fp4_valid_q, own_fp4_valid};
  assign fp4_out_last = {fp4_last_q, own_fp4_last};
  assign fp4_out_data[31:0] = own_fp4_data;
  assign fp4_out_scale[7:0] = own_fp4_scale;

  // --------------------------------------------------------------------------
  // Weight banks
  // --------------------------------------------------------------------------
  // A fill write and a gather read never meet, because fills happen only
  // while the unit is stopped. The write takes the port if they do.
  logic [1:0] fill_write;
  logic [1:0] read_issue;
  logic [1:0] read_pending;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                 bank_clk;
    logic [ROW_WIDTH-1:0] read_data;
    logic [ROW_WIDTH-1:0] own_q;

    assign fill_write[b] = fill_valid_q && fill_addr_q[8] == b;
    assign read_issue[b] = rd_valid_q[b] && !fill_write[b];

    tkr_weight_ram u_weight_ram (
      .clk          (clk),
      .enable       (fill_write[b] | read_issue[b]),
      .write_enable (fill_write[b]),
      .address      (fill_write[b] ? fill_addr_q[7:0] : rd_row_q[b]),
      .write_data   (fill_data_q),
      .read_data    (read_data)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pending[b] <= 1'b0;
      end else begin
        read_pending[b] <= read_issue[b];
      end
    end

    tkr_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (read_pending[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      own_q <= read_data;
    end

    assign bank_out_data[ROW_WIDTH*b +: ROW_WIDTH] = own_q;
  end

endmodule
