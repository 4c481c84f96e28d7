// Frame schedule of the attention partition
package partition_pkg;

  // A phase is the frame cycle that a flop loaded now shows at the pins,
  // so requests are decided in the phase of their slot.
  localparam int LANES = attn_pkg::LANES;
  localparam int SLOT_CYCLES = attn_pkg::SLOT_CYCLES;
  localparam int SLOT_SHIFT = $clog2(SLOT_CYCLES);
  localparam int FRAME_CYCLES = attn_pkg::FRAME_SLOTS * SLOT_CYCLES;
  localparam int PHASE_WIDTH = $clog2(FRAME_CYCLES);

  // bank word in the input register, phases after its request
  localparam int WORD_ARRIVAL = attn_pkg::KV_READ_LATENCY + 2;

  // query read request, phases after the K request it serves
  localparam int QUERY_READ_DELAY = WORD_ARRIVAL - 2;

  // Word register to finished dot product in score_array. It must stay even,
  // because the score step owns the shared units on phases of the parity of
  // WORD_ARRIVAL and the value step the others.
  localparam int SCORE_LANE_STAGES = 6;

  // Key j of a row has its dot product in phase 4 * SLOT_CYCLES * (j + 1) + DOT_OFFSET.
  localparam int DOT_OFFSET = WORD_ARRIVAL + SCORE_LANE_STAGES;

  // Value frame: window w of a row is copied aside in phase
  // SLOT_CYCLES * (16 * w + 16) + VALUE_HOLD, and the row copy for its
  // O updates is taken just after the last window of the previous row.
  localparam int VALUE_P_LOAD = WORD_ARRIVAL - 1;
  localparam int VALUE_HOLD = WORD_ARRIVAL + 3;
  localparam int VALUE_ROW_LOAD = VALUE_HOLD + 1;

  // The value step takes the converter and multipliers on phases of this
  // parity and the adder on the others. The score and softmax steps take the
  // rest, so the dot products must land on the other parity.
  localparam int VALUE_PARITY = VALUE_HOLD % 2;

  // The last score of a row leaves the multiplier in this phase of the next
  // frame, and the softmax starts on a phase of the value parity.
  localparam int SCORE_LAST = DOT_OFFSET + fp_pkg::CVT_LATENCY + fp_pkg::MUL_LATENCY;
  localparam int SOFTMAX_START = SCORE_LAST + 1 + ((SCORE_LAST + 1 + VALUE_PARITY) % 2);

  // fp_from_fixed runs with 33 fraction bits, and other formats add to the exponent
  localparam int CONVERT_FRAC = 33;

  // Result beats in flight and buffered. The drain issues a beat every two
  // cycles and a beat holds its credit for eight, which four would just cover
  // if the issue slots lined up with the returns. They do not, so we keep five.
  localparam int RESULT_DEPTH = 5;

endpackage
