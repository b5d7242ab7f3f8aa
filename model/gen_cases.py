#!/usr/bin/env python3
"""Write the testbench vectors of tests/cases/<case>/ from its scenario.json."""

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rdc_model as model

FIRST_START = 128
TAIL_FRAMES = 16

# An AHB write crosses two 4-flop synchronizers and takes about 250 ns.
# We allow 8 frames (427 ns) per READY write before the next seq_start.
WRITE_FRAMES = 8

OUTPUT_FILES = (
    "case.txt",
    "regs.txt",
    "ready_writes.txt",
    "samples.hex",
    "seq_start.txt",
    "psum_in.txt",
    "expected.txt",
    "flags.txt",
)


class ScenarioError(Exception):
    pass


def draw(rng, bounds, name, low, high):
    first, last = bounds
    if not low <= first <= last <= high:
        raise ScenarioError(f"{name} range {bounds} outside {low}..{high}")
    return rng.randint(first, last)


def table_word(entry):
    if isinstance(entry, str):
        return int(entry, 16)
    return model.pack_table_word(entry["seed"], entry["slope"], entry["step"])


def weight_table(rng, spec, lines):
    if "values" in spec:
        values = list(spec["values"])
        if len(values) != lines or not all(0 <= value <= 255 for value in values):
            raise ScenarioError(f"weights need {lines} values in 0..255")
        return values
    return [draw(rng, spec["range"], "weight", 0, 255) for _ in range(lines)]


def event_table(rng, spec, lines):
    if "words" in spec:
        if len(spec["words"]) != lines:
            raise ScenarioError(f"a table needs {lines} words")
        return [int(word, 16) for word in spec["words"]]
    words = []
    for line in range(lines):
        seed = draw(rng, spec["seed"], "seed", 0, 8191)
        slope = draw(rng, spec["slope"], "slope", -2048, 2047)
        step = draw(rng, spec["step"], "step", -64, 63)
        words.append(model.pack_table_word(seed, slope, step))
    for line, entry in spec.get("lines", {}).items():
        words[int(line)] = table_word(entry)
    return words


def ready_write(entry, lines):
    if "weight" in entry:
        role, line = entry["weight"]
        address = model.ADDRESS_WEIGHT[role] + 4 * line
        data = entry["value"]
    else:
        role, event, line = entry["table"]
        address = model.ADDRESS_TABLE[role] + 4 * (event << 5 | line)
        data = table_word(entry.get("word", entry))
    if line >= lines:
        raise ScenarioError(f"line {line} outside LINES")
    return address, data


def build(scenario):
    """Turn a scenario into the model's inputs, drawing every random value."""
    rng = random.Random(scenario["seed"])
    lines = scenario.get("lines", 32)
    chain_head = scenario["chain_head"]
    psum_delay = scenario["psum_delay"]
    frames = scenario["stream_frames"]
    events = scenario["events"]
    if not 1 <= len(events) <= 16:
        raise ScenarioError("1 to 16 events")
    if not 0 <= psum_delay <= 31:
        raise ScenarioError("PSUM_DELAY outside 0..31")

    # configuration in IDLE
    weights = [weight_table(rng, spec, lines) for spec in scenario["weights"]]
    tables = [event_table(rng, spec, lines) for spec in scenario["tables"]]
    if len(weights) != 2 or len(tables) != len(events):
        raise ScenarioError("two weight sets and one table per event")

    writes = []
    for index, event in enumerate(events):
        writes.append((model.ADDRESS_EVENT + 4 * index, event["length"] | event["role"] << 16))
    for role in (0, 1):
        writes += [(model.ADDRESS_WEIGHT[role] + 4 * line, value) for line, value in enumerate(weights[role])]
    for index, event in enumerate(events):
        base = model.ADDRESS_TABLE[event["role"]] + 4 * (index << 5)
        writes += [(base + 4 * line, word) for line, word in enumerate(tables[index])]
    ctrl = 1 | chain_head << 1 | (len(events) - 1) << 4 | psum_delay << 8
    writes.append((model.ADDRESS_CTRL, ctrl))

    # samples
    low, high = scenario.get("samples", [-2048, 2047])
    samples = [[rng.randint(low, high) for _ in range(lines)] for _ in range(frames)]

    # seq_start pulses and READY writes
    length = sum(event["length"] for event in events)
    starts = []
    firsts = []
    ready = []
    effects = []
    for sequence in scenario["sequences"]:
        if "back_to_back" in sequence:
            if not firsts:
                raise ScenarioError("the first sequence can't start back to back")
            pulse = (firsts[-1] + length - 1, sequence["back_to_back"])
            first = firsts[-1] + length
        else:
            pulse = tuple(sequence["start"])
            first = (model.BEATS * pulse[0] + pulse[1] + model.BEATS - 1) // model.BEATS
        batch = sequence.get("ready_writes")
        if batch:
            for entry in batch["writes"]:
                ready.append((batch["frame"],) + ready_write(entry, lines))
                effects.append(entry.get("effect", True))
            if model.BEATS * pulse[0] + pulse[1] < model.BEATS * (batch["frame"] + WRITE_FRAMES * len(batch["writes"])):
                raise ScenarioError(f"seq_start at frame {pulse[0]} leaves too little time for the READY writes")
        starts.append(pulse)
        firsts.append(first)
    ignored = [tuple(pulse) for pulse in scenario.get("ignored_starts", [])]
    pulses = sorted(starts + ignored, key=lambda pulse: model.BEATS * pulse[0] + pulse[1])
    if firsts[0] < FIRST_START:
        raise ScenarioError(f"the first sequence starts before frame {FIRST_START}")
    if firsts[-1] + length + TAIL_FRAMES > frames:
        raise ScenarioError(f"the stream must run {TAIL_FRAMES} frames past the last sequence")

    # psum_in
    spec = scenario.get("psum_in", {})
    carried = set()
    if spec.get("sequences"):
        for first in firsts:
            carried.update(range(first, first + length))
    for first, last in spec.get("ranges", []):
        carried.update(range(first, last + 1))
    carried -= set(spec.get("omit", []))
    if carried and max(carried) >= frames:
        raise ScenarioError("psum_in past the end of the stream")
    psum_in = {frame: rng.getrandbits(24) for frame in sorted(carried)}

    return {
        "lines": lines,
        "samples": samples,
        "idle_writes": writes,
        "seq_starts": pulses,
        "ready_writes": ready,
        "psum_in": psum_in,
        "firsts": firsts,
        "ignored": ignored,
        "effects": effects,
    }


