// Shared sizes and field positions of the overlap-removal engine.
package olr_pkg;

  // SIZES
  localparam int NUM_CLASS = 4;
  localparam int NUM_SLOT  = 8;
  localparam int NUM_OBJ   = NUM_CLASS * NUM_SLOT;
  localparam int NUM_TILE  = 8;
  localparam int FRAME     = 25;

  // RECORD FIELDS
  localparam int REC_W   = 32;
  localparam int ET_LSB  = 21;
  localparam int ET_W    = 11;
  localparam int ETA_LSB = 12;
  localparam int ETA_W   = 9;
  localparam int PHI_LSB = 4;
  localparam int PHI_W   = 8;
  localparam int QUAL_W  = 4;

  // CASCADE WORD
  localparam int COORD_W = ETA_W + PHI_W;
  localparam int MASK_LSB = NUM_OBJ * COORD_W;
  localparam int WORD_W  = MASK_LSB + NUM_OBJ;

  // STEP
  // SAT is the area parameter: the architects accept 15 to 31.
  localparam int SAT     = 31;
  localparam int SAT_W   = $clog2(SAT + 1);
  localparam int THR_MAX = SAT * SAT;
  localparam int THR_W   = 10;
  localparam int DIST_W  = $clog2(2 * THR_MAX + 1);
  localparam int STEP_W  = 1 + THR_W + 2 + 2;
  localparam int CHAIN_W = NUM_TILE * STEP_W;

  // STEP FIELDS
  localparam int STEP_KILLER_LSB = 0;
  localparam int STEP_VICTIM_LSB = 2;
  localparam int STEP_THR_LSB    = 4;
  localparam int STEP_EN_BIT     = 14;

endpackage
