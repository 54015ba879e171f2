// Configuration ring node in the ring clock domain
//
// Every byte passes through one register, so a frame leaves the node one ring cycle after it
// enters. The node decrements the hop count of each frame and is the target when it was zero,
// substitutes the read data for the DATA byte and the status for the STATUS byte, and executes
// the command at the STATUS byte. Commits and snapshots cross to the main domain by four-phase
// handshakes, and either is refused while the node sees the main domain in reset or its handshake
// is busy. The node sees the main domain in reset from the moment it samples rst_n low, which is
// before the east reset rises, until it samples the east reset low again.
module bps_ring
  import bps_pkg::*;
(
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,

  input  logic                              ring_in_valid,
  input  logic [RING_BITS-1:0]              ring_in_data,
  output logic                              ring_out_valid,
  output logic [RING_BITS-1:0]              ring_out_data,

  // Reset states of both domains: rst_n as it arrives at the pin, and the east reset
  output logic                              ring_rst,
  input  logic                              main_rst_n,
  input  logic                              main_in_reset,
  output logic                              ring_reset_cut,

  // Commit handshake and transfer register
  output logic                              commit_request,
  input  logic                              commit_ack,
  output logic [WEIGHTS*WEIGHT_BITS-1:0]    transfer_weights,
  output logic [SHIFT_BITS-1:0]             transfer_gap_shift,
  output logic                              transfer_unwrap_enable,

  // Snapshot handshake and status hold register of the main domain
  output logic                              snapshot_request,
  input  logic                              snapshot_ack,
  input  logic [STATUS_COUNT_BITS-1:0]      status_slip_count,
  input  logic [STATUS_COUNT_BITS-1:0]      status_saturation_count,
  input  logic                              status_main_cut
);

  // Frame bytes
  localparam logic [2:0] POSITION_HOP = 3'd0;
  localparam logic [2:0] POSITION_COMMAND = 3'd1;
  localparam logic [2:0] POSITION_ADDRESS = 3'd2;
  localparam logic [2:0] POSITION_DATA = 3'd3;
  localparam logic [2:0] POSITION_STATUS = 3'd4;
  localparam logic [2:0] POSITION_BEYOND = 3'd5;

  // Commands
  localparam logic [RING_BITS-1:0] COMMAND_NOP = 8'h00;
  localparam logic [RING_BITS-1:0] COMMAND_WRITE = 8'h01;
  localparam logic [RING_BITS-1:0] COMMAND_READ = 8'h02;
  localparam logic [RING_BITS-1:0] COMMAND_COMMIT = 8'h03;
  localparam logic [RING_BITS-1:0] COMMAND_SNAPSHOT = 8'h04;

  // Register map
  localparam logic [RING_BITS-1:0] ADDRESS_CONTROL = 8'h08;
  localparam logic [RING_BITS-1:0] ADDRESS_SLIP_LOW = 8'h10;
  localparam logic [RING_BITS-1:0] ADDRESS_SLIP_HIGH = 8'h11;
  localparam logic [RING_BITS-1:0] ADDRESS_SATURATION_LOW = 8'h12;
  localparam logic [RING_BITS-1:0] ADDRESS_SATURATION_HIGH = 8'h13;
  localparam logic [RING_BITS-1:0] ADDRESS_FLAGS = 8'h14;
  localparam logic [RING_BITS-1:0] ADDRESS_MAIN_CUT = 8'h15;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    DRAIN
  } handshake_t;

  logic                            rst;
  logic                            rst_previous;
  logic                            rst_older;
  logic                            main_rst_n_sync;
  logic                            main_in_reset_sync;
  logic                            main_reset_seen;
  logic                            commit_ack_sync;
  logic                            snapshot_ack_sync;

  logic                            armed;
  logic [2:0]                      position;
  logic                            target;
  logic [RING_BITS-1:0]            command;
  logic [RING_BITS-1:0]            address;
  logic [RING_BITS-1:0]            data;

  logic [WEIGHTS*WEIGHT_BITS-1:0]  shadow_weights;
  logic [SHIFT_BITS-1:0]           shadow_gap_shift;
  logic                            shadow_unwrap_enable;

  logic                            commit_cut;
  logic                            snapshot_cut;
  logic [STATUS_COUNT_BITS-1:0]    snapshot_slip_count;
  logic [STATUS_COUNT_BITS-1:0]    snapshot_saturation_count;
  logic                            snapshot_main_cut;

  handshake_t                      commit_state;
  handshake_t                      commit_state_next;
  handshake_t                      snapshot_state;
  handshake_t                      snapshot_state_next;

  logic                            forward;
  logic                            execute;
  logic                            commit_busy;
  logic                            snapshot_busy;
  logic                            weight_address;
  logic                            readable;
  logic                            writable;
  logic                            write_shadow;
  logic                            write_flags;
  logic                            commit_accept;
  logic                            commit_refused_reset;
  logic                            commit_refused_busy;
  logic                            snapshot_accept;
  logic                            snapshot_refused_reset;
  logic                            snapshot_refused_busy;
  logic                            snapshot_load;
  logic                            bad;
  logic                            commit_cut_next;
  logic                            snapshot_cut_next;
  logic [RING_BITS-1:0]            read_data;
  logic [RING_BITS-1:0]            status;
  logic [RING_BITS-1:0]            byte_out;

  // Reset and synchronizers
  bps_reset_sync u_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (rst)
  );

  assign ring_rst = rst;

  bps_sync u_main_reset_sync (
    .clk      (ring_clk),
    .async_in (main_in_reset),
    .sync_out (main_in_reset_sync)
  );

  // rst_n reaches the east reset through PHASES + 4 clk registers. This synchronizer takes it
  // within one and a half ring_clk periods, so no edge after the east reset rises accepts.
  bps_sync_fall u_main_rst_n_sync (
    .clk      (ring_clk),
    .async_in (main_rst_n),
    .sync_out (main_rst_n_sync)
  );

  assign main_reset_seen = !main_rst_n_sync | main_in_reset_sync;

  bps_sync u_commit_ack_sync (
    .clk      (ring_clk),
    .async_in (commit_ack),
    .sync_out (commit_ack_sync)
  );

  bps_sync u_snapshot_ack_sync (
    .clk      (ring_clk),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  // Frame position. After a reset the node stays unarmed until it has seen a gap, so a frame
  // already in progress at release is dropped whole.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst || !ring_in_valid) begin
      position <= POSITION_HOP;
    end else if (position != POSITION_BEYOND) begin
      position <= position + 1'b1;
    end
  end

  assign forward = armed & ring_in_valid;
  assign execute = forward & target & (position == POSITION_STATUS);

  // Frame header
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      target <= 1'b0;
      command <= '0;
      address <= '0;
      data <= '0;
    end else if (ring_in_valid) begin
      case (position)
        POSITION_HOP: target <= (ring_in_data == '0);
        POSITION_COMMAND: command <= ring_in_data;
        POSITION_ADDRESS: address <= ring_in_data;
        POSITION_DATA: data <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Address decode
  assign weight_address = (address < RING_BITS'(WEIGHTS * WEIGHT_BITS / RING_BITS));
  assign writable = weight_address | (address == ADDRESS_CONTROL) | (address == ADDRESS_FLAGS);
  assign readable = writable | ((address >= ADDRESS_SLIP_LOW) && (address <= ADDRESS_MAIN_CUT));

  assign commit_busy = (commit_state != IDLE) | commit_ack_sync;
  assign snapshot_busy = (snapshot_state != IDLE) | snapshot_ack_sync;

  always_comb begin
    read_data = '0;
    if (weight_address) begin
      read_data = shadow_weights[RING_BITS*address[2:0] +: RING_BITS];
    end else begin
      case (address)
        ADDRESS_CONTROL: read_data = RING_BITS'({shadow_unwrap_enable, shadow_gap_shift});
        ADDRESS_SLIP_LOW: read_data = snapshot_slip_count[7:0];
        ADDRESS_SLIP_HIGH: read_data = snapshot_slip_count[15:8];
        ADDRESS_SATURATION_LOW: read_data = snapshot_saturation_count[7:0];
        ADDRESS_SATURATION_HIGH: read_data = snapshot_saturation_count[15:8];
        ADDRESS_FLAGS: read_data = RING_BITS'({snapshot_busy, commit_busy, main_reset_seen, snapshot_cut, commit_cut});
        ADDRESS_MAIN_CUT: read_data = RING_BITS'(snapshot_main_cut);
        default: read_data = '0;
      endcase
    end
  end

  // Command at the STATUS byte
  always_comb begin
    write_shadow = 1'b0;
    write_flags = 1'b0;
    commit_accept = 1'b0;
    commit_refused_reset = 1'b0;
    commit_refused_busy = 1'b0;
    snapshot_accept = 1'b0;
    snapshot_refused_reset = 1'b0;
    snapshot_refused_busy = 1'b0;
    bad = 1'b0;
    if (execute) begin
      case (command)
        COMMAND_NOP: ;
        COMMAND_WRITE: begin
          write_shadow = weight_address | (address == ADDRESS_CONTROL);
          write_flags = (address == ADDRESS_FLAGS);
          bad = !writable;
        end
        COMMAND_READ: bad = !readable;
        COMMAND_COMMIT: begin
          commit_refused_reset = main_reset_seen;
          commit_refused_busy = !main_reset_seen && commit_busy;
          commit_accept = !main_reset_seen && !commit_busy;
        end
        COMMAND_SNAPSHOT: begin
          snapshot_refused_reset = main_reset_seen;
          snapshot_refused_busy = !main_reset_seen && snapshot_busy;
          snapshot_accept = !main_reset_seen && !snapshot_busy;
        end
        default: bad = 1'b1;
      endcase
    end
  end

  // Shadow registers
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      shadow_weights <= DEFAULT_WEIGHTS;
      shadow_gap_shift <= DEFAULT_GAP_SHIFT;
      shadow_unwrap_enable <= 1'b1;
    end else if (write_shadow) begin
      if (weight_address) begin
        // One constant part-select a byte: a variable base comes back from some Verilog
        // writers as a negative offset, which a simulator then reads as 0.
        for (int i = 0; i < WEIGHTS*WEIGHT_BITS/RING_BITS; i++) begin
          if (address[2:0] == 3'(i)) begin
            shadow_weights[RING_BITS*i +: RING_BITS] <= data;
          end
        end
      end else begin
        shadow_gap_shift <= data[SHIFT_BITS-1:0];
        shadow_unwrap_enable <= data[SHIFT_BITS];
      end
    end
  end

  // Transfer register, loaded only when the commit handshake is idle
  always_ff @(posedge ring_clk) begin
    if (commit_accept) begin
      transfer_weights <= shadow_weights;
      transfer_gap_shift <= shadow_gap_shift;
      transfer_unwrap_enable <= shadow_unwrap_enable;
    end
  end

  // Commit handshake
  always_comb begin
    commit_state_next = commit_state;
    case (commit_state)
      IDLE: begin
        if (commit_accept) begin
          commit_state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (main_in_reset_sync) begin
          commit_state_next = DRAIN;
        end else if (commit_ack_sync) begin
          commit_state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (main_in_reset_sync) begin
          commit_state_next = DRAIN;
        end else if (!commit_ack_sync) begin
          commit_state_next = IDLE;
        end
      end
      default: begin
        if (!commit_ack_sync) begin
          commit_state_next = IDLE;
        end
      end
    endcase
  end

  // Snapshot handshake
  always_comb begin
    snapshot_state_next = snapshot_state;
    snapshot_load = 1'b0;
    case (snapshot_state)
      IDLE: begin
        if (snapshot_accept) begin
          snapshot_state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (main_in_reset_sync) begin
          snapshot_state_next = DRAIN;
        end else if (snapshot_ack_sync) begin
          snapshot_state_next = RELEASE;
          snapshot_load = 1'b1;
        end
      end
      RELEASE: begin
        if (main_in_reset_sync) begin
          snapshot_state_next = DRAIN;
        end else if (!snapshot_ack_sync) begin
          snapshot_state_next = IDLE;
        end
      end
      default: begin
        if (!snapshot_ack_sync) begin
          snapshot_state_next = IDLE;
        end
      end
    endcase
  end

  // A ring reset leaves both handshakes draining, so an ack still high is waited out
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      commit_state <= DRAIN;
      snapshot_state <= DRAIN;
      commit_request <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      commit_state <= commit_state_next;
      snapshot_state <= snapshot_state_next;
      commit_request <= (commit_state_next == REQUEST);
      snapshot_request <= (snapshot_state_next == REQUEST);
    end
  end

  // Ring reset met by a busy handshake. The edge at which the ring reset takes effect is the first
  // with rst high and rst_previous low. ring_reset_cut then holds whether either handshake was
  // busy before that edge, for two ring cycles, so that the main side can synchronize it and set
  // main_cut. The two delayed copies of rst have no reset, like the synchronizers.
  always_ff @(posedge ring_clk) begin
    rst_previous <= rst;
    rst_older <= rst_previous;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst || rst_older) begin
      ring_reset_cut <= 1'b0;
    end else if (!rst_previous) begin
      ring_reset_cut <= commit_busy | snapshot_busy;
    end
  end

  // Snapshot registers
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      snapshot_slip_count <= '0;
      snapshot_saturation_count <= '0;
      snapshot_main_cut <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_slip_count <= status_slip_count;
      snapshot_saturation_count <= status_saturation_count;
      snapshot_main_cut <= status_main_cut;
    end
  end

  // Flags. A cut in the same cycle as a write that clears it stays set.
  always_comb begin
    commit_cut_next = commit_cut & !(write_flags & data[0]);
    snapshot_cut_next = snapshot_cut & !(write_flags & data[1]);
    if (main_in_reset_sync && ((commit_state == REQUEST) || (commit_state == RELEASE))) begin
      commit_cut_next = 1'b1;
    end
    if (main_in_reset_sync && ((snapshot_state == REQUEST) || (snapshot_state == RELEASE))) begin
      snapshot_cut_next = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      commit_cut <= 1'b0;
      snapshot_cut <= 1'b0;
    end else begin
      commit_cut <= commit_cut_next;
      snapshot_cut <= snapshot_cut_next;
    end
  end

  // Status byte, with the flags as they stand after this frame
  assign status = {3'b000, commit_cut_next | snapshot_cut_next, bad, commit_refused_busy | snapshot_refused_busy, commit_refused_reset | snapshot_refused_reset, 1'b1};

  // Outgoing byte
  always_comb begin
    byte_out = ring_in_data;
    case (position)
      POSITION_HOP: byte_out = ring_in_data - 1'b1;
      POSITION_DATA: begin
        if (target && (command == COMMAND_READ)) begin
          byte_out = read_data;
        end
      end
      POSITION_STATUS: begin
        if (target) begin
          byte_out = status;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (rst || !forward) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_data <= byte_out;
    end
  end

endmodule