def run(inputs, ready_writes=None):
    return model.run_scenario(
        inputs["lines"],
        inputs["samples"],
        inputs["idle_writes"],
        inputs["seq_starts"],
        inputs["ready_writes"] if ready_writes is None else ready_writes,
        inputs["psum_in"],
    )


def generate(case_dir, out_dir):
    """Write one case's vectors into out_dir and return the model's result."""
    with open(os.path.join(case_dir, "scenario.json")) as handle:
        scenario = json.load(handle)
    inputs = build(scenario)
    result = run(inputs)

    # the scenario must mean what it says
    firsts = [first for first, _ in result["sequences"]]
    if firsts != inputs["firsts"]:
        raise ScenarioError(f"sequences start at {firsts}, scenario meant {inputs['firsts']}")
    if result["ignored_starts"] != sorted(inputs["ignored"]):
        raise ScenarioError(f"ignored seq_start pulses {result['ignored_starts']}")
    for index, effect in enumerate(inputs["effects"]):
        others = inputs["ready_writes"][:index] + inputs["ready_writes"][index + 1:]
        changed = run(inputs, others)["outputs"] != result["outputs"]
        if changed != effect:
            raise ScenarioError(f"READY write {index} {'has no' if effect else 'has an'} effect on psum_out")

    os.makedirs(out_dir, exist_ok=True)
    registers = result["registers"]
    digits = inputs["lines"] * 3 // 4

    def write(name, rows):
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.writelines(row + "\n" for row in rows)

    write("case.txt", [
        f"lines {inputs['lines']}",
        f"chain_head {registers.chain_head}",
        f"psum_delay {registers.psum_delay}",
        f"stream_frames {len(inputs['samples'])}",
        f"sequences {len(firsts)}",
        f"outputs {len(result['outputs'])}",
    ])
    write("regs.txt", [f"{address:04x} {data:08x}" for address, data in inputs["idle_writes"]])
    write("ready_writes.txt", [f"{frame} {address:04x} {data:08x}" for frame, address, data in inputs["ready_writes"]])

    beats = []
    lanes = inputs["lines"] // model.BEATS
    for frame in inputs["samples"]:
        for beat in range(model.BEATS):
            word = 0
            for lane in range(lanes):
                word |= (frame[lanes * beat + lane] & 0xFFF) << (12 * lane)
            beats.append(f"{word:0{digits}x}")
    write("samples.hex", beats)

    write("seq_start.txt", [f"{frame} {beat}" for frame, beat in inputs["seq_starts"]])
    write("psum_in.txt", [f"{frame} {value:06x}" for frame, value in inputs["psum_in"].items()])
    write("expected.txt", [f"{frame} {value:06x}" for frame, _, value in result["outputs"]])
    write("flags.txt", [f"{name} {value}" for name, value in result["flags"].items()])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", help="case folders holding scenario.json")
    parser.add_argument("--out", help="write into OUT/<case> instead of the case folder")
    arguments = parser.parse_args()

    for case_dir in arguments.cases:
        name = os.path.basename(os.path.normpath(case_dir))
        out_dir = os.path.join(arguments.out, name) if arguments.out else case_dir
        try:
            result = generate(case_dir, out_dir)
        except (ScenarioError, model.ModelError, KeyError, ValueError) as error:
            print(f"{name}: {error}", file=sys.stderr)
            sys.exit(1)
        spans = " ".join(f"{first}-{last}" for first, last in result["sequences"])
        flags = " ".join(f"{key}={value}" for key, value in result["flags"].items())
        print(f"{name}: frames {spans}, {len(result['outputs'])} outputs, "
              f"{result['clamp_events']} clamps, {result['psum_misses']} misses, {flags}")


if __name__ == "__main__":
    main()
