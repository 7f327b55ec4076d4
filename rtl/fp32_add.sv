// ----------------------------------------------------------------------------
// fp32_add.sv  Three-stage FP32 adder with flush to zero
// ----------------------------------------------------------------------------

module fp32_add #(
  parameter int SIDE_BITS = 17
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 out_valid,
  output logic [31:0]          out_sum,
  output logic [SIDE_BITS-1:0] out_side
);

  // Operand fields
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [22:0] a_frac;
  logic [22:0] b_frac;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        swap;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  diff;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [23:0] smaller_mant;
  logic [26:0] smaller_ext;
  logic [4:0]  shift;
  logic [26:0] shifted;
  logic [26:0] lost_mask;
  logic        sticky;

  assign a_sign = in_a[31];
  assign b_sign = in_b[31];
  assign a_exp  = in_a[30:23];
  assign b_exp  = in_b[30:23];
  assign a_frac = in_a[22:0];
  assign b_frac = in_b[22:0];
  assign a_nan  = (a_exp == 8'hFF) && (a_frac != 23'd0);
  assign b_nan  = (b_exp == 8'hFF) && (b_frac != 23'd0);
  assign a_inf  = (a_exp == 8'hFF) && (a_frac == 23'd0);
  assign b_inf  = (b_exp == 8'hFF) && (b_frac == 23'd0);

  // Align: larger magnitude first, smaller shifted right with sticky
  assign swap         = in_b[30:0] > in_a[30:0];
  assign diff_ab      = a_exp - b_exp;
  assign diff_ba      = b_exp - a_exp;
  assign diff         = swap ? diff_ba : diff_ab;
  assign larger       = swap ? in_b : in_a;
  assign smaller      = swap ? in_a : in_b;
  assign smaller_mant = (smaller[30:23] != 8'd0) ? {1'b1, smaller[22:0]} : 24'd0;
  assign smaller_ext  = {smaller_mant, 3'b000};
  assign shift        = (diff[7:5] != 3'd0) ? 5'd31 : diff[4:0];
  assign shifted      = smaller_ext >> shift;
  assign lost_mask    = ~(27'h7FF_FFFF << shift);
  assign sticky       = (smaller_ext & lost_mask) != 27'd0;

  // Stage 1 registers
  logic                 s1_valid;
  logic [SIDE_BITS-1:0] s1_side;
  logic                 s1_sign;
  logic [7:0]           s1_exp;
  logic [23:0]          s1_large_mant;
  logic [26:0]          s1_smaller;
  logic                 s1_sub;
  logic                 s1_nan;
  logic                 s1_inf;
  logic                 s1_zeros;
  logic                 s1_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_side      <= in_side;
    s1_sign      <= larger[31];
    s1_exp       <= larger[30:23];
    s1_large_mant  <= {larger[30:23] != 8'd0, larger[22:0]};
    s1_smaller     <= {shifted[26:1], shifted[0] | sticky};
    s1_sub       <= a_sign ^ b_sign;
    s1_nan       <= a_nan || b_nan || (a_inf && b_inf && (a_sign != b_sign));
    s1_inf       <= a_inf || b_inf;
    s1_zeros     <= (a_exp == 8'd0) && (b_exp == 8'd0);
    s1_zero_sign <= a_sign && b_sign;
  end

  // Add or subtract magnitudes, never negative
  logic [27:0] large_ext;
  logic [27:0] smaller_28;
  logic [27:0] sum;

  assign large_ext  = {1'b0, s1_large_mant, 3'b000};
  assign smaller_28 = {1'b0, s1_smaller};
  assign sum      = s1_sub ? (large_ext - smaller_28) : (large_ext + smaller_28);

  // Stage 2 registers
  logic                 s2_valid;
  logic [SIDE_BITS-1:0] s2_side;
  logic                 s2_sign;
  logic [7:0]           s2_exp;
  logic [27:0]          s2_sum;
  logic                 s2_nan;
  logic                 s2_inf;
  logic                 s2_zeros;
  logic                 s2_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_side      <= s1_side;
    s2_sign      <= s1_sign;
    s2_exp       <= s1_exp;
    s2_sum       <= sum;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_zeros     <= s1_zeros;
    s2_zero_sign <= s1_zero_sign;
  end

  // Normalise
  logic [4:0]  lead_zeros;
  logic [26:0] norm_left;
  logic [23:0] norm_mant;
  logic        norm_round;
  logic        norm_sticky;
  logic [9:0]  norm_exp;

  assign lead_zeros = count_lead_zeros({s2_sum[26:0], 5'b11111});
  assign norm_left  = s2_sum[26:0] << lead_zeros;

  always_comb begin
    if (s2_sum[27]) begin
      norm_mant   = s2_sum[27:4];
      norm_round  = s2_sum[3];
      norm_sticky = s2_sum[2:0] != 3'd0;
      norm_exp    = {2'b00, s2_exp} + 10'd1;
    end else begin
      norm_mant   = norm_left[26:3];
      norm_round  = norm_left[2];
      norm_sticky = norm_left[1:0] != 2'd0;
      norm_exp    = {2'b00, s2_exp} - {5'd0, lead_zeros};
    end
  end

  // Stage 3 registers
  logic                 s3_valid;
  logic [SIDE_BITS-1:0] s3_side;
  logic                 s3_sign;
  logic [9:0]           s3_exp;
  logic [23:0]          s3_mant;
  logic                 s3_round;
  logic                 s3_sticky;
  logic                 s3_cancel;
  logic                 s3_nan;
  logic                 s3_inf;
  logic                 s3_zeros;
  logic                 s3_zero_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_side      <= s2_side;
    s3_sign      <= s2_sign;
    s3_exp       <= norm_exp;
    s3_mant      <= norm_mant;
    s3_round     <= norm_round;
    s3_sticky    <= norm_sticky;
    s3_cancel    <= s2_sum == 28'd0;
    s3_nan       <= s2_nan;
    s3_inf       <= s2_inf;
    s3_zeros     <= s2_zeros;
    s3_zero_sign <= s2_zero_sign;
  end

  // Round to nearest even and pack
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  final_exp;

  assign round_up  = s3_round && (s3_sticky || s3_mant[0]);
  assign rounded   = {1'b0, s3_mant} + {24'd0, round_up};
  assign final_exp = s3_exp + {9'd0, rounded[24]};

  always_comb begin
    if (s3_nan) begin
      out_sum = 32'h7FC0_0000;
    end else if (s3_inf) begin
      out_sum = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zeros) begin
      out_sum = {s3_zero_sign, 31'd0};
    end else if (s3_cancel) begin
      out_sum = 32'd0;
    end else if (!final_exp[9] && (final_exp[8:0] >= 9'd255)) begin
      out_sum = {s3_sign, 8'hFF, 23'd0};
    end else if (final_exp[9] || (final_exp == 10'd0)) begin
      out_sum = {s3_sign, 31'd0};
    end else begin
      out_sum = {s3_sign, final_exp[7:0], rounded[22:0]};
    end
  end

  assign out_valid = s3_valid;
  assign out_side  = s3_side;

  // Leading zeros of a 32-bit word, as a balanced tree
  function automatic logic [4:0] count_lead_zeros(input logic [31:0] value);
    logic [15:0] found_1;
    logic [15:0] count_1;
    logic [7:0]  found_2;
    logic [15:0] count_2;
    logic [3:0]  found_3;
    logic [11:0] count_3;
    logic [1:0]  found_4;
    logic [7:0]  count_4;
    logic [4:0]  result;
    for (int i = 0; i < 16; i++) begin
      found_1[i] = value[2*i+1] || value[2*i];
      count_1[i] = !value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      found_2[i] = found_1[2*i+1] || found_1[2*i];
      count_2[2*i+:2] = found_1[2*i+1] ? {1'b0, count_1[2*i+1]} : {1'b1, count_1[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      found_3[i] = found_2[2*i+1] || found_2[2*i];
      count_3[3*i+:3] = found_2[2*i+1] ? {1'b0, count_2[2*(2*i+1)+:2]} : {1'b1, count_2[2*(2*i)+:2]};
    end
    for (int i = 0; i < 2; i++) begin
      found_4[i] = found_3[2*i+1] || found_3[2*i];
      count_4[4*i+:4] = found_3[2*i+1] ? {1'b0, count_3[3*(2*i+1)+:3]} : {1'b1, count_3[3*(2*i)+:3]};
    end
    result = found_4[1] ? {1'b0, count_4[7:4]} : {1'b1, count_4[3:0]};
    return result;
  endfunction

endmodule
