// ============================================================================
// scan_driver.svh
// Pattern driver and scan_out capture of the scan benches
// ============================================================================

  // The pattern file holds one scan_in word per cycle. scan_out is written
  // to the capture file in the middle of every cycle, before scan_in moves.
  logic [CHAINS-1:0] pattern [LINES];
  string             pattern_file;
  string             capture_file;
  int                cycles;
  int                capture;

  always #100 clk = !clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_bench: FAIL, +pattern, +capture and +cycles are required");
      $finish;
    end
    if (cycles > LINES) begin
      $display("scan_bench: FAIL, %0d cycles exceed the bench's %0d lines", cycles, LINES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $display("scan_bench: FAIL, cannot write %s", capture_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(capture, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fdisplay(capture, "%b", scan_out);
    $fclose(capture);
    $display("scan_bench: %0d cycles shifted", cycles);
    $finish;
  end
