// ----------------------------------------------------------------------------
// tile_select.sv  Running selection of the longest B rows
// ----------------------------------------------------------------------------

module tile_select #(
  parameter int SLOTS = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  clear,
  input  logic                  append,
  input  logic                  replace,
  input  logic [47:0]           element,

  output logic [SLOTS-1:0][47:0] slot,
  output logic [47:0]           shortest,
  output logic [15:0]           shortest_length,
  output logic                  ready
);

  localparam int SLOT_BITS = $clog2(SLOTS + 1);
  localparam int LEAVES    = 16;

  logic [SLOT_BITS-1:0] filled;
  logic [3:0]           shortest_slot;
  logic [1:0]           settle;

  // Slots keep arrival order: a replaced slot closes up and the new
  // element goes to the end
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_append;
    logic        slot_write;
    logic [47:0] slot_next;
    logic [47:0] slot_value;
    logic        slot_clk;

    assign slot_append = append && (clear ? (i == 0) : (filled == SLOT_BITS'(i)));
    assign slot_write  = slot_append || (replace && (4'(i) >= shortest_slot));
    assign slot_next   = (slot_append || (i == SLOTS - 1)) ? element : slot[(i == SLOTS - 1) ? i : i + 1];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= slot_next;
    end

    assign slot[i] = slot_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      settle <= 2'd0;
    end else begin
      if (clear) begin
        filled <= SLOT_BITS'(append);
      end else if (append) begin
        filled <= filled + SLOT_BITS'(1);
      end
      if (append || replace || clear) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Shortest slot, the latest of equals, in two registered halves of a
  // 16-leaf tree. Leaves past the slots sort above every slot. The result
  // is used only once every slot is filled.
  logic [LEAVES-1:0][16:0] key_0;
  logic [LEAVES-1:0][3:0]  index_0;
  logic [7:0][16:0]        key_1;
  logic [7:0][3:0]         index_1;
  logic [3:0][16:0]        key_2;
  logic [3:0][3:0]         index_2;
  logic [3:0][16:0]        half_key;
  logic [3:0][3:0]         half_index;
  logic [1:0][16:0]        key_3;
  logic [1:0][3:0]         index_3;
  logic [16:0]             key_4;
  logic [3:0]              index_4;

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < SLOTS) begin
        key_0[i] = {1'b0, slot[(i < SLOTS) ? i : 0][15:0]};
      end else begin
        key_0[i] = {1'b1, 16'hFFFF};
      end
      index_0[i] = 4'(i);
    end
    for (int i = 0; i < 8; i++) begin
      if (key_0[2*i+1] <= key_0[2*i]) begin
        key_1[i]   = key_0[2*i+1];
        index_1[i] = index_0[2*i+1];
      end else begin
        key_1[i]   = key_0[2*i];
        index_1[i] = index_0[2*i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (key_1[2*i+1] <= key_1[2*i]) begin
        key_2[i]   = key_1[2*i+1];
        index_2[i] = index_1[2*i+1];
      end else begin
        key_2[i]   = key_1[2*i];
        index_2[i] = index_1[2*i];
      end
    end
  end

  always_ff @(posedge clk) begin
    half_key   <= key_2;
    half_index <= index_2;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (half_key[2*i+1] <= half_key[2*i]) begin
        key_3[i]   = half_key[2*i+1];
        index_3[i] = half_index[2*i+1];
      end else begin
        key_3[i]   = half_key[2*i];
        index_3[i] = half_index[2*i];
      end
    end
    if (key_3[1] <= key_3[0]) begin
      key_4   = key_3[1];
      index_4 = index_3[1];
    end else begin
      key_4   = key_3[0];
      index_4 = index_3[0];
    end
  end

  always_ff @(posedge clk) begin
    shortest_slot <= index_4;
  end

  assign shortest        = slot[(shortest_slot < 4'(SLOTS)) ? shortest_slot : 4'd0];
  assign shortest_length = shortest[15:0];
  assign ready           = settle == 2'd0;

endmodule
