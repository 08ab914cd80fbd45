// ----------------------------------------------------------------------
// partition_rules.sv
// Activity rules seen at a partition's ports
// ----------------------------------------------------------------------

module partition_rules #(
  parameter int FFT_LANES = 4
) (
  input logic               clk_half,
  input logic               rst_half_n,
  input logic               record_go,
  input logic [1:0]         record_slot,
  input logic               record_set,
  input logic               record_first,
  input logic               record_last,
  input logic               bin_valid,
  input logic [4:0]         bin_index,
  input logic [55:0]        bin_data,
  input logic [1:0]         bin_slot,
  input logic               bin_set,
  input logic               bin_first,
  input logic               bin_last,
  input logic signed [25:0] moment_dc,
  input logic [38:0]        moment_power
);
  import activity_rules_pkg::*;

  // Latencies in clk_half cycles from the cycle in which record_go is high
  // at the partition's pins (interface specification, sections 6.3 and 6.6)
  localparam int BIN_LATENCY    = 47;
  localparam int BIN_CYCLES     = (FFT_LANES == 4) ? 16 : 32;
  localparam int MOMENT_LATENCY = 23;
  localparam int RESET_SETTLE   = 4;

  typedef struct {
    int         go_cycle;
    logic [4:0] command;
  } record_t;

  record_t records [$];

  int          cycle;
  int          reset_age;
  bit          started;
  bit          unsettled;
  bit          filling;
  logic        valid_q;
  logic [60:0] bus_q;
  logic [4:0]  tag_q;
  logic [64:0] moments_q;

  initial begin
    partition_checkers++;
    cycle     = 0;
    reset_age = 0;
    started   = 0;
  end

  // ----------------------------------------------------------------------
  // Sampled in mid-cycle, where every register of a netlist has settled
  // ----------------------------------------------------------------------
  always @(negedge clk_half) begin
    logic [60:0] bus;
    logic [4:0]  tag;
    logic [64:0] moments;
    bit          expect_valid;
    int          step;
    logic [4:0]  expect_tag;
    bit          moment_due;

    bus     = {bin_index, bin_data};
    tag     = {bin_last, bin_first, bin_set, bin_slot};
    moments = {moment_dc, moment_power};
    cycle++;

    // Reset abandons every record in flight
    if (!rst_half_n) begin
      started   = 1;
      unsettled = 1;
      filling   = 0;
      reset_age = 0;
      records.delete();
    end else if (reset_age < 1000) begin
      reset_age++;
    end

    if (started && reset_age > RESET_SETTLE) begin

      // Bin cycles at the fixed latency of each record taken
      expect_valid = 0;
      step         = 0;
      expect_tag   = '0;
      moment_due   = 0;
      foreach (records[i]) begin
        if (cycle >= records[i].go_cycle + BIN_LATENCY
            && cycle < records[i].go_cycle + BIN_LATENCY + BIN_CYCLES) begin
          expect_valid = 1;
          step         = cycle - records[i].go_cycle - BIN_LATENCY;
          expect_tag   = records[i].command;
        end
        if (records[i].command[4] && cycle == records[i].go_cycle + MOMENT_LATENCY) begin
          moment_due = 1;
        end
      end

      if (bin_valid !== expect_valid) begin
        violation("bin cycles", $sformatf("%m"),
                  $sformatf("bin_valid %b in cycle %0d, expected %b", bin_valid, cycle, expect_valid));
      end
      if (bin_valid && expect_valid) begin
        if (bin_index !== 5'((FFT_LANES == 4) ? 2 * step : step)) begin
          violation("bin order", $sformatf("%m"),
                    $sformatf("bin_index %0d in bin cycle %0d of a record", bin_index, step));
        end
        if (tag !== expect_tag) begin
          violation("bin command", $sformatf("%m"),
                    $sformatf("bin command %b in bin cycle %0d, record_go carried %b", tag, step, expect_tag));
        end
      end

      // The bin bus rests outside bin cycles
      if (bus !== bus_q && !bin_valid && !valid_q && !(unsettled && filling)) begin
        violation("bin bus at rest", $sformatf("%m"),
                  $sformatf("bin_index or bin_data changed in cycle %0d with no bin in it or before it", cycle));
      end
      if (tag !== tag_q && !(bin_valid && (step == 0))) begin
        violation("bin command at rest", $sformatf("%m"),
                  $sformatf("bin command changed in cycle %0d, not a record's first bin", cycle));
      end

      // Moments move only at the end of a window
      if (moments !== moments_q && !moment_due) begin
        violation("moments at rest", $sformatf("%m"),
                  $sformatf("moment_dc or moment_power changed in cycle %0d, no window ended %0d cycles before",
                            cycle, MOMENT_LATENCY));
      end
    end

    if (bin_valid) begin
      unsettled = 0;
    end

    // Records taken in this cycle, after this cycle's checks
    if (rst_half_n && record_go) begin
      records.push_back('{go_cycle: cycle,
                          command: {record_last, record_first, record_set, record_slot}});
      filling = 1;
    end
    while (records.size() > 0 && records[0].go_cycle + BIN_LATENCY + BIN_CYCLES < cycle) begin
      void'(records.pop_front());
    end

    valid_q   = bin_valid;
    bus_q     = bus;
    tag_q     = tag;
    moments_q = moments;
  end

endmodule
