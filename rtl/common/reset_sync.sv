// ----------------------------------------------------------------------
// reset_sync.sv
// Two-stage reset synchronizer with asynchronous assertion
// ----------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  input  logic release_in,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  // Asynchronous clear is allowed here alone
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= release_in;
      stage_2 <= stage_1;
    end
  end

  assign rst_sync_n = stage_2 | scan_mode;

endmodule
