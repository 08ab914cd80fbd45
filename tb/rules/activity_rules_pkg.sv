// ----------------------------------------------------------------------
// activity_rules_pkg.sv
// Shared counts and reporting of the activity rules
// ----------------------------------------------------------------------

package activity_rules_pkg;

  // ----------------------------------------------------------------------
  // Checkers present in this build
  // ----------------------------------------------------------------------
  int partition_checkers = 0;
  int fft_checkers       = 0;
  int moment_checkers    = 0;
  int store_checkers     = 0;

  // ----------------------------------------------------------------------
  // Violations
  // ----------------------------------------------------------------------
  int violations  = 0;
  bit fatal_rules = 1'b1;

  // Only the first violations of each rule are printed, so that a fault
  // which breaks a rule in every cycle leaves a short log
  localparam int PRINTED = 10;

  int printed [string];

  function automatic void violation(string rule, string where, string detail);
    violations++;
    if (!printed.exists(rule)) begin
      printed[rule] = 0;
    end
    printed[rule]++;
    if (printed[rule] <= PRINTED) begin
      $display("RULE FAIL %s in %s: %s", rule, where, detail);
      if (fatal_rules) begin
        $error("activity rule %s failed", rule);
      end
    end
  endfunction

endpackage
