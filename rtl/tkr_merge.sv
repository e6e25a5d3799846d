// ============================================================================
// tkr_merge.sv
// Candidate list storage and streaming merge tree
// ============================================================================
module tkr_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  // Candidate entries from column 3, entry j after edge 8 + j
  input  logic             cand_valid,
  input  logic [7:0][15:0] cand_value,
  input  logic [7:0][8:0]  cand_index,
  input  logic [4:0]       topk,
  // Selection, slot j held after edge 12 + j
  output logic             slot_valid,
  output logic [3:0]       slot_number,
  output logic             slot_keep,
  output logic [15:0]      slot_value,
  output logic [11:0]      slot_channel,
  output logic             gather_start,
  output logic             select_done,
  // Counts to the partitions, after edge 28
  output logic             sel_valid,
  output logic [7:0][4:0]  sel_count
);

  // --------------------------------------------------------------------------
  // List storage
  // --------------------------------------------------------------------------
  // Entry j of every list is written to row j at edge 9 + j and kept until
  // the next token's entry j arrives. Entries 0 and 1 always go straight
  // into the head registers, so rows 0 and 1 are not stored.
  logic [3:0]             write_row_q;
  logic                   first_row_q;
  logic                   token_start;
  logic [15:2]            row_clk;
  logic [15:2][7:0][24:0] list_q;

  assign token_start = cand_valid & first_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row_q <= 4'd0;
      first_row_q <= 1'b1;
    end else if (cand_valid) begin
      write_row_q <= write_row_q + 4'd1;
      first_row_q <= (write_row_q == 4'd15);
    end
  end

  for (genvar j = 2; j < 16; j++) begin : g_row
    tkr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (cand_valid & (write_row_q == 4'(j))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[j])
    );

    logic [7:0][24:0] row_q;

    always_ff @(posedge row_clk[j]) begin
      for (int p = 0; p < 8; p++) begin
        row_q[p] <= {cand_value[p], cand_index[p]};
      end
    end

    assign list_q[j] = row_q;
  end

  // --------------------------------------------------------------------------
  // List heads
  // --------------------------------------------------------------------------
  // Each list keeps its head and the entry after it in registers, so the
  // merge loop starts from flops. An entry that arrives in the cycle it is
  // needed is taken from the input instead of the storage. Between tokens
  // the pointers rest at 16, which reads as an exhausted list. Both heads of
  // a level 1 node change together only when a token's first entries
  // arrive, otherwise at most one list is popped.
  logic             run_q;
  logic             head_clk;
  logic [7:0][4:0]  pointer_q;
  logic [7:0][28:0] list_head;
  logic [7:0][28:0] list_change;
  logic [7:0][28:0] list_other;
  logic [7:0]       list_use_other;
  logic [7:0][28:0] list_arrival;
  logic [7:0]       list_valid;
  logic [7:0]       pop;
  logic             streaming_next;

  // Entries 1 to 15 follow entry 0 on consecutive cycles, so the row counter
  // tells one cycle ahead when one arrives. This keeps the late input valid
  // off the wide head multiplexers.
  assign streaming_next = cand_valid ? (write_row_q != 4'd15) : (write_row_q != 4'd0);

  tkr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (run_q | cand_valid),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  for (genvar p = 0; p < 8; p++) begin : g_head
    logic [24:0] arriving;
    logic [4:0]  pointer_next;
    logic [4:0]  waiting_q;
    logic [4:0]  waiting_d;
    logic [4:0]  after_arrival;
    logic        next_due_d;
    logic        skip_due_d;
    logic        next_due_q;
    logic        skip_due_q;
    logic [15:0] skip_row_q;
    logic [24:0] skip_entry;
    logic [24:0] head_pop;
    logic [24:0] next_pop;
    logic [24:0] head_entry_q;
    logic [24:0] next_entry_q;

    assign arriving     = {cand_value[p], cand_index[p]};
    assign pointer_next = pointer_q[p] + 5'd1;

    // Entries arrived and not yet taken, the head included. The due flags
    // say that the entry after the head, or the one after that, arrives in
    // the coming cycle. The late pop only selects between comparisons made
    // before it.
    assign after_arrival = waiting_q + {4'd0, cand_valid};

    always_comb begin
      waiting_d = after_arrival - {4'd0, pop[p]};
      if (select_done) begin
        waiting_d = 5'd0;
      end else if (token_start) begin
        waiting_d = 5'd1;
      end
    end

    always_comb begin
      next_due_d = pop[p] ? (after_arrival == 5'd2) : (after_arrival == 5'd1);
      skip_due_d = pop[p] ? (after_arrival == 5'd3) : (after_arrival == 5'd2);
      if (select_done) begin
        next_due_d = 1'b0;
        skip_due_d = 1'b0;
      end else if (token_start) begin
        next_due_d = 1'b1;
        skip_due_d = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting_q  <= 5'd0;
        next_due_q <= 1'b0;
        skip_due_q <= 1'b0;
      end else begin
        waiting_q  <= waiting_d;
        next_due_q <= streaming_next & next_due_d;
        skip_due_q <= streaming_next & skip_due_d;
      end
    end

    // One-hot storage row of the entry two after the head
    always_ff @(posedge clk) begin
      if (reset || token_start) begin
        skip_row_q <= 16'd4;
      end else if (pop[p]) begin
        skip_row_q <= {skip_row_q[14:0], skip_row_q[15]};
      end
    end

    logic [15:2][24:0] skip_term;

    for (genvar j = 2; j < 16; j++) begin : g_skip
      assign skip_term[j] = list_q[j][p] & {25{skip_row_q[j]}};
    end

    always_comb begin
      skip_entry = 25'd0;
      for (int j = 2; j < 16; j++) begin
        skip_entry = skip_entry | skip_term[j];
      end
    end

    assign head_pop = next_due_q ? arriving : next_entry_q;
    assign next_pop = skip_due_q ? arriving : skip_entry;

    always_ff @(posedge clk) begin
      if (reset || select_done) begin
        pointer_q[p] <= 5'd16;
      end else if (token_start) begin
        pointer_q[p] <= 5'd0;
      end else if (pop[p]) begin
        pointer_q[p] <= pointer_next;
      end
    end

    always_ff @(posedge head_clk) begin
      if (token_start) begin
        head_entry_q <= arriving;
      end else if (pop[p]) begin
        head_entry_q <= head_pop;
        next_entry_q <= next_pop;
      end else if (next_due_q) begin
        next_entry_q <= arriving;
      end
    end

    assign list_head[p]      = {!pointer_q[p][4], head_entry_q, 3'(p)};
    assign list_change[p]    = {!pointer_next[4], next_entry_q, 3'(p)};
    assign list_other[p]     = {!pointer_next[4], arriving, 3'(p)};
    assign list_use_other[p] = next_due_q;
    assign list_arrival[p]   = {1'b1, arriving, 3'(p)};
    assign list_valid[p]     = !pointer_q[p][4];
  end

  // --------------------------------------------------------------------------
  // Merge tree
  // --------------------------------------------------------------------------
  // Every node holds the best entry of its subtree that has not moved up. The
  // root takes one entry per cycle, and the node it takes from refills in the
  // same cycle, down to one list pointer.
  logic             tree_clk;
  logic [3:0]       level1_load;
  logic [3:0]       level1_right;
  logic [3:0][28:0] level1_winner;
  logic [3:0][28:0] level1_head;
  logic [1:0]       level2_load;
  logic [1:0]       level2_right;
  logic [1:0][28:0] level2_winner;
  logic [1:0][28:0] level2_head;
  logic             root_right;
  logic [28:0]      root_winner;
  logic [28:0]      root_head;
  logic [25:0]      unused_root;

  tkr_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (run_q),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  for (genvar m = 0; m < 4; m++) begin : g_level1
    assign level1_load[m] = !level1_head[m][28] | (level2_load[m / 2] & (level2_right[m / 2] == 1'(m % 2)));

    tkr_merge_node u_node (
      .clk             (clk),
      .data_clk        (tree_clk),
      .reset           (reset),
      .clear           (select_done),
      .load            (level1_load[m]),
      .left            (list_head[2 * m]),
      .right           (list_head[2 * m + 1]),
      .left_change     (list_change[2 * m]),
      .right_change    (list_change[2 * m + 1]),
      .left_other      (list_other[2 * m]),
      .right_other     (list_other[2 * m + 1]),
      .left_use_other  (list_use_other[2 * m]),
      .right_use_other (list_use_other[2 * m + 1]),
      .left_pair       (list_arrival[2 * m]),
      .right_pair      (list_arrival[2 * m + 1]),
      .left_self       (token_start),
      .right_self      (token_start),
      .left_poppable   (list_valid[2 * m]),
      .right_poppable  (list_valid[2 * m + 1]),
      .take_right      (level1_right[m]),
      .winner          (level1_winner[m]),
      .head            (level1_head[m])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_level2
    assign level2_load[n] = !level2_head[n][28] | (run_q & (root_right == 1'(n)));

    tkr_merge_node u_node (
      .clk             (clk),
      .data_clk        (tree_clk),
      .reset           (reset),
      .clear           (select_done),
      .load            (level2_load[n]),
      .left            (level1_head[2 * n]),
      .right           (level1_head[2 * n + 1]),
      .left_change     (level1_winner[2 * n]),
      .right_change    (level1_winner[2 * n + 1]),
      .left_other      (level1_winner[2 * n]),
      .right_other     (level1_winner[2 * n + 1]),
      .left_use_other  (1'b0),
      .right_use_other (1'b0),
      .left_pair       (level1_winner[2 * n]),
      .right_pair      (level1_winner[2 * n + 1]),
      .left_self       (!level1_head[2 * n][28]),
      .right_self      (!level1_head[2 * n + 1][28]),
      .left_poppable   (1'b1),
      .right_poppable  (1'b1),
      .take_right      (level2_right[n]),
      .winner          (level2_winner[n]),
      .head            (level2_head[n])
    );
  end

  tkr_merge_node u_root (
    .clk             (clk),
    .data_clk        (tree_clk),
    .reset           (reset),
    .clear           (select_done),
    .load            (run_q),
    .left            (level2_head[0]),
    .right           (level2_head[1]),
    .left_change     (level2_winner[0]),
    .right_change    (level2_winner[1]),
    .left_other      (level2_winner[0]),
    .right_other     (level2_winner[1]),
    .left_use_other  (1'b0),
    .right_use_other (1'b0),
    .left_pair       (level2_winner[0]),
    .right_pair      (level2_winner[1]),
    .left_self       (!level2_head[0][28]),
    .right_self      (!level2_head[1][28]),
    .left_poppable   (1'b1),
    .right_poppable  (1'b1),
    .take_right      (root_right),
    .winner          (root_winner),
    .head            (root_head)
  );

  assign unused_root = {root_head[28], root_winner[27:3]};

  for (genvar p = 0; p < 8; p++) begin : g_pop
    assign pop[p] = level1_load[p / 2] & (level1_right[p / 2] == 1'(p % 2)) & list_head[p][28];
  end

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------
  logic       root_event;
  logic [3:0] slot_count_q;
  logic       slot_in_k;

  assign root_event = run_q & root_winner[28];
  assign slot_in_k  = ({1'b0, slot_count_q} < topk);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_q        <= 1'b0;
      slot_count_q <= 4'd0;
      slot_valid   <= 1'b0;
      slot_number  <= 4'd0;
      slot_keep    <= 1'b0;
      gather_start <= 1'b0;
      select_done  <= 1'b0;
    end else begin
      if (token_start) begin
        run_q <= 1'b1;
      end else if (root_event && (slot_count_q == 4'd15)) begin
        run_q <= 1'b0;
      end
      if (root_event) begin
        slot_count_q <= slot_count_q + 4'd1;
      end
      slot_valid   <= root_event;
      slot_number  <= slot_count_q;
      slot_keep    <= root_event & slot_in_k;
      gather_start <= root_event & (slot_count_q == 4'd13);
      select_done  <= root_event & (slot_count_q == 4'd15);
    end
  end

  assign slot_value   = root_head[27:12];
  assign slot_channel = {root_head[11:6], root_head[2:0], root_head[5:3]};

  // --------------------------------------------------------------------------
  // Counts per partition
  // --------------------------------------------------------------------------
  // The slot taken is registered next to the root first, and the counters
  // add it one cycle later, so no path runs from the root loop to the count
  // station's side of the die. The station adds the last slot itself.
  logic [7:0]      take_q;
  logic [7:0][4:0] count_q;

  for (genvar p = 0; p < 8; p++) begin : g_count
    always_ff @(posedge clk) begin
      if (reset) begin
        take_q[p] <= 1'b0;
      end else begin
        take_q[p] <= root_event & slot_in_k & (root_winner[2:0] == 3'(p));
      end
    end

    always_ff @(posedge clk) begin
      if (reset || select_done) begin
        count_q[p] <= 5'd0;
      end else if (take_q[p]) begin
        count_q[p] <= count_q[p] + 5'd1;
      end
    end
  end

  // Station for the counts on their way west
  always_ff @(posedge clk) begin
    if (reset) begin
      sel_valid <= 1'b0;
      sel_count <= '0;
    end else begin
      sel_valid <= select_done;
      if (select_done) begin
        for (int p = 0; p < 8; p++) begin
          sel_count[p] <= count_q[p] + {4'd0, take_q[p]};
        end
      end
    end
  end

endmodule
