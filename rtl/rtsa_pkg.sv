package rtsa_pkg;

  // sample and spectrum widths
  localparam int ADC_BITS    = 14;
  localparam int DATA_BITS   = 18;
  localparam int IQ_BITS     = 16;
  localparam int MAG_BITS    = 32;
  localparam int TS_BITS     = 64;
  localparam int EPOCH_BITS  = 8;

  localparam int MAX_BANDS   = 16;
  localparam int BAND_BITS   = 4;

  typedef logic signed [DATA_BITS-1:0] data_t;

  typedef struct packed {
    logic signed [DATA_BITS-1:0] re;
    logic signed [DATA_BITS-1:0] im;
  } cplx_t;

  typedef struct packed {
    logic signed [IQ_BITS-1:0] i;
    logic signed [IQ_BITS-1:0] q;
  } iq_t;

  // travels with every frame from the framer to the trigger engine
  typedef struct packed {
    logic                  usable;
    logic [EPOCH_BITS-1:0] epoch;
    logic [1:0]            seq;
    logic [TS_BITS-1:0]    start_ts;
  } frame_tag_t;


  typedef struct packed {
    logic        enable;
    logic [12:0] start_bin;
    logic [31:0] thr_on;
    logic [31:0] thr_off;
    logic [15:0] duration;
  } band_cfg_t;

  // register bus outcome, numbered as the host protocol's statuses
  localparam logic [1:0] RB_OK           = 2'd0;
  localparam logic [1:0] RB_BUSY         = 2'd1;
  localparam logic [1:0] RB_BAD_ADDRESS  = 2'd2;
  localparam logic [1:0] RB_IN_RESET     = 2'd3;

  function automatic int bands_per_input(input bit narrow);
    return narrow ? 8 : 2;
  endfunction

  function automatic int decimation(input bit narrow);
    return narrow ? 32 : 8;
  endfunction

endpackage
