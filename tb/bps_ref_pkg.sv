// Cycle-accurate reference model of the demapper for the testbenches
package bps_ref_pkg;
  import bps_pkg::*;

  // Phase tables
  localparam int COS_16 [16] = '{91, 99, 106, 113, 118, 122, 126, 127, 128, 127, 126, 122, 118, 113, 106, 99};
  localparam int SIN_16 [16] = '{-91, -81, -71, -60, -49, -37, -25, -13, 0, 13, 25, 37, 49, 60, 71, 81};
  localparam int COS_14 [14] = '{91, 100, 108, 115, 121, 125, 127, 128, 127, 125, 121, 115, 108, 100};
  localparam int SIN_14 [14] = '{-91, -80, -68, -56, -42, -28, -14, 0, 14, 28, 42, 56, 68, 80};
  localparam int COS_12 [12] = '{91, 102, 111, 118, 124, 127, 128, 127, 124, 118, 111, 102};
  localparam int SIN_12 [12] = '{-91, -78, -64, -49, -33, -17, 0, 17, 33, 49, 64, 78};

  localparam int DEFAULT_WEIGHT [WEIGHTS] = '{2, 4, 6, 7, 8, 9, 10, 11, 12, 12, 13, 13, 14, 14, 15, 15};
  localparam int DEFAULT_SHIFT = 6;
  localparam bit DEFAULT_UNWRAP = 1'b1;

  // Ring commands, addresses and status bits
  localparam int CMD_NOP = 8'h00;
  localparam int CMD_WRITE = 8'h01;
  localparam int CMD_READ = 8'h02;
  localparam int CMD_COMMIT = 8'h03;
  localparam int CMD_SNAPSHOT = 8'h04;

  localparam int ADDR_CONTROL = 8'h08;
  localparam int ADDR_SLIP_LOW = 8'h10;
  localparam int ADDR_SLIP_HIGH = 8'h11;
  localparam int ADDR_SATURATION_LOW = 8'h12;
  localparam int ADDR_SATURATION_HIGH = 8'h13;
  localparam int ADDR_FLAGS = 8'h14;
  localparam int ADDR_MAIN_CUT = 8'h15;

  localparam int STATUS_DONE = 8'h01;
  localparam int STATUS_REFUSED_RESET = 8'h02;
  localparam int STATUS_REFUSED_BUSY = 8'h04;
  localparam int STATUS_BAD = 8'h08;
  localparam int STATUS_CUT = 8'h10;

  localparam int FLAG_COMMIT_CUT = 8'h01;
  localparam int FLAG_SNAPSHOT_CUT = 8'h02;
  localparam int FLAG_MAIN_RESET = 8'h04;
  localparam int FLAG_COMMIT_BUSY = 8'h08;
  localparam int FLAG_SNAPSHOT_BUSY = 8'h10;

  typedef enum int {HS_IDLE, HS_REQ, HS_RELEASE, HS_DRAIN} handshake_state_t;

  // Arithmetic helpers
  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int phase_cos(int index);
    if (index >= PHASES) return 128;
    case (PHASES)
      16: return COS_16[index];
      14: return COS_14[index];
      12: return COS_12[index];
      default: return int'($floor(128.0 * $cos((index - PHASES / 2) * 3.14159265358979 / 2.0 / PHASES) + 0.5));
    endcase
  endfunction

  function automatic int phase_sin(int index);
    if (index >= PHASES) return 0;
    case (PHASES)
      16: return SIN_16[index];
      14: return SIN_14[index];
      12: return SIN_12[index];
      default: return int'($floor(128.0 * $sin((index - PHASES / 2) * 3.14159265358979 / 2.0 / PHASES) + 0.5));
    endcase
  endfunction

  // Sample fields
  function automatic int lane_i(logic [BLOCK_BITS-1:0] block, int lane);
    logic signed [SAMPLE_BITS-1:0] value;
    value = block[lane*SYMBOL_BITS +: SAMPLE_BITS];
    return int'(value);
  endfunction

  function automatic int lane_q(logic [BLOCK_BITS-1:0] block, int lane);
    logic signed [SAMPLE_BITS-1:0] value;
    value = block[lane*SYMBOL_BITS+SAMPLE_BITS +: SAMPLE_BITS];
    return int'(value);
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] pack_symbol(int i, int q);
    logic [SAMPLE_BITS-1:0] field_i;
    logic [SAMPLE_BITS-1:0] field_q;
    field_i = SAMPLE_BITS'(i);
    field_q = SAMPLE_BITS'(q);
    return {field_q, field_i};
  endfunction

  // Rotation by minus theta
  function automatic void rotate(input int i, input int q, input int cosine, input int sine,
                                 output int rotated_i, output int rotated_q);
    rotated_i = saturate((i * cosine + q * sine + 64) >>> 7, -64, 63);
    rotated_q = saturate((q * cosine - i * sine + 64) >>> 7, -64, 63);
  endfunction

  // Slicer and distance
  function automatic int slice_level(int x);
    if (x >= 32) return 48;
    if (x >= 0) return 16;
    if (x >= -32) return -16;
    return -48;
  endfunction

  function automatic int distance(int i, int q);
    int error_i;
    int error_q;
    error_i = i - slice_level(i);
    error_q = q - slice_level(q);
    return error_i * error_i + error_q * error_q;
  endfunction

  // Window metric from the distances of blocks b-2 .. b+2
  function automatic int window_metric(int lane, int d_before2 [LANES], int d_before1 [LANES],
                                       int d_block [LANES], int d_after1 [LANES], int d_after2 [LANES]);
    int sum;
    sum = 0;
    for (int s = lane; s < LANES; s++) sum += d_before2[s];
    for (int s = 0; s < LANES; s++) sum += d_before1[s] + d_block[s] + d_after1[s];
    for (int s = 0; s < lane; s++) sum += d_after2[s];
    return sum;
  endfunction

  // Quadrant derotation and LLRs
  function automatic int negate(int x);
    return (x == -64) ? 63 : -x;
  endfunction

  function automatic void derotate(input int i, input int q, input int count,
                                   output int out_i, output int out_q);
    case (count & 3)
      0: begin out_i = i;         out_q = q;         end
      1: begin out_i = q;         out_q = negate(i); end
      2: begin out_i = negate(i); out_q = negate(q); end
      default: begin out_i = negate(q); out_q = i; end
    endcase
  endfunction

  function automatic int llr_sign_bit(int x);
    if (x > 32) return 2 * x - 32;
    if (x < -32) return 2 * x + 32;
    return x;
  endfunction

  function automatic int llr_magnitude_bit(int x);
    return 32 - ((x < 0) ? -x : x);
  endfunction

  function automatic int scale_llr(input int raw, input int weight, output bit clamped);
    int value;
    value = (raw * weight + 8) >>> 4;
    clamped = (value < -31) || (value > 31);
    return saturate(value, -31, 31);
  endfunction

  // Stimulus helpers
  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real gaussian(real sigma);
    real radius;
    radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
    return sigma * radius * $cos(2.0 * 3.14159265358979 * uniform());
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int qam_level(int bits);
    case (bits & 3)
      0: return 16;
      1: return 48;
      2: return -16;
      default: return -48;
    endcase
  endfunction

  function automatic int quantize(real value);
    return saturate(int'($floor(value + 0.5)), -64, 63);
  endfunction

  // Eight 16-QAM symbols turned by angle (radians), with noise; bits[s] holds {Q bits, I bits}
  function automatic logic [BLOCK_BITS-1:0] qam_block(real angle, real angle_step, real sigma, real scale,
                                                       output int bits [LANES]);
    logic [BLOCK_BITS-1:0] block;
    real i;
    real q;
    real phase;
    for (int s = 0; s < LANES; s++) begin
      bits[s] = int'($urandom % 16);
      i = scale * qam_level(bits[s] & 3);
      q = scale * qam_level(bits[s] >> 2);
      phase = angle + s * angle_step;
      block[s*SYMBOL_BITS +: SYMBOL_BITS] =
        pack_symbol(quantize(i * $cos(phase) - q * $sin(phase) + gaussian(sigma)),
                    quantize(i * $sin(phase) + q * $cos(phase) + gaussian(sigma)));
    end
    return block;
  endfunction

  function automatic logic [BLOCK_BITS-1:0] random_block();
    logic [BLOCK_BITS-1:0] block;
    for (int s = 0; s < LANES; s++) block[s*SYMBOL_BITS +: SYMBOL_BITS] = SYMBOL_BITS'($urandom);
    return block;
  endfunction

  // Every lane from the extremes -64, -63, 0, 62, 63
  function automatic logic [BLOCK_BITS-1:0] extreme_block();
    int corner [5] = '{-64, -63, 0, 62, 63};
    logic [BLOCK_BITS-1:0] block;
    for (int s = 0; s < LANES; s++)
      block[s*SYMBOL_BITS +: SYMBOL_BITS] = pack_symbol(corner[$urandom % 5], corner[$urandom % 5]);
    return block;
  endfunction

  // One tile, at the level of its registers
  class tile_model;
    // West and north inputs, set before step()
    bit feed_valid_in;
    logic [BLOCK_BITS-1:0] feed_data_in;
    bit rst_in;
    int phase_index;
    int best_metric_in [LANES];
    int second_metric_in [LANES];
    int best_phase_in [LANES];
    logic [SYMBOL_BITS-1:0] best_symbol_in [LANES];

    // Strap and table registers
    bit rst_q;
    int phase_q;
    int cosine_q;
    int sine_q;

    // Feed register
    bit feed_valid;
    logic [BLOCK_BITS-1:0] feed_data;

    // Tile cycles 1 to 7
    bit stage_valid [8];
    int stage_i [8][LANES];
    int stage_q [8][LANES];
    int stage_d [8][LANES];
    int stage_metric [8][LANES];

    // Select register
    bit best_valid;
    int best_metric [LANES];
    int second_metric [LANES];
    int best_phase [LANES];
    logic [SYMBOL_BITS-1:0] best_symbol [LANES];

    // Outputs are defined once a reset edge has passed
    bit known;

    function new();
      feed_valid_in = 0;
      feed_data_in = '0;
      rst_in = 0;
      phase_index = 0;
      rst_q = 0;
      phase_q = 0;
      cosine_q = 128;
      sine_q = 0;
      known = 0;
      for (int s = 0; s < LANES; s++) begin
        best_metric_in[s] = METRIC_NONE;
        second_metric_in[s] = METRIC_NONE;
        best_phase_in[s] = 0;
        best_symbol_in[s] = '0;
      end
      clear();
    endfunction

    function void clear();
      feed_valid = 0;
      feed_data = '0;
      best_valid = 0;
      for (int j = 0; j < 8; j++) begin
        stage_valid[j] = 0;
        for (int s = 0; s < LANES; s++) begin
          stage_i[j][s] = 0;
          stage_q[j][s] = 0;
          stage_d[j][s] = 0;
          stage_metric[j][s] = 0;
        end
      end
      for (int s = 0; s < LANES; s++) begin
        best_metric[s] = 0;
        second_metric[s] = 0;
        best_phase[s] = 0;
        best_symbol[s] = '0;
      end
    endfunction

    // Own metric of a lane, as the next edge will select it
    function int metric_at_select(int lane);
      return stage_metric[7][lane];
    endfunction

    function void step();
      int metric [LANES];

      if (rst_q) begin
        clear();
        known = 1;
      end else begin
        // Select
        best_valid = stage_valid[7];
        if (stage_valid[7]) begin
          for (int s = 0; s < LANES; s++) begin
            if (stage_metric[7][s] < best_metric_in[s]) begin
              best_metric[s] = stage_metric[7][s];
              best_phase[s] = phase_q;
              best_symbol[s] = pack_symbol(stage_i[7][s], stage_q[7][s]);
              second_metric[s] = best_metric_in[s];
            end else begin
              best_metric[s] = best_metric_in[s];
              best_phase[s] = best_phase_in[s];
              best_symbol[s] = best_symbol_in[s];
              second_metric[s] = minimum(second_metric_in[s], stage_metric[7][s]);
            end
          end
        end

        // Window of the block at tile cycle 5, with blocks b+2 .. b-2 at cycles 3 .. 7
        for (int s = 0; s < LANES; s++)
          metric[s] = window_metric(s, stage_d[7], stage_d[6], stage_d[5], stage_d[4], stage_d[3]);

        // Shift tile cycles 2 to 7
        for (int j = 7; j >= 2; j--) begin
          stage_valid[j] = stage_valid[j-1];
          stage_i[j] = stage_i[j-1];
          stage_q[j] = stage_q[j-1];
          stage_d[j] = stage_d[j-1];
          stage_metric[j] = stage_metric[j-1];
        end
        stage_metric[6] = metric;

        // Rotate and slice the feed register
        stage_valid[1] = feed_valid;
        for (int s = 0; s < LANES; s++) begin
          rotate(lane_i(feed_data, s), lane_q(feed_data, s), cosine_q, sine_q, stage_i[1][s], stage_q[1][s]);
          stage_d[1][s] = feed_valid ? distance(stage_i[1][s], stage_q[1][s]) : 0;
        end

        // Feed register
        feed_valid = feed_valid_in;
        if (feed_valid_in) feed_data = feed_data_in;
      end

      cosine_q = phase_cos(phase_q);
      sine_q = phase_sin(phase_q);
      phase_q = phase_index;
      rst_q = rst_in;
    endfunction

    // Packed outputs
    function logic [LANES*METRIC_BITS-1:0] best_metric_vector();
      logic [LANES*METRIC_BITS-1:0] vector;
      for (int s = 0; s < LANES; s++) vector[s*METRIC_BITS +: METRIC_BITS] = METRIC_BITS'(best_metric[s]);
      return vector;
    endfunction

    function logic [LANES*METRIC_BITS-1:0] second_metric_vector();
      logic [LANES*METRIC_BITS-1:0] vector;
      for (int s = 0; s < LANES; s++) vector[s*METRIC_BITS +: METRIC_BITS] = METRIC_BITS'(second_metric[s]);
      return vector;
    endfunction

    function logic [LANES*PHASE_BITS-1:0] best_phase_vector();
      logic [LANES*PHASE_BITS-1:0] vector;
      for (int s = 0; s < LANES; s++) vector[s*PHASE_BITS +: PHASE_BITS] = PHASE_BITS'(best_phase[s]);
      return vector;
    endfunction

    function logic [BLOCK_BITS-1:0] best_symbol_vector();
      logic [BLOCK_BITS-1:0] vector;
      for (int s = 0; s < LANES; s++) vector[s*SYMBOL_BITS +: SYMBOL_BITS] = best_symbol[s];
      return vector;
    endfunction

    // Chain inputs from packed vectors
    function void set_chain(logic [LANES*METRIC_BITS-1:0] best, logic [LANES*METRIC_BITS-1:0] second,
                            logic [LANES*PHASE_BITS-1:0] phase, logic [BLOCK_BITS-1:0] symbol);
      for (int s = 0; s < LANES; s++) begin
        best_metric_in[s] = int'(best[s*METRIC_BITS +: METRIC_BITS]);
        second_metric_in[s] = int'(second[s*METRIC_BITS +: METRIC_BITS]);
        best_phase_in[s] = int'(phase[s*PHASE_BITS +: PHASE_BITS]);
        best_symbol_in[s] = symbol[s*SYMBOL_BITS +: SYMBOL_BITS];
      end
    endfunction

    // Chain inputs from the tile to the west
    function void follow(tile_model west);
      feed_valid_in = west.feed_valid;
      feed_data_in = west.feed_data;
      rst_in = west.rst_q;
      best_metric_in = west.best_metric;
      second_metric_in = west.second_metric;
      best_phase_in = west.best_phase;
      best_symbol_in = west.best_symbol;
    endfunction
  endclass

  // One ring node with its shadow, flags, handshakes and snapshot
  class ring_node_model;
    // Inputs, set before step(), and rst_n at the pin, set before step_fall()
    bit ring_rst_n;
    bit main_rst_n;
    bit in_valid;
    int in_data;
    bit main_rst;
    bit commit_ack;
    bit snapshot_ack;
    int hold_slip;
    int hold_saturation;
    bit hold_cut;

    // Reset synchronizer and crossings, no reset
    bit reset_first;
    bit reset_second;
    bit main_reset_first;
    bit main_reset_sync;
    bit main_rst_n_fall;
    bit main_rst_n_sync;
    bit commit_ack_first;
    bit commit_ack_sync;
    bit snapshot_ack_first;
    bit snapshot_ack_sync;

    // Node
    bit out_valid;
    int out_data;
    bit armed;
    int position;
    bit target;
    int command;
    int address;
    int data_byte;

    // Shadow and status
    int shadow_weight [WEIGHTS];
    int shadow_shift;
    bit shadow_unwrap;
    bit commit_cut;
    bit snapshot_cut;
    handshake_state_t commit_state;
    handshake_state_t snapshot_state;
    int snapshot_slip;
    int snapshot_saturation;
    bit snapshot_main_cut;

    // Ring reset met by a busy handshake, and the two delayed copies of the reset, which have no reset
    bit ring_reset_cut;
    bit rst_previous;
    bit rst_older;

    // Commit transfer register, no reset
    int transfer_weight [WEIGHTS];
    int transfer_shift;
    bit transfer_unwrap;

    bit known;

    // Per-edge results of the node
    bit commit_accept;
    bit snapshot_accept;
    bit commit_cut_set;
    bit snapshot_cut_set;
    int cut_collisions;

    function new();
      ring_rst_n = 0;
      main_rst_n = 0;
      in_valid = 0;
      in_data = 0;
      main_rst = 0;
      commit_ack = 0;
      snapshot_ack = 0;
      hold_slip = 0;
      hold_saturation = 0;
      hold_cut = 0;
      reset_first = 0;
      reset_second = 0;
      main_reset_first = 0;
      main_reset_sync = 0;
      main_rst_n_fall = 0;
      main_rst_n_sync = 0;
      commit_ack_first = 0;
      commit_ack_sync = 0;
      snapshot_ack_first = 0;
      snapshot_ack_sync = 0;
      for (int w = 0; w < WEIGHTS; w++) transfer_weight[w] = DEFAULT_WEIGHT[w];
      transfer_shift = DEFAULT_SHIFT;
      transfer_unwrap = DEFAULT_UNWRAP;
      // As after a long ring reset, so that the first edge loads no cut
      ring_reset_cut = 0;
      rst_previous = 1;
      rst_older = 1;
      known = 0;
      cut_collisions = 0;
      clear();
    endfunction

    function void clear();
      out_valid = 0;
      out_data = 0;
      armed = 0;
      position = 0;
      target = 0;
      command = 0;
      address = 0;
      data_byte = 0;
      for (int w = 0; w < WEIGHTS; w++) shadow_weight[w] = DEFAULT_WEIGHT[w];
      shadow_shift = DEFAULT_SHIFT;
      shadow_unwrap = DEFAULT_UNWRAP;
      commit_cut = 0;
      snapshot_cut = 0;
      commit_state = HS_DRAIN;
      snapshot_state = HS_DRAIN;
      snapshot_slip = 0;
      snapshot_saturation = 0;
      snapshot_main_cut = 0;
    endfunction

    // Synchronous ring reset as the ring registers see it
    function bit ring_rst();
      return !reset_second;
    endfunction

    function bit commit_req();
      return commit_state == HS_REQ;
    endfunction

    function bit snapshot_req();
      return snapshot_state == HS_REQ;
    endfunction

    function bit commit_busy();
      return (commit_state != HS_IDLE) || commit_ack_sync;
    endfunction

    function bit snapshot_busy();
      return (snapshot_state != HS_IDLE) || snapshot_ack_sync;
    endfunction

    // Main domain in reset as the node sees it: rst_n sampled low, or the east reset synchronized
    function bit main_reset_seen();
      return !main_rst_n_sync || main_reset_sync;
    endfunction

    function int flags();
      return (commit_cut ? FLAG_COMMIT_CUT : 0) | (snapshot_cut ? FLAG_SNAPSHOT_CUT : 0) |
             (main_reset_seen() ? FLAG_MAIN_RESET : 0) | (commit_busy() ? FLAG_COMMIT_BUSY : 0) |
             (snapshot_busy() ? FLAG_SNAPSHOT_BUSY : 0);
    endfunction

    function bit readable(int addr);
      return (addr <= ADDR_CONTROL) || (addr >= ADDR_SLIP_LOW && addr <= ADDR_MAIN_CUT);
    endfunction

    function int read_register(int addr);
      if (addr < 8) return (shadow_weight[2*addr+1] << 4) | shadow_weight[2*addr];
      case (addr)
        ADDR_CONTROL: return (shadow_unwrap << 4) | shadow_shift;
        ADDR_SLIP_LOW: return snapshot_slip & 8'hff;
        ADDR_SLIP_HIGH: return (snapshot_slip >> 8) & 8'hff;
        ADDR_SATURATION_LOW: return snapshot_saturation & 8'hff;
        ADDR_SATURATION_HIGH: return (snapshot_saturation >> 8) & 8'hff;
        ADDR_FLAGS: return flags();
        ADDR_MAIN_CUT: return snapshot_main_cut;
        default: return 0;
      endcase
    endfunction

    // Command at byte 4 of a frame addressed to this node
    function int execute(int data);
      int status;
      status = STATUS_DONE;
      case (command)
        CMD_NOP: ;
        CMD_WRITE: begin
          if (address < 8) begin
            shadow_weight[2*address] = data & 4'hf;
            shadow_weight[2*address+1] = (data >> 4) & 4'hf;
          end else if (address == ADDR_CONTROL) begin
            shadow_shift = data & 4'hf;
            shadow_unwrap = data[4];
          end else if (address == ADDR_FLAGS) begin
            if (data[0]) commit_cut = 0;
            if (data[1]) snapshot_cut = 0;
            if ((data[0] && commit_cut_set) || (data[1] && snapshot_cut_set)) cut_collisions++;
          end else begin
            status |= STATUS_BAD;
          end
        end
        CMD_READ: if (!readable(address)) status |= STATUS_BAD;
        CMD_COMMIT: begin
          if (main_reset_seen()) status |= STATUS_REFUSED_RESET;
          else if (commit_busy()) status |= STATUS_REFUSED_BUSY;
          else begin
            transfer_weight = shadow_weight;
            transfer_shift = shadow_shift;
            transfer_unwrap = shadow_unwrap;
            commit_accept = 1;
          end
        end
        CMD_SNAPSHOT: begin
          if (main_reset_seen()) status |= STATUS_REFUSED_RESET;
          else if (snapshot_busy()) status |= STATUS_REFUSED_BUSY;
          else snapshot_accept = 1;
        end
        default: status |= STATUS_BAD;
      endcase
      // A cut set in the same edge wins over a write-one-to-clear
      if (commit_cut || snapshot_cut || commit_cut_set || snapshot_cut_set) status |= STATUS_CUT;
      return status;
    endfunction

    function void step();
      bit in_reset;
      bit old_main_reset;
      bit old_commit_ack;
      bit old_snapshot_ack;
      handshake_state_t commit_next;
      handshake_state_t snapshot_next;
      bit snapshot_load;
      int forward;

      in_reset = ring_rst();
      old_main_reset = main_reset_sync;
      old_commit_ack = commit_ack_sync;
      old_snapshot_ack = snapshot_ack_sync;

      // Ring reset met by a busy handshake: loaded at the first edge of the reset, held for two
      // ring cycles, and cleared at once by a release
      if (!in_reset || rst_older) ring_reset_cut = 0;
      else if (!rst_previous) ring_reset_cut = commit_busy() || snapshot_busy();
      rst_older = rst_previous;
      rst_previous = in_reset;

      if (in_reset) begin
        clear();
        known = 1;
      end else begin
        // Handshakes, from the state before this edge
        commit_next = commit_state;
        commit_cut_set = 0;
        case (commit_state)
          HS_REQ:
            if (old_main_reset) begin commit_next = HS_DRAIN; commit_cut_set = 1; end
            else if (old_commit_ack) commit_next = HS_RELEASE;
          HS_RELEASE:
            if (old_main_reset) begin commit_next = HS_DRAIN; commit_cut_set = 1; end
            else if (!old_commit_ack) commit_next = HS_IDLE;
          HS_DRAIN:
            if (!old_commit_ack) commit_next = HS_IDLE;
          default: ;
        endcase

        snapshot_next = snapshot_state;
        snapshot_cut_set = 0;
        snapshot_load = 0;
        case (snapshot_state)
          HS_REQ:
            if (old_main_reset) begin snapshot_next = HS_DRAIN; snapshot_cut_set = 1; end
            else if (old_snapshot_ack) begin snapshot_next = HS_RELEASE; snapshot_load = 1; end
          HS_RELEASE:
            if (old_main_reset) begin snapshot_next = HS_DRAIN; snapshot_cut_set = 1; end
            else if (!old_snapshot_ack) snapshot_next = HS_IDLE;
          HS_DRAIN:
            if (!old_snapshot_ack) snapshot_next = HS_IDLE;
          default: ;
        endcase

        // Node, with the command executed against the state before this edge
        commit_accept = 0;
        snapshot_accept = 0;
        if (armed && in_valid) begin
          forward = in_data;
          case (position)
            0: begin
              forward = (in_data - 1) & 8'hff;
              target = (in_data == 0);
            end
            1: command = in_data;
            2: address = in_data;
            3: begin
              data_byte = in_data;
              if (target && command == CMD_READ) forward = read_register(address);
            end
            4: if (target) forward = execute(data_byte);
            default: ;
          endcase
          out_valid = 1;
          out_data = forward;
        end else begin
          out_valid = 0;
          out_data = 0;
        end

        commit_state = commit_accept ? HS_REQ : commit_next;
        snapshot_state = snapshot_accept ? HS_REQ : snapshot_next;
        if (commit_cut_set) commit_cut = 1;
        if (snapshot_cut_set) snapshot_cut = 1;
        if (snapshot_load) begin
          snapshot_slip = hold_slip;
          snapshot_saturation = hold_saturation;
          snapshot_main_cut = hold_cut;
        end

        if (in_valid) position = minimum(position + 1, 5);
        else position = 0;
        if (!in_valid) armed = 1;
      end

      // Crossings and the reset synchronizer
      main_reset_sync = main_reset_first;
      main_reset_first = main_rst;
      main_rst_n_sync = main_rst_n_fall;
      commit_ack_sync = commit_ack_first;
      commit_ack_first = commit_ack;
      snapshot_ack_sync = snapshot_ack_first;
      snapshot_ack_first = snapshot_ack;
      reset_second = reset_first;
      reset_first = ring_rst_n;
    endfunction

    // Falling ring clock edge: first stage of the rst_n synchronizer
    function void step_fall();
      main_rst_n_fall = main_rst_n;
    endfunction
  endclass

  // Whole demapper: input stage, row of tiles, east units and the ring node
  class demapper_model;
    tile_model tiles [PHASES];
    ring_node_model ring;

    // Main inputs, set before step_main()
    bit rst_n;
    bit in_valid;
    logic [BLOCK_BITS-1:0] in_data;

    // Input stage
    bit reset_first;
    bit reset_second;
    bit input_valid;
    logic [BLOCK_BITS-1:0] input_data;
    bit west_rst_q;

    // East reset
    bit east_rst;

    // Unwrapper
    bit unwrap_valid;
    int unwrap_count [LANES];
    logic [SYMBOL_BITS-1:0] unwrap_symbol [LANES];
    int unwrap_best [LANES];
    int unwrap_second [LANES];
    int carry;
    int reference_index;
    bit reference_valid;
    int slip_count;

    // LLR unit
    bit llr_valid;
    int llr_raw [LANES][LLRS_PER_SYMBOL];
    int llr_weight [LANES];
    bit out_valid;
    logic [LLR_BLOCK_BITS-1:0] out_llr;
    int saturation_count;

    // Active configuration
    int active_weight [WEIGHTS];
    int active_shift;
    bit active_unwrap;

    // Main side of the crossings
    bit commit_req_first;
    bit commit_req_sync;
    bit snapshot_req_first;
    bit snapshot_req_sync;
    bit ring_reset_first;
    bit ring_reset_sync;
    bit ring_reset_cut_first;
    bit ring_reset_cut_sync;
    bit commit_req_prev;
    bit snapshot_req_prev;
    bit commit_ack;
    bit snapshot_ack;
    bit main_cut;
    int hold_slip;
    int hold_saturation;
    bit hold_cut;

    bit known;
    int commit_loads;
    int snapshot_loads;
    int unwrap_steps;
    int reference_steps;

    function new();
      for (int k = 0; k < PHASES; k++) begin
        tiles[k] = new();
        tiles[k].phase_index = k;
        tiles[k].phase_q = k;
        tiles[k].cosine_q = phase_cos(k);
        tiles[k].sine_q = phase_sin(k);
      end
      ring = new();
      rst_n = 0;
      in_valid = 0;
      in_data = '0;
      reset_first = 0;
      reset_second = 0;
      commit_req_first = 0;
      commit_req_sync = 0;
      snapshot_req_first = 0;
      snapshot_req_sync = 0;
      ring_reset_first = 0;
      ring_reset_sync = 0;
      ring_reset_cut_first = 0;
      ring_reset_cut_sync = 0;
      hold_slip = 0;
      hold_saturation = 0;
      hold_cut = 0;
      known = 0;
      commit_loads = 0;
      snapshot_loads = 0;
      unwrap_steps = 0;
      reference_steps = 0;
      clear_west();
      clear_east();
    endfunction

    function void clear_west();
      input_valid = 0;
      input_data = '0;
      west_rst_q = 0;
      east_rst = 0;
    endfunction

    function void clear_east();
      unwrap_valid = 0;
      carry = 0;
      reference_index = 0;
      reference_valid = 0;
      slip_count = 0;
      llr_valid = 0;
      out_valid = 0;
      out_llr = '0;
      saturation_count = 0;
      for (int s = 0; s < LANES; s++) begin
        unwrap_count[s] = 0;
        unwrap_symbol[s] = '0;
        unwrap_best[s] = 0;
        unwrap_second[s] = 0;
        llr_weight[s] = 0;
        for (int b = 0; b < LLRS_PER_SYMBOL; b++) llr_raw[s][b] = 0;
      end
      for (int w = 0; w < WEIGHTS; w++) active_weight[w] = DEFAULT_WEIGHT[w];
      active_shift = DEFAULT_SHIFT;
      active_unwrap = DEFAULT_UNWRAP;
      commit_req_prev = 1;
      snapshot_req_prev = 1;
      commit_ack = 0;
      snapshot_ack = 0;
      main_cut = 0;
    endfunction

    function bit west_rst();
      return !reset_second;
    endfunction

    // Main clock edge
    function void step_main();
      tile_model last;
      bit commit_rise;
      bit snapshot_rise;
      bit any_clamped;
      logic [LANES-1:0] stepped;
      int idx [LANES];
      int previous;
      int delta;
      int sum;
      int x;
      int y;
      int bucket;
      int slip_before;
      int saturation_before;
      bit clamped;
      logic [LLR_BITS-1:0] value;

      last = tiles[PHASES-1];
      slip_before = slip_count;
      saturation_before = saturation_count;

      if (east_rst) begin
        clear_east();
        known = 1;
      end else begin
        // Output register
        out_valid = llr_valid;
        if (llr_valid) begin
          any_clamped = 0;
          for (int s = 0; s < LANES; s++)
            for (int b = 0; b < LLRS_PER_SYMBOL; b++) begin
              value = LLR_BITS'(scale_llr(llr_raw[s][b], llr_weight[s], clamped));
              out_llr[(s*LLRS_PER_SYMBOL+b)*LLR_BITS +: LLR_BITS] = value;
              any_clamped |= clamped;
            end
          if (any_clamped && saturation_count < 16'hffff) saturation_count++;
        end

        // LLR stage 1
        llr_valid = unwrap_valid;
        if (unwrap_valid) begin
          for (int s = 0; s < LANES; s++) begin
            derotate(lane_i(BLOCK_BITS'(unwrap_symbol[s]), 0), lane_q(BLOCK_BITS'(unwrap_symbol[s]), 0),
                     unwrap_count[s], x, y);
            llr_raw[s][0] = llr_sign_bit(x);
            llr_raw[s][1] = llr_magnitude_bit(x);
            llr_raw[s][2] = llr_sign_bit(y);
            llr_raw[s][3] = llr_magnitude_bit(y);
            bucket = minimum(15, (unwrap_second[s] - unwrap_best[s]) >> active_shift);
            llr_weight[s] = active_weight[bucket];
          end
        end

        // Unwrapper
        unwrap_valid = last.best_valid;
        if (last.best_valid) begin
          stepped = '0;
          sum = carry;
          for (int s = 0; s < LANES; s++) idx[s] = last.best_phase[s];
          for (int s = 0; s < LANES; s++) begin
            previous = (s == 0) ? (reference_valid ? reference_index : idx[0]) : idx[s-1];
            delta = idx[s] - previous;
            if (delta > PHASES / 2) begin sum -= 1; stepped[s] = 1; end
            else if (delta < -(PHASES / 2)) begin sum += 1; stepped[s] = 1; end
            unwrap_count[s] = active_unwrap ? (sum & 3) : 0;
            unwrap_symbol[s] = last.best_symbol[s];
            unwrap_best[s] = last.best_metric[s];
            unwrap_second[s] = last.second_metric[s];
          end
          carry = unwrap_count[LANES-1];
          reference_index = idx[LANES-1];
          reference_valid = 1;
          if (stepped != '0) begin
            unwrap_steps++;
            if (slip_count < 16'hffff) slip_count++;
          end
          // Lane 0 alone, against the reference
          if (stepped == LANES'(1)) reference_steps++;
        end

        // Handshakes of the main side
        commit_rise = commit_req_sync && !commit_req_prev;
        snapshot_rise = snapshot_req_sync && !snapshot_req_prev;
        if (snapshot_rise) begin
          hold_slip = slip_before;
          hold_saturation = saturation_before;
          hold_cut = main_cut;
        end
        if (ring_reset_cut_sync ||
            (ring_reset_sync && (commit_req_sync || commit_ack || snapshot_req_sync || snapshot_ack)))
          main_cut = 1;
        else if (snapshot_rise)
          main_cut = 0;
        if (commit_rise) begin
          active_weight = ring.transfer_weight;
          active_shift = ring.transfer_shift;
          active_unwrap = ring.transfer_unwrap;
          commit_loads++;
        end
        if (commit_rise) commit_ack = 1;
        else if (!commit_req_sync) commit_ack = 0;
        if (snapshot_rise) begin
          snapshot_ack = 1;
          snapshot_loads++;
        end else if (!snapshot_req_sync) snapshot_ack = 0;
        commit_req_prev = commit_req_sync;
        snapshot_req_prev = snapshot_req_sync;
      end

      // Row of tiles, east first so that each tile sees its west neighbour before the edge
      east_rst = last.rst_q;
      for (int k = PHASES - 1; k >= 0; k--) begin
        if (k == 0) begin
          tiles[0].feed_valid_in = input_valid;
          tiles[0].feed_data_in = input_data;
          tiles[0].rst_in = west_rst_q;
          for (int s = 0; s < LANES; s++) begin
            tiles[0].best_metric_in[s] = METRIC_NONE;
            tiles[0].second_metric_in[s] = METRIC_NONE;
            tiles[0].best_phase_in[s] = 0;
            tiles[0].best_symbol_in[s] = '0;
          end
        end else begin
          tiles[k].follow(tiles[k-1]);
        end
        tiles[k].step();
      end

      // Input stage
      west_rst_q = west_rst();
      if (west_rst()) begin
        input_valid = 0;
        input_data = '0;
      end else begin
        input_valid = in_valid;
        if (in_valid) input_data = in_data;
      end

      // Synchronizers
      commit_req_sync = commit_req_first;
      commit_req_first = ring.commit_req();
      snapshot_req_sync = snapshot_req_first;
      snapshot_req_first = ring.snapshot_req();
      ring_reset_sync = ring_reset_first;
      ring_reset_first = ring.ring_rst();
      ring_reset_cut_sync = ring_reset_cut_first;
      ring_reset_cut_first = ring.ring_reset_cut;
      reset_second = reset_first;
      reset_first = rst_n;
    endfunction

    // Ring clock edge
    function void step_ring(bit ring_rst_n, bit ring_in_valid, int ring_in_data);
      ring.ring_rst_n = ring_rst_n;
      ring.in_valid = ring_in_valid;
      ring.in_data = ring_in_data;
      ring.main_rst = east_rst;
      ring.commit_ack = commit_ack;
      ring.snapshot_ack = snapshot_ack;
      ring.hold_slip = hold_slip;
      ring.hold_saturation = hold_saturation;
      ring.hold_cut = hold_cut;
      ring.step();
    endfunction

    // Falling ring clock edge, with rst_n as it stands at the pin then
    function void step_ring_fall(bit main_rst_n);
      ring.main_rst_n = main_rst_n;
      ring.step_fall();
    endfunction
  endclass

  // Clock gates
  typedef enum int {
    GATE_INPUT,
    GATE_FEED,
    GATE_ROTATE_1,
    GATE_ROTATE_2,
    GATE_DISTANCE,
    GATE_STORE,
    GATE_SELECT,
    GATE_UNWRAP,
    GATE_LLR_1,
    GATE_OUTPUT,
    GATE_CONFIG,
    GATE_STATUS,
    GATE_KINDS
  } gate_kind_t;

  localparam int GATE_ERROR_LIMIT = 10;

  // Unit and gate instance of each kind, as the RTL names them
  localparam string GATE_PATH [GATE_KINDS] = '{
    "u_input.u_data_gate.",
    "u_feed_gate.",
    "u_rotator.u_sum_gate.",
    "u_rotator.u_symbol_gate.",
    "u_distance.u_distance_gate.",
    "u_window.u_store_gate.",
    "u_select.u_select_gate.",
    "u_unwrap.u_stage_gate.",
    "u_llr.u_stage1_gate.",
    "u_llr.u_stage2_gate.",
    "u_config.u_config_gate.",
    "u_config.u_status_gate."
  };

  function automatic bit is_tile_gate(int kind);
    return kind >= GATE_FEED && kind <= GATE_SELECT;
  endfunction

  // Whether the next edge may open each gate, written by the bench before that edge
  bit may_open [GATE_KINDS][PHASES] = '{default: '{default: 1'b1}};
  int gate_cycle = 0;
  int gate_errors = 0;

  // Gate cells found in the design, and the RTL's clock gate wrappers
  string gate_name [$];
  int gate_kind [$];
  int gate_tile [$];
  longint gate_closed [$];
  string wrapper_name [$];

  function automatic int text_find(string text, string part);
    for (int n = 0; n + part.len() <= text.len(); n++) begin
      if (text.substr(n, n + part.len() - 1) == part) return n;
    end
    return -1;
  endfunction

  function automatic string path_parent(string path);
    for (int n = path.len() - 1; n > 0; n--) begin
      if (path[n] == ".") return path.substr(0, n - 1);
    end
    return path;
  endfunction

  function automatic void gate_fail(string message);
    gate_errors++;
    $display("ERROR cycle %0d %s", gate_cycle, message);
    if (gate_errors >= GATE_ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int add_gate(string path);
    int id;
    int at;
    id = gate_name.size();
    gate_name.push_back(path_parent(path));
    gate_kind.push_back(GATE_KINDS);
    gate_tile.push_back(0);
    gate_closed.push_back(0);
    for (int kind = 0; kind < GATE_KINDS; kind++) begin
      if (text_find(path, GATE_PATH[kind]) >= 0) gate_kind[id] = kind;
    end
    at = text_find(path, "g_tile[");
    if (at >= 0) gate_tile[id] = path.substr(at + 7, path.len() - 1).atoi();
    if (gate_kind[id] == GATE_KINDS || gate_tile[id] < 0 || gate_tile[id] >= PHASES) begin
      gate_fail($sformatf("clock gate %s has no rule in the check", gate_name[id]));
      gate_kind[id] = GATE_KINDS;
    end
    return id;
  endfunction

  function automatic void add_wrapper(string path);
    wrapper_name.push_back(path_parent(path));
  endfunction

  // After each edge, with whether the gate let it through
  function automatic void check_edge(int id, bit opened);
    if (gate_kind[id] == GATE_KINDS || may_open[gate_kind[id]][gate_tile[id]]) return;
    gate_closed[id]++;
    if (!opened) return;
    if (gate_kind[id] == GATE_CONFIG || gate_kind[id] == GATE_STATUS)
      gate_fail($sformatf("clock gate %s open with no commit or snapshot to load and no reset", gate_name[id]));
    else
      gate_fail($sformatf("clock gate %s open with no valid block in or entering its registers and no reset",
                          gate_name[id]));
  endfunction

  // Bound cells, with the plusarg gate_check: every gate of the rule is found exactly once, and
  // every clock gate wrapper of the RTL holds one of them
  function automatic int gate_report(int tiles, bit top, bit bound);
    int count [GATE_KINDS][PHASES];
    int expected;
    longint closed;
    bit held;
    if (!bound) return gate_errors;
    closed = 0;
    foreach (count[kind, tile]) count[kind][tile] = 0;
    foreach (gate_name[id]) begin
      if (gate_kind[id] != GATE_KINDS) count[gate_kind[id]][gate_tile[id]]++;
      closed += gate_closed[id];
    end
    foreach (count[kind, tile]) begin
      expected = is_tile_gate(kind) ? int'(tile < tiles) : int'(top && tile == 0);
      if (count[kind][tile] != expected)
        gate_fail($sformatf("clock gate check: %0d cells of %s in tile %0d, %0d expected", count[kind][tile],
                            GATE_PATH[kind].substr(0, GATE_PATH[kind].len() - 2), tile, expected));
    end
    foreach (wrapper_name[w]) begin
      held = 0;
      foreach (gate_name[id]) begin
        if (text_find(gate_name[id], {wrapper_name[w], "."}) == 0) held = 1;
      end
      if (!held) gate_fail($sformatf("clock gate check: wrapper %s holds no checked gate cell", wrapper_name[w]));
    end
    $display("clock gate check: %0d gate cells, %0d edges held closed by the rule, %0d errors",
             gate_name.size(), closed, gate_errors);
    return gate_errors;
  endfunction

  // Valid blocks and reset of one tile, from its feed and reset wave. A valid bit stays set while
  // the block may be valid as far as the bench knows, and the reset has a "may" and a "sure" bit,
  // so that everything counts as possibly valid until the first reset has reached the tile.
  class tile_gates;
    // Stage 0 is the block entering the input register, 1 the input register, 2 and 3 the
    // rotate stages, 4 the distance register, 5 and 6 the look-ahead, 7 and 8 the window
    // stages, 9 the select register
    bit valid [10];
    bit reset_may;
    bit reset_sure;

    function new();
      foreach (valid[j]) valid[j] = 1'b1;
      reset_may = 1'b1;
      reset_sure = 1'b0;
    endfunction

    function void allow(int tile);
      may_open[GATE_FEED][tile] = valid[0] || reset_may;
      may_open[GATE_ROTATE_1][tile] = valid[1] || reset_may;
      may_open[GATE_ROTATE_2][tile] = valid[2] || reset_may;
      may_open[GATE_DISTANCE][tile] = valid[3] || reset_may;
      may_open[GATE_STORE][tile] = valid[4] || valid[5] || valid[6] || valid[7] || valid[8] || reset_may;
      may_open[GATE_SELECT][tile] = valid[8] || reset_may;
    endfunction

    // Edge: every stage takes the one before it, cleared by the tile's reset
    function void step(bit rst_in_may, bit rst_in_sure);
      for (int j = 9; j >= 1; j--) valid[j] = valid[j-1] && !reset_sure;
      reset_may = rst_in_may;
      reset_sure = rst_in_sure;
    endfunction
  endclass

  // The whole demapper, from in_valid and rst_n
  class demapper_gates;
    tile_gates tiles [PHASES];

    // Reset synchronizer stages as "in reset", the wave register and the east reset
    bit sync_may [2];
    bit sync_sure [2];
    bit wave_may;
    bit wave_sure;
    bit east_may;
    bit east_sure;

    // Input register, unwrapper and LLR stage 1
    bit input_valid;
    bit unwrap_valid;
    bit llr_valid;

    function new();
      foreach (tiles[k]) tiles[k] = new();
      sync_may = '{1'b1, 1'b1};
      sync_sure = '{1'b0, 1'b0};
      wave_may = 1'b1;
      wave_sure = 1'b0;
      east_may = 1'b1;
      east_sure = 1'b0;
      input_valid = 1'b1;
      unwrap_valid = 1'b1;
      llr_valid = 1'b1;
    endfunction

    // The configuration loads only on a commit or in the east reset, and the status hold
    // register only on a snapshot outside it; both events come from the bench's model.
    function void step(bit in_valid, bit rst_n, bit commit_load, bit snapshot_capture);
      bit west_may;
      bit west_sure;
      tile_gates last;
      last = tiles[PHASES-1];
      west_may = sync_may[1];
      west_sure = sync_sure[1];
      gate_cycle++;

      // Gates for this edge
      may_open[GATE_INPUT][0] = in_valid || west_may;
      tiles[0].valid[0] = input_valid;
      for (int k = 1; k < PHASES; k++) tiles[k].valid[0] = tiles[k-1].valid[1];
      foreach (tiles[k]) tiles[k].allow(k);
      may_open[GATE_UNWRAP][0] = last.valid[9] || east_may;
      may_open[GATE_LLR_1][0] = unwrap_valid || east_may;
      may_open[GATE_OUTPUT][0] = llr_valid || east_may;
      may_open[GATE_CONFIG][0] = commit_load || east_may;
      may_open[GATE_STATUS][0] = !east_sure && (snapshot_capture || east_may);

      // East end
      llr_valid = unwrap_valid && !east_sure;
      unwrap_valid = last.valid[9] && !east_sure;
      east_may = last.reset_may;
      east_sure = last.reset_sure;

      // Row of tiles, east first so that each takes its west neighbour's state before the edge
      for (int k = PHASES - 1; k >= 1; k--) tiles[k].step(tiles[k-1].reset_may, tiles[k-1].reset_sure);
      tiles[0].step(wave_may, wave_sure);

      // Input stage
      input_valid = in_valid && !west_sure;
      wave_may = west_may;
      wave_sure = west_sure;
      sync_may[1] = sync_may[0];
      sync_sure[1] = sync_sure[0];
      sync_may[0] = !rst_n;
      sync_sure[0] = !rst_n;
    endfunction
  endclass

  // One tile, from its own feed and reset wave inputs
  class single_tile_gates;
    tile_gates tile;

    function new();
      tile = new();
    endfunction

    function void step(bit feed_valid_in, bit rst_in);
      gate_cycle++;
      tile.valid[0] = feed_valid_in;
      tile.allow(0);
      tile.step(rst_in, rst_in);
    endfunction
  endclass

endpackage
