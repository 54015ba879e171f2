#!/usr/bin/env python3
"""Bit-exact reference model of SAGITTA-BPS, written from the specification."""

import argparse
import copy
import math
import random
import sys
from dataclasses import dataclass, field

PHASES = 16
LANES = 8
SAMPLE_BITS = 7
SAMPLE_MIN = -64
SAMPLE_MAX = 63
METRIC_BITS = 15
METRIC_NONE = (1 << METRIC_BITS) - 1
PHASE_BITS = 4
LLR_BITS = 6
LLR_MIN = -31
LLR_MAX = 31
COUNT_MAX = 0xFFFF

DEFAULT_WEIGHTS = (2, 4, 6, 7, 8, 9, 10, 11, 12, 12, 13, 13, 14, 14, 15, 15)
DEFAULT_SHIFT = 6
DEFAULT_UNWRAP = True


# Helpers

def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Block packing

def pack_block(symbols):
    word = 0
    for s, (i, q) in enumerate(symbols):
        word |= to_unsigned(i, SAMPLE_BITS) << (14 * s)
        word |= to_unsigned(q, SAMPLE_BITS) << (14 * s + 7)
    return word


def unpack_block(word):
    symbols = []
    for s in range(LANES):
        i = to_signed(word >> (14 * s), SAMPLE_BITS)
        q = to_signed(word >> (14 * s + 7), SAMPLE_BITS)
        symbols.append((i, q))
    return symbols


def pack_llrs(llrs):
    word = 0
    for s in range(LANES):
        for b in range(4):
            word |= to_unsigned(llrs[s][b], LLR_BITS) << (24 * s + 6 * b)
    return word


def unpack_llrs(word):
    return [[to_signed(word >> (24 * s + 6 * b), LLR_BITS) for b in range(4)]
            for s in range(LANES)]


# Phase table

