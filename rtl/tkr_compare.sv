// ============================================================================
// tkr_compare.sv
// Unsigned greater-than as a balanced tree
// ============================================================================

// Written as a tree, the compare maps smaller and shallower than the default
// carry-chain form, which matters in the candidate list loop.
module tkr_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             a_greater
);

  localparam int SPAN = 1 << $clog2(WIDTH);

  // Node n combines node 2n (lower bits) and node 2n+1 (upper bits). Nodes
  // 1, 2 and 4 lie on the lowest path and their equal terms are never read.
  logic [2*SPAN-1:1] greater;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*SPAN-1:3] equal;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < SPAN; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign greater[SPAN+i] = a[i] & ~b[i];
      assign equal[SPAN+i] = a[i] ~^ b[i];
    end else begin : g_pad
      assign greater[SPAN+i] = 1'b0;
      assign equal[SPAN+i] = 1'b1;
    end
  end

  for (genvar n = 1; n < SPAN; n++) begin : g_node
    assign greater[n] = greater[2*n+1] | (equal[2*n+1] & greater[2*n]);
    if (n > 2) begin : g_equal
      assign equal[n] = equal[2*n+1] & equal[2*n];
    end
  end

  assign a_greater = greater[1];

endmodule
