#!/usr/bin/env python3
"""Agartala-TMR reference model"""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

# Filter coefficients by phase
COEFFICIENTS = np.array([
    [0, 64, 0, 0],
    [-4, 54, 16, -2],
    [-4, 36, 36, -4],
    [-2, 16, 54, -4],
], dtype=np.int64)

UNREFINED_COST = 131071
SEGMENT_LINES = 19
LINE_SAMPLES = 32
SEGMENT_SAMPLES = 16

# Search rounds, offsets in quarter samples
DIAMOND = [(0, -8), (4, -4), (8, 0), (4, 4), (0, 8), (-4, 4), (-8, 0), (-4, -4)]
INTEGER_CROSS = [(0, -4), (4, 0), (0, 4), (-4, 0)]
HALF_CROSS = [(0, -2), (2, 0), (0, 2), (-2, 0)]
QUARTER_CROSS = [(0, -1), (1, 0), (0, 1), (-1, 0)]

# Schedule estimate, in cycles. The loop splits into 4 cycles from the last SAD cycle to the compare,
# one for the line address and 7 from the line fetch to the first row in the queue.
LOOP_CYCLES = 12
COMPARE_DELAY = 4
FETCH_TO_ROW = LOOP_CYCLES - COMPARE_DELAY - 1
QUEUE_CANDIDATES = 2
TEMPLATE_ASSEMBLY = 5
RESULT_OUTPUT = 3

# Entry kinds of the case files
ENTRY_BEAT = 0
ENTRY_EPOCH_END = 1
ENTRY_STREAM_END = 2


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def size_of(code):
    return (8, 16, 32, 32)[code & 3]


def in_range(value):
    return -32768 <= value <= 32767


@dataclass
class Configuration:
    weight: int = 4
    rounds: int = 2
    finest: int = 2


