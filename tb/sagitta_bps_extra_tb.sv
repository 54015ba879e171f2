// Top-level testbench for commits aimed at the end of a main reset and the slip count's saturation
`timescale 1ns/100fs
module sagitta_bps_extra_tb;
  import bps_pkg::*;
  import bps_ref_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int LATENCY = PHASES + 12;
  localparam int FRAME_BYTES = 5;
  localparam real RING_PERIOD_NS = 8.0;
  localparam int COUNT_MAX = 16'hffff;

  // Clocks
  // The ring clock is offset by 0.3 ps so that no edge of it meets a main clock edge.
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

  // Reference model, stepped on the rising edge of each clock
  demapper_model model = new();
  int cycle = 0;
  int ring_cycle = 0;
  int cycle_limit = 120000;
  int errors = 0;
  int valid_in = 0;
  int valid_out = 0;
  realtime clk_rise = 0.0;
  realtime clk_fall = 0.0;
  realtime clk_period = 0.0;
  realtime ring_rise = 0.0;

  always @(posedge clk) begin
    cycle++;
    if (clk_rise > 0.0) clk_period = $realtime - clk_rise;
    clk_rise = $realtime;
    if (in_valid) valid_in++;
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

  // Ring edges at which a command first sees the main domain out of reset, and at which the
  // aimed commit takes its byte 4
  bit aiming = 1'b0;
  bit reset_seen_before = 1'b0;
  int release_edge = 0;
  int landed_edge = 0;
  bit landed_busy = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_rise = $realtime;
    if (reset_seen_before && !model.ring.main_reset_sync) release_edge = ring_cycle;
    if (aiming && ring_in_valid && model.ring.armed && model.ring.position == 4 && model.ring.target &&
        model.ring.command == CMD_COMMIT) begin
      landed_edge = ring_cycle;
      landed_busy = model.ring.commit_busy();
    end
    reset_seen_before = model.ring.main_reset_sync;
    model.step_ring(ring_rst_n, ring_in_valid, int'(ring_in_data));
  end

  // The node's rst_n synchronizer takes its first sample on the falling ring edge
  always @(negedge ring_clk) model.step_ring_fall(rst_n);

  // Checks
  task automatic stop_if_many();
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic mismatch(string name, string actual, string expected);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d %s: design %s, model %s", cycle, ring_cycle, name, actual, expected);
    stop_if_many();
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d %s", cycle, ring_cycle, message);
    stop_if_many();
  endtask

  always @(negedge clk) begin
    clk_fall = $realtime;
    if (model.known) begin
      if (out_valid !== model.out_valid)
        mismatch("out_valid", $sformatf("%b", out_valid), $sformatf("%b", model.out_valid));
      if (out_llr !== model.out_llr)
        mismatch("out_llr", $sformatf("%h", out_llr), $sformatf("%h", model.out_llr));
    end
    if (out_valid === 1'b1) valid_out++;
  end

  always @(negedge ring_clk) begin
    if (model.ring.known) begin
      if (ring_out_valid !== model.ring.out_valid)
        mismatch("ring_out_valid", $sformatf("%b", ring_out_valid), $sformatf("%b", model.ring.out_valid));
      if (ring_out_data !== RING_BITS'(model.ring.out_data))
        mismatch("ring_out_data", $sformatf("%h", ring_out_data), $sformatf("%h", model.ring.out_data));
    end
  end

  // Block stimulus: random 16-QAM with gaps, or the stepping pattern below
  bit traffic = 1'b0;
  bit stepping = 1'b0;
  bit stop_stepping = 1'b0;
  int valid_percent = 85;
  real carrier = 0.0;
  int pattern_phase = 0;
  logic [BLOCK_BITS-1:0] stepping_block [3];

  always @(negedge clk) begin
    int bits [LANES];
    if (stepping && stop_stepping && pattern_phase == 0) stepping = 1'b0;
    if (stepping) begin
      in_valid = 1'b1;
      in_data = stepping_block[pattern_phase];
      pattern_phase = (pattern_phase + 1) % 3;
    end else if (traffic && int'($urandom % 100) < valid_percent) begin
      in_valid = 1'b1;
      in_data = qam_block(carrier, 0.0, 2.0, 1.0, bits);
      carrier += 0.0004;
    end else begin
      in_valid = 1'b0;
      in_data = random_block();
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_main_ready();
    int guard;
    guard = 0;
    while ((model.west_rst() || model.east_rst || model.ring.main_reset_sync || !rst_n) && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 400) fail("main reset: still in reset after 400 cycles");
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

  // Drives the first byte at once, so the caller must stand on a falling ring edge
  task automatic frame_from_here(int hop, int command, int address, int data);
    int bytes [FRAME_BYTES];
    bytes = '{hop, command, address, data, 0};
    for (int n = 0; n < FRAME_BYTES; n++) begin
      if (n > 0) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = RING_BITS'(bytes[n]);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = RING_BITS'($urandom);
  endtask

  typedef struct {
    bit answered;
    int read_data;
    int status;
  } reply_t;

  function automatic reply_t last_reply(int frames_before);
    reply_t reply;
    reply.answered = frame_lengths.size() > frames_before && frame_lengths[$] == FRAME_BYTES;
    reply.read_data = reply.answered ? int'((frame_bytes[$] >> 24) & 255) : 0;
    reply.status = reply.answered ? int'((frame_bytes[$] >> 32) & 255) : 0;
    return reply;
  endfunction

  task automatic ring_access(input int command, input int address, input int data, output reply_t reply);
    int frames_before;
    frames_before = frame_lengths.size();
    @(negedge ring_clk);
    frame_from_here(0, command, address, data);
    ring_cycles(2);
    reply = last_reply(frames_before);
  endtask

  task automatic expect_status(reply_t reply, int status, string what);
    if (!reply.answered) fail($sformatf("%s: no reply, status %02h expected", what, status));
    else if (reply.status != status) fail($sformatf("%s: status %02h, %02h expected", what, reply.status, status));
  endtask

  task automatic write_register(int address, int data);
    reply_t reply;
    ring_access(CMD_WRITE, address, data, reply);
    expect_status(reply, STATUS_DONE, $sformatf("write %02h", address));
  endtask

  task automatic read_register(input int address, output int data);
    reply_t reply;
    ring_access(CMD_READ, address, 8'h5a, reply);
    expect_status(reply, STATUS_DONE, $sformatf("read %02h", address));
    data = reply.read_data;
  endtask

  task automatic wait_handshakes();
    int guard;
    guard = 0;
    while ((model.ring.commit_busy() || model.ring.snapshot_busy() || model.ring.ring_rst() || !ring_rst_n) && guard < 200) begin
      @(negedge ring_clk);
      guard++;
    end
    if (guard >= 200) fail("handshakes still busy after 200 ring cycles");
  endtask

  // Shadow configuration, as the bench has written it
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

  task automatic check_active(string what);
    if (model.active_weight != shadow_weight || model.active_shift != shadow_shift ||
        model.active_unwrap != shadow_unwrap)
      fail({what, ": the model's active configuration is not the committed shadow"});
  endtask

  task automatic commit_shadow();
    reply_t reply;
    ring_access(CMD_COMMIT, 0, 0, reply);
    expect_status(reply, STATUS_DONE, "commit");
    wait_handshakes();
    check_active("commit");
  endtask

  task automatic snapshot_slips(output int slips);
    reply_t reply;
    int low;
    int high;
    ring_access(CMD_SNAPSHOT, 0, 0, reply);
    expect_status(reply, STATUS_DONE, "snapshot");
    wait_handshakes();
    read_register(ADDR_SLIP_LOW, low);
    read_register(ADDR_SLIP_HIGH, high);
    slips = (high << 8) | low;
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
  // Every low pulse must reach its minimum time. A pulse meant to be at the minimum must also end
  // less than one clk period after the minimum time, and only then counts as held there. The
  // trials count the resets they mean to hold at the minimum, and the two counts must match at the
  // end. No run holds ring_rst_n at its minimum.
  localparam real TIME_STEP = 0.0001;
  realtime main_fall = 0.0;
  realtime ring_fall = 0.0;
  bit main_at_min = 1'b0;
  int main_min_pulses = 0;
  int main_min_meant = 0;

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
    check_pulse("ring_rst_n", $realtime - ring_fall, ring_reset_min_time(), RING_PERIOD_NS, 1'b0, held);
  end

  // Start-up: both resets from time zero, for 54 clk cycles or the minimum if longer
  task automatic start_up();
    cycles(2);
    find_reset_minimums();
    cycles(larger(54, main_reset_min) - 2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_main_ready();
    ring_cycles(3);
    wait_handshakes();
    shadow_weight = DEFAULT_WEIGHT;
    shadow_shift = DEFAULT_SHIFT;
    shadow_unwrap = DEFAULT_UNWRAP;
  endtask

  // Ring edges from now to the first one at which a command sees the main domain out of reset,
  // counting the next rising ring edge as 1, or 0 while that cannot be told. Call it on a falling
  // ring edge. While the whole main domain is in reset, planned gives the time at which rst_n
  // will rise.
  //
  // The main reset runs through PHASES + 4 registers on clk, from the synchronizer's first flop
  // to the east reset, and then through the ring side's two-flop synchronizer. The model holds
  // where the released level has got to. Once it has reached the east reset at a known clk
  // edge, the first ring edge after that edge samples it, the next one passes it on, and the
  // one after that is the first to refuse no command.
  realtime sample_lead = 0.0;

  // End of the east reset for rst_n rising at the given time
  function automatic realtime east_release_time(realtime rise);
    realtime first_edge;
    first_edge = clk_rise + clk_period;
    while (first_edge < rise) first_edge += clk_period;
    return first_edge + (PHASES + 3) * clk_period;
  endfunction

  // Ring edges from now to the first one that sees the east reset out, and the lead of the release
  // on the ring edge that samples it
  function automatic int ring_edges_after(realtime release_time);
    realtime next_rise;
    int step;
    next_rise = ring_rise + RING_PERIOD_NS;
    step = 0;
    while (next_rise + step * RING_PERIOD_NS < release_time) step++;
    sample_lead = next_rise + step * RING_PERIOD_NS - release_time;
    return step + 3;
  endfunction

  function automatic int ring_edges_to_release(realtime planned);
    bit in_reset [PHASES + 5];
    int released;
    in_reset[0] = !rst_n;
    in_reset[1] = !model.reset_first;
    in_reset[2] = !model.reset_second;
    in_reset[3] = model.west_rst_q;
    for (int k = 0; k < PHASES; k++) in_reset[4 + k] = model.tiles[k].rst_q;
    in_reset[PHASES + 4] = model.east_rst;
    released = -1;
    for (int n = 0; n <= PHASES + 4; n++) if (!in_reset[n]) released = n;
    if (released == PHASES + 4) return 0;
    if (released >= 0) return ring_edges_after(clk_rise + (PHASES + 4 - released) * clk_period);
    if (planned <= $realtime) return 0;
    return ring_edges_after(east_release_time(planned));
  endfunction

  // Main reset, released at a random point of a ring cycle, and a commit whose byte 4 reaches the
  // node exactly at the first ring edge that sees the main domain out of reset. Where the release
  // falls early in a ring cycle, the frame starts before the release. Trials 0, 3, 6 and so on hold
  // rst_n for exactly the minimum, so they choose the release before rst_n falls. The others hold
  // it for 44 cycles or the minimum if longer, and up to 20 cycles more, before they aim.
  int aim_trials = 0;
  int aim_hits = 0;
  realtime lead_min = RING_PERIOD_NS;
  realtime lead_max = 0.0;

  task automatic aimed_commit_trial(int trial);
    reply_t reply;
    int frames_before;
    int loads_before;
    int edges;
    int release_cycles;
    realtime planned;
    realtime lead;
    int weights [WEIGHTS];
    bit at_min;
    int hold;
    int extra_cycles;

    wait_main_ready();
    wait_handshakes();
    foreach (weights[w]) weights[w] = int'($urandom % 16);
    write_config(weights, random_range(0, 8), ($urandom % 2) == 1);
    cycles(random_range(20, 200));

    // The minimum trials draw the extra cycles too, so that the later draws keep their place
    at_min = (trial % 3 == 0);
    hold = at_min ? main_reset_min : 0;
    extra_cycles = random_range(0, 20);
    if (at_min) begin
      main_min_meant++;
    end else begin
      @(negedge clk);
      main_at_min = 1'b0;
      rst_n = 1'b0;
      cycles(larger(44, main_reset_min) + extra_cycles);
    end

    // Every fourth trial takes the clk edge within one ring cycle that ends the east reset
    // closest ahead of a ring edge.
    @(negedge ring_clk);
    release_cycles = 0;
    if (trial % 4 == 0) begin
      lead = RING_PERIOD_NS;
      for (int n = 0; (n + 1) * clk_period < RING_PERIOD_NS; n++) begin
        void'(ring_edges_after(east_release_time(clk_fall + (hold + n + 1) * clk_period)));
        if (sample_lead < lead) begin
          lead = sample_lead;
          release_cycles = n;
        end
      end
    end else begin
      planned = $realtime + hold * clk_period + RING_PERIOD_NS * uniform();
      while (clk_fall + (hold + release_cycles + 1) * clk_period < planned) release_cycles++;
    end
    planned = clk_fall + (hold + release_cycles + 1) * clk_period;
    release_edge = 0;
    landed_edge = 0;
    loads_before = model.commit_loads;
    frames_before = frame_lengths.size();
    fork
      begin
        cycles(release_cycles + 1);
        if (at_min) begin
          main_at_min = 1'b1;
          rst_n = 1'b0;
          cycles(main_reset_min);
        end
        rst_n = 1'b1;
      end
      begin
        // The plan reads the model, so it waits until the whole main domain is in reset
        while (!model.east_rst) @(negedge ring_clk);
        edges = ring_edges_to_release(planned);
        lead = sample_lead;
        while (edges > FRAME_BYTES) begin
          @(negedge ring_clk);
          edges = ring_edges_to_release(planned);
        end
        if (edges == FRAME_BYTES) begin
          aiming = 1'b1;
          frame_from_here(0, CMD_COMMIT, 0, 0);
          aiming = 1'b0;
        end else begin
          fail($sformatf("aimed commit, trial %0d: release seen %0d ring edges ahead, too late for a frame",
                         trial, edges));
        end
      end
    join
    if (edges != FRAME_BYTES) return;
    ring_cycles(2);
    reply = last_reply(frames_before);

    aim_trials++;
    if (lead < lead_min) lead_min = lead;
    if (lead > lead_max) lead_max = lead;
    if (landed_edge == release_edge && release_edge != 0 && !landed_busy) aim_hits++;
    else fail($sformatf("aimed commit, trial %0d: byte 4 at ring edge %0d, first edge out of main reset %0d",
                        trial, landed_edge, release_edge));
    expect_status(reply, STATUS_DONE, $sformatf("aimed commit, trial %0d", trial));
    wait_handshakes();
    if (model.commit_loads != loads_before + 1)
      fail($sformatf("aimed commit, trial %0d: %0d loads, 1 expected", trial, model.commit_loads - loads_before));
    check_active($sformatf("aimed commit, trial %0d", trial));
    cycles(LATENCY + random_range(10, 100));
  endtask

  // Slip count saturation with the unwrapper disabled
  //
  // Three blocks repeat without a gap. X is (48, 48) turned by about 38.7 degrees, which tile 15
  // wins, Y is (0, 63), which tile 0 wins, and N is (0, 0), which is at distance 512 in every tile.
  // A window holds one period of 24 symbols and 8 more, so the winner follows those 8, and the
  // order below, chosen with the model, moves it between 15 and 0 in every block, with at least 42
  // between the best and the second metric. Every valid block therefore counts a slip.
  function automatic logic [BLOCK_BITS-1:0] pattern_block(string lanes);
    logic [BLOCK_BITS-1:0] block;
    for (int s = 0; s < LANES; s++)
      case (lanes[s])
        "X": block[s*SYMBOL_BITS +: SYMBOL_BITS] = pack_symbol(7, 63);
        "Y": block[s*SYMBOL_BITS +: SYMBOL_BITS] = pack_symbol(0, 63);
        default: block[s*SYMBOL_BITS +: SYMBOL_BITS] = pack_symbol(0, 0);
      endcase
    return block;
  endfunction

  // The stream stops only after a whole period, because a stream cut after a block of the first
  // kind leaves that block with no step.
  task automatic slip_saturation();
    int slips [4];
    int sent [4];
    int targets [4] = '{0, 60000, 65600, 70000};
    int weights [WEIGHTS];

    stepping_block[0] = pattern_block("YX.XY.XY");
    stepping_block[1] = pattern_block("XY.YY.XX");
    stepping_block[2] = pattern_block("XY.YX.XY");
    weights = DEFAULT_WEIGHT;
    write_config(weights, DEFAULT_SHIFT, 1'b0);
    commit_shadow();

    // Snapshots, all but the first while the blocks stream
    for (int n = 0; n < 4; n++) begin
      while (valid_in < targets[n]) @(negedge clk);
      snapshot_slips(slips[n]);
      sent[n] = valid_in;
      $display("slip count %04h after %0d blocks", slips[n], sent[n]);
      stepping = 1'b1;
    end
    stop_stepping = 1'b1;
    while (stepping) @(negedge clk);
    cycles(LATENCY + 4);

    if (slips[0] != 0) fail($sformatf("slip count %04h before the first block, 0000 expected", slips[0]));
    if (slips[1] >= COUNT_MAX || slips[1] > sent[1] || slips[1] < targets[1] - LATENCY)
      fail($sformatf("slip count %04h near block %0d, where every block steps", slips[1], targets[1]));
    for (int n = 2; n < 4; n++)
      if (slips[n] != COUNT_MAX)
        fail($sformatf("slip count %04h after %0d stepping blocks, ffff expected", slips[n], sent[n]));
    if (model.unwrap_steps != valid_out || valid_out != valid_in)
      fail($sformatf("%0d of %0d blocks out stepped in the model, %0d sent", model.unwrap_steps, valid_out, valid_in));
    if (model.unwrap_steps <= COUNT_MAX)
      fail($sformatf("only %0d stepping blocks, more than 65535 needed", model.unwrap_steps));
    $display("slip count saturation: %0d stepping blocks with the unwrapper disabled", model.unwrap_steps);
  endtask

  // Tests
  string test = "aimed_commit";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("extra test %s seed %0d PHASES %0d", test, seed, PHASES);
    start_up();

    case (test)
      "aimed_commit": begin
        traffic = 1'b1;
        for (int trial = 0; trial < 16; trial++) aimed_commit_trial(trial);
        traffic = 1'b0;
        cycles(LATENCY + 4);
        $display("aimed commits: %0d of %0d at the first ring edge out of main reset", aim_hits, aim_trials);
        $display("east reset released %.4f to %.4f ns before the ring edge that sampled it", lead_min, lead_max);
        $display("resets at the minimum: %0d of rst_n, %0d meant", main_min_pulses, main_min_meant);
        if (aim_trials == 0) fail("aimed commit: no trial ran");
      end

      "slip_saturation": begin
        slip_saturation();
      end

      default: fail($sformatf("unknown test %s", test));
    endcase

    if (main_min_pulses != main_min_meant)
      fail($sformatf("rst_n held at the minimum %0d times, %0d meant", main_min_pulses, main_min_meant));

    $display("extra test %s: %0d cycles, %0d ring cycles, %0d blocks in, %0d out, %0d commits loaded, %0d snapshots, %0d errors",
             test, cycle, ring_cycle, valid_in, valid_out, model.commit_loads, model.snapshot_loads, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
