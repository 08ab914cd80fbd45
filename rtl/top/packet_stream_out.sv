// ----------------------------------------------------------------------
// packet_stream_out.sv
// Report stream registers and quarter-to-fast buffer
// ----------------------------------------------------------------------
module packet_stream_out (
  input  logic        clk_fast,
  input  logic        clk_quarter,
  input  logic        rst_port_fast_n,
  input  logic        rst_port_quarter_n,
  input  logic        quarter_phase,
  input  logic        quarter_early,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int FAST_DEPTH = 3;

  // ======================================================================
  // clk_quarter side
  // ======================================================================
  logic        cross_valid;
  logic [31:0] cross_data;
  logic  [1:0] credits;
  logic  [1:0] returned;
  logic        launch;

  // Credits come back as the count of words that left the clk_fast buffer
  assign word_ready = (credits != 2'd0) || (returned != 2'd0);
  assign launch     = word_valid && word_ready;

  always_ff @(posedge clk_quarter) begin
    if (!rst_port_quarter_n) begin
      cross_valid <= 1'b0;
      credits     <= 2'(FAST_DEPTH);
    end else begin
      cross_valid <= launch;
      credits     <= credits + returned - {1'b0, launch};
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (launch) begin
      cross_data <= word_data;
    end
  end

  // ======================================================================
  // clk_fast side
  // ======================================================================
  logic [31:0] fast_entry [FAST_DEPTH];
  logic  [1:0] fast_read;
  logic  [1:0] fast_write;
  logic  [1:0] fast_count;
  logic  [1:0] pops;
  logic        push;
  logic        pop;
  logic        hold;
  logic [31:0] head;

  // The stream moves a word on an edge where rpt_valid and rpt_ready are
  // both high, so rpt_ready itself holds the output registers: it only
  // selects between the held word and the buffer head, which comes from
  // registers alone.
  assign hold = rpt_valid && !rpt_ready;
  assign push = quarter_phase && cross_valid;
  assign pop  = !hold && (fast_count != 2'd0);

  // Read by entry number, so the spare pointer code reads zero and never
  // past the last entry
  always_comb begin
    head = 32'd0;
    for (int entry = 0; entry < FAST_DEPTH; entry++) begin
      if (fast_read == 2'(entry)) begin
        head = fast_entry[entry];
      end
    end
  end

  always_ff @(posedge clk_fast) begin
    if (!rst_port_fast_n) begin
      fast_read  <= 2'd0;
      fast_write <= 2'd0;
      fast_count <= 2'd0;
      rpt_valid  <= 1'b0;
      pops       <= 2'd0;
      returned   <= 2'd0;
    end else begin
      if (push) begin
        fast_write <= (fast_write == 2'(FAST_DEPTH - 1)) ? 2'd0 : fast_write + 2'd1;
      end
      if (pop) begin
        fast_read <= (fast_read == 2'(FAST_DEPTH - 1)) ? 2'd0 : fast_read + 2'd1;
      end
      rpt_valid <= hold || (fast_count != 2'd0);
      fast_count <= fast_count + {1'b0, push} - {1'b0, pop};
      if (quarter_early) begin
        returned <= pops + {1'b0, pop};
        pops     <= 2'd0;
      end else begin
        pops <= pops + {1'b0, pop};
      end
    end
  end

  always_ff @(posedge clk_fast) begin
    if (push) begin
      fast_entry[fast_write] <= cross_data;
    end
    if (!hold) begin
      rpt_data <= head;
    end
  end

  // The buffer takes cross_valid and cross_data on the quarter edge, where
  // they still hold the words launched one clk_quarter cycle before.
  // returned is loaded one clk_fast cycle before the quarter edge that
  // reads it.
  capture_on_edge : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                     !quarter_phase |=> $stable(fast_write));

  returned_early : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                    !quarter_early |=> $stable(returned));

  launch_on_edge : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n || !rst_port_quarter_n)
                                    !quarter_phase |=> $stable({cross_valid, cross_data}));

  buffer_no_overflow : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                        push |-> (fast_count != 2'(FAST_DEPTH)) || pop);

  report_held : assert property (@(posedge clk_fast) disable iff (!rst_port_fast_n)
                                 rpt_valid && !rpt_ready |=> rpt_valid && $stable(rpt_data));

endmodule
