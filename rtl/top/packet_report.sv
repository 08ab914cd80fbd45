// ----------------------------------------------------------------------
// packet_report.sv
// Window report and read answer builder
// ----------------------------------------------------------------------
module packet_report (
  input  logic         clk_quarter,
  input  logic         rst_port_quarter_n,
  input  logic         fit_soft_reset,
  input  logic         result_valid,
  input  logic [383:0] result_words,
  output logic         report_taken,
  input  logic         read_request,
  input  logic  [15:0] read_start,
  input  logic   [7:0] read_count,
  output logic         read_done,
  output logic  [15:0] read_address,
  input  logic  [31:0] read_data,
  output logic         word_valid,
  output logic  [31:0] word_data,
  input  logic         word_ready,
  output logic  [15:0] windows_reported
);

  localparam logic [7:0] TYPE_WINDOW_REPORT = 8'h80;
  localparam logic [7:0] TYPE_READ_DATA     = 8'h82;
  localparam logic [7:0] REPORT_LENGTH      = 8'd12;
  localparam logic [31:0] ABORT_STATUS      = 32'h0000_0040;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WINDOW,
    STATE_ANSWER
  } report_state_t;

  report_state_t state;
  logic    [7:0] index;
  logic          aborted;
  logic          aborting;
  logic          last_word;
  logic          start_window;
  logic          start_answer;
  logic   [31:0] payload;

  // A fit reset only ends a window report early: the words not yet sent
  // are zero and the last one carries the abort flag, so framing holds.
  assign aborting = aborted || fit_soft_reset || !result_valid;

  // Window report first when both are ready; report_taken is still high
  // in the cycle after a report, before the fit drops result_valid.
  assign start_window = (state == STATE_IDLE) && result_valid && !fit_soft_reset && !report_taken;
  assign start_answer = (state == STATE_IDLE) && !start_window && read_request && !read_done;

  assign read_address = read_start + 16'(index) - 16'd1;

  // Payload words follow the header from index 1. Any other index reads
  // zero rather than past the end of result_words.
  always_comb begin
    payload = 32'd0;
    for (int word = 0; word < int'(REPORT_LENGTH); word++) begin
      if (index == 8'(word + 1)) begin
        payload = result_words[32 * word +: 32];
      end
    end
  end

  always_comb begin
    word_valid = 1'b0;
    word_data  = 32'd0;
    last_word  = 1'b0;
    case (state)
      STATE_WINDOW: begin
        word_valid = 1'b1;
        last_word  = (index == REPORT_LENGTH);
        if (index == 8'd0) begin
          word_data = {TYPE_WINDOW_REPORT, REPORT_LENGTH, windows_reported};
        end else if (!aborting) begin
          word_data = payload;
        end else if (last_word) begin
          word_data = ABORT_STATUS;
        end
      end
      STATE_ANSWER: begin
        word_valid = 1'b1;
        last_word  = (index == read_count);
        if (index == 8'd0) begin
          word_data = {TYPE_READ_DATA, read_count, read_start};
        end else begin
          word_data = read_data;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_quarter) begin
    if (!rst_port_quarter_n) begin
      state            <= STATE_IDLE;
      index            <= 8'd0;
      aborted          <= 1'b0;
      report_taken     <= 1'b0;
      read_done        <= 1'b0;
      windows_reported <= 16'd0;
    end else begin
      report_taken <= 1'b0;
      read_done    <= 1'b0;
      case (state)
        STATE_IDLE: begin
          index   <= 8'd0;
          aborted <= 1'b0;
          if (start_window) begin
            state            <= STATE_WINDOW;
            windows_reported <= windows_reported + 16'd1;
          end else if (start_answer) begin
            state <= STATE_ANSWER;
          end
        end

        STATE_WINDOW: begin
          aborted <= aborting;
          if (word_ready) begin
            index <= index + 8'd1;
            if (last_word) begin
              state        <= STATE_IDLE;
              report_taken <= !aborting;
            end
          end
        end

        STATE_ANSWER: begin
          if (word_ready) begin
            index <= index + 8'd1;
            if (last_word) begin
              state     <= STATE_IDLE;
              read_done <= 1'b1;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
