// ----------------------------------------------------------------------------
// tile_sink.sv  Tree root: ring writes, finished elements, pass end
// ----------------------------------------------------------------------------

module tile_sink #(
  parameter int JOB_BITS    = 2,
  parameter int JOBS        = 4,
  parameter int OUT_CREDITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Root stream
  input  logic                   root_valid,
  input  logic [48:0]            root_head,
  output logic                   root_pop,

  // Jobs in flight
  input  logic [JOBS-1:0]        job_output,
  input  logic [JOBS-1:0]        job_row_end,
  input  logic [JOBS-1:0][15:0]  job_row,

  // Ring of the row that holds the region
  input  logic                   ring_setup,
  input  logic [7:0]             ring_setup_used,
  input  logic [7:0]             ring_setup_start,
  input  logic [7:0]             ring_base,
  input  logic [7:0]             ring_size,
  input  logic                   ring_read_issue,
  input  logic                   ring_reader_active,
  input  logic                   ring_reader_full,
  output logic                   result_write,
  output logic [7:0]             result_addr,
  output logic [63:0]            result_data,
  input  logic                   result_grant,

  // Pass end
  output logic                   cut_valid,
  output logic [JOB_BITS-1:0]    cut_id,
  output logic                   done_valid,
  output logic [JOB_BITS-1:0]    done_id,
  output logic                   done_cut,
  output logic [15:0]            done_column,
  output logic [7:0]             done_count,

  // Output port registers
  input  logic                   out_credit_in,
  output logic                   out_valid,
  output logic [63:0]            out_data,
  output logic                   out_keep,
  output logic                   out_last,

  output logic                   holding
);

  localparam int CREDIT_BITS = $clog2(OUT_CREDITS + 1);

  logic [JOB_BITS-1:0]    sink_id;
  logic                   discard;
  logic                   held_valid;
  logic [47:0]            held;
  logic [7:0]             write_pos;
  logic [7:0]             written;
  logic [15:0]            last_column;
  logic [7:0]             used;
  logic [4:0]             stuck;
  logic [CREDIT_BITS-1:0] out_credits;

  // Head and job
  logic        head_end;
  logic [15:0] head_column;
  logic        is_output;
  logic        is_row_end;
  logic [15:0] row;
  logic        credit_ok;
  logic        ring_full;
  logic        reader_stuck;

  assign head_end     = root_head[48];
  assign head_column  = root_head[47:32];
  assign is_output    = job_output[sink_id];
  assign is_row_end   = job_row_end[sink_id];
  assign row          = job_row[sink_id];
  assign credit_ok    = out_credits != '0;
  assign ring_full    = used == ring_size;
  assign reader_stuck = ring_reader_full && (stuck == 5'd31);

  // Decision
  logic send;
  logic send_keep;
  logic send_last;
  logic take_held;
  logic pop;
  logic done;
  logic cut;

  always_comb begin
    send         = 1'b0;
    send_keep    = 1'b0;
    send_last    = 1'b0;
    take_held    = 1'b0;
    pop          = 1'b0;
    done         = 1'b0;
    cut          = 1'b0;
    result_write = 1'b0;
    if (root_valid) begin
      if (head_end) begin
        if (is_output && is_row_end) begin
          send      = credit_ok;
          send_keep = held_valid;
          send_last = 1'b1;
          pop       = credit_ok;
          done      = credit_ok;
        end else begin
          pop  = 1'b1;
          done = 1'b1;
        end
      end else if (discard) begin
        pop = 1'b1;
      end else if (is_output) begin
        if (!held_valid) begin
          pop       = 1'b1;
          take_held = 1'b1;
        end else if (credit_ok) begin
          send      = 1'b1;
          send_keep = 1'b1;
          pop       = 1'b1;
          take_held = 1'b1;
        end
      end else if (!ring_full) begin
        result_write = 1'b1;
        pop          = result_grant;
      end else if (!ring_reader_active || reader_stuck) begin
        // The ring holds only unread partial entries and this pass's own,
        // and way 0 cannot free any more, so the pass ends here
        cut = 1'b1;
        pop = 1'b1;
      end
    end
  end

  assign root_pop    = pop;
  assign result_addr = ring_base + write_pos;
  assign result_data = {row, root_head[47:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sink_id     <= '0;
      discard     <= 1'b0;
      held_valid  <= 1'b0;
      write_pos   <= 8'd0;
      written     <= 8'd0;
      used        <= 8'd0;
      stuck       <= 5'd0;
      out_credits <= CREDIT_BITS'(OUT_CREDITS);
      cut_valid   <= 1'b0;
      done_valid  <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      cut_valid   <= cut;
      done_valid  <= done;
      out_valid   <= send;
      out_credits <= out_credits - CREDIT_BITS'(send) + CREDIT_BITS'(out_credit_in);
      if (done) begin
        sink_id <= sink_id + JOB_BITS'(1);
        discard <= 1'b0;
      end else if (cut) begin
        discard <= 1'b1;
      end
      if (take_held) begin
        held_valid <= 1'b1;
      end else if (send && send_last) begin
        held_valid <= 1'b0;
      end

      // Ring state
      if (ring_setup) begin
        write_pos <= ring_setup_start;
        written   <= 8'd0;
        used      <= ring_setup_used;
      end else begin
        if (result_grant) begin
          write_pos <= (write_pos + 8'd1 == ring_size) ? 8'd0 : write_pos + 8'd1;
          written   <= written + 8'd1;
        end
        if (result_grant) begin
          used <= used + 8'd1;
        end else if (ring_read_issue && (used != 8'd0)) begin
          used <= used - 8'd1;
        end
      end
      if (root_valid && !head_end && !discard && !is_output && ring_full && ring_reader_active && ring_reader_full) begin
        stuck <= (stuck == 5'd31) ? stuck : stuck + 5'd1;
      end else begin
        stuck <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_held) begin
      held <= root_head[47:0];
    end
    if (result_grant) begin
      last_column <= head_column;
    end
    cut_id      <= sink_id;
    done_id     <= sink_id;
    done_cut    <= discard;
    done_column <= last_column;
    done_count  <= written;
    out_data    <= {row, send_keep ? held : 48'd0};
    out_keep    <= send_keep;
    out_last    <= send_last;
  end

  assign holding = held_valid;

endmodule
