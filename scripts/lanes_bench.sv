// ----------------------------------------------------------------------
// lanes_bench.sv
// Top-level testbench with two FFT lanes per partition
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module lanes_bench;

  nabeul_fem_tb bench ();

  // The top passes no lane count to its partitions, so it is set here
  defparam bench.dut.u_tributary_xi.FFT_LANES = 2;
  defparam bench.dut.u_tributary_xq.FFT_LANES = 2;
  defparam bench.dut.u_tributary_yi.FFT_LANES = 2;
  defparam bench.dut.u_tributary_yq.FFT_LANES = 2;

  initial begin
    #1;
    $display("FIGURE elaborated_fft_lanes %0d %0d %0d %0d", bench.dut.u_tributary_xi.FFT_LANES,
             bench.dut.u_tributary_xq.FFT_LANES, bench.dut.u_tributary_yi.FFT_LANES,
             bench.dut.u_tributary_yq.FFT_LANES);
  end

endmodule
