// Geometry shared by the lanes and the top
package pme_pkg;

  // Patch
  localparam int PATCH_W = 8;
  localparam int PATCH_H = 4;
  localparam int PATCH_HALF = (PATCH_W - 1) / 2;

  // Reference tile and target window
  localparam int TILE_W = 192;
  localparam int TILE_H = 64;
  localparam int WINDOW_W = 256;
  localparam int WINDOW_H = 64;
  localparam int TILE_COLUMN = 32;

  // Offsets and costs
  localparam int OFFSET_W = 16;
  localparam int COST_W = 13;

  // Pixel slot
  localparam int SLOT_PHASES = 7;
  localparam int CANDIDATES = 7;
  localparam int LANES = 4;

  // Stream beats of 16 pixels
  localparam int BEAT_PIXELS = 16;
  localparam int WINDOW_BEATS = WINDOW_W / BEAT_PIXELS;
  localparam int REFERENCE_BEATS = TILE_W / BEAT_PIXELS;

  // Window memory: eight banks of 64-bit words
  localparam int WINDOW_BANKS = 8;
  localparam int WINDOW_WORD_PIXELS = 8;

  // Reference memory: ten row slots of six 256-bit words
  localparam int REFERENCE_SLOTS = 10;
  localparam int REFERENCE_WORDS = 6;
  localparam int REFERENCE_WORD_PIXELS = 32;

endpackage
