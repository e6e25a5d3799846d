// ============================================================================
// tkr_readback.sv
// Activation ring, readback and zero mask
// ============================================================================

module tkr_readback
  import tkr_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,
  input  logic [BEATS_WIDTH-1:0]                            cfg_beats,

  input  logic                                              beat_valid,
  input  logic                                              beat_first,
  input  logic                                              beat_last,
  input  logic [SLICE_WIDTH-1:0]                            beat_data,

  input  logic                                              sel_valid,
  input  logic [COUNT_WIDTH-1:0]                            sel_count,
  input  logic [1:0][LIST_DEPTH-1:0][LOCAL_INDEX_WIDTH-1:0] shadow_index,

  output logic                                              read_valid,
  output logic                                              read_last,
  output logic [1:0]                                        read_position,
  output logic [LANES-1:0]                                  read_selected,
  output logic [LANES-1:0][11:0]                            read_fields
);

  // Stage A loads 27 edges after the token's last beat, and the ring reads
  // at the next edge.
  localparam int START_DELAY = 25;

  // --------------------------------------------------------------------------
  // Ring write
  // --------------------------------------------------------------------------
  logic [RING_ADDRESS_WIDTH-1:0]      write_address;
  logic                               write_parity;
  logic [1:0][RING_ADDRESS_WIDTH-1:0] base_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      write_parity <= 1'b0;
    end else if (beat_valid) begin
      write_address <= write_address + 1'b1;
      write_parity <= write_parity ^ beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      base_address[write_parity] <= write_address;
    end
  end

  // --------------------------------------------------------------------------
  // Start delay
  // --------------------------------------------------------------------------
  logic       waiting;
  logic [4:0] wait_count;
  logic       start;

  assign start = waiting && wait_count == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      wait_count <= '0;
    end else if (beat_valid && beat_last) begin
      waiting <= 1'b1;
      wait_count <= 5'(START_DELAY);
    end else if (waiting) begin
      waiting <= wait_count != '0;
      wait_count <= wait_count - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: read address
  // --------------------------------------------------------------------------
  logic                          valid_a;
  logic [RING_ADDRESS_WIDTH-1:0] address_a;
  logic [BEAT_WIDTH-1:0]         beat_a;
  logic                          last_a;
  logic                          parity_a;
  logic                          start_parity;

  assign last_a = BEATS_WIDTH'(beat_a) + 1'b1 == cfg_beats;

  // A start can fall on the last read of the previous token.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a <= 1'b0;
      start_parity <= 1'b0;
    end else if (start) begin
      valid_a <= 1'b1;
      start_parity <= !start_parity;
    end else if (last_a) begin
      valid_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address_a <= base_address[start_parity];
      beat_a <= '0;
      parity_a <= start_parity;
    end else if (valid_a) begin
      address_a <= address_a + 1'b1;
      beat_a <= beat_a + 1'b1;
    end
  end

  logic [SLICE_WIDTH-1:0] ring_data;

  tkr_ring_ram u_ring (
    .clk           (clk),
    .write_enable  (beat_valid),
    .write_address (write_address),
    .write_data    (beat_data),
    .read_enable   (valid_a),
    .read_address  (address_a),
    .read_data     (ring_data)
  );

  // --------------------------------------------------------------------------
  // Stage R: ring read
  // --------------------------------------------------------------------------
  logic                  valid_r;
  logic [BEAT_WIDTH-1:0] beat_r;
  logic                  last_r;
  logic                  parity_r;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    beat_r <= beat_a;
    last_r <= last_a;
    parity_r <= parity_a;
  end

  // --------------------------------------------------------------------------
  // Selection counts per token parity
  // --------------------------------------------------------------------------
  logic                        sel_parity;
  logic [1:0][COUNT_WIDTH-1:0] count_by_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      sel_parity <= 1'b0;
    end else if (sel_valid) begin
      sel_parity <= !sel_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      count_by_parity[sel_parity] <= sel_count;
    end
  end

  // --------------------------------------------------------------------------
  // Zero mask of the beat being read
  // --------------------------------------------------------------------------
  // The mask is found for both token parities, and parity_r selects one of
  // the two. Selecting the shadow list first gave parity_r about 150 loads,
  // which the flow drove through five buffers in a row. A count registered
  // at the same edge as the first read is taken from the sel station
  // directly.
  logic [1:0][LANES-1:0] mask_by_parity;
  logic [LANES-1:0]      mask_r;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [COUNT_WIDTH-1:0]           count_p;
    logic [LIST_DEPTH-1:0][LANES-1:0] entry_hit;

    assign count_p = (sel_valid && sel_parity == 1'(p)) ? sel_count : count_by_parity[p];

    for (genvar j = 0; j < LIST_DEPTH; j++) begin : g_entry
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign entry_hit[j][l] = COUNT_WIDTH'(j) < count_p && shadow_index[p][j] == {beat_r, LANE_WIDTH'(l)};
      end
    end

    always_comb begin
      mask_by_parity[p] = '0;
      for (int j = 0; j < LIST_DEPTH; j++) begin
        mask_by_parity[p] = mask_by_parity[p] | entry_hit[j];
      end
    end
  end

  assign mask_r = mask_by_parity[parity_r];

  // --------------------------------------------------------------------------
  // Stage E0: read data and mask
  // --------------------------------------------------------------------------
  // Each lane keeps sign, exponent, the two upper mantissa bits and a sticky
  // bit, which is all the rounding needs.
  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= valid_r;
    end
  end

  tkr_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid_r),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_last <= last_r;
    read_position <= beat_r[1:0];
    read_selected <= mask_r;
    for (int l = 0; l < LANES; l++) begin
      read_fields[l] <= {ring_data[16*l+15 -: 11], |ring_data[16*l+4 -: 5]};
    end
  end

endmodule
