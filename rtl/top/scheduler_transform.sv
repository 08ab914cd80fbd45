// ----------------------------------------------------------------------
// scheduler_transform.sv
// Record issue and window sequencing on clk_half
// ----------------------------------------------------------------------
module scheduler_transform
  import nabeul_pkg::*;
#(
  parameter int FFT_LANES = 4
) (
  input  logic        clk_half,
  input  logic        rst_transform_half_n,

  input  logic [1:0]  buffer_full,
  output logic [1:0]  buffer_busy,
  output logic        read_pointer,

  input  logic        control_calibration,
  input  logic [11:0] window_records,
  input  logic [3:0]  window_shift,
  input  logic [3:0]  window_threshold,

  output logic        record_go,
  output logic        record_buffer,
  output logic [1:0]  record_slot,
  output logic        record_set,
  output logic        record_first,
  output logic        record_last,
  output logic [3:0]  record_power,
  output logic [3:0]  product_shift_0,
  output logic [3:0]  product_shift_1,

  input  logic        window_done,
  input  logic        window_overflow,
  input  logic [1:0]  fit_owns,
  output logic        close_req,
  output logic        close_set,
  output logic [11:0] close_records,
  output logic [3:0]  close_shift,
  output logic [3:0]  close_threshold,
  output logic        close_calibration,
  output logic        close_overflow,
  output logic        moment_load,
  output logic        window_open
);

  // A record's bins leave the FFT in 64 / FFT_LANES clk_half cycles
  localparam int unsigned RECORD_INTERVAL = RECORD_SAMPLES / FFT_LANES;
  localparam int          SPACING_BITS    = $clog2(RECORD_INTERVAL);

  localparam logic [4:0]              READ_LAST    = 5'(BUFFER_READ_CYCLES - 1);
  localparam logic [SPACING_BITS-1:0] SPACING_LAST = SPACING_BITS'(RECORD_INTERVAL - 1);

  logic [1:0]  full_seen;
  logic [1:0]  owns_seen;
  logic        calibration_seen;
  logic [11:0] records_seen;
  logic [3:0]  shift_seen;
  logic [3:0]  threshold_seen;

  // ----------------------------------------------------------------------
  // Crossing samplers
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_half) begin
    full_seen        <= buffer_full;
    owns_seen        <= fit_owns;
    calibration_seen <= control_calibration;
    records_seen     <= window_records;
    shift_seen       <= window_shift;
    threshold_seen   <= window_threshold;
  end

  // ----------------------------------------------------------------------
  // Issue decision
  // ----------------------------------------------------------------------
  logic [SPACING_BITS-1:0] spacing;
  logic        issuing;
  logic [11:0] index;
  logic [11:0] last_index;
  logic [1:0]  slot;
  logic        set;
  logic        next_set;
  logic        closing;
  logic        window_calibration;
  logic [3:0]  window_threshold_held;
  logic [3:0]  window_shift_held;

  logic [1:0]  available;
  logic        pick;
  logic        open_set;
  logic        is_last;
  logic        may_open;
  logic        may_close;
  logic        go;
  logic [11:0] records_clamped;

  assign available[0]    = full_seen[0] & ~buffer_busy[0];
  assign available[1]    = full_seen[1] & ~buffer_busy[1];
  assign pick            = available[read_pointer] ? read_pointer : ~read_pointer;
  assign open_set        = owns_seen[next_set] ? ~next_set : next_set;
  assign is_last         = issuing && index == last_index;
  assign records_clamped = records_seen < 12'(MIN_RECORDS) ? 12'(MIN_RECORDS) : records_seen;

  // A window opens only in a set the fit does not own. Its last record
  // waits until the fit has released every set and no close is pending,
  // so the partitions' moments and the close values are free again.
  assign may_open  = ~owns_seen[open_set];
  assign may_close = owns_seen == 2'b00 && !close_req && !closing;
  assign go        = available[pick] && spacing == '0
                   && (issuing ? (!is_last || may_close) : may_open);

  // ----------------------------------------------------------------------
  // Record command
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_half) begin
    if (!rst_transform_half_n) begin
      record_go     <= 1'b0;
      record_buffer <= 1'b0;
      record_slot   <= 2'd0;
      record_set    <= 1'b0;
      record_first  <= 1'b0;
      record_last   <= 1'b0;
      record_power  <= 4'd0;
    end else begin
      record_go <= go;
      if (go) begin
        record_buffer <= pick;
        record_slot   <= issuing ? slot : 2'd0;
        record_set    <= issuing ? set : open_set;
        record_first  <= ~issuing;
        record_last   <= is_last;
        record_power  <= issuing ? {{2{slot == 2'd1}}, {2{slot == 2'd0}}} : 4'b0011;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Record spacing
  // ----------------------------------------------------------------------
  // Reset loads a full interval, which keeps the first record_go clear of
  // the end of the partitions' reset, though they would take it there
  always_ff @(posedge clk_half) begin
    if (!rst_transform_half_n) begin
      spacing <= SPACING_LAST;
    end else if (go) begin
      spacing <= SPACING_LAST;
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Buffer ownership
  // ----------------------------------------------------------------------
  // The partitions return nothing about buffers: a buffer is free again a
  // fixed count after its record_go, once the fast side has dropped full.
  logic [4:0] read_count [2];

  always_ff @(posedge clk_half) begin
    if (!rst_transform_half_n) begin
      read_pointer <= 1'b0;
    end else if (go) begin
      read_pointer <= ~pick;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk_half) begin
      if (!rst_transform_half_n) begin
        buffer_busy[b] <= 1'b0;
        read_count[b]  <= 5'd0;
      end else if (go && pick == b) begin
        buffer_busy[b] <= 1'b1;
        read_count[b]  <= READ_LAST;
      end else if (read_count[b] != 5'd0) begin
        read_count[b]  <= read_count[b] - 5'd1;
      end else if (!full_seen[b]) begin
        buffer_busy[b] <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Window sequencing
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_half) begin
    if (!rst_transform_half_n) begin
      issuing               <= 1'b0;
      index                 <= 12'd0;
      last_index            <= 12'd0;
      slot                  <= 2'd0;
      set                   <= 1'b0;
      next_set              <= 1'b0;
      window_calibration    <= 1'b0;
      window_threshold_held <= 4'd0;
      window_shift_held     <= 4'd0;
    end else if (go && !issuing) begin
      issuing               <= 1'b1;
      index                 <= 12'd1;
      last_index            <= records_clamped - 12'd1;
      slot                  <= 2'd1;
      set                   <= open_set;
      next_set              <= ~open_set;
      window_calibration    <= calibration_seen;
      window_threshold_held <= threshold_seen;
      window_shift_held     <= shift_seen;
    end else if (go) begin
      issuing <= ~is_last;
      index   <= index + 12'd1;
      slot    <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
    end
  end

  // Product shift kept per set, so bins still in flight for the previous
  // window keep their own shift after the next window opens
  always_ff @(posedge clk_half) begin
    if (!rst_transform_half_n) begin
      product_shift_0 <= 4'd0;
      product_shift_1 <= 4'd0;
    end else if (go && !issuing && open_set == 1'b0) begin
      product_shift_0 <= shift_seen;
    end else if (go && !issuing) begin
      product_shift_1 <= shift_seen;
    end
  end

  // ----------------------------------------------------------------------
  // Window close
  // ----------------------------------------------------------------------
  always_ff @(posedge clk_half) begin
    if (!rst_transform_half_n) begin
      closing           <= 1'b0;
      close_req         <= 1'b0;
      close_set         <= 1'b0;
      close_records     <= 12'd0;
      close_shift       <= 4'd0;
      close_threshold   <= 4'd0;
      close_calibration <= 1'b0;
      close_overflow    <= 1'b0;
    end else begin
      if (go && is_last) begin
        closing           <= 1'b1;
        close_set         <= set;
        close_records     <= last_index + 12'd1;
        close_shift       <= window_shift_held;
        close_threshold   <= window_threshold_held;
        close_calibration <= window_calibration;
      end else if (closing && window_done) begin
        closing           <= 1'b0;
        close_req         <= 1'b1;
        close_overflow    <= window_overflow;
      end else if (close_req && owns_seen[close_set]) begin
        close_req         <= 1'b0;
      end
    end
  end

  assign window_open = issuing | closing;

  // The strip's moment registers follow the partitions' moments while the
  // window closes, and hold from the close request until the next close
  assign moment_load = closing;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------
  /* verilator lint_off TICKCOUNT */
  for (genvar k = 1; k < RECORD_INTERVAL; k++) begin : g_spacing_check
    record_spacing : assert property (
      @(posedge clk_half) disable iff (!rst_transform_half_n)
        record_go |-> !$past(record_go, k));
  end
  /* verilator lint_on TICKCOUNT */

  last_waits_for_fit : assert property (
    @(posedge clk_half) disable iff (!rst_transform_half_n)
      go && is_last |-> owns_seen == 2'b00);

  open_set_not_owned : assert property (
    @(posedge clk_half) disable iff (!rst_transform_half_n)
      go && !issuing |-> !owns_seen[open_set]);

endmodule
