// ----------------------------------------------------------------------------
// bf16_mul.sv  Exact BF16 product to FP32, combinational
// ----------------------------------------------------------------------------

module bf16_mul (
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  output logic [31:0] out_product
);

  // Operand fields; subnormals count as zero
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;
  logic       sign;
  logic       is_nan;
  logic       is_inf;
  logic       is_zero;

  assign a_zero  = in_a[14:7] == 8'd0;
  assign b_zero  = in_b[14:7] == 8'd0;
  assign a_inf   = (in_a[14:7] == 8'hFF) && (in_a[6:0] == 7'd0);
  assign b_inf   = (in_b[14:7] == 8'hFF) && (in_b[6:0] == 7'd0);
  assign a_nan   = (in_a[14:7] == 8'hFF) && (in_a[6:0] != 7'd0);
  assign b_nan   = (in_b[14:7] == 8'hFF) && (in_b[6:0] != 7'd0);
  assign sign    = in_a[15] ^ in_b[15];
  assign is_nan  = a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
  assign is_inf  = a_inf || b_inf;
  assign is_zero = a_zero || b_zero;

  // Significand product has 15 or 16 bits, so it is exact
  logic [15:0] product;
  logic [9:0]  exp_biased;
  logic [22:0] frac;

  assign product    = {8'd0, 1'b1, in_a[6:0]} * {8'd0, 1'b1, in_b[6:0]};
  assign exp_biased = {2'd0, in_a[14:7]} + {2'd0, in_b[14:7]} - 10'd127 + {9'd0, product[15]};
  assign frac       = product[15] ? {product[14:0], 8'd0} : {product[13:0], 9'd0};

  always_comb begin
    if (is_nan) begin
      out_product = 32'h7FC0_0000;
    end else if (is_inf) begin
      out_product = {sign, 8'hFF, 23'd0};
    end else if (is_zero) begin
      out_product = {sign, 31'd0};
    end else if (!exp_biased[9] && (exp_biased[8:0] >= 9'd255)) begin
      out_product = {sign, 8'hFF, 23'd0};
    end else if (exp_biased[9] || (exp_biased == 10'd0)) begin
      out_product = {sign, 31'd0};
    end else begin
      out_product = {sign, exp_biased[7:0], frac};
    end
  end

endmodule
