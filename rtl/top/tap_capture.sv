// ----------------------------------------------------------------------
// tap_capture.sv
// Tap input registers and partition word registers
// ----------------------------------------------------------------------
module tap_capture (
  input  logic        clk_fast,
  input  logic        rst_port_fast_n,

  input  logic [63:0] tap_xi,
  input  logic [63:0] tap_xq,
  input  logic [63:0] tap_yi,
  input  logic [63:0] tap_yq,
  input  logic        tap_record_start,

  output logic        record_start,
  output logic [63:0] word_xi,
  output logic [63:0] word_xq,
  output logic [63:0] word_yi,
  output logic [63:0] word_yq
);

  logic [63:0] port_xi;
  logic [63:0] port_xq;
  logic [63:0] port_yi;
  logic [63:0] port_yq;

  // Port registers
  always_ff @(posedge clk_fast) begin
    port_xi <= tap_xi;
    port_xq <= tap_xq;
    port_yi <= tap_yi;
    port_yq <= tap_yq;
  end

  // A record-start taken during reset is still counted as dropped
  always_ff @(posedge clk_fast) begin
    if (!rst_port_fast_n) begin
      record_start <= 1'b0;
    end else begin
      record_start <= tap_record_start;
    end
  end

  // Words to the partitions, aligned with the scheduler's tap_write
  always_ff @(posedge clk_fast) begin
    word_xi <= port_xi;
    word_xq <= port_xq;
    word_yi <= port_yi;
    word_yq <= port_yq;
  end

endmodule
