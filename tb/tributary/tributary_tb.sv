// ----------------------------------------------------------------------
// tributary_tb.sv
// Replay testbench of the tributary partition
// ----------------------------------------------------------------------

module tributary_tb;
  import activity_rules_pkg::*;

  localparam int          MAX_ENTRIES  = 1 << 17;
  localparam int          MAX_EXPECTED = 1 << 17;
  localparam logic [31:0] REPLAY_MAGIC = 32'h4E46_5250;
  localparam logic [31:0] EXPECT_MAGIC = 32'h4E46_5045;
  localparam logic [3:0]  KIND_BIN     = 4'd1;
  localparam logic [3:0]  KIND_MOMENTS = 4'd2;
  localparam logic [3:0]  KIND_FREE    = 4'd3;
  localparam int          PRINTED      = 20;

  // ----------------------------------------------------------------------
  // Clocks and pins
  // ----------------------------------------------------------------------

  real   period_ns = 0.888889;
  string test      = "";
  string rules     = "fatal";
  int    watchdog  = 1000000;

  logic clk_fast = 1'b0;
  logic clk_half = 1'b0;

  logic               rst_fast_n    = 1'b0;
  logic               rst_half_n    = 1'b0;
  logic [63:0]        tap_data      = '0;
  logic               tap_write     = 1'b0;
  logic               tap_buffer    = 1'b0;
  logic [2:0]         tap_word      = '0;
  logic               half_phase    = 1'b0;
  logic               record_go     = 1'b0;
  logic               record_buffer = 1'b0;
  logic [1:0]         record_slot   = '0;
  logic               record_set    = 1'b0;
  logic               record_first  = 1'b0;
  logic               record_last   = 1'b0;
  logic               record_power  = 1'b0;
  logic               bin_valid;
  logic [4:0]         bin_index;
  logic [55:0]        bin_data;
  logic [1:0]         bin_slot;
  logic               bin_set;
  logic               bin_first;
  logic               bin_last;
  logic signed [25:0] moment_dc;
  logic [38:0]        moment_power;
  logic [7:0]         scan_out;

  tributary dut (
    .clk_fast      (clk_fast),
    .clk_half      (clk_half),
    .rst_fast_n    (rst_fast_n),
    .rst_half_n    (rst_half_n),
    .tap_data      (tap_data),
    .tap_write     (tap_write),
    .tap_buffer    (tap_buffer),
    .tap_word      (tap_word),
    .half_phase    (half_phase),
    .record_go     (record_go),
    .record_buffer (record_buffer),
    .record_slot   (record_slot),
    .record_set    (record_set),
    .record_first  (record_first),
    .record_last   (record_last),
    .record_power  (record_power),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .bin_slot      (bin_slot),
    .bin_set       (bin_set),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .moment_dc     (moment_dc),
    .moment_power  (moment_power),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  partition_rules u_partition_rules (
    .clk_half     (clk_half),
    .rst_half_n   (rst_half_n),
    .record_go    (record_go),
    .record_slot  (record_slot),
    .record_set   (record_set),
    .record_first (record_first),
    .record_last  (record_last),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_data     (bin_data),
    .bin_slot     (bin_slot),
    .bin_set      (bin_set),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .moment_dc    (moment_dc),
    .moment_power (moment_power)
  );

  // ----------------------------------------------------------------------
  // Files of the run
  // ----------------------------------------------------------------------

  string names [$];
  string folder;
  bit    exact_length  = 1'b0;
  bit    command_noise = 1'b0;

  logic [127:0] replay   [0:MAX_ENTRIES-1];
  logic [127:0] expected [0:MAX_EXPECTED-1];

  // ----------------------------------------------------------------------
  // Replay state
  // ----------------------------------------------------------------------

  int          errors          = 0;
  int          cycle           = 0;
  int          copy            = 0;
  int          base            = 0;
  int          parity          = 0;
  int          length          = 0;
  int          entries         = 0;
  int          entry           = 0;
  int          checks          = 0;
  int          check           = 0;
  int          free_until      = 0;
  int          bins_judged     = 0;
  int          moments_judged  = 0;
  int          halves          = 0;
  bit          moment_known    = 1'b0;
  logic [64:0] moment_expected = '0;
  bit          running         = 1'b0;
  logic [6:0]  noise           = '0;

  function automatic void fail(string message);
    string where;
    errors++;
    where = (copy < names.size()) ? names[copy] : test;
    if (errors <= PRINTED) begin
      $display("ERROR %s, cycle %0d: %s", where, cycle - base, message);
    end
  endfunction

  function automatic bit load_copy();
    string path;
    logic [127:0] header;
    int           copy_parity;
    int           copy_length;
    logic [31:0]  sum_low;
    logic [31:0]  sum_high;

    path = {folder, "replay/", names[copy], ".hex"};
    if (names[copy].substr(0, 3) == "own_") begin
      path = {folder, "own/", names[copy], ".hex"};
    end
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      replay[i] = '0;
    end
    $readmemh(path, replay);
    header = replay[0];
    if (header[127:96] !== REPLAY_MAGIC) begin
      fail($sformatf("%s has no replay header", path));
      return 1'b0;
    end
    copy_length = int'(header[95:64]);
    entries     = int'(header[63:32]);
    copy_parity = int'(header[31:0]);
    if (entries < 1 || entries >= MAX_ENTRIES || copy_parity > 1 || copy_length < 1) begin
      fail($sformatf("%s: header %h out of range", path, header));
      return 1'b0;
    end

    // Two running sums over the entries' 32-bit quarters
    sum_low  = '0;
    sum_high = '0;
    for (int i = 1; i <= entries; i++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        sum_low  = sum_low + replay[i][32*quarter +: 32];
        sum_high = sum_high + sum_low;
      end
    end

    path = {folder, "expect/", names[copy], ".hex"};
    for (int i = 0; i < MAX_EXPECTED; i++) begin
      expected[i] = '0;
    end
    $readmemh(path, expected);
    header = expected[0];
    if (header[127:96] !== EXPECT_MAGIC || int'(header[95:64]) != copy_length
        || int'(header[31:0]) != copy_parity || int'(header[63:32]) >= MAX_EXPECTED) begin
      fail($sformatf("%s does not belong to the replay (header %h)", path, header));
      return 1'b0;
    end
    checks = int'(header[63:32]) + 1;
    if (expected[1] !== {64'd0, sum_high, sum_low}) begin
      fail($sformatf("%s was written from another replay (checksum %h, the replay's %h)", path,
                     expected[1][63:0], {sum_high, sum_low}));
      return 1'b0;
    end

    // The clk_half phase runs on across copies, so a copy of the other
    // parity starts one clk_fast cycle later
    if (copy > 0 && ((cycle - base) - parity - copy_parity) % 2 != 0) begin
      base = cycle + 1;
    end else begin
      base = cycle;
    end
    parity       = copy_parity;
    length       = copy_length;
    entry        = 1;
    check        = 2;
    free_until   = 0;
    moment_known = 1'b0;
    $display("note: copy %s from cycle %0d, %0d clk_fast cycles, %0d entries, %0d expectations",
             names[copy], base, length, entries, checks - 1);
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // Pins of one clk_fast cycle
  // ----------------------------------------------------------------------

  function automatic void drive(int local_cycle);
    logic [127:0] word;
    while (entry <= entries && int'(replay[entry][127:96]) == local_cycle) begin
      word          = replay[entry];
      rst_fast_n    = word[64];
      tap_write     = word[65];
      tap_buffer    = word[66];
      tap_word      = word[69:67];
      rst_half_n    = word[71];
      record_go     = word[72];
      record_buffer = word[73];
      record_slot   = word[75:74];
      record_set    = word[76];
      record_first  = word[77];
      record_last   = word[78];
      record_power  = word[79];
      tap_data      = word[63:0];
      entry++;
    end
    if (entry <= entries && int'(replay[entry][127:96]) < local_cycle) begin
      fail($sformatf("replay entry %0d is out of order", entry));
    end
    if (!tap_write) begin
      tap_data = {$urandom, $urandom};
    end

    // The command pins are read only with record_go, so the replay of the
    // top's runs carries random values in every other clk_half cycle
    if (command_noise && !record_go) begin
      if (!half_edge(local_cycle + base) || local_cycle == 0) begin
        noise = 7'($urandom);
      end
      {record_power, record_last, record_first, record_set, record_slot, record_buffer} = noise;
    end
  endfunction

  function automatic bit half_edge(int global_cycle);
    return ((global_cycle - base) % 2 + 2) % 2 == parity;
  endfunction

  // ----------------------------------------------------------------------
  // Outputs of the clk_half cycle that ends with this clk_fast cycle
  // ----------------------------------------------------------------------

  function automatic void judge(int local_cycle);
    logic [127:0] word;
    bit           bin_due = 1'b0;
    bit           loaded = 1'b0;
    logic [65:0]  bin_expected = '0;

    halves++;
    while (check <= checks && int'(expected[check][127:96]) == local_cycle) begin
      word = expected[check];
      case (word[95:92])
        KIND_BIN: begin
          bin_due      = 1'b1;
          bin_expected = word[65:0];
        end
        KIND_MOMENTS: begin
          moment_expected = word[64:0];
          moment_known    = 1'b1;
          loaded          = 1'b1;
        end
        KIND_FREE: begin
          free_until = local_cycle + 2 * int'(word[31:0]);
        end
        default: fail($sformatf("expectation %0d has kind %0d", check, word[95:92]));
      endcase
      check++;
    end
    if (check <= checks && int'(expected[check][127:96]) < local_cycle) begin
      fail($sformatf("expectation %0d at cycle %0d lies off the clk_half edges", check,
                     int'(expected[check][127:96])));
      check++;
    end

    if (local_cycle < free_until) begin
      return;
    end

    if (bin_due) begin
      if (bin_valid !== 1'b1) begin
        fail($sformatf("bin_valid %b in a bin cycle, bin_index %0d due", bin_valid, bin_expected[60:56]));
      end else begin
        if (bin_index !== bin_expected[60:56]) begin
          fail($sformatf("bin_index %0d, expected %0d", bin_index, bin_expected[60:56]));
        end
        if (bin_data !== bin_expected[55:0]) begin
          fail($sformatf("bin_data %h at bin_index %0d, expected %h", bin_data, bin_expected[60:56],
                         bin_expected[55:0]));
        end
        if ({bin_last, bin_first, bin_set, bin_slot} !== bin_expected[65:61]) begin
          fail($sformatf("bin command %b at bin_index %0d, expected %b", {bin_last, bin_first, bin_set, bin_slot},
                         bin_expected[60:56], bin_expected[65:61]));
        end
      end
      bins_judged++;
    end else if (bin_valid !== 1'b0) begin
      fail($sformatf("bin_valid %b outside the bin cycles", bin_valid));
    end

    if (!moment_known) begin
      fail("no moment value expected after the reset");
    end else if ({moment_dc, moment_power} !== moment_expected) begin
      fail($sformatf("moment_dc %0d and moment_power %0d, expected %0d and %0d", moment_dc, moment_power,
                     $signed(moment_expected[64:39]), moment_expected[38:0]));
    end else if (loaded) begin
      moments_judged++;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  function automatic void finish_run();
    if (bins_judged == 0) begin
      fail("no bin cycle was judged");
    end
    if (violations != 0) begin
      fail($sformatf("%0d activity rule violations", violations));
    end
    $display("note: %0d copies, %0d clk_fast cycles, %0d clk_half cycles, %0d bin cycles and %0d moment values judged",
             names.size(), cycle, halves, bins_judged, moments_judged);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("partition outputs differ from the reference model");
    end
    $finish;
  endfunction

  function automatic void end_copy();
    if (check <= checks) begin
      fail($sformatf("%0d expectations left after the copy's last cycle", checks - check + 1));
    end
    if (entry <= entries) begin
      fail($sformatf("%0d replay entries left after the copy's last cycle", entries - entry + 1));
    end
  endfunction

  // Runs one clk_fast cycle, from the middle of the cycle
  function automatic void step();
    int local_cycle = cycle - base;
    if (local_cycle == length) begin
      end_copy();
      copy++;
      if (copy == names.size() || exact_length) begin
        finish_run();
        return;
      end
      if (!load_copy()) begin
        finish_run();
        return;
      end
      local_cycle = cycle - base;
    end
    if (local_cycle >= 0) begin
      if (half_edge(cycle)) begin
        judge(local_cycle);
      end
      drive(local_cycle);
    end
    half_phase = !half_edge(cycle);
  endfunction

  string cases [8]  = '{"reset_port", "reset_capture", "reset_transform", "reset_fit", "windows", "arithmetic",
                        "ports", "gaps"};
  string copies [4] = '{"xi", "xq", "yi", "yq"};

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rules=%s", rules));
    void'($value$plusargs("watchdog=%d", watchdog));
    folder = "tests/cases/partition/";
    void'($value$plusargs("folder=%s", folder));

    // A run without +test is refused, so that a misspelt plusarg does not
    // run the workload in its place
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test given");
      $error("no test named");
      $finish;
    end

    // A planted fault that the bench's own comparison must show runs with
    // +rules=warn, because the rules' $error ends a run at its first
    // violation; the run still fails on the violation count
    if (rules == "warn") begin
      fatal_rules = 1'b0;
    end else if (rules != "fatal") begin
      $display("BENCH FAIL: +rules=%s is neither fatal nor warn", rules);
      $error("unknown rules setting");
      $finish;
    end

    if (test == "workload") begin
      names.push_back("workload.xi");
      exact_length = 1'b1;
    end else if (test == "workload_copies") begin
      for (int i = 1; i < 4; i++) begin
        names.push_back({"workload.", copies[i]});
      end
    end else if (test == "own_resets") begin
      names.push_back("own_resets");
      names.push_back("own_go");
      names.push_back("own_range");
    end else if (test == "own_first") begin
      names.push_back("own_first");
      names.push_back("own_edges");
      names.push_back("own_long");
    end else if (test.substr(0, 3) == "own_") begin
      names.push_back(test);
    end else begin
      foreach (cases[i]) begin
        if (cases[i] == test) begin
          foreach (copies[j]) begin
            names.push_back({test, ".", copies[j]});
          end
        end
      end
    end
    command_noise = test != "workload" && test.substr(0, 3) != "own_";
    if (names.size() == 0) begin
      $display("BENCH FAIL: no test named %s", test);
      $error("unknown test");
      $finish;
    end

    if (!load_copy()) begin
      finish_run();
    end
    running = 1'b1;
    step();
  end

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // clk_half moves on the same rising edges of clk_fast, with no delta
  // cycle between them, as the divider's balanced tree delivers them
  int edge_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_fast = 1'b1;
      clk_half = half_edge(edge_cycle);
      edge_cycle++;
      #(period_ns / 2.0);
      clk_fast = 1'b0;
    end
  end

  always @(negedge clk_fast) begin
    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: no verdict after %0d clk_fast cycles", watchdog));
      finish_run();
    end
    if (running) begin
      step();
    end
  end

endmodule
