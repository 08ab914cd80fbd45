// ----------------------------------------------------------------------
// bank_sram.sv
// Cross-power bank, 64 words of 64 bits
// ----------------------------------------------------------------------
module bank_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  fakeram7_2p_64x64 u_macro (
    .clk       (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data)
  );

endmodule
