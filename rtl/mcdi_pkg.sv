// ----------------------------------------------------------------------------
// mcdi_pkg.sv: shared types and sizes of the deinterlacer
// ----------------------------------------------------------------------------

package mcdi_pkg;

  // Field size limits
  localparam int WIDTH_BITS  = 11;
  localparam int HEIGHT_BITS = 10;
  localparam int SEQ_BITS    = 8;

  // Processing modes
  localparam logic [1:0] MODE_INTRA = 2'd0;
  localparam logic [1:0] MODE_VIDEO = 2'd1;
  localparam logic [1:0] MODE_FILM  = 2'd2;

  // Cadence states as reported in STATUS
  localparam logic [1:0] CADENCE_UNLOCKED = 2'd0;
  localparam logic [1:0] CADENCE_22       = 2'd1;
  localparam logic [1:0] CADENCE_32       = 2'd2;

  // Processing parameters, captured with each field start
  typedef struct packed {
    logic [15:0] sad_thresh;
    logic [7:0]  vc_thresh;
    logic [23:0] cad_thresh;
    logic [7:0]  pen_zero;
    logic [7:0]  pen_spatial;
    logic [7:0]  pen_temporal;
    logic [7:0]  pen_update;
    logic [5:0]  gst0_c0;
    logic [5:0]  gst0_c1;
    logic [5:0]  gst0_c2;
    logic [5:0]  gst1_c0;
    logic [5:0]  gst1_c1;
    logic [5:0]  gst1_c2;
  } proc_params_t;

  // Input registers, captured with each field start (byte addresses)
  typedef struct packed {
    logic [WIDTH_BITS-1:0]  width;
    logic [HEIGHT_BITS-1:0] height;
    logic [31:0]            field_base;
    logic [31:0]            field_buf;
    logic [15:0]            in_stride;
    logic [31:0]            frame_base;
    logic [31:0]            frame_buf;
    logic [15:0]            out_stride;
    logic [31:0]            vec_base;
    logic [31:0]            vec_buf;
  } input_cfg_t;

  // One configuration capture
  typedef struct packed {
    input_cfg_t   input_cfg;
    proc_params_t params;
  } capture_t;

  // Tile command from the fetch engine to the processing core
  typedef struct packed {
    logic                   input_pip;
    logic [WIDTH_BITS-1:0]  width;
    logic [HEIGHT_BITS-1:0] height;
    logic                   parity;
    logic [1:0]             mode;
    logic                   temporal_valid;
    logic [4:0]             tile_col;
    logic [6:0]             tile_row;
    logic                   half;
    logic                   first_in_field;
    logic                   last_in_field;
    logic                   first_in_row;
    logic                   last_in_row;
    proc_params_t           params;
  } tile_cmd_t;

  // Events raised in the core domain
  typedef struct packed {
    logic strobe_overrun;
    logic axi_error;
    logic field_dropped;
    logic pip_done;
    logic main_done;
  } events_t;

  // Status snapshot carried to the fabric domain
  typedef struct packed {
    logic [SEQ_BITS-1:0] pip_last_done;
    logic [SEQ_BITS-1:0] main_last_done;
    logic                busy;
    logic [1:0]          pip_cadence;
    logic [1:0]          main_cadence;
  } status_t;

endpackage
