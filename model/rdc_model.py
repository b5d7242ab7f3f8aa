#!/usr/bin/env python3
"""Bit-exact reference model of the Oruro-RDC slice."""

import sys

BEATS = 4
DEPTH = 128
PSUM_MASK = (1 << 24) - 1

# pipeline edges after k3(f)
OWN_SUM_EDGE = 10
OUTPUT_EDGE = 12

# RUN ends at edge k3(last) + 12 + PSUM_DELAY, two edges after the last own
# sum is due. This model does not follow those two edges: a seq_start or
# READY write closer than this to the last own sum of a sequence is refused.
READY_MARGIN = 8

IDLE, PREFETCH, READY, RUN = range(4)

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_EVENT = 0x040
ADDRESS_WEIGHT = (0x100, 0x180)
ADDRESS_TABLE = (0x800, 0x1000)


class ModelError(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# table word fields

def unpack_table_word(word):
    seed = (word >> 19) & 0x1FFF
    slope = wrap(word >> 7, 12)
    step = wrap(word, 7)
    return seed, slope, step


def pack_table_word(seed, slope, step):
    if not 0 <= seed < 1 << 13:
        raise ModelError(f"seed {seed} outside 13 bits unsigned")
    if not -(1 << 11) <= slope < 1 << 11:
        raise ModelError(f"slope {slope} outside 12 bits signed")
    if not -(1 << 6) <= step < 1 << 6:
        raise ModelError(f"step {step} outside 7 bits signed")
    return (seed << 19) | ((slope & 0xFFF) << 7) | (step & 0x7F)


# delay engine

def load_state(word):
    seed, slope, step = unpack_table_word(word)
    return seed << 12, slope << 6, step


def engine_step(state):
    delay, slope, step = state
    return wrap(delay + slope, 27), wrap(slope + step, 18), step


def pointer(delay):
    """Return (ptr, frac, clamped) for a 27-bit delay D."""
    integer = delay >> 18
    if integer < 1:
        return 1, 0, True
    if integer > 126:
        return 126, 0, True
    return integer, (delay >> 14) & 0xF, False


# datapath

def interpolate(s_new, s_old, frac):
    return s_new * (16 - frac) + s_old * frac


def contribution(value, weight):
    return (value * weight + 128) >> 8


def own_sum(contributions):
    total = sum(contributions)
    if not -(1 << 20) <= total < 1 << 20:
        raise ModelError(f"own sum {total} outside 21 bits")
    return total


def psum_add(psum_in, own):
    return (psum_in + own) & PSUM_MASK


def k3(frame):
    """Edge that samples beat 3 of a frame when beats stream without gaps from edge 0."""
    return BEATS * frame + 3


# sample memories

def memory_word(prev, cur):
    return ((prev & 0xFFF) << 12) | (cur & 0xFFF)


class SampleMemories:
    def __init__(self, lines):
        self.lines = lines
        self.lanes = lines // BEATS
        self.words = [dict() for _ in range(self.lanes)]
        self.prev = [0] * lines
        self.index = 0

    def slot(self, line):
        return line // self.lanes, line % self.lanes

    def write_frame(self, samples):
        for line, cur in enumerate(samples):
            if not -2048 <= cur < 2048:
                raise ModelError(f"sample {cur} outside 12 bits")
            beat, lane = self.slot(line)
            self.words[lane][(beat << 7) | self.index] = memory_word(self.prev[line], cur)
            self.prev[line] = cur
        self.index = (self.index + 1) % DEPTH

    def read(self, line, ptr):
        """Read a line's word at ptr frames behind the frame being written last."""
        beat, lane = self.slot(line)
        address = (beat << 7) | ((self.index - 1 - ptr) % DEPTH)
        word = self.words[lane].get(address)
        if word is None:
            raise ModelError(f"line {line} reads unwritten address {address:#05x}")
        return wrap(word, 12), wrap(word >> 12, 12)


# configuration registers

class Registers:
    def __init__(self, lines):
        self.lines = lines
        self.arm = 0
        self.chain_head = 0
        self.events = 0
        self.psum_delay = 0
        self.length = [16] * 16
        self.role = [0] * 16
        self.weights = [[0] * lines, [0] * lines]
        self.tables = [dict(), dict()]

    def decode(self, address):
        """Return (kind, role, index) of a word address, or raise on an unmapped one."""
        if address & 3:
            raise ModelError(f"unaligned address {address:#06x}")
        if address == ADDRESS_CTRL:
            return "ctrl", 0, 0
        if address == ADDRESS_STATUS:
            return "status", 0, 0
        if ADDRESS_EVENT <= address < ADDRESS_EVENT + 64:
            return "event", 0, (address - ADDRESS_EVENT) >> 2
        for role in (0, 1):
            base = ADDRESS_WEIGHT[role]
            if base <= address < base + 4 * self.lines:
                return "weight", role, (address - base) >> 2
            base = ADDRESS_TABLE[role]
            if base <= address < base + 0x800:
                entry = (address - base) >> 2
                if entry & 31 < self.lines:
                    return "table", role, entry
        raise ModelError(f"write to {address:#06x} would get an ERROR response")

    def write(self, address, data, state):
        """Apply an AHB write that the state allows; return the decoded target."""
        kind, role, index = self.decode(address)
        if kind == "status" or kind == "ctrl" and state != IDLE:
            raise ModelError(f"write to {address:#06x} in state {state} is not modelled")
        allowed = {
            "ctrl": True,
            "event": state == IDLE,
            "weight": state in (IDLE, READY),
            "table": state in (IDLE, READY),
        }
        if not allowed[kind]:
            raise ModelError(f"write to {address:#06x} in state {state} would get an ERROR response")

        if kind == "ctrl":
            self.arm = data & 1
            self.chain_head = (data >> 1) & 1
            self.events = (data >> 4) & 0xF
            self.psum_delay = (data >> 8) & 0x1F
        elif kind == "event":
            if data & 0xFFFF < 16:
                raise ModelError(f"EVENT[{index}] LENGTH below 16 would get an ERROR response")
            self.length[index] = data & 0xFFFF
            self.role[index] = (data >> 16) & 1
        elif kind == "weight":
            self.weights[role][index] = data & 0xFF
        elif kind == "table":
            self.tables[role][index] = data & 0xFFFFFFFF
        return kind, role, index

    def table_word(self, event, line):
        word = self.tables[self.role[event]].get((event << 5) | line)
        if word is None:
            raise ModelError(f"event {event} line {line} uses an unwritten table word")
        return word

    def sequence_frames(self):
        return sum(self.length[event] for event in range(self.events + 1))


# one frame of every line

def frame_sum(memories, registers, states, role):
    """Pointer, read, interpolate and weight every line; return (own sum, clamp count)."""
    contributions = []
    clamps = 0
    for line, state in enumerate(states):
        ptr, frac, clamped = pointer(state[0])
        clamps += clamped
        s_new, s_old = memories.read(line, ptr)
        value = interpolate(s_new, s_old, frac)
        contributions.append(contribution(value, registers.weights[role][line]))
    return own_sum(contributions), clamps


def schedule_sequences(registers, seq_starts):
    """Turn seq_start pulses into sequence first frames; also return the ignored pulses."""
    length = registers.sequence_frames()
    drain = OWN_SUM_EDGE + registers.psum_delay
    firsts = []
    ignored = []
    last = None
    for frame, beat in seq_starts:
        if not 0 <= beat < BEATS:
            raise ModelError(f"seq_start beat {beat} outside 0..3")
        edge = BEATS * frame + beat
        if last is None or edge >= k3(last) + drain + READY_MARGIN:
            first = (edge + BEATS - 1) // BEATS
        elif BEATS * last <= edge <= k3(last):
            first = last + 1
        elif edge <= k3(last) + drain:
            ignored.append((frame, beat))
            continue
        else:
            raise ModelError(f"seq_start at frame {frame} beat {beat} lies where READY is not yet certain")
        firsts.append(first)
        last = first + length - 1
    return firsts, ignored


def run_scenario(lines, samples, idle_writes, seq_starts, ready_writes=(), psum_in=None):
    """Run a whole scenario.

    samples: one list of LINES samples per frame, frame 0 being the first streamed.
    idle_writes: (address, data) pairs in IDLE, the last one setting CTRL.ARM.
    seq_starts: (frame, beat) of each seq_start pulse in time order.
    ready_writes: (frame, address, data) applied in READY once that frame starts.
    psum_in: {frame: value} sampled at edge k3(frame) + 10 + PSUM_DELAY.
    """
    if lines not in range(16, 33, 4):
        raise ModelError(f"LINES {lines} not in 16..32 step 4")
    psum_in = dict(psum_in or {})
    registers = Registers(lines)
    memories = SampleMemories(lines)

    # configuration and prefetch of event 0
    for address, data in idle_writes:
        registers.write(address, data, IDLE)
    if not idle_writes or idle_writes[-1][0] != ADDRESS_CTRL or not registers.arm:
        raise ModelError("the IDLE writes must end with the CTRL write that sets ARM")
    shadows = [registers.table_word(0, line) for line in range(lines)]

    firsts, ignored = schedule_sequences(registers, seq_starts)
    length = registers.sequence_frames()
    drain = OWN_SUM_EDGE + registers.psum_delay

    # frame of a sequence to (event, first frame of event)
    plan = {}
    for first in firsts:
        frame = first
        for event in range(registers.events + 1):
            for offset in range(registers.length[event]):
                plan[frame] = (event, offset == 0)
                frame += 1
    if plan and max(plan) >= len(samples):
        raise ModelError(f"a sequence runs to frame {max(plan)} past the stream of {len(samples)} frames")

    pending_writes = sorted(ready_writes, key=lambda write: write[0])
    own_sums = {}
    clamps = 0
    states = [None] * lines

    for frame, frame_samples in enumerate(samples):
        if len(frame_samples) != lines:
            raise ModelError(f"frame {frame} holds {len(frame_samples)} samples")

        # READY writes
        while pending_writes and pending_writes[0][0] <= frame:
            write_frame, address, data = pending_writes.pop(0)
            running = any(first <= write_frame < first + length for first in firsts)
            finished = [first + length - 1 for first in firsts if first + length <= write_frame]
            if finished and BEATS * write_frame < k3(max(finished)) + drain + READY_MARGIN:
                running = True
            if running:
                raise ModelError(f"READY write at frame {write_frame} falls outside READY")
            kind, role, index = registers.write(address, data, READY)
            if kind == "table" and role == registers.role[0] and index >> 5 == 0:
                shadows[index & 31] = data

        memories.write_frame(frame_samples)
        if frame not in plan:
            continue

        # engine, datapath and prefetch
        event, boundary = plan[frame]
        if boundary:
            states = [load_state(word) for word in shadows]
        total, count = frame_sum(memories, registers, states, registers.role[event])
        own_sums[frame] = total
        clamps += count
        states = [engine_step(state) for state in states]
        if boundary:
            following = event + 1 if event < registers.events else 0
            shadows = [registers.table_word(following, line) for line in range(lines)]

    if pending_writes:
        raise ModelError("READY writes after the end of the stream")

    # pairing by time on the psum path
    outputs = []
    miss = 0
    for frame in sorted(set(own_sums) | set(psum_in)):
        own = own_sums.get(frame)
        partial = psum_in.get(frame)
        if partial is not None and not 0 <= partial <= PSUM_MASK:
            raise ModelError(f"psum_in {partial} of frame {frame} outside 24 bits")
        if registers.chain_head:
            partial = 0 if own is not None else None
        if own is not None and partial is None:
            miss += 1
            continue
        if partial is None:
            continue
        value = psum_add(partial, own or 0)
        outputs.append((frame, k3(frame) + OUTPUT_EDGE + registers.psum_delay, value))

    return {
        "outputs": outputs,
        "own_sums": own_sums,
        "sequences": [(first, first + length - 1) for first in firsts],
        "ignored_starts": ignored,
        "clamp_events": clamps,
        "psum_misses": miss,
        "flags": {
            "clamp": int(clamps > 0),
            "start_ignored": int(bool(ignored)),
            "psum_miss": int(miss > 0),
        },
        "registers": registers,
    }


def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, want {want!r}")

    # interpolation
    expect("frac 0 gives s_new*16", interpolate(100, -7, 0), 1600)
    expect("frac 0 negative", interpolate(-2048, 2047, 0), -32768)
    expect("frac 8 is the midpoint", interpolate(100, 50, 8), 16 * 75)
    expect("frac 15", interpolate(0, 16, 15), 240)
    expect("full scale", interpolate(2047, 2047, 5), 32752)

    # rounding of the contribution
    expect("weight 255", contribution(1600, 255), 1594)
    expect("weight 255 negative", contribution(-1600, 255), -1594)
    expect("weight 128 half rounds up", contribution(1, 128), 1)
    expect("weight 128 negative half rounds up", contribution(-1, 128), 0)
    expect("weight 128 minus three", contribution(-3, 128), -1)
    expect("weight 0", contribution(-32768, 0), 0)
    expect("most negative", contribution(-32768, 255), -32640)

    # pointer and clamp
    expect("seed 0 clamps at 1", pointer(load_state(pack_table_word(0, 0, 0))[0]), (1, 0, True))
    expect("seed 0.98 clamps at 1", pointer(load_state(pack_table_word(63, 0, 0))[0]), (1, 0, True))
    expect("seed 1.5", pointer(load_state(pack_table_word(96, 0, 0))[0]), (1, 8, False))
    expect("seed 126.9375", pointer(load_state(pack_table_word(126 * 64 + 60, 0, 0))[0]), (126, 15, False))
    expect("seed 127 clamps at 126", pointer(load_state(pack_table_word(127 * 64, 0, 0))[0]), (126, 0, True))
    expect("negative delay clamps at 1", pointer(-1), (1, 0, True))
    expect("delay 255.x clamps at 126", pointer((1 << 26) - 1), (126, 0, True))

    # engine step
    state = load_state(pack_table_word(64 * 40 + 32, -128, 3))
    expect("table load", state, ((64 * 40 + 32) << 12, -128 << 6, 3))
    expect("step", engine_step(state), (((64 * 40 + 32) << 12) - (128 << 6), (-128 << 6) + 3, 3))
    state = load_state(pack_table_word(8191, 2047, 63))
    state = engine_step(engine_step(state))
    expect("slope wraps at 18 bits", state[1], 2047 * 64 + 126 - (1 << 18))
    state = (33550336, 2047 << 6, 0)
    for _ in range(257):
        state = engine_step(state)
    expect("delay wraps at 27 bits", state[0], 33550336 + 257 * 131008 - (1 << 27))
    expect("wrapped delay clamps at 1", pointer(state[0]), (1, 0, True))
    expect("table word fields", unpack_table_word(pack_table_word(8191, -2048, -64)), (8191, -2048, -64))

    # psum wrap
    expect("24-bit carry", psum_add(0x7FFFFF, 1), 0x800000)
    expect("24-bit wrap up", psum_add(0xFFFFFF, 5), 0x000004)
    expect("24-bit wrap down", psum_add(0x000002, -5), 0xFFFFFD)

    # memory word and read
    memories = SampleMemories(32)
    for frame in range(3):
        memories.write_frame([frame * 10 + line for line in range(32)])
    expect("word holds prev and cur", memories.words[1][(2 << 7) | 1], memory_word(17, 27))
    expect("read one frame back", memories.read(17, 1), (27, 17))
    expect("read two frames back sees reset prev", memories.read(17, 2), (17, 0))

    # whole scenario with constant samples: 32 lines of 100 at weight 16 give 32 * 100
    lines = 32
    words = [pack_table_word(5 * 64 + 16 * line, 7 * line - 100, line - 16) for line in range(lines)]
    writes = [(ADDRESS_EVENT, 16)]
    writes += [(ADDRESS_WEIGHT[0] + 4 * line, 16) for line in range(lines)]
    writes += [(ADDRESS_TABLE[0] + 4 * line, word) for line, word in enumerate(words)]
    writes += [(ADDRESS_CTRL, 1 | 3 << 8)]
    samples = [[100] * lines for _ in range(160)]
    psum = {frame: 0xFFF000 + frame for frame in range(125, 150)}
    result = run_scenario(lines, samples, writes, [(128, 2)], psum_in=psum)
    expect("sequence frames", result["sequences"], [(129, 144)])
    expect("own sum", set(result["own_sums"].values()), {3200})
    expect("first output", result["outputs"][0], (125, k3(125) + 15, 0xFFF000 + 125))
    expect("wrapped output", result["outputs"][4], (129, k3(129) + 15, (0xFFF000 + 129 + 3200) & PSUM_MASK))
    expect("output count", len(result["outputs"]), 25)
    expect("flags", result["flags"], {"clamp": 0, "start_ignored": 0, "psum_miss": 0})

    # missing psum_in and an early seq_start
    del psum[140]
    result = run_scenario(lines, samples, writes, [(128, 2), (140, 3)], psum_in=psum)
    expect("miss flags", result["flags"], {"clamp": 0, "start_ignored": 1, "psum_miss": 1})
    expect("miss drops the frame", len(result["outputs"]), 24)

    return failures


if __name__ == "__main__":
    problems = self_test()
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"self-test failed: {len(problems)} checks")
        sys.exit(1)
    print("self-test passed")
