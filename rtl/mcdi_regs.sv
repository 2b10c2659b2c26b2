// ----------------------------------------------------------------------------
// mcdi_regs.sv: AHB-Lite register block and interrupt
// ----------------------------------------------------------------------------

module mcdi_regs
  import mcdi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  output logic         main_en,
  output logic         pip_en,
  output input_cfg_t   main_cfg,
  output input_cfg_t   pip_cfg,
  output proc_params_t params,
  output logic         command_valid,
  output logic [1:0]   command_bits,
  input  logic         command_done,
  input  logic         command_error,
  input  events_t      events,
  input  status_t      status,
  input  logic         core_in_reset
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] ID_WORD         = 10'h000;
  localparam logic [9:0] CTRL_WORD       = 10'h001;
  localparam logic [9:0] STATUS_WORD     = 10'h002;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h004;
  localparam logic [9:0] COMMAND_WORD    = 10'h005;
  localparam logic [9:0] SAD_WORD        = 10'h006;
  localparam logic [9:0] VC_WORD         = 10'h007;
  localparam logic [9:0] CAD_WORD        = 10'h008;
  localparam logic [9:0] PENALTY_WORD    = 10'h009;
  localparam logic [9:0] GST0_WORD       = 10'h00a;
  localparam logic [9:0] GST1_WORD       = 10'h00b;

  // Input register banks (byte address bits 11:8)
  localparam logic [3:0] MAIN_BANK = 4'h1;
  localparam logic [3:0] PIP_BANK  = 4'h2;

  localparam logic [31:0] ID_VALUE = 32'h4d434449;

  // Writable bits of a word, 0 for words that are not in the register bank
  function automatic logic [31:0] bank_mask(input logic [9:0] word);
    logic [31:0] mask;
    mask = '0;
    if (word[9:6] == MAIN_BANK || word[9:6] == PIP_BANK) begin
      case (word[5:0])
        6'd0:                      mask = 32'h0000_07ff;
        6'd1:                      mask = 32'h0000_03ff;
        6'd4, 6'd7:                mask = 32'h0000_fff0;
        6'd2, 6'd3, 6'd5, 6'd6,
        6'd8, 6'd9:                mask = 32'hffff_fff0;
        default:                   mask = '0;
      endcase
    end else begin
      case (word)
        CTRL_WORD:                 mask = 32'h0000_0003;
        IRQ_ENABLE_WORD:           mask = 32'h0000_001f;
        SAD_WORD:                  mask = 32'h0000_ffff;
        VC_WORD:                   mask = 32'h0000_00ff;
        CAD_WORD:                  mask = 32'h00ff_ffff;
        PENALTY_WORD:              mask = 32'hffff_ffff;
        GST0_WORD, GST1_WORD:      mask = 32'h003f_3f3f;
        default:                   mask = '0;
      endcase
    end
    return mask;
  endfunction

  function automatic logic [31:0] input_word(input input_cfg_t cfg, input logic [5:0] offset);
    logic [31:0] value;
    case (offset)
      6'd0:    value = 32'(cfg.width);
      6'd1:    value = 32'(cfg.height);
      6'd2:    value = cfg.field_base;
      6'd3:    value = cfg.field_buf;
      6'd4:    value = 32'(cfg.in_stride);
      6'd5:    value = cfg.frame_base;
      6'd6:    value = cfg.frame_buf;
      6'd7:    value = 32'(cfg.out_stride);
      6'd8:    value = cfg.vec_base;
      6'd9:    value = cfg.vec_buf;
      default: value = '0;
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // AHB transfers
  // --------------------------------------------------------------------------

  // HREADYOUT, HRESP and command_valid hold the whole bus state, so both
  // responses come straight from flops:
  //   ready, OKAY                    idle or last data phase
  //   not ready, ERROR               first cycle of an error response
  //   ready, ERROR                   second cycle of an error response
  //   not ready, OKAY, no command    first wait state of a COMMAND write
  //   not ready, OKAY, command       waiting for the core

  logic       transfer;
  logic       size_ok;
  logic [9:0] word;
  logic       command_write;
  logic       read_taken;
  logic       write_taken;
  logic       write_pending;
  logic [9:0] write_word;

  assign word          = ahb_haddr[11:2];
  assign size_ok       = ahb_hsize == 3'd2;
  assign transfer      = ahb_hreadyout & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign command_write = transfer & size_ok & ahb_hwrite & (word == COMMAND_WORD);
  assign read_taken    = transfer & size_ok & ~ahb_hwrite;
  assign write_taken   = transfer & size_ok & ahb_hwrite & (word != COMMAND_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      command_valid <= 1'b0;
      command_bits  <= '0;
    end else if (ahb_hreadyout) begin
      if (transfer && !size_ok) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (command_write) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b0;
      end else begin
        ahb_hresp     <= 1'b0;
      end
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (!command_valid) begin
      // HWDATA is valid from the first wait state until the transfer ends
      command_valid <= 1'b1;
      command_bits  <= ahb_hwdata[1:0];
    end else if (command_done) begin
      command_valid <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (command_error) begin
      command_valid <= 1'b0;
      ahb_hresp     <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word    <= '0;
    end else begin
      write_pending <= write_taken;
      if (transfer) begin
        write_word <= word;
      end
    end
  end

  logic bank_clk;

  // Register bank clock, running only in write data phases
  mcdi_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (write_pending),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------

  logic [4:0] irq_enable;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_en             <= 1'b0;
      pip_en              <= 1'b0;
      irq_enable          <= '0;
      params.sad_thresh   <= 16'h0400;
      params.vc_thresh    <= 8'h10;
      params.cad_thresh   <= 24'h001000;
      params.pen_zero     <= 8'h00;
      params.pen_spatial  <= 8'h00;
      params.pen_temporal <= 8'h10;
      params.pen_update   <= 8'h30;
      params.gst0_c0      <= 6'h02;
      params.gst0_c1      <= 6'h06;
      params.gst0_c2      <= 6'h06;
      params.gst1_c0      <= 6'h09;
      params.gst1_c1      <= 6'h3f;
      params.gst1_c2      <= 6'h3f;
    end else begin
      case (write_word)
        CTRL_WORD: begin
          main_en <= ahb_hwdata[0];
          pip_en  <= ahb_hwdata[1];
        end
        IRQ_ENABLE_WORD: begin
          irq_enable <= ahb_hwdata[4:0];
        end
        SAD_WORD: begin
          params.sad_thresh <= ahb_hwdata[15:0];
        end
        VC_WORD: begin
          params.vc_thresh <= ahb_hwdata[7:0];
        end
        CAD_WORD: begin
          params.cad_thresh <= ahb_hwdata[23:0];
        end
        PENALTY_WORD: begin
          params.pen_zero     <= ahb_hwdata[7:0];
          params.pen_spatial  <= ahb_hwdata[15:8];
          params.pen_temporal <= ahb_hwdata[23:16];
          params.pen_update   <= ahb_hwdata[31:24];
        end
        GST0_WORD: begin
          params.gst0_c0 <= ahb_hwdata[5:0];
          params.gst0_c1 <= ahb_hwdata[13:8];
          params.gst0_c2 <= ahb_hwdata[21:16];
        end
        GST1_WORD: begin
          params.gst1_c0 <= ahb_hwdata[5:0];
          params.gst1_c1 <= ahb_hwdata[13:8];
          params.gst1_c2 <= ahb_hwdata[21:16];
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  mcdi_regs_input u_main_input (
    .clk    (bank_clk),
    .rst_n  (rst_n),
    .write  (write_word[9:6] == MAIN_BANK),
    .offset (write_word[5:0]),
    .wdata  (ahb_hwdata),
    .cfg    (main_cfg)
  );

  mcdi_regs_input u_pip_input (
    .clk    (bank_clk),
    .rst_n  (rst_n),
    .write  (write_word[9:6] == PIP_BANK),
    .offset (write_word[5:0]),
    .wdata  (ahb_hwdata),
    .cfg    (pip_cfg)
  );

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic [4:0] irq_status;
  logic [4:0] irq_status_next;
  logic [4:0] irq_clear;
  logic [4:0] irq_enable_next;

  // An event in the cycle of the clearing write leaves its bit set
  assign irq_clear       = (write_pending && write_word == IRQ_STATUS_WORD) ? ahb_hwdata[4:0] : '0;
  assign irq_status_next = (irq_status & ~irq_clear) | events;
  assign irq_enable_next = (write_pending && write_word == IRQ_ENABLE_WORD) ? ahb_hwdata[4:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] read_mask;
  logic        read_forward;
  logic [31:0] read_data;

  always_comb begin
    read_value = '0;
    case (word[9:6])
      MAIN_BANK: begin
        read_value = input_word(main_cfg, word[5:0]);
      end
      PIP_BANK: begin
        read_value = input_word(pip_cfg, word[5:0]);
      end
      4'h0: begin
        case (word)
          ID_WORD:         read_value = ID_VALUE;
          CTRL_WORD:       read_value = {30'd0, pip_en, main_en};
          STATUS_WORD:     read_value = {status.pip_last_done, status.main_last_done, 10'd0,
                                         core_in_reset, status.busy,
                                         status.pip_cadence, status.main_cadence};
          IRQ_STATUS_WORD: read_value = {27'd0, irq_status_next};
          IRQ_ENABLE_WORD: read_value = {27'd0, irq_enable};
          SAD_WORD:        read_value = {16'd0, params.sad_thresh};
          VC_WORD:         read_value = {24'd0, params.vc_thresh};
          CAD_WORD:        read_value = {8'd0, params.cad_thresh};
          PENALTY_WORD:    read_value = {params.pen_update, params.pen_temporal,
                                         params.pen_spatial, params.pen_zero};
          GST0_WORD:       read_value = {10'd0, params.gst0_c2, 2'd0, params.gst0_c1,
                                         2'd0, params.gst0_c0};
          GST1_WORD:       read_value = {10'd0, params.gst1_c2, 2'd0, params.gst1_c1,
                                         2'd0, params.gst1_c0};
          default:         read_value = '0;
        endcase
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // A read right behind a write to the same register returns the new value,
  // which the bank takes only at the end of this cycle.
  assign read_mask    = bank_mask(word);
  assign read_forward = write_pending && write_word == word && read_mask != '0;
  assign read_data    = read_forward ? (ahb_hwdata & read_mask) : read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (read_taken) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
