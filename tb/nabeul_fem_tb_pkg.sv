// ----------------------------------------------------------------------
// nabeul_fem_tb_pkg.sv
// Testbench script codes and error reporting
// ----------------------------------------------------------------------

package nabeul_fem_tb_pkg;

  // ----------------------------------------------------------------------
  // Script operations
  // ----------------------------------------------------------------------

  // A script word holds the operation in [31:24] and its argument in [23:0].
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_CFG          = 8'h01;
  localparam logic [7:0] OP_CFG_WAIT     = 8'h02;
  localparam logic [7:0] OP_STREAM       = 8'h03;
  localparam logic [7:0] OP_WAIT_SENT    = 8'h04;
  localparam logic [7:0] OP_WAIT_START   = 8'h05;
  localparam logic [7:0] OP_WAIT_REPORTS = 8'h06;
  localparam logic [7:0] OP_WAIT_CYCLES  = 8'h07;
  localparam logic [7:0] OP_READ_EXPECT  = 8'h08;
  localparam logic [7:0] OP_READY        = 8'h09;
  localparam logic [7:0] OP_RESET        = 8'h0A;
  localparam logic [7:0] OP_GRAPH        = 8'h0B;
  localparam logic [7:0] OP_JUNK         = 8'h0C;
  localparam logic [7:0] OP_JUNK_AFTER   = 8'h0D;
  localparam logic [7:0] OP_HOLD_EXPECT  = 8'h0E;
  localparam logic [7:0] OP_WAIT_HOLD    = 8'h0F;
  localparam logic [7:0] OP_WAIT_VALID   = 8'h10;
  localparam logic [7:0] OP_TAKE         = 8'h11;
  localparam logic [7:0] OP_NOTE         = 8'h12;
  localparam logic [7:0] OP_FIGURES      = 8'h13;

  // rpt_ready patterns
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  // ----------------------------------------------------------------------
  // Packets
  // ----------------------------------------------------------------------

  localparam logic [7:0] TYPE_WINDOW_REPORT = 8'h80;
  localparam logic [7:0] TYPE_READ_DATA     = 8'h82;
  localparam int         REPORT_WORDS       = 12;
  localparam logic [31:0] ABORT_STATUS      = 32'h0000_0040;

  // Expected reports are entries of 32 words: word 0 holds the successor
  // count [7:0] and the abort kind [8], words 1 to 12 the payload, word 13
  // the first record, word 14 the record count, word 15 a gap in the records
  // (first record after it [31:16], records before it [15:0]) and words 16
  // to 31 the successor entries.
  localparam int ENTRY_WORDS     = 32;
  localparam int ENTRY_SUCCESSOR = 16;
  localparam int MAX_SUCCESSORS  = 16;

  // ----------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------

  int errors = 0;
  int cycle  = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR in cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

endpackage
