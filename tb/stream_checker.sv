// ----------------------------------------------------------------------
// stream_checker.sv
// Valid/ready rules and packet framing of a stream
// ----------------------------------------------------------------------

module stream_checker #(
  parameter string NAME   = "stream",
  parameter bit    FRAMED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        ready,
  input  logic [31:0] data,
  output int          words,
  output int          packets
);
  import nabeul_fem_tb_pkg::*;

  logic        offered;
  logic [31:0] offered_data;
  int          reset_cycles;
  int          remaining;

  initial begin
    offered      = 1'b0;
    reset_cycles = 0;
    words        = 0;
    packets      = 0;
    remaining    = 0;
  end

  // Sampled on the rising edge, where the transfer is decided
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      offered      <= 1'b0;
      remaining    <= 0;

      // Registered resets may take two edges to reach the port register
      if (reset_cycles >= 3 && valid !== 1'b0)
        fail($sformatf("%s: valid is %b while the stream is in reset", NAME, valid));
    end else begin
      reset_cycles <= 0;

      // Never withdrawn, never changed while waiting
      if (offered && valid !== 1'b1)
        fail($sformatf("%s: valid withdrawn before the word %h was taken", NAME, offered_data));
      else if (offered && data !== offered_data)
        fail($sformatf("%s: word changed from %h to %h before it was taken", NAME, offered_data, data));
      if (valid !== 1'b0 && valid !== 1'b1)
        fail($sformatf("%s: valid is unknown", NAME));

      offered      <= valid === 1'b1 && ready !== 1'b1;
      offered_data <= data;

      // Framing: header, then exactly its length in words
      if (valid === 1'b1 && ready === 1'b1) begin
        words <= words + 1;
        if (FRAMED) begin
          if (remaining == 0) begin
            if (data[31:24] != TYPE_WINDOW_REPORT && data[31:24] != TYPE_READ_DATA)
              fail($sformatf("%s: header %h has an unknown type", NAME, data));
            if (data[31:24] == TYPE_WINDOW_REPORT && data[23:16] != REPORT_WORDS)
              fail($sformatf("%s: window report header %h does not give 12 words", NAME, data));
            remaining <= int'(data[23:16]);
            if (data[23:16] == 0)
              packets <= packets + 1;
          end else begin
            remaining <= remaining - 1;
            if (remaining == 1)
              packets <= packets + 1;
          end
        end
      end
    end
  end

endmodule
