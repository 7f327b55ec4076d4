// ----------------------------------------------------------------------------
// apb_slave.sv  APB registers and the pclk half of the handshake
// ----------------------------------------------------------------------------

module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake to the core domain
  output logic        req_toggle,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [1:0]  req_wdata,     // the core's writable fields use bits 1:0 only
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;

  // Word indices
  localparam logic [9:0] INDEX_ID           = 10'h000;
  localparam logic [9:0] INDEX_SCRATCH      = 10'h001;
  localparam logic [9:0] INDEX_CONTROL      = 10'h004;
  localparam logic [9:0] INDEX_REGION_SIZE  = 10'h005;
  localparam logic [9:0] INDEX_FILL_COUNT   = 10'h00D;

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    CORE,
    DONE
  } state_t;

  state_t      state;
  logic [31:0] scratch;
  logic [31:0] local_rdata;
  logic        local_error;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  // Address, alignment and access errors are found here and end like local
  // accesses. Only accesses that the core must serve cross the clocks. An
  // access that starts in core reset must not reach the CORE state: its
  // toggle is held clear, so the acknowledge would match at once if the
  // reset ended in the next cycle.

  logic [9:0]  index;
  logic        aligned;
  logic        is_id;
  logic        is_scratch;
  logic        is_core;
  logic        core_writable;
  logic        bad_access;

  assign index = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign is_id = index == INDEX_ID;
  assign is_scratch = index == INDEX_SCRATCH;
  assign is_core = index >= INDEX_CONTROL && index <= INDEX_FILL_COUNT;
  assign core_writable = index == INDEX_CONTROL || index == INDEX_REGION_SIZE;

  always_comb begin
    bad_access = 1'b0;
    if (!aligned) begin
      bad_access = 1'b1;
    end else if (!is_id && !is_scratch && !is_core) begin
      bad_access = 1'b1;
    end else if (apb_pwrite && is_id) begin
      bad_access = 1'b1;
    end else if (apb_pwrite && is_core && !core_writable) begin
      bad_access = 1'b1;
    end else if (apb_pwrite && index == INDEX_REGION_SIZE && apb_pwdata[1:0] == 2'd3) begin
      bad_access = 1'b1;
    end else if (is_core && !core_rst_n) begin
      bad_access = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake, pclk half
  // --------------------------------------------------------------------------
  // The request fields hold still from the toggle until the acknowledge is
  // seen. While either reset is active the toggle and its synchronizer are
  // held clear. The core half clears first, because its own reset and its
  // copy of presetn reach it within a few clk cycles.

  logic clear;
  logic ack_seen;

  assign clear = !presetn || !core_rst_n;

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .clear (clear),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Transfer
  // --------------------------------------------------------------------------
  // A transfer starts on psel, so one whose setup phase fell inside the reset
  // is still served. The response is registered, which gives every transfer
  // one wait state or more.

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      local_error <= 1'b0;
      local_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            local_error <= bad_access;
            local_rdata <= (apb_pwrite || bad_access) ? 32'd0 : (is_scratch ? scratch : ID_VALUE);
            if (is_core && !bad_access) begin
              state <= CORE;
            end else begin
              state <= LOCAL;
            end
          end
        end

        LOCAL: begin
          apb_pready <= 1'b1;
          apb_pslverr <= local_error;
          apb_prdata <= local_rdata;
          state <= DONE;
        end

        CORE: begin
          if (!core_rst_n) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= DONE;
          end else if (ack_seen == req_toggle) begin
            apb_pready <= 1'b1;
            apb_pslverr <= rsp_error;
            apb_prdata <= (req_write || rsp_error) ? 32'd0 : rsp_rdata;
            state <= DONE;
          end
        end

        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields
  always_ff @(posedge pclk) begin
    if (clear) begin
      req_toggle <= 1'b0;
    end else if (state == IDLE && apb_psel && is_core && !bad_access) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      req_write <= 1'b0;
      req_index <= '0;
      req_wdata <= '0;
    end else if (state == IDLE && apb_psel && is_core && !bad_access) begin
      req_write <= apb_pwrite;
      req_index <= index[3:0];
      req_wdata <= apb_pwdata[1:0];
    end
  end

  // SCRATCH
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      scratch <= '0;
    end else if (state == IDLE && apb_psel && apb_pwrite && is_scratch && !bad_access) begin
      scratch <= apb_pwdata;
    end
  end

endmodule
