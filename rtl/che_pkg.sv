// ---------------------------------------------------------------------------
// che_pkg.sv
// Shared sizes, formats and phase codes
// ---------------------------------------------------------------------------
package che_pkg;

  // Block size
  localparam int N_PART      = 8;
  localparam int N_ANT       = 4;
  localparam int N_PRB_MAX   = 273;
  localparam int N_RE_MAX    = 1638;
  localparam int FFT_POINTS  = 2048;
  localparam int PROFILE_BINS = 256;
  localparam int WINDOW_BINS = 128;

  // Sample formats
  localparam int SAMPLE_BITS  = 16;
  localparam int PROFILE_BITS = 15;
  localparam int POWER_BITS   = 24;
  localparam int MANTISSA_BITS = 15;

  // Slot timing
  localparam int SLOT_CYCLES = 675000;

  // Tap flags return this many cycles after the power beat, at the partition ports
  localparam int TAP_LATENCY = 7;

  // Residual beats of PH_Q are paced at one every Q_BEAT_CYCLES cycles
  localparam int Q_BEAT_CYCLES = 5;

  // Lanes per partition (accepted 1 to 3); the sequencer reads the same value
  localparam int N_LANES_DEFAULT = 1;

  // Phase codes of the job interface
  typedef enum logic [3:0] {
    PH_IDLE = 4'd0,
    PH_P    = 4'd1,
    PH_F    = 4'd2,
    PH_S    = 4'd3,
    PH_R    = 4'd4,
    PH_Q    = 4'd5,
    PH_C    = 4'd6,
    PH_O    = 4'd7,
    PH_E    = 4'd8,
    PH_W    = 4'd9,
    PH_BIST = 4'd10
  } phase_e;

endpackage
