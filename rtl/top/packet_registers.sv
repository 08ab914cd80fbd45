// ----------------------------------------------------------------------
// packet_registers.sv
// Control, window and status registers
// ----------------------------------------------------------------------
module packet_registers (
  input  logic        clk_quarter,
  input  logic        rst_port_quarter_n,
  input  logic        write_enable,
  input  logic [15:0] write_address,
  input  logic [19:0] write_fields,
  input  logic [15:0] read_address,
  output logic [31:0] read_data,
  input  logic        bad_packet,
  input  logic [15:0] dropped_count,
  input  logic        fit_busy,
  input  logic        window_open,
  input  logic [15:0] windows_reported,
  output logic        run,
  output logic        calibration,
  output logic [11:0] window_records,
  output logic  [3:0] product_shift,
  output logic  [3:0] threshold_shift,
  output logic        soft_capture,
  output logic        soft_transform,
  output logic        soft_fit
);

  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_WINDOW  = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0003;
  localparam logic [15:0] ADDRESS_WINDOWS = 16'h0004;
  localparam logic [31:0] IDENTIFIER      = 32'h4E46_4531;

  logic  [4:0] control;
  logic [11:0] records;
  logic  [7:0] bad_packets;

  always_ff @(posedge clk_quarter) begin
    if (!rst_port_quarter_n) begin
      control         <= 5'd0;
      records         <= 12'd3;
      product_shift   <= 4'd0;
      threshold_shift <= 4'd3;
      bad_packets     <= 8'd0;
    end else begin
      if (write_enable && (write_address == ADDRESS_CONTROL)) begin
        control <= write_fields[4:0];
      end
      if (write_enable && (write_address == ADDRESS_WINDOW)) begin
        records         <= write_fields[11:0];
        product_shift   <= write_fields[15:12];
        threshold_shift <= write_fields[19:16];
      end
      if (bad_packet && (bad_packets != 8'hFF)) begin
        bad_packets <= bad_packets + 8'd1;
      end
    end
  end

  // Read mux
  always_comb begin
    case (read_address)
      ADDRESS_ID:      read_data = IDENTIFIER;
      ADDRESS_CONTROL: read_data = {27'd0, control};
      ADDRESS_WINDOW:  read_data = {4'd0, threshold_shift, 4'd0, product_shift, 4'd0, records};
      ADDRESS_STATUS:  read_data = {6'd0, window_open, fit_busy, bad_packets, dropped_count};
      ADDRESS_WINDOWS: read_data = {16'd0, windows_reported};
      default:         read_data = 32'd0;
    endcase
  end

  // Window lengths below three records act as three
  assign window_records = (records < 12'd3) ? 12'd3 : records;
  assign run            = control[0];
  assign calibration    = control[1];
  assign soft_capture   = control[2];
  assign soft_transform = control[3];
  assign soft_fit       = control[4];

endmodule
