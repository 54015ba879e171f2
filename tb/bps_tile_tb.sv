// Self-checking testbench of one tile against the reference model
`timescale 1ns/100fs
module bps_tile_tb;
  import bps_pkg::*;
  import bps_ref_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int TILE_LATENCY = 9;

  // Clock
  real period_ns = 0.943;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Device under test
  logic                         scan_en = 1'b0;
  logic [PHASE_BITS-1:0]        phase_index = '0;
  logic                         feed_valid_in = 1'b0;
  logic [BLOCK_BITS-1:0]        feed_data_in = '0;
  logic                         rst_in = 1'b1;
  logic [LANES*METRIC_BITS-1:0] best_metric_in = '1;
  logic [LANES*METRIC_BITS-1:0] second_metric_in = '1;
  logic [LANES*PHASE_BITS-1:0]  best_phase_in = '0;
  logic [BLOCK_BITS-1:0]        best_symbol_in = '0;
  logic [SCAN_CHAINS-1:0]       scan_in = '0;
  logic                         feed_valid_out;
  logic [BLOCK_BITS-1:0]        feed_data_out;
  logic                         rst_out;
  logic                         best_valid_out;
  logic [LANES*METRIC_BITS-1:0] best_metric_out;
  logic [LANES*METRIC_BITS-1:0] second_metric_out;
  logic [LANES*PHASE_BITS-1:0]  best_phase_out;
  logic [BLOCK_BITS-1:0]        best_symbol_out;
  logic [SCAN_CHAINS-1:0]       scan_out;

  bps_tile dut (.*);

  // Reference model, stepped on every rising edge with the inputs the tile samples
  tile_model model = new();
  single_tile_gates gates = new();
  int cycle = 0;
  int errors = 0;
  int cycle_limit = 100000;
  int valid_blocks = 0;
  int feed_cycles [$];
  bit track_latency = 1'b0;

  always @(posedge clk) begin
    cycle++;
    model.feed_valid_in = feed_valid_in;
    model.feed_data_in = feed_data_in;
    model.rst_in = rst_in;
    model.phase_index = int'(phase_index);
    model.set_chain(best_metric_in, second_metric_in, best_phase_in, best_symbol_in);
    if (track_latency && feed_valid_in && !model.rst_q) feed_cycles.push_back(cycle - 1);
    if (feed_valid_in) valid_blocks++;
    gates.step(feed_valid_in, rst_in);
    model.step();
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: test did not finish within %0d cycles", cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Output checks after every rising edge
  task automatic mismatch(string name, string actual, string expected);
    errors++;
    $display("ERROR cycle %0d %s: tile %s, model %s", cycle, name, actual, expected);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (model.known) begin
      if (rst_out !== model.rst_q)
        mismatch("rst_out", $sformatf("%b", rst_out), $sformatf("%b", model.rst_q));
      if (feed_valid_out !== model.feed_valid)
        mismatch("feed_valid_out", $sformatf("%b", feed_valid_out), $sformatf("%b", model.feed_valid));
      if (feed_data_out !== model.feed_data)
        mismatch("feed_data_out", $sformatf("%h", feed_data_out), $sformatf("%h", model.feed_data));
      if (best_valid_out !== model.best_valid)
        mismatch("best_valid_out", $sformatf("%b", best_valid_out), $sformatf("%b", model.best_valid));
      if (best_metric_out !== model.best_metric_vector())
        mismatch("best_metric_out", $sformatf("%h", best_metric_out), $sformatf("%h", model.best_metric_vector()));
      if (second_metric_out !== model.second_metric_vector())
        mismatch("second_metric_out", $sformatf("%h", second_metric_out), $sformatf("%h", model.second_metric_vector()));
      if (best_phase_out !== model.best_phase_vector())
        mismatch("best_phase_out", $sformatf("%h", best_phase_out), $sformatf("%h", model.best_phase_vector()));
      if (best_symbol_out !== model.best_symbol_vector())
        mismatch("best_symbol_out", $sformatf("%h", best_symbol_out), $sformatf("%h", model.best_symbol_vector()));
    end
  end

  // Latency from a block on feed_data_in to its result on best_*_out
  int latency_max = 0;
  int latency_count = 0;

  always @(negedge clk) begin
    if (track_latency && best_valid_out === 1'b1) begin
      if (feed_cycles.size() == 0) begin
        mismatch("best_valid_out", "valid", "no block in flight");
      end else begin
        int latency;
        latency = cycle - feed_cycles.pop_front();
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency != TILE_LATENCY)
          mismatch("latency", $sformatf("%0d", latency), $sformatf("%0d", TILE_LATENCY));
      end
    end
  end

  // Chain stimulus, chosen against the metric that the next edge selects
  int tie_percent = 10;

  function automatic int pick_best(int own);
    case ($urandom % 10)
      0: return own;
      1: return saturate(own - 1, 0, 32767);
      2: return saturate(own + 1, 0, 32767);
      3: return 32767;
      4: return 0;
      5: return 16384;
      6: return int'($urandom % 32768);
      default: return saturate(own + random_range(-300, 300), 0, 32767);
    endcase
  endfunction

  function automatic int pick_second(int best, int own);
    case ($urandom % 8)
      0: return best;
      1: return own;
      2: return 32767;
      3: return int'($urandom % 32768);
      4: return saturate(own + random_range(-2, 2), 0, 32767);
      default: return saturate(best + random_range(0, 600), 0, 32767);
    endcase
  endfunction

  task automatic drive_chain();
    int own;
    int best;
    for (int s = 0; s < LANES; s++) begin
      own = model.metric_at_select(s);
      best = (int'($urandom % 100) < tie_percent) ? own : pick_best(own);
      best_metric_in[s*METRIC_BITS +: METRIC_BITS] = METRIC_BITS'(best);
      second_metric_in[s*METRIC_BITS +: METRIC_BITS] =
        METRIC_BITS'(((int'($urandom % 100) < tie_percent) ? own : pick_second(best, own)));
      best_phase_in[s*PHASE_BITS +: PHASE_BITS] = PHASE_BITS'($urandom);
      best_symbol_in[s*SYMBOL_BITS +: SYMBOL_BITS] = SYMBOL_BITS'($urandom);
    end
  endtask

  // Block stimulus
  typedef enum int {SOURCE_QAM, SOURCE_RANDOM, SOURCE_EXTREME, SOURCE_ZERO, SOURCE_MIXED} source_t;
  source_t source = SOURCE_QAM;
  real carrier = 0.0;
  real noise = 3.0;
  real scale = 1.0;

  function automatic logic [BLOCK_BITS-1:0] next_block();
    int bits [LANES];
    source_t pick;
    pick = source;
    if (source == SOURCE_MIXED) pick = source_t'($urandom % 4);
    case (pick)
      SOURCE_RANDOM: return random_block();
      SOURCE_EXTREME: return extreme_block();
      SOURCE_ZERO: return '0;
      default: return qam_block(carrier, 0.0, noise, scale, bits);
    endcase
  endfunction

  task automatic cycle_with(bit valid, bit reset);
    @(negedge clk);
    rst_in = reset;
    feed_valid_in = valid;
    feed_data_in = valid ? next_block() : random_block();
    drive_chain();
  endtask

  task automatic run_blocks(int count, int valid_percent);
    repeat (count) cycle_with(int'($urandom % 100) < valid_percent, 1'b0);
  endtask

  task automatic idle(int count);
    repeat (count) cycle_with(1'b0, 1'b0);
  endtask

  task automatic reset_pulse(int length);
    repeat (length) cycle_with(int'($urandom % 2), 1'b1);
  endtask

  // Runs of valid blocks and gaps: mostly single invalid blocks, some longer ones
  task automatic run_gaps(int count);
    int done;
    int length;
    done = 0;
    while (done < count) begin
      length = random_range(1, 12);
      repeat (length) cycle_with(1'b1, 1'b0);
      case ($urandom % 6)
        0, 1, 2: length = 1;
        3: length = random_range(2, 4);
        4: length = random_range(5, 9);
        default: length = random_range(10, 40);
      endcase
      repeat (length) cycle_with(1'b0, 1'b0);
      done += length;
      done += 12;
    end
  endtask

  function automatic real tile_angle(int index);
    return (index - PHASES / 2) * (3.14159265358979 / 2.0) / PHASES;
  endfunction

  task automatic set_strap(int index);
    idle(12);
    phase_index = PHASE_BITS'(index);
    idle(4);
  endtask

  // Tests
  int extreme_straps [3] = '{0, PHASES / 2, PHASES - 1};
  string test = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("tile test %s seed %0d PHASES %0d", test, seed, PHASES);

    phase_index = PHASE_BITS'(seed * 5);
    reset_pulse(4);
    idle(3);

    case (test)
      "workload": begin
        track_latency = 1'b1;
        for (int segment = 0; segment < 16; segment++) begin
          carrier = tile_angle(int'(phase_index)) + (uniform() - 0.5) * 0.6;
          noise = 1.0 + 6.0 * uniform();
          run_blocks(500, 100);
        end
        idle(12);
      end

      "gaps": begin
        track_latency = 1'b1;
        source = SOURCE_MIXED;
        run_gaps(12000);
        idle(12);
      end

      "reset": begin
        source = SOURCE_MIXED;
        for (int pulse = 0; pulse < 160; pulse++) begin
          run_blocks(random_range(1, 30), 80);
          case (pulse % 5)
            0: reset_pulse(1);
            1: reset_pulse(2);
            2: reset_pulse(random_range(3, 9));
            3: reset_pulse(random_range(10, 40));
            default: reset_pulse(random_range(1, 4));
          endcase
        end
        run_blocks(30, 100);
        idle(12);
      end

      "straps": begin
        for (int index = 0; index < (1 << PHASE_BITS); index++) begin
          set_strap(index);
          carrier = tile_angle(index) + (uniform() - 0.5) * 0.1;
          noise = 2.0;
          run_blocks(200, 100);
          source = SOURCE_RANDOM;
          run_blocks(20, 90);
          source = SOURCE_QAM;
        end
        idle(12);
      end

      "extremes": begin
        foreach (extreme_straps[n]) begin
          set_strap(extreme_straps[n]);
          source = SOURCE_EXTREME;
          run_blocks(80, 100);
          source = SOURCE_ZERO;
          tie_percent = 50;
          run_blocks(40, 100);
          source = SOURCE_MIXED;
          run_blocks(80, 90);
          tie_percent = 10;
        end
        idle(12);
      end

      "ties": begin
        tie_percent = 60;
        source = SOURCE_QAM;
        carrier = tile_angle(int'(phase_index));
        run_blocks(600, 100);
        source = SOURCE_ZERO;
        run_blocks(100, 100);
        source = SOURCE_MIXED;
        run_gaps(600);
        idle(12);
      end

      "mixed": begin
        source = SOURCE_MIXED;
        for (int round = 0; round < 60; round++) begin
          if (round % 4 == 0) set_strap(int'($urandom % (1 << PHASE_BITS)));
          carrier = (uniform() - 0.5) * 1.6;
          tie_percent = random_range(0, 40);
          run_gaps(100);
          if (round % 3 == 0) reset_pulse(random_range(1, 12));
        end
        idle(12);
      end

      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase

    if (track_latency) begin
      if (latency_count == 0) mismatch("latency", "no block out", "blocks out");
      $display("FIGURE latency_cycles %0d", latency_max);
      if (feed_cycles.size() != 0) mismatch("latency", $sformatf("%0d blocks left", feed_cycles.size()), "0");
    end
    errors += gate_report(1, 1'b0, $test$plusargs("gate_check"));
    $display("tile test %s: %0d cycles, %0d valid blocks, %0d mismatches", test, cycle, valid_blocks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
