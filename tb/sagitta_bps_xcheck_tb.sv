// Reset from an unknown state: no X on the valids once both resets have run their minimum length
`timescale 1ns/100fs
module sagitta_bps_xcheck_tb;
  import bps_pkg::*;
  import bps_ref_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int MAIN_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 5;

  // Clocks, with the ring clock offset so that no two edges meet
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
  logic [BLOCK_BITS-1:0]     in_data = 'x;
  logic                      out_valid;
  logic [LLR_BLOCK_BITS-1:0] out_llr;
  logic                      ring_rst_n = 1'b0;
  logic                      ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]      ring_in_data = 'x;
  logic                      ring_out_valid;
  logic [RING_BITS-1:0]      ring_out_data;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic                      scan_ring_in = 1'b0;
  logic                      scan_ring_out;

  sagitta_bps dut (.*);

  // Reference model, for the exact outputs once the resets have acted
  demapper_model model = new();
  int cycle = 0;
  int ring_cycle = 0;
  int errors = 0;
  int x_checks = 0;

  always @(posedge clk) begin
    cycle++;
    model.rst_n = rst_n;
    model.in_valid = in_valid;
    model.in_data = in_data;
    model.step_main();
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    model.step_ring(ring_rst_n, ring_in_valid, int'(ring_in_data));
  end

  always @(negedge ring_clk) model.step_ring_fall(rst_n);

  task automatic fail(string what);
    errors++;
    $display("ERROR cycle %0d ring cycle %0d: %s", cycle, ring_cycle, what);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Both minimum lengths have passed once the main reset has run 40 clk cycles and the ring
  // reset 5 ring_clk cycles, and from then on the valids must be known in every cycle
  bit main_checked = 1'b0;
  bit ring_checked = 1'b0;

  // Cycles in which the outputs were still unknown, before the minimum lengths
  int unknown_early = 0;

  always @(negedge clk) begin
    if (!main_checked && ($isunknown(out_valid) || $isunknown(ring_out_valid))) unknown_early++;
    if (main_checked) begin
      x_checks++;
      if ($isunknown(out_valid)) fail("out_valid is X or Z");
      if ($isunknown(out_llr)) fail("out_llr is X or Z");
      if (model.known && (out_valid !== model.out_valid || out_llr !== model.out_llr))
        fail($sformatf("out_valid %b out_llr %h, model %b %h", out_valid, out_llr, model.out_valid, model.out_llr));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      x_checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is X or Z");
      if ($isunknown(ring_out_data)) fail("ring_out_data is X or Z");
      if (model.ring.known && (ring_out_valid !== model.ring.out_valid || ring_out_data !== RING_BITS'(model.ring.out_data)))
        fail($sformatf("ring_out %b %h, model %b %h", ring_out_valid, ring_out_data, model.ring.out_valid, model.ring.out_data));
    end
  end

  // Stimulus
  task automatic ring_frame(int hop, int command, int address, int data);
    int bytes [5];
    bytes = '{hop, command, address, data, 0};
    foreach (bytes[n]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = RING_BITS'(bytes[n]);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  initial begin
    int bits [LANES];
    void'($urandom(1));

    // Both resets from time zero, each at its minimum length
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(negedge clk);
        main_checked = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Traffic, and frames through the ring
    fork
      repeat (1200) begin
        @(negedge clk);
        in_valid = ($urandom % 4) != 0;
        in_data = in_valid ? qam_block(0.1, 0.0, 2.0, 1.0, bits) : 'x;
      end
      begin
        repeat (8) @(negedge ring_clk);
        ring_frame(0, CMD_WRITE, 0, 8'hf3);
        ring_frame(0, CMD_COMMIT, 0, 0);
        repeat (10) @(negedge ring_clk);
        ring_frame(0, CMD_SNAPSHOT, 0, 0);
        repeat (10) @(negedge ring_clk);
        ring_frame(0, CMD_READ, ADDR_SLIP_LOW, 0);
        ring_frame(0, CMD_READ, ADDR_FLAGS, 0);
      end
    join
    in_valid = 1'b0;
    repeat (40) @(negedge clk);

    $display("reset check: %0d cycles, %0d output checks, %0d errors, outputs unknown in %0d early cycles",
             cycle, x_checks, errors, unknown_early);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
