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
  int violations = 0;

  // The first violation stops the run, so that its log ends on the rule
  // that failed rather than on the bench's own verdict.
  function automatic void violation(string rule, string where, string detail);
    violations++;
    $display("RULE FAIL %s in %s: %s", rule, where, detail);
    $error("activity rule %s failed", rule);
  endfunction

endpackage
