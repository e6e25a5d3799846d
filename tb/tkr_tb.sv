// =============================================================================
// tkr_tb.sv  Self-checking testbench of tkr_top
// =============================================================================

`timescale 1ns/1ps

module tkr_tb;

  // ---------------------------------------------------------------------------
  // Bench limits and specification figures
  // ---------------------------------------------------------------------------

  localparam int STREAM_LINES  = 4096;
  localparam int TOKEN_LINES   = 128;
  localparam int FP4_LINES     = 4096;
  localparam int WEIGHT_ROWS   = 4096;
  localparam int HISTORY       = 256;

  localparam int FP4_LATENCY   = 42;
  localparam int GATHER_FIRST  = 28;
  localparam int GATHER_TO_ROW = 7;
  localparam int ROW_LIMIT     = 52;
  localparam int START_LIMIT   = 16;
  localparam int STOPPED_LIMIT = 128;
  localparam int STOP_DELAY    = 2;
  localparam int RESET_MIN     = 4;
  localparam int RESET_DELAY   = 4;

  localparam int STATUS_LAG    = 3;
  localparam int FILL_LAG      = 4;
  localparam int ACK_LIMIT     = 8;
  localparam int FILL_SETTLE   = 16;
  localparam int ERROR_LIMIT   = 30;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_MODE    = 8'h04;
  localparam logic [7:0] ADDR_TOPK    = 8'h08;
  localparam logic [7:0] ADDR_LENGTH  = 8'h0C;
  localparam logic [7:0] ADDR_STATUS  = 8'h10;
  localparam logic [7:0] ADDR_ERRORS  = 8'h14;

  localparam logic [31:0] CONTROL_START = 32'd1;
  localparam logic [31:0] CONTROL_STOP  = 32'd2;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          act_valid = 1'b0;
  logic          act_first = 1'b0;
  logic [1023:0] act_data = '0;
  wire           act_ready;

  logic          wfill_valid = 1'b0;
  logic [11:0]   wfill_addr = '0;
  logic [127:0]  wfill_data = '0;
  wire           wfill_ready;

  wire           fp4_valid;
  wire           fp4_last;
  wire           fp4_flush;
  wire  [255:0]  fp4_data;
  wire  [63:0]   fp4_scale;
  wire           side_valid;
  wire  [4:0]    side_count;
  wire  [255:0]  side_value;
  wire  [191:0]  side_index;
  wire  [3:0]    row_valid;
  wire           row_last;
  wire  [511:0]  row_data;

  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire           reg_ack;
  wire           reg_error;
  wire  [31:0]   reg_rdata;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [17:0]   scan_in = '0;
  wire  [17:0]   scan_out;

  tkr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_first   (act_first),
    .act_data    (act_data),
    .wfill_valid (wfill_valid),
    .wfill_ready (wfill_ready),
    .wfill_addr  (wfill_addr),
    .wfill_data  (wfill_data),
    .fp4_valid   (fp4_valid),
    .fp4_last    (fp4_last),
    .fp4_flush   (fp4_flush),
    .fp4_data    (fp4_data),
    .fp4_scale   (fp4_scale),
    .side_valid  (side_valid),
    .side_count  (side_count),
    .side_value  (side_value),
    .side_index  (side_index),
    .row_valid   (row_valid),
    .row_last    (row_last),
    .row_data    (row_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_error   (reg_error),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock and run settings
  // ---------------------------------------------------------------------------

  real   period_ns = 0.888889;
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888889;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Pseudo-random source
  // ---------------------------------------------------------------------------

  // The bench keeps its own generator so that a run repeats exactly whatever
  // the simulator does with $urandom.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [1023:0] random_beat();
    logic [1023:0] word;
    for (int i = 0; i < 32; i++) begin
      word[32*i +: 32] = random32();
    end
    return word;
  endfunction

  function automatic logic [127:0] random_row();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------------------
  // Failures and verdict
  // ---------------------------------------------------------------------------

  int edge_now = 0;
  int error_count = 0;
  int cycle_limit = 40000;

  int fp4_latency_max = -1;
  int fp4_latency_min = 1000;
  int row_latency_max = -1;
  int tokens_checked = 0;
  int beats_taken = 0;
  int first_beat_edge = -1;
  int last_beat_edge = -1;
  bit print_throughput = 1'b0;

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, edge_now, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL test=%s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  task automatic finish_bench();
    real channels;

    if (outputs_pending()) begin
      fail("the run ended with outputs still due");
    end
    if (tokens_checked > 0 && fp4_latency_max >= 0) begin
      $display("FIGURE fp4_latency_cycles %0d", fp4_latency_max);
      $display("FIGURE row_latency_cycles %0d", row_latency_max);
    end
    if (print_throughput && last_beat_edge >= first_beat_edge && first_beat_edge >= 0) begin
      channels = real'(beats_taken * 64) / real'(last_beat_edge - first_beat_edge + 1);
      $display("FIGURE channels_per_cycle %0.3f", $floor(channels * 1000.0) / 1000.0);
    end
    $display("test=%s: %0d tokens checked, FP4 latency %0d..%0d, row latency up to %0d, %0d cycles",
             test_name, tokens_checked, fp4_latency_min, fp4_latency_max, row_latency_max, edge_now);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0]   params_mem  [8];
  logic [1027:0] stream_mem  [STREAM_LINES];
  logic [31:0]   tokens_mem  [TOKEN_LINES];
  logic [455:0]  side_mem    [TOKEN_LINES];
  logic [323:0]  fp4_mem     [FP4_LINES];
  logic [127:0]  file_weights[WEIGHT_ROWS];
  int            token_of_start[STREAM_LINES];

  string case_name = "";
  int    case_k = 0;
  int    case_length = 0;
  int    case_beats = 0;
  int    stream_count = 0;
  int    token_count = 0;

  function automatic int token_first(int token);
    return int'(tokens_mem[token][31:16]);
  endfunction

  function automatic int token_end(int token);
    return int'(tokens_mem[token][15:0]);
  endfunction

  function automatic int side_k(int token);
    return int'(side_mem[token][455:448]);
  endfunction

  function automatic int side_channel(int token, int slot);
    return int'(side_mem[token][12*slot +: 12]);
  endfunction

  task automatic load_case(string name);
    string folder;

    folder = {case_root, "/", name};
    for (int i = 0; i < 8; i++) begin
      params_mem[i] = '0;
    end
    $readmemh({folder, "/params.hex"}, params_mem);
    case_name = name;
    case_k = int'(params_mem[0]);
    case_length = int'(params_mem[1]);
    case_beats = case_length / 64;
    stream_count = int'(params_mem[2]);
    token_count = int'(params_mem[3]);
    if (case_k < 4 || case_k > 16 || case_beats < 32 || case_beats > 64 || stream_count < 1
        || stream_count > STREAM_LINES || token_count < 1 || token_count > TOKEN_LINES
        || int'(params_mem[4]) != token_count * case_beats || int'(params_mem[4]) > FP4_LINES) begin
      $display("BENCH FAIL test=%s case %s has unusable parameters in %s/params.hex", test_name, name, folder);
      $finish;
    end

    $readmemh({folder, "/stream.hex"}, stream_mem, 0, stream_count - 1);
    $readmemh({folder, "/tokens.hex"}, tokens_mem, 0, token_count - 1);
    $readmemh({folder, "/side.hex"}, side_mem, 0, token_count - 1);
    $readmemh({folder, "/fp4.hex"}, fp4_mem, 0, token_count * case_beats - 1);
    $readmemh({folder, "/weights.hex"}, file_weights);

    for (int i = 0; i < STREAM_LINES; i++) begin
      token_of_start[i] = -1;
    end
    for (int n = 0; n < token_count; n++) begin
      if (token_first(n) >= stream_count || side_k(n) != case_k) begin
        $display("BENCH FAIL test=%s case %s token %0d does not match its stream or k", test_name, name, n);
        $finish;
      end
      token_of_start[token_first(n)] = n;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Weight rows written by the bench
  // ---------------------------------------------------------------------------

  logic [127:0] weight_model[WEIGHT_ROWS];
  bit           weight_known[WEIGHT_ROWS];
  int           weight_edge[WEIGHT_ROWS];

  initial begin
    for (int i = 0; i < WEIGHT_ROWS; i++) begin
      weight_model[i] = '0;
      weight_known[i] = 1'b0;
      weight_edge[i] = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected east outputs
  // ---------------------------------------------------------------------------

  typedef struct {
    int edge0;
    int token;
    int beat;
  } fp4_item_t;

  typedef struct {
    int edge0;
    int token;
    int group;
    int due;
  } row_item_t;

  fp4_item_t fp4_queue[$];
  fp4_item_t side_queue[$];
  row_item_t row_queue[$];

  function automatic bit outputs_pending();
    return fp4_queue.size() != 0 || side_queue.size() != 0 || row_queue.size() != 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state of the unit
  // ---------------------------------------------------------------------------

  typedef enum int {PH_POWERUP, PH_ENTRY, PH_RESET, PH_RUN} phase_t;
  typedef enum int {W_IDLE, W_START, W_SYNC, W_FRAMED, W_PAD} west_t;
  typedef enum int {S_STOPPED, S_RUNNING, S_DRAIN, S_SETTLE} stop_t;

  phase_t phase = PH_POWERUP;
  int     low_run = 0;
  int     entry_edge = -1;
  int     release_edge = -1;
  int     flush_rise_edge = -1;
  int     flush_fall_edge = -1;
  int     reset_delay = -1;
  int     reset_count = 0;
  bit     check_enable = 1'b1;
  bit     enable_at_reset = 1'b0;

  west_t  west_state = W_IDLE;
  int     west_count = 0;
  int     west_beats = 64;
  int     token_first_index = -1;
  int     pad_cause = -1;
  int     stop_due = -1;
  int     start_edge = -1;
  int     ready_edge = -1;
  int     fall_edge = -1;
  int     pad_start_edge = -1;
  int     last_token_edge = -1;

  stop_t  stop_state = S_STOPPED;
  int     settle_edge = -1;

  logic [31:0] mode_reg = 32'd0;
  logic [31:0] topk_reg = 32'd16;
  logic [31:0] length_reg = 32'd4096;
  bit          framing_model = 1'b0;
  int          framing_edge = -1;
  int          fill_x_until = -1;

  // Status history: 0, 1, or 2 where either value is allowed
  int stopped_history[HISTORY];
  int running_history[HISTORY];
  int load_history[HISTORY];
  int framing_history[HISTORY];

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      stopped_history[i] = 2;
      running_history[i] = 2;
      load_history[i] = 2;
      framing_history[i] = 2;
    end
  end

  task automatic reset_model();
    west_state = W_IDLE;
    west_count = 0;
    token_first_index = -1;
    stop_due = -1;
    start_edge = -1;
    fall_edge = -1;
    stop_state = S_STOPPED;
    mode_reg = 32'd0;
    topk_reg = 32'd16;
    length_reg = 32'd4096;
    framing_model = 1'b0;
    fill_x_until = -1;
    fp4_queue.delete();
    side_queue.delete();
    row_queue.delete();
  endtask

  function automatic bit west_running();
    return west_state == W_SYNC || west_state == W_FRAMED || west_state == W_PAD;
  endfunction

  function automatic bit token_open();
    return (west_state == W_FRAMED && west_count != 0) || west_state == W_PAD;
  endfunction

  // ---------------------------------------------------------------------------
  // Upstream, fill and host models
  // ---------------------------------------------------------------------------

  typedef enum int {UP_FREE, UP_HOLD, UP_ON_ACK, UP_ON_READY} upstream_t;

  upstream_t up_mode = UP_HOLD;
  int        up_index = 0;
  int        up_end = 0;
  int        up_bubble = 0;
  int        up_ack_delay = 0;
  int        up_wait = -1;
  bit        up_random = 1'b0;
  bit        up_offer = 1'b0;
  int        up_offer_index = -1;
  logic [1023:0] up_offer_data = '0;
  bit        up_offer_first = 1'b0;
  int        accept_edge[STREAM_LINES];

  initial begin
    for (int i = 0; i < STREAM_LINES; i++) begin
      accept_edge[i] = -1;
    end
  end

  typedef struct {
    logic [11:0]  addr;
    logic [127:0] data;
  } fill_item_t;

  fill_item_t fill_queue[$];
  int         fill_bubble = 0;
  bit         fill_offer = 1'b0;
  fill_item_t fill_current;

  bit          host_pending = 1'b0;
  bit          host_active = 1'b0;
  bit          host_done = 1'b0;
  bit          host_write = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata = '0;
  bit          host_error = 1'b0;
  int          host_age = 0;
  bit          host_across_reset = 1'b0;
  int          host_rise_edge = -1;
  int          host_ack_edge = -1;
  int          last_ack_edge = -10;

  // ---------------------------------------------------------------------------
  // Drivers, half a cycle after each rising edge
  // ---------------------------------------------------------------------------

  // Scenario steps set these requests and the driver applies them. A write
  // to rst_n made inside a class method may not reach the test-mode reset
  // bypass until the next edge in a Verilator coverage build.
  bit reset_hold = 1'b1;
  bit test_hold = 1'b0;

  always @(negedge clk) begin
    rst_n = !reset_hold;
    test_mode = test_hold;
    drive_upstream();
    drive_fill();
    drive_host();
  end

  task automatic drive_upstream();
    bit go;

    go = 1'b0;
    if (!up_offer) begin
      if (up_random) begin
        go = random_below(100) < 75;
      end else if (up_index < up_end) begin
        case (up_mode)
          UP_FREE: begin
            go = random_below(100) >= up_bubble;
          end
          UP_ON_ACK: begin
            if (up_wait < 0 && reg_ack) begin
              up_wait = up_ack_delay;
            end else if (up_wait > 0) begin
              up_wait--;
            end
            go = up_wait == 0;
          end
          UP_ON_READY: begin
            go = act_ready;
          end
          default: begin
            go = 1'b0;
          end
        endcase
      end
      if (go) begin
        up_offer = 1'b1;
        if (up_random) begin
          up_offer_index = -1;
          up_offer_first = random_below(100) < 6;
          up_offer_data = random_beat();
        end else begin
          up_offer_index = up_index;
          up_offer_first = stream_mem[up_index][1024];
          up_offer_data = stream_mem[up_index][1023:0];
          if (up_mode != UP_FREE) begin
            up_mode = UP_FREE;
            up_wait = -1;
          end
        end
      end
    end

    if (up_offer) begin
      act_valid = 1'b1;
      act_first = up_offer_first;
      act_data = up_offer_data;
    end else begin
      act_valid = 1'b0;
      act_first = random32() % 2 == 1;
      act_data = random_beat();
    end
  endtask

  task automatic drive_fill();
    if (!fill_offer && fill_queue.size() != 0 && random_below(100) >= fill_bubble) begin
      fill_offer = 1'b1;
      fill_current = fill_queue[0];
    end
    if (fill_offer) begin
      wfill_valid = 1'b1;
      wfill_addr = fill_current.addr;
      wfill_data = fill_current.data;
    end else begin
      wfill_valid = 1'b0;
      wfill_addr = random32() % 4096;
      wfill_data = random_row();
    end
  endtask

  task automatic drive_host();
    if (!host_active && host_pending) begin
      host_active = 1'b1;
    end
    if (host_active) begin
      reg_req = 1'b1;
      reg_write = host_write;
      reg_addr = host_addr;
      reg_wdata = host_wdata;
    end else begin
      reg_req = 1'b0;
      reg_write = random32() % 2 == 1;
      reg_addr = random32() % 256;
      reg_wdata = random32();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Monitor at every rising edge
  // ---------------------------------------------------------------------------

  // Inputs are sampled as driven in the cycle that ends at this edge, and
  // outputs as loaded at the edge before.
  always @(posedge clk) begin
    edge_now++;
    track_reset();
    if (phase != PH_POWERUP) begin
      check_quiet_outputs();
      check_east();
      check_fill_ready();
      west_step();
      take_fill();
      host_step();
      track_stop();
      record_status();
    end
    if (edge_now > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_bench();
    end
  end

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------

  // The synchronizer is bypassed in test mode.
  function automatic int reset_stages();
    return test_mode ? RESET_DELAY - 2 : RESET_DELAY;
  endfunction

  task automatic track_reset();
    bit expect_flush;

    low_run = rst_n ? 0 : low_run + 1;
    if (phase != PH_RUN && rst_n && release_edge < 0) begin
      release_edge = edge_now;
    end

    case (phase)
      PH_POWERUP: begin
        // Judge nothing until the reset has reached every stage. The longer
        // path is waited for, because test_mode settles during this reset.
        if (low_run >= RESET_DELAY + 1) begin
          phase = PH_RESET;
          flush_rise_edge = edge_now;
          release_edge = -1;
          reset_model();
          if (!fp4_flush) begin
            fail("fp4_flush: expected 1 while rst_n is low, seen 0");
          end
        end
      end

      PH_RUN: begin
        if (fp4_flush) begin
          fail("fp4_flush: expected 0 outside reset, seen 1");
        end
        if (!rst_n) begin
          phase = PH_ENTRY;
          entry_edge = edge_now;
          release_edge = -1;
          reset_count++;
        end
      end

      PH_ENTRY: begin
        expect_flush = reset_delay >= 0 && edge_now >= entry_edge + reset_delay;
        if (fp4_flush != expect_flush && reset_delay >= 0) begin
          fail($sformatf("fp4_flush: expected %0d, seen %0d, %0d cycles after rst_n fell",
                         expect_flush, fp4_flush, edge_now - entry_edge));
        end
        if (fp4_flush) begin
          phase = PH_RESET;
          flush_rise_edge = edge_now;
        end
      end

      PH_RESET: begin
        if (!fp4_flush) begin
          if (release_edge < 0) begin
            fail("fp4_flush: fell while rst_n is still low");
          end else if (reset_delay < 0) begin
            reset_delay = edge_now - release_edge;
            if (reset_delay != reset_stages()) begin
              fail($sformatf("fp4_flush fell %0d cycles after rst_n rose, expected %0d",
                             reset_delay, reset_stages()));
            end
          end else if (edge_now - release_edge != reset_delay) begin
            fail($sformatf("fp4_flush fell %0d cycles after rst_n rose, expected %0d",
                           edge_now - release_edge, reset_delay));
          end
          phase = PH_RUN;
          flush_fall_edge = edge_now;
          reset_model();
          if (enable_at_reset) begin
            check_enable = 1'b1;
            enable_at_reset = 1'b0;
          end
        end else if (release_edge >= 0 && reset_delay >= 0 && edge_now - release_edge > reset_delay) begin
          fail($sformatf("fp4_flush: still high %0d cycles after rst_n rose", edge_now - release_edge));
        end
      end

      default: begin
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Outputs that must be quiet
  // ---------------------------------------------------------------------------

  task automatic check_quiet_outputs();
    if (!fp4_valid && (fp4_last || fp4_data != '0 || fp4_scale != '0)) begin
      fail($sformatf("fp4_valid low but fp4_last %0d fp4_scale %h fp4_data %h", fp4_last, fp4_scale, fp4_data));
    end
    if (!side_valid && (side_count != '0 || side_value != '0 || side_index != '0)) begin
      fail($sformatf("side_valid low but side_count %0d side_value %h side_index %h",
                     side_count, side_value, side_index));
    end
    if (row_valid == '0 && (row_last || row_data != '0)) begin
      fail($sformatf("row_valid 0 but row_last %0d row_data %h", row_last, row_data));
    end
    if (!reg_ack && (reg_error || reg_rdata != '0)) begin
      fail($sformatf("reg_ack low but reg_error %0d reg_rdata %h", reg_error, reg_rdata));
    end
    if (fp4_flush) begin
      if (act_ready) begin
        fail("act_ready: expected 0 while fp4_flush is high, seen 1");
      end
      if (wfill_ready) begin
        fail("wfill_ready: expected 0 while fp4_flush is high, seen 1");
      end
      if (reg_ack) begin
        fail("reg_ack: expected 0 while fp4_flush is high, seen 1");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // East outputs against the case
  // ---------------------------------------------------------------------------

  task automatic check_east();
    bit relaxed;
    bit quiet;

    // Outputs may still leave until fp4_flush rises.
    relaxed = phase == PH_ENTRY;
    quiet = phase == PH_RESET;

    if (quiet || !check_enable) begin
      if (quiet && (fp4_valid || side_valid || row_valid != '0)) begin
        fail($sformatf("fp4_valid %0d side_valid %0d row_valid %b during reset, expected all 0",
                       fp4_valid, side_valid, row_valid));
      end
    end else begin
      check_fp4(relaxed);
      check_side(relaxed);
      check_rows(relaxed);
    end

    if (phase == PH_RESET && edge_now == flush_rise_edge) begin
      fp4_queue.delete();
      side_queue.delete();
      row_queue.delete();
      forget_late_fills();
    end
  endtask

  task automatic check_fp4(bit relaxed);
    fp4_item_t item;
    logic [323:0] expected;
    int latency;

    if (fp4_valid) begin
      if (fp4_queue.size() == 0) begin
        fail($sformatf("fp4_valid: expected 0, seen 1 (no FP4 beat due), fp4_data %h", fp4_data));
        return;
      end
      item = fp4_queue.pop_front();
      expected = fp4_mem[item.token * case_beats + item.beat];
      latency = edge_now - 1 - item.edge0 - item.beat;
      if (latency != FP4_LATENCY) begin
        fail($sformatf("token %0d FP4 beat %0d left %0d cycles after its last input beat, expected %0d",
                       item.token, item.beat, latency, FP4_LATENCY));
      end
      if (item.beat == 0) begin
        fp4_latency_max = latency > fp4_latency_max ? latency : fp4_latency_max;
        fp4_latency_min = latency < fp4_latency_min ? latency : fp4_latency_min;
      end
      if (fp4_last != expected[320]) begin
        fail($sformatf("token %0d beat %0d fp4_last: expected %0d, seen %0d",
                       item.token, item.beat, expected[320], fp4_last));
      end
      if (fp4_scale != expected[319:256]) begin
        fail($sformatf("token %0d beat %0d fp4_scale: expected %h, seen %h",
                       item.token, item.beat, expected[319:256], fp4_scale));
      end
      if (fp4_data != expected[255:0]) begin
        fail($sformatf("token %0d beat %0d fp4_data: expected %h, seen %h",
                       item.token, item.beat, expected[255:0], fp4_data));
      end
    end else if (!relaxed && fp4_queue.size() != 0) begin
      item = fp4_queue[0];
      if (edge_now - 1 >= item.edge0 + FP4_LATENCY + item.beat) begin
        fail($sformatf("fp4_valid: expected 1 for token %0d beat %0d, seen 0", item.token, item.beat));
        void'(fp4_queue.pop_front());
      end
    end
  endtask

  task automatic check_side(bit relaxed);
    fp4_item_t item;
    logic [455:0] expected;
    int latency;

    if (side_valid) begin
      if (side_queue.size() == 0) begin
        fail($sformatf("side_valid: expected 0, seen 1 (no side tile due), side_index %h", side_index));
        return;
      end
      item = side_queue.pop_front();
      expected = side_mem[item.token];
      latency = edge_now - 1 - item.edge0;
      if (latency != FP4_LATENCY) begin
        fail($sformatf("token %0d side tile left %0d cycles after its last input beat, expected %0d",
                       item.token, latency, FP4_LATENCY));
      end
      if (side_count != expected[452:448]) begin
        fail($sformatf("token %0d side_count: expected %0d, seen %0d", item.token, expected[452:448], side_count));
      end
      if (side_value != expected[447:192]) begin
        fail($sformatf("token %0d side_value: expected %h, seen %h", item.token, expected[447:192], side_value));
      end
      if (side_index != expected[191:0]) begin
        fail($sformatf("token %0d side_index: expected %h, seen %h", item.token, expected[191:0], side_index));
      end
    end else if (!relaxed && side_queue.size() != 0) begin
      item = side_queue[0];
      if (edge_now - 1 >= item.edge0 + FP4_LATENCY) begin
        fail($sformatf("side_valid: expected 1 for token %0d, seen 0", item.token));
        void'(side_queue.pop_front());
      end
    end
  endtask

  task automatic check_rows(bit relaxed);
    row_item_t item;
    logic [3:0] valid_expected;
    logic [511:0] data_expected;
    bit last_expected;
    int k;
    int slot;
    int channel;
    int latency;

    if (row_valid != '0) begin
      if (row_queue.size() == 0) begin
        fail($sformatf("row_valid: expected 0, seen %b (no row group due)", row_valid));
        return;
      end
      item = row_queue.pop_front();
      k = side_k(item.token);
      valid_expected = '0;
      data_expected = '0;
      for (int lane = 0; lane < 4; lane++) begin
        slot = 4 * item.group + lane;
        if (slot < k) begin
          channel = side_channel(item.token, slot);
          valid_expected[lane] = 1'b1;
          data_expected[128*lane +: 128] = weight_model[channel];
          if (!weight_known[channel]) begin
            fail($sformatf("token %0d selects channel %0d, whose row the bench has not written", item.token, channel));
          end
        end
      end
      last_expected = 4 * item.group + 4 >= k;
      latency = edge_now - 1 - item.edge0;
      if (latency != item.due || latency > ROW_LIMIT) begin
        fail($sformatf("token %0d row group %0d left %0d cycles after its last input beat, expected %0d",
                       item.token, item.group, latency, item.due));
      end
      if (last_expected) begin
        row_latency_max = latency > row_latency_max ? latency : row_latency_max;
      end
      if (row_valid != valid_expected) begin
        fail($sformatf("token %0d row group %0d row_valid: expected %b, seen %b",
                       item.token, item.group, valid_expected, row_valid));
      end
      if (row_last != last_expected) begin
        fail($sformatf("token %0d row group %0d row_last: expected %0d, seen %0d",
                       item.token, item.group, last_expected, row_last));
      end
      if (row_data != data_expected) begin
        fail($sformatf("token %0d row group %0d row_data: expected %h, seen %h",
                       item.token, item.group, data_expected, row_data));
      end
    end else if (!relaxed && row_queue.size() != 0) begin
      item = row_queue[0];
      if (edge_now - 1 >= item.edge0 + item.due) begin
        fail($sformatf("row_valid: expected token %0d row group %0d %0d cycles after its last input beat, seen 0",
                       item.token, item.group, item.due));
        void'(row_queue.pop_front());
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // West port and framing
  // ---------------------------------------------------------------------------

  task automatic west_step();
    bit take;
    int index;

    take = act_valid && act_ready;
    index = up_offer_index;
    if (take && up_offer) begin
      up_offer = 1'b0;
      if (up_offer_index >= 0) begin
        accept_edge[up_offer_index] = edge_now;
        up_index = up_offer_index + 1;
      end
    end

    if (phase != PH_RUN) begin
      return;
    end

    case (west_state)
      W_IDLE: begin
        if (act_ready && check_enable) begin
          fail("act_ready: expected 0 while stopped, seen 1");
        end
      end
      W_START: begin
        if (act_ready && edge_now - 1 <= start_edge && check_enable) begin
          fail("act_ready: rose at the edge of the START acknowledge, expected 0");
        end
        if (act_ready) begin
          west_state = W_SYNC;
          west_count = 0;
          ready_edge = edge_now;
        end else if (edge_now - 1 > start_edge + START_LIMIT && check_enable) begin
          fail($sformatf("act_ready: expected 1 within %0d cycles of START, seen 0", START_LIMIT));
          start_edge = edge_now;
        end
      end
      default: begin
        if (!act_ready && check_enable) begin
          fail("act_ready: expected 1 while running, seen 0");
        end
      end
    endcase

    if (west_running()) begin
      west_beat(take, act_first, index);
    end

    if (stop_due >= 0 && edge_now >= stop_due && west_running() && !token_open()) begin
      west_state = W_IDLE;
      stop_due = -1;
      fall_edge = edge_now;
      stop_state = S_DRAIN;
    end
  endtask

  task automatic west_beat(bit take, bit first, int index);
    case (west_state)
      W_SYNC: begin
        if (take && first) begin
          token_first_index = index;
          west_count = 1;
          west_state = W_FRAMED;
          count_beat();
        end
      end
      W_FRAMED: begin
        if (take) begin
          if (first && west_count != 0) begin
            set_framing();
            pad_cause = index;
            pad_start_edge = edge_now;
            west_state = W_PAD;
          end else if (!first && west_count == 0) begin
            set_framing();
            west_state = W_SYNC;
          end else begin
            if (west_count == 0) begin
              token_first_index = index;
            end
            west_count++;
            count_beat();
            if (west_count == west_beats) begin
              token_done(token_first_index, index);
              west_count = 0;
            end
          end
        end
      end
      W_PAD: begin
        west_count++;
        if (west_count == west_beats) begin
          token_done(token_first_index, pad_cause);
          west_count = 0;
          west_state = W_SYNC;
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic set_framing();
    framing_model = 1'b1;
    framing_edge = edge_now;
  endtask

  task automatic count_beat();
    if (check_enable) begin
      beats_taken++;
      if (first_beat_edge < 0) begin
        first_beat_edge = edge_now;
      end
      last_beat_edge = edge_now;
    end
  endtask

  task automatic token_done(int first_index, int end_index);
    int token;
    fp4_item_t item;
    row_item_t row;

    if (!check_enable) begin
      return;
    end
    token = first_index >= 0 && first_index < STREAM_LINES ? token_of_start[first_index] : -1;
    if (token < 0) begin
      fail($sformatf("a token framed from stream beat %0d is not a token of case %s", first_index, case_name));
      return;
    end
    if (token_end(token) != end_index) begin
      fail($sformatf("token %0d ended at stream beat %0d, case %s ends it at %0d",
                     token, end_index, case_name, token_end(token)));
    end
    if (west_beats != case_beats || int'(topk_reg) != case_k) begin
      fail($sformatf("token %0d runs with k %0d and %0d beats, case %s has k %0d and %0d beats",
                     token, topk_reg, west_beats, case_name, case_k, case_beats));
      return;
    end

    tokens_checked++;
    last_token_edge = edge_now;
    for (int beat = 0; beat < case_beats; beat++) begin
      item.edge0 = edge_now;
      item.token = token;
      item.beat = beat;
      fp4_queue.push_back(item);
    end
    item.beat = 0;
    side_queue.push_back(item);
    gather_schedule(token);
    for (int group = 0; group < (case_k + 3) / 4; group++) begin
      row.edge0 = edge_now;
      row.token = token;
      row.group = group;
      row.due = group_due[group];
      row_queue.push_back(row);
    end
  endtask

  // Row group edges: slots issue in order, up to four of distinct banks an
  // edge, and a group leaves once its last slot is read, one group an edge.
  int group_due[4];

  task automatic gather_schedule(int token);
    int issue[16];
    int edge_at;
    int slot;
    int taken;
    bit [15:0] banks;
    int channel;
    int bank;
    int last;

    edge_at = GATHER_FIRST;
    slot = 0;
    while (slot < case_k) begin
      banks = '0;
      taken = 0;
      while (slot < case_k && taken < 4) begin
        channel = side_channel(token, slot);
        bank = 2 * ((channel >> 3) & 7) + (channel & 1);
        if (banks[bank]) begin
          break;
        end
        banks[bank] = 1'b1;
        issue[slot] = edge_at;
        taken++;
        slot++;
      end
      edge_at++;
    end

    last = -1;
    for (int group = 0; group < (case_k + 3) / 4; group++) begin
      slot = 4 * group + 3 < case_k ? 4 * group + 3 : case_k - 1;
      group_due[group] = issue[slot] + GATHER_TO_ROW > last ? issue[slot] + GATHER_TO_ROW : last + 1;
      last = group_due[group];
    end
  endtask

  // ---------------------------------------------------------------------------
  // North port
  // ---------------------------------------------------------------------------

  function automatic int fill_ready_expected();
    if (host_active && host_write && host_addr == ADDR_MODE) begin
      return 2;
    end
    if (edge_now <= fill_x_until) begin
      return 2;
    end
    if (mode_reg == 32'd1 && stop_state == S_SETTLE) begin
      return 2;
    end
    return mode_reg == 32'd1 && stop_state == S_STOPPED ? 1 : 0;
  endfunction

  task automatic check_fill_ready();
    int expected;

    if (phase != PH_RUN || !check_enable) begin
      return;
    end
    expected = fill_ready_expected();
    if (expected != 2 && int'(wfill_ready) != expected) begin
      fail($sformatf("wfill_ready: expected %0d (MODE %0d), seen %0d", expected, mode_reg, wfill_ready));
    end
  endtask

  // A row accepted shortly before a reset may or may not be written.
  task automatic forget_late_fills();
    for (int i = 0; i < WEIGHT_ROWS; i++) begin
      if (weight_edge[i] > flush_rise_edge - FILL_SETTLE) begin
        weight_known[i] = 1'b0;
      end
    end
  endtask

  task automatic take_fill();
    if (wfill_valid && wfill_ready) begin
      weight_model[wfill_addr] = wfill_data;
      weight_known[wfill_addr] = 1'b1;
      weight_edge[wfill_addr] = edge_now;
      if (fill_offer) begin
        fill_offer = 1'b0;
        if (fill_queue.size() != 0) begin
          void'(fill_queue.pop_front());
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // Every value of a status bit in the window of a read; 2 allows both.
  localparam int BIT_STOPPED = 0;
  localparam int BIT_RUNNING = 1;
  localparam int BIT_LOAD    = 2;
  localparam int BIT_FRAMING = 3;

  function automatic int history_value(int status_bit, int slot);
    case (status_bit)
      BIT_STOPPED: return stopped_history[slot];
      BIT_RUNNING: return running_history[slot];
      BIT_LOAD:    return load_history[slot];
      default:     return framing_history[slot];
    endcase
  endfunction

  function automatic bit history_allows(int status_bit, int first, int last, logic value);
    int seen;

    for (int c = first; c <= last; c++) begin
      seen = history_value(status_bit, c % HISTORY);
      if (c >= 0 && (seen == 2 || seen == int'(value))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // 1 when STOPPED held in the whole window, 0 when it never did, 2 otherwise
  function automatic int stopped_in_window(int first, int last);
    bit ones;
    bit zeros;

    ones = 1'b0;
    zeros = 1'b0;
    for (int c = first; c <= last; c++) begin
      if (c >= 0) begin
        if (stopped_history[c % HISTORY] != 0) begin
          ones = 1'b1;
        end
        if (stopped_history[c % HISTORY] != 1) begin
          zeros = 1'b1;
        end
      end
    end
    return ones && !zeros ? 1 : (zeros && !ones ? 0 : 2);
  endfunction

  function automatic bit address_mapped(logic [7:0] addr);
    return addr[1:0] == 2'b00 && addr <= ADDR_ERRORS;
  endfunction

  // 0 accepted, 1 refused, 2 depends on STOPPED, 3 accepted only while STOPPED
  function automatic int write_rule(logic [7:0] addr, logic [31:0] value);
    if (!address_mapped(addr)) begin
      return 1;
    end
    case (addr)
      ADDR_CONTROL: return value == CONTROL_STOP ? 0 : (value == CONTROL_START ? 3 : 1);
      ADDR_MODE:    return value <= 32'd1 ? 3 : 1;
      ADDR_TOPK:    return value >= 32'd4 && value <= 32'd16 ? 3 : 1;
      ADDR_LENGTH:  return value >= 32'd2048 && value <= 32'd4096 && value[7:0] == 8'd0 ? 3 : 1;
      ADDR_STATUS:  return 1;
      default:      return 0;
    endcase
  endfunction

  task automatic host_step();
    int first;
    int rule;
    int stopped;
    bit expect_error;
    bit either;
    logic [31:0] expect_rdata;

    if (phase == PH_POWERUP) begin
      return;
    end
    if (reg_req) begin
      if (host_age == 0) begin
        host_rise_edge = edge_now;
      end
      host_age++;
    end
    if (reg_ack && !reg_req) begin
      fail("reg_ack: expected 0 with reg_req low, seen 1");
    end
    if (reg_ack && reg_req && host_age < 2) begin
      fail("reg_ack: seen in the first cycle of a request");
    end
    if (phase != PH_RUN) begin
      host_across_reset = 1'b1;
    end
    if (reg_req && !reg_ack && host_age > ACK_LIMIT && !host_across_reset) begin
      fail($sformatf("reg_ack: no answer %0d cycles after reg_req rose", ACK_LIMIT));
      host_across_reset = 1'b1;
    end
    if (!(reg_req && reg_ack)) begin
      return;
    end

    // A transfer completes at this edge.
    host_age = 0;
    host_across_reset = 1'b0;
    last_ack_edge = edge_now;
    host_ack_edge = edge_now;
    host_rdata = reg_rdata;
    host_error = reg_error;
    host_done = 1'b1;
    host_active = 1'b0;
    host_pending = 1'b0;

    // Writes are judged when the answer is registered, reads may lag.
    first = host_rise_edge - 1 - STATUS_LAG;
    stopped = stopped_in_window(edge_now - 2, edge_now - 1);
    expect_error = 1'b0;
    either = 1'b0;
    expect_rdata = '0;

    if (reg_write) begin
      rule = write_rule(reg_addr, reg_wdata);
      expect_error = rule == 1 || (rule == 3 && stopped == 0);
      either = rule == 3 && stopped == 2;
      if (check_enable && !either && reg_error != expect_error) begin
        fail($sformatf("write %h to address %h: reg_error expected %0d, seen %0d",
                       reg_wdata, reg_addr, expect_error, reg_error));
      end
      if (check_enable && reg_rdata != '0) begin
        fail($sformatf("write %h to address %h: reg_rdata expected 0, seen %h", reg_wdata, reg_addr, reg_rdata));
      end
      if (!reg_error && rule != 1) begin
        if (rule == 3 && stop_state == S_SETTLE) begin
          stop_state = S_STOPPED;
        end
        apply_write(reg_addr, reg_wdata);
      end
    end else begin
      expect_error = !address_mapped(reg_addr);
      if (check_enable && reg_error != expect_error) begin
        fail($sformatf("read of address %h: reg_error expected %0d, seen %0d", reg_addr, expect_error, reg_error));
      end
      if (check_enable && !expect_error) begin
        check_read(reg_addr, first);
      end else if (check_enable && reg_rdata != '0) begin
        fail($sformatf("read of address %h: reg_rdata expected 0, seen %h", reg_addr, reg_rdata));
      end
    end
  endtask

  task automatic check_read(logic [7:0] addr, int first);
    logic [31:0] expected;
    bit ok;

    case (addr)
      ADDR_CONTROL: expected = '0;
      ADDR_MODE:    expected = mode_reg;
      ADDR_TOPK:    expected = topk_reg;
      ADDR_LENGTH:  expected = length_reg;
      ADDR_STATUS: begin
        ok = reg_rdata[31:3] == '0
             && history_allows(BIT_STOPPED, first, edge_now - 1, reg_rdata[0])
             && history_allows(BIT_RUNNING, first, edge_now - 1, reg_rdata[1])
             && history_allows(BIT_LOAD, first, edge_now - 1, reg_rdata[2]);
        if (!ok) begin
          fail($sformatf("read of STATUS: expected STOPPED %0d RUNNING %0d LOAD_READY %0d (2: either), seen %h",
                         stopped_history[(edge_now - 1) % HISTORY], running_history[(edge_now - 1) % HISTORY],
                         load_history[(edge_now - 1) % HISTORY], reg_rdata));
        end
        if (reg_rdata[0] && stop_state == S_SETTLE) begin
          stop_state = S_STOPPED;
        end
        return;
      end
      default: begin
        ok = reg_rdata[31:1] == '0 && history_allows(BIT_FRAMING, first, edge_now - 1, reg_rdata[0]);
        if (!ok) begin
          fail($sformatf("read of ERRORS: expected FRAMING %0d, seen %h", framing_model, reg_rdata));
        end
        return;
      end
    endcase
    if (reg_rdata != expected) begin
      fail($sformatf("read of address %h: reg_rdata expected %h, seen %h", addr, expected, reg_rdata));
    end
  endtask

  task automatic apply_write(logic [7:0] addr, logic [31:0] value);
    case (addr)
      ADDR_CONTROL: begin
        if (value == CONTROL_START) begin
          mode_reg = 32'd0;
          west_state = W_START;
          west_beats = int'(length_reg) / 64;
          start_edge = edge_now;
          stop_state = S_RUNNING;
          stop_due = -1;
        end else if (west_running() || west_state == W_START) begin
          if (stop_due < 0) begin
            stop_due = edge_now + STOP_DELAY;
          end
        end
      end
      ADDR_MODE: begin
        mode_reg = value;
        fill_x_until = edge_now + FILL_LAG;
      end
      ADDR_TOPK: begin
        topk_reg = value;
      end
      ADDR_LENGTH: begin
        length_reg = value;
      end
      ADDR_ERRORS: begin
        // An error found while the clear is on its way stays set.
        if (value[0] && framing_edge < edge_now - STATUS_LAG) begin
          framing_model = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Stop progress and status history
  // ---------------------------------------------------------------------------

  task automatic track_stop();
    if (phase != PH_RUN) begin
      return;
    end
    if (stop_state == S_DRAIN && !outputs_pending()) begin
      stop_state = S_SETTLE;
      settle_edge = edge_now;
    end
    if (stop_state == S_SETTLE && edge_now > fall_edge + STOPPED_LIMIT) begin
      stop_state = S_STOPPED;
    end
  endtask

  task automatic record_status();
    int slot;

    slot = edge_now % HISTORY;
    case (stop_state)
      S_STOPPED: stopped_history[slot] = 1;
      S_SETTLE:  stopped_history[slot] = 2;
      default:   stopped_history[slot] = 0;
    endcase
    case (west_state)
      W_IDLE:  running_history[slot] = 0;
      W_START: running_history[slot] = 2;
      default: running_history[slot] = 1;
    endcase
    load_history[slot] = int'(wfill_ready);
    framing_history[slot] = int'(framing_model);
    if (phase != PH_RUN) begin
      stopped_history[slot] = 2;
      running_history[slot] = 2;
      framing_history[slot] = 2;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bench-made tokens
  // ---------------------------------------------------------------------------

  // The bench applies the ranking and packing rules of the specification to
  // these tokens itself.
  localparam int SURVIVORS = tkr_pkg::SURVIVORS;

  typedef enum int {MADE_SPARSE, MADE_LIST, MADE_KEYS, MADE_FLIPS, MADE_TIES, MADE_CLOSE} made_family_t;

  logic [15:0] made_value[64][64];
  bit          made_selected[64][64];
  bit          weights_drawn = 1'b0;

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  // The scenario steps are static methods, which Verilator compiles once. As
  // module tasks they would be copied into every call, and the bench process
  // would grow to over 100 MB of C++.
  class scenario;

    // Bench-made tokens

    static function logic [26:0] rank_key(int beat, int channel);
      logic [11:0] index;

      index = 12'(64 * beat + channel);
      return {made_value[beat][channel][14:0], ~index};
    endfunction

    static function logic [15:0] made_background();
      int draw;

      draw = random_below(10);
      if (draw < 5) begin
        return 16'h0000;
      end
      if (draw < 7) begin
        return 16'h8000;
      end
      return {random32() % 2 == 1, 8'h00, 7'(1 + random_below(127))};
    endfunction

    static function logic [15:0] made_normal(int style, int base);
      logic [7:0] exponent;
      logic [6:0] mantissa;

      case (style)
        0: begin
          exponent = 8'(1 + random_below(255));
          mantissa = 7'(random32());
        end
        1: begin
          exponent = 8'(base);
          mantissa = {3'b101, 4'(random32())};
        end
        2: begin
          exponent = 8'(base + random_below(2));
          mantissa = 7'(random32());
        end
        default: begin
          exponent = 8'(base);
          mantissa = 7'(base);
        end
      endcase
      return {random32() % 2 == 1, exponent, mantissa};
    endfunction

    // Magnitudes near a base: the base itself, the base with one bit
    // flipped, or the base with a random number of its low bits redrawn
    static function logic [14:0] near_magnitude(logic [14:0] base);
      logic [14:0] low;
      int draw;

      draw = random_below(8);
      if (draw == 0) begin
        return base;
      end
      if (draw < 3) begin
        return base ^ (15'd1 << random_below(15));
      end
      low = (15'd1 << random_below(16)) - 15'd1;
      return (base & ~low) | (15'(random32()) & low);
    endfunction

    static function logic [14:0] normal_base();
      return {8'(8 + random_below(232)), 7'(random32())};
    endfunction

    // Close values in one partition, several in every beat and rising
    // slowly, so the last beats still insert into the list at every place
    static task list_token(int beats, int partition);
      logic [14:0] base;
      int rise;
      int count;
      int lane;

      base = normal_base();
      rise = random_below(4);
      for (int b = 0; b < beats; b++) begin
        for (int c = 0; c < 64; c++) begin
          made_value[b][c] = made_background();
          made_selected[b][c] = 1'b0;
        end
        count = 2 + random_below(7);
        for (int i = 0; i < count; i++) begin
          lane = random_below(8);
          made_value[b][8 * partition + lane] = {random32() % 2 == 1, near_magnitude(base + 15'(rise * b))};
        end
      end
    endtask

    // Equal magnitudes in every partition, so the channel index orders the
    // lists and the merge. Either they are scattered, or they fill beats
    // whose numbers differ from one anchor beat in one bit, so that list
    // heads meet with indices one beat bit or one partition bit apart.
    static task ties_token(int beats);
      logic [14:0] level[2];
      int anchor;
      int share;
      bit near_anchor;

      level[0] = normal_base();
      level[1] = level[0] ^ (15'd1 << random_below(15));
      anchor = random_below(2) == 0 ? random_below(beats) : -1;
      for (int b = 0; b < beats; b++) begin
        near_anchor = anchor >= 0 && ($countones(b ^ anchor) <= 1);
        for (int p = 0; p < 8; p++) begin
          share = anchor < 0 ? 12 : (near_anchor && random_below(3) != 0 ? 70 : 0);
          for (int l = 0; l < 8; l++) begin
            made_value[b][8 * p + l] = made_background();
            made_selected[b][8 * p + l] = 1'b0;
            if (random_below(100) < share) begin
              made_value[b][8 * p + l] = {random32() % 2 == 1, level[random_below(4) == 0]};
            end
          end
        end
      end
    endtask

    // Close values in every partition
    static task close_token(int beats);
      logic [14:0] base;

      base = normal_base();
      for (int b = 0; b < beats; b++) begin
        for (int c = 0; c < 64; c++) begin
          made_value[b][c] = made_background();
          made_selected[b][c] = 1'b0;
          if (random_below(100) < 20) begin
            made_value[b][c] = {random32() % 2 == 1, near_magnitude(base)};
          end
        end
      end
    endtask

    // Four values at random lanes of a beat
    static task place_four(int beat, int partition, logic [14:0] value[4]);
      int lanes[8];
      int swap;
      int other;

      for (int l = 0; l < 8; l++) begin
        lanes[l] = l;
      end
      for (int l = 7; l > 0; l--) begin
        swap = random_below(l + 1);
        other = lanes[l];
        lanes[l] = lanes[swap];
        lanes[swap] = other;
      end
      for (int i = 0; i < 4; i++) begin
        made_value[beat][8 * partition + lanes[i]] = {random32() % 2 == 1, value[i]};
      end
    endtask

    // Four values that keep the bits of a key above a bit, take the given
    // value at that bit and random bits below it
    static task keys_at(logic [14:0] key, int at, bit value, output logic [14:0] keys[4]);
      logic [14:0] low;

      low = (15'd1 << at) - 15'd1;
      for (int i = 0; i < 4; i++) begin
        keys[i] = (key & ~low & ~(15'd1 << at)) | (15'(value) << at) | (15'(random32()) & low);
      end
    endtask

    // Keys that differ in one magnitude bit at every list place. The sixteen
    // entries of the list are equal. A beat whose four values drop one bit
    // of the entries meets every place at that bit and leaves the list as it
    // was, so every such bit gets a beat. A last beat whose values set one
    // more bit, a different one in each round, meets every place from above.
    static task keys_token(int beats, int partition, int round);
      logic [14:0] entry;
      logic [14:0] value[4];
      int beat;
      int raise;

      for (int b = 0; b < beats; b++) begin
        for (int c = 0; c < 64; c++) begin
          made_value[b][c] = made_background();
          made_selected[b][c] = 1'b0;
        end
      end

      raise = 14 - round % 15;
      entry = 15'(random32());
      entry[raise] = 1'b0;
      if (entry[14:8] == 7'd0) begin
        entry[raise == 14 ? 13 : 14] = 1'b1;
      end
      value = '{entry, entry, entry, entry};
      for (int b = 0; b < 4; b++) begin
        place_four(b, partition, value);
      end

      beat = 4;
      for (int i = 14; i >= 0; i--) begin
        if (entry[i]) begin
          keys_at(entry, i, 1'b0, value);
          place_four(beat, partition, value);
          beat++;
        end
      end
      keys_at(entry, raise, 1'b1, value);
      place_four(beats - 1, partition, value);
    endtask

    // Four beats of a partition whose eight lanes hold one value with at
    // most one bit flipped, so every lane pair differs in two bits, one bit
    // or none. These beats hold the partition's largest values, so the
    // order of every beat's survivors shows in its list.
    static task flips_beats(int beats, int partition, logic [14:0] base);
      bit used[64];
      int beat;
      int count;
      logic [14:0] flip;

      for (int b = 0; b < 64; b++) begin
        used[b] = 1'b0;
      end
      count = 0;
      while (count < 4) begin
        beat = random_below(beats);
        if (!used[beat]) begin
          used[beat] = 1'b1;
          for (int l = 0; l < 8; l++) begin
            flip = random_below(8) == 0 ? 15'd0 : 15'd1 << random_below(15);
            made_value[beat][8 * partition + l] = {random32() % 2 == 1, base ^ flip};
          end
          count++;
        end
      end
    endtask

    // Flipped-bit beats in one partition, or in every partition from one base
    static task flips_token(int beats, int partition);
      logic [14:0] base;

      for (int b = 0; b < beats; b++) begin
        for (int c = 0; c < 64; c++) begin
          made_value[b][c] = made_background();
          made_selected[b][c] = 1'b0;
        end
      end
      base = 15'(random32()) | 15'h4100;
      for (int p = 0; p < 8; p++) begin
        if (partition < 0 || p == partition) begin
          flips_beats(beats, p, base);
        end
      end
    endtask

    // Normal values at random places, in one partition, in one lane, or as
    // full beats of survivors in one partition
    static task made_token(int beats, int k, int shape, int style, int partition);
      int normals;
      int placed;
      int beat;
      int channel;
      int lane;
      int per_beat[64][8];
      int per_partition[8];
      int base;

      for (int b = 0; b < beats; b++) begin
        for (int c = 0; c < 64; c++) begin
          made_value[b][c] = made_background();
          made_selected[b][c] = 1'b0;
        end
        for (int q = 0; q < 8; q++) begin
          per_beat[b][q] = 0;
        end
      end
      for (int q = 0; q < 8; q++) begin
        per_partition[q] = 0;
      end

      normals = shape == 0 ? k - random_below(4) : k;
      normals = normals < 1 ? 1 : normals;
      base = 2 + random_below(250);
      lane = random_below(8);
      placed = 0;
      beat = random_below(beats - 16);
      while (placed < normals) begin
        case (shape)
          0: channel = random_below(64);
          1: channel = 8 * partition + random_below(8);
          2: channel = 8 * partition + lane;
          default: channel = 8 * partition + random_below(8);
        endcase
        if (shape != 3) begin
          beat = random_below(beats);
        end else if (per_beat[beat][partition] == SURVIVORS) begin
          beat++;
        end
        if (made_value[beat][channel][14:7] == 8'h00 && per_beat[beat][channel / 8] < SURVIVORS
            && per_partition[channel / 8] < 16) begin
          made_value[beat][channel] = made_normal(style, base);
          per_beat[beat][channel / 8]++;
          per_partition[channel / 8]++;
          placed++;
        end
      end
    endtask

    // Survivors of each beat, then each partition's 16, then the k best
    static task made_selection(int beats, int k, output int slots[16]);
      logic [26:0] list_key[8][16];
      int          list_beat[8][16];
      int          list_channel[8][16];
      logic [26:0] pool_key[256];
      int          pool_beat[256];
      int          pool_channel[256];
      bit          taken[256];
      int          pool_size;
      int          best;
      int          head[8];

      for (int p = 0; p < 8; p++) begin
        pool_size = 0;
        for (int b = 0; b < beats; b++) begin
          for (int l = 0; l < 8; l++) begin
            taken[l] = 1'b0;
          end
          for (int s = 0; s < SURVIVORS; s++) begin
            best = -1;
            for (int l = 0; l < 8; l++) begin
              if (!taken[l] && (best < 0 || rank_key(b, 8 * p + l) > rank_key(b, 8 * p + best))) begin
                best = l;
              end
            end
            taken[best] = 1'b1;
            pool_key[pool_size] = rank_key(b, 8 * p + best);
            pool_beat[pool_size] = b;
            pool_channel[pool_size] = 8 * p + best;
            pool_size++;
          end
        end
        for (int i = 0; i < pool_size; i++) begin
          taken[i] = 1'b0;
        end
        for (int j = 0; j < 16; j++) begin
          best = -1;
          for (int i = 0; i < pool_size; i++) begin
            if (!taken[i] && (best < 0 || pool_key[i] > pool_key[best])) begin
              best = i;
            end
          end
          taken[best] = 1'b1;
          list_key[p][j] = pool_key[best];
          list_beat[p][j] = pool_beat[best];
          list_channel[p][j] = pool_channel[best];
        end
        head[p] = 0;
      end

      for (int slot = 0; slot < k; slot++) begin
        best = -1;
        for (int p = 0; p < 8; p++) begin
          if (head[p] < 16 && (best < 0 || list_key[p][head[p]] > list_key[best][head[best]])) begin
            best = p;
          end
        end
        made_selected[list_beat[best][head[best]]][list_channel[best][head[best]]] = 1'b1;
        slots[slot] = 64 * list_beat[best][head[best]] + list_channel[best][head[best]];
        head[best]++;
      end
    endtask

    // ---------------------------------------------------------------------------
    // FP4 packing of bench-made tokens
    // ---------------------------------------------------------------------------

    // A normal value against the E2M1 grid, with a in quarters times 2^17
    static function logic [2:0] e2m1_code(logic [15:0] value, int scale);
      int shift;
      longint unsigned quarters;

      shift = int'(value[14:7]) - scale;
      if (shift < -12) begin
        return 3'b000;
      end
      quarters = longint'(128 + int'(value[6:0])) << (shift + 12);
      if (quarters <= (64'd1 << 17))  return 3'b000;
      if (quarters <  (64'd3 << 17))  return 3'b001;
      if (quarters <= (64'd5 << 17))  return 3'b010;
      if (quarters <  (64'd7 << 17))  return 3'b011;
      if (quarters <= (64'd10 << 17)) return 3'b100;
      if (quarters <  (64'd14 << 17)) return 3'b101;
      if (quarters <= (64'd20 << 17)) return 3'b110;
      return 3'b111;
    endfunction

    static task pack_block(int first_beat, int partition, output logic [7:0] scale,
                           output logic [3:0][7:0][3:0] codes);
      bit special;
      int largest;
      int exponent;
      logic [15:0] value;

      special = 1'b0;
      largest = 0;
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 8; l++) begin
          value = made_value[first_beat + b][8 * partition + l];
          exponent = int'(value[14:7]);
          if (!made_selected[first_beat + b][8 * partition + l]) begin
            special |= exponent == 255;
            if (exponent != 255 && exponent > largest) begin
              largest = exponent;
            end
          end
        end
      end
      scale = special ? 8'hFF : 8'(largest > 2 ? largest - 2 : 0);

      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 8; l++) begin
          value = made_value[first_beat + b][8 * partition + l];
          if (made_selected[first_beat + b][8 * partition + l]) begin
            codes[b][l] = 4'b0000;
          end else if (special) begin
            codes[b][l] = {value[15], 3'b111};
          end else if (value[14:7] == 8'h00) begin
            codes[b][l] = {value[15], 3'b000};
          end else begin
            codes[b][l] = {value[15], e2m1_code(value, int'(scale))};
          end
        end
      end
    endtask

    // Expected outputs of bench-made token n from made_value
    static task expect_made(int n, int first_index, int end_index);
      int slots[16];
      int line;
      logic [455:0] side;
      logic [7:0] scale;
      logic [3:0][7:0][3:0] codes;

      made_selection(case_beats, case_k, slots);
      tokens_mem[n] = {16'(first_index), 16'(end_index)};
      token_of_start[first_index] = n;

      side = '0;
      side[455:448] = 8'(case_k);
      for (int slot = 0; slot < case_k; slot++) begin
        side[192 + 16 * slot +: 16] = made_value[slots[slot] / 64][slots[slot] % 64];
        side[12 * slot +: 12] = 12'(slots[slot]);
      end
      side_mem[n] = side;

      for (int b = 0; b < case_beats; b++) begin
        fp4_mem[n * case_beats + b] = '0;
        fp4_mem[n * case_beats + b][323:320] = 4'(b == case_beats - 1);
      end
      for (int first = 0; first < case_beats; first += 4) begin
        for (int p = 0; p < 8; p++) begin
          pack_block(first, p, scale, codes);
          for (int b = 0; b < 4; b++) begin
            line = n * case_beats + first + b;
            fp4_mem[line][256 + 8 * p +: 8] = scale;
            for (int l = 0; l < 8; l++) begin
              fp4_mem[line][4 * (8 * p + l) +: 4] = codes[b][l];
            end
          end
        end
      end
    endtask

    static task begin_case(int k, int length);
      case_name = $sformatf("made_k%0d_l%0d", k, length);
      case_k = k;
      case_length = length;
      case_beats = length / 64;
      for (int i = 0; i < STREAM_LINES; i++) begin
        token_of_start[i] = -1;
      end
      if (!weights_drawn) begin
        for (int i = 0; i < WEIGHT_ROWS; i++) begin
          file_weights[i] = random_row();
        end
        weights_drawn = 1'b1;
      end
    endtask

    // A case built here in place of a case folder
    static task make_case(int k, int length, int tokens, made_family_t family = MADE_SPARSE, int first = 0);
      int line;

      begin_case(k, length);
      token_count = tokens;
      stream_count = tokens * case_beats;
      for (int n = 0; n < tokens; n++) begin
        case (family)
          MADE_LIST: list_token(case_beats, n % 8);
          MADE_KEYS: keys_token(case_beats, (first + n) % 8, (first + n) / 8);
          MADE_FLIPS: flips_token(case_beats, k == 16 && n % 4 != 3 ? n % 8 : -1);
          MADE_TIES: ties_token(case_beats);
          MADE_CLOSE: close_token(case_beats);
          default: made_token(case_beats, k, n % 4, (n + n / 4) % 4, (n / 4) % 8);
        endcase
        for (int b = 0; b < case_beats; b++) begin
          line = n * case_beats + b;
          for (int c = 0; c < 64; c++) begin
            stream_mem[line][16 * c +: 16] = made_value[b][c];
          end
          stream_mem[line][1027:1024] = {3'b000, b == 0};
        end
        expect_made(n, n * case_beats, n * case_beats + case_beats - 1);
      end
    endtask

    // A stream with framing faults: tokens cut short by an early first beat,
    // beats with and without act_first while the cut token is padded, and
    // beats without act_first after a token. The outcome follows from the
    // framing rules applied here, with every beat offered in turn.
    static task make_framing_case(int k, int length, int lines);
      int beats;
      int line;
      int cut;
      int count;
      int first_index;
      int n;
      bit first;

      begin_case(k, length);
      beats = case_beats;
      line = 0;
      while (line + 2 * beats < lines) begin
        cut = random_below(3) == 0 ? 1 + random_below(beats - 1) : beats;
        for (int b = 0; b < cut + (cut < beats ? beats - cut + 1 : 0); b++) begin
          close_token(1);
          for (int c = 0; c < 64; c++) begin
            stream_mem[line][16 * c +: 16] = made_value[0][c];
          end
          first = b == 0 || b == cut || (b > cut && random_below(4) == 0);
          stream_mem[line][1027:1024] = {3'b000, first};
          line++;
        end
        while (random_below(5) == 0) begin
          stream_mem[line] = '0;
          stream_mem[line][1023:0] = random_beat();
          line++;
        end
      end
      stream_count = line;

      // Framing as the west port applies it
      n = 0;
      count = 0;
      first_index = -1;
      line = 0;
      while (line < stream_count) begin
        first = stream_mem[line][1024];
        if (first_index < 0) begin
          if (first) begin
            first_index = line;
            count = 1;
          end
          line++;
        end else if (first && count != 0) begin
          for (int b = count; b < beats; b++) begin
            for (int c = 0; c < 64; c++) begin
              made_value[b][c] = 16'h0000;
            end
          end
          load_made(first_index, count);
          expect_made(n, first_index, line);
          n++;
          first_index = -1;
          line += beats - count + 1;
        end else if (!first && count == 0) begin
          first_index = -1;
          line++;
        end else begin
          if (count == 0) begin
            first_index = line;
          end
          count++;
          if (count == beats) begin
            load_made(first_index, beats);
            expect_made(n, first_index, line);
            n++;
            count = 0;
          end
          line++;
        end
      end
      token_count = n;
    endtask

    // Beats of a token from the stream, in order from its first line
    static task load_made(int first_index, int count);
      for (int b = 0; b < count; b++) begin
        for (int c = 0; c < 64; c++) begin
          made_value[b][c] = stream_mem[first_index + b][16 * c +: 16];
          made_selected[b][c] = 1'b0;
        end
      end
      for (int b = count; b < 64; b++) begin
        for (int c = 0; c < 64; c++) begin
          made_selected[b][c] = 1'b0;
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Scenario steps
    // ---------------------------------------------------------------------------

    // A step runs a quarter cycle after the edge, once the monitor is done.
    static task tick();
      @(posedge clk);
      #(period_ns / 4.0);
    endtask

    static task wait_cycles(int count);
      repeat (count) tick();
    endtask

    static task require(bit condition, string message);
      if (!condition) begin
        fail({"test sequence: ", message});
      end
    endtask

    static task reg_access(bit write, logic [7:0] addr, logic [31:0] value,
                              output logic [31:0] rdata, output bit error);
      host_write = write;
      host_addr = addr;
      host_wdata = value;
      host_done = 1'b0;
      host_pending = 1'b1;
      while (!host_done) begin
        tick();
      end
      rdata = host_rdata;
      error = host_error;
    endtask

    static task write_register(logic [7:0] addr, logic [31:0] value, bit expect_error = 1'b0);
      logic [31:0] rdata;
      bit error;

      reg_access(1'b1, addr, value, rdata, error);
      if (error != expect_error) begin
        fail($sformatf("write %h to address %h: reg_error expected %0d, seen %0d", value, addr, expect_error, error));
      end
    endtask

    static task read_register(logic [7:0] addr, output logic [31:0] rdata);
      bit error;

      reg_access(1'b0, addr, 32'd0, rdata, error);
    endtask

    static task expect_register(logic [7:0] addr, logic [31:0] expected);
      logic [31:0] rdata;

      read_register(addr, rdata);
      if (rdata != expected) begin
        fail($sformatf("read of address %h: reg_rdata expected %h, seen %h", addr, expected, rdata));
      end
    endtask

    static task wait_phase_run();
      int guard;

      guard = 0;
      while (phase != PH_RUN) begin
        tick();
        guard++;
        if (guard > 200) begin
          fail("fp4_flush never fell after reset");
          finish_bench();
        end
      end
    endtask

    static task apply_reset(int low_cycles);
      reset_hold = 1'b1;
      wait_cycles(low_cycles);
      reset_hold = 1'b0;
    endtask

    static task power_up();
      reset_hold = 1'b1;
      wait_cycles(12);
      reset_hold = 1'b0;
      wait_phase_run();
      wait_cycles(2);
    endtask

    static task configure(int k, int length);
      write_register(ADDR_TOPK, k);
      write_register(ADDR_LENGTH, length);
      expect_register(ADDR_TOPK, k);
      expect_register(ADDR_LENGTH, length);
    endtask

    static task queue_fill(int addr, logic [127:0] data);
      fill_item_t item;

      item.addr = addr;
      item.data = data;
      fill_queue.push_back(item);
    endtask

    static task wait_fill_done();
      int guard;

      guard = 0;
      while (fill_queue.size() != 0 || fill_offer) begin
        tick();
        guard++;
        if (guard > 20000) begin
          fail("wfill beats not accepted");
          finish_bench();
        end
      end
    endtask

    // Rows that the case selects, from the case's weight table. A row that
    // already holds its value is written again only when asked.
    static task fill_case_rows(int first_token, int last_token, bit again = 1'b0);
      bit queued[WEIGHT_ROWS];
      int channel;

      for (int i = 0; i < WEIGHT_ROWS; i++) begin
        queued[i] = !again && weight_known[i] && weight_model[i] == file_weights[i];
      end
      for (int n = first_token; n <= last_token && n < token_count; n++) begin
        for (int slot = 0; slot < case_k; slot++) begin
          channel = side_channel(n, slot);
          if (!queued[channel]) begin
            queued[channel] = 1'b1;
            queue_fill(channel, file_weights[channel]);
          end
        end
      end
    endtask

    static task load_rows(int first_token, int last_token, bit again = 1'b0);
      write_register(ADDR_MODE, 32'd1);
      fill_case_rows(first_token, last_token, again);
      wait_fill_done();
    endtask

    static task prepare_case();
      configure(case_k, case_length);
      load_rows(0, token_count - 1);
    endtask

    static task start_unit();
      int guard;

      write_register(ADDR_CONTROL, CONTROL_START);
      guard = 0;
      while (west_state == W_START) begin
        tick();
        guard++;
        if (guard > 4 * START_LIMIT) begin
          finish_bench();
        end
      end
    endtask

    static task offer_stream(int first, int last, int bubble);
      up_index = first;
      up_end = last;
      up_bubble = bubble;
      up_mode = UP_FREE;
    endtask

    static task wait_stream();
      int guard;

      guard = 0;
      while (up_index < up_end) begin
        tick();
        guard++;
        if (guard > 20000) begin
          fail($sformatf("stream beat %0d never accepted", up_index));
          finish_bench();
        end
      end
    endtask

    static task stream(int first, int last, int bubble);
      offer_stream(first, last, bubble);
      wait_stream();
    endtask

    static task wait_outputs();
      int guard;

      guard = 0;
      while (outputs_pending() || token_open()) begin
        tick();
        guard++;
        if (guard > 4000) begin
          fail("expected outputs never left");
          finish_bench();
        end
      end
    endtask

    // STOP, then STATUS reads until STOPPED
    static task stop_unit();
      logic [31:0] status;
      int guard;

      write_register(ADDR_CONTROL, CONTROL_STOP);
      guard = 0;
      status = '0;
      while (!status[0]) begin
        read_register(ADDR_STATUS, status);
        guard++;
        if (guard > 2 * STOPPED_LIMIT + 400) begin
          fail("STATUS.STOPPED never rose after STOP");
          finish_bench();
        end
      end
      require(!outputs_pending(), "STOPPED read while outputs were still due");
    endtask

    static task expect_tokens(int count);
      if (tokens_checked != count) begin
        fail($sformatf("%0d tokens checked, expected %0d", tokens_checked, count));
      end
    endtask

    static function int token_start(int token);
      return token < token_count ? token_first(token) : stream_count;
    endfunction

    // The first token that starts at or after a stream beat
    static function int next_token(int index);
      for (int n = 0; n < token_count; n++) begin
        if (token_first(n) >= index) begin
          return n;
        end
      end
      return token_count;
    endfunction

    // ---------------------------------------------------------------------------
    // Runs
    // ---------------------------------------------------------------------------

    static task run_case(string name, int bubble);
      load_case(name);
      power_up();
      prepare_case();
      start_unit();
      stream(0, stream_count, bubble);
      wait_outputs();
      stop_unit();
      expect_register(ADDR_ERRORS, 32'd0);
      expect_tokens(token_count);
    endtask

    static task test_workload();
      print_throughput = 1'b1;
      run_case("workload", 0);
    endtask

    // Every written case but the workload, one after the other
    static task test_cases();
      string names[3];
      int checked;

      names = '{"short", "banks", "special"};
      power_up();
      checked = 0;
      foreach (names[i]) begin
        load_case(names[i]);
        prepare_case();
        start_unit();
        stream(0, stream_count, 0);
        wait_outputs();
        stop_unit();
        expect_register(ADDR_ERRORS, 32'd0);
        checked += token_count;
        expect_tokens(checked);
      end
    endtask

    // Keys one bit apart at every list place of every partition
    static task test_keys();
      int checked;

      power_up();
      checked = 0;
      for (int round = 0; round < 2; round++) begin
        make_case(16, 2048, 120, MADE_KEYS, 120 * round);
        prepare_case();
        start_unit();
        stream(0, stream_count, 0);
        wait_outputs();
        stop_unit();
        checked += token_count;
        expect_tokens(checked);
      end
    endtask

    // Bench-made tokens with close and equal keys: each partition's whole
    // list selected, ties ordered by channel index, and close values in
    // every partition at random k and length
    static task test_ranking();
      int checked;
      int length;

      power_up();
      checked = 0;
      for (int round = 0; round < 6; round++) begin
        length = 2048 + 256 * random_below(9);
        case (round % 3)
          0: make_case(16, 2048, 48, MADE_FLIPS);
          1: make_case(4 + random_below(13), length, 24, MADE_TIES);
          default: make_case(round == 2 ? 16 : 4 + random_below(13), length, 24,
                             round == 2 ? MADE_LIST : MADE_CLOSE);
        endcase
        prepare_case();
        start_unit();
        stream(0, stream_count, 0);
        wait_outputs();
        stop_unit();
        checked += token_count;
        expect_tokens(checked);
      end
    endtask

    static task test_registers();
      logic [31:0] rdata;
      bit error;
      logic [7:0] unmapped[$];
      logic [31:0] bad_topk[$];
      logic [31:0] bad_length[$];
      logic [31:0] bad_mode[$];
      logic [31:0] bad_control[$];
      int skipped;

      load_case("control");
      power_up();

      // Reset values
      expect_register(ADDR_CONTROL, 32'd0);
      expect_register(ADDR_MODE, 32'd0);
      expect_register(ADDR_TOPK, 32'd16);
      expect_register(ADDR_LENGTH, 32'd4096);
      expect_register(ADDR_STATUS, 32'd1);
      expect_register(ADDR_ERRORS, 32'd0);

      // Unmapped and unaligned addresses
      unmapped = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0A, 8'h0B, 8'h0D, 8'h0E, 8'h0F,
                   8'h11, 8'h13, 8'h15, 8'h16, 8'h17, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h2C, 8'h30,
                   8'h34, 8'h40, 8'h44, 8'h48, 8'h50, 8'h54, 8'h80, 8'h84, 8'h88, 8'h90, 8'h94, 8'hC8,
                   8'hFC, 8'hFF};
      foreach (unmapped[i]) begin
        reg_access(1'b0, unmapped[i], 32'd0, rdata, error);
        require(error, $sformatf("read of address %h not refused", unmapped[i]));
        reg_access(1'b1, unmapped[i], 32'd16 - i % 12, rdata, error);
        require(error, $sformatf("write to address %h not refused", unmapped[i]));
      end
      expect_register(ADDR_MODE, 32'd0);
      expect_register(ADDR_TOPK, 32'd16);
      expect_register(ADDR_LENGTH, 32'd4096);

      // Values in range
      for (int k = 4; k <= 16; k++) begin
        write_register(ADDR_TOPK, k);
        expect_register(ADDR_TOPK, k);
      end
      for (int length = 2048; length <= 4096; length += 256) begin
        write_register(ADDR_LENGTH, length);
        expect_register(ADDR_LENGTH, length);
      end
      write_register(ADDR_MODE, 32'd1);
      expect_register(ADDR_MODE, 32'd1);
      wait_cycles(FILL_LAG);
      expect_register(ADDR_STATUS, 32'd5);
      write_register(ADDR_MODE, 32'd0);
      expect_register(ADDR_MODE, 32'd0);
      wait_cycles(FILL_LAG);
      expect_register(ADDR_STATUS, 32'd1);

      // Values out of range change nothing
      write_register(ADDR_TOPK, 32'd9);
      write_register(ADDR_LENGTH, 32'd3328);
      bad_topk = '{32'd0, 32'd1, 32'd3, 32'd17, 32'd20, 32'd31, 32'd32, 32'h0000_0109, 32'h8000_0009, 32'hFFFF_FFFF};
      bad_length = '{32'd0, 32'd1792, 32'd2047, 32'd2049, 32'd2176, 32'd3200, 32'd3329, 32'd4095, 32'd4097,
                     32'd4352, 32'h0000_1D00, 32'h0001_0D00, 32'h8000_0D00, 32'hFFFF_FFFF};
      bad_mode = '{32'd2, 32'd3, 32'h0000_0101, 32'h8000_0001, 32'hFFFF_FFFF};
      bad_control = '{32'd0, 32'd3, 32'd4, 32'h0000_0101, 32'h0000_0102, 32'h8000_0002, 32'hFFFF_FFFF};
      foreach (bad_topk[i]) begin
        write_register(ADDR_TOPK, bad_topk[i], 1'b1);
      end
      foreach (bad_length[i]) begin
        write_register(ADDR_LENGTH, bad_length[i], 1'b1);
      end
      foreach (bad_mode[i]) begin
        write_register(ADDR_MODE, bad_mode[i], 1'b1);
      end
      foreach (bad_control[i]) begin
        write_register(ADDR_CONTROL, bad_control[i], 1'b1);
      end
      write_register(ADDR_STATUS, 32'd1, 1'b1);
      write_register(ADDR_STATUS, 32'd0, 1'b1);
      expect_register(ADDR_TOPK, 32'd9);
      expect_register(ADDR_LENGTH, 32'd3328);
      expect_register(ADDR_MODE, 32'd0);
      expect_register(ADDR_STATUS, 32'd1);
      expect_register(ADDR_CONTROL, 32'd0);

      // STOP while stopped, ERRORS writes with nothing to clear
      write_register(ADDR_CONTROL, CONTROL_STOP);
      expect_register(ADDR_STATUS, 32'd1);
      write_register(ADDR_ERRORS, 32'hFFFF_FFFF);
      write_register(ADDR_ERRORS, 32'd0);
      expect_register(ADDR_ERRORS, 32'd0);

      // Writes while running
      prepare_case();
      start_unit();
      wait_cycles(STATUS_LAG + 1);
      expect_register(ADDR_STATUS, 32'd2);
      offer_stream(0, stream_count, 0);
      write_register(ADDR_MODE, 32'd1, 1'b1);
      write_register(ADDR_MODE, 32'd0, 1'b1);
      write_register(ADDR_TOPK, 32'd4, 1'b1);
      write_register(ADDR_TOPK, 32'd6, 1'b1);
      write_register(ADDR_LENGTH, 32'd2048, 1'b1);
      write_register(ADDR_LENGTH, 32'd2304, 1'b1);
      write_register(ADDR_CONTROL, CONTROL_START, 1'b1);
      write_register(ADDR_STATUS, 32'd0, 1'b1);
      expect_register(ADDR_MODE, 32'd0);
      expect_register(ADDR_TOPK, 32'd6);
      expect_register(ADDR_LENGTH, 32'd2304);
      expect_register(ADDR_STATUS, 32'd2);
      expect_register(ADDR_CONTROL, 32'd0);
      expect_register(ADDR_ERRORS, 32'd0);

      // A beat without act_first right after a token sets FRAMING. The rest
      // of the next token is then dropped while the unit looks for a first beat.
      skipped = next_token(up_index + 2);
      up_end = token_start(skipped);
      wait_stream();
      offer_stream(token_start(skipped) + 5, stream_count, 0);
      while (up_index < token_start(skipped + 2)) begin
        tick();
      end
      expect_register(ADDR_ERRORS, 32'd1);
      write_register(ADDR_ERRORS, 32'd0);
      write_register(ADDR_ERRORS, 32'hFFFF_FFFE);
      expect_register(ADDR_ERRORS, 32'd1);
      write_register(ADDR_ERRORS, 32'd1);
      expect_register(ADDR_ERRORS, 32'd0);

      // Register traffic with random gaps while tokens run
      for (int i = 0; i < 40; i++) begin
        wait_cycles(random_below(3));
        case (random_below(4))
          0: write_register(ADDR_TOPK, 4 + random_below(13), 1'b1);
          1: expect_register(ADDR_STATUS, 32'd2);
          2: write_register(ADDR_ERRORS, random32());
          default: expect_register(ADDR_LENGTH, 32'd2304);
        endcase
      end
      wait_stream();
      wait_outputs();

      // Writes while stopping, then once stopped
      stream(token_start(8), token_start(9), 0);
      write_register(ADDR_CONTROL, CONTROL_STOP);
      write_register(ADDR_TOPK, 32'd5, 1'b1);
      write_register(ADDR_CONTROL, CONTROL_STOP);
      write_register(ADDR_CONTROL, CONTROL_START, 1'b1);
      expect_register(ADDR_STATUS, 32'd0);
      stop_unit();
      write_register(ADDR_TOPK, 32'd5);
      expect_register(ADDR_TOPK, 32'd5);
      expect_register(ADDR_ERRORS, 32'd0);
    endtask

    static task test_stopstart();
      int t;

      load_case("control");
      power_up();
      prepare_case();

      // STOP while synchronizing with nothing offered
      up_mode = UP_HOLD;
      start_unit();
      wait_cycles(3);
      write_register(ADDR_CONTROL, CONTROL_STOP);
      t = host_ack_edge;
      wait_cycles(STOP_DELAY + 2);
      require(west_state == W_IDLE && fall_edge == t + STOP_DELAY, "act_ready did not fall two cycles after STOP");
      stop_unit();

      // Beat 0 waits before START and is taken in the first ready cycle.
      offer_stream(0, token_start(2), 0);
      wait_cycles(5);
      start_unit();
      require(accept_edge[0] == ready_edge, "beat 0 not taken in the first cycle of act_ready");
      wait_stream();

      // STOP acknowledged in the cycle that takes a token's first beat
      up_end = token_start(3);
      up_mode = UP_ON_ACK;
      up_ack_delay = 0;
      up_wait = -1;
      write_register(ADDR_CONTROL, CONTROL_STOP);
      t = host_ack_edge;
      require(accept_edge[token_start(2)] == t, "token 2 beat 0 not taken at the STOP acknowledge");
      up_end = token_start(4);
      wait_cycles(2);
      write_register(ADDR_TOPK, 32'd6, 1'b1);
      write_register(ADDR_CONTROL, CONTROL_STOP);
      stop_unit();
      require(up_index == token_start(3), "a beat after token 2 was taken after STOP");

      // Restart with the next first beat already waiting
      start_unit();
      require(accept_edge[token_start(3)] == ready_edge, "token 3 beat 0 not taken in the first cycle of act_ready");
      wait_stream();

      // First beat two cycles after the STOP acknowledge: the token completes.
      up_end = token_start(5);
      up_mode = UP_ON_ACK;
      up_ack_delay = STOP_DELAY;
      up_wait = -1;
      write_register(ADDR_CONTROL, CONTROL_STOP);
      t = host_ack_edge;
      wait_cycles(STOP_DELAY + 1);
      require(accept_edge[token_start(4)] == t + STOP_DELAY, "token 4 beat 0 not taken two cycles after STOP");
      stop_unit();
      require(up_index == token_start(5), "token 4 not completed, or a later beat taken, after STOP");

      // Restart with the first beat offered only once act_ready is seen high
      up_mode = UP_ON_READY;
      up_end = token_start(6);
      start_unit();
      wait_stream();
      require(accept_edge[token_start(5)] == ready_edge, "token 5 beat 0 not taken in the first cycle of act_ready");

      // First beat three cycles after the STOP acknowledge: nothing is taken.
      up_end = token_start(7);
      up_mode = UP_ON_ACK;
      up_ack_delay = STOP_DELAY + 1;
      up_wait = -1;
      write_register(ADDR_CONTROL, CONTROL_STOP);
      stop_unit();
      require(up_index == token_start(6), "a beat was taken after STOP between tokens");

      // First beat one cycle after the acknowledge
      start_unit();
      up_end = token_start(7);
      wait_stream();
      up_end = token_start(8);
      up_mode = UP_ON_ACK;
      up_ack_delay = 1;
      up_wait = -1;
      write_register(ADDR_CONTROL, CONTROL_STOP);
      t = host_ack_edge;
      stop_unit();
      require(accept_edge[token_start(7)] == t + 1 && up_index == token_start(8),
              "token 7 not completed after STOP");

      // STOP in the middle of a token, and a second STOP while stopping
      start_unit();
      offer_stream(token_start(8), token_start(10) + 1, 0);
      while (up_index < token_start(9) + 10) begin
        tick();
      end
      write_register(ADDR_CONTROL, CONTROL_STOP);
      write_register(ADDR_CONTROL, CONTROL_STOP);
      stop_unit();
      require(up_index == token_start(10), "token 9 not completed after STOP");

      // The rest back to back, with a load of the same rows between
      write_register(ADDR_MODE, 32'd1);
      load_rows(10, token_count - 1, 1'b1);
      start_unit();
      expect_register(ADDR_MODE, 32'd0);
      up_end = stream_count;
      wait_stream();
      wait_outputs();
      stop_unit();
      expect_register(ADDR_ERRORS, 32'd0);
      expect_tokens(token_count);
    endtask

    static task test_fill();
      int channel;
      int order;
      logic [127:0] later;

      load_case("fill");
      power_up();
      configure(case_k, case_length);
      write_register(ADDR_MODE, 32'd1);

      // Wrong values first in every row that a token selects
      for (int n = 0; n < token_count; n++) begin
        for (int slot = 0; slot < case_k; slot++) begin
          channel = side_channel(n, slot);
          queue_fill(channel, ~file_weights[channel]);
        end
      end

      // Every row once, in a scattered order
      for (int i = 0; i < WEIGHT_ROWS; i++) begin
        order = (i * 1237 + 291) % WEIGHT_ROWS;
        queue_fill(order, file_weights[order]);
      end
      wait_fill_done();

      // Two fills to one row in consecutive cycles, and to its neighbours
      for (int slot = 0; slot < case_k; slot++) begin
        channel = side_channel(0, slot);
        later = random_row();
        queue_fill(channel, file_weights[channel]);
        queue_fill(channel, later);
        queue_fill(channel ^ 1, random_row());
        queue_fill(channel ^ 8, random_row());
      end
      wait_fill_done();
      for (int slot = 0; slot < case_k; slot++) begin
        require(weight_known[side_channel(0, slot)], "row not written");
      end

      start_unit();
      stream(0, token_start(3), 0);
      wait_outputs();
      stop_unit();

      // Refill with fills still offered when START is written
      write_register(ADDR_MODE, 32'd1);
      fill_bubble = 30;
      for (int n = 3; n < token_count; n++) begin
        for (int slot = 0; slot < case_k; slot++) begin
          channel = side_channel(n, slot);
          queue_fill(channel, random_row());
        end
      end
      for (int i = 0; i < 300; i++) begin
        queue_fill(random_below(WEIGHT_ROWS), random_row());
      end
      wait_cycles(40);
      write_register(ADDR_CONTROL, CONTROL_START);
      fill_queue.delete();
      wait_cycles(2);
      fill_offer = 1'b0;
      while (west_state == W_START) begin
        tick();
      end
      fill_bubble = 0;
      stream(token_start(3), stream_count, 0);
      wait_outputs();
      stop_unit();
      expect_tokens(token_count);
    endtask

    static task test_reset_mid();
      int target;
      int checked;
      logic [31:0] rdata;
      bit error;

      load_case("control");
      power_up();
      prepare_case();
      start_unit();

      // Reset in the middle of token 3 while the beats keep coming
      offer_stream(0, stream_count, 0);
      while (up_index < token_start(3) + 20) begin
        tick();
      end
      apply_reset(6);
      host_write = 1'b0;
      host_addr = ADDR_STATUS;
      host_done = 1'b0;
      host_pending = 1'b1;
      wait_phase_run();
      while (!host_done) begin
        tick();
      end
      require(host_rdata == 32'd1 && !host_error, "STATUS read in the first cycle after reset");
      expect_register(ADDR_TOPK, 32'd16);
      expect_register(ADDR_LENGTH, 32'd4096);
      expect_register(ADDR_ERRORS, 32'd0);
      configure(case_k, case_length);
      start_unit();

      // Reset while token outputs leave, at three offsets after the last beat
      for (int offset = 0; offset < 3; offset++) begin
        target = token_start(5 + 3 * offset) - 1;
        while (accept_edge[target] < 0 || edge_now < accept_edge[target] + 30 + 9 * offset) begin
          tick();
        end
        apply_reset(offset == 1 ? RESET_MIN : 5);

        // The last round asks in the first cycle after fp4_flush falls.
        if (offset == 2) begin
          while (edge_now < release_edge + reset_delay - 1 || release_edge < 0) begin
            tick();
          end
        end
        host_write = 1'b1;
        host_addr = ADDR_TOPK;
        host_wdata = case_k;
        host_done = 1'b0;
        host_pending = 1'b1;
        wait_phase_run();
        while (!host_done) begin
          tick();
        end
        require(!host_error, "TOPK write in the first cycle after reset refused");
        require(offset != 2 || host_rise_edge == flush_fall_edge, "request not in the first cycle after fp4_flush fell");
        write_register(ADDR_LENGTH, case_length);
        start_unit();
      end

      wait_stream();
      wait_outputs();
      stop_unit();
      reg_access(1'b0, ADDR_ERRORS, 32'd0, rdata, error);
      require(tokens_checked >= 6, "too few tokens after the resets");

      // Reset at every edge from a token's last beat to its last row group,
      // then a token that runs through
      make_case(4 + random_below(13), 2048, 64, MADE_CLOSE);
      prepare_case();
      for (int offset = 0; offset <= 52; offset++) begin
        start_unit();
        stream(token_start(offset), token_start(offset + 1), 0);
        while (edge_now < accept_edge[token_start(offset + 1) - 1] + offset) begin
          tick();
        end
        apply_reset(RESET_MIN + offset % 3);
        wait_phase_run();
        configure(case_k, case_length);
      end
      checked = tokens_checked;
      start_unit();
      stream(token_start(53), token_start(54), 0);
      wait_outputs();
      stop_unit();
      require(tokens_checked == checked + 1, "no token output after the resets");
    endtask

    static task test_reset_min();
      logic [31:0] rdata;
      bit error;

      load_case("short");
      power_up();

      // Random traffic without checking
      check_enable = 1'b0;
      reg_access(1'b1, ADDR_TOPK, 4 + random_below(13), rdata, error);
      reg_access(1'b1, ADDR_LENGTH, 2048 + 256 * random_below(9), rdata, error);
      reg_access(1'b1, ADDR_MODE, 32'd1, rdata, error);
      for (int i = 0; i < 60; i++) begin
        queue_fill(random_below(WEIGHT_ROWS), random_row());
      end
      wait_fill_done();
      reg_access(1'b1, ADDR_CONTROL, CONTROL_START, rdata, error);
      offer_stream(0, stream_count, 20);
      for (int i = 0; i < 30; i++) begin
        wait_cycles(random_below(12));
        case (random_below(6))
          0: reg_access(1'b1, ADDR_CONTROL, CONTROL_STOP, rdata, error);
          1: reg_access(1'b1, ADDR_CONTROL, CONTROL_START, rdata, error);
          2: reg_access(1'b1, ADDR_TOPK, random32() % 24, rdata, error);
          3: reg_access(1'b1, ADDR_ERRORS, 32'd1, rdata, error);
          4: reg_access(1'b0, ADDR_STATUS, 32'd0, rdata, error);
          default: reg_access(1'b1, ADDR_LENGTH, 2048 + 256 * random_below(9), rdata, error);
        endcase
      end
      up_random = random_below(2) == 1;
      wait_cycles(20 + random_below(40));

      // Minimum reset, then an access on every port in the first cycle after
      enable_at_reset = 1'b1;
      reset_hold = 1'b1;
      wait_cycles(RESET_MIN - 1);
      fill_queue.delete();
      fill_offer = 1'b0;
      up_random = 1'b0;
      up_end = 0;
      up_offer = 1'b0;
      tick();
      reset_hold = 1'b0;
      up_offer = 1'b0;
      host_write = 1'b1;
      host_addr = ADDR_TOPK;
      host_wdata = case_k;
      host_done = 1'b0;
      host_pending = 1'b1;
      queue_fill(side_channel(0, 0), file_weights[side_channel(0, 0)]);
      offer_stream(0, stream_count, 0);
      for (int i = 0; i < WEIGHT_ROWS; i++) begin
        weight_known[i] = 1'b0;
      end
      wait_phase_run();
      while (!host_done) begin
        tick();
      end
      require(!host_error, "TOPK write in the first cycle after reset refused");
      require(check_enable, "checks not enabled by the reset");
      write_register(ADDR_LENGTH, case_length);
      expect_register(ADDR_ERRORS, 32'd0);
      expect_register(ADDR_STATUS, 32'd1);
      write_register(ADDR_MODE, 32'd1);
      fill_case_rows(0, token_count - 1);
      wait_fill_done();
      start_unit();
      wait_stream();
      wait_outputs();
      stop_unit();
      expect_tokens(token_count);
    endtask

    static task test_framing();
      int t;
      int checked;

      load_case("framing");
      power_up();
      prepare_case();

      // STOP while synchronizing: one stray beat taken, the next one waits
      up_mode = UP_HOLD;
      up_index = 0;
      up_end = 1;
      start_unit();
      up_mode = UP_FREE;
      wait_stream();
      up_end = stream_count;
      up_mode = UP_HOLD;
      write_register(ADDR_CONTROL, CONTROL_STOP);
      t = host_ack_edge;
      stop_unit();
      require(fall_edge == t + STOP_DELAY, "act_ready did not fall two cycles after STOP while synchronizing");
      expect_register(ADDR_ERRORS, 32'd0);

      // STOP while padding the broken token
      offer_stream(1, stream_count, 0);
      start_unit();
      while (west_state != W_PAD) begin
        tick();
      end
      write_register(ADDR_CONTROL, CONTROL_STOP);
      t = host_ack_edge;
      stop_unit();
      require(pad_start_edge < t + STOP_DELAY && fall_edge == last_token_edge && fall_edge > t + STOP_DELAY,
              "STOP did not reach the unit while padding");
      require(tokens_checked == 4, "padded token missing");
      expect_register(ADDR_ERRORS, 32'd1);
      write_register(ADDR_ERRORS, 32'd0);
      write_register(ADDR_ERRORS, 32'hFFFF_FFFE);
      expect_register(ADDR_ERRORS, 32'd1);
      write_register(ADDR_ERRORS, 32'd1);
      expect_register(ADDR_ERRORS, 32'd0);

      // The rest, then the whole stream again with bubbles
      start_unit();
      wait_stream();
      wait_outputs();
      stop_unit();
      expect_register(ADDR_ERRORS, 32'd1);
      write_register(ADDR_ERRORS, 32'd1);
      expect_tokens(token_count);
      start_unit();
      stream(0, stream_count, 25);
      wait_outputs();
      stop_unit();
      expect_register(ADDR_ERRORS, 32'd1);
      expect_tokens(2 * token_count);

      // Bench-made stream with tokens cut at random counts
      checked = tokens_checked;
      write_register(ADDR_ERRORS, 32'd1);
      make_framing_case(4 + random_below(13), 2048 + 256 * random_below(3), 2400);
      prepare_case();
      start_unit();
      stream(0, stream_count, 0);
      wait_outputs();
      stop_unit();
      expect_register(ADDR_ERRORS, 32'd1);
      expect_tokens(checked + token_count);
    endtask

    static task test_bubbles();
      logic [31:0] rdata;
      bit error;

      load_case("workload");
      power_up();
      prepare_case();
      start_unit();
      wait_cycles(STATUS_LAG + 1);
      offer_stream(0, stream_count, 35);
      queue_fill(0, random_row());
      while (up_index < stream_count) begin
        wait_cycles(random_below(6));
        case (random_below(4))
          0: expect_register(ADDR_STATUS, 32'd2);
          1: expect_register(ADDR_TOPK, case_k);
          2: reg_access(1'b0, ADDR_ERRORS, 32'd0, rdata, error);
          default: write_register(ADDR_MODE, 32'd1, 1'b1);
        endcase
      end
      fill_queue.delete();
      fill_offer = 1'b0;
      wait_outputs();
      stop_unit();
      expect_register(ADDR_ERRORS, 32'd0);
      expect_tokens(token_count);
    endtask

    static task test_reconfig();
      int checked;
      string names[3];

      // test_mode stays high, so the reset bypasses the synchronizer.
      names = '{"short", "control", "special"};
      test_hold = 1'b1;
      power_up();
      checked = 0;
      foreach (names[i]) begin
        load_case(names[i]);
        prepare_case();
        start_unit();
        stream(0, token_start(5), i == 1 ? 10 : 0);
        wait_outputs();
        stop_unit();
        checked += 5;
        expect_tokens(checked);
      end

      // Bench-made tokens: every shape in every partition at k = 16, then
      // random k at the longest length and at a random one
      for (int round = 0; round < 3; round++) begin
        case (round)
          0: make_case(16, 2048, 32);
          1: make_case(4 + random_below(13), 4096, 8);
          default: make_case(4 + random_below(13), 2048 + 256 * random_below(9), 8);
        endcase
        prepare_case();
        start_unit();
        stream(0, stream_count, 0);
        wait_outputs();
        stop_unit();
        checked += token_count;
        expect_tokens(checked);
      end
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 40000;
    end

    case (test_name)
      "workload":  scenario::test_workload();
      "short":     scenario::run_case("short", 0);
      "banks":     scenario::run_case("banks", 0);
      "special":   scenario::run_case("special", 0);
      "cases":     scenario::test_cases();
      "ranking":   scenario::test_ranking();
      "keys":      scenario::test_keys();
      "registers": scenario::test_registers();
      "stopstart": scenario::test_stopstart();
      "fill":      scenario::test_fill();
      "reset_mid": scenario::test_reset_mid();
      "reset_min": scenario::test_reset_min();
      "framing":   scenario::test_framing();
      "bubbles":   scenario::test_bubbles();
      "reconfig":  scenario::test_reconfig();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    scenario::wait_cycles(4);
    finish_bench();
  end

endmodule
