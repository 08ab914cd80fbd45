// ----------------------------------------------------------------------
// lanes_bench.sv
// Top-level testbench with two FFT lanes
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module lanes_bench;

  localparam int LANES = 2;

  nabeul_fem_tb #(
    .FFT_LANES (LANES)
  ) bench ();

  // The testbench never overrides the design's parameters, and the top
  // passes none to its hardened partitions, so each is set here
  defparam bench.dut.FFT_LANES                = LANES;
  defparam bench.dut.u_tributary_xi.FFT_LANES = LANES;
  defparam bench.dut.u_tributary_xq.FFT_LANES = LANES;
  defparam bench.dut.u_tributary_yi.FFT_LANES = LANES;
  defparam bench.dut.u_tributary_yq.FFT_LANES = LANES;

  // Lane counts as elaborated, top and cross-power first, then the partitions
  initial begin
    #1;
    $display("FIGURE elaborated_fft_lanes %0d %0d %0d %0d %0d %0d %0d", bench.dut.FFT_LANES,
             bench.dut.u_cross_power.FFT_LANES, bench.dut.u_record_scheduler.u_transform.FFT_LANES,
             bench.dut.u_tributary_xi.FFT_LANES, bench.dut.u_tributary_xq.FFT_LANES,
             bench.dut.u_tributary_yi.FFT_LANES, bench.dut.u_tributary_yq.FFT_LANES);
  end

endmodule
