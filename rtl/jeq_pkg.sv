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

  // revision, ID bits 15:8, set by the revision cells (jeq_revision)
  // The high nibble is the base stepping (A 0, B 1), the low nibble the revision on that base: A0
  // (release 1.0) read 0x00, A1 (release 1.1, ECO E1) 0x01, B0 (release 1.2) 0x10, and B1 (release 1.3) 0x11. From B0 on, a revision
  // is a metal-only change, which moves a bit's net from its revision cell to the opposite tie cell
  // beside it; this constant then states the revision that the layout carries.
  localparam logic [7:0] REVISION = 8'h20;

endpackage
