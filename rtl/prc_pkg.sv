package prc_pkg;

  localparam int TAPS = 3;

  localparam int STREAMS = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int TAP_BITS = 16;
  localparam int OUT_BITS = 14;
  localparam int PHASE_BITS = 12;
  localparam int TRIG_BITS = 16;

  localparam int CAPTURE_WORDS = 512;
  localparam int CAPTURE_ADDR_BITS = 9;

  typedef struct packed {
    logic first;
    logic last;
    logic valid;
    logic frame;
    logic capture;
  } word_tag_t;

endpackage
