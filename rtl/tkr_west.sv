// ============================================================================
// tkr_west.sv
// West cluster: token framing and stream control
// ============================================================================
module tkr_west (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  // West port
  input  logic          act_valid,
  input  logic          act_first,
  input  logic [1023:0] act_data,
  output logic          act_ready,
  // West station, to column 0
  output logic          beat_valid,
  output logic [1023:0] beat_data,
  // Run control
  input  logic          start,
  input  logic          stop,
  input  logic          fill_idle,
  input  logic [5:0]    last_beat,
  output logic          running,
  output logic          stop_done,
  output logic          framing_error
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // One flop per state, idle when none is set. The pad flop also selects the
  // zero beat, so the 1024-bit gate is driven straight from a register.
  logic       wait_q;
  logic       sync_q;
  logic       framed_q;
  logic       pad_q;
  logic [5:0] count_q;
  logic       start_q;
  logic       stop_q;
  logic       stop_pending_q;
  logic [5:0] last_beat_q;

  logic       idle;
  logic       count_zero;
  logic       count_last;
  logic [5:0] count_step;
  logic       take;
  logic       keep_sync;
  logic       keep_framed;

  logic       wait_d;
  logic       sync_d;
  logic       framed_d;
  logic       pad_d;
  logic [5:0] count_d;
  logic       error_d;
  logic       open_d;
  logic       stop_now;
  logic       halt;

  assign idle        = !(wait_q | sync_q | framed_q | pad_q);
  assign count_zero  = (count_q == 6'd0);
  assign count_last  = (count_q == last_beat_q);
  assign count_step  = count_last ? 6'd0 : count_q + 6'd1;
  assign take        = act_valid & act_ready;
  assign keep_sync   = sync_q & act_first;
  assign keep_framed = framed_q & (act_first == count_zero);

  // --------------------------------------------------------------------------
  // Beat to the west station
  // --------------------------------------------------------------------------
  logic          beat_take;
  logic [1023:0] beat_next;

  assign beat_take = (act_ready & pad_q) | (take & (keep_sync | keep_framed));
  assign beat_next = act_data & {1024{!pad_q}};

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  always_comb begin
    wait_d   = wait_q;
    sync_d   = sync_q;
    framed_d = framed_q;
    pad_d    = pad_q;
    count_d  = count_q;
    error_d  = 1'b0;

    // Start, after the fill pipeline has drained
    if (idle && start_q) begin
      wait_d = !fill_idle;
      sync_d = fill_idle;
    end
    if (wait_q && fill_idle) begin
      wait_d = 1'b0;
      sync_d = 1'b1;
    end

    // Search for a first beat
    if (sync_q && take && act_first) begin
      sync_d   = 1'b0;
      framed_d = 1'b1;
      count_d  = 6'd1;
    end

    // Framed beats
    if (framed_q && take) begin
      if (count_zero && !act_first) begin
        framed_d = 1'b0;
        sync_d   = 1'b1;
        error_d  = 1'b1;
      end else if (!count_zero && act_first) begin
        framed_d = 1'b0;
        pad_d    = 1'b1;
        error_d  = 1'b1;
      end else begin
        count_d = count_step;
      end
    end

    // Zero beats up to the token length
    if (pad_q) begin
      count_d = count_step;
      if (count_last) begin
        pad_d  = 1'b0;
        sync_d = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stop rule
  // --------------------------------------------------------------------------
  // A stop waits for the first edge after which no token is open.
  assign open_d   = pad_d | (framed_d & (count_d != 6'd0));
  assign stop_now = stop_q | stop_pending_q;
  assign halt     = stop_now & !open_d;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // The last beat number arrives from the register block across the die and
  // is registered here before the compare. LENGTH changes only while
  // stopped, long before a START reaches this cluster.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_beat_q <= 6'd63;
    end else begin
      last_beat_q <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_q         <= 1'b0;
      sync_q         <= 1'b0;
      framed_q       <= 1'b0;
      pad_q          <= 1'b0;
      count_q        <= 6'd0;
      start_q        <= 1'b0;
      stop_q         <= 1'b0;
      stop_pending_q <= 1'b0;
      stop_done      <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      wait_q         <= wait_d & !halt;
      sync_q         <= sync_d & !halt;
      framed_q       <= framed_d & !halt;
      pad_q          <= pad_d & !halt;
      count_q        <= count_d;
      start_q        <= start;
      stop_q         <= stop;
      stop_pending_q <= stop_now & !halt;
      stop_done      <= halt;
      framing_error  <= error_d;
    end
  end

  // act_ready is a port register and clears with the early reset
  always_ff @(posedge clk) begin
    if (reset_early) begin
      act_ready <= 1'b0;
    end else begin
      act_ready <= (sync_d | framed_d | pad_d) & !halt;
    end
  end

  assign running = sync_q | framed_q | pad_q;

  // --------------------------------------------------------------------------
  // West station
  // --------------------------------------------------------------------------
  // A beat taken at edge e is registered here at edge e and in column 0 at
  // edge e + 1, so the port's input budget and the framing logic end at a
  // top register. The data flops load every cycle and column 0 ignores them
  // while beat_valid is low. They have no clock gate because a gate's enable
  // would come from act_valid through the framing logic and need its setup
  // before the gate's early clock (r21's first tree missed it by 83 ps).
  always_ff @(posedge clk) begin
    beat_data <= beat_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

endmodule
