// ----------------------------------------------------------------------
// packet_decoder.sv
// Configuration packet decoder
// ----------------------------------------------------------------------
module packet_decoder (
  input  logic        clk_quarter,
  input  logic        rst_port_quarter_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_pop,
  output logic        write_enable,
  output logic [15:0] write_address,
  output logic [19:0] write_fields,
  output logic        read_request,
  output logic [15:0] read_start,
  output logic  [7:0] read_count,
  input  logic        read_done,
  output logic        bad_packet
);

  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ  = 8'h02;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_WRITE,
    STATE_READ_COUNT,
    STATE_READ_WAIT,
    STATE_DISCARD
  } decoder_state_t;

  decoder_state_t state;
  logic     [7:0] remaining;
  logic    [15:0] address;

  logic     [7:0] header_type;
  logic     [7:0] header_length;
  logic           known_type;

  assign header_type   = word_data[31:24];
  assign header_length = word_data[23:16];

  // A read answer must leave before the next packet is decoded, so a write
  // behind a read never changes the words of that answer.
  assign word_pop      = word_valid && (state != STATE_READ_WAIT);
  assign write_enable  = word_pop && (state == STATE_WRITE);
  assign write_address = address;
  assign write_fields  = {word_data[27:24], word_data[19:16], word_data[11:0]};
  assign known_type    = (header_type == TYPE_WRITE) || (header_type == TYPE_READ);
  assign bad_packet    = word_pop && (state == STATE_HEADER) && !(known_type && (header_length != 8'd0));
  assign read_start    = address;

  always_ff @(posedge clk_quarter) begin
    if (!rst_port_quarter_n) begin
      state        <= STATE_HEADER;
      read_request <= 1'b0;
      remaining    <= 8'd0;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (word_pop) begin
            address   <= word_data[15:0];
            remaining <= header_length;
            if (header_length != 8'd0) begin
              if (header_type == TYPE_WRITE) begin
                state <= STATE_WRITE;
              end else if (header_type == TYPE_READ) begin
                state <= STATE_READ_COUNT;
              end else begin
                state <= STATE_DISCARD;
              end
            end
          end
        end

        STATE_WRITE: begin
          if (word_pop) begin
            address   <= address + 16'd1;
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              state <= STATE_HEADER;
            end
          end
        end

        STATE_READ_COUNT: begin
          if (word_pop) begin
            read_count   <= (word_data[7:0] == 8'd0) ? 8'd1 : word_data[7:0];
            read_request <= 1'b1;
            remaining    <= remaining - 8'd1;
            state        <= STATE_READ_WAIT;
          end
        end

        // Payload words after a READ's first are consumed once it is answered
        STATE_READ_WAIT: begin
          if (read_done) begin
            read_request <= 1'b0;
            state        <= (remaining == 8'd0) ? STATE_HEADER : STATE_DISCARD;
          end
        end

        STATE_DISCARD: begin
          if (word_pop) begin
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              state <= STATE_HEADER;
            end
          end
        end

        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

endmodule
