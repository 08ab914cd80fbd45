// ----------------------------------------------------------------------
// partition_capture.sv
// Records a partition's input pins at each clock edge
// ----------------------------------------------------------------------
module partition_capture (
  input logic        clk_fast,
  input logic        clk_half,
  input logic        rst_fast_n,
  input logic        rst_half_n,
  input logic [63:0] tap_data,
  input logic        tap_write,
  input logic        tap_buffer,
  input logic [2:0]  tap_word,
  input logic        half_phase,
  input logic        record_go,
  input logic        record_buffer,
  input logic [1:0]  record_slot,
  input logic        record_set,
  input logic        record_first,
  input logic        record_last,
  input logic        record_power,
  input logic [70:0] fast_registers,
  input logic [8:0]  half_registers
);

  // Pin groups in the order of the boundary registers
  logic [6:0]  fast_controls;
  logic [70:0] fast_pins;
  logic [8:0]  half_pins;

  assign fast_controls = {rst_fast_n, half_phase, tap_word, tap_buffer, tap_write};
  assign fast_pins     = {fast_controls, tap_data};
  assign half_pins = {rst_half_n, record_power, record_last, record_first, record_set, record_slot,
                      record_buffer, record_go};

  string       test = "workload";
  string       copy;
  int          file;
  longint      fast_edges = 0;
  longint      half_rises = 0;
  longint      half_falls = 0;
  longint      mismatches = 0;
  logic [70:0] fast_taken;
  logic [8:0]  half_taken;
  bit          fast_seen = 1'b0;
  bit          half_seen = 1'b0;

  // ----------------------------------------------------------------------
  // Output file
  // ----------------------------------------------------------------------
  // The case comes from the bench's own plusarg, so that the run keeps the
  // plusargs of the sign-off. The copy is the last letters of the
  // partition's instance name (u_tributary_xi gives xi).
  initial begin
    string scope;
    int    cut;
    void'($value$plusargs("test=%s", test));
    scope = $sformatf("%m");
    cut = 0;
    for (int i = 0; i < scope.len(); i++) begin
      if (scope[i] == ".")
        cut = i;
    end
    scope = scope.substr(0, cut - 1);
    copy = scope.substr(scope.len() - 2, scope.len() - 1);
    file = $fopen({partition_capture_pkg::FOLDER, "/", test, ".", copy, ".capture"}, "w");
    if (file == 0) begin
      $error("partition capture: cannot open %s/%s.%s.capture", partition_capture_pkg::FOLDER, test, copy);
    end else begin
      $fdisplay(file, "# partition capture, case %s, instance %s", test, scope);
    end
  end

  // ----------------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------------
  // Each line holds the time in ps and the pins as the boundary registers
  // sample them at that edge, single bits in binary so that an unknown
  // shows on its own pin. A clk_fast line also holds the clk_half pins as
  // they stand at that edge, for the cycles in which clk_half is stopped.
  // The registers themselves are compared one edge later, when they hold
  // what the previous line recorded.
  always @(posedge clk_fast) begin
    if (fast_seen && fast_registers !== fast_taken)
      mismatches++;
    fast_taken = fast_pins;
    fast_seen  = 1'b1;
    $fdisplay(file, "F %0d %b %h %b", longint'($realtime * 1000.0), fast_controls, tap_data, half_pins);
    fast_edges++;
  end

  always @(posedge clk_half) begin
    if (half_seen && half_registers !== half_taken)
      mismatches++;
    half_taken = half_pins;
    half_seen  = 1'b1;
    $fdisplay(file, "H %0d %b", longint'($realtime * 1000.0), half_pins);
    half_rises++;
  end

  always @(negedge clk_half) begin
    $fdisplay(file, "L %0d", longint'($realtime * 1000.0));
    half_falls++;
  end

  // ----------------------------------------------------------------------
  // Closing line
  // ----------------------------------------------------------------------
  final begin
    $fdisplay(file, "END fast_edges %0d half_rises %0d half_falls %0d register_mismatches %0d", fast_edges,
              half_rises, half_falls, mismatches);
    $fclose(file);
  end

endmodule
