// Self-checking top-level testbench of the demapper against the reference model
`timescale 1ns/100fs
module sagitta_bps_tb;
  import bps_pkg::*;
  import bps_ref_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int LATENCY = PHASES + 12;
  localparam int MAIN_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 5;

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
    forever #4.0 ring_clk = ~ring_clk;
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

  // Reference model, stepped on the rising edge of each clock
  demapper_model model = new();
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
  bit previous_main_reset_sync = 1'b0;
  int first_access_commits = 0;

  always @(posedge clk) begin
    cycle++;
    if (in_valid) valid_in++;
    if (track_latency && in_valid) input_cycles.push_back(cycle - 1);
    if (track_bits && in_valid) sent_bits.push_back(pending_bits);
    model.rst_n = rst_n;
    model.in_valid = in_valid;
    model.in_data = in_data;
    model.step_main();
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: test did not finish within %0d cycles", cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    // Commit accepted at the first ring edge after the main reset is seen to end
    if (model.ring.armed && ring_in_valid && model.ring.position == 4 && model.ring.target &&
        model.ring.command == CMD_COMMIT && previous_main_reset_sync && !model.ring.main_reset_sync &&
        !model.ring.commit_busy())
      first_access_commits++;
    previous_main_reset_sync = model.ring.main_reset_sync;
    model.step_ring(ring_rst_n, ring_in_valid, int'(ring_in_data));
  end

  // Output checks
  task automatic mismatch(string name, string actual, string expected);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d %s: design %s, model %s", cycle, ring_cycle, name, actual, expected);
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

  // Resets at their minimum length unless told otherwise
  int reset_fall_cycle = 0;
  int reset_rise_cycle = 0;

  task automatic main_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    cycles(length);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_main_ready();
    int guard;
    guard = 0;
    while ((model.west_rst() || model.east_rst || model.ring.main_reset_sync || !rst_n) && guard < 400) begin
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

  // Start-up: both resets from time zero
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(MAIN_RESET_CYCLES + 10);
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
  // followed at once by a write-one-to-clear of both cut flags, which can meet a new cut.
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
          fork
            if (kind != 1) main_reset(MAIN_RESET_CYCLES);
            if (kind != 0) ring_reset(RING_RESET_CYCLES);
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
          int guard;
          guard = 0;
          while (model.carry == 0 && guard < 3000) begin
            @(negedge clk);
            guard++;
          end
          if (model.carry == 0) mismatch("quadrant count frames_before reset", "0", "non-zero");
          fork
            main_reset(MAIN_RESET_CYCLES + (trial % 3) * 7);
            begin
              // Commit frames timed to land just as the ring sees the reset end
              cycles(MAIN_RESET_CYCLES + 14 + 2 * trial);
              ring_access(0, CMD_COMMIT, 0, 0, reply);
              ring_access(0, CMD_COMMIT, 0, 0, reply);
            end
          join
          wait_main_ready();
          wait_handshakes();
          cycles(random_range(50, 300));
          check_reset_edges();
        end
        if (first_access_commits == 0) mismatch("commit at the first ring edge after a main reset", "not seen", "seen");
        traffic = 1'b0;
        cycles(LATENCY + 4);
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
              ring_reset(RING_RESET_CYCLES + trial % 3);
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
      end

      "reset_commit": begin
        traffic = 1'b1;
        reset_sweep(CMD_COMMIT, 0, -40, 70, 1);
        reset_sweep(CMD_COMMIT, 1, -40, 70, 8);
        reset_sweep(CMD_COMMIT, 2, -40, 70, 4);
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

      "reset_snapshot": begin
        traffic = 1'b1;
        gaps = 1'b1;
        source = SOURCE_MIXED;
        reset_sweep(CMD_SNAPSHOT, 0, -40, 70, 1);
        reset_sweep(CMD_SNAPSHOT, 1, -40, 70, 8);
        reset_sweep(CMD_SNAPSHOT, 2, -40, 70, 4);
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
          main_reset(MAIN_RESET_CYCLES + 400);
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
      end

      "vectors": begin
        run_vectors();
      end

      "config": begin
        traffic = 1'b1;
        gaps = 1'b1;
        source = SOURCE_MIXED;
        for (int round = 0; round < 8; round++) begin
          random_config(($urandom % 4) != 0);
          cycles(random_range(100, 400));
          case ($urandom % 4)
            0: begin main_reset(MAIN_RESET_CYCLES + random_range(0, 30)); wait_main_ready(); end
            1: begin ring_reset(RING_RESET_CYCLES + random_range(0, 3)); wait_handshakes(); defaults_to_shadow(); end
            2: snapshot_and_read(slip, saturation, cut);
            default: cycles(100);
          endcase
        end
        traffic = 1'b0;
        cycles(LATENCY + 4);
      end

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
    $display("top test %s: %0d cycles, %0d ring cycles, %0d blocks in, %0d out, %0d commits loaded, %0d snapshots, %0d mismatches",
             test, cycle, ring_cycle, valid_in, valid_out, model.commit_loads, model.snapshot_loads, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Vectors from tests/cases, written by the Python model
  localparam int VECTOR_WORDS = 4096;
  logic [BLOCK_BITS:0] vector_in [VECTOR_WORDS];
  logic [LLR_BLOCK_BITS:0] vector_out [VECTOR_WORDS];
  logic [15:0] vector_counts [2];
  bit vector_mode = 1'b0;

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
    stem = {"tests/cases/", name};
    words = count_words({stem, "_in.hex"});
    if (words <= 0 || words > VECTOR_WORDS || count_words({stem, "_out.hex"}) != words) begin
      mismatch({"vector case ", name}, $sformatf("%0d words", words), "a readable case");
      return;
    end
    $readmemh({stem, "_in.hex"}, vector_in, 0, words - 1);
    $readmemh({stem, "_out.hex"}, vector_out, 0, words - 1);
    $readmemh({stem, "_counts.hex"}, vector_counts);

    // Fresh main reset, default configuration, no block since
    main_reset(MAIN_RESET_CYCLES);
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
    run_case("random_gaps");
    run_case("phase_ramp");
    run_case("extremes");
  endtask

endmodule
