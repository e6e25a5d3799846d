// ============================================================================
// tkr_fill.sv
// Weight fill entry register and station tree
// ============================================================================
module tkr_fill (
  input  logic                clk,
  input  logic                reset,
  input  logic                reset_early,
  input  logic                scan_en,
  // North port
  input  logic                wfill_valid,
  input  logic [11:0]         wfill_addr,
  input  logic [127:0]        wfill_data,
  output logic                wfill_ready,
  // Run state
  input  logic                stopped,
  input  logic                mode_load,
  output logic                fill_idle,
  // Partition fill ports
  output logic [7:0]          fill_valid,
  output logic [7:0][8:0]     fill_addr,
  output logic [7:0][127:0]   fill_data
);

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Port flop at the north pin. The register block keeps an equal copy for
  // STATUS, and keep stops synthesis from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_early) begin
      wfill_ready <= 1'b0;
    end else begin
      wfill_ready <= stopped & mode_load;
    end
  end

  // --------------------------------------------------------------------------
  // Entry register at the north edge
  // --------------------------------------------------------------------------
  logic         accept;
  logic         entry_valid_q;
  logic [11:0]  entry_addr_q;
  logic [127:0] entry_data_q;
  logic         entry_clk;

  assign accept = wfill_valid & wfill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= accept;
    end
  end

  tkr_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_addr_q <= wfill_addr;
    entry_data_q <= wfill_data;
  end

  // --------------------------------------------------------------------------
  // Station tree
  // --------------------------------------------------------------------------
  // Station 0 serves columns 0 and 1, station 1 columns 2 and 3. Each keeps
  // one valid per partition, decoded from the channel's partition bits.
  logic [2:0]        entry_part;
  logic [8:0]        entry_row;
  logic [7:0]        station_valid_q;
  logic [1:0][8:0]   station_addr_q;
  logic [1:0][127:0] station_data_q;
  logic [1:0]        station_clk;
  logic [1:0]        station_load;
  logic              tail_valid_q;

  assign entry_part = entry_addr_q[5:3];
  assign entry_row  = {entry_addr_q[0], entry_addr_q[11:6], entry_addr_q[2:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid_q <= 8'd0;
      tail_valid_q    <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        station_valid_q[p] <= entry_valid_q & (entry_part == 3'(p));
      end
      tail_valid_q <= |station_valid_q;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_station
    assign station_load[s] = entry_valid_q & (entry_part[1] == 1'(s));

    tkr_clock_gate u_station_gate (
      .clk       (clk),
      .enable    (station_load[s]),
      .scan_en   (scan_en),
      .gated_clk (station_clk[s])
    );

    always_ff @(posedge station_clk[s]) begin
      station_addr_q[s] <= entry_row;
      station_data_q[s] <= entry_data_q;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_part
    localparam int STATION = (p % 4) / 2;

    assign fill_valid[p] = station_valid_q[p];
    assign fill_addr[p]  = station_addr_q[STATION];
    assign fill_data[p]  = station_data_q[STATION];
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  // The tail bit covers the partition's own fill station, whose write lands
  // one edge after it registers the beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_idle <= 1'b0;
    end else begin
      fill_idle <= !wfill_ready & !entry_valid_q & !(|station_valid_q) & !tail_valid_q;
    end
  end

endmodule
