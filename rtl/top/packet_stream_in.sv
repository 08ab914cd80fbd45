// ----------------------------------------------------------------------
// packet_stream_in.sv
// Configuration stream registers and fast-to-quarter buffer
// ----------------------------------------------------------------------
module packet_stream_in (
  input  logic        clk_fast,
  input  logic        clk_quarter,
  input  logic        rst_port_fast_n,
  input  logic        rst_port_quarter_n,
  input  logic        quarter_early,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_pop
);

  localparam int FAST_DEPTH    = 2;
  localparam int LANDING_DEPTH = 3;

  // ======================================================================
  // clk_fast side
  // ======================================================================
  logic        input_valid;
  logic [31:0] input_data;
  logic        ready_seen;
  logic        accepted;

  logic [31:0] fast_entry [FAST_DEPTH];
  logic        fast_read;
  logic        fast_write;
  logic  [1:0] fast_count;
  logic  [1:0] fast_count_next;
  logic        fast_pop;

  logic  [1:0] credits;
  logic        credit_returned;
  logic        launch;

  logic        cross_valid;
  logic [31:0] cross_data;
  logic        pop_flag;

  // Stream input registers
  always_ff @(posedge clk_fast) begin
    if (!rst_port_fast_n) begin
      input_valid <= 1'b0;
      ready_seen  <= 1'b0;
    end else begin
      input_valid <= cfg_valid;
      ready_seen  <= cfg_ready;
    end
  end

  always_ff @(posedge clk_fast) begin
    input_data <= cfg_data;
  end

  // A word was taken on the last edge if ready was offered then
  assign accepted = input_valid && ready_seen;

  // Launch one word a clk_quarter cycle while the landing buffer has room
  assign credit_returned = pop_flag;
  assign launch          = quarter_early && (fast_count != 2'd0) && ((credits != 2'd0) || credit_returned);
  assign fast_pop        = launch;
  assign fast_count_next = fast_count + {1'b0, accepted} - {1'b0, fast_pop};

  always_ff @(posedge clk_fast) begin
    if (!rst_port_fast_n) begin
      fast_read  <= 1'b0;
      fast_write <= 1'b0;
      fast_count <= 2'd0;
      cfg_ready  <= 1'b0;
    end else begin
      if (accepted) begin
        fast_write <= !fast_write;
      end
      if (fast_pop) begin
        fast_read <= !fast_read;
      end
      fast_count <= fast_count_next;
      // Room for the word that may move on this edge and one more. A word
      // leaving on this edge is not counted, to keep the clock phase out
      // of the path.
      cfg_ready <= ({1'b0, fast_count} + {2'b00, accepted} + {2'b00, cfg_ready}) < 3'(FAST_DEPTH);
    end
  end

  always_ff @(posedge clk_fast) begin
    if (accepted) begin
      fast_entry[fast_write] <= input_data;
    end
  end

  // Crossing register and credits, loaded one clk_fast cycle before the
  // clk_quarter edge that samples them. pop_flag is read at that same
  // load, so each of its values is counted once.
  always_ff @(posedge clk_fast) begin
    if (!rst_port_fast_n) begin
      cross_valid <= 1'b0;
      credits     <= 2'(LANDING_DEPTH);
    end else if (quarter_early) begin
      cross_valid <= launch;
      credits     <= credits + {1'b0, credit_returned} - {1'b0, launch};
    end
  end

  always_ff @(posedge clk_fast) begin
    if (launch) begin
      cross_data <= fast_entry[fast_read];
    end
  end

  // Crossing registers stable except after a quarter_early cycle
  launch_early : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                  !quarter_early |=> $stable({cross_valid, cross_data, credits}));

  // ======================================================================
  // clk_quarter side
  // ======================================================================
  logic [31:0] landing_entry [LANDING_DEPTH];
  logic  [1:0] landing_read;
  logic  [1:0] landing_write;
  logic  [1:0] landing_count;

  always_ff @(posedge clk_quarter) begin
    if (!rst_port_quarter_n) begin
      landing_read  <= 2'd0;
      landing_write <= 2'd0;
      landing_count <= 2'd0;
      pop_flag      <= 1'b0;
    end else begin
      if (cross_valid) begin
        landing_write <= (landing_write == 2'(LANDING_DEPTH - 1)) ? 2'd0 : landing_write + 2'd1;
      end
      if (word_pop) begin
        landing_read <= (landing_read == 2'(LANDING_DEPTH - 1)) ? 2'd0 : landing_read + 2'd1;
      end
      landing_count <= landing_count + {1'b0, cross_valid} - {1'b0, word_pop};
      pop_flag      <= word_pop;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (cross_valid) begin
      landing_entry[landing_write] <= cross_data;
    end
  end

  assign word_valid = (landing_count != 2'd0);

  // Read by entry number, so the spare pointer code reads zero and never
  // past the last entry
  always_comb begin
    word_data = 32'd0;
    for (int entry = 0; entry < LANDING_DEPTH; entry++) begin
      if (landing_read == 2'(entry)) begin
        word_data = landing_entry[entry];
      end
    end
  end

  // clk_quarter registers change only on the quarter edge
  pop_on_edge : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n || !rst_port_quarter_n)
                                 quarter_early |=> $stable(pop_flag));

  landing_no_overflow : assert property (@(posedge clk_quarter) disable iff (!rst_port_quarter_n)
                                         cross_valid |-> (landing_count != 2'(LANDING_DEPTH)) || word_pop);

endmodule
