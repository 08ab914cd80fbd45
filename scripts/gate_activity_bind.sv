// ----------------------------------------------------------------------
// gate_activity_bind.sv
// Clock gate monitors and the RTL twin of the netlist
// ----------------------------------------------------------------------

// Counts the cycles of one clock gate of the netlist against the RTL twin.
// A cycle loads when the twin's registers behind the gate change across
// its edge, or when the unit's activity, sampled at the twin's edge, says
// so. A gate on a unit's activity is open for nothing where the unit is
// idle, even if a counter behind it still moves. Any other gate is open for
// nothing where no register behind it changes. An exact gate must also
// stay closed in every other cycle, and the gate's own clock must tick in
// every twin cycle.
module gate_activity_monitor #(
  parameter string NAME        = "",
  parameter string UNIT        = "",
  parameter int    WIDTH       = 1,
  parameter bit    EXACT       = 1'b0,
  parameter bit    ACTIVITY    = 1'b0
) (
  input logic             reference_clk,
  input logic             clk,
  input logic             gated_clk,
  input logic             reset_n,
  input logic             active,
  input logic [WIDTH-1:0] twin
);

  int               cycles;
  int               closed;
  int               load_cycles;
  int               violations;
  int               extra;
  int               open_idle;
  int               clock_misses;
  bit               counting;
  bit               pulsed;
  bit               ticked;
  logic [WIDTH-1:0] twin_before;
  logic             active_at_edge;
  logic             reset_at_edge;
  logic             reset_before;

  // What the twin's registers see at the edge, before it updates them
  always @(posedge reference_clk) begin
    active_at_edge <= active;
    reset_at_edge  <= !reset_n;
    reset_before   <= reset_at_edge;
  end

  always @(posedge gated_clk) begin
    pulsed = 1'b1;
  end

  always @(posedge clk) begin
    ticked = 1'b1;
  end

  // A reset loads through an activity gate once it has been low for two
  // edges, since the activity enables are registered
  always @(negedge reference_clk) begin
    bit changed;
    bit busy;
    bit load;
    changed     = twin !== twin_before;
    twin_before = twin;
    if (counting) begin
      busy = active_at_edge === 1'b1 || (ACTIVITY && reset_at_edge && reset_before);
      load = busy || changed;
      cycles++;
      if (pulsed && !(ACTIVITY ? busy : load)) begin
        open_idle++;
      end
      if (!ticked) begin
        clock_misses++;
      end
      if (!pulsed) begin
        closed++;
      end
      if (load) begin
        load_cycles++;
        if (!pulsed) begin
          violations++;
          if (violations <= 3) begin
            $error("gate %s closed in a cycle that loads data", NAME);
          end
        end
      end else if (EXACT && pulsed) begin
        extra++;
        if (extra <= 3) begin
          $error("gate %s open in a cycle that loads nothing", NAME);
        end
      end
    end
    if (reset_n === 1'b1) begin
      counting = 1'b1;
    end
    pulsed = 1'b0;
    ticked = 1'b0;
  end

  final begin
    $display("GATE %s unit %s cycles %0d closed %0d loads %0d violations %0d extra %0d idle %0d misses %0d",
             NAME, UNIT, cycles, closed, load_cycles, violations, extra, open_idle, clock_misses);
  end

endmodule

// ----------------------------------------------------------------------
// Record store words against the load of release 1.1
// ----------------------------------------------------------------------

// The netlist's word must take tap_data_q on exactly the edges where
// release 1.1's enable multiplexer would load it, and hold otherwise
module store_word_monitor (
  input logic        clk,
  input logic        reset_n,
  input logic        write,
  input logic [63:0] tap_data,
  input logic [63:0] word
);

  int          writes;
  int          wrong;
  bit          counting;
  logic        write_at_edge;
  logic [63:0] data_at_edge;
  logic [63:0] word_before;

  always @(posedge clk) begin
    write_at_edge <= write;
    data_at_edge  <= tap_data;
  end

  always @(negedge clk) begin
    if (counting) begin
      if (write_at_edge === 1'b1) begin
        writes++;
        if (word !== data_at_edge) begin
          wrong++;
          if (wrong <= 3) begin
            $error("store word %m holds %h after its write, expected %h", word, data_at_edge);
          end
        end
      end else if (word !== word_before) begin
        wrong++;
        if (wrong <= 3) begin
          $error("store word %m changed from %h to %h with no write", word_before, word);
        end
      end
    end
    if (reset_n === 1'b1) begin
      counting = 1'b1;
    end
    word_before = word;
  end

  final begin
    $display("WORD %m writes %0d wrong %0d", writes, wrong);
  end

endmodule

// ----------------------------------------------------------------------
// RTL twin, driven by the testbench beside the netlist
// ----------------------------------------------------------------------
bind nabeul_fem_tb twin_nabeul_fem u_twin (
  .clk_fast         (clk_fast),
  .rst_n            (rst_n),
  .tap_xi           (tap_xi),
  .tap_xq           (tap_xq),
  .tap_yi           (tap_yi),
  .tap_yq           (tap_yq),
  .tap_record_start (tap_record_start),
  .tap_hold         (),
  .cfg_valid        (cfg_valid),
  .cfg_data         (cfg_data),
  .cfg_ready        (),
  .rpt_valid        (),
  .rpt_data         (),
  .rpt_ready        (rpt_ready),
  .scan_clk         (1'b0),
  .scan_en          (1'b0),
  .scan_mode        (1'b0),
  .scan_in          (40'd0),
  .scan_out         ()
);
