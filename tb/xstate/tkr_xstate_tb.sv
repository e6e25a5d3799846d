// ============================================================================
// tkr_xstate_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tkr_xstate_tb;

  // --------------------------------------------------------------------------
  // Specification figures
  // --------------------------------------------------------------------------

  localparam int RESET_MIN     = 4;
  localparam int FLUSH_LIMIT   = 8;
  localparam int ACK_LIMIT     = 8;
  localparam int START_LIMIT   = 16;
  localparam int TOKEN_BEATS   = 32;
  localparam int TOKENS        = 2;
  localparam int DRAIN_CYCLES  = 120;
  localparam int REPORT_LIMIT  = 20;

  localparam logic [7:0]  ADDR_CONTROL  = 8'h00;
  localparam logic [7:0]  ADDR_LENGTH   = 8'h0C;
  localparam logic [7:0]  ADDR_STATUS   = 8'h10;
  localparam logic [31:0] CONTROL_START = 32'd1;
  localparam logic [31:0] CONTROL_STOP  = 32'd2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // Every input is known from time 0. Only the design's own state starts
  // unknown, as the simulator leaves it.
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;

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

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Control output check
  // --------------------------------------------------------------------------

  // Checked in the middle of every cycle from the first cycle of fp4_flush on
  bit          checking = 1'b0;
  int          cycle = 0;
  int          released = 0;
  int          checked = 0;
  int          unknown = 0;
  int          errors = 0;
  logic [30:0] control;
  string       names [31];

  bit seen_flush_fall = 1'b0;
  bit seen_ack = 1'b0;
  bit seen_ready = 1'b0;
  bit seen_fp4 = 1'b0;
  bit seen_side = 1'b0;
  bit seen_row = 1'b0;

  initial begin
    names[0]  = "act_ready";
    names[1]  = "wfill_ready";
    names[2]  = "fp4_valid";
    names[3]  = "fp4_last";
    names[4]  = "fp4_flush";
    names[5]  = "side_valid";
    for (int lane = 0; lane < 4; lane++) begin
      names[6 + lane] = $sformatf("row_valid[%0d]", lane);
    end
    names[10] = "row_last";
    names[11] = "reg_ack";
    names[12] = "reg_error";
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      names[13 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
  end

  assign control = {scan_out, reg_error, reg_ack, row_last, row_valid, side_valid,
                    fp4_flush, fp4_last, fp4_valid, wfill_ready, act_ready};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int index = 0; index < 31; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          unknown++;
          if (unknown <= REPORT_LIMIT) begin
            $display("four_state: %s is %b in cycle %0d after rst_n rose", names[index], control[index],
                     cycle - released);
          end
        end
      end
      seen_ack   |= (reg_ack === 1'b1);
      seen_ready |= (act_ready === 1'b1);
      seen_fp4   |= (fp4_valid === 1'b1);
      seen_side  |= (side_valid === 1'b1);
      seen_row   |= (row_valid !== 4'b0000 && ^row_valid !== 1'bx);
    end
  end

  task automatic fail(string message);
    errors++;
    $display("four_state: %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic register(logic write, logic [7:0] addr, logic [31:0] wdata);
    int waited;

    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d cycles for address 0x%02h", ACK_LIMIT, addr));
    end
    @(negedge clk);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int seed = 7;
  int waited;

  initial begin
    // Idle from power-up, then the shortest reset
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_MIN) @(posedge clk);
    checking = 1'b1;
    @(negedge clk);
    rst_n    = 1'b1;
    released = cycle;
    if (fp4_flush !== 1'b1) begin
      fail($sformatf("fp4_flush is %b in the cycle after the fourth low edge of rst_n", fp4_flush));
    end

    waited = 0;
    while (fp4_flush !== 1'b0 && waited <= FLUSH_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    seen_flush_fall = (fp4_flush === 1'b0);
    if (!seen_flush_fall) begin
      fail($sformatf("fp4_flush still %b %0d cycles after rst_n rose", fp4_flush, FLUSH_LIMIT));
    end

    // Registers, then two tokens of known data
    register(1'b0, ADDR_STATUS, '0);
    register(1'b1, ADDR_LENGTH, TOKEN_BEATS * 64);
    register(1'b1, ADDR_CONTROL, CONTROL_START);

    waited = 0;
    while (act_ready !== 1'b1 && waited <= START_LIMIT) begin
      @(negedge clk);
      waited++;
    end

    for (int beat = 0; beat < TOKENS * TOKEN_BEATS; beat++) begin
      act_valid = 1'b1;
      act_first = (beat % TOKEN_BEATS == 0);
      for (int word = 0; word < 32; word++) begin
        act_data[32 * word +: 32] = $random(seed);
      end
      @(negedge clk);
    end
    act_valid = 1'b0;
    act_first = 1'b0;
    act_data  = '0;

    repeat (DRAIN_CYCLES) @(negedge clk);
    register(1'b1, ADDR_CONTROL, CONTROL_STOP);
    register(1'b0, ADDR_STATUS, '0);
    repeat (4) @(negedge clk);

    // Every output must have been exercised, or the check proves little
    if (!seen_ack)   fail("reg_ack never rose");
    if (!seen_ready) fail("act_ready never rose after START");
    if (!seen_fp4)   fail("no FP4 beat left the unit");
    if (!seen_side)  fail("no side tile left the unit");
    if (!seen_row)   fail("no row group left the unit");

    if (unknown > 0) begin
      fail($sformatf("%0d unknown control output values", unknown));
    end
    if (errors == 0) begin
      $display("four_state: PASS, %0d cycles checked from the first cycle of fp4_flush, no unknown control output",
               checked);
    end else begin
      $display("four_state: FAIL, %0d cycles checked, %0d unknown values, %0d errors", checked, unknown,
               errors);
    end
    $finish;
  end

endmodule
