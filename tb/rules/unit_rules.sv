// ----------------------------------------------------------------------
// unit_rules.sv
// Activity enables and gates inside the partition's units
// ----------------------------------------------------------------------

// ----------------------------------------------------------------------
// Unit activity enable
// ----------------------------------------------------------------------
// The enable is high in the reset sequence and for OPEN_CYCLES cycles from
// the one after the unit sees record_go, and low otherwise. Every register
// in held keeps its value across an edge that the enable does not open.
module unit_activity_rules #(
  parameter string UNIT        = "unit",
  parameter int    OPEN_CYCLES = 69,
  parameter int    HELD_BITS   = 1
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 record_go,
  input logic                 enable_q,
  input logic [HELD_BITS-1:0] held
);
  import activity_rules_pkg::*;

  int                 last_open;
  bit                 started;
  logic               enable_before;
  logic [HELD_BITS-1:0] held_before;

  initial begin
    if (UNIT == "FFT") begin
      fft_checkers++;
    end else begin
      moment_checkers++;
    end
    started   = 0;
    last_open = -1000;
  end

  always @(negedge clk) begin
    bit expect_open;

    // Expected from the previous cycle's reset and record_go
    expect_open = (last_open >= 0);
    if (started && enable_q !== expect_open) begin
      violation({UNIT, " enable"}, $sformatf("%m"),
                $sformatf("enable %b, expected %b", enable_q, expect_open));
    end
    if (started && !enable_before && held !== held_before) begin
      violation({UNIT, " held registers"}, $sformatf("%m"),
                "a register changed across an edge with the enable low");
    end

    if (!rst_n) begin
      started   = 1;
      last_open = 1;
    end else if (record_go) begin
      last_open = OPEN_CYCLES;
    end else if (last_open > 0) begin
      last_open--;
    end else begin
      last_open = -1;
    end
    if (last_open == 0) begin
      last_open = -1;
    end

    enable_before = enable_q;
    held_before   = held;
  end

endmodule

// ----------------------------------------------------------------------
// Record store words
// ----------------------------------------------------------------------
// Word (b, w) loads at exactly the clk_fast edges that end a cycle in which
// the registered write state selects it.
module store_word_rules (
  input logic            clk_fast,
  input logic            rst_fast_n,
  input logic            tap_write,
  input logic            tap_buffer,
  input logic [2:0]      tap_word,
  input logic [63:0]     tap_data,
  input logic [16*64-1:0] words
);
  import activity_rules_pkg::*;

  bit                 started;
  logic               write_before;
  logic               buffer_before;
  logic [2:0]         word_before;
  logic [63:0]        data_before;
  logic [16*64-1:0]   words_before;

  initial begin
    store_checkers++;
    started = 0;
  end

  always @(negedge clk_fast) begin
    if (started) begin
      for (int index = 0; index < 16; index++) begin
        bit selected;
        selected = write_before && {buffer_before, word_before} == 4'(index);
        if (!selected && words[64*index +: 64] !== words_before[64*index +: 64]) begin
          violation("store word gate", $sformatf("%m"),
                    $sformatf("buffer %0d word %0d loaded while not written", index / 8, index % 8));
        end
        if (selected && words[64*index +: 64] !== data_before) begin
          violation("store word gate", $sformatf("%m"),
                    $sformatf("buffer %0d word %0d missed its write", index / 8, index % 8));
        end
      end
    end
    if (!rst_fast_n) begin
      started = 1;
    end

    write_before  = tap_write;
    buffer_before = tap_buffer;
    word_before   = tap_word;
    data_before   = tap_data;
    words_before  = words;
  end

endmodule
