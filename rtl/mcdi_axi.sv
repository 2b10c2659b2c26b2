// ----------------------------------------------------------------------------
// mcdi_axi.sv: AXI4 master port, boundary registers and skids
// ----------------------------------------------------------------------------

module mcdi_axi (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 master
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // Read bursts, addresses in 16-byte beats
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [27:0]  rd_req_addr,
  input  logic [3:0]   rd_req_len,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_last,
  output logic         rd_idle,

  // Write bursts
  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [27:0]  wr_req_addr,
  input  logic [3:0]   wr_req_len,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_strb,
  input  logic         wr_last,
  output logic         wr_resp,

  output logic         axi_error
);

  localparam int MAX_READS  = 16;
  localparam int RFIFO_SIZE = 4;

  assign axi_arid = 4'd0;
  assign axi_awid = 4'd0;

  // --------------------------------------------------------------------------
  // Read address channel
  // --------------------------------------------------------------------------

  // The output stage loads when empty or when the slave takes its address.
  // AxREADY only steers the load enable of the output flops, which is the
  // least logic that keeps one address a cycle with AXI's hold rule.
  logic        ar_push;
  logic        ar_load;
  logic        ar_skid_valid;
  logic [27:0] ar_skid_addr;
  logic [3:0]  ar_skid_len;
  logic [4:0]  read_pending;
  logic [4:0]  read_pending_next;
  logic        read_slots;
  logic        rd_pop_last;

  assign ar_push      = rd_req_valid && rd_req_ready;
  assign ar_load      = !axi_arvalid || axi_arready;
  assign rd_req_ready = !ar_skid_valid && read_slots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid   <= 1'b0;
      axi_araddr    <= '0;
      axi_arlen     <= '0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (ar_load) begin
        if (ar_skid_valid) begin
          axi_arvalid <= 1'b1;
          axi_araddr  <= {ar_skid_addr, 4'd0};
          axi_arlen   <= {4'd0, ar_skid_len};
        end else if (ar_push) begin
          axi_arvalid <= 1'b1;
          axi_araddr  <= {rd_req_addr, 4'd0};
          axi_arlen   <= {4'd0, rd_req_len};
        end else begin
          axi_arvalid <= 1'b0;
        end
      end

      if (ar_load) begin
        ar_skid_valid <= 1'b0;
      end else if (ar_push) begin
        ar_skid_valid <= 1'b1;
      end
    end
  end

  // Skid address and length have no reset, so core_rst_n reaches fewer
  // flops. The skid valid qualifies them.
  always_ff @(posedge clk) begin
    if (!ar_load && ar_push) begin
      ar_skid_addr <= rd_req_addr;
      ar_skid_len  <= rd_req_len;
    end
  end

  // Bursts between request and last beat delivered
  assign rd_pop_last       = rd_valid && rd_ready && rd_last;
  assign read_pending_next = read_pending + {4'd0, ar_push} - {4'd0, rd_pop_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_slots   <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
      read_slots   <= read_pending_next < 5'(MAX_READS);
    end
  end

  assign rd_idle = (read_pending == 5'd0);

  // --------------------------------------------------------------------------
  // Read data channel
  // --------------------------------------------------------------------------

  // Boundary registers
  logic         r_valid_q;
  logic         r_ready_q;
  logic [127:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic         r_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_ready_q <= 1'b0;
      r_resp_q  <= '0;
      r_last_q  <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid;
      r_ready_q <= axi_rready;
      r_resp_q  <= axi_rresp;
      r_last_q  <= axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= axi_rdata;
  end

  assign r_beat = r_valid_q && r_ready_q;

  // Skid FIFO. RREADY is a flop, so it is lowered while the FIFO could not
  // take both the beat in the boundary register and one more.
  logic [128:0] rfifo_data [RFIFO_SIZE];
  logic [1:0]   rfifo_head;
  logic [1:0]   rfifo_tail;
  logic [2:0]   rfifo_count;
  logic [2:0]   rfifo_count_next;
  logic         rfifo_pop;

  assign rfifo_pop        = rd_valid && rd_ready;
  assign rfifo_count_next = rfifo_count + {2'd0, r_beat} - {2'd0, rfifo_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rfifo_head  <= '0;
      rfifo_tail  <= '0;
      rfifo_count <= '0;
      axi_rready  <= 1'b0;
    end else begin
      if (r_beat) begin
        rfifo_tail <= rfifo_tail + 2'd1;
      end
      if (rfifo_pop) begin
        rfifo_head <= rfifo_head + 2'd1;
      end
      rfifo_count <= rfifo_count_next;
      axi_rready  <= (rfifo_count_next + {2'd0, axi_rready} + 3'd1) <= 3'(RFIFO_SIZE);
    end
  end

  always_ff @(posedge clk) begin
    if (r_beat) begin
      rfifo_data[rfifo_tail] <= {r_last_q, r_data_q};
    end
  end

  assign rd_valid = (rfifo_count != 3'd0);
  assign rd_data  = rfifo_data[rfifo_head][127:0];
  assign rd_last  = rfifo_data[rfifo_head][128];

  // --------------------------------------------------------------------------
  // Write address channel
  // --------------------------------------------------------------------------

  logic        aw_push;
  logic        aw_load;
  logic        aw_skid_valid;
  logic [27:0] aw_skid_addr;
  logic [3:0]  aw_skid_len;

  assign aw_push      = wr_req_valid && wr_req_ready;
  assign aw_load      = !axi_awvalid || axi_awready;
  assign wr_req_ready = !aw_skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_load) begin
        axi_awvalid   <= aw_skid_valid || aw_push;
        aw_skid_valid <= 1'b0;
      end else if (aw_push) begin
        aw_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load && aw_skid_valid) begin
      axi_awaddr <= {aw_skid_addr, 4'd0};
      axi_awlen  <= {4'd0, aw_skid_len};
    end else if (aw_load && aw_push) begin
      axi_awaddr <= {wr_req_addr, 4'd0};
      axi_awlen  <= {4'd0, wr_req_len};
    end
    if (!aw_load && aw_push) begin
      aw_skid_addr <= wr_req_addr;
      aw_skid_len  <= wr_req_len;
    end
  end

  // --------------------------------------------------------------------------
  // Write data channel
  // --------------------------------------------------------------------------

  // A burst's first beat waits until its address has entered the address
  // stage, which keeps beats behind their addresses in order. It must not
  // wait for AWREADY, because a slave may hold AWREADY until it sees WVALID.
  logic         w_push;
  logic         w_load;
  logic         w_allowed;
  logic         w_first_sent;
  logic         w_in_burst;
  logic [4:0]   aw_credit;
  logic         w_skid_valid;
  logic [127:0] w_skid_data;
  logic [15:0]  w_skid_strb;
  logic         w_skid_last;

  assign w_push    = wr_valid && wr_ready;
  assign w_load    = !axi_wvalid || axi_wready;
  assign w_allowed = w_in_burst || (aw_credit != 5'd0);
  assign wr_ready  = !w_skid_valid;

  always_comb begin
    w_first_sent = 1'b0;
    if (w_load && w_allowed && !w_in_burst) begin
      w_first_sent = w_skid_valid || w_push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid   <= 1'b0;
      axi_wlast    <= 1'b0;
      w_in_burst   <= 1'b0;
      aw_credit    <= '0;
      w_skid_valid <= 1'b0;
      w_skid_last  <= 1'b0;
    end else begin
      aw_credit <= aw_credit + {4'd0, aw_push} - {4'd0, w_first_sent};

      if (w_load && w_allowed && w_skid_valid) begin
        axi_wvalid   <= 1'b1;
        axi_wlast    <= w_skid_last;
        w_in_burst   <= !w_skid_last;
        w_skid_valid <= w_push;
        w_skid_last  <= wr_last;
      end else if (w_load && w_allowed && w_push) begin
        axi_wvalid <= 1'b1;
        axi_wlast  <= wr_last;
        w_in_burst <= !wr_last;
      end else begin
        if (w_load) begin
          axi_wvalid <= 1'b0;
        end
        if (w_push) begin
          w_skid_valid <= 1'b1;
          w_skid_last  <= wr_last;
        end
      end
    end
  end

  // Beat data and strobes have no reset, because WVALID and the skid
  // valid qualify them
  always_ff @(posedge clk) begin
    if (w_load && w_allowed && w_skid_valid) begin
      axi_wdata   <= w_skid_data;
      axi_wstrb   <= w_skid_strb;
      w_skid_data <= wr_data;
      w_skid_strb <= wr_strb;
    end else if (w_load && w_allowed && w_push) begin
      axi_wdata <= wr_data;
      axi_wstrb <= wr_strb;
    end else if (w_push) begin
      w_skid_data <= wr_data;
      w_skid_strb <= wr_strb;
    end
  end

  // Addresses wait for the previous line's last output buffer read, so an
  // open credit's first beat is in the four reserved FIFO entries, the skid
  // or this line's first burst, and at most six are open at a push
  credit_room : assert property (
    @(posedge clk) disable iff (!rst_n) aw_push |-> aw_credit < 5'd8
  );

  // --------------------------------------------------------------------------
  // Write response channel
  // --------------------------------------------------------------------------

  logic       b_valid_q;
  logic       b_ready_q;
  logic [1:0] b_resp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_valid_q  <= 1'b0;
      b_ready_q  <= 1'b0;
      b_resp_q   <= '0;
    end else begin
      axi_bready <= 1'b1;
      b_valid_q  <= axi_bvalid;
      b_ready_q  <= axi_bready;
      b_resp_q   <= axi_bresp;
    end
  end

  assign wr_resp = b_valid_q && b_ready_q;

  // --------------------------------------------------------------------------
  // Error event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= (r_beat && r_resp_q[1]) || (wr_resp && b_resp_q[1]);
    end
  end

endmodule
