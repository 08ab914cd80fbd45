// ----------------------------------------------------------------------
// nabeul_pkg.sv
// Shared constants of the monitor
// ----------------------------------------------------------------------
package nabeul_pkg;

  // Record length in samples, and its buffer read time in clk_half cycles
  localparam int unsigned RECORD_SAMPLES     = 64;
  localparam int unsigned BUFFER_READ_CYCLES = 20;

  // Window limits
  localparam int unsigned MIN_RECORDS = 3;

endpackage
