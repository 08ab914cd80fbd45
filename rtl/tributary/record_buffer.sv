// ----------------------------------------------------------------------
// record_buffer.sv
// Double record store and its read register
// ----------------------------------------------------------------------
module record_buffer (
  input  logic        clk_fast,
  input  logic        clk_half,
  input  logic        rst_fast_n,
  input  logic        rst_half_n,
  input  logic [63:0] tap_data,
  input  logic        tap_write,
  input  logic        tap_buffer,
  input  logic [2:0]  tap_word,
  input  logic        half_phase,
  input  logic        record_go,
  input  logic        record_buffer,
  input  logic        scan_en,
  output logic [31:0] read_data,
  output logic        read_first
);

  // ----------------------------------------------------------------------
  // Record stores, written one tap word a cycle
  // ----------------------------------------------------------------------
  // Each word has its own clock gate. The write state is registered at the
  // partition's boundary, so each gate opens on exactly the edge that loads
  // its word.
  logic [63:0] store [2][8];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic        word_write;
      logic        word_clk;
      logic [63:0] data;

      assign word_write = tap_write && tap_buffer == buffer[0] && tap_word == word[2:0];

      clock_gate u_word_gate (
        .clk         (clk_fast),
        .enable      (word_write),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        data <= tap_data;
      end

      assign store[buffer][word] = data;
    end
  end

  // ----------------------------------------------------------------------
  // Read sequence on clk_half
  // ----------------------------------------------------------------------
  logic       read_active;
  logic       read_buffer;
  logic [3:0] read_count;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      read_active <= 1'b0;
      read_count  <= '0;
    end else if (record_go) begin
      read_active <= 1'b1;
      read_count  <= '0;
    end else if (read_active) begin
      read_active <= read_count != 4'd15;
      read_count  <= read_count + 4'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (record_go) begin
      read_buffer <= record_buffer;
    end
  end

  // Marks the clk_half cycle whose ending edge samples the first word
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      read_first <= 1'b0;
    end else begin
      read_first <= record_go;
    end
  end

  // ----------------------------------------------------------------------
  // Read mux and read register
  // ----------------------------------------------------------------------
  // Count t reads z[t] (samples 2t, 2t+1) and z[t+16] (samples 2t+32, 2t+33).
  logic [15:0] pair_low;
  logic [15:0] pair_high;

  assign pair_low  = store[read_buffer][{1'b0, read_count[3:2]}][16*read_count[1:0] +: 16];
  assign pair_high = store[read_buffer][{1'b1, read_count[3:2]}][16*read_count[1:0] +: 16];

  // The only fast-to-half path. It loads one clk_fast cycle before the
  // clk_half edge and holds across it, because zero-delay simulation
  // samples a register that changes on the shared edge at its new value
  // and silicon at its old one. real_fft then takes the word one clk_fast
  // cycle after the load, with no timing exception.
  always_ff @(posedge clk_fast) begin
    if (!half_phase) begin
      read_data <= {pair_high, pair_low};
    end
  end

  read_data_stable : assert property (@(posedge clk_fast) disable iff (!rst_fast_n) half_phase |=> $stable(read_data));

endmodule
