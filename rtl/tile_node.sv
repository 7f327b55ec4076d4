// ----------------------------------------------------------------------------
// tile_node.sv  Merge tree node: column compare and FP32 sum
// ----------------------------------------------------------------------------

module tile_node #(
  parameter bit RAW = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        left_valid,
  input  logic [65:0] left_head,
  output logic        left_pop,

  input  logic        right_valid,
  input  logic [65:0] right_head,
  output logic        right_pop,

  output logic        out_valid,
  output logic [65:0] out_head,
  input  logic        out_pop
);

  // The pipeline advances as a whole behind one clock gate. It holds only
  // when the output buffer is full and the last stage has an element, which
  // is known from registers, so a parent that pops every cycle never
  // stalls it and two buffer entries suffice.
  logic [1:0] count;
  logic       sum_valid;
  logic       advance;
  logic       pipe_clk;

  assign advance = (count != 2'd2) || !sum_valid;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Stream head: end, column, A value, B value or FP32 value, FP32 flag
  logic        left_end;
  logic        right_end;
  logic [15:0] left_column;
  logic [15:0] right_column;
  logic        left_less;
  logic        right_less;
  logic        both;

  assign left_end     = left_head[65];
  assign right_end    = right_head[65];
  assign left_column  = left_head[64:49];
  assign right_column = right_head[64:49];
  assign left_less    = left_column < right_column;
  assign right_less   = right_column < left_column;
  assign both         = left_valid && right_valid && advance;

  // Pick the smaller column; an end waits for the other input's end
  logic take_left;
  logic take_right;
  logic issue;
  logic sum_both;

  assign take_left  = both && (left_end ? right_end : (right_end || !right_less));
  assign take_right = both && (right_end ? left_end : (left_end || !left_less));
  assign issue      = take_left || take_right;
  assign sum_both   = take_left && take_right;
  assign left_pop   = take_left;
  assign right_pop  = take_right;

  // Operand register. A single element is added to -0, which returns it
  // unchanged, so the bypass has the adder's latency.
  logic        op_valid;
  logic        op_end;
  logic [15:0] op_column;
  logic [15:0] op_left_scale;
  logic [31:0] op_left_value;
  logic        op_left_scaled;
  logic [15:0] op_right_scale;
  logic [31:0] op_right_value;
  logic        op_right_scaled;
  logic [65:0] chosen;

  assign chosen = take_left ? left_head : right_head;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge pipe_clk) begin
    op_end          <= left_end && right_end;
    op_column       <= chosen[64:49];
    op_left_scale   <= chosen[48:33];
    op_left_value   <= chosen[32:1];
    op_left_scaled  <= chosen[0];
    op_right_scale  <= right_head[48:33];
    op_right_value  <= sum_both ? right_head[32:1] : 32'h8000_0000;
    op_right_scaled <= !sum_both || right_head[0];
  end

  // Scaling of leaf streams
  logic        add_valid;
  logic        add_end;
  logic [15:0] add_column;
  logic [31:0] add_left;
  logic [31:0] add_right;

  if (RAW) begin : g_scale
    logic [31:0] left_product;
    logic [31:0] right_product;

    bf16_mul u_left_scale (
      .in_a        (op_left_scale),
      .in_b        (op_left_value[15:0]),
      .out_product (left_product)
    );

    bf16_mul u_right_scale (
      .in_a        (op_right_scale),
      .in_b        (op_right_value[15:0]),
      .out_product (right_product)
    );

    always_ff @(posedge pipe_clk) begin
      if (!rst_n) begin
        add_valid <= 1'b0;
      end else begin
        add_valid <= op_valid;
      end
    end

    always_ff @(posedge pipe_clk) begin
      add_end    <= op_end;
      add_column <= op_column;
      add_left   <= op_left_scaled ? op_left_value : left_product;
      add_right  <= op_right_scaled ? op_right_value : right_product;
    end
  end else begin : g_direct
    assign add_valid  = op_valid;
    assign add_end    = op_end;
    assign add_column = op_column;
    assign add_left   = op_left_value;
    assign add_right  = op_right_value;
  end

  // Adder
  logic [31:0] sum_value;
  logic [16:0] sum_side;

  fp32_add #(
    .SIDE_BITS (17)
  ) u_add (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .in_valid  (add_valid),
    .in_a      (add_left),
    .in_b      (add_right),
    .in_side   ({add_end, add_column}),
    .out_valid (sum_valid),
    .out_sum   (sum_value),
    .out_side  (sum_side)
  );

  // Output buffer
  logic        write_ptr;
  logic        read_ptr;
  logic [48:0] stored;
  logic        buffer_write;

  assign buffer_write = advance && sum_valid;

  tile_regfile #(
    .DEPTH (2),
    .WIDTH (49)
  ) u_output (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_en   (buffer_write),
    .write_addr (write_ptr),
    .write_data ({sum_side, sum_value}),
    .read_addr  (read_ptr),
    .read_data  (stored)
  );

  // Node results are FP32 already
  assign out_head  = {stored[48:32], 16'd0, stored[31:0], 1'b1};
  assign out_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (buffer_write) begin
        write_ptr <= !write_ptr;
      end
      if (out_pop) begin
        read_ptr <= !read_ptr;
      end
      count <= count + {1'b0, buffer_write} - {1'b0, out_pop};
    end
  end

endmodule
