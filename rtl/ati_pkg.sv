package ati_pkg;

  // interpolator length, 4 to 6
  parameter int TAPS = 4;

  // first tap reads sample i - TAP_BACK
  localparam int TAP_BACK = (TAPS - 1) / 2;

  // cycles from a tile's last accepted beat to the fore read of its first pixel
  localparam int READ_START = TAPS + 3;

  // words in the output FIFO, the m_axis register included; the reader's column rule needs 12
  localparam int OUT_FIFO_DEPTH = 12;

  // one configuration set, as the stages use it
  typedef struct packed {
    logic [15:0] disp_scale;
    logic [15:0] vel_scale;
    logic [11:0] cfar_multiple;
    logic [2:0]  strip_tiles_m1;
  } cfg_t;

  localparam cfg_t CFG_RESET = '{
    disp_scale: 16'h1000,
    vel_scale: 16'h1000,
    cfar_multiple: 12'h040,
    strip_tiles_m1: 3'd7
  };

endpackage
