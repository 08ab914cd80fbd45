// ----------------------------------------------------------------------
// gate_activity_bind.sv
// Clock gate counters and load checks for the testbench
// ----------------------------------------------------------------------

// Counts the cycles of one gated unit and fails a cycle in which the
// unit's registers load while its gate is closed
module gate_activity_monitor (
  input logic clk,
  input logic gated_clk,
  input logic reset_n,
  input logic loads
);

  int   cycles;
  int   closed;
  int   load_cycles;
  int   violations;
  bit   counting;
  bit   pulsed;
  logic load_at_edge;
  logic reset_at_edge;
  logic reset_before;

  // What the registers see at the edge, before it updates them
  always @(posedge clk) begin
    load_at_edge  <= loads;
    reset_at_edge <= !reset_n;
    reset_before  <= reset_at_edge;
  end

  always @(posedge gated_clk) begin
    pulsed = 1'b1;
  end

  // A reset loads through the gate once it has been low for two edges,
  // since two of the enables are registered
  always @(negedge clk) begin
    if (counting) begin
      cycles++;
      if (!pulsed) begin
        closed++;
      end
      if (load_at_edge === 1'b1 || (reset_at_edge && reset_before)) begin
        load_cycles++;
        if (!pulsed) begin
          violations++;
          if (violations <= 5) begin
            $error("gate closed in a cycle that loads data: %m");
          end
        end
      end
    end
    if (reset_n === 1'b1) begin
      counting = 1'b1;
    end
    pulsed = 1'b0;
  end

  final begin
    $display("GATE %m cycles %0d closed %0d loads %0d violations %0d", cycles, closed, load_cycles,
             violations);
  end

endmodule

// ----------------------------------------------------------------------
// Loads behind each gate
// ----------------------------------------------------------------------

// A record from its first sample until its last bin has left the split stage
bind real_fft gate_activity_monitor u_gate_activity (
  .clk       (clk),
  .gated_clk (fft_clk),
  .reset_n   (rst_n),
  .loads     (sample_first || (|start_line) || write_active || read_active || (|out_valid))
);

// A record from its first sample until the window copy is cleared
bind moment_accumulator gate_activity_monitor u_gate_activity (
  .clk       (clk),
  .gated_clk (moment_clk),
  .reset_n   (rst_n),
  .loads     (sample_first || collecting || quad_first || record_done || power_ready || copy_ready)
);

// Bins entering S1, any stage holding a bin, and the window close
bind cross_power gate_activity_monitor u_gate_activity (
  .clk       (clk_half),
  .gated_clk (clk_gated),
  .reset_n   (rst_transform_half_n),
  .loads     (bin_valid || s1_valid || s2_valid || s3_valid || s4_valid || window_done)
);

// The take of a window, every fit step and the release after the report
bind fit_engine gate_activity_monitor u_gate_activity (
  .clk       (clk_quarter),
  .gated_clk (gated_clock),
  .reset_n   (rst_fit_quarter_n),
  .loads     (take || (state != STATE_IDLE) || (report_taken && result_valid))
);

// ----------------------------------------------------------------------
// Planted faults: one unit's gate enable held low after reset
// ----------------------------------------------------------------------
`ifdef GATE_FAULT_FFT
module gate_activity_fault;
  initial begin
    wait (dut.u_tributary_xi.u_real_fft.rst_n === 1'b1);
    force dut.u_tributary_xi.u_real_fft.u_clock_gate.enable = 1'b0;
  end
endmodule

bind nabeul_fem_tb gate_activity_fault u_gate_fault ();
`endif

`ifdef GATE_FAULT_FIT
// The fit's gate loses the cycle that takes a window
module gate_activity_fault;
  initial begin
    wait (dut.u_fit_engine.rst_fit_quarter_n === 1'b1);
    force dut.u_fit_engine.u_clock_gate.enable = dut.u_fit_engine.state != 0 || dut.u_fit_engine.report_taken;
  end
endmodule

bind nabeul_fem_tb gate_activity_fault u_gate_fault ();
`endif
