// ============================================================================
// tkr_top.sv
// Tirano-TKR top level: partitions, merge, gather and control
// ============================================================================
module tkr_top (
  input  logic          clk,
  input  logic          rst_n,
  // West
  input  logic          act_valid,
  output logic          act_ready,
  input  logic          act_first,
  input  logic [1023:0] act_data,
  // North
  input  logic          wfill_valid,
  output logic          wfill_ready,
  input  logic [11:0]   wfill_addr,
  input  logic [127:0]  wfill_data,
  // East
  output logic          fp4_valid,
  output logic          fp4_last,
  output logic          fp4_flush,
  output logic [255:0]  fp4_data,
  output logic [63:0]   fp4_scale,
  output logic          side_valid,
  output logic [4:0]    side_count,
  output logic [255:0]  side_value,
  output logic [191:0]  side_index,
  output logic [3:0]    row_valid,
  output logic          row_last,
  output logic [511:0]  row_data,
  // South
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_error,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [17:0]   scan_in,
  output logic [17:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Copies of the reset stages by region: 0 west cluster, 1 fill entry,
  // 2 register block and stations, 3 east column
  logic [1:0] part_rst_n;
  logic [3:0] reset_early;
  logic [3:0] reset;

  tkr_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .part_rst_n  (part_rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------
  logic        stopped;
  logic        mode_load;
  logic [4:0]  topk;
  logic [6:0]  beats;
  logic        start_cmd;
  logic        stop_cmd;
  logic        running_station;
  logic        stop_done_station;
  logic        framing_station;

  tkr_regs u_regs (
    .clk           (clk),
    .reset         (reset[2]),
    .reset_early   (reset_early[2]),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .running       (running_station),
    .stop_done     (stop_done_station),
    .framing_event (framing_station),
    .stopped       (stopped),
    .mode_load     (mode_load),
    .topk          (topk),
    .beats         (beats),
    .start_cmd     (start_cmd),
    .stop_cmd      (stop_cmd)
  );

  // --------------------------------------------------------------------------
  // Stations across the die
  // --------------------------------------------------------------------------
  // Commands take one station from the register block to the west cluster,
  // so a stop acknowledged at edge t acts at edge t + 2. Status and the
  // settings take one station on the way back or out.
  logic       start_station;
  logic       stop_station;
  logic       fill_idle;
  logic       fill_idle_station;
  logic       running;
  logic       stop_done;
  logic       framing_error;
  logic [6:0] beats_station;
  logic [5:0] last_beat_station;

  always_ff @(posedge clk) begin
    if (reset[2]) begin
      start_station     <= 1'b0;
      stop_station      <= 1'b0;
      fill_idle_station <= 1'b0;
      running_station   <= 1'b0;
      stop_done_station <= 1'b0;
      framing_station   <= 1'b0;
      beats_station     <= 7'd64;
      last_beat_station <= 6'd63;
    end else begin
      start_station     <= start_cmd;
      stop_station      <= stop_cmd;
      fill_idle_station <= fill_idle;
      running_station   <= running;
      stop_done_station <= stop_done;
      framing_station   <= framing_error;
      beats_station     <= beats;
      last_beat_station <= 6'(beats - 7'd1);
    end
  end

  // --------------------------------------------------------------------------
  // West cluster
  // --------------------------------------------------------------------------
  logic          beat_valid;
  logic [1023:0] beat_data;

  tkr_west u_west (
    .clk           (clk),
    .reset         (reset[0]),
    .reset_early   (reset_early[0]),
    .act_valid     (act_valid),
    .act_first     (act_first),
    .act_data      (act_data),
    .act_ready     (act_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .start         (start_station),
    .stop          (stop_station),
    .fill_idle     (fill_idle_station),
    .last_beat     (last_beat_station),
    .running       (running),
    .stop_done     (stop_done),
    .framing_error (framing_error)
  );

  // --------------------------------------------------------------------------
  // Fill path
  // --------------------------------------------------------------------------
  logic [7:0]        fill_valid;
  logic [7:0][8:0]   fill_addr;
  logic [7:0][127:0] fill_data;

  tkr_fill u_fill (
    .clk         (clk),
    .reset       (reset[1]),
    .reset_early (reset_early[1]),
    .scan_en     (scan_en),
    .wfill_valid (wfill_valid),
    .wfill_addr  (wfill_addr),
    .wfill_data  (wfill_data),
    .wfill_ready (wfill_ready),
    .stopped     (stopped),
    .mode_load   (mode_load),
    .fill_idle   (fill_idle),
    .fill_valid  (fill_valid),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  // South row u_part_0 to u_part_3, north row u_part_4 to u_part_7, column
  // c = p mod 4. Activations move east one station per column and shift down
  // one slot, FP4 data, candidates and bank rows move east and shift up.
  logic [7:0][3:0]    act_in_valid;
  logic [7:0][511:0]  act_in_data;
  logic [7:0][2:0]    fp4_in_valid;
  logic [7:0][2:0]    fp4_in_last;
  logic [7:0][95:0]   fp4_in_data;
  logic [7:0][23:0]   fp4_in_scale;
  logic [7:0][2:0]    cand_in_valid;
  logic [7:0][47:0]   cand_in_value;
  logic [7:0][26:0]   cand_in_index;
  logic [7:0][767:0]  bank_in_data;
  logic [7:0][2:0]    act_out_valid;
  logic [7:0][383:0]  act_out_data;
  logic [7:0][3:0]    fp4_out_valid;
  logic [7:0][3:0]    fp4_out_last;
  logic [7:0][127:0]  fp4_out_data;
  logic [7:0][31:0]   fp4_out_scale;
  logic [7:0][3:0]    cand_out_valid;
  logic [7:0][63:0]   cand_out_value;
  logic [7:0][35:0]   cand_out_index;
  logic [7:0][1023:0] bank_out_data;
  logic               sel_valid;
  logic [7:0][4:0]    sel_count;
  logic [7:0][1:0]    rd_valid;
  logic [7:0][15:0]   rd_row;

  for (genvar p = 0; p < 8; p++) begin : g_link
    localparam int COLUMN = p % 4;

    if (COLUMN == 0) begin : g_edge
      assign act_in_valid[p]  = {4{beat_valid}};
      assign act_in_data[p]   = beat_data[512 * (p / 4) +: 512];
      assign fp4_in_valid[p]  = '0;
      assign fp4_in_last[p]   = '0;
      assign fp4_in_data[p]   = '0;
      assign fp4_in_scale[p]  = '0;
      assign cand_in_valid[p] = '0;
      assign cand_in_value[p] = '0;
      assign cand_in_index[p] = '0;
      assign bank_in_data[p]  = '0;
    end else begin : g_inner
      // Activation slots still to be delivered further east
      for (genvar s = 0; s < 4; s++) begin : g_act
        if (s < 4 - COLUMN) begin : g_used
          assign act_in_valid[p][s]           = act_out_valid[p - 1][s];
          assign act_in_data[p][128 * s +: 128] = act_out_data[p - 1][128 * s +: 128];
        end else begin : g_tied
          assign act_in_valid[p][s]           = 1'b0;
          assign act_in_data[p][128 * s +: 128] = '0;
        end
      end

      // Eastbound slots from the partitions to the west
      for (genvar s = 0; s < 3; s++) begin : g_east
        if (s < COLUMN) begin : g_used
          assign fp4_in_valid[p][s]             = fp4_out_valid[p - 1][s];
          assign fp4_in_last[p][s]              = fp4_out_last[p - 1][s];
          assign fp4_in_data[p][32 * s +: 32]   = fp4_out_data[p - 1][32 * s +: 32];
          assign fp4_in_scale[p][8 * s +: 8]    = fp4_out_scale[p - 1][8 * s +: 8];
          assign cand_in_valid[p][s]            = cand_out_valid[p - 1][s];
          assign cand_in_value[p][16 * s +: 16] = cand_out_value[p - 1][16 * s +: 16];
          assign cand_in_index[p][9 * s +: 9]   = cand_out_index[p - 1][9 * s +: 9];
          assign bank_in_data[p][256 * s +: 256] = bank_out_data[p - 1][256 * s +: 256];
        end else begin : g_tied
          assign fp4_in_valid[p][s]             = 1'b0;
          assign fp4_in_last[p][s]              = 1'b0;
          assign fp4_in_data[p][32 * s +: 32]   = '0;
          assign fp4_in_scale[p][8 * s +: 8]    = '0;
          assign cand_in_valid[p][s]            = 1'b0;
          assign cand_in_value[p][16 * s +: 16] = '0;
          assign cand_in_index[p][9 * s +: 9]   = '0;
          assign bank_in_data[p][256 * s +: 256] = '0;
        end
      end
    end
  end

  tkr_part u_part_0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .act_in_valid   (act_in_valid[0]),
    .act_in_data    (act_in_data[0]),
    .fp4_in_valid   (fp4_in_valid[0]),
    .fp4_in_last    (fp4_in_last[0]),
    .fp4_in_data    (fp4_in_data[0]),
    .fp4_in_scale   (fp4_in_scale[0]),
    .cand_in_valid  (cand_in_valid[0]),
    .cand_in_value  (cand_in_value[0]),
    .cand_in_index  (cand_in_index[0]),
    .bank_in_data   (bank_in_data[0]),
    .act_out_valid  (act_out_valid[0]),
    .act_out_data   (act_out_data[0]),
    .fp4_out_valid  (fp4_out_valid[0]),
    .fp4_out_last   (fp4_out_last[0]),
    .fp4_out_data   (fp4_out_data[0]),
    .fp4_out_scale  (fp4_out_scale[0]),
    .cand_out_valid (cand_out_valid[0]),
    .cand_out_value (cand_out_value[0]),
    .cand_out_index (cand_out_index[0]),
    .bank_out_data  (bank_out_data[0]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[0]),
    .rd_valid       (rd_valid[0]),
    .rd_row         (rd_row[0]),
    .fill_valid     (fill_valid[0]),
    .fill_addr      (fill_addr[0]),
    .fill_data      (fill_data[0]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  tkr_part u_part_1 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .act_in_valid   (act_in_valid[1]),
    .act_in_data    (act_in_data[1]),
    .fp4_in_valid   (fp4_in_valid[1]),
    .fp4_in_last    (fp4_in_last[1]),
    .fp4_in_data    (fp4_in_data[1]),
    .fp4_in_scale   (fp4_in_scale[1]),
    .cand_in_valid  (cand_in_valid[1]),
    .cand_in_value  (cand_in_value[1]),
    .cand_in_index  (cand_in_index[1]),
    .bank_in_data   (bank_in_data[1]),
    .act_out_valid  (act_out_valid[1]),
    .act_out_data   (act_out_data[1]),
    .fp4_out_valid  (fp4_out_valid[1]),
    .fp4_out_last   (fp4_out_last[1]),
    .fp4_out_data   (fp4_out_data[1]),
    .fp4_out_scale  (fp4_out_scale[1]),
    .cand_out_valid (cand_out_valid[1]),
    .cand_out_value (cand_out_value[1]),
    .cand_out_index (cand_out_index[1]),
    .bank_out_data  (bank_out_data[1]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[1]),
    .rd_valid       (rd_valid[1]),
    .rd_row         (rd_row[1]),
    .fill_valid     (fill_valid[1]),
    .fill_addr      (fill_addr[1]),
    .fill_data      (fill_data[1]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  tkr_part u_part_2 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .act_in_valid   (act_in_valid[2]),
    .act_in_data    (act_in_data[2]),
    .fp4_in_valid   (fp4_in_valid[2]),
    .fp4_in_last    (fp4_in_last[2]),
    .fp4_in_data    (fp4_in_data[2]),
    .fp4_in_scale   (fp4_in_scale[2]),
    .cand_in_valid  (cand_in_valid[2]),
    .cand_in_value  (cand_in_value[2]),
    .cand_in_index  (cand_in_index[2]),
    .bank_in_data   (bank_in_data[2]),
    .act_out_valid  (act_out_valid[2]),
    .act_out_data   (act_out_data[2]),
    .fp4_out_valid  (fp4_out_valid[2]),
    .fp4_out_last   (fp4_out_last[2]),
    .fp4_out_data   (fp4_out_data[2]),
    .fp4_out_scale  (fp4_out_scale[2]),
    .cand_out_valid (cand_out_valid[2]),
    .cand_out_value (cand_out_value[2]),
    .cand_out_index (cand_out_index[2]),
    .bank_out_data  (bank_out_data[2]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[2]),
    .rd_valid       (rd_valid[2]),
    .rd_row         (rd_row[2]),
    .fill_valid     (fill_valid[2]),
    .fill_addr      (fill_addr[2]),
    .fill_data      (fill_data[2]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  tkr_part u_part_3 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .act_in_valid   (act_in_valid[3]),
    .act_in_data    (act_in_data[3]),
    .fp4_in_valid   (fp4_in_valid[3]),
    .fp4_in_last    (fp4_in_last[3]),
    .fp4_in_data    (fp4_in_data[3]),
    .fp4_in_scale   (fp4_in_scale[3]),
    .cand_in_valid  (cand_in_valid[3]),
    .cand_in_value  (cand_in_value[3]),
    .cand_in_index  (cand_in_index[3]),
    .bank_in_data   (bank_in_data[3]),
    .act_out_valid  (act_out_valid[3]),
    .act_out_data   (act_out_data[3]),
    .fp4_out_valid  (fp4_out_valid[3]),
    .fp4_out_last   (fp4_out_last[3]),
    .fp4_out_data   (fp4_out_data[3]),
    .fp4_out_scale  (fp4_out_scale[3]),
    .cand_out_valid (cand_out_valid[3]),
    .cand_out_value (cand_out_value[3]),
    .cand_out_index (cand_out_index[3]),
    .bank_out_data  (bank_out_data[3]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[3]),
    .rd_valid       (rd_valid[3]),
    .rd_row         (rd_row[3]),
    .fill_valid     (fill_valid[3]),
    .fill_addr      (fill_addr[3]),
    .fill_data      (fill_data[3]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  tkr_part u_part_4 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .act_in_valid   (act_in_valid[4]),
    .act_in_data    (act_in_data[4]),
    .fp4_in_valid   (fp4_in_valid[4]),
    .fp4_in_last    (fp4_in_last[4]),
    .fp4_in_data    (fp4_in_data[4]),
    .fp4_in_scale   (fp4_in_scale[4]),
    .cand_in_valid  (cand_in_valid[4]),
    .cand_in_value  (cand_in_value[4]),
    .cand_in_index  (cand_in_index[4]),
    .bank_in_data   (bank_in_data[4]),
    .act_out_valid  (act_out_valid[4]),
    .act_out_data   (act_out_data[4]),
    .fp4_out_valid  (fp4_out_valid[4]),
    .fp4_out_last   (fp4_out_last[4]),
    .fp4_out_data   (fp4_out_data[4]),
    .fp4_out_scale  (fp4_out_scale[4]),
    .cand_out_valid (cand_out_valid[4]),
    .cand_out_value (cand_out_value[4]),
    .cand_out_index (cand_out_index[4]),
    .bank_out_data  (bank_out_data[4]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[4]),
    .rd_valid       (rd_valid[4]),
    .rd_row         (rd_row[4]),
    .fill_valid     (fill_valid[4]),
    .fill_addr      (fill_addr[4]),
    .fill_data      (fill_data[4]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  tkr_part u_part_5 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .act_in_valid   (act_in_valid[5]),
    .act_in_data    (act_in_data[5]),
    .fp4_in_valid   (fp4_in_valid[5]),
    .fp4_in_last    (fp4_in_last[5]),
    .fp4_in_data    (fp4_in_data[5]),
    .fp4_in_scale   (fp4_in_scale[5]),
    .cand_in_valid  (cand_in_valid[5]),
    .cand_in_value  (cand_in_value[5]),
    .cand_in_index  (cand_in_index[5]),
    .bank_in_data   (bank_in_data[5]),
    .act_out_valid  (act_out_valid[5]),
    .act_out_data   (act_out_data[5]),
    .fp4_out_valid  (fp4_out_valid[5]),
    .fp4_out_last   (fp4_out_last[5]),
    .fp4_out_data   (fp4_out_data[5]),
    .fp4_out_scale  (fp4_out_scale[5]),
    .cand_out_valid (cand_out_valid[5]),
    .cand_out_value (cand_out_value[5]),
    .cand_out_index (cand_out_index[5]),
    .bank_out_data  (bank_out_data[5]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[5]),
    .rd_valid       (rd_valid[5]),
    .rd_row         (rd_row[5]),
    .fill_valid     (fill_valid[5]),
    .fill_addr      (fill_addr[5]),
    .fill_data      (fill_data[5]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  tkr_part u_part_6 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .act_in_valid   (act_in_valid[6]),
    .act_in_data    (act_in_data[6]),
    .fp4_in_valid   (fp4_in_valid[6]),
    .fp4_in_last    (fp4_in_last[6]),
    .fp4_in_data    (fp4_in_data[6]),
    .fp4_in_scale   (fp4_in_scale[6]),
    .cand_in_valid  (cand_in_valid[6]),
    .cand_in_value  (cand_in_value[6]),
    .cand_in_index  (cand_in_index[6]),
    .bank_in_data   (bank_in_data[6]),
    .act_out_valid  (act_out_valid[6]),
    .act_out_data   (act_out_data[6]),
    .fp4_out_valid  (fp4_out_valid[6]),
    .fp4_out_last   (fp4_out_last[6]),
    .fp4_out_data   (fp4_out_data[6]),
    .fp4_out_scale  (fp4_out_scale[6]),
    .cand_out_valid (cand_out_valid[6]),
    .cand_out_value (cand_out_value[6]),
    .cand_out_index (cand_out_index[6]),
    .bank_out_data  (bank_out_data[6]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[6]),
    .rd_valid       (rd_valid[6]),
    .rd_row         (rd_row[6]),
    .fill_valid     (fill_valid[6]),
    .fill_addr      (fill_addr[6]),
    .fill_data      (fill_data[6]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  tkr_part u_part_7 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .act_in_valid   (act_in_valid[7]),
    .act_in_data    (act_in_data[7]),
    .fp4_in_valid   (fp4_in_valid[7]),
    .fp4_in_last    (fp4_in_last[7]),
    .fp4_in_data    (fp4_in_data[7]),
    .fp4_in_scale   (fp4_in_scale[7]),
    .cand_in_valid  (cand_in_valid[7]),
    .cand_in_value  (cand_in_value[7]),
    .cand_in_index  (cand_in_index[7]),
    .bank_in_data   (bank_in_data[7]),
    .act_out_valid  (act_out_valid[7]),
    .act_out_data   (act_out_data[7]),
    .fp4_out_valid  (fp4_out_valid[7]),
    .fp4_out_last   (fp4_out_last[7]),
    .fp4_out_data   (fp4_out_data[7]),
    .fp4_out_scale  (fp4_out_scale[7]),
    .cand_out_valid (cand_out_valid[7]),
    .cand_out_value (cand_out_value[7]),
    .cand_out_index (cand_out_index[7]),
    .bank_out_data  (bank_out_data[7]),
    .sel_valid      (sel_valid),
    .sel_count      (sel_count[7]),
    .rd_valid       (rd_valid[7]),
    .rd_row         (rd_row[7]),
    .fill_valid     (fill_valid[7]),
    .fill_addr      (fill_addr[7]),
    .fill_data      (fill_data[7]),
    .cfg_beats      (beats_station),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[17:16] = 2'b00;

  // Slots that leave the array unused
  logic unused_outputs;

  assign unused_outputs = ^{scan_in[17:16], act_out_valid[3], act_out_data[3], act_out_valid[7], act_out_data[7],
                            fp4_out_valid[7], fp4_out_last[7], cand_out_valid[7]};

  // --------------------------------------------------------------------------
  // Column 3 outputs by partition
  // --------------------------------------------------------------------------
  // Column 3's slot s carries partition 4 * row + 3 - s.
  logic [7:0][15:0]   cand_value;
  logic [7:0][8:0]    cand_index;
  logic [7:0][31:0]   beat_fp4_data;
  logic [7:0][7:0]    beat_fp4_scale;
  logic [15:0][127:0] bank_data;

  for (genvar p = 0; p < 8; p++) begin : g_east_slot
    localparam int EAST = 4 * (p / 4) + 3;
    localparam int SLOT = 3 - (p % 4);

    assign cand_value[p]         = cand_out_value[EAST][16 * SLOT +: 16];
    assign cand_index[p]         = cand_out_index[EAST][9 * SLOT +: 9];
    assign beat_fp4_data[p]      = fp4_out_data[EAST][32 * SLOT +: 32];
    assign beat_fp4_scale[p]     = fp4_out_scale[EAST][8 * SLOT +: 8];
    assign bank_data[2 * p]      = bank_out_data[EAST][256 * SLOT +: 128];
    assign bank_data[2 * p + 1]  = bank_out_data[EAST][256 * SLOT + 128 +: 128];
  end

  // --------------------------------------------------------------------------
  // Merge and side tile
  // --------------------------------------------------------------------------
  logic              slot_valid;
  logic [3:0]        slot_number;
  logic              slot_keep;
  logic [15:0]       slot_value;
  logic [11:0]       slot_channel;
  logic              gather_start;
  logic              select_done;
  logic [15:0][11:0] slot_channels;

  tkr_merge u_merge (
    .clk          (clk),
    .reset        (reset[3]),
    .scan_en      (scan_en),
    .cand_valid   (cand_out_valid[3][0]),
    .cand_value   (cand_value),
    .cand_index   (cand_index),
    .topk         (topk),
    .slot_valid   (slot_valid),
    .slot_number  (slot_number),
    .slot_keep    (slot_keep),
    .slot_value   (slot_value),
    .slot_channel (slot_channel),
    .gather_start (gather_start),
    .select_done  (select_done),
    .sel_valid    (sel_valid),
    .sel_count    (sel_count)
  );

  tkr_side u_side (
    .clk           (clk),
    .reset         (reset[3]),
    .reset_early   (reset_early[3]),
    .scan_en       (scan_en),
    .topk          (topk),
    .slot_valid    (slot_valid),
    .slot_number   (slot_number),
    .slot_keep     (slot_keep),
    .slot_value    (slot_value),
    .slot_channel  (slot_channel),
    .select_done   (select_done),
    .slot_channels (slot_channels),
    .side_valid    (side_valid),
    .side_count    (side_count),
    .side_value    (side_value),
    .side_index    (side_index)
  );

  // --------------------------------------------------------------------------
  // Gather and crossbar
  // --------------------------------------------------------------------------
  logic [3:0]      lane_valid;
  logic [3:0][3:0] lane_bank;
  logic [3:0]      lane_direct;
  logic [3:0]      group_mask;
  logic            group_last;
  logic [3:0]      next_mask;

  tkr_gather u_gather (
    .clk           (clk),
    .reset         (reset[3]),
    .scan_en       (scan_en),
    .start         (gather_start),
    .topk          (topk),
    .slot_channels (slot_channels),
    .rd_valid      (rd_valid),
    .rd_row        (rd_row),
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_direct   (lane_direct),
    .group_mask    (group_mask),
    .group_last    (group_last),
    .next_mask     (next_mask)
  );

  tkr_xbar u_xbar (
    .clk         (clk),
    .reset       (reset[3]),
    .reset_early (reset_early[3]),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_bank   (lane_bank),
    .lane_direct (lane_direct),
    .group_mask  (group_mask),
    .group_last  (group_last),
    .next_mask   (next_mask),
    .bank_data   (bank_data),
    .row_valid   (row_valid),
    .row_last    (row_last),
    .row_data    (row_data)
  );

  // --------------------------------------------------------------------------
  // FP4 output
  // --------------------------------------------------------------------------
  tkr_fp4_out u_fp4_out (
    .clk         (clk),
    .reset_early (reset_early[3]),
    .scan_en     (scan_en),
    .beat_valid  (fp4_out_valid[3][0]),
    .beat_last   (fp4_out_last[3][0]),
    .beat_data   (beat_fp4_data),
    .beat_scale  (beat_fp4_scale),
    .fp4_valid   (fp4_valid),
    .fp4_last    (fp4_last),
    .fp4_flush   (fp4_flush),
    .fp4_data    (fp4_data),
    .fp4_scale   (fp4_scale)
  );

endmodule
