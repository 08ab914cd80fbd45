// ----------------------------------------------------------------------
// scheduler_capture.sv
// Record capture control on clk_fast
// ----------------------------------------------------------------------
module scheduler_capture (
  input  logic        clk_fast,
  input  logic        rst_port_fast_n,
  input  logic        rst_capture_fast_n,
  input  logic        rst_transform_fast_n,
  input  logic        half_phase,

  input  logic        record_start,
  input  logic        control_run,
  input  logic [1:0]  buffer_busy,
  input  logic        read_pointer,
  output logic [1:0]  full_next,

  output logic        tap_write,
  output logic        tap_buffer,
  output logic [2:0]  tap_word,
  output logic        tributary_half_phase,
  output logic        tap_hold,
  output logic [15:0] dropped_count
);

  logic       run;
  logic [1:0] busy_seen;
  logic [1:0] full;
  logic       hold_seen;
  logic [2:0] transform_settle;
  logic       transform_ready;
  logic       next_buffer;
  logic [1:0] free;
  logic       pick;
  logic       accept;

  // ----------------------------------------------------------------------
  // Samplers of the strip's clk_fast copies
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_fast) begin
    run       <= control_run;
    busy_seen <= buffer_busy;
  end

  // The partitions' record stores leave a transform reset a few cycles
  // after this side, so captures wait until the release has reached them
  always_ff @(posedge clk_fast) begin
    transform_settle <= {transform_settle[1:0], rst_transform_fast_n};
  end

  assign transform_ready = rst_transform_fast_n & (&transform_settle);

  // ----------------------------------------------------------------------
  // Acceptance
  // ----------------------------------------------------------------------
  // tap_hold as the DSP saw it in the record-start's own cycle
  always_ff @(posedge clk_fast) begin
    hold_seen <= tap_hold;
  end

  assign free[0] = ~full[0] & ~busy_seen[0];
  assign free[1] = ~full[1] & ~busy_seen[1];
  assign pick    = free[next_buffer] ? next_buffer : ~next_buffer;
  assign accept  = record_start & ~hold_seen & run & rst_capture_fast_n & transform_ready & ~tap_write & free[pick];

  // ----------------------------------------------------------------------
  // Word sequence
  // ----------------------------------------------------------------------
  // A transform reset also abandons the capture, because the partitions'
  // record stores take that reset and would hold a partial record.
  always_ff @(posedge clk_fast) begin
    if (!rst_capture_fast_n) begin
      tap_write  <= 1'b0;
      tap_buffer <= 1'b0;
      tap_word   <= 3'd0;
    end else if (accept) begin
      tap_write  <= 1'b1;
      tap_buffer <= pick;
      tap_word   <= 3'd0;
    end else if (tap_write && !rst_transform_fast_n) begin
      tap_write  <= 1'b0;
    end else if (tap_write) begin
      tap_word   <= tap_word + 3'd1;
      if (tap_word == 3'd7) begin
        tap_write <= 1'b0;
      end
    end
  end

  // Both sides restart at buffer 0 after a transform reset. A capture
  // reset alone follows the transform side's read pointer instead, so that
  // records are still taken in the order they were captured.
  always_ff @(posedge clk_fast) begin
    if (!rst_transform_fast_n) begin
      next_buffer <= 1'b0;
    end else if (!rst_capture_fast_n) begin
      next_buffer <= read_pointer;
    end else if (tap_write && tap_word == 3'd7) begin
      next_buffer <= ~tap_buffer;
    end
  end

  // ----------------------------------------------------------------------
  // Buffer handshake
  // ----------------------------------------------------------------------
  // A transform reset discards captured records as well as the capture
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_comb begin
      if (!rst_capture_fast_n || !rst_transform_fast_n) begin
        full_next[b] = 1'b0;
      end else if (busy_seen[b]) begin
        full_next[b] = 1'b0;
      end else if (tap_write && tap_word == 3'd7 && tap_buffer == b) begin
        full_next[b] = 1'b1;
      end else begin
        full_next[b] = full[b];
      end
    end
  end

  always_ff @(posedge clk_fast) begin
    full <= full_next;
  end

  // The strip's clk_half side takes full through a copy in the strip's
  // clk_fast, which loads full_next ahead of each divided edge
  // (scheduler_carry); buffer_busy and read_pointer come back from the
  // strip in clk_fast.

  // ----------------------------------------------------------------------
  // Tap hold and dropped count
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_fast) begin
    if (!rst_capture_fast_n) begin
      tap_hold <= 1'b1;
    end else begin
      tap_hold <= ~run | tap_write | ~(free[0] | free[1]) | ~transform_ready;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (!rst_port_fast_n) begin
      dropped_count <= 16'd0;
    end else if (record_start && !accept && dropped_count != 16'hffff) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Partition phase
  // ----------------------------------------------------------------------
  // One cycle behind half_phase, so high in the cycle before the one that
  // ends on a clk_half edge; the partition's boundary register realigns it.
  always_ff @(posedge clk_fast) begin
    tributary_half_phase <= half_phase;
  end

endmodule
