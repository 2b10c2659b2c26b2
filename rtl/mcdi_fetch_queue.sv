// ----------------------------------------------------------------------------
// mcdi_fetch_queue.sv: queue of ready fields in arrival order
// ----------------------------------------------------------------------------

module mcdi_fetch_queue (
  input  logic       clk,
  input  logic       rst_n,

  // Fields becoming ready
  input  logic       push,
  input  logic       push_pip,
  input  logic [7:0] push_seq,
  output logic       push_dropped,
  output logic       push_dropped_pip,

  // Head
  output logic       head_valid,
  output logic       head_pip,
  output logic [7:0] head_seq,
  output logic       head_stale,
  input  logic       pop,

  // History clears
  input  logic       clear_main,
  input  logic       clear_pip
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] entry_pip;
  logic [DEPTH-1:0] entry_stale;
  logic [7:0]       entry_seq [DEPTH];
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       count;
  logic             full;
  logic             accept;

  assign full   = (count == 4'(DEPTH));
  assign accept = push && !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pip        <= '0;
      entry_stale      <= '0;
      head             <= '0;
      tail             <= '0;
      count            <= '0;
      push_dropped     <= 1'b0;
      push_dropped_pip <= 1'b0;
    end else begin
      push_dropped     <= push && full;
      push_dropped_pip <= push_pip;

      // A cleared history renumbers its fields, so queued ones must not
      // be matched against the new entries.
      for (int i = 0; i < DEPTH; i++) begin
        if ((clear_main && !entry_pip[i]) || (clear_pip && entry_pip[i])) begin
          entry_stale[i] <= 1'b1;
        end
      end

      if (accept) begin
        entry_pip[tail]   <= push_pip;
        entry_stale[tail] <= push_pip ? clear_pip : clear_main;
        tail              <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_seq[tail] <= push_seq;
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_pip   = entry_pip[head];
  assign head_seq   = entry_seq[head];
  assign head_stale = entry_stale[head];

endmodule
