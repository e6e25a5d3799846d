// ============================================================================
// tkr_fp4_element.sv
// One E2M1 element from BF16 fields and block scale
// ============================================================================

module tkr_fp4_element (
  input  logic        selected,
  input  logic [11:0] fields,
  input  logic [7:0]  scale,
  output logic [3:0]  code
);

  logic       sign;
  logic [7:0] exponent;
  logic       mantissa_6;
  logic       mantissa_5;
  logic       sticky;
  logic [8:0] shift;
  logic [1:0] step;
  logic [2:0] magnitude;

  assign sign = fields[11];
  assign exponent = fields[10:3];
  assign mantissa_6 = fields[2];
  assign mantissa_5 = fields[1];
  assign sticky = fields[0];

  // Exponent relative to the scale, at most 2 within a block
  assign shift = {1'b0, exponent} - {1'b0, scale};

  // Round half to even between neighbours one step apart
  always_comb begin
    if (mantissa_6 && mantissa_5) begin
      step = 2'd2;
    end else if (mantissa_6 || (mantissa_5 && sticky)) begin
      step = 2'd1;
    end else begin
      step = 2'd0;
    end
  end

  always_comb begin
    case (shift)
      9'd2:    magnitude = (mantissa_6 || (mantissa_5 && sticky)) ? 3'b111 : 3'b110;
      9'd1:    magnitude = 3'b100 + {1'b0, step};
      9'd0:    magnitude = 3'b010 + {1'b0, step};
      9'h1ff:  magnitude = mantissa_6 ? 3'b010 : 3'b001;
      9'h1fe:  magnitude = (mantissa_6 || mantissa_5 || sticky) ? 3'b001 : 3'b000;
      default: magnitude = 3'b000;
    endcase
  end

  // Selected, special block, zero or subnormal, normal
  always_comb begin
    if (selected) begin
      code = 4'b0000;
    end else if (scale == 8'hff) begin
      code = {sign, 3'b111};
    end else if (exponent == 8'd0) begin
      code = {sign, 3'b000};
    end else begin
      code = {sign, magnitude};
    end
  end

endmodule
