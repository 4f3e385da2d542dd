package tex_pkg;

`ifdef TEX_LANES
  localparam int LANES = `TEX_LANES;
`else
  localparam int LANES = 8;
`endif

  localparam int STRIPES = 4;
  localparam int WELLS = 128;
  localparam int PIXEL_BITS = 10;
  localparam int COEF_BITS = 12;
  localparam int PARTIAL_BITS = 26;
  localparam int SUM_BITS = 28;
  localparam int AMPLITUDE_BITS = 16;
  localparam int LINK_BITS = 2 * PARTIAL_BITS;
  localparam int ROWS_BITS = 11;
  localparam int SHIFT_BITS = 4;

  // intake FIFO depth of a stripe, which is also the top's initial credit count
  localparam int INTAKE_DEPTH = 16;

  // results that may still leave a stripe once res_hold is seen high
  localparam int RESULT_SKID = 2;

endpackage