def phase_table(phases=PHASES):
    table = []
    for k in range(phases):
        theta = (k - phases // 2) * (math.pi / 2) / phases
        c = math.floor(128 * math.cos(theta) + 0.5)
        s = math.floor(128 * math.sin(theta) + 0.5)
        table.append((c, s))
    return table


def phase_coefficients(strap, phases=PHASES):
    if strap >= phases:
        return (128, 0)
    return phase_table(phases)[strap]


# Rotation

def rotate(i, q, c, s):
    # One rounding of the exact sum of both products, then saturation
    i_rot = (i * c + q * s + 64) >> 7
    q_rot = (q * c - i * s + 64) >> 7
    return (saturate(i_rot, SAMPLE_MIN, SAMPLE_MAX),
            saturate(q_rot, SAMPLE_MIN, SAMPLE_MAX))


# Slicer and distance

def slice_level(x):
    if x >= 32:
        return 48
    if x >= 0:
        return 16
    if x >= -32:
        return -16
    return -48


def distance(i, q):
    error_i = i - slice_level(i)
    error_q = q - slice_level(q)
    return error_i * error_i + error_q * error_q


# Window

def window_metrics(blocks):
    """Eight metrics of block b from the distances of blocks b-2 .. b+2."""
    before2, before1, current, after1, after2 = blocks
    middle = sum(before1) + sum(current) + sum(after1)
    return [sum(before2[s:]) + middle + sum(after2[:s]) for s in range(LANES)]


def window_slots(b, s):
    """Slots (block, lane) that the window of block b, lane s covers."""
    n = 8 * b + s
    return [divmod(m, 8) for m in range(n - 16, n + 16)]


# Select

@dataclass
class ChainLane:
    best: int = 0
    second: int = 0
    phase: int = 0
    symbol: tuple = (0, 0)


TIE_OFF = ChainLane(METRIC_NONE, METRIC_NONE, 0, (0, 0))


def select(metric, phase, symbol, chain):
    if metric < chain.best:
        return ChainLane(metric, chain.best, phase, symbol)
    return ChainLane(chain.best, min(chain.second, metric), chain.phase, chain.symbol)


def select_chain(metrics, symbols, phases=PHASES):
    """Chain of one lane through every tile, from the tie-off."""
    lane = TIE_OFF
    for k in range(phases):
        lane = select(metrics[k], k, symbols[k], lane)
    return lane


# Unwrapper

@dataclass
class UnwrapState:
    carry: int = 0
    ref_index: int = 0
    ref_valid: bool = False


def unwrap_block(indices, state, enable=True, phases=PHASES):
    """Quadrant counts of one valid block. Returns (counts, slipped, next state)."""
    previous = [state.ref_index if state.ref_valid else indices[0]] + list(indices[:-1])
    steps = []
    for s in range(LANES):
        delta = indices[s] - previous[s]
        if delta > phases // 2:
            steps.append(-1)
        elif delta < -(phases // 2):
            steps.append(1)
        else:
            steps.append(0)
    counts = []
    total = state.carry
    for s in range(LANES):
        total += steps[s]
        counts.append(total % 4 if enable else 0)
    slipped = any(step != 0 for step in steps)
    next_state = UnwrapState(counts[-1], indices[-1], True)
    return counts, slipped, next_state


# LLR unit

def negate(x):
    return saturate(-x, SAMPLE_MIN, SAMPLE_MAX)


def derotate(i, q, count):
    """Turn by -count quarter turns: 1 gives (Q, -I)."""
    count %= 4
    if count == 0:
        return (i, q)
    if count == 1:
        return (q, negate(i))
    if count == 2:
        return (negate(i), negate(q))
    return (negate(q), i)


def llr_sign_bit(x):
    if x > 32:
        return 2 * x - 32
    if x < -32:
        return 2 * x + 32
    return x


def llr_magnitude_bit(x):
    return 32 - abs(x)


def raw_llrs(i, q):
    return [llr_sign_bit(i), llr_magnitude_bit(i), llr_sign_bit(q), llr_magnitude_bit(q)]


def gray_bits(level):
    return {48: (0, 1), 16: (0, 0), -16: (1, 0), -48: (1, 1)}[level]


def gap_weight(best, second, shift, weights):
    bucket = min(15, (second - best) >> shift)
    return weights[bucket]


def scale_llr(raw, weight):
    value = (raw * weight + 8) >> 4
    clamped = saturate(value, LLR_MIN, LLR_MAX)
    return clamped, clamped != value


# Active configuration

@dataclass(frozen=True)
class Config:
    weights: tuple = DEFAULT_WEIGHTS
    shift: int = DEFAULT_SHIFT
    unwrap_enable: bool = DEFAULT_UNWRAP


DEFAULT_CONFIG = Config()


# Cycle model of one tile

ZERO_BLOCK = tuple((0, 0) for _ in range(LANES))
ZERO_DISTANCES = (0,) * LANES


def reset_chain():
    return tuple(ChainLane() for _ in range(LANES))


class Tile:
    """Registers of one tile, stepped one clk edge at a time."""

    def __init__(self, strap, phases=PHASES):
        self.strap = strap
        self.phases = phases
        self.coefficients = phase_coefficients(strap, phases)
        self.cache = {}
        self.rst_q = False
        self.clear()

    def clear(self):
        self.feed = (False, 0)
        self.rotate1 = (False, ZERO_BLOCK)
        self.rotate2 = (False, ZERO_BLOCK)
        self.distance = (False, ZERO_DISTANCES, ZERO_BLOCK)
        self.look1 = (False, ZERO_BLOCK)
        self.look2 = (False, ZERO_BLOCK)
        self.store = [ZERO_DISTANCES] * 4
        self.window1 = (False, ZERO_BLOCK, [ZERO_DISTANCES] * 5)
        self.window2 = (False, [0] * LANES, ZERO_BLOCK)
        self.chain_valid = False
        self.chain = reset_chain()

    def rotated(self, symbol):
        if symbol not in self.cache:
            self.cache[symbol] = rotate(symbol[0], symbol[1], *self.coefficients)
        return self.cache[symbol]

    # Port view
    @property
    def feed_valid_out(self):
        return self.feed[0]

    @property
    def feed_data_out(self):
        return self.feed[1]

    @property
    def rst_out(self):
        return self.rst_q

    def step(self, feed_valid_in, feed_data_in, rst_in, chain_in):
        """One clk edge. chain_in is the upstream chain (eight ChainLane)."""
        in_reset = self.rst_q
        self.rst_q = bool(rst_in)
        if in_reset:
            self.clear()
            return

        feed = self.feed
        rotate1 = self.rotate1
        rotate2 = self.rotate2
        dist = self.distance
        look1 = self.look1
        look2 = self.look2
        store = self.store
        window1 = self.window1
        window2 = self.window2

        # Select
        if window2[0]:
            metrics = window2[1]
            symbols = window2[2]
            self.chain = tuple(select(metrics[s], self.strap, symbols[s], chain_in[s])
                               for s in range(LANES))
        self.chain_valid = window2[0]

        # Window
        self.window2 = (window1[0], window_metrics(window1[2]), window1[1])
        store_in = dist[1] if dist[0] else ZERO_DISTANCES
        blocks = [store[3], store[2], store[1], store[0], store_in]
        self.window1 = (look2[0], look2[1], blocks)
        self.store = [store_in] + store[:3]

        # Look-ahead
        self.look2 = look1
        self.look1 = (dist[0], dist[2])

        # Distance
        if rotate2[0]:
            self.distance = (True, tuple(distance(*sym) for sym in rotate2[1]), rotate2[1])
        else:
            self.distance = (False, dist[1], dist[2])

        # Rotation
        if rotate1[0]:
            self.rotate2 = (True, tuple(self.rotated(sym) for sym in rotate1[1]))
        else:
            self.rotate2 = (False, rotate2[1])
        if feed[0]:
            self.rotate1 = (True, tuple(unpack_block(feed[1])))
        else:
            self.rotate1 = (False, rotate1[1])

        # Feed register
        if feed_valid_in:
            self.feed = (True, feed_data_in)
        else:
            self.feed = (False, feed[1])


# Cycle model of the whole demapper (main domain)

class Demapper:
    """The main clock domain, stepped one clk cycle at a time."""

    def __init__(self, config=DEFAULT_CONFIG, phases=PHASES):
        self.phases = phases
        self.tiles = [Tile(k, phases) for k in range(phases)]
        self.sync = [True, True]
        self.input_valid = False
        self.input_data = 0
        self.input_rst_q = False
        self.east_rst = False
        self.active = config
        self.clear_east()

    def clear_east(self):
        self.unwrap_valid = False
        self.unwrap_counts = [0] * LANES
        self.unwrap_chain = reset_chain()
        self.unwrap_state = UnwrapState()
        self.stage1_valid = False
        self.stage1_raw = [[0] * 4 for _ in range(LANES)]
        self.stage1_weight = [0] * LANES
        self.out_valid = False
        self.out_llr = [[0] * 4 for _ in range(LANES)]
        self.slip_count = 0
        self.saturation_count = 0

    @property
    def west_rst(self):
        return not self.sync[1]

    def outputs(self):
        return (int(self.out_valid), pack_llrs(self.out_llr))

    def step(self, in_valid, in_data, rst_n=True, load=None):
        """Outputs of this cycle, then the clk edge that ends it.

        load is a Config that the main side loads at this edge (a commit).
        """
        result = self.outputs()

        # East units
        last = self.tiles[-1]
        east_reset = self.east_rst
        self.east_rst = last.rst_q
        if east_reset:
            self.clear_east()
            self.active = DEFAULT_CONFIG
        else:
            self.step_east(last)
            if load is not None:
                self.active = load

        # Tiles, east to west so that each reads its neighbour before the edge
        for k in reversed(range(self.phases)):
            tile = self.tiles[k]
            if k == 0:
                tile.step(self.input_valid, self.input_data, self.input_rst_q,
                          tuple(TIE_OFF for _ in range(LANES)))
            else:
                west = self.tiles[k - 1]
                tile.step(west.feed_valid_out, west.feed_data_out, west.rst_out, west.chain)

        # Input stage
        rst = self.west_rst
        self.input_rst_q = rst
        if rst:
            self.input_valid = False
            self.input_data = 0
        elif in_valid:
            self.input_valid = True
            self.input_data = in_data
        else:
            self.input_valid = False
        self.sync = [bool(rst_n), self.sync[0]]
        return result

    def step_east(self, last):
        config = self.active

        # Output register
        if self.stage1_valid:
            clamped_any = False
            for s in range(LANES):
                for b in range(4):
                    value, clamped = scale_llr(self.stage1_raw[s][b], self.stage1_weight[s])
                    self.out_llr[s][b] = value
                    clamped_any |= clamped
            if clamped_any:
                self.saturation_count = min(COUNT_MAX, self.saturation_count + 1)
        self.out_valid = self.stage1_valid

        # LLR stage 1
        if self.unwrap_valid:
            for s in range(LANES):
                lane = self.unwrap_chain[s]
                i, q = derotate(lane.symbol[0], lane.symbol[1], self.unwrap_counts[s])
                self.stage1_raw[s] = raw_llrs(i, q)
                self.stage1_weight[s] = gap_weight(lane.best, lane.second, config.shift,
                                                   config.weights)
        self.stage1_valid = self.unwrap_valid

        # Unwrapper
        if last.chain_valid:
            indices = [lane.phase for lane in last.chain]
            counts, slipped, state = unwrap_block(indices, self.unwrap_state,
                                                  config.unwrap_enable, self.phases)
            self.unwrap_counts = counts
            self.unwrap_chain = last.chain
            self.unwrap_state = state
            if slipped:
                self.slip_count = min(COUNT_MAX, self.slip_count + 1)
        self.unwrap_valid = last.chain_valid


def run_stream(cycles, config=DEFAULT_CONFIG, schedule=None, rst_n=None, phases=PHASES,
               demapper=None):
    """Per-cycle (valid, in_data) to per-cycle (out_valid, out_llr).

    schedule maps a cycle to the Config that is active from that cycle on (loaded at the
    edge that begins it). rst_n, if given, is the level of rst_n in each cycle. The model
    starts from the state after a completed reset.
    """
    model = demapper or Demapper(config, phases)
    schedule = schedule or {}
    outputs = []
    for t, (valid, data) in enumerate(cycles):
        level = True if rst_n is None else rst_n[t]
        outputs.append(model.step(valid, data, level, schedule.get(t + 1)))
    return outputs


def latency(phases=PHASES):
    return phases + 12


# Block-level reference, without the pipeline

def reference_blocks(cycles, config=DEFAULT_CONFIG, phases=PHASES):
    """LLRs of every valid block, computed block by block. Returns {cycle: (llrs, counts)}."""
    table = [phase_coefficients(k, phases) for k in range(phases)]
    rotated = []
    distances = []
    for valid, data in cycles:
        if valid:
            symbols = unpack_block(data)
            turned = [[rotate(i, q, *table[k]) for (i, q) in symbols] for k in range(phases)]
            rotated.append(turned)
            distances.append([[distance(*sym) for sym in turned[k]] for k in range(phases)])
        else:
            rotated.append(None)
            distances.append([list(ZERO_DISTANCES) for _ in range(phases)])

    def tile_distances(b, k):
        if 0 <= b < len(cycles):
            return distances[b][k]
        return list(ZERO_DISTANCES)

    state = UnwrapState()
    results = {}
    for b, (valid, _) in enumerate(cycles):
        if not valid:
            continue
        metrics = [window_metrics([tile_distances(b + j, k) for j in range(-2, 3)])
                   for k in range(phases)]
        lanes = [select_chain([metrics[k][s] for k in range(phases)],
                              [rotated[b][k][s] for k in range(phases)], phases)
                 for s in range(LANES)]
        counts, _, state = unwrap_block([lane.phase for lane in lanes], state,
                                        config.unwrap_enable, phases)
        llrs = []
        for s, lane in enumerate(lanes):
            i, q = derotate(lane.symbol[0], lane.symbol[1], counts[s])
            weight = gap_weight(lane.best, lane.second, config.shift, config.weights)
            llrs.append([scale_llr(raw, weight)[0] for raw in raw_llrs(i, q)])
        results[b] = (llrs, counts)
    return results


# Configuration ring node

CMD_NOP = 0x00
CMD_WRITE = 0x01
CMD_READ = 0x02
CMD_COMMIT = 0x03
CMD_SNAPSHOT = 0x04

STATUS_DONE = 0x01
STATUS_REFUSED_RESET = 0x02
STATUS_REFUSED_BUSY = 0x04
STATUS_BAD = 0x08
STATUS_CUT = 0x10

ADDR_CONTROL = 0x08
ADDR_SLIP_LOW = 0x10
ADDR_SLIP_HIGH = 0x11
ADDR_SATURATION_LOW = 0x12
ADDR_SATURATION_HIGH = 0x13
ADDR_FLAGS = 0x14
ADDR_MAIN_CUT = 0x15

IDLE = "idle"
REQUEST = "request"
LOADED = "loaded"
DRAIN = "drain"


@dataclass
class MainSide:
    """What the ring node reaches in the main domain through the handshakes."""
    active: Config = DEFAULT_CONFIG
    slip_count: int = 0
    saturation_count: int = 0
    main_cut: bool = False
    in_reset: bool = False


@dataclass
class RingNode:
    """One ring node at frame level, with the handshakes abstracted.

    A handshake is idle, request (accepted, not yet loaded at the far side), loaded (the far
    side has loaded, the ring side is still busy) or drain (cut by a reset, still busy).
    Progress between these happens on its own, so every method that can meet a handshake in
    flight returns the list of allowed outcomes.
    """
    weights: list = field(default_factory=lambda: list(DEFAULT_WEIGHTS))
    shift: int = DEFAULT_SHIFT
    unwrap_enable: bool = DEFAULT_UNWRAP
    transfer: Config = None
    snapshot_slip: int = 0
    snapshot_saturation: int = 0
    snapshot_main_cut: bool = False
    commit_cut: bool = False
    snapshot_cut: bool = False
    commit: str = IDLE
    snapshot: str = IDLE
    main: MainSide = field(default_factory=MainSide)
    armed: bool = True
    in_reset: bool = False

    # Shadow and register file

    def shadow_config(self):
        return Config(tuple(self.weights), self.shift, self.unwrap_enable)

    def flags(self):
        return (int(self.commit_cut)
                | int(self.snapshot_cut) << 1
                | int(self.main.in_reset) << 2
                | int(self.commit != IDLE) << 3
                | int(self.snapshot != IDLE) << 4)

    def read(self, address):
        """(data, bad) of a READ."""
        if address < 8:
            return (self.weights[2 * address + 1] << 4 | self.weights[2 * address], False)
        if address == ADDR_CONTROL:
            return (int(self.unwrap_enable) << 4 | self.shift, False)
        if address == ADDR_SLIP_LOW:
            return (self.snapshot_slip & 0xFF, False)
        if address == ADDR_SLIP_HIGH:
            return (self.snapshot_slip >> 8, False)
        if address == ADDR_SATURATION_LOW:
            return (self.snapshot_saturation & 0xFF, False)
        if address == ADDR_SATURATION_HIGH:
            return (self.snapshot_saturation >> 8, False)
        if address == ADDR_FLAGS:
            return (self.flags(), False)
        if address == ADDR_MAIN_CUT:
            return (int(self.snapshot_main_cut), False)
        return (0, True)

    def write(self, address, data):
        """Returns True when the write is BAD."""
        if address < 8:
            self.weights[2 * address] = data & 0xF
            self.weights[2 * address + 1] = data >> 4
            return False
        if address == ADDR_CONTROL:
            self.shift = data & 0xF
            self.unwrap_enable = bool(data >> 4 & 1)
            return False
        if address == ADDR_FLAGS:
            if data & 1:
                self.commit_cut = False
            if data & 2:
                self.snapshot_cut = False
            return False
        return True

    # Handshake progress on the far side

    def load_commit(self):
        self.main.active = self.transfer
        self.commit = LOADED

    def load_snapshot(self):
        self.snapshot_main_cut = self.main.main_cut
        self.snapshot_saturation = self.main.saturation_count
        self.snapshot_slip = self.main.slip_count
        self.main.main_cut = False
        self.snapshot = LOADED

    def progress(self):
        """Every state that the handshakes can reach on their own from this one."""
        states = [self]
        for which in ("commit", "snapshot"):
            reached = []
            for node in states:
                phase = getattr(node, which)
                reached.append(node)
                if phase == REQUEST and not node.main.in_reset:
                    loaded = copy.deepcopy(node)
                    if which == "commit":
                        loaded.load_commit()
                    else:
                        loaded.load_snapshot()
                    done = copy.deepcopy(loaded)
                    setattr(done, which, IDLE)
                    reached += [loaded, done]
                elif phase in (LOADED, DRAIN):
                    done = copy.deepcopy(node)
                    setattr(done, which, IDLE)
                    reached.append(done)
            states = reached
        return states

    def settle(self):
        """The state once every handshake in flight has finished."""
        node = copy.deepcopy(self)
        for which in ("commit", "snapshot"):
            if getattr(node, which) == REQUEST and not node.main.in_reset:
                node.load_commit() if which == "commit" else node.load_snapshot()
            if getattr(node, which) != REQUEST:
                setattr(node, which, IDLE)
        return node

    # Frames

    def execute(self, hop, command, address, data):
        """One frame of five bytes. Returns the five bytes that leave the node."""
        out = [(hop - 1) & 0xFF, command, address, data, 0]
        if hop != 0:
            return out
        if command == CMD_READ:
            read_data, _ = self.read(address)
            out[3] = read_data
        status = STATUS_DONE
        if command == CMD_NOP:
            pass
        elif command == CMD_WRITE:
            if self.write(address, data):
                status |= STATUS_BAD
        elif command == CMD_READ:
            if self.read(address)[1]:
                status |= STATUS_BAD
        elif command in (CMD_COMMIT, CMD_SNAPSHOT):
            which = "commit" if command == CMD_COMMIT else "snapshot"
            if self.main.in_reset:
                status |= STATUS_REFUSED_RESET
            elif getattr(self, which) != IDLE:
                status |= STATUS_REFUSED_BUSY
            else:
                if command == CMD_COMMIT:
                    self.transfer = self.shadow_config()
                setattr(self, which, REQUEST)
        else:
            status |= STATUS_BAD
        if self.commit_cut or self.snapshot_cut:
            status |= STATUS_CUT
        out[4] = status
        return out

    def frame(self, frame_bytes):
        """All allowed (bytes out, node after) for a frame followed by at least one idle cycle."""
        outcomes = []
        for node in self.progress():
            node = copy.deepcopy(node)
            out = node.receive(frame_bytes)
            key = (tuple(out), repr(node))
            if all(key != (tuple(o), repr(n)) for o, n in outcomes):
                outcomes.append((out, node))
        return outcomes

    def receive(self, frame_bytes):
        """Deterministic frame: the handshakes do not move during it."""
        if self.in_reset:
            return []
        if not self.armed:
            # The frame in progress at release is dropped, and its end arms the node
            self.armed = True
            return []
        frame_bytes = [b & 0xFF for b in frame_bytes]
        if len(frame_bytes) < 5:
            if not frame_bytes:
                return []
            return [(frame_bytes[0] - 1) & 0xFF] + frame_bytes[1:]
        out = self.execute(*frame_bytes[:4])
        return out + frame_bytes[5:]

    # Resets

    def ring_reset(self, frame_in_progress=False):
        """Allowed states after a ring reset of at least the minimum length.

        A request that is still high when the ring reset starts stays high for at least
        three ring_clk cycles, so the main side always takes it, and it sees the ring reset
        while its side of the handshake is active.
        """
        main = copy.deepcopy(self.main)
        cut_choices = [False]
        if self.commit == REQUEST:
            main.active = self.transfer
            main.main_cut = True
        if self.snapshot == REQUEST:
            main.main_cut = True
        if LOADED in (self.commit, self.snapshot):
            cut_choices = [False, True]
        outcomes = []
        for cut in cut_choices:
            side = copy.deepcopy(main)
            side.main_cut = side.main_cut or cut
            outcomes.append(RingNode(main=side, armed=not frame_in_progress))
        return outcomes

    def main_reset(self):
        """Allowed states while the main domain is in reset, as the ring side sees it."""
        choices = []
        for which in ("commit", "snapshot"):
            phase = getattr(self, which)
            if phase == REQUEST:
                choices.append([True])
            elif phase == LOADED:
                choices.append([True, False])
            else:
                choices.append([False])
        outcomes = []
        for commit_cut in choices[0]:
            for snapshot_cut in choices[1]:
                node = copy.deepcopy(self)
                node.main = MainSide(in_reset=True)
                for which, cut in (("commit", commit_cut), ("snapshot", snapshot_cut)):
                    if cut:
                        setattr(node, which + "_cut", True)
                        setattr(node, which, DRAIN)
                    elif getattr(node, which) == LOADED:
                        setattr(node, which, IDLE)
                outcomes.append(node)
        return outcomes

    def main_release(self):
        """The main reset ends. Its minimum length lets every drain finish first."""
        node = copy.deepcopy(self)
        node.main.in_reset = False
        for which in ("commit", "snapshot"):
            if getattr(node, which) == DRAIN:
                setattr(node, which, IDLE)
        return node


class RingByteNode:
    """Byte-level framing of one node: position, armed flag, registered output.

    Commands are carried out by a RingNode with the handshakes held still.
    """

    def __init__(self, node=None):
        self.node = node or RingNode()
        self.out_valid = False
        self.out_data = 0
        self.previous_valid = False
        self.position = 0
        self.armed = False
        self.bytes = []

    def reset(self):
        self.out_valid = False
        self.out_data = 0
        self.previous_valid = False
        self.position = 0
        self.armed = False
        self.bytes = []

    def step(self, in_valid, in_data, rst=False):
        """One ring_clk edge. Returns (ring_out_valid, ring_out_data) after it."""
        if rst:
            self.reset()
            return (0, 0)
        if not in_valid:
            self.previous_valid = False
            self.armed = True
            self.out_valid = False
            self.out_data = 0
            return (0, 0)
        position = self.position + 1 if self.previous_valid else 0
        self.previous_valid = True
        self.position = min(position, 5)
        if not self.armed:
            self.out_valid = False
            self.out_data = 0
            return (0, 0)
        if position == 0:
            self.bytes = []
        self.bytes.append(in_data & 0xFF)
        data = in_data & 0xFF
        if position == 0:
            data = (in_data - 1) & 0xFF
        elif position == 3 and self.bytes[0] == 0 and self.bytes[1] == CMD_READ:
            data = self.node.read(self.bytes[2])[0]
        elif position == 4 and self.bytes[0] == 0:
            data = self.node.execute(*self.bytes[:4])[4]
        self.out_valid = True
        self.out_data = data
        return (1, data)


# Self-test

def selftest():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    # Phase tables
    check("phases 16", phase_table(16), [
        (91, -91), (99, -81), (106, -71), (113, -60), (118, -49), (122, -37), (126, -25),
        (127, -13), (128, 0), (127, 13), (126, 25), (122, 37), (118, 49), (113, 60),
        (106, 71), (99, 81)])
    check("phases 14", phase_table(14), [
        (91, -91), (100, -80), (108, -68), (115, -56), (121, -42), (125, -28), (127, -14),
        (128, 0), (127, 14), (125, 28), (121, 42), (115, 56), (108, 68), (100, 80)])
    check("phases 12", phase_table(12), [
        (91, -91), (102, -78), (111, -64), (118, -49), (124, -33), (127, -17), (128, 0),
        (127, 17), (124, 33), (118, 49), (111, 64), (102, 78)])
    check("strap out of range", phase_coefficients(13, 12), (128, 0))

    # Rotation of the extreme samples
    check("rotate +63 tile 0", rotate(63, 63, 91, -91), (0, 63))
    check("rotate -64 tile 0", rotate(-64, -64, 91, -91), (0, -64))
    check("rotate -64 tile 8", rotate(-64, -64, 128, 0), (-64, -64))
    check("rotate mixed tile 15", rotate(63, -64, 99, 81), (8, -64))
    check("rotate half up", rotate(1, 0, 64, 0), (1, 0))
    check("rotate half down", rotate(-1, 0, 64, 0), (0, 0))

    # Slicer and distance
    check("distance -64", distance(-64, -64), 512)
    check("distance +63", distance(63, 63), 450)
    check("distance zero", distance(0, 0), 512)
    check("distance levels", distance(48, -16), 0)
    check("slice ties go up", [slice_level(x) for x in (-32, 0, 32)], [-16, 16, 48])

    # Window
    check("largest window", window_metrics([[512] * 8] * 5), [16384] * 8)
    check("window lane 3", window_slots(10, 3)[0], (8, 3))
    check("window lane 3 end", window_slots(10, 3)[-1], (12, 2))
    ramp = [[8 * j + s for s in range(8)] for j in range(5)]
    check("window lane 0", window_metrics(ramp)[0], sum(range(0, 32)))
    check("window lane 5", window_metrics(ramp)[5], sum(range(5, 37)))

    # Select, tie rule and tie-off
    check("tie-off", TIE_OFF.best, 32767)
    lane = select_chain([16384] * 16, [(k, 0) for k in range(16)])
    check("all at maximum", (lane.best, lane.second, lane.phase, lane.symbol),
          (16384, 16384, 0, (0, 0)))
    lane = select_chain([900, 500, 500, 700] + [800] * 12, [(k, k) for k in range(16)])
    check("tie lower index", (lane.best, lane.second, lane.phase), (500, 500, 1))
    lane = select(100, 0, (1, 2), TIE_OFF)
    check("tile 0 vs tie-off", (lane.best, lane.second), (100, 32767))

    # Unwrapper
    counts, slipped, state = unwrap_block([15] * 4 + [0] * 4, UnwrapState(0, 15, True))
    check("step up", (counts, slipped, state.carry), ([0] * 4 + [1] * 4, True, 1))
    counts, _, state = unwrap_block([0, 15, 0, 15, 14, 1, 2, 3], UnwrapState(3, 1, True))
    check("steps both ways", counts, [3, 2, 3, 2, 2, 3, 3, 3])
    counts, _, _ = unwrap_block([8, 0, 8, 0] * 2, UnwrapState(2, 0, True))
    check("step of PHASES/2", counts, [2] * 8)
    counts, _, state = unwrap_block([5] * 8, UnwrapState(1, 3, False))
    check("first block", (counts, state.carry), ([1] * 8, 1))
    counts, slipped, state = unwrap_block([15] * 4 + [0] * 4, UnwrapState(2, 15, True), False)
    check("disabled", (counts, slipped, state.carry, state.ref_index), ([0] * 8, True, 0, 0))
    _, slipped, _ = unwrap_block([15] * 4 + [0] * 4, UnwrapState(2, 15, True), True)
    check("enabled slips the same", slipped, True)
    counts, slipped, _ = unwrap_block([0] * 8, UnwrapState(1, 15, True), False)
    check("disabled step from the reference", (counts, slipped), ([0] * 8, True))
    _, slipped, _ = unwrap_block([3, 4, 5, 6, 7, 8, 9, 10], UnwrapState(0, 5, True), False)
    check("disabled without a step", slipped, False)

    # Slip count of a stream through two quadrant boundaries, with the unwrapper on and off.
    # Identical clean blocks give identical winners, so the two counts must agree.
    generator = random.Random(11)
    levels = (-48, -16, 16, 48)
    cycles = [(0, 0)] * 4
    for n in range(120):
        turn = complex(math.cos(math.radians(20 + 1.5 * n)), math.sin(math.radians(20 + 1.5 * n)))
        symbols = []
        for _ in range(LANES):
            point = complex(generator.choice(levels), generator.choice(levels)) * turn
            symbols.append((saturate(round(point.real), SAMPLE_MIN, SAMPLE_MAX),
                            saturate(round(point.imag), SAMPLE_MIN, SAMPLE_MAX)))
        cycles.append((1, pack_block(symbols)))
    cycles += [(0, 0)] * 40
    slips = {}
    for enable in (True, False):
        model = Demapper(Config(DEFAULT_WEIGHTS, DEFAULT_SHIFT, enable))
        run_stream(cycles, demapper=model)
        slips[enable] = model.slip_count
    check("slips on and off", slips[False], slips[True])
    check("slips of the ramp", slips[True] >= 2, True)
    model = Demapper(Config(DEFAULT_WEIGHTS, DEFAULT_SHIFT, False))
    model.slip_count = COUNT_MAX - 1
    run_stream(cycles, demapper=model)
    check("slip count saturates with the unwrapper off", model.slip_count, COUNT_MAX)

    # Derotation by the count: a symbol sent as (+48, +16) won by tile 0 after the
    # carrier passed +45 degrees arrives turned by +90 degrees, as (-16, +48)
    check("derotate count 1", derotate(-16, 48, 1), (48, 16))
    check("derotate count 1 form", derotate(5, -64, 1), (-64, -5))
    check("derotate count 2", derotate(-64, 7, 2), (63, -7))
    check("derotate count 3", derotate(5, -64, 3), (63, 5))
    bits = [int(v < 0) for v in raw_llrs(48, 16)]
    check("gray map", bits, list(gray_bits(48) + gray_bits(16)))

    # LLR formulas and scaling
    check("raw +63", raw_llrs(63, 63), [94, -31, 94, -31])
    check("raw -64", raw_llrs(-64, -64), [-96, -32, -96, -32])
    check("scale +94", scale_llr(94, 15), (31, True))
    check("scale -96", scale_llr(-96, 15), (-31, True))
    check("scale -64", scale_llr(-64, 8), (-31, True))
    check("scale -62", scale_llr(-62, 8), (-31, False))
    check("scale round", scale_llr(-24, 1), (-1, False))
    check("scale half", scale_llr(8, 1), (1, False))
    check("bucket", gap_weight(1000, 1000 + 64 * 3, 6, DEFAULT_WEIGHTS), 7)
    check("bucket top", gap_weight(0, 16384, 6, DEFAULT_WEIGHTS), 15)
    check("bucket zero", gap_weight(700, 700, 6, DEFAULT_WEIGHTS), 2)

    # Latency and hold of the stream
    block = pack_block([(48, 16)] * 8)
    cycles = [(0, 0)] * 40
    cycles[5] = (1, block)
    out = run_stream(cycles)
    valid_cycles = [t for t, (v, _) in enumerate(out) if v]
    check("latency", valid_cycles, [5 + latency()])
    held = out[5 + latency()][1]
    check("hold", all(word == held for _, word in out[5 + latency():]), True)
    check("zero before", all(word == 0 for _, word in out[:5 + latency()]), True)

    # Cycle model against the block-level reference, with gaps
    generator = random.Random(7)
    cycles = []
    for t in range(160):
        valid = generator.random() > 0.2 if t < 120 else False
        symbols = [(generator.randint(-64, 63), generator.randint(-64, 63)) for _ in range(8)]
        cycles.append((int(valid), pack_block(symbols) if valid else 0))
    out = run_stream(cycles)
    expected = reference_blocks(cycles)
    mismatches = [b for b, (llrs, _) in expected.items()
                  if out[b + latency()] != (1, pack_llrs(llrs))]
    check("cycle model against reference", mismatches, [])

    # Extreme block: every distance at its maximum in every tile
    cycles = [(1, pack_block([(0, 0)] * 8))] * 12 + [(0, 0)] * 30
    out = run_stream(cycles)
    first = unpack_llrs(out[4 + latency()][1])
    check("all zero samples", first[0], [0, 4, 0, 4])

    # A block whose only clamp is a rounded -32 counts, and one that rounds to -31 does not
    flat = Config((8,) * 16, DEFAULT_SHIFT, False)
    for sample, magnitude, counted in ((-48, -8, 1), (-47, -7, 0)):
        model = Demapper(flat)
        cycles = [(0, 0)] * 4 + [(1, pack_block([(sample, sample)] * 8))] + [(0, 0)] * 40
        out = run_stream(cycles, demapper=model)
        check(f"count at {sample}", (unpack_llrs(out[4 + latency()][1])[0], model.saturation_count),
              ([-31, magnitude, -31, magnitude], counted))

    # First block after rst_n rises in cycle 10 (sampled at the edge that ends it)
    levels = [False] * 10 + [True] * 50
    cycles = [(1, block)] * 60
    out = run_stream(cycles, rst_n=levels)
    first_out = next(t for t, (v, _) in enumerate(out) if v)
    check("first block after reset", first_out - latency(), 10 + 3)

    # Ring node: read defaults, write, commit and busy
    node = RingNode()
    check("read default", node.receive([0, CMD_READ, 0, 0, 0]), [255, CMD_READ, 0, 0x42, 1])
    check("pass through", node.receive([2, CMD_READ, 0, 0, 0]), [1, CMD_READ, 0, 0, 0])
    check("bad address", node.receive([0, CMD_WRITE, 0x10, 1, 0]), [255, 1, 0x10, 1, 9])
    node.receive([0, CMD_WRITE, ADDR_CONTROL, 0x05, 0])
    check("commit", node.receive([0, CMD_COMMIT, 0, 0, 0])[4], STATUS_DONE)
    statuses = sorted({out[4] for out, _ in node.frame([0, CMD_COMMIT, 0, 0, 0])})
    check("commit while crossing", statuses, [STATUS_DONE, STATUS_DONE | STATUS_REFUSED_BUSY])
    check("settled", node.settle().main.active.shift, 5)

    for line in failures:
        print("FAIL", line)
    print(f"{len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
