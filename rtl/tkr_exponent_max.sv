// ============================================================================
// tkr_exponent_max.sv
// Largest of a few exponents, compared in parallel
// ============================================================================

// Every pair is compared at once and the winner is picked one-hot, so the
// depth is one compare and a select rather than a tree of compares.
module tkr_exponent_max #(
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0][7:0] exponent,
  output logic [7:0]            maximum
);

  logic [COUNT-1:0][COUNT-1:0] keeps;
  logic [COUNT-1:0]            pick;

  // Equal exponents go to the lower input
  for (genvar i = 0; i < COUNT; i++) begin : g_row
    for (genvar j = 0; j < COUNT; j++) begin : g_column
      if (i < j) begin : g_pair
        assign keeps[i][j] = exponent[i] >= exponent[j];
        assign keeps[j][i] = exponent[i] < exponent[j];
      end else if (i == j) begin : g_self
        assign keeps[i][j] = 1'b1;
      end
    end
    assign pick[i] = &keeps[i];
  end

  always_comb begin
    maximum = '0;
    for (int i = 0; i < COUNT; i++) begin
      maximum = maximum | ({8{pick[i]}} & exponent[i]);
    end
  end

endmodule
