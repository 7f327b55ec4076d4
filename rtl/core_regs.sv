// ----------------------------------------------------------------------------
// core_regs.sv  Core-domain configuration, status and event counters
// ----------------------------------------------------------------------------

module core_regs
  import spgemm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    apb_rst_n,

  // Handshake from the APB slave
  input  logic                    req_toggle,
  input  logic                    req_write,
  input  logic [3:0]              req_index,
  input  logic [1:0]              req_wdata,
  output logic                    ack_toggle,
  output logic [31:0]             rsp_rdata,
  output logic                    rsp_error,

  // Events
  input  logic                    a_accept,
  input  logic [TILES-1:0]        b_elem,
  input  logic [TILES-1:0]        hit,
  input  logic [TILES-1:0]        retry,
  input  logic                    fill_sent,
  input  logic [2:0]              c_sent,
  input  logic [TILES-1:0]        overflow,
  input  logic [TILES-1:0][15:0]  overflow_row,

  // Slice state
  input  logic                    clearing,
  input  logic                    idle_raw,

  // Control
  output logic [1:0]              region_size,
  output logic                    flush,
  output logic                    hold
);

  localparam logic [3:0] INDEX_CONTROL      = 4'h4;
  localparam logic [3:0] INDEX_REGION_SIZE  = 4'h5;
  localparam logic [3:0] INDEX_STATUS       = 4'h6;
  localparam logic [3:0] INDEX_OVERFLOW_ROW = 4'h7;
  localparam logic [3:0] INDEX_A_COUNT      = 4'h8;
  localparam logic [3:0] INDEX_B_COUNT      = 4'h9;
  localparam logic [3:0] INDEX_C_COUNT      = 4'hA;
  localparam logic [3:0] INDEX_HIT_COUNT    = 4'hB;
  localparam logic [3:0] INDEX_RETRY_COUNT  = 4'hC;
  localparam logic [3:0] INDEX_FILL_COUNT   = 4'hD;

  // Cycles that a guarded write holds a_ready low before it checks idle
  localparam int GUARD_CYCLES = 6;

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  // Idle must hold for four cycles in a row. The pieces of idle_raw come
  // from registers of different depths, and an element can sit between two
  // of them for a cycle or two.

  logic       idle_sample;
  logic [2:0] idle_history;
  logic       idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_sample <= 1'b0;
      idle_history <= '0;
    end else begin
      idle_sample <= idle_raw;
      idle_history <= {idle_history[1:0], idle_sample};
    end
  end

  assign idle = idle_sample && &idle_history;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Tile pulses cross the spine, so they pass two registers on their way
  // and are counted in the next cycle by an adder tree. With one register
  // the pulses of the east tiles reached the adder tree at the west end,
  // about 1,000 um away, in one cycle (run P11 placement: hit_pulse[11]
  // into hit_sum, -139.0 ps).

  function automatic logic [4:0] ones(input logic [TILES-1:0] pulses);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, pulses[2*i]} + {1'b0, pulses[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [TILES-1:0] b_arrive;
  logic [TILES-1:0] hit_arrive;
  logic [TILES-1:0] retry_arrive;
  logic [TILES-1:0] b_pulse;
  logic [TILES-1:0] hit_pulse;
  logic [TILES-1:0] retry_pulse;
  logic        a_event;
  logic        fill_event;
  logic [4:0]  b_sum;
  logic [4:0]  hit_sum;
  logic [4:0]  retry_sum;
  logic [31:0] a_count;
  logic [31:0] b_count;
  logic [31:0] c_count;
  logic [31:0] hit_count;
  logic [31:0] retry_count;
  logic [31:0] fill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_arrive <= '0;
      hit_arrive <= '0;
      retry_arrive <= '0;
      b_pulse <= '0;
      hit_pulse <= '0;
      retry_pulse <= '0;
      a_event <= 1'b0;
      fill_event <= 1'b0;
      b_sum <= '0;
      hit_sum <= '0;
      retry_sum <= '0;
    end else begin
      b_arrive <= b_elem;
      hit_arrive <= hit;
      retry_arrive <= retry;
      b_pulse <= b_arrive;
      hit_pulse <= hit_arrive;
      retry_pulse <= retry_arrive;
      a_event <= a_accept;
      fill_event <= fill_sent;
      b_sum <= ones(b_pulse);
      hit_sum <= ones(hit_pulse);
      retry_sum <= ones(retry_pulse);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_count <= '0;
      b_count <= '0;
      c_count <= '0;
      hit_count <= '0;
      retry_count <= '0;
      fill_count <= '0;
    end else begin
      a_count <= a_count + {31'd0, a_event};
      b_count <= b_count + {27'd0, b_sum};
      c_count <= c_count + {29'd0, c_sent};
      hit_count <= hit_count + {27'd0, hit_sum};
      retry_count <= retry_count + {27'd0, retry_sum};
      fill_count <= fill_count + {31'd0, fill_event};
    end
  end

  // --------------------------------------------------------------------------
  // Overflow status
  // --------------------------------------------------------------------------
  // Of several rows abandoned in one cycle, the lowest tile's is recorded. A
  // row abandoned in the cycle of a CLEAR is kept. The tiles' pulses are
  // registered on arrival, like the counter pulses, so the wire from the far
  // tiles has a cycle to itself (run P4 placement: u_tile_15 into
  // overflow_first through the selection, -543 ps).
  //
  // The selection is made in two steps: each group of four tiles picks its
  // lowest tile into a register of its own, and the sticky status picks the
  // lowest group. A single sixteen-way priority selection across the strip
  // was the worst endpoint of placement in runs P8 (-228.1 ps) and P9a
  // (-186.9 ps). Like the counter pulses, the tiles' pulses pass two
  // registers before the selection (run P11 placement: overflow_pulse of
  // the east tiles into the group registers at the west end, -86.9 ps).

  localparam int OVERFLOW_GROUP  = 4;
  localparam int OVERFLOW_GROUPS = TILES / OVERFLOW_GROUP;

  logic [TILES-1:0]       overflow_arrive;
  logic [TILES-1:0][15:0] overflow_row_arrive;
  logic [TILES-1:0]       overflow_pulse;
  logic [TILES-1:0][15:0] overflow_row_q;
  logic [OVERFLOW_GROUPS-1:0]       group_any;
  logic [OVERFLOW_GROUPS-1:0][15:0] group_first;
  logic        overflow_any;
  logic [15:0] overflow_first;
  logic        overflow_sticky;
  logic [15:0] overflow_index;
  logic        clear_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_arrive <= '0;
      overflow_pulse <= '0;
    end else begin
      overflow_arrive <= overflow;
      overflow_pulse <= overflow_arrive;
    end
  end

  always_ff @(posedge clk) begin
    overflow_row_arrive <= overflow_row;
    overflow_row_q <= overflow_row_arrive;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
      group_first <= '0;
    end else begin
      for (int g = 0; g < OVERFLOW_GROUPS; g++) begin
        group_any[g] <= |overflow_pulse[g*OVERFLOW_GROUP +: OVERFLOW_GROUP];
        for (int t = OVERFLOW_GROUP - 1; t >= 0; t--) begin
          if (overflow_pulse[g*OVERFLOW_GROUP + t]) begin
            group_first[g] <= overflow_row_q[g*OVERFLOW_GROUP + t];
          end
        end
      end
    end
  end

  always_comb begin
    overflow_any = |group_any;
    overflow_first = '0;
    for (int g = OVERFLOW_GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        overflow_first = group_first[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_sticky <= 1'b0;
      overflow_index <= '0;
    end else if (clear_status) begin
      overflow_sticky <= overflow_any;
      overflow_index <= overflow_any ? overflow_first : 16'd0;
    end else if (overflow_any && !overflow_sticky) begin
      overflow_sticky <= 1'b1;
      overflow_index <= overflow_first;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake, clk half
  // --------------------------------------------------------------------------
  // The command state is held clear while either reset is active, so a
  // request cut by a reset is never served after it. The answer registers
  // and the acknowledge toggle clear on the APB reset only. In a core reset
  // they keep the last answer, which the APB side may still be taking, and
  // a request that is pending or arrives is answered at once with an error:
  // the toggle follows the synchronized request, and the answer changes
  // only together with it. So the APB side never takes an answer that the
  // core did not give. The APB side sees the core reset two to three pclk
  // cycles late and clears its request toggle then; the toggle that
  // follows it keeps the two halves in step through the reset.

  logic clear;
  logic req_seen;

  assign clear = !rst_n || !apb_rst_n;

  sync_2ff u_req_sync (
    .clk   (clk),
    .clear (!apb_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // REGION_SIZE and FLUSH are guarded: a_ready is held low first, then idle
  // is checked again, so no A element can enter between the check and the
  // change.

  typedef enum logic [1:0] {
    WAIT,
    DECODE,
    GUARD
  } state_t;

  state_t      state;
  logic        command_write;
  logic [3:0]  command_index;
  logic [1:0]  command_data;
  logic [2:0]  guard_count;
  logic        guard_hold;
  logic        flush_wait;
  logic        guard_done;
  logic        flush_start;
  logic        resize_now;
  logic [31:0] read_value;

  always_comb begin
    case (command_index)
      INDEX_REGION_SIZE:  read_value = {30'd0, region_size};
      INDEX_STATUS:       read_value = {29'd0, clearing, overflow_sticky, idle};
      INDEX_OVERFLOW_ROW: read_value = {16'd0, overflow_index};
      INDEX_A_COUNT:      read_value = a_count;
      INDEX_B_COUNT:      read_value = b_count;
      INDEX_C_COUNT:      read_value = c_count;
      INDEX_HIT_COUNT:    read_value = hit_count;
      INDEX_RETRY_COUNT:  read_value = retry_count;
      INDEX_FILL_COUNT:   read_value = fill_count;
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      ack_toggle <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end else if (!rst_n) begin
      if (req_seen != ack_toggle) begin
        rsp_rdata <= '0;
        rsp_error <= 1'b1;
        ack_toggle <= req_seen;
      end
    end
    if (clear) begin
      state <= WAIT;
      guard_hold <= 1'b0;
      guard_count <= '0;
      clear_status <= 1'b0;
      resize_now <= 1'b0;
      command_write <= 1'b0;
      command_index <= '0;
      command_data <= '0;
    end else begin
      clear_status <= 1'b0;
      resize_now <= 1'b0;

      case (state)
        WAIT: begin
          if (req_seen != ack_toggle) begin
            command_write <= req_write;
            command_index <= req_index;
            command_data <= req_wdata;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!command_write) begin
            rsp_rdata <= read_value;
            rsp_error <= 1'b0;
            ack_toggle <= !ack_toggle;
            state <= WAIT;
          end else if (command_index == INDEX_CONTROL && !command_data[0]) begin
            clear_status <= command_data[1];
            rsp_error <= 1'b0;
            ack_toggle <= !ack_toggle;
            state <= WAIT;
          end else if ((command_index == INDEX_CONTROL || command_index == INDEX_REGION_SIZE) && idle) begin
            guard_hold <= 1'b1;
            guard_count <= 3'(GUARD_CYCLES);
            state <= GUARD;
          end else begin
            rsp_error <= 1'b1;
            ack_toggle <= !ack_toggle;
            state <= WAIT;
          end
        end

        GUARD: begin
          if (guard_count != '0) begin
            guard_count <= guard_count - 1'b1;
          end else begin
            if (idle) begin
              clear_status <= command_index == INDEX_CONTROL && command_data[1];
              resize_now <= command_index == INDEX_REGION_SIZE;
            end
            rsp_error <= !idle;
            ack_toggle <= !ack_toggle;
            guard_hold <= 1'b0;
            state <= WAIT;
          end
        end

        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // These keep their values through an APB reset. After a flush, a_ready
  // stays low until the banks show their tag clear.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_size <= 2'd2;
    end else if (resize_now) begin
      region_size <= command_data[1:0];
    end
  end

  // The flush and its wait start in the cycle that guard_hold drops.
  assign guard_done = !clear && state == GUARD && guard_count == '0 && idle;
  assign flush_start = guard_done && command_index == INDEX_CONTROL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      flush_wait <= 1'b0;
    end else begin
      flush <= flush_start;
      if (flush_start) begin
        flush_wait <= 1'b1;
      end else if (clearing) begin
        flush_wait <= 1'b0;
      end
    end
  end

  assign hold = guard_hold || flush_wait;

endmodule
