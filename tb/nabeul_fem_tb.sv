// ----------------------------------------------------------------------
// nabeul_fem_tb.sv
// Self-checking testbench of the monitor
// ----------------------------------------------------------------------

module nabeul_fem_tb #(
  // FFT lanes the design is built with. The bench leaves the design's own
  // parameter alone, so a run at another lane count sets both.
  parameter int FFT_LANES = 4
);
  import nabeul_fem_tb_pkg::*;

  localparam int MAX_RECORDS   = 1024;
  localparam int MAX_SCRIPT    = 8192;
  localparam int MAX_ENTRIES   = 256;
  localparam int WAIT_LIMIT    = 60000;
  localparam int WATCHDOG      = 400000;
  localparam int DRAIN_CYCLES  = 1500;
  localparam int RESET_GRACE   = 3;

  // ----------------------------------------------------------------------
  // Clock, reset and ports
  // ----------------------------------------------------------------------

  real   period_ns = 0.888889;
  string test      = "workload";
  string folder;

  logic        clk_fast = 1'b0;
  // Falls before the first clock edge, so that the synchronizers' clear sees
  // an event and no edge samples the power-up state out of reset: a low
  // level from time zero starts no event in simulation.
  logic        rst_n    = 1'b1;
  logic [63:0] tap_xi;
  logic [63:0] tap_xq;
  logic [63:0] tap_yi;
  logic [63:0] tap_yq;
  logic        tap_record_start = 1'b0;
  logic        tap_hold;
  logic        cfg_valid = 1'b0;
  logic [31:0] cfg_data  = '0;
  logic        cfg_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic [39:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    folder = {"tests/cases/", test, "/"};
    forever #(period_ns / 2.0) clk_fast = ~clk_fast;
  end

  initial begin
    #(period_ns / 4.0) rst_n = 1'b0;
  end

  nabeul_fem dut (
    .clk_fast         (clk_fast),
    .rst_n            (rst_n),
    .tap_xi           (tap_xi),
    .tap_xq           (tap_xq),
    .tap_yi           (tap_yi),
    .tap_yq           (tap_yq),
    .tap_record_start (tap_record_start),
    .tap_hold         (tap_hold),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (40'd0),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------
  // Checkers
  // ----------------------------------------------------------------------

  logic legal_start   = 1'b0;
  logic hold_expected = 1'b0;
  int   report_words;
  int   report_packets;
  int   config_words;
  int   config_packets;
  int   legal_starts;
  int   hold_cycles;

  stream_checker #(.NAME("rpt"), .FRAMED(1'b1)) u_report_checker (
    .clk     (clk_fast),
    .rst_n   (rst_n),
    .valid   (rpt_valid),
    .ready   (rpt_ready),
    .data    (rpt_data),
    .words   (report_words),
    .packets (report_packets)
  );

  stream_checker #(.NAME("cfg"), .FRAMED(1'b0)) u_config_checker (
    .clk     (clk_fast),
    .rst_n   (1'b1),
    .valid   (cfg_valid),
    .ready   (cfg_ready),
    .data    (cfg_data),
    .words   (config_words),
    .packets (config_packets)
  );

  tap_monitor u_tap_monitor (
    .clk           (clk_fast),
    .rst_n         (rst_n),
    .record_start  (tap_record_start),
    .legal_start   (legal_start),
    .tap_hold      (tap_hold),
    .hold_expected (hold_expected),
    .legal_starts  (legal_starts),
    .hold_cycles   (hold_cycles)
  );

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  logic [255:0] record_words [0:8*MAX_RECORDS-1];
  logic [31:0]  script       [0:MAX_SCRIPT-1];
  logic [31:0]  expected     [0:ENTRY_WORDS*MAX_ENTRIES-1];

  initial begin
    #0;
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "expected.hex"}, expected);
    follow(0);
    $display("note: case %s", test);
  end

  // ----------------------------------------------------------------------
  // Source state
  // ----------------------------------------------------------------------

  int          record_index   = 0;
  int          record_limit   = 0;
  int          record_current = 0;
  int          record_word    = 8;
  int          junk_words     = 0;
  int          junk_after     = 0;
  int          junk_at        = -1;
  logic        junk_now       = 1'b0;
  int          start_cycle [0:MAX_RECORDS-1];
  logic [31:0] config_queue [$];
  int          ready_mode     = READY_LOW;
  int          take_budget    = 0;
  int          reset_low      = 0;
  int          release_wait   = -1;

  // ----------------------------------------------------------------------
  // Report scoreboard
  // ----------------------------------------------------------------------

  logic [31:0] packet [0:255];
  int          packet_words   = 0;
  int          window_reports = 0;
  int          read_answers   = 0;
  logic [15:0] expected_tag   = 16'd1;
  int          candidates [$];

  logic [31:0] read_value [0:255];
  logic [31:0] read_mask  [0:255];
  int          read_length  = 0;
  logic        read_pending = 1'b0;

  function automatic logic [31:0] entry_word(int entry, int index);
    return expected[entry * ENTRY_WORDS + index];
  endfunction

  function automatic void follow(int entry);
    candidates.delete();
    for (int i = 0; i < int'(entry_word(entry, 0) & 32'hFF); i++)
      candidates.push_back(int'(entry_word(entry, ENTRY_SUCCESSOR + i)));
  endfunction

  function automatic string describe(int entry);
    int first  = int'(entry_word(entry, 13));
    int count  = int'(entry_word(entry, 14));
    int leading = int'(entry_word(entry, 15) & 32'hFFFF);
    int resumed = int'(entry_word(entry, 15) >> 16);
    string text = $sformatf("records %0d to %0d", first, first + count - 1);
    if (leading > 0)
      text = $sformatf("records %0d to %0d and %0d to %0d", first, first + leading - 1, resumed,
                       resumed + count - leading - 1);
    if (entry_word(entry, 0) & 32'h100)
      text = {text, ", aborted"};
    return text;
  endfunction

  function automatic bit report_matches(int entry);
    if (entry_word(entry, 0) & 32'h100) begin
      // Aborted: a true prefix, zeros, then the abort status word
      if (packet[REPORT_WORDS] != ABORT_STATUS)
        return 1'b0;
      for (int prefix = 0; prefix < REPORT_WORDS; prefix++) begin
        bit same = 1'b1;
        for (int i = 0; i < REPORT_WORDS - 1; i++)
          if (packet[i + 1] != (i < prefix ? entry_word(entry, i + 1) : 32'd0))
            same = 1'b0;
        if (same)
          return 1'b1;
      end
      return 1'b0;
    end
    for (int i = 0; i < REPORT_WORDS; i++)
      if (packet[i + 1] != entry_word(entry, i + 1))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_window_report();
    int found = -1;
    int last;
    string text = "";
    for (int i = 0; i < REPORT_WORDS; i++)
      text = {text, $sformatf(" %h", packet[i + 1])};
    if (packet[0][15:0] != expected_tag)
      fail($sformatf("window report tag %0d, expected %0d", packet[0][15:0], expected_tag));
    expected_tag = packet[0][15:0] + 16'd1;
    foreach (candidates[i])
      if (found < 0 && report_matches(candidates[i]))
        found = candidates[i];
    if (found < 0) begin
      fail($sformatf("window report %0d matches none of %0d candidates; got%s", window_reports + 1,
                     candidates.size(), text));
      foreach (candidates[i]) begin
        string want = "";
        for (int j = 0; j < REPORT_WORDS; j++)
          want = {want, $sformatf(" %h", entry_word(candidates[i], j + 1))};
        $display("      expected from %s:%s", describe(candidates[i]), want);
      end

      // Judge later reports as if the first candidate had come
      if (candidates.size() > 0)
        follow(candidates[0]);
    end else begin
      last = entry_word(found, 15) == 0 ? int'(entry_word(found, 13) + entry_word(found, 14)) - 1
                                         : int'((entry_word(found, 15) >> 16) + entry_word(found, 14)
                                                - (entry_word(found, 15) & 32'hFFFF)) - 1;
      $display("note: window report %0d, tag %0d, from %s, %0d cycles after its last record-start:%s",
               window_reports + 1, packet[0][15:0], describe(found),
               last < record_index ? cycle - start_cycle[last] : -1, text);
      follow(found);
    end
    window_reports++;
  endfunction

  function automatic void check_read_answer();
    // An answer for another address is extra, and the pending read still waits
    if (!read_pending || packet[0][15:0] != read_value[0][15:0]) begin
      fail($sformatf("read answer %h that no read asked for", packet[0]));
      read_answers++;
      return;
    end else begin
      if (packet[0][23:16] + 1 != read_length)
        fail($sformatf("read answer %h carries %0d words, expected %0d", packet[0], packet[0][23:16],
                       read_length - 1));
      for (int i = 0; i < read_length && i <= int'(packet[0][23:16]); i++)
        if ((packet[i] & read_mask[i]) != (read_value[i] & read_mask[i]))
          fail($sformatf("read answer word %0d is %h, expected %h under mask %h", i, packet[i],
                         read_value[i], read_mask[i]));
    end
    read_pending = 1'b0;
    read_answers++;
  endfunction

  function automatic void receive(logic [31:0] word);
    packet[packet_words] = word;
    packet_words++;
    if (packet_words == int'(packet[0][23:16]) + 1) begin
      if (packet[0][31:24] == TYPE_WINDOW_REPORT)
        check_window_report();
      else if (packet[0][31:24] == TYPE_READ_DATA)
        check_read_answer();
      packet_words = 0;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Sources: the DSP's tap, the configuration stream and rpt_ready
  // ----------------------------------------------------------------------

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic void drive_tap();
    logic [255:0] word;
    logic         start = junk_now || junk_at == cycle;
    logic         legal = 1'b0;
    junk_now = 1'b0;

    // A well-behaved DSP starts only while tap_hold is low, after its last word
    if (record_word == 8 && junk_words == 0 && record_index < record_limit && tap_hold === 1'b0) begin
      record_current = record_index;
      start_cycle[record_index] = cycle;
      record_index++;
      record_word = 0;
      start = 1'b1;
      legal = 1'b1;
      if (junk_after > 0)
        junk_at = cycle + junk_after;
      junk_after = 0;
    end

    if (record_word < 8) begin
      word = record_words[8 * record_current + record_word];
      record_word++;
    end else if (junk_words > 0) begin
      word = random_word();
      junk_words--;
    end else begin
      word = random_word();
    end

    tap_xi           = word[63:0];
    tap_xq           = word[127:64];
    tap_yi           = word[191:128];
    tap_yq           = word[255:192];
    tap_record_start = start;
    legal_start      = legal;
  endfunction

  function automatic void drive_config();
    if (config_queue.size() > 0) begin
      cfg_valid = 1'b1;
      cfg_data  = config_queue[0];
      if (cfg_ready === 1'b1)
        void'(config_queue.pop_front());
    end else begin
      cfg_valid = 1'b0;
      cfg_data  = $urandom;
    end
  endfunction

  function automatic void drive_ready();
    logic ready;
    case (ready_mode)
      READY_HIGH:   ready = 1'b1;
      READY_RANDOM: ready = $urandom_range(0, 3) != 0;
      default:      ready = take_budget > 0;
    endcase
    if (!rst_n)
      ready = 1'b0;
    rpt_ready = ready;
    if (ready && rpt_valid === 1'b1) begin
      if (take_budget > 0)
        take_budget--;
      receive(rpt_data);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Script
  // ----------------------------------------------------------------------

  int   pc          = 0;
  int   wait_op     = -1;
  int   wait_arg    = 0;
  int   wait_since  = 0;
  bit   finishing   = 1'b0;
  int   finish_at   = 0;
  int   final_count = 0;

  function automatic bit waiting_done();
    case (wait_op)
      OP_CFG_WAIT:     return config_queue.size() == 0;
      OP_WAIT_SENT:    return record_index >= wait_arg && record_word == 8;
      OP_WAIT_START:   return record_index > wait_arg;
      OP_WAIT_REPORTS: return window_reports >= wait_arg;
      OP_WAIT_CYCLES:  return cycle - wait_since >= wait_arg;
      OP_READ_EXPECT:  return !read_pending;
      OP_RESET:        return cycle - wait_since >= wait_arg;
      OP_WAIT_HOLD:    return hold_cycles >= wait_arg;
      OP_WAIT_VALID:   return rpt_valid === 1'b1;
      default:         return 1'b1;
    endcase
  endfunction

  function automatic void finish_run();
    if (config_queue.size() != 0)
      fail($sformatf("%0d configuration words were never taken", config_queue.size()));
    if (read_pending)
      fail("a read was never answered");
    if (packet_words != 0)
      fail($sformatf("a packet stopped after %0d words", packet_words));
    if (window_reports != final_count)
      fail($sformatf("%0d window reports, expected %0d", window_reports, final_count));
    $display("note: %0d cycles, %0d records sent, %0d window reports, %0d report words",
             cycle, record_index, window_reports, report_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  function automatic void print_figures(int first);
    int   last = record_index - 1;
    int   shortest = 1 << 30;
    int   longest = 0;
    for (int i = first + 1; i <= last; i++) begin
      if (start_cycle[i] - start_cycle[i - 1] > 64)
        $display("note: record %0d started %0d cycles after record %0d", i, start_cycle[i] - start_cycle[i - 1], i - 1);
      shortest = start_cycle[i] - start_cycle[i - 1] < shortest ? start_cycle[i] - start_cycle[i - 1] : shortest;
      longest  = start_cycle[i] - start_cycle[i - 1] > longest ? start_cycle[i] - start_cycle[i - 1] : longest;
    end
    if (last <= first) begin
      fail("too few records to measure the record rate");
      return;
    end
    $display("note: record-start intervals from record %0d to %0d: %0d to %0d clk_fast cycles", first, last,
             shortest, longest);
    $display("FIGURE record_cycles %0.3f", real'(start_cycle[last] - start_cycle[first]) / real'(last - first) / 2.0);
    $display("FIGURE fft_lanes %0d", FFT_LANES);
  endfunction

  // Runs operations until one has to wait
  function automatic void step_script();
    logic [7:0]  op;
    int          arg;
    if (wait_op >= 0) begin
      if (!waiting_done()) begin
        if (cycle - wait_since > WAIT_LIMIT + (wait_op == OP_WAIT_CYCLES ? wait_arg : 0)) begin
          fail($sformatf("step %0d (operation %h, argument %0d) waited %0d cycles", pc - 1, wait_op, wait_arg,
                         cycle - wait_since));
          $display("BENCH FAIL at a time-out");
          $finish;
        end
        return;
      end
      if (wait_op == OP_RESET)
        rst_n = 1'b1;
      wait_op = -1;
    end

    while (!finishing) begin
      op  = script[pc][31:24];
      arg = int'(script[pc][23:0]);
      pc++;
      case (op)
        OP_END: begin
          finishing   = 1'b1;
          finish_at   = cycle + DRAIN_CYCLES;
          final_count = arg;
        end
        OP_CFG: begin
          for (int i = 0; i < arg; i++)
            config_queue.push_back(script[pc + i]);
          pc += arg;
        end
        OP_STREAM:      record_limit = arg;
        OP_READY: begin
          ready_mode  = arg;
          take_budget = 0;
        end
        OP_TAKE:        take_budget = arg;
        OP_GRAPH:       follow(arg);
        OP_JUNK: begin
          junk_now = 1'b1;
          if (arg == 1) begin
            if (record_word != 8)
              fail("script: a junk record while a record is being sent");
            junk_words = 8;
          end
        end
        OP_JUNK_AFTER:  junk_after = arg;
        OP_HOLD_EXPECT: hold_expected = arg != 0;
        OP_NOTE:        $display("note: step %0d at cycle %0d", arg, cycle);
        OP_FIGURES:     print_figures(arg);
        OP_READ_EXPECT: begin
          read_length  = arg;
          for (int i = 0; i < arg; i++) begin
            read_value[i] = script[pc + 2 * i];
            read_mask[i]  = script[pc + 2 * i + 1];
          end
          pc += 2 * arg;
          read_pending = 1'b1;
        end
        OP_RESET: begin
          if (config_queue.size() != 0)
            fail("script: reset with configuration words still queued");
          rst_n        = 1'b0;
          packet_words = 0;
          expected_tag = 16'd1;
          read_pending = 1'b0;
        end
        OP_CFG_WAIT, OP_WAIT_SENT, OP_WAIT_START, OP_WAIT_REPORTS, OP_WAIT_CYCLES, OP_WAIT_HOLD,
        OP_WAIT_VALID: ;
        default: begin
          fail($sformatf("script: unknown operation %h at step %0d", op, pc - 1));
          finish_run();
        end
      endcase
      if (op inside {OP_CFG_WAIT, OP_WAIT_SENT, OP_WAIT_START, OP_WAIT_REPORTS, OP_WAIT_CYCLES, OP_READ_EXPECT,
                     OP_RESET, OP_WAIT_HOLD, OP_WAIT_VALID}) begin
        wait_op    = op;
        wait_arg   = arg;
        wait_since = cycle;
        if (!waiting_done())
          return;
        if (wait_op == OP_RESET)
          rst_n = 1'b1;
        wait_op = -1;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------------

  // Inputs change and outputs are observed on the falling edge
  always @(negedge clk_fast) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", WATCHDOG));
      $display("BENCH FAIL at the watchdog");
      $finish;
    end

    if (!rst_n) begin
      reset_low++;
      release_wait = 0;
    end else begin
      reset_low = 0;
    end
    if (reset_low > RESET_GRACE) begin
      if (cfg_ready !== 1'b0)
        fail($sformatf("cfg_ready is %b while the decoder is in reset", cfg_ready));
      if (tap_hold !== 1'b1)
        fail($sformatf("tap_hold is %b while the block is in reset", tap_hold));
    end

    // cfg_ready rises within 128 cycles of the release of rst_n
    if (rst_n && release_wait >= 0) begin
      if (cfg_ready === 1'b1) begin
        $display("note: cfg_ready rose %0d cycles after rst_n", release_wait);
        release_wait = -1;
      end else if (++release_wait > 128) begin
        fail("cfg_ready did not rise within 128 cycles of rst_n");
        release_wait = -1;
      end
    end

    step_script();
    if (finishing && cycle >= finish_at)
      finish_run();

    drive_ready();
    drive_config();
    drive_tap();
  end

endmodule
