// Jayapura-EQ package

package jeq_pkg;

  // lane count, 6 to 8
  localparam int LANES = 6;

  // minislot shape
  localparam int POSITIONS = 144;
  localparam int PILOTS = 12;
  localparam int TAPS_PER_SET = POSITIONS * PILOTS;

  // estimation cycles of a full minislot, rounded up
  localparam int ESTIMATE_CYCLES = (TAPS_PER_SET + LANES - 1) / LANES;

  // weight memory layout
  localparam int TAPS_PER_WORD = 6;
  localparam int SET_WORDS = (ESTIMATE_CYCLES + TAPS_PER_WORD - 1) / TAPS_PER_WORD;
  localparam int SET_STRIDE = 64;

  // element and tap widths
  localparam int ELEMENT_BITS = 12;
  localparam int TAP_BITS = 10;
  localparam int SUM_BITS = 27;

  // ring node identity
  localparam logic [15:0] ID_CODE = 16'h4A45;

endpackage
