// Foreshore-PBR shared parameters and constants
package pbr_pkg;

  // lane count, set after the first synthesis and placement
  localparam int LANES = 2;

  localparam int VERSION = 1;

  // procedure geometry
  localparam int PATHS = 4;
  localparam int CHANNELS = 79;
  localparam int SLOT_WORDS = 80;
  localparam int TONE_SLOTS = 6;
  localparam int REFL_SLOTS = 3;
  localparam int HOP_SEQUENCES = 8;
  localparam int HOP_STEPS = 128;
  localparam int FFT_POINTS = 128;
  localparam int ORDER = 8;
  localparam int SNAPSHOTS = 72;
  localparam int COV_ENTRIES = 36;
  localparam int COLUMNS = 4;
  localparam int ROUNDS = 16;
  localparam int SCAN_POINTS = 128;

  // tone word fields
  localparam int TONE_BITS = 80;

  // result word types, bits 63:60
  localparam logic [3:0] RES_HEADER = 4'h1;
  localparam logic [3:0] RES_PATH = 4'h2;
  localparam logic [3:0] RES_REJECT = 4'h3;
  localparam logic [3:0] RES_ABORT = 4'h4;

  // reject reason bits
  localparam int REASON_BITS = 6;
  localparam int REASON_CHANNEL = 0;
  localparam int REASON_HOP = 1;
  localparam int REASON_DUPLICATE = 2;
  localparam int REASON_AMPLITUDE = 3;
  localparam int REASON_SLOPE = 4;
  localparam int REASON_REPLAY = 5;

endpackage
