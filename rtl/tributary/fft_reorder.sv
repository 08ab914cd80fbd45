// ----------------------------------------------------------------------
// fft_reorder.sv
// Two-bank store that pairs bins k and 32-k
// ----------------------------------------------------------------------
module fft_reorder #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write_enable,
  input  logic             write_bank,
  input  logic [3:0]       write_phase,
  input  logic [WIDTH-1:0] write_low,
  input  logic [WIDTH-1:0] write_high,
  input  logic             read_bank,
  input  logic [3:0]       read_step,
  output logic [WIDTH-1:0] forward_odd,
  output logic [WIDTH-1:0] reverse_odd,
  output logic [WIDTH-1:0] forward_even,
  output logic [WIDTH-1:0] reverse_even
);

  // Entry e of a half holds bin 2e (even) or 2e+1 (odd)
  logic [WIDTH-1:0] even_store [2][16];
  logic [WIDTH-1:0] odd_store  [2][16];

  logic [3:0] write_bin;
  logic       write_odd;
  logic [2:0] write_entry;
  logic [3:0] read_next;
  logic [3:0] read_mirror;

  // The FFT delivers bins bitrev(phase) and bitrev(phase) + 16
  assign write_bin   = {write_phase[0], write_phase[1], write_phase[2], write_phase[3]};
  assign write_odd   = write_bin[0];
  assign write_entry = write_bin[3:1];

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int entry = 0; entry < 16; entry++) begin
          if (write_enable && write_bank == bank[0] && write_entry == entry[2:0]) begin
            if (write_odd) begin
              odd_store[bank][entry] <= entry[3] ? write_high : write_low;
            end else begin
              even_store[bank][entry] <= entry[3] ? write_high : write_low;
            end
          end
        end
      end
    end
  end

  // Bins 2j+1, 2j+2, 31-2j and 30-2j; bin 32 reads bin 0
  assign read_next   = read_step + 4'd1;
  assign read_mirror = 4'd15 - read_step;

  always_ff @(posedge clk) begin
    if (enable) begin
      forward_odd  <= odd_store[read_bank][read_step];
      reverse_odd  <= odd_store[read_bank][read_mirror];
      forward_even <= even_store[read_bank][read_next];
      reverse_even <= even_store[read_bank][read_mirror];
    end
  end

endmodule