@dataclass
class Block:
    index: int
    tag: int
    x: int
    y: int
    width: int
    height: int
    uses: tuple
    above: bool
    left: bool
    vectors: tuple
    configuration: Configuration

    @property
    def searched(self):
        return any(self.uses) and (self.above or self.left)

    def segments(self):
        parts = []
        if self.above:
            parts += [("above", s) for s in range(max(1, self.width // SEGMENT_SAMPLES))]
        if self.left:
            parts += [("left", t) for t in range(max(1, self.height // SEGMENT_SAMPLES))]
        return parts

    def band_lines(self):
        return SEGMENT_LINES * len(self.segments())

    def describe(self):
        lists = ",".join(str(n) for n in (0, 1) if self.uses[n]) or "none"
        parts = ",".join(name for name, flag in (("above", self.above), ("left", self.left)) if flag) or "none"
        return f"{self.width}x{self.height} lists {lists} parts {parts}"


def decode_commands(beats):
    """Blocks of a command stream, with the configuration in force at each header."""
    configuration = Configuration()
    blocks = []
    position = 0
    while position < len(beats):
        header = beats[position]
        kind = header >> 60

        # Block command, two beats
        if kind == 1:
            if position + 1 >= len(beats):
                break
            payload = beats[position + 1]
            vectors = (
                (signed16(payload), signed16(payload >> 16)),
                (signed16(payload >> 32), signed16(payload >> 48)),
            )
            blocks.append(Block(
                index=len(blocks),
                tag=(header >> 52) & 0xFF,
                x=((header >> 43) & 0x1F) * 8,
                y=((header >> 35) & 0x1F) * 8,
                width=size_of(header >> 30),
                height=size_of(header >> 28),
                uses=(bool(header >> 27 & 1), bool(header >> 26 & 1)),
                above=bool(header >> 25 & 1),
                left=bool(header >> 24 & 1),
                vectors=vectors,
                configuration=Configuration(**vars(configuration)),
            ))
            position += 2
            continue

        # Configuration packet
        if kind == 2:
            configuration = Configuration(
                weight=header & 0xF,
                rounds=min((header >> 4) & 3, 2),
                finest=min((header >> 6) & 3, 2),
            )
        position += 1
    return blocks


def word_samples(value, count):
    return np.frombuffer(value.to_bytes(count, "little"), dtype=np.uint8).astype(np.int64)


class EdgeMemories:
    """Above and left memories of one CTU; -1 marks a sample never written."""

    def __init__(self):
        self.above = np.full((4, 256), -1, dtype=np.int64)
        self.left = np.full((4, 256), -1, dtype=np.int64)

    def write_packet(self, header, data_beats):
        kind = header >> 60
        if kind == 1:
            memory = self.above
            start = ((header >> 51) & 0x1F) * 8
        elif kind == 2:
            memory = self.left
            start = ((header >> 43) & 0x1F) * 8
        else:
            return
        length = (header >> 32) & 0x3F
        if length > 32:
            raise ValueError(f"edge packet length {length} is outside 0 to 32")
        length = length or 32

        # Write each word, dropping beats past the four lines
        for number, beat in enumerate(data_beats[:4 * length]):
            line, word = divmod(number, length)
            columns = (start + 8 * word + np.arange(8)) % 256
            memory[line, columns] = word_samples(beat, 8)


def template_of(snapshot, block):
    """Template rows above and columns left of a block, from the memories at its point."""
    above, left = snapshot
    return above[:, (block.x + np.arange(block.width)) % 256], left[:, (block.y + np.arange(block.height)) % 256]


def decode_edges(beats):
    """Templates as they stand at each template point: a list of (above, left) snapshots."""
    memories = EdgeMemories()
    snapshots = []
    packet = []
    for data, last in beats:
        packet.append(data)
        if not last:
            continue
        header, data_beats = packet[0], packet[1:]
        packet = []
        if header >> 60 == 3:
            if data_beats:
                raise ValueError("a template point has data beats")
            snapshots.append((memories.above.copy(), memories.left.copy()))
        else:
            memories.write_packet(header, data_beats)
    return snapshots


def decode_bands(beats):
    """Bands of a reference stream, split at ref_last."""
    bands = []
    band = []
    for data, last in beats:
        band.append(data)
        if last:
            bands.append(band)
            band = []
    return bands


def predict(picture, height, width, px, py):
    """Interpolated samples of a height x width patch at offset (px, py) from the segment's origin."""
    fx, fy = px & 3, py & 3
    top, left = 6 + (py >> 2), 6 + (px >> 2)
    region = picture[top:top + height + 3, left:left + width + 3]
    horizontal = sum(COEFFICIENTS[fx, k] * region[:, k:k + width] for k in range(4))
    total = sum(COEFFICIENTS[fy, i] * horizontal[i:i + height, :] for i in range(4))
    return np.clip((total + 2048) >> 12, 0, 255)


@dataclass
class Segment:
    """One segment in picture orientation: rows along y and columns along x."""
    part: str
    picture: np.ndarray
    template: np.ndarray
    mask: np.ndarray

    def fetch_cycles(self, px, py):
        fraction = (py & 3) if self.part == "above" else (px & 3)
        return 4 if fraction else 2


def make_segments(block, band, above, left):
    """Segments of one list from its band lines and the block's template."""
    segments = []
    for number, (part, s) in enumerate(block.segments()):
        lines = band[number * SEGMENT_LINES:(number + 1) * SEGMENT_LINES]
        samples = np.stack([word_samples(line, LINE_SAMPLES) for line in lines])
        valid = min(SEGMENT_SAMPLES, (block.width if part == "above" else block.height) - SEGMENT_SAMPLES * s)
        if part == "above":
            template = np.zeros((4, SEGMENT_SAMPLES), dtype=np.int64)
            template[:, :valid] = above[:, SEGMENT_SAMPLES * s:SEGMENT_SAMPLES * s + valid]
            mask = np.zeros((4, SEGMENT_SAMPLES), dtype=bool)
            mask[:, :valid] = True
            segments.append(Segment(part, samples, template, mask))
        else:
            template = np.zeros((SEGMENT_SAMPLES, 4), dtype=np.int64)
            template[:valid, :] = left[:, SEGMENT_SAMPLES * s:SEGMENT_SAMPLES * s + valid].T
            mask = np.zeros((SEGMENT_SAMPLES, 4), dtype=bool)
            mask[:valid, :] = True
            segments.append(Segment(part, samples.T.copy(), template, mask))
    return segments


def segment_predict(segment, height, width, px, py):
    return predict(segment.picture, height, width, px, py)


def sad(segments, px, py, predictor=segment_predict):
    total = 0
    for segment in segments:
        height, width = segment.template.shape
        predicted = predictor(segment, height, width, px, py)
        total += int(np.abs(segment.template - predicted)[segment.mask].sum())
    return total


@dataclass
class Search:
    vector: tuple
    cost: int
    best: tuple
    rounds: list = field(default_factory=list)


def search(segments, vector, configuration, predictor=segment_predict):
    """Rounds of one list; returns the refined vector, its cost and the candidates of each round."""
    start_x, start_y = vector[0] & ~3, vector[1] & ~3
    visited = set()
    state = {"best": None, "cost": None}
    rounds = []

    def run_round(name, offsets):
        centre = state["best"] or (0, 0)
        candidates = []
        for dx, dy in offsets:
            px, py = centre[0] + dx, centre[1] + dy
            if (px, py) in visited:
                continue
            if not in_range(start_x + px) or not in_range(start_y + py):
                continue
            visited.add((px, py))
            candidates.append((px, py))
            cost = sad(segments, px, py, predictor) + configuration.weight * (abs(px) + abs(py))
            if state["cost"] is None or cost < state["cost"]:
                state["best"], state["cost"] = (px, py), cost
        rounds.append((name, candidates))
        return centre

    run_round("start", [(0, 0)])
    for number in range(configuration.rounds):
        centre = run_round(f"diamond{number + 1}", DIAMOND)
        if state["best"] == centre:
            break
    run_round("integer", INTEGER_CROSS)
    if configuration.finest >= 1:
        run_round("half", HALF_CROSS)
    if configuration.finest >= 2:
        run_round("quarter", QUARTER_CROSS)

    best = state["best"]
    return Search((start_x + best[0], start_y + best[1]), state["cost"], best, rounds)


def schedule(searches):
    """Cycles from the first line fetch to the last compare, with both lists sharing the SAD array.

    searches maps a list to (segments, rounds). Each front end fetches its candidates in order into a
    queue of two, a round's first fetch waits for the loop from the last round's last SAD cycle, and the
    array gives each slot to a list whose candidate can stream without a gap, the longer waiting first.
    """
    lists = {}
    for number, (segments, rounds) in searches.items():
        candidates = []
        for round_number, (_, members) in enumerate(rounds):
            for position, (px, py) in enumerate(members):
                candidates.append({
                    "round": round_number,
                    "first": position == 0,
                    "fetch": sum(segment.fetch_cycles(px, py) for segment in segments),
                    "beats": 2 * len(segments),
                })
        lists[number] = {"candidates": candidates, "next": 0, "fetch_free": 0, "round_end": {}}
    if not any(entry["candidates"] for entry in lists.values()):
        return 0

    def ready_time(entry):
        candidates = entry["candidates"]
        index = entry["next"]
        candidate = candidates[index]
        start = entry["fetch_free"]
        if index >= QUEUE_CANDIDATES:
            start = max(start, candidates[index - QUEUE_CANDIDATES]["slot_end"])
        if candidate["first"] and candidate["round"] > 0:
            last_sad = entry["round_end"][candidate["round"] - 1]
            start = max(start, last_sad + LOOP_CYCLES - FETCH_TO_ROW)
        candidate["fetch_start"] = start
        return start + FETCH_TO_ROW + max(0, candidate["fetch"] - candidate["beats"])

    time = 0
    last_compare = 0
    while True:
        waiting = {}
        for number, entry in lists.items():
            if entry["next"] < len(entry["candidates"]):
                waiting[number] = ready_time(entry)
        if not waiting:
            break

        # Grant the slot
        number = min(waiting, key=lambda n: (waiting[n], n))
        entry = lists[number]
        candidate = entry["candidates"][entry["next"]]
        slot = max(time, waiting[number])
        candidate["slot_end"] = slot + candidate["beats"]
        entry["fetch_free"] = candidate["fetch_start"] + candidate["fetch"]
        last_cycle = candidate["slot_end"] - 1
        entry["round_end"][candidate["round"]] = last_cycle
        last_compare = max(last_compare, last_cycle + COMPARE_DELAY)
        entry["next"] += 1
        time = candidate["slot_end"]
    return last_compare


@dataclass
class BlockResult:
    block: Block
    vectors: list
    costs: list
    refined: list
    errors: list
    rounds: list
    schedule: int = 0

    @property
    def latency_estimate(self):
        return TEMPLATE_ASSEMBLY + self.schedule + RESULT_OUTPUT if self.schedule else 0

    def beats(self):
        beat0 = 0
        for number, (vx, vy) in enumerate(self.vectors):
            beat0 |= (vx & 0xFFFF) << (32 * number) | (vy & 0xFFFF) << (32 * number + 16)
        beat1 = self.costs[0] | self.costs[1] << 17
        for number in (0, 1):
            beat1 |= int(self.refined[number]) << (40 + number) | int(self.errors[number]) << (42 + number)
        beat1 |= self.block.tag << 56
        return beat0, beat1

    def counts(self, number):
        return [len(members) for _, members in self.rounds[number]] if self.rounds[number] else []


def run_epoch(command_beats, reference_beats, edge_beats):
    """Results of one stream between resets, in command order."""
    blocks = decode_commands(command_beats)
    snapshots = decode_edges(edge_beats)
    bands = decode_bands(reference_beats)
    results = []
    point = 0
    band_number = 0
    for block in blocks:
        result = BlockResult(block, list(block.vectors), [UNREFINED_COST] * 2, [False] * 2, [False] * 2, [None, None])
        if not block.searched:
            results.append(result)
            continue
        if point >= len(snapshots):
            raise ValueError(f"block {block.index} has no template point in the edge stream")
        above, left = template_of(snapshots[point], block)
        point += 1
        if (block.above and (above < 0).any()) or (block.left and (left < 0).any()):
            raise ValueError(f"block {block.index} reads edge samples that were never written")

        searches = {}
        for number in (0, 1):
            if not block.uses[number]:
                continue
            if band_number >= len(bands):
                raise ValueError(f"block {block.index} list {number} has no band in the reference stream")
            band = bands[band_number]
            band_number += 1
            if len(band) != block.band_lines():
                result.errors[number] = True
                continue
            segments = make_segments(block, band, above, left)
            found = search(segments, block.vectors[number], block.configuration)
            result.vectors[number] = found.vector
            result.costs[number] = found.cost
            result.refined[number] = True
            result.rounds[number] = found.rounds
            searches[number] = (segments, found.rounds)
        result.schedule = schedule(searches)
        results.append(result)
    return results


# Data field widths of the case files; an auxiliary word and a control word sit above the data
COMMAND_BITS = 64
REFERENCE_BITS = 260
EDGE_BITS = 68
RESULT_BITS = 64


def read_entries(path):
    entries = []
    with open(path) as file:
        for line in file:
            text = line.split("//")[0].strip()
            if text:
                entries.append(int(text, 16))
    return entries


def entry_kind(value, data_bits):
    return (value >> (data_bits + 32 + 30)) & 3


def split_epochs(entries, data_bits):
    epochs = [[]]
    for value in entries:
        kind = entry_kind(value, data_bits)
        if kind == ENTRY_BEAT:
            epochs[-1].append(value)
        elif kind == ENTRY_EPOCH_END:
            epochs.append([])
        else:
            break
    return epochs


def read_case(prefix):
    """Streams of a case, epoch by epoch: a list of (commands, reference, edges, expected beats)."""
    commands = split_epochs(read_entries(f"{prefix}_cmd.hex"), COMMAND_BITS)
    reference = split_epochs(read_entries(f"{prefix}_ref.hex"), REFERENCE_BITS)
    edges = split_epochs(read_entries(f"{prefix}_rec.hex"), EDGE_BITS)
    expected = split_epochs(read_entries(f"{prefix}_res.hex"), RESULT_BITS)
    epochs = []
    for number in range(len(commands)):
        epochs.append((
            [value & (1 << 64) - 1 for value in commands[number]],
            [(value & (1 << 256) - 1, bool(value >> 256 & 1)) for value in reference[number]],
            [(value & (1 << 64) - 1, bool(value >> 64 & 1)) for value in edges[number]],
            [value & (1 << 64) - 1 for value in expected[number]],
        ))
    return epochs


def report(results, epoch=0, out=sys.stdout):
    for result in results:
        block = result.block
        print(f"epoch {epoch} block {block.index} tag 0x{block.tag:02x} {block.describe()}", file=out)
        for number in (0, 1):
            vx, vy = result.vectors[number]
            counts = " ".join(str(count) for count in result.counts(number)) or "-"
            print(f"  list {number}: vector ({vx}, {vy}) cost {result.costs[number]} refined {int(result.refined[number])}"
                  f" error {int(result.errors[number])} candidates {counts}", file=out)
        if result.schedule:
            print(f"  schedule {result.schedule} cycles, latency estimate {result.latency_estimate} cycles", file=out)


def main():
    parser = argparse.ArgumentParser(description="Run a case through the reference model")
    parser.add_argument("case", help="case prefix, such as tests/cases/workload")
    arguments = parser.parse_args()

    mismatches = 0
    schedules = []
    for epoch, (commands, reference, edges, expected) in enumerate(read_case(arguments.case)):
        results = run_epoch(commands, reference, edges)
        report(results, epoch)
        schedules += [result.schedule for result in results if result.schedule]

        # Compare with the expected beats of the case
        computed = [beat for result in results for beat in result.beats()]
        if computed != expected:
            mismatches += 1
            print(f"epoch {epoch}: the case's expected beats differ from the model", file=sys.stderr)

    if schedules:
        print(f"schedule: mean {sum(schedules) / len(schedules):.1f} cycles, max {max(schedules)} cycles,"
              f" latency estimate max {max(schedules) + TEMPLATE_ASSEMBLY + RESULT_OUTPUT} cycles")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
