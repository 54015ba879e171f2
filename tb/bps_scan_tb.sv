// Scan shift benches of the placed tile and the placed top, with one checker a chain
`timescale 1ns/1ps

// One chain: a pseudo-random stream goes in at scan_in and must come out at scan_out exactly
// length shifts later. Each scan flop has only QN, so the stream comes out inverted when the
// length is odd.
module bps_scan_chain #(
  parameter int unsigned SEED = 1,
  parameter int TAIL = 128
) (
  input  logic clock,
  input  logic scan_out,
  output logic scan_in
);
  string name;
  int length = 0;
  int errors = 0;

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  task automatic shift();
    int cycles = length + TAIL;
    logic sent [] = new[cycles + 1];
    logic received [] = new[cycles + 1];
    logic [31:0] state = SEED | 32'd1;
    logic inverted = length[0];
    int mismatches = 0;
    int first_mismatch = -1;

    // Stream, one bit before each rising edge, output read at the falling edge after it
    sent[1] = state[0];
    scan_in = state[0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clock);
      @(negedge clock);
      received[edge_count] = scan_out;
      if (edge_count < cycles) begin
        state = lfsr_next(state);
        sent[edge_count + 1] = state[0];
        scan_in = state[0];
      end
    end

    // Bit n goes in on edge n and must be on scan_out after edge n + length - 1
    for (int edge_count = length; edge_count <= cycles; edge_count++) begin
      if (received[edge_count] !== (sent[edge_count - length + 1] ^ inverted)) begin
        mismatches++;
        if (first_mismatch < 0) first_mismatch = edge_count;
      end
    end
    if (mismatches == 0) begin
      $display("%s: %0d flops, stream out after %0d shifts%s", name, length, length,
               inverted ? ", inverted" : "");
      return;
    end

    // Where the stream does come out, judged on its last TAIL / 2 bits
    errors++;
    $display("ERROR %s: %0d of %0d bits wrong from edge %0d, with %0d flops stitched", name,
             mismatches, cycles - length + 1, first_mismatch, length);
    for (int delay = 1; delay <= cycles - TAIL / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int edge_count = cycles - TAIL / 2 + 1; edge_count <= cycles; edge_count++) begin
          if (received[edge_count] !== (sent[edge_count - delay + 1] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          $display("ERROR %s: the stream comes out after %0d shifts%s", name, delay,
                   polarity ? ", inverted" : "");
          return;
        end
      end
    end
    $display("ERROR %s: the stream comes out after no length up to %0d", name, cycles - TAIL / 2);
  endtask
endmodule

// Placed tile: 16 chains on clk
module bps_tile_scan_tb;
  import bps_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 128;

  logic clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  int lengths [SCAN_CHAINS];
  bit [SCAN_CHAINS-1:0] done = '0;
  int failures = 0;
  bit configured = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  bps_tile dut (
    .clk               (clk),
    .scan_en           (1'b1),
    .phase_index       ('0),
    .feed_valid_in     (1'b0),
    .feed_data_in      ('0),
    .rst_in            (1'b0),
    .best_metric_in    ('1),
    .second_metric_in  ('1),
    .best_phase_in     ('0),
    .best_symbol_in    ('0),
    .scan_in           (scan_in),
    .feed_valid_out    (),
    .feed_data_out     (),
    .rst_out           (),
    .best_valid_out    (),
    .best_metric_out   (),
    .second_metric_out (),
    .best_phase_out    (),
    .best_symbol_out   (),
    .scan_out          (scan_out)
  );

  // Stitched lengths
  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
        $fatal(1, "no stitched length for chain %0d (+length%0d=N)", chain, chain);
    end
    configured = 1'b1;
  end

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain
    bps_scan_chain #(.SEED(32'h1357_9bdf + chain * 32'h9e37_79b9), .TAIL(TAIL)) u_check (
      .clock    (clk),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain])
    );

    initial begin
      wait (configured);
      u_check.name = $sformatf("scan_out[%0d]", chain);
      u_check.length = lengths[chain];
      u_check.shift();
      failures += u_check.errors;
      done[chain] = 1'b1;
    end
  end

  // Watchdog and verdict
  initial begin
    wait (configured);
    fork
      wait (&done);
      begin
        #((lengths.max()[0] + TAIL + 8) * PERIOD_NS);
        $display("ERROR watchdog: the shift did not finish");
        $display("BENCH FAIL");
        $fatal(1);
      end
    join_any
    disable fork;
    $display("%0d of %0d chains shift as stitched", SCAN_CHAINS - failures, SCAN_CHAINS);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end
endmodule

// Placed top with the placed tiles: 16 main chains on clk and the ring chain on ring_clk.
// ring_clk runs a quarter period behind clk, so that a flop of the wrong domain in a chain
// shortens it by one.
module sagitta_bps_scan_tb;
  import bps_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 128;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_ring_in;
  logic scan_ring_out;
  int lengths [SCAN_CHAINS + 1];
  bit [SCAN_CHAINS:0] done = '0;
  int failures = 0;
  bit configured = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Both resets held inactive during shift
  sagitta_bps dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_data        ('0),
    .out_valid      (),
    .out_llr        (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  // Stitched lengths, the ring chain last
  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
        $fatal(1, "no stitched length for chain %0d (+length%0d=N)", chain, chain);
    end
    if (!$value$plusargs("ring_length=%d", lengths[SCAN_CHAINS]) || lengths[SCAN_CHAINS] < 1)
      $fatal(1, "no stitched length for the ring chain (+ring_length=N)");
    configured = 1'b1;
  end

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_chain
    bps_scan_chain #(.SEED(32'h1357_9bdf + chain * 32'h9e37_79b9), .TAIL(TAIL)) u_check (
      .clock    (clk),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain])
    );

    initial begin
      wait (configured);
      u_check.name = $sformatf("scan_out[%0d]", chain);
      u_check.length = lengths[chain];
      u_check.shift();
      failures += u_check.errors;
      done[chain] = 1'b1;
    end
  end

  bps_scan_chain #(.SEED(32'h2468_ace1), .TAIL(TAIL)) u_ring_check (
    .clock    (ring_clk),
    .scan_out (scan_ring_out),
    .scan_in  (scan_ring_in)
  );

  initial begin
    wait (configured);
    u_ring_check.name = "scan_ring_out";
    u_ring_check.length = lengths[SCAN_CHAINS];
    u_ring_check.shift();
    failures += u_ring_check.errors;
    done[SCAN_CHAINS] = 1'b1;
  end

  // Watchdog and verdict
  initial begin
    wait (configured);
    fork
      wait (&done);
      begin
        #((lengths.max()[0] + TAIL + 8) * PERIOD_NS);
        $display("ERROR watchdog: the shift did not finish");
        $display("BENCH FAIL");
        $fatal(1);
      end
    join_any
    disable fork;
    $display("%0d of %0d chains shift as stitched", SCAN_CHAINS + 1 - failures, SCAN_CHAINS + 1);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end
endmodule
