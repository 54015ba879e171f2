// Self-checking top-level testbench of the demapper against the reference model
`timescale 1ns/100fs
module sagitta_bps_tb;
  import bps_pkg::*;
  import bps_ref_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int LATENCY = PHASES + 12;
  localparam int FRAME_BYTES = 5;
  localparam real RING_PERIOD_NS = 8.0;

  // Clocks
  // The ring clock is offset by 0.3 ps so that its edges never meet a main clock edge, which keeps
  // the crossings in the model exact.
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #0.0003;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Device under test
  logic                      rst_n = 1'b0;
  logic                      in_valid = 1'b0;
  logic [BLOCK_BITS-1:0]     in_data = '0;
  logic                      out_valid;
  logic [LLR_BLOCK_BITS-1:0] out_llr;
  logic                      ring_rst_n = 1'b0;
  logic                      ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]      ring_in_data = '0;
  logic                      ring_out_valid;
  logic [RING_BITS-1:0]      ring_out_data;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic                      scan_ring_in = 1'b0;
  logic                      scan_ring_out;

  sagitta_bps dut (.*);

  // Reference model, stepped on the rising edge of each clock and on the falling ring_clk edge
  demapper_model model = new();
  demapper_gates gates = new();
  int cycle = 0;
  int ring_cycle = 0;
  int cycle_limit = 400000;
  int errors = 0;
  int valid_in = 0;
  int valid_out = 0;

  int input_cycles [$];
  int unsigned sent_bits [$];
  bit track_latency = 1'b0;
  bit track_bits = 1'b0;
  int unsigned pending_bits = 0;
  bit previous_main_reset_seen = 1'b0;
  int first_access_commits = 0;
  realtime clk_rise = 0.0;
  realtime clk_period = 0.0;
  realtime ring_rise = 0.0;
  realtime east_release = 0.0;
  realtime east_rise = 0.0;

  always @(posedge clk) begin
    bit east_reset_before;
    cycle++;
    if (clk_rise > 0.0) clk_period = $realtime - clk_rise;
    clk_rise = $realtime;
    if (in_valid) valid_in++;
    if (track_latency && in_valid) input_cycles.push_back(cycle - 1);
    if (track_bits && in_valid) sent_bits.push_back(pending_bits);
    gates.step(in_valid, rst_n, model.commit_req_sync && !model.commit_req_prev,
               model.snapshot_req_sync && !model.snapshot_req_prev);
    model.rst_n = rst_n;
    model.in_valid = in_valid;
    model.in_data = in_data;
    east_reset_before = model.east_rst;
    model.step_main();
    if (east_reset_before && !model.east_rst) east_release = $realtime;
    if (!east_reset_before && model.east_rst) east_rise = $realtime;
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: test did not finish within %0d cycles", cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Ring edges at which a command first sees the main domain out of reset, and at which an aimed
  // commit takes its byte 4
  bit aiming = 1'b0;
  int release_edge = 0;
  int landed_edge = 0;
  bit landed_busy = 1'b0;
  int landed_status = -1;

  // Ring edge at which a ring reset acts on the node, with the handshakes as they were before it
  bit ring_reset_acting = 1'b0;
  int reset_act_edge = 0;
  bit reset_met_busy = 1'b0;
  handshake_state_t reset_met_commit = HS_IDLE;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_rise = $realtime;
    if (model.ring.ring_rst() && !ring_reset_acting) begin
      reset_act_edge = ring_cycle;
      reset_met_busy = model.ring.commit_busy() || model.ring.snapshot_busy();
      reset_met_commit = model.ring.commit_state;
    end
    ring_reset_acting = model.ring.ring_rst();
    if (previous_main_reset_seen && !model.ring.main_reset_seen()) release_edge = ring_cycle;
    if (aiming && ring_in_valid && model.ring.armed && model.ring.position == 4 && model.ring.target &&
        model.ring.command == CMD_COMMIT) begin
      landed_edge = ring_cycle;
      landed_busy = model.ring.commit_busy();
    end
    // Commit accepted at the first ring edge after the main reset is seen to end
    if (model.ring.armed && ring_in_valid && model.ring.position == 4 && model.ring.target &&
        model.ring.command == CMD_COMMIT && previous_main_reset_seen && !model.ring.main_reset_seen() &&
        !model.ring.commit_busy())
      first_access_commits++;
    previous_main_reset_seen = model.ring.main_reset_seen();
    model.step_ring(ring_rst_n, ring_in_valid, int'(ring_in_data));
    if (aiming && landed_edge == ring_cycle) landed_status = model.ring.out_data;
  end

  // The node's rst_n synchronizer takes its first sample on the falling ring edge
  always @(negedge ring_clk) model.step_ring_fall(rst_n);

  // Output checks
  task automatic mismatch(string name, string actual, string expected);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d %s: design %s, model %s", cycle, ring_cycle, name, actual, expected);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d %s", cycle, ring_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (model.known) begin
      if (out_valid !== model.out_valid)
        mismatch("out_valid", $sformatf("%b", out_valid), $sformatf("%b", model.out_valid));
      if (out_llr !== model.out_llr)
        mismatch("out_llr", $sformatf("%h", out_llr), $sformatf("%h", model.out_llr));
    end
  end

  always @(negedge ring_clk) begin
    if (model.ring.known) begin
      if (ring_out_valid !== model.ring.out_valid)
        mismatch("ring_out_valid", $sformatf("%b", ring_out_valid), $sformatf("%b", model.ring.out_valid));
      if (ring_out_data !== RING_BITS'(model.ring.out_data))
        mismatch("ring_out_data", $sformatf("%h", ring_out_data), $sformatf("%h", model.ring.out_data));
    end
  end

  // Latency and LLR signs of every block out
  int latency_max = 0;
  int latency_count = 0;
  int sign_checks = 0;
  int first_out_cycle = 0;
  int last_out_cycle = 0;

  function automatic bit sign_matches(logic [LLR_BITS-1:0] llr, int bit_value);
    logic signed [LLR_BITS-1:0] value;
    value = llr;
    return bit_value ? (value < 0) : (value > 0);
  endfunction

  always @(negedge clk) begin
    if (out_valid === 1'b1) begin
      if (valid_out == 0) first_out_cycle = cycle;
      last_out_cycle = cycle;
      valid_out++;
      if (track_latency) begin
        if (input_cycles.size() == 0) begin
          mismatch("out_valid", "valid", "no block in flight");
        end else begin
          int latency;
          latency = cycle - input_cycles.pop_front();
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          assert (latency == LATENCY)
            else $error("latency %0d cycles, the specification gives %0d", latency, LATENCY);
        end
      end
      if (track_bits) begin
        if (sent_bits.size() == 0) begin
          mismatch("out_valid", "valid", "no block sent");
        end else begin
          int unsigned bits;
          int lane_bits;
          bits = sent_bits.pop_front();
          for (int s = 0; s < LANES; s++) begin
            lane_bits = int'((bits >> (4 * s)) & 15);
            // I bits are {b0, b1} in lane_bits[1:0], Q bits in lane_bits[3:2]
            for (int b = 0; b < LLRS_PER_SYMBOL; b++) begin
              int sent;
              case (b)
                0: sent = (lane_bits >> 1) & 1;
                1: sent = lane_bits & 1;
                2: sent = (lane_bits >> 3) & 1;
                default: sent = (lane_bits >> 2) & 1;
              endcase
              sign_checks++;
              if (!sign_matches(out_llr[(s*LLRS_PER_SYMBOL+b)*LLR_BITS +: LLR_BITS], sent))
                mismatch($sformatf("LLR sign lane %0d bit %0d", s, b),
                         $sformatf("%0d", $signed(out_llr[(s*LLRS_PER_SYMBOL+b)*LLR_BITS +: LLR_BITS])),
                         $sformatf("bit %0d sent", sent));
            end
          end
        end
      end
    end
  end

  // Block stimulus
  typedef enum int {SOURCE_QAM, SOURCE_RANDOM, SOURCE_EXTREME, SOURCE_ZERO, SOURCE_MIXED} source_t;
  bit traffic = 1'b0;
  bit gaps = 1'b0;
  int valid_percent = 100;
  source_t source = SOURCE_QAM;
  real carrier = 0.0;
  real ramp_step = 0.0;
  real noise = 2.0;
  real scale = 1.0;
  int run_left = 0;
  bit run_valid = 1'b1;

  function automatic bit next_valid();
    if (!gaps) return int'($urandom % 100) < valid_percent;
    if (run_left == 0) begin
      run_valid = !run_valid;
      if (run_valid) run_left = random_range(1, 12);
      else begin
        case ($urandom % 6)
          0, 1, 2: run_left = 1;
          3: run_left = random_range(2, 4);
          4: run_left = random_range(5, 9);
          default: run_left = random_range(10, 60);
        endcase
      end
    end
    run_left--;
    return run_valid;
  endfunction

  function automatic logic [BLOCK_BITS-1:0] next_block(output int unsigned packed_bits);
    int bits [LANES];
    source_t pick;
    logic [BLOCK_BITS-1:0] block;
    packed_bits = 0;
    pick = source;
    if (source == SOURCE_MIXED) pick = source_t'($urandom % 4);
    case (pick)
      SOURCE_RANDOM: block = random_block();
      SOURCE_EXTREME: block = extreme_block();
      SOURCE_ZERO: block = '0;
      default: begin
        block = qam_block(carrier, ramp_step, noise, scale, bits);
        for (int s = 0; s < LANES; s++) packed_bits |= int'(bits[s]) << (4 * s);
        carrier += LANES * ramp_step;
      end
    endcase
    return block;
  endfunction

  always @(negedge clk) begin
    bit valid;
    if (!vector_mode) begin
      valid = traffic && next_valid();
      in_valid = valid;
      in_data = valid ? next_block(pending_bits) : random_block();
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Reset minimums
  // The specification asks for rst_n low for 40 clk and 5 ring_clk cycles, and for ring_rst_n low
  // for 5 ring_clk and 8 clk cycles. The bench turns each into whole cycles of its own clock at the
  // periods it drives. The margin keeps an exact multiple from rounding up one cycle too far.
  int main_reset_min = 0;
  int ring_reset_min = 0;

  function automatic realtime main_reset_min_time();
    return (40 * clk_period > 5 * RING_PERIOD_NS) ? 40 * clk_period : 5 * RING_PERIOD_NS;
  endfunction

  function automatic realtime ring_reset_min_time();
    return (8 * clk_period > 5 * RING_PERIOD_NS) ? 8 * clk_period : 5 * RING_PERIOD_NS;
  endfunction

  function automatic int whole_cycles(realtime span, realtime period);
    return int'($ceil(span / period - 1.0e-6));
  endfunction

  function automatic int larger(int first, int second);
    return (first > second) ? first : second;
  endfunction

  // Called once the clk period has been measured
  task automatic find_reset_minimums();
    main_reset_min = whole_cycles(main_reset_min_time(), clk_period);
    ring_reset_min = whole_cycles(ring_reset_min_time(), RING_PERIOD_NS);
    $display("reset minimums: rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles", main_reset_min, ring_reset_min);
  endtask

  // Reset pulse lengths
  // Every low pulse must reach its minimum time. A pulse asked for at the minimum count must also
  // end less than one period of its clock after the minimum time, and only then counts as held
  // there. Each run also counts the resets it means to hold at the minimum where it chooses them,
  // apart from the length it asks for, and the two counts must match at the end.
  localparam real TIME_STEP = 0.0001;
  realtime main_fall = 0.0;
  realtime ring_fall = 0.0;
  bit main_at_min = 1'b0;
  bit ring_at_min = 1'b0;
  int main_min_pulses = 0;
  int ring_min_pulses = 0;
  int main_min_meant = 0;
  int ring_min_meant = 0;

  task automatic check_pulse(input string name, input realtime low, input realtime minimum,
                             input realtime period, input bit at_min, output bit held);
    held = 1'b0;
    if (low < minimum - TIME_STEP)
      fail($sformatf("%s low for %.4f ns, shorter than its minimum of %.4f ns", name, low, minimum));
    else if (at_min && low > minimum + period - TIME_STEP)
      fail($sformatf("%s low for %.4f ns, not within one period of its minimum of %.4f ns", name, low, minimum));
    else
      held = at_min;
  endtask

  always @(negedge rst_n) main_fall = $realtime;
  always @(negedge ring_rst_n) ring_fall = $realtime;

  always @(posedge rst_n) begin
    bit held;
    check_pulse("rst_n", $realtime - main_fall, main_reset_min_time(), clk_period, main_at_min, held);
    if (held) main_min_pulses++;
  end

  always @(posedge ring_rst_n) begin
    bit held;
    check_pulse("ring_rst_n", $realtime - ring_fall, ring_reset_min_time(), RING_PERIOD_NS, ring_at_min, held);
    if (held) ring_min_pulses++;
  end

  task automatic check_min_counts();
    if (main_min_pulses != main_min_meant)
      fail($sformatf("rst_n held at the minimum %0d times, %0d meant", main_min_pulses, main_min_meant));
    if (ring_min_pulses != ring_min_meant)
      fail($sformatf("ring_rst_n held at the minimum %0d times, %0d meant", ring_min_pulses, ring_min_meant));
  endtask

  // Resets of a given length
  int reset_fall_cycle = 0;
  int reset_rise_cycle = 0;

  task automatic main_reset(int length);
    @(negedge clk);
    main_at_min = (length == main_reset_min);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    cycles(length);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_at_min = (length == ring_reset_min);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_main_ready();
    int guard;
    guard = 0;
    while ((model.west_rst() || model.east_rst || model.ring.main_reset_seen() || !rst_n) && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 400) mismatch("main reset", "still in reset", "released");
  endtask

  // Ring frames
  longint unsigned frame_bytes [$];
  int frame_lengths [$];
  longint unsigned current_frame = 0;
  int current_length = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (current_length < 8) current_frame |= longint'(ring_out_data) << (8 * current_length);
      current_length++;
    end else if (current_length != 0) begin
      frame_bytes.push_back(current_frame);
      frame_lengths.push_back(current_length);
      current_frame = 0;
      current_length = 0;
    end
  end

  task automatic ring_bytes(int bytes [$]);
    foreach (bytes[n]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = RING_BITS'(bytes[n]);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = RING_BITS'($urandom);
  endtask

  task automatic ring_frame(int hop, int command, int address, int data);
    int bytes [$];
    bytes = {hop, command, address, data, 0};
    ring_bytes(bytes);
  endtask

  typedef struct {
    bit answered;
    int length;
    int hop;
    int read_data;
    int status;
  } reply_t;

  function automatic reply_t last_reply(int frames_before);
    reply_t reply;
    longint unsigned bytes;
    reply.answered = frame_lengths.size() > frames_before;
    reply.length = 0;
    reply.hop = 0;
    reply.read_data = 0;
    reply.status = 0;
    if (reply.answered) begin
      bytes = frame_bytes[$];
      reply.length = frame_lengths[$];
      reply.hop = int'(bytes & 255);
      reply.read_data = int'((bytes >> 24) & 255);
      reply.status = int'((bytes >> 32) & 255);
    end
    return reply;
  endfunction

  task automatic ring_access(input int hop, input int command, input int address, input int data,
                             output reply_t reply);
    int frames_before;
    frames_before = frame_lengths.size();
    ring_frame(hop, command, address, data);
    ring_cycles(2);
    reply = last_reply(frames_before);
  endtask

  task automatic expect_reply(reply_t reply, int status, string what);
    if (!reply.answered) mismatch(what, "no reply", $sformatf("status %02h", status));
    else if (reply.status != status) mismatch(what, $sformatf("status %02h", reply.status), $sformatf("status %02h", status));
  endtask

  task automatic write_register(int address, int data);
    reply_t reply;
    ring_access(0, CMD_WRITE, address, data, reply);
    expect_reply(reply, STATUS_DONE | (reply.status & STATUS_CUT), $sformatf("write %02h", address));
  endtask

  task automatic read_register(input int address, output int data);
    reply_t reply;
    ring_access(0, CMD_READ, address, 8'h5a, reply);
    expect_reply(reply, STATUS_DONE | (reply.status & STATUS_CUT), $sformatf("read %02h", address));
    data = reply.read_data;
  endtask

  task automatic expect_register(int address, int expected);
    int data;
    read_register(address, data);
    if (data != expected) mismatch($sformatf("register %02h", address), $sformatf("%02h", data), $sformatf("%02h", expected));
  endtask

  task automatic wait_handshakes();
    int guard;
    guard = 0;
    while ((model.ring.commit_busy() || model.ring.snapshot_busy() || model.ring.ring_rst() || !ring_rst_n) && guard < 200) begin
      @(negedge ring_clk);
      guard++;
    end
    if (guard >= 200) mismatch("handshake", "busy", "idle");
  endtask

  task automatic clear_cuts();
    write_register(ADDR_FLAGS, FLAG_COMMIT_CUT | FLAG_SNAPSHOT_CUT);
    expect_register(ADDR_FLAGS, 0);
  endtask

  // Configuration through the ring, as the testbench expects the shadow to hold it
  int shadow_weight [WEIGHTS];
  int shadow_shift;
  bit shadow_unwrap;

  task automatic write_config(int weights [WEIGHTS], int shift, bit unwrap);
    for (int a = 0; a < WEIGHTS / 2; a++) write_register(a, (weights[2*a+1] << 4) | weights[2*a]);
    write_register(ADDR_CONTROL, (int'(unwrap) << 4) | shift);
    shadow_weight = weights;
    shadow_shift = shift;
    shadow_unwrap = unwrap;
  endtask

  task automatic commit_config(int weights [WEIGHTS], int shift, bit unwrap);
    reply_t reply;
    write_config(weights, shift, unwrap);
    ring_access(0, CMD_COMMIT, 0, 0, reply);
    expect_reply(reply, STATUS_DONE | (reply.status & STATUS_CUT), "commit");
    wait_handshakes();
    check_active(weights, shift, unwrap, "commit");
  endtask

  task automatic default_config();
    int weights [WEIGHTS];
    weights = DEFAULT_WEIGHT;
    commit_config(weights, DEFAULT_SHIFT, DEFAULT_UNWRAP);
  endtask

  task automatic random_config(bit unwrap);
    int weights [WEIGHTS];
    foreach (weights[w]) weights[w] = int'($urandom % 16);
    commit_config(weights, random_range(0, 8), unwrap);
  endtask

  task automatic check_active(int weights [WEIGHTS], int shift, bit unwrap, string what);
    if (model.active_weight != weights || model.active_shift != shift || model.active_unwrap != unwrap)
      mismatch({what, ": active configuration in the model"}, "other", "the committed one");
  endtask

  task automatic check_shadow(string what);
    for (int a = 0; a < WEIGHTS / 2; a++) expect_register(a, (shadow_weight[2*a+1] << 4) | shadow_weight[2*a]);
    expect_register(ADDR_CONTROL, (int'(shadow_unwrap) << 4) | shadow_shift);
  endtask

  function automatic void defaults_to_shadow();
    shadow_weight = DEFAULT_WEIGHT;
    shadow_shift = DEFAULT_SHIFT;
    shadow_unwrap = DEFAULT_UNWRAP;
  endfunction

  task automatic snapshot_and_read(output int slip, output int saturation, output int cut);
    reply_t reply;
    int low;
    int high;
    ring_access(0, CMD_SNAPSHOT, 0, 0, reply);
    expect_reply(reply, STATUS_DONE | (reply.status & STATUS_CUT), "snapshot");
    wait_handshakes();
    read_register(ADDR_SLIP_LOW, low);
    read_register(ADDR_SLIP_HIGH, high);
    slip = (high << 8) | low;
    read_register(ADDR_SATURATION_LOW, low);
    read_register(ADDR_SATURATION_HIGH, high);
    saturation = (high << 8) | low;
    read_register(ADDR_MAIN_CUT, cut);
  endtask

  // Start-up: both resets from time zero, for 50 clk cycles or the minimum if longer
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(2);
    find_reset_minimums();
    cycles(larger(50, main_reset_min) - 2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_main_ready();
    ring_cycles(3);
    wait_handshakes();
    defaults_to_shadow();
  endtask

  // Traffic segments with a fresh carrier phase and noise
  task automatic qam_segments(int count, int length, real spread);
    for (int segment = 0; segment < count; segment++) begin
      carrier = (uniform() - 0.5) * spread;
      noise = 1.0 + 7.0 * uniform();
      cycles(length);
    end
  endtask

  // A burst of all-zero blocks, where every distance is 512 and every window 16384
  task automatic zero_burst(int length);
    source_t saved;
    saved = source;
    source = SOURCE_ZERO;
    cycles(length);
    source = saved;
  endtask

  // Resets of one or both domains started at every offset of a commit or snapshot. The command is
  // followed at once by a write-one-to-clear of both cut flags, which can meet a new cut. The frame
  // starts 60 clk cycles in, so the main reset sweeps begin at minus the reset's length, where the
  // reset ends just as the frame starts.
  task automatic reset_sweep(int command, int kind, int first, int last, int stride);
    string kinds [3] = '{"main reset", "ring reset", "both resets"};
    string name;
    reply_t reply;
    int data;
    int slip;
    int saturation;
    int cut;
    int frames_before;
    int loads_before;
    int collisions_before;
    int status;
    int starts;
    int accepted;
    int refused;
    int lost;
    int cuts;
    int main_cuts;
    int loads;
    starts = 0;
    accepted = 0;
    refused = 0;
    lost = 0;
    cuts = 0;
    main_cuts = 0;
    loads = 0;
    collisions_before = model.ring.cut_collisions;
    for (int offset = first; offset <= last; offset += stride) begin
      wait_main_ready();
      wait_handshakes();
      if (command == CMD_COMMIT) write_register(2 * ($urandom % 4), int'($urandom % 256));
      loads_before = (command == CMD_COMMIT) ? model.commit_loads : model.snapshot_loads;
      frames_before = frame_lengths.size();
      fork
        begin
          cycles(60);
          ring_frame(0, command, 0, 0);
          ring_frame(0, CMD_WRITE, ADDR_FLAGS, FLAG_COMMIT_CUT | FLAG_SNAPSHOT_CUT);
          ring_cycles(2);
        end
        begin
          cycles(60 + offset);
          if (kind != 1) main_min_meant++;
          if (kind != 0) ring_min_meant++;
          fork
            if (kind != 1) main_reset(main_reset_min);
            if (kind != 0) ring_reset(ring_reset_min);
          join
        end
      join
      starts++;
      status = -1;
      for (int n = frames_before; n < frame_lengths.size(); n++) begin
        if (frame_lengths[n] >= 5 && int'((frame_bytes[n] >> 8) & 255) == command) status = int'((frame_bytes[n] >> 32) & 255);
        if (frame_lengths[n] >= 5 && int'((frame_bytes[n] >> 32) & STATUS_CUT) != 0) cuts++;
      end
      case (status & ~STATUS_CUT)
        -1 & ~STATUS_CUT: lost++;
        STATUS_DONE: accepted++;
        STATUS_DONE | STATUS_REFUSED_RESET: refused++;
        default: mismatch("status in reset sweep", $sformatf("%02h", status), "01 or 03, or lost");
      endcase

      wait_main_ready();
      wait_handshakes();
      if (kind != 0) defaults_to_shadow();
      read_register(ADDR_FLAGS, data);
      if ((data & (FLAG_MAIN_RESET | FLAG_COMMIT_BUSY | FLAG_SNAPSHOT_BUSY)) != 0)
        mismatch("flags after the sweep", $sformatf("%02h", data), "idle");
      if ((data & (FLAG_COMMIT_CUT | FLAG_SNAPSHOT_CUT)) != 0) cuts++;
      if (((command == CMD_COMMIT) ? model.commit_loads : model.snapshot_loads) != loads_before) loads++;
      if (command == CMD_SNAPSHOT || kind != 0) begin
        snapshot_and_read(slip, saturation, cut);
        if (cut != 0) main_cuts++;
      end
      clear_cuts();
    end
    name = (command == CMD_COMMIT) ? "commit" : "snapshot";
    $display("%s sweep, %s: %0d starts, %0d accepted, %0d refused in reset, %0d lost, %0d with a cut, %0d loaded, %0d main cuts, %0d clears that met a cut",
             name, kinds[kind], starts, accepted, refused, lost, cuts, loads,
             main_cuts, model.ring.cut_collisions - collisions_before);
    if (accepted == 0) mismatch({kinds[kind], " sweep"}, "no command accepted", "some accepted");
    if (kind == 0 && (refused == 0 || cuts == 0))
      mismatch({kinds[kind], " sweep"}, "no refusal or no cut", "both");
    if (kind == 1 && (lost == 0 || (command == CMD_COMMIT && main_cuts == 0)))
      mismatch({kinds[kind], " sweep"}, "no lost frame or no main cut", "both");
  endtask

  // Blocks around a main reset in a stream with no gaps. The last block out before the reset is
  // the one on in_data in cycle y - 8 when rst_n is low from cycle y, and the first one after it
  // is the one on in_data three cycles after the cycle in which rst_n rises.
  int last_out_before = 0;
  int first_out_after = 0;

  always @(negedge clk) begin
    if (out_valid === 1'b1) begin
      if (cycle <= reset_fall_cycle + LATENCY + 8) last_out_before = cycle;
      else if (first_out_after <= reset_rise_cycle) first_out_after = cycle;
    end
  end

  task automatic check_reset_edges();
    if (last_out_before - LATENCY != reset_fall_cycle - 8)
      mismatch("last block before a main reset", $sformatf("cycle %0d", last_out_before - LATENCY),
               $sformatf("cycle %0d", reset_fall_cycle - 8));
    if (first_out_after - LATENCY != reset_rise_cycle + 3)
      mismatch("first block after a main reset", $sformatf("cycle %0d", first_out_after - LATENCY),
               $sformatf("cycle %0d", reset_rise_cycle + 3));
  endtask

  // Commit aimed at the end of a main reset
  //
  // The release of rst_n passes PHASES + 4 registers on clk (the synchronizer's two flops, the
  // input stage, one register per tile and the east reset), so the east reset ends PHASES + 3 clk
  // periods after the first clk edge that samples rst_n high. The ring side samples it at the next
  // ring edge and passes it through its second flop at the one after that, so the third ring edge
  // is the first at which a COMMIT is not refused. A frame takes its byte 4 at the fifth rising
  // ring edge after the falling edge on which it starts.
  int aim_trials = 0;
  int aim_hits = 0;
  int early_trials = 0;
  realtime lead_min = RING_PERIOD_NS;
  realtime lead_max = 0.0;

  function automatic realtime east_release_after(realtime rise);
    realtime clk_edge;
    clk_edge = clk_rise + clk_period;
    while (clk_edge < rise) clk_edge += clk_period;
    return clk_edge + (PHASES + 3) * clk_period;
  endfunction

  function automatic realtime ring_edge_after(realtime moment);
    realtime ring_edge;
    ring_edge = ring_rise + RING_PERIOD_NS;
    while (ring_edge < moment) ring_edge += RING_PERIOD_NS;
    return ring_edge;
  endfunction

  // Rising ring edges from the next one to the first that sees the main domain out of reset,
  // counted on a falling ring edge
  function automatic int edges_to_release(realtime east_end);
    return int'((ring_edge_after(east_end) - ring_rise) / RING_PERIOD_NS) + 2;
  endfunction

  // Time from the end of the east reset to the ring edge that samples it, for a reset of the given
  // length started at the next falling clk edge, called on a falling clk edge
  function automatic realtime reset_lead(int length);
    realtime east_end;
    east_end = east_release_after($realtime + (length + 1) * clk_period);
    return ring_edge_after(east_end) - east_end;
  endfunction

  // The frame is planned from the time at which rst_n will rise, so where the east reset ends
  // early in a ring cycle it starts before the release. An early commit takes byte 4 at the last
  // ring edge that still sees the main domain in reset, and must be refused.
  task automatic reset_with_aimed_commit(int trial, int length, bit early);
    reply_t reply;
    int bytes [$];
    int frames_before;
    int loads_before;
    int edges;
    int target;
    int status;
    int default_weights [WEIGHTS];
    string what;
    realtime east_end;
    realtime lead;

    frames_before = frame_lengths.size();
    loads_before = model.commit_loads;
    release_edge = 0;
    landed_edge = 0;
    landed_status = -1;
    target = FRAME_BYTES + int'(early);
    fork
      main_reset(length);
      begin
        @(negedge clk);
        east_end = east_release_after($realtime + length * clk_period);
        lead = ring_edge_after(east_end) - east_end;
        do begin
          @(negedge ring_clk);
          edges = edges_to_release(east_end);
        end while (edges > target);
        if (edges == target) begin
          aiming = 1'b1;
          ring_in_valid = 1'b1;
          ring_in_data = '0;
          bytes = {CMD_COMMIT, 0, 0, 0};
          ring_bytes(bytes);
          aiming = 1'b0;
        end else begin
          fail($sformatf("aimed commit, trial %0d: release seen %0d ring edges ahead, too late for a frame",
                         trial, edges));
        end
      end
    join
    ring_cycles(2);
    reply = last_reply(frames_before);
    wait_main_ready();
    wait_handshakes();

    aim_trials++;
    if (early) early_trials++;
    if (lead < lead_min) lead_min = lead;
    if (lead > lead_max) lead_max = lead;
    if (east_release < east_end - 0.001 || east_release > east_end + 0.001)
      fail($sformatf("aimed commit, trial %0d: east reset ended at %.4f ns in the model, %.4f ns planned",
                     trial, east_release, east_end));

    // Edge and status
    what = $sformatf("%s commit, trial %0d", early ? "early" : "aimed", trial);
    status = early ? (STATUS_DONE | STATUS_REFUSED_RESET) : STATUS_DONE;
    if (release_edge == 0 || landed_edge != release_edge - int'(early) || (!early && landed_busy))
      fail($sformatf("%s: byte 4 at ring edge %0d, first edge out of main reset %0d", what, landed_edge, release_edge));
    else aim_hits++;
    if (landed_status != status)
      fail($sformatf("%s: model status %02h, %02h expected", what, landed_status, status));
    expect_reply(reply, status, what);

    // Loads in the model, which the design shows through out_llr
    if (model.commit_loads != loads_before + int'(!early))
      fail($sformatf("%s: %0d loads, %0d expected", what, model.commit_loads - loads_before, int'(!early)));
    if (early) begin
      default_weights = DEFAULT_WEIGHT;
      check_active(default_weights, DEFAULT_SHIFT, DEFAULT_UNWRAP, what);
    end else begin
      check_active(shadow_weight, shadow_shift, shadow_unwrap, what);
    end
  endtask

  // Commands at the start of a main reset
  //
  // rst_n falls on a falling clk edge, and the east reset rises at the 20th rising clk edge after
  // it (PHASES + 4). The node samples rst_n on the falling ring edge and passes the sample on at
  // the next rising one, so a command is refused, and flags bit 2 is read as set, at a rising ring
  // edge at least one and a half ring cycles after a falling edge that saw rst_n low. The sample
  // is passed on within 12 ns, before the east reset rises, so every ring edge after the rise
  // refuses. Each trial starts its frame on a falling ring edge, which puts byte 4 at the fifth
  // rising edge (byte 3 at the fourth), and then picks the clk edge for rst_n that lands that byte
  // in a chosen ring cycle around the rise of the east reset. Edge 1 is the first ring edge after
  // the rise and edge 0 the last one before it. The first round takes the latest point of each
  // ring cycle, the second the earliest and the third a random one.
  localparam int EDGE_FIRST = -2;
  localparam int EDGE_LAST = 2;
  localparam int EDGES = EDGE_LAST - EDGE_FIRST + 1;

  int edge_trials [3][EDGES];
  int edge_refused [3][EDGES];

  // Last clk edge at which out_valid fell, from the ports
  realtime out_stop = 0.0;
  bit out_was_valid = 1'b0;

  always @(negedge clk) begin
    if (out_valid === 1'b1) out_was_valid = 1'b1;
    else if (out_was_valid) begin
      out_was_valid = 1'b0;
      out_stop = clk_rise;
    end
  end

  task automatic edge_trial(int kind, int target, int round);
    string names [3] = '{"COMMIT", "SNAPSHOT", "READ of the flags"};
    int commands [3] = '{CMD_COMMIT, CMD_SNAPSHOT, CMD_READ};
    int command;
    int bytes [$];
    int candidates [$];
    int frames_before;
    int pick;
    int expected;
    bit seen;
    string what;
    reply_t reply;
    realtime start;
    realtime taken;
    realtime first_fall;
    realtime fall;
    realtime rise;
    realtime lead;

    command = commands[kind];
    what = $sformatf("%s at edge %0d of the east reset", names[kind], target);
    wait_main_ready();
    wait_handshakes();
    cycles(random_range(1, 12));

    // Frame start and the clk edge for rst_n
    @(negedge ring_clk);
    start = $realtime;
    taken = start + ((command == CMD_READ) ? 3.5 : 4.5) * RING_PERIOD_NS;
    first_fall = clk_rise + clk_period / 2.0;
    while (first_fall < start) first_fall += clk_period;
    for (int n = 0; n < 100; n++) begin
      lead = taken - (first_fall + (n + PHASES + 3.5) * clk_period);
      if (lead > (target - 1) * RING_PERIOD_NS && lead <= target * RING_PERIOD_NS) candidates.push_back(n);
    end
    if (candidates.size() == 0) begin
      fail($sformatf("%s: no clk edge for rst_n puts the byte there", what));
      return;
    end
    case (round)
      0: pick = candidates[0];
      1: pick = candidates[$];
      default: pick = candidates[$urandom % candidates.size()];
    endcase
    fall = first_fall + pick * clk_period;
    rise = fall + (PHASES + 3.5) * clk_period;

    frames_before = frame_lengths.size();
    out_stop = 0.0;
    main_min_meant++;
    fork
      begin
        ring_in_valid = 1'b1;
        ring_in_data = '0;
        if (command == CMD_READ) bytes = {command, ADDR_FLAGS, 0, 0};
        else bytes = {command, 0, 0, 0};
        ring_bytes(bytes);
      end
      begin
        cycles(pick);
        main_reset(main_reset_min);
      end
    join
    ring_cycles(2);
    reply = last_reply(frames_before);
    wait_main_ready();
    wait_handshakes();

    // Rise of the east reset in the model and at the ports, where the output register clears at
    // the next clk edge
    if (main_fall < fall - 0.001 || main_fall > fall + 0.001)
      fail($sformatf("%s: rst_n fell at %.4f ns, %.4f ns planned", what, main_fall, fall));
    if (east_rise < rise - 0.001 || east_rise > rise + 0.001)
      fail($sformatf("%s: east reset rose at %.4f ns in the model, %.4f ns planned", what, east_rise, rise));
    if (out_stop - clk_period < rise - 0.001 || out_stop - clk_period > rise + 0.001)
      fail($sformatf("%s: out_valid fell at %.4f ns, one clk period after the east reset at %.4f ns expected",
                     what, out_stop, rise));

    // Outcome
    seen = (taken - 1.5 * RING_PERIOD_NS > fall);
    edge_trials[kind][target - EDGE_FIRST]++;
    if (!reply.answered) begin
      mismatch(what, "no reply", "a reply");
    end else if (command == CMD_READ) begin
      if (seen) edge_refused[kind][target - EDGE_FIRST]++;
      if (((reply.read_data & FLAG_MAIN_RESET) != 0) != seen)
        fail($sformatf("%s, byte 3 %.4f ns after rst_n fell: flags %02h, bit 2 %0d expected", what, taken - fall,
                       reply.read_data, seen));
    end else begin
      expected = seen ? (STATUS_DONE | STATUS_REFUSED_RESET) : STATUS_DONE;
      if (reply.status == (STATUS_DONE | STATUS_REFUSED_RESET)) edge_refused[kind][target - EDGE_FIRST]++;
      if (taken > rise && reply.status != (STATUS_DONE | STATUS_REFUSED_RESET))
        fail($sformatf("%s, byte 4 %.4f ns after the east reset rose: status %02h, 03 expected", what,
                       taken - rise, reply.status));
      else if (reply.status != expected)
        fail($sformatf("%s, byte 4 %.4f ns after rst_n fell: status %02h, %02h expected", what, taken - fall,
                       reply.status, expected));
    end

    if (model.ring.commit_cut || model.ring.snapshot_cut) clear_cuts();
  endtask

  // Ring resets met by a busy handshake
  //
  // A trial sends a COMMIT or SNAPSHOT, whose byte 4 is taken at ring edge R0, and lets ring_rst_n
  // fall on the falling edge between R(offset) and R(offset + 1). The node's reset is then high
  // from R(offset + 2) and acts at R(offset + 3), where the bench notes from the model whether
  // either handshake was busy before that edge. If it was, the next SNAPSHOT must report main_cut
  // at 0x15.
  int cut_busy [2];
  int cut_idle [2];

  task automatic ring_cut_trial(int command, int offset);
    int bytes [$];
    int accept_edge;
    wait_main_ready();
    wait_handshakes();
    if (command == CMD_COMMIT) write_register(2 * ($urandom % 4), int'($urandom % 256));
    cycles(random_range(1, 12));
    @(negedge ring_clk);
    accept_edge = ring_cycle + FRAME_BYTES;
    reset_act_edge = 0;
    ring_min_meant++;
    fork
      begin
        ring_in_valid = 1'b1;
        ring_in_data = '0;
        bytes = {command, 0, 0, 0};
        ring_bytes(bytes);
      end
      begin
        ring_cycles(FRAME_BYTES - 1 + offset);
        ring_reset(ring_reset_min);
      end
    join
    ring_cycles(2);
    wait_handshakes();
    defaults_to_shadow();
    if (reset_act_edge != accept_edge + offset + 3)
      fail($sformatf("ring reset for R%0d acted at ring edge %0d, R0 at %0d", offset + 3, reset_act_edge, accept_edge));
  endtask

  task automatic check_main_cut(string what, int kind);
    int slip;
    int saturation;
    int cut;
    snapshot_and_read(slip, saturation, cut);
    if (reset_met_busy) cut_busy[kind]++;
    else cut_idle[kind]++;
    if (reset_met_busy && cut != 1)
      fail($sformatf("%s, with a handshake busy: main_cut %02h at 0x15, 01 expected", what, cut));
  endtask

  // COMMIT, SNAPSHOT and a flags READ around the rise of the east reset
  task automatic reset_refusal_run();
    string names [3] = '{"COMMIT", "SNAPSHOT", "READ of the flags"};
    string outcomes [3] = '{"refused", "refused", "bit 2 set"};
    string counts;
    int accepted;
    int refused_early;
    traffic = 1'b1;
    cycles(LATENCY);
    for (int round = 0; round < 3; round++)
      for (int target = EDGE_FIRST; target <= EDGE_LAST; target++)
        for (int kind = 0; kind < 3; kind++)
          if (kind < 2 || round < 2) edge_trial(kind, target, round);
    traffic = 1'b0;
    cycles(LATENCY + 4);
    for (int kind = 0; kind < 3; kind++) begin
      counts = "";
      accepted = 0;
      refused_early = 0;
      for (int target = EDGE_FIRST; target <= EDGE_LAST; target++) begin
        counts = {counts, $sformatf(" %0d/%0d", edge_refused[kind][target - EDGE_FIRST],
                                    edge_trials[kind][target - EDGE_FIRST])};
        accepted += edge_trials[kind][target - EDGE_FIRST] - edge_refused[kind][target - EDGE_FIRST];
        if (target <= 0) refused_early += edge_refused[kind][target - EDGE_FIRST];
      end
      $display("%s around the east reset, %s at edges %0d to %0d:%s", names[kind], outcomes[kind],
               EDGE_FIRST, EDGE_LAST, counts);
      if (accepted == 0 || refused_early == 0)
        fail($sformatf("%s: %0d taken before rst_n was seen and %0d refused before the east reset rose, some of each expected",
                       names[kind], accepted, refused_early));
    end
  endtask

  // Ring resets in each ring cycle of a commit's and a snapshot's busy period
  task automatic ring_reset_cut_run();
    string names [2] = '{"commit", "snapshot"};
    traffic = 1'b1;
    gaps = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -3; offset <= 5; offset++) begin
        ring_cut_trial(kind ? CMD_SNAPSHOT : CMD_COMMIT, offset);
        check_main_cut($sformatf("%s, ring reset acting at R%0d", names[kind], offset + 3), kind);
      end

    // A commit in its release phase when the ring reset acts
    ring_cut_trial(CMD_COMMIT, 2);
    if (reset_met_commit != HS_RELEASE)
      fail($sformatf("commit with a ring reset acting at R5: state %s, RELEASE planned", reset_met_commit.name()));
    check_main_cut("commit in its release phase, ring reset acting at R5", 0);

    // A snapshot that takes main_cut set by a cut commit, and is cut in turn before it is read
    ring_cut_trial(CMD_COMMIT, 1);
    if (!model.main_cut) fail("commit with a ring reset acting at R4: main_cut not set in the model");
    ring_cut_trial(CMD_SNAPSHOT, 2);
    if (!model.hold_cut) fail("snapshot after a cut commit: main_cut 0 taken in the model, 1 planned");
    check_main_cut("snapshot of a set main_cut, ring reset acting at R5", 1);

    traffic = 1'b0;
    cycles(LATENCY + 4);
    for (int kind = 0; kind < 2; kind++) begin
      $display("%s met by a ring reset: %0d with a handshake busy, %0d with none", names[kind],
               cut_busy[kind], cut_idle[kind]);
      if (cut_busy[kind] == 0 || cut_idle[kind] == 0)
        fail($sformatf("%s: ring resets only with a handshake busy or only without", names[kind]));
    end
  endtask

  // Tests
  string test = "workload";
  int seed = 1;

  initial begin
    int data;
    int slip;
    int saturation;
    int cut;
    reply_t reply;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("top test %s seed %0d PHASES %0d", test, seed, PHASES);
    start_up();

    case (test)
      "workload": begin
        track_latency = 1'b1;
        traffic = 1'b1;
        qam_segments(8, 250, 1.6);
        zero_burst(12);
        qam_segments(8, 250, 1.6);
        traffic = 1'b0;
        cycles(LATENCY + 4);
        $display("FIGURE symbols_per_cycle %0.2f",
                 real'(LANES * valid_out) / real'(last_out_cycle - first_out_cycle + 1));
      end

      "gaps": begin
        track_latency = 1'b1;
        traffic = 1'b1;
        gaps = 1'b1;
        source = SOURCE_MIXED;
        cycles(3000);
        source = SOURCE_QAM;
        qam_segments(6, 200, 1.6);
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

      "main_reset": begin
        traffic = 1'b1;
        ramp_step = 0.0015;
        noise = 1.0;
        scale = 0.9;
        random_config(1'b1);
        for (int trial = 0; trial < 10; trial++) begin
          int length;
          int guard;
          bit short_lead;
          bit at_min;
          // Trials 0, 3, 6, 8 and 9 at the minimum, the others 47 and 54 cycles or the minimum if longer
          at_min = (trial % 3 == 0 || trial == 8);
          length = at_min ? main_reset_min : larger(40 + (trial % 3) * 7, main_reset_min);
          if (at_min || length == main_reset_min) main_min_meant++;
          // Trials 1, 5 and 9 end the east reset less than one clk period ahead of a ring edge
          short_lead = (trial % 4 == 1);
          guard = 0;
          do begin
            @(negedge clk);
            guard++;
          end while ((model.carry == 0 || (short_lead && reset_lead(length) >= clk_period)) && guard < 3000);
          if (model.carry == 0) mismatch("quadrant count before a main reset", "0", "non-zero");
          if (short_lead && reset_lead(length) >= clk_period)
            fail($sformatf("trial %0d: no reset start with a lead under one clk period in %0d cycles", trial, guard));
          // Trials 2, 5 and 8 aim one ring edge early
          reset_with_aimed_commit(trial, length, trial % 3 == 2);
          cycles(random_range(50, 300));
          check_reset_edges();
        end
        $display("aimed commits: %0d of %0d at their ring edge, %0d of them one edge early and refused",
                 aim_hits, aim_trials, early_trials);
        $display("east reset released %.4f to %.4f ns before the ring edge that sampled it", lead_min, lead_max);
        if (first_access_commits != aim_trials - early_trials)
          fail($sformatf("commit at the first ring edge after a main reset in %0d of %0d trials",
                         first_access_commits, aim_trials - early_trials));
        traffic = 1'b0;
        cycles(LATENCY + 4);
        // The bench allows twelve runs, so the refusal trials ride on this one too
        reset_refusal_run();
      end

      "ring_reset": begin
        traffic = 1'b1;
        gaps = 1'b1;
        random_config(1'b1);
        for (int trial = 0; trial < 24; trial++) begin
          int bytes [$];
          write_register(int'($urandom % 9), int'($urandom % 256));
          fork
            begin
              // A frame in flight when the ring reset starts
              bytes = {0, CMD_WRITE, int'($urandom % 8), int'($urandom % 256), 0};
              ring_bytes(bytes);
            end
            begin
              ring_cycles(trial % 6);
              if (trial % 3 == 0) ring_min_meant++;
              ring_reset(ring_reset_min + trial % 3);
            end
          join
          // Frames that start right at the release and a few cycles after it. With the release
          // just after edge 0, the first byte that can start a frame is the one taken at edge 4.
          if (trial % 2 == 0) begin
            int frames_before;
            reply_t reply;
            ring_cycles(trial % 5);
            frames_before = frame_lengths.size();
            bytes = {0, CMD_READ, ADDR_CONTROL, 0, 0};
            ring_bytes(bytes);
            ring_cycles(2);
            reply = last_reply(frames_before);
            if ((trial % 5 >= 2) != reply.answered)
              mismatch($sformatf("frame from edge %0d after a ring reset", trial % 5 + 2),
                       reply.answered ? "executed" : "dropped", (trial % 5 >= 2) ? "executed" : "dropped");
            else if (reply.answered) expect_reply(reply, STATUS_DONE, "first frame after a ring reset");
          end else begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = 0;
            ring_cycles(trial % 7);
            bytes = {CMD_READ, ADDR_FLAGS, 0, 0};
            ring_bytes(bytes);
          end
          ring_cycles(3);
          wait_handshakes();
          defaults_to_shadow();
          check_shadow("after a ring reset");
          expect_register(ADDR_FLAGS, 0);
        end
        traffic = 1'b0;
        cycles(LATENCY + 4);
        // The bench allows twelve runs, so the ring-reset cut trials ride on this one too
        ring_reset_cut_run();
      end

      "reset_commit": begin
        traffic = 1'b1;
        reset_sweep(CMD_COMMIT, 0, -main_reset_min, 70, 1);
        reset_sweep(CMD_COMMIT, 1, -40, 70, 8);
        reset_sweep(CMD_COMMIT, 2, -main_reset_min, 70, 4);
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

      "reset_snapshot": begin
        traffic = 1'b1;
        gaps = 1'b1;
        source = SOURCE_MIXED;
        reset_sweep(CMD_SNAPSHOT, 0, -main_reset_min, 70, 1);
        reset_sweep(CMD_SNAPSHOT, 1, -40, 70, 8);
        reset_sweep(CMD_SNAPSHOT, 2, -main_reset_min, 70, 4);
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

      "ring": begin
        int weights [WEIGHTS];
        traffic = 1'b1;
        gaps = 1'b1;
        // Register map
        for (int address = 0; address < 32; address++) begin
          ring_access(0, CMD_READ, address, 0, reply);
          ring_access(0, CMD_WRITE, address, int'($urandom % 256), reply);
        end
        for (int n = 0; n < 16; n++) begin
          ring_access(0, CMD_READ, random_range(32, 255), 0, reply);
          ring_access(0, CMD_WRITE, random_range(32, 255), int'($urandom % 256), reply);
        end
        ring_access(0, CMD_READ, 255, 0, reply);
        // Commands other than the five
        ring_access(0, 5, 0, 0, reply);
        expect_reply(reply, STATUS_DONE | STATUS_BAD, "unknown command");
        ring_access(0, 255, 0, 0, reply);
        ring_access(0, CMD_NOP, 3, 77, reply);
        expect_reply(reply, STATUS_DONE, "nop");
        // Frames for other nodes, and short and long frames
        for (int hop = 1; hop < 4; hop++) ring_access(hop, CMD_WRITE, 0, 8'hff, reply);
        ring_access(255, CMD_WRITE, 0, 8'hff, reply);
        for (int length = 1; length <= 8; length++) begin
          int bytes [$];
          bytes = {0, CMD_WRITE, 1, int'($urandom % 256), 0, 8'h11, 8'h22, 8'h33};
          bytes = bytes[0:length-1];
          ring_bytes(bytes);
          ring_cycles(1);
        end
        ring_cycles(2);
        wait_handshakes();
        read_register(1, data);
        clear_cuts();
        // A commit followed at once by a write, checked by read-back
        foreach (weights[w]) weights[w] = int'($urandom % 16);
        write_config(weights, 3, 1'b1);
        ring_frame(0, CMD_COMMIT, 0, 0);
        ring_frame(0, CMD_WRITE, 0, 8'h99);
        ring_cycles(2);
        if (last_reply(0).status != STATUS_DONE) mismatch("write after commit", $sformatf("%02h", last_reply(0).status), "01");
        wait_handshakes();
        check_active(weights, 3, 1'b1, "commit frames_before a write");
        shadow_weight[0] = 9;
        shadow_weight[1] = 9;
        check_shadow("write after a commit");
        // A commit and a snapshot during a main reset
        fork
          main_reset(larger(440, main_reset_min));
          begin
            cycles(40);
            read_register(ADDR_FLAGS, data);
            if ((data & FLAG_MAIN_RESET) == 0) mismatch("flags in main reset", $sformatf("%02h", data), "main in reset");
            ring_access(0, CMD_COMMIT, 0, 0, reply);
            expect_reply(reply, STATUS_DONE | STATUS_REFUSED_RESET, "commit in main reset");
            ring_access(0, CMD_SNAPSHOT, 0, 0, reply);
            expect_reply(reply, STATUS_DONE | STATUS_REFUSED_RESET, "snapshot in main reset");
            write_register(ADDR_CONTROL, 8'h15);
            shadow_shift = 5;
            shadow_unwrap = 1'b1;
          end
        join
        wait_main_ready();
        weights = DEFAULT_WEIGHT;
        check_active(weights, DEFAULT_SHIFT, DEFAULT_UNWRAP, "after a main reset");
        check_shadow("after a commit in main reset");
        expect_register(ADDR_FLAGS, 0);
        // Counters through a snapshot
        source = SOURCE_MIXED;
        foreach (weights[w]) weights[w] = 15;
        commit_config(weights, 0, 1'b1);
        cycles(600);
        snapshot_and_read(slip, saturation, cut);
        if (saturation == 0) mismatch("saturation count", "0", "non-zero");
        cycles(300);
        snapshot_and_read(slip, saturation, cut);
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

      "busy": begin
        int statuses [$];
        int implied_weight [WEIGHTS];
        int implied_shift;
        bit implied_unwrap;
        int frames_before;
        int weights [WEIGHTS];
        int address;
        int value;
        traffic = 1'b1;
        noise = 6.0;
        implied_weight = DEFAULT_WEIGHT;
        implied_shift = DEFAULT_SHIFT;
        implied_unwrap = DEFAULT_UNWRAP;
        for (int round = 0; round < 6; round++) begin
          // Back-to-back commits, then writes and commits mixed, at the shortest spacing
          frames_before = frame_lengths.size();
          for (int n = 0; n < 24; n++) begin
            if (n < 6 || $urandom % 2 == 0) begin
              ring_frame(0, CMD_COMMIT, 0, 0);
              statuses.push_back(-1);
            end else begin
              address = int'($urandom % 9);
              value = int'($urandom % 256);
              if (address == ADDR_CONTROL) value &= 8'h1f;
              ring_frame(0, CMD_WRITE, address, value);
              statuses.push_back(address * 256 + value);
            end
          end
          ring_cycles(2);
          if (frame_lengths.size() - frames_before != 24) mismatch("frames out", $sformatf("%0d", frame_lengths.size() - frames_before), "24");
          for (int n = 0; n < 24; n++) begin
            int status;
            status = int'((frame_bytes[frames_before + n] >> 32) & 255);
            if (statuses[n] < 0) begin
              if (status == STATUS_DONE) begin
                implied_weight = shadow_weight;
                implied_shift = shadow_shift;
                implied_unwrap = shadow_unwrap;
              end else if (status != (STATUS_DONE | STATUS_REFUSED_BUSY)) begin
                mismatch("back-to-back commit", $sformatf("%02h", status), "01 or 05");
              end
            end else begin
              address = statuses[n] / 256;
              value = statuses[n] % 256;
              if (address < 8) begin
                shadow_weight[2*address] = value & 15;
                shadow_weight[2*address+1] = value >> 4;
              end else begin
                shadow_shift = value & 15;
                shadow_unwrap = value[4];
              end
              if (status != STATUS_DONE) mismatch("write between commits", $sformatf("%02h", status), "01");
            end
          end
          statuses.delete();
          wait_handshakes();
          check_active(implied_weight, implied_shift, implied_unwrap, "statuses of back-to-back commits");
          // A commit and a snapshot together
          ring_frame(0, CMD_COMMIT, 0, 0);
          ring_frame(0, CMD_SNAPSHOT, 0, 0);
          ring_frame(0, CMD_SNAPSHOT, 0, 0);
          ring_frame(0, CMD_COMMIT, 0, 0);
          ring_cycles(2);
          wait_handshakes();
          implied_weight = shadow_weight;
          implied_shift = shadow_shift;
          implied_unwrap = shadow_unwrap;
          check_active(implied_weight, implied_shift, implied_unwrap, "commit beside a snapshot");
          cycles(100);
        end
        check_shadow("after back-to-back commits");
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

      "extremes": begin
        int weights [WEIGHTS];
        llr_range_blocks();
        track_latency = 1'b1;
        traffic = 1'b1;
        source = SOURCE_EXTREME;
        cycles(400);
        zero_burst(20);
        // Every gap bucket visible, and the largest weights
        traffic = 1'b0;
        cycles(LATENCY + 4);
        foreach (weights[w]) weights[w] = 15 - w;
        weights[0] = 15;
        commit_config(weights, 0, 1'b1);
        traffic = 1'b1;
        zero_burst(20);
        source = SOURCE_MIXED;
        cycles(400);
        source = SOURCE_EXTREME;
        cycles(200);
        snapshot_and_read(slip, saturation, cut);
        if (saturation == 0) mismatch("saturation count", "0", "non-zero");
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

      "ramp": begin
        // Carrier phase ramp up through four quadrants and back, LLR signs against the bits sent
        track_bits = 1'b1;
        track_latency = 1'b1;
        noise = 0.7;
        scale = 0.9;
        carrier = 0.0;
        ramp_step = 2.0 * 3.14159265358979 / 16000.0;
        traffic = 1'b1;
        cycles(2000);
        ramp_step = -ramp_step;
        cycles(4000);
        traffic = 1'b0;
        cycles(LATENCY + 4);
        track_bits = 1'b0;
        if (model.unwrap_steps < 8) mismatch("quadrant steps", $sformatf("%0d", model.unwrap_steps), "at least 8");
        snapshot_and_read(slip, saturation, cut);
        if (slip == 0) mismatch("slip count", "0", "non-zero");
        // The same with the unwrapper off, checked against the model alone
        begin
          int weights [WEIGHTS];
          weights = DEFAULT_WEIGHT;
          commit_config(weights, DEFAULT_SHIFT, 1'b0);
        end
        traffic = 1'b1;
        cycles(1500);
        traffic = 1'b0;
        cycles(LATENCY + 4);
        snapshot_and_read(slip, saturation, cut);
        slips_on_and_off();
      end

      "vectors": begin
        run_vectors();
      end

      "config": begin
        int length;
        bit main_drawn;
        bit ring_drawn;
        main_drawn = 1'b0;
        ring_drawn = 1'b0;
        traffic = 1'b1;
        gaps = 1'b1;
        source = SOURCE_MIXED;
        for (int round = 0; round < 8; round++) begin
          random_config(($urandom % 4) != 0);
          cycles(random_range(100, 400));
          // Main resets of 40 to 70 cycles, raised to the minimum where shorter. The first reset of
          // each kind is held at the minimum, but its length is still drawn so that the later
          // resets keep theirs.
          case ($urandom % 4)
            0: begin
              length = larger(40 + random_range(0, 30), main_reset_min);
              if (!main_drawn || length == main_reset_min) main_min_meant++;
              main_reset(main_drawn ? length : main_reset_min);
              main_drawn = 1'b1;
              wait_main_ready();
            end
            1: begin
              length = ring_reset_min + random_range(0, 3);
              if (!ring_drawn || length == ring_reset_min) ring_min_meant++;
              ring_reset(ring_drawn ? length : ring_reset_min);
              ring_drawn = 1'b1;
              wait_handshakes();
              defaults_to_shadow();
            end
            2: snapshot_and_read(slip, saturation, cut);
            default: cycles(100);
          endcase
        end

        // Minimum resets the rounds did not draw
        if (!main_drawn) begin
          main_min_meant++;
          main_reset(main_reset_min);
          wait_main_ready();
        end
        if (!ring_drawn) begin
          ring_min_meant++;
          ring_reset(ring_reset_min);
          wait_handshakes();
          defaults_to_shadow();
        end

        // Both resets together
        main_min_meant++;
        ring_min_meant++;
        fork
          main_reset(main_reset_min);
          ring_reset(ring_reset_min);
        join
        wait_main_ready();
        wait_handshakes();
        defaults_to_shadow();

        traffic = 1'b0;
        cycles(LATENCY + 4);
        if (main_min_pulses == 0 || ring_min_pulses == 0)
          fail($sformatf("resets at the minimum: %0d of rst_n, %0d of ring_rst_n, not one of each",
                         main_min_pulses, ring_min_pulses));
      end

      "reset_refusal": reset_refusal_run();

      "ring_reset_cut": ring_reset_cut_run();

      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase

    if (track_latency) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_count == 0) mismatch("latency", "no block out", "blocks out");
      if (input_cycles.size() != 0) mismatch("blocks in flight at the end", $sformatf("%0d", input_cycles.size()), "0");
    end
    if (track_bits && sign_checks == 0) mismatch("LLR signs", "none checked", "checked");
    if (main_min_pulses + ring_min_pulses + main_min_meant + ring_min_meant > 0)
      $display("resets at the minimum: %0d of rst_n and %0d of ring_rst_n, %0d and %0d meant",
               main_min_pulses, ring_min_pulses, main_min_meant, ring_min_meant);
    check_min_counts();
    errors += gate_report(PHASES, 1'b1, $test$plusargs("gate_check"));
    $display("top test %s: %0d cycles, %0d ring cycles, %0d blocks in, %0d out, %0d commits loaded, %0d snapshots, %0d mismatches",
             test, cycle, ring_cycle, valid_in, valid_out, model.commit_loads, model.snapshot_loads, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Vectors from tests/cases, or from the folder that +cases gives, written by the Python model
  localparam int VECTOR_WORDS = 4096;
  logic [BLOCK_BITS:0] vector_in [VECTOR_WORDS];
  logic [LLR_BLOCK_BITS:0] vector_out [VECTOR_WORDS];
  logic [15:0] vector_counts [2];
  bit vector_mode = 1'b0;
  string cases_folder = "tests/cases/";

  function automatic int count_words(string path);
    int file;
    int words;
    string line;
    words = 0;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") words++;
    end
    $fclose(file);
    return words;
  endfunction

  task automatic run_case(string name);
    string stem;
    int words;
    int slip;
    int saturation;
    int cut;
    int case_errors;
    stem = {cases_folder, name};
    words = count_words({stem, "_in.hex"});
    if (words <= 0 || words > VECTOR_WORDS || count_words({stem, "_out.hex"}) != words) begin
      mismatch({"vector case ", name}, $sformatf("%0d words", words), "a readable case");
      return;
    end
    $readmemh({stem, "_in.hex"}, vector_in, 0, words - 1);
    $readmemh({stem, "_out.hex"}, vector_out, 0, words - 1);
    $readmemh({stem, "_counts.hex"}, vector_counts);

    // Fresh main reset, default configuration, no block since
    main_min_meant++;
    main_reset(main_reset_min);
    wait_main_ready();
    ring_cycles(10);
    case_errors = errors;
    vector_mode = 1'b1;
    for (int t = 0; t < words; t++) begin
      @(negedge clk);
      if ({out_valid, out_llr} !== vector_out[t])
        mismatch($sformatf("%s word %0d", name, t), $sformatf("%h", {out_valid, out_llr}), $sformatf("%h (file)", vector_out[t]));
      in_valid = vector_in[t][BLOCK_BITS];
      in_data = vector_in[t][BLOCK_BITS-1:0];
    end
    vector_mode = 1'b0;
    cycles(LATENCY + 4);
    snapshot_and_read(slip, saturation, cut);
    if (slip != int'(vector_counts[0]) || saturation != int'(vector_counts[1]))
      mismatch({name, " counts"}, $sformatf("slip %0d saturation %0d", slip, saturation),
               $sformatf("slip %0d saturation %0d (file)", vector_counts[0], vector_counts[1]));
    $display("vector case %s: %0d cycles, %0d mismatches", name, words, errors - case_errors);
  endtask

  task automatic run_vectors();
    void'($value$plusargs("cases=%s", cases_folder));
    run_case("random_gaps");
    run_case("phase_ramp");
    run_case("extremes");
  endtask

  // One block alone, with its LLRs and the step of the saturation count checked against values
  // worked out by hand. A block of (16, -16), whose LLRs never clamp, follows at once and replaces
  // the block's LLRs on out_llr after one cycle, so that a wrong LLR uses up only one error there.
  function automatic logic [LLRS_PER_SYMBOL*LLR_BITS-1:0] lane_llrs(int b0, int b1, int b2, int b3);
    return {LLR_BITS'(b3), LLR_BITS'(b2), LLR_BITS'(b1), LLR_BITS'(b0)};
  endfunction

  task automatic lone_block(input string name, input logic [BLOCK_BITS-1:0] block,
                            input logic [LLR_BLOCK_BITS-1:0] expected, input int expected_step,
                            inout int saturation);
    int slip;
    int cut;
    int previous;
    int differ;
    int first;
    vector_mode = 1'b1;
    for (int t = 0; t <= LATENCY + 1; t++) begin
      @(negedge clk);
      if (t == LATENCY) begin
        differ = 0;
        first = 0;
        for (int n = 0; n < LANES * LLRS_PER_SYMBOL; n++) begin
          if (out_llr[n*LLR_BITS +: LLR_BITS] !== expected[n*LLR_BITS +: LLR_BITS]) begin
            if (differ == 0) first = n;
            differ++;
          end
        end
        if (differ != 0)
          mismatch($sformatf("%s: %0d LLRs, first lane %0d bit %0d", name, differ, first / LLRS_PER_SYMBOL,
                             first % LLRS_PER_SYMBOL),
                   $sformatf("%0d", $signed(out_llr[first*LLR_BITS +: LLR_BITS])),
                   $sformatf("%0d (specification)", $signed(expected[first*LLR_BITS +: LLR_BITS])));
      end
      in_valid = (t <= 1);
      in_data = (t == 0) ? block : {LANES{pack_symbol(16, -16)}};
    end
    vector_mode = 1'b0;

    previous = saturation;
    snapshot_and_read(slip, saturation, cut);
    if (saturation - previous != expected_step)
      mismatch({name, ": saturation count step"}, $sformatf("%0d", saturation - previous),
               $sformatf("%0d (specification)", expected_step));
  endtask

  // The ends of the LLR range. With the unwrapper off and a flat weight table, tile PHASES/2 wins
  // each of these blocks and passes its samples on unchanged.
  task automatic llr_range_blocks();
    int weights [WEIGHTS];
    logic [SYMBOL_BITS-1:0] filler;
    int slip;
    int saturation;
    int cut;
    filler = pack_symbol(16, -16);
    snapshot_and_read(slip, saturation, cut);

    // Weight 8: -48 gives a raw LLR of -64, which rounds to -32, and -47 gives -62
    foreach (weights[w]) weights[w] = 8;
    commit_config(weights, DEFAULT_SHIFT, 1'b0);
    lone_block("raw -64 at weight 8", {LANES{pack_symbol(-48, -48)}}, {LANES{lane_llrs(-31, -8, -31, -8)}}, 1,
               saturation);
    lone_block("raw -62 at weight 8", {LANES{pack_symbol(-47, -47)}}, {LANES{lane_llrs(-31, -7, -31, -7)}}, 0,
               saturation);

    // Weight 15: -64 gives -96 and 63 gives 94, on I in lane 0 and on Q in the last lane
    foreach (weights[w]) weights[w] = 15;
    commit_config(weights, DEFAULT_SHIFT, 1'b0);
    lone_block("raw -96 at weight 15", {pack_symbol(16, -64), {LANES-2{filler}}, pack_symbol(-64, 16)},
               {lane_llrs(15, 15, -31, -30), {LANES-2{lane_llrs(15, 15, -15, 15)}}, lane_llrs(-31, -30, 15, 15)}, 1,
               saturation);
    lone_block("raw 94 at weight 15", {pack_symbol(16, 63), {LANES-2{filler}}, pack_symbol(63, 16)},
               {lane_llrs(15, 15, 31, -29), {LANES-2{lane_llrs(15, 15, -15, 15)}}, lane_llrs(31, -29, 15, 15)}, 1,
               saturation);
    default_config();
  endtask

  // One entry a cycle, valid in its top bit, then a drain
  task automatic send_stream(logic [BLOCK_BITS:0] stream [$]);
    vector_mode = 1'b1;
    for (int n = 0; n <= stream.size(); n++) begin
      @(negedge clk);
      in_valid = (n < stream.size()) && stream[n][BLOCK_BITS];
      in_data = (n < stream.size()) ? stream[n][BLOCK_BITS-1:0] : '0;
    end
    vector_mode = 1'b0;
    cycles(LATENCY + 4);
  endtask

  // Eight fixed symbols turned by one angle, as a valid entry
  function automatic logic [BLOCK_BITS:0] steady_block(real degrees);
    int pattern [LANES] = '{5, 10, 15, 0, 6, 9, 12, 3};
    logic [BLOCK_BITS-1:0] block;
    real angle;
    real i;
    real q;
    angle = degrees * 3.14159265358979 / 180.0;
    for (int s = 0; s < LANES; s++) begin
      i = qam_level(pattern[s] & 3);
      q = qam_level(pattern[s] >> 2);
      block[s*SYMBOL_BITS +: SYMBOL_BITS] = pack_symbol(quantize(i * $cos(angle) - q * $sin(angle)),
                                                        quantize(i * $sin(angle) + q * $cos(angle)));
    end
    return {1'b1, block};
  endfunction

  // Slips with the unwrapper off. A ramp of blocks through two quadrant boundaries is sent three
  // times, each after an idle run longer than the window, so the tiles pick the same winners each
  // time. The first pass only sets the reference, the second counts with the unwrapper on and the
  // third with it off, and both must count the same non-zero number.
  //
  // The fourth pass, still with the unwrapper off, must count four steps of lane 0 alone against
  // the last lane of the block before. Its steady blocks win at index 15 (37.6 or 38.2 degrees) or
  // at index 0 (46.5 degrees) in every lane. With blocks back to back, the window moves the winner
  // exactly at the block edge only for angles found with the model, 38.2 going up and 37.6 coming
  // down. The passes and segments run in loops, so that each call stands once, because the
  // simulator inlines every call and the bench's build time is bounded.
  task automatic slips_on_and_off();
    logic [BLOCK_BITS:0] ramp [$];
    logic [BLOCK_BITS:0] edges [$];
    logic [BLOCK_BITS:0] stream [$];
    logic [BLOCK_BITS:0] block;
    real angle [5] = '{38.2, 46.5, 37.6, 46.5, 37.6};
    int idle [5] = '{0, 0, 0, 1, 20};
    int bits [LANES];
    int weights [WEIGHTS];
    int slips [4];
    int steps [4];
    int saturation;
    int cut;
    real degree;
    degree = 3.14159265358979 / 180.0;
    for (int n = 0; n < 120; n++)
      ramp.push_back({1'b1, qam_block((20.0 + 1.5 * n) * degree, 1.5 / LANES * degree, 1.0, 0.9, bits)});

    // Index 15 to 0 and back, to 0 after one idle cycle, back to 15 after twenty
    for (int segment = 0; segment < 5; segment++) begin
      repeat (idle[segment]) edges.push_back('0);
      block = steady_block(angle[segment]);
      repeat (4) edges.push_back(block);
    end

    weights = DEFAULT_WEIGHT;
    for (int pass = 0; pass < 4; pass++) begin
      if (pass == 0 || pass == 2) commit_config(weights, DEFAULT_SHIFT, pass == 0);
      if (pass < 3) stream = ramp;
      else stream = edges;
      send_stream(stream);
      snapshot_and_read(slips[pass], saturation, cut);
      steps[pass] = model.reference_steps;
    end

    $display("slips of one ramp: %0d with the unwrapper on, %0d with it off", slips[1] - slips[0], slips[2] - slips[1]);
    $display("slips at lane 0 alone with the unwrapper off: %0d read, %0d in the model",
             slips[3] - slips[2], steps[3] - steps[2]);
    if (slips[1] - slips[0] < 2)
      mismatch("slips with the unwrapper on", $sformatf("%0d", slips[1] - slips[0]), "at least 2");
    if (slips[2] - slips[1] != slips[1] - slips[0])
      mismatch("slips with the unwrapper off", $sformatf("%0d", slips[2] - slips[1]),
               $sformatf("%0d (as with it on)", slips[1] - slips[0]));
    if (steps[3] - steps[2] != 4)
      mismatch("blocks stepping at lane 0 alone", $sformatf("%0d", steps[3] - steps[2]), "4");
    if (slips[3] - slips[2] != 4)
      mismatch("slips at lane 0 with the unwrapper off", $sformatf("%0d", slips[3] - slips[2]), "4");
    default_config();
  endtask

endmodule
