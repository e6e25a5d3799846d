// ============================================================================
// tkr_merge_node.sv
// Two-way merger of sorted candidate streams
// ============================================================================
module tkr_merge_node (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        load,
  // Entries: {valid, value[15:0], local[8:0], partition[2:0]}
  input  logic [28:0] left,
  input  logic [28:0] right,
  // Value each child takes if it alone changes at this edge (one of two,
  // chosen by the use_other inputs), the values if both change, whether a
  // child changes whatever this node does, and whether taking its head
  // changes it
  input  logic [28:0] left_change,
  input  logic [28:0] right_change,
  input  logic [28:0] left_other,
  input  logic [28:0] right_other,
  input  logic        left_use_other,
  input  logic        right_use_other,
  input  logic [28:0] left_pair,
  input  logic [28:0] right_pair,
  input  logic        left_self,
  input  logic        right_self,
  input  logic        left_poppable,
  input  logic        right_poppable,
  output logic        take_right,
  output logic [28:0] winner,
  output logic [28:0] head
);

  // --------------------------------------------------------------------------
  // Ranking
  // --------------------------------------------------------------------------
  // Key is {valid, magnitude, ~channel} with channel = {beat, partition, lane},
  // so a larger magnitude wins and a tie goes to the lower channel. The
  // choice for the next cycle is compared for all four outcomes of this
  // cycle and registered, so the pop decision starts from a flop and the
  // late load signals only select a result.
  logic [27:0] left_key;
  logic [27:0] right_key;
  logic [27:0] left_change_key;
  logic [27:0] right_change_key;
  logic [27:0] left_other_key;
  logic [27:0] right_other_key;
  logic [27:0] left_pair_key;
  logic [27:0] right_pair_key;
  logic [3:0]  right_wins;
  logic [5:0]  unused_signs;

  assign left_key         = {left[28], left[26:12], ~left[11:6], ~left[2:0], ~left[5:3]};
  assign right_key        = {right[28], right[26:12], ~right[11:6], ~right[2:0], ~right[5:3]};
  assign left_change_key  = {left_change[28], left_change[26:12], ~left_change[11:6], ~left_change[2:0], ~left_change[5:3]};
  assign right_change_key = {right_change[28], right_change[26:12], ~right_change[11:6], ~right_change[2:0], ~right_change[5:3]};
  assign left_other_key   = {left_other[28], left_other[26:12], ~left_other[11:6], ~left_other[2:0], ~left_other[5:3]};
  assign right_other_key  = {right_other[28], right_other[26:12], ~right_other[11:6], ~right_other[2:0], ~right_other[5:3]};
  assign left_pair_key    = {left_pair[28], left_pair[26:12], ~left_pair[11:6], ~left_pair[2:0], ~left_pair[5:3]};
  assign right_pair_key   = {right_pair[28], right_pair[26:12], ~right_pair[11:6], ~right_pair[2:0], ~right_pair[5:3]};
  assign unused_signs     = {left_change[27], right_change[27], left_other[27], right_other[27], left_pair[27], right_pair[27]};

  assign right_wins[0] = (right_key > left_key);
  assign right_wins[1] = left_use_other ? (right_key > left_other_key) : (right_key > left_change_key);
  assign right_wins[2] = right_use_other ? (right_other_key > left_key) : (right_change_key > left_key);
  assign right_wins[3] = (right_pair_key > left_pair_key);

  // This node's own load arrives last, so it only picks between two
  // outcomes that are ready before it.
  logic idle_choice;
  logic take_choice;

  assign idle_choice = right_wins[{right_self, left_self}];
  assign take_choice = take_right ? right_wins[{right_self | right_poppable, left_self}]
                                  : right_wins[{right_self, left_self | left_poppable}];

  always_ff @(posedge clk) begin
    if (reset) begin
      take_right <= 1'b0;
    end else begin
      take_right <= load ? take_choice : idle_choice;
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  logic        head_valid;
  logic [27:0] head_data;

  assign winner = take_right ? right : left;
  assign head   = {head_valid, head_data};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= winner[28];
    end
  end

  always_ff @(posedge data_clk) begin
    if (load) begin
      head_data <= winner[27:0];
    end
  end

endmodule
