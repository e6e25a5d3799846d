// ============================================================================
// tkr_regs.sv
// Register block with stop and start handshake
// ============================================================================
module tkr_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  // Status from the west cluster and the fill path
  input  logic        running,
  input  logic        stop_done,
  input  logic        framing_event,
  // Settings and commands
  output logic        stopped,
  output logic        mode_load,
  output logic [4:0]  topk,
  output logic [6:0]  beats,
  output logic        start_cmd,
  output logic        stop_cmd
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------
  localparam logic [5:0]  WORD_CONTROL = 6'd0;
  localparam logic [5:0]  WORD_MODE    = 6'd1;
  localparam logic [5:0]  WORD_TOPK    = 6'd2;
  localparam logic [5:0]  WORD_LENGTH  = 6'd3;
  localparam logic [5:0]  WORD_STATUS  = 6'd4;
  localparam logic [5:0]  WORD_ERRORS  = 6'd5;

  localparam logic [4:0]  TOPK_RESET   = 5'd16;
  localparam logic [12:0] LENGTH_RESET = 13'd4096;

  // The last token's final FP4 beat leaves 105 edges after its last input
  // beat (FP4 latency 42 and 63 more beats), and the stop acknowledgement
  // takes two edges to get here.
  localparam logic [6:0]  DRAIN_LAST   = 7'd110;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Decode stage
  // --------------------------------------------------------------------------
  // Address and value checks are registered before the response, so the
  // response takes three edges from the request.
  logic        decoded_q;
  logic        dec_write_q;
  logic [5:0]  dec_word_q;
  logic        dec_mapped_q;
  logic        dec_start_q;
  logic        dec_stop_q;
  logic        dec_mode_ok_q;
  logic        dec_topk_ok_q;
  logic        dec_length_ok_q;
  logic [12:0] dec_value_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_q <= 1'b0;
    end else begin
      decoded_q <= req_q;
    end
  end

  always_ff @(posedge clk) begin
    dec_write_q     <= write_q;
    dec_word_q      <= addr_q[7:2];
    dec_mapped_q    <= (addr_q[1:0] == 2'd0) & (addr_q[7:2] <= WORD_ERRORS);
    dec_start_q     <= (wdata_q == 32'd1);
    dec_stop_q      <= (wdata_q == 32'd2);
    dec_mode_ok_q   <= (wdata_q[31:1] == 31'd0);
    dec_topk_ok_q   <= (wdata_q[31:5] == 27'd0) & (wdata_q[4:0] >= 5'd4) & (wdata_q[4:0] <= 5'd16);
    dec_length_ok_q <= (wdata_q[31:13] == 19'd0) & (wdata_q[7:0] == 8'd0)
                     & (wdata_q[12:0] >= 13'd2048) & (wdata_q[12:0] <= 13'd4096);
    dec_value_q     <= wdata_q[12:0];
  end

  // The decoded request stays valid for three cycles after the response
  // is loaded, because the host only drops it at the completing edge.
  logic ack_hold_q;
  logic ack_hold_late_q;
  logic serve;

  assign serve = decoded_q & !reg_ack & !ack_hold_q & !ack_hold_late_q;

  // --------------------------------------------------------------------------
  // Load ready copy
  // --------------------------------------------------------------------------
  // Own copy of the fill path's wfill_ready register, equal in every cycle.
  // The port flop sits at the north pin, far from here, and keep stops
  // synthesis from merging the two.
  logic load_ready;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_early) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= stopped & mode_load;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic        error;
  logic [31:0] read_data;
  logic        framing_q;
  logic [12:0] length;

  always_comb begin
    error = 1'b0;
    if (!dec_mapped_q) begin
      error = 1'b1;
    end else if (dec_write_q) begin
      case (dec_word_q)
        WORD_CONTROL: error = !((dec_start_q & stopped) | dec_stop_q);
        WORD_MODE:    error = !(dec_mode_ok_q & stopped);
        WORD_TOPK:    error = !(dec_topk_ok_q & stopped);
        WORD_LENGTH:  error = !(dec_length_ok_q & stopped);
        WORD_STATUS:  error = 1'b1;
        default:      error = 1'b0;
      endcase
    end
  end

  always_comb begin
    read_data = 32'd0;
    case (dec_word_q)
      WORD_MODE:   read_data = {31'd0, mode_load};
      WORD_TOPK:   read_data = {27'd0, topk};
      WORD_LENGTH: read_data = {19'd0, length};
      WORD_STATUS: read_data = {29'd0, load_ready, running, stopped};
      WORD_ERRORS: read_data = {31'd0, framing_q};
      default:     read_data = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_early) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= serve;
      reg_error <= serve & error;
      reg_rdata <= (serve & !dec_write_q & !error) ? read_data : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_hold_q      <= 1'b0;
      ack_hold_late_q <= 1'b0;
    end else begin
      ack_hold_q      <= reg_ack;
      ack_hold_late_q <= ack_hold_q;
    end
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic write_ok;

  assign write_ok = serve & dec_write_q & !error;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_load <= 1'b0;
      topk      <= TOPK_RESET;
      length    <= LENGTH_RESET;
    end else if (write_ok) begin
      case (dec_word_q)
        WORD_CONTROL: mode_load <= mode_load & !dec_start_q;
        WORD_MODE:    mode_load <= dec_value_q[0];
        WORD_TOPK:    topk      <= dec_value_q[4:0];
        WORD_LENGTH:  length    <= dec_value_q;
        default:      ;
      endcase
    end
  end

  // Framing error, sticky, write one to clear
  logic framing_clear;

  assign framing_clear = write_ok & (dec_word_q == WORD_ERRORS) & dec_value_q[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_q <= 1'b0;
    end else begin
      framing_q <= (framing_q & !framing_clear) | framing_event;
    end
  end

  assign beats = length[12:6];

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  logic       stopping_q;
  logic [6:0] drain_q;
  logic       start_ok;
  logic       stop_ok;

  assign start_ok = write_ok & (dec_word_q == WORD_CONTROL) & dec_start_q;
  assign stop_ok  = write_ok & (dec_word_q == WORD_CONTROL) & dec_stop_q & !stopped & !stopping_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stopped    <= 1'b1;
      stopping_q <= 1'b0;
      drain_q    <= 7'd0;
      start_cmd  <= 1'b0;
      stop_cmd   <= 1'b0;
    end else begin
      start_cmd <= start_ok;
      stop_cmd  <= stop_ok;
      if (start_ok) begin
        stopped <= 1'b0;
      end
      if (stop_ok) begin
        stopping_q <= 1'b1;
      end

      // Drain after the west cluster has stopped
      if (stopping_q && stop_done) begin
        drain_q <= 7'd1;
      end else if (drain_q == DRAIN_LAST) begin
        drain_q    <= 7'd0;
        stopping_q <= 1'b0;
        stopped    <= 1'b1;
      end else if (drain_q != 7'd0) begin
        drain_q <= drain_q + 7'd1;
      end
    end
  end

endmodule
