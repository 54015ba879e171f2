// Phase straps and the cosine and sine of the tile's test phase, all registered
module bps_phase_table
  import bps_pkg::*;
#(
  localparam int COEFFICIENT_BITS = 9
) (
  input  logic                               clk,
  input  logic [PHASE_BITS-1:0]              phase_index,

  output logic [PHASE_BITS-1:0]              phase,
  output logic [COEFFICIENT_BITS-2:0]        cosine,
  output logic signed [COEFFICIENT_BITS-1:0] sine
);

  localparam int ENTRIES = 2 ** PHASE_BITS;

  // The cosine is at least 91 over the quarter turn, so its sign bit is dropped
  typedef logic [COEFFICIENT_BITS-2:0] cosine_t;
  typedef logic signed [COEFFICIENT_BITS-1:0] sine_t;

  // round(128 cos), round(128 sin) of (k - PHASES/2) * 90 / PHASES degrees
  // Entries at and above PHASES hold the zero phase (128, 0).
  localparam cosine_t COSINE_12 [ENTRIES] = '{
    91, 102, 111, 118, 124, 127, 128, 127, 124, 118, 111, 102,
    128, 128, 128, 128
  };
  localparam sine_t SINE_12 [ENTRIES] = '{
    -91, -78, -64, -49, -33, -17, 0, 17, 33, 49, 64, 78,
    0, 0, 0, 0
  };

  localparam cosine_t COSINE_14 [ENTRIES] = '{
    91, 100, 108, 115, 121, 125, 127, 128, 127, 125, 121, 115, 108, 100,
    128, 128
  };
  localparam sine_t SINE_14 [ENTRIES] = '{
    -91, -80, -68, -56, -42, -28, -14, 0, 14, 28, 42, 56, 68, 80,
    0, 0
  };

  localparam cosine_t COSINE_16 [ENTRIES] = '{
    91, 99, 106, 113, 118, 122, 126, 127, 128, 127, 126, 122, 118, 113, 106, 99
  };
  localparam sine_t SINE_16 [ENTRIES] = '{
    -91, -81, -71, -60, -49, -37, -25, -13, 0, 13, 25, 37, 49, 60, 71, 81
  };

  // The straps are static, so these registers load every cycle and have no
  // reset. A reset value would still be in C and S when the first block after
  // the reset reaches the rotator.
  always_ff @(posedge clk) begin
    phase <= phase_index;
  end

  always_ff @(posedge clk) begin
    case (PHASES)
      12: begin
        cosine <= COSINE_12[phase];
        sine <= SINE_12[phase];
      end
      14: begin
        cosine <= COSINE_14[phase];
        sine <= SINE_14[phase];
      end
      default: begin
        cosine <= COSINE_16[phase];
        sine <= SINE_16[phase];
      end
    endcase
  end

endmodule
