// ----------------------------------------------------------------------
// clock_reset.sv
// Clock divider, scan bypass and reset sequencing
// ----------------------------------------------------------------------
module clock_reset (
  input  logic clk_fast,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic rst_n,

  input  logic soft_capture,
  input  logic soft_transform,
  input  logic soft_fit,

  output logic clk_fast_root,
  output logic clk_half,
  output logic clk_quarter,
  output logic count_half_next,
  output logic count_quarter_next,
  output logic half_phase,
  output logic quarter_phase,
  output logic half_early,
  output logic quarter_early,

  output logic rst_port_fast_n,
  output logic rst_port_quarter_n,
  output logic rst_capture_fast_n,
  output logic rst_transform_fast_n,
  output logic rst_transform_half_n,
  output logic rst_fit_quarter_n,
  output logic fit_soft_reset
);

  logic scan_select;
  logic count_half_q;
  logic count_quarter_q;
  logic divider_half_q;
  logic divider_quarter_q;
  logic half_divided;
  logic quarter_divided;
  logic rst_early_n;
  logic rst_half_first_n;
  logic rst_half_sync_n;
  logic rst_quarter_sync_n;
  logic rst_late_n;

  // ----------------------------------------------------------------------
  // Root clock and scan bypass
  // ----------------------------------------------------------------------
  assign scan_select = scan_mode & scan_en;

  clock_mux u_fast_mux (
    .clk_a   (clk_fast),
    .clk_b   (scan_clk),
    .select  (scan_select),
    .clk_out (clk_fast_root)
  );

  // ----------------------------------------------------------------------
  // Divider
  // ----------------------------------------------------------------------
  // This divider clocks the partitions and the divided registers of the
  // west channel. The east strip has a copy of its own (clock_copy), which
  // loads the same next state.
  // The count flops and the divider flops both hold the divided clocks
  // (half = ~count[0], quarter = ~count[1]). Reset and shift hold the count
  // at 3, where both clocks are low, so the first edge after either makes
  // both rise together.
  always_comb begin
    if (!rst_early_n || scan_en) begin
      count_half_next    = 1'b0;
      count_quarter_next = 1'b0;
    end else begin
      count_half_next    = ~count_half_q;
      count_quarter_next = ~(count_quarter_q ^ count_half_q);
    end
  end

  always_ff @(posedge clk_fast_root) begin
    count_half_q    <= count_half_next;
    count_quarter_q <= count_quarter_next;
  end

  // The divider flops take the count's next state and drive the clock
  // buffers alone. They are clocked from the trunk well ahead of the other
  // clk_fast registers, so a data path from them would need large hold repair.
  always_ff @(posedge clk_fast_root) begin
    divider_half_q    <= count_half_next;
    divider_quarter_q <= count_quarter_next;
  end

  // Phase enables for the clk_fast domain
  always_ff @(posedge clk_fast_root) begin
    half_phase    <= ~count_half_next;
    quarter_phase <= ~count_half_next & ~count_quarter_next;
  end

  // Load enables of clk_fast registers that divided logic reads. Such a
  // register must not change on a divided edge, because zero-delay
  // simulation would sample its new value there and silicon its old one.
  // Loading one clk_fast cycle ahead of the edge keeps both the same.
  always_ff @(posedge clk_fast_root) begin
    half_early    <= count_half_next;
    quarter_early <= count_half_next & ~count_quarter_next;
  end

  clock_buffer u_half_buf (
    .clk_in  (divider_half_q),
    .clk_out (half_divided)
  );

  clock_buffer u_quarter_buf (
    .clk_in  (divider_quarter_q),
    .clk_out (quarter_divided)
  );

  clock_mux u_half_mux (
    .clk_a   (half_divided),
    .clk_b   (scan_clk),
    .select  (scan_select),
    .clk_out (clk_half)
  );

  clock_mux u_quarter_mux (
    .clk_a   (quarter_divided),
    .clk_b   (scan_clk),
    .select  (scan_select),
    .clk_out (clk_quarter)
  );

  // ----------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------
  // Release runs early fast, half, quarter, late fast. The divided domains
  // count their own edges after the divider starts, so their registers
  // have been clocked in reset before the fast side can load from them.
  reset_sync u_fast_early_sync (
    .clk         (clk_fast_root),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .release_in  (1'b1),
    .rst_sync_n  (rst_early_n)
  );

  reset_sync u_half_first_sync (
    .clk         (clk_half),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .release_in  (1'b1),
    .rst_sync_n  (rst_half_first_n)
  );

  reset_sync u_half_sync (
    .clk         (clk_half),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .release_in  (rst_half_first_n),
    .rst_sync_n  (rst_half_sync_n)
  );

  reset_sync u_quarter_sync (
    .clk         (clk_quarter),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .release_in  (rst_half_sync_n),
    .rst_sync_n  (rst_quarter_sync_n)
  );

  reset_sync u_fast_late_sync (
    .clk         (clk_fast_root),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .release_in  (rst_quarter_sync_n),
    .rst_sync_n  (rst_late_n)
  );

  // ----------------------------------------------------------------------
  // Path resets
  // ----------------------------------------------------------------------
  // Each path reset is its domain's synchronizer output, qualified by the
  // soft reset registered in that domain. Taking the synchronizer output
  // itself, rather than a copy, asserts every path reset together with
  // rst_n, even before the domain's clock runs.
  //
  // soft_capture and soft_transform come from the strip in clk_fast. The
  // clk_half side takes soft_transform from a copy that loads one clk_fast
  // cycle ahead of the divided edge, so the crossing to this divider's
  // clk_half stays inside the west channel.
  logic soft_capture_fast;
  logic soft_transform_fast;
  logic soft_transform_early;
  logic soft_transform_half;

  always_ff @(posedge clk_fast_root) begin
    soft_capture_fast   <= soft_capture;
    soft_transform_fast <= soft_transform;
  end

  always_ff @(posedge clk_fast_root) begin
    if (half_early) begin
      soft_transform_early <= soft_transform;
    end
  end

  always_ff @(posedge clk_half) begin
    soft_transform_half <= soft_transform_early;
  end

  always_ff @(posedge clk_quarter) begin
    fit_soft_reset <= soft_fit;
  end

  assign rst_port_fast_n      = rst_late_n;
  assign rst_capture_fast_n   = rst_late_n & ~soft_capture_fast;
  assign rst_transform_fast_n = rst_late_n & ~soft_transform_fast;
  assign rst_transform_half_n = rst_half_sync_n & ~soft_transform_half;
  assign rst_port_quarter_n   = rst_quarter_sync_n;
  assign rst_fit_quarter_n    = rst_quarter_sync_n & ~fit_soft_reset;

  // ----------------------------------------------------------------------
  // Phase alignment checks
  // ----------------------------------------------------------------------
  // A random start leaves the counts, phases and synchronizers in any state
  // until reset acts, so the phase checks wait for a clk_fast edge with
  // rst_early_n low. Only the checks read this flag, so synthesis drops it.
  logic reset_acted = 1'b0;

  always_ff @(posedge clk_fast_root) begin
    if (!rst_early_n) begin
      reset_acted <= 1'b1;
    end
  end

  // Every divided rising edge ends a cycle in which its phase is high
  half_phase_at_edge : assert property (
    @(posedge clk_half) disable iff (!reset_acted || scan_mode || rst_early_n !== 1'b1) half_phase);

  quarter_phase_at_edge : assert property (
    @(posedge clk_quarter) disable iff (!reset_acted || scan_mode || rst_early_n !== 1'b1) quarter_phase);

  // Every cycle with the phase high ends on that divided edge
  half_phase_has_edge : assert property (
    @(posedge clk_fast_root) disable iff (!reset_acted)
      rst_early_n && !scan_en && half_phase |=> scan_en || $rose(divider_half_q));

  quarter_phase_has_edge : assert property (
    @(posedge clk_fast_root) disable iff (!reset_acted)
      rst_early_n && !scan_en && quarter_phase |=> scan_en || $rose(divider_quarter_q));

  // Every early cycle is followed by its phase cycle
  half_early_leads : assert property (
    @(posedge clk_fast_root) disable iff (!reset_acted || rst_early_n !== 1'b1 || scan_en)
      half_early |=> half_phase);

  quarter_early_leads : assert property (
    @(posedge clk_fast_root) disable iff (!reset_acted || rst_early_n !== 1'b1 || scan_en)
      quarter_early |=> quarter_phase);

  half_early_alternates : assert property (
    @(posedge clk_fast_root) disable iff (!reset_acted || rst_early_n !== 1'b1 || scan_en)
      half_early == !half_phase);

  // Shift holds both divided clocks low
  divider_held_in_shift : assert property (
    @(posedge clk_fast_root) scan_en |=> !divider_half_q && !divider_quarter_q);

  // Reset holds both divided clocks low
  divider_held_in_reset : assert property (
    @(posedge clk_fast_root) disable iff (scan_mode)
      !rst_early_n |=> !divider_half_q && !divider_quarter_q);

  // After every release, the first one included, both phases are high in
  // the cycle that ends on the first edge of both divided clocks
  phases_at_release : assert property (
    @(posedge clk_fast_root) disable iff (!reset_acted || scan_mode || scan_en)
      $rose(rst_early_n) |=>
        $past(half_phase && quarter_phase) && $rose(divider_half_q) && $rose(divider_quarter_q));

  // From the first edge on, the count matches the divider flops, X included
  count_matches_divider : assert property (
    @(posedge clk_fast_root) disable iff (scan_mode)
      1'b1 |=> {count_half_q, count_quarter_q} === {divider_half_q, divider_quarter_q});

endmodule
