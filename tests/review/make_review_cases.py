#!/usr/bin/env python3
"""Search review cases"""

import math
import random
import sys
from pathlib import Path

# Interpolation phases
COEFFICIENTS = [(0, 64, 0, 0), (-4, 54, 16, -2), (-4, 36, 36, -4), (-2, 16, 54, -4)]

# Search rounds
DIAMOND = [(0, -8), (4, -4), (8, 0), (4, 4), (0, 8), (-4, 4), (-8, 0), (-4, -4)]
CROSS = [(0, -1), (1, 0), (0, 1), (-1, 0)]

COST_NONE = 131071
SIZES = {8: 0, 16: 1, 32: 2}

# CTU origin in the picture
CTU_X = 1024
CTU_Y = 512


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Picture:
    """Smooth synthetic luma defined at every integer position, with optional noise and a level count"""

    def __init__(self, seed, levels=256, noise=0):
        rng = random.Random(seed)
        self.waves = [(rng.uniform(0.05, 0.35), rng.uniform(0.05, 0.35), rng.uniform(0, 6.28), rng.uniform(20, 50))
                      for _ in range(4)]
        self.levels = levels
        self.noise = noise
        self.seed = seed

    def level(self, row, column):
        value = 128.0
        for fy, fx, phase, amplitude in self.waves:
            value += amplitude * math.sin(fy * row + fx * column + phase)
        return value

    def sample(self, row, column, shift_row=0.0, shift_column=0.0):
        value = self.level(row - shift_row, column - shift_column)
        if self.noise:
            value += (hash((self.seed, row, column)) % (2 * self.noise + 1)) - self.noise
        if self.levels < 256:
            step = 256 // self.levels
            value = step * round(value / step)
        return max(0, min(255, int(round(value))))


class Reference:
    """Reference picture of one list: the reconstructed picture moved by a true vector in samples"""

    def __init__(self, picture, true_x, true_y, flat=None):
        self.picture = picture
        self.true_x = true_x
        self.true_y = true_y
        self.flat = flat
        self.cache = {}

    def __call__(self, row, column):
        if self.flat is not None:
            return self.flat
        key = (row, column)
        if key not in self.cache:
            self.cache[key] = self.picture.sample(row, column, self.true_y, self.true_x)
        return self.cache[key]


def predict(reference, row, column, vector_x, vector_y):
    """Interpolated reference sample for the picture sample at (row, column) moved by a quarter-sample vector"""
    position_x = 4 * column + vector_x
    position_y = 4 * row + vector_y
    integer_x, fraction_x = position_x >> 2, position_x & 3
    integer_y, fraction_y = position_y >> 2, position_y & 3
    total = 0
    for i in range(4):
        for k in range(4):
            total += (COEFFICIENTS[fraction_y][i] * COEFFICIENTS[fraction_x][k]
                      * reference(integer_y + i - 1, integer_x + k - 1))
    return max(0, min(255, (total + 2048) >> 12))


class Block:
    def __init__(self, tag, x, y, width, height, uses, above, left, vectors, weight, rounds, finest):
        self.tag = tag
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.uses = uses
        self.above = above
        self.left = left
        self.vectors = vectors
        self.weight = weight
        self.rounds = rounds
        self.finest = finest
        self.references = [None, None]
        self.template = {}
        self.ties = 0
        self.skipped = 0
        self.visits = [0, 0]
        self.reach = 0
        self.costs = [[], []]

    @property
    def searched(self):
        return (self.above or self.left) and any(self.uses)

    def template_points(self):
        points = []
        if self.above:
            for r in range(4):
                for c in range(self.width):
                    points.append((CTU_Y + self.y - 4 + r, CTU_X + self.x + c))
        if self.left:
            for q in range(4):
                for row in range(self.height):
                    points.append((CTU_Y + self.y + row, CTU_X + self.x - 4 + q))
        return points

    def cost(self, list_index, start, offset):
        reference = self.references[list_index]
        vector_x = start[0] + offset[0]
        vector_y = start[1] + offset[1]
        total = 0
        for row, column in self.template_points():
            total += abs(self.template[(row, column)] - predict(reference, row, column, vector_x, vector_y))
        return total + self.weight * (abs(offset[0]) + abs(offset[1]))

    def search(self, list_index):
        vx, vy = self.vectors[list_index]
        start = (vx & ~3, vy & ~3)
        visited = {(0, 0)}
        self.visits[list_index] = 1
        best = (0, 0)
        best_cost = self.cost(list_index, start, best)
        self.costs[list_index] = [(best, best_cost)]
        plan = []
        for _ in range(self.rounds):
            plan.append(DIAMOND)
        plan.append([(4 * dx, 4 * dy) for dx, dy in CROSS])
        if self.finest >= 1:
            plan.append([(2 * dx, 2 * dy) for dx, dy in CROSS])
        if self.finest == 2:
            plan.append(CROSS)
        centre = (0, 0)
        diamonds = 0
        for offsets in plan:
            if offsets is DIAMOND:
                diamonds += 1
                if diamonds == 2 and centre == (0, 0):
                    continue
            for dx, dy in offsets:
                position = (centre[0] + dx, centre[1] + dy)
                if position in visited:
                    continue
                if not all(-32768 <= s + p <= 32767 for s, p in zip(start, position)):
                    self.skipped += 1
                    continue
                visited.add(position)
                self.visits[list_index] += 1
                cost = self.cost(list_index, start, position)
                self.costs[list_index].append((position, cost))
                if cost == best_cost:
                    self.ties += 1
                if cost < best_cost:
                    best, best_cost = position, cost
            centre = best
        self.reach = max(self.reach, abs(best[0]), abs(best[1]))
        return (signed16(start[0] + best[0]), signed16(start[1] + best[1])), best_cost


class Case:
    """Port streams of one case: command beats, edge beats, reference lines, expected result beats"""

    def __init__(self):
        self.command = []
        self.edge = []
        self.band = []
        self.result = []
        self.blocks = []
        self.visits = [[], []]
        self.costs = [[], []]

    def configure(self, weight, rounds, finest):
        self.command.append((2 << 60) | (finest << 6) | (rounds << 4) | weight)

    def add(self, block, recon, band_error=None):
        header = ((1 << 60) | (block.tag << 52) | (block.x << 40) | (block.y << 32) | (SIZES[block.width] << 30)
                  | (SIZES[block.height] << 28) | (block.uses[0] << 27) | (block.uses[1] << 26)
                  | (block.above << 25) | (block.left << 24))
        vectors = 0
        for index, (vx, vy) in enumerate(block.vectors):
            vectors |= ((vx & 0xFFFF) | ((vy & 0xFFFF) << 16)) << (32 * index)
        self.command += [header, vectors]
        self.blocks.append(block)

        # Edges and template point
        if block.searched:
            if block.above:
                words = block.width // 8
                self.edge.append((0, (1 << 60) | (block.x << 48) | ((words & 31) << 32)))
                for r in range(4):
                    for k in range(words):
                        word = 0
                        for i in range(8):
                            row, column = CTU_Y + block.y - 4 + r, CTU_X + block.x + 8 * k + i
                            word |= recon.sample(row, column) << (8 * i)
                        self.edge.append((int(r == 3 and k == words - 1), word))
            if block.left:
                words = block.height // 8
                self.edge.append((0, (2 << 60) | (block.y << 40) | ((words & 31) << 32)))
                for q in range(4):
                    for k in range(words):
                        word = 0
                        for i in range(8):
                            row, column = CTU_Y + block.y + 8 * k + i, CTU_X + block.x - 4 + q
                            word |= recon.sample(row, column) << (8 * i)
                        self.edge.append((int(q == 3 and k == words - 1), word))
            self.edge.append((1, 3 << 60))
            for row, column in block.template_points():
                block.template[(row, column)] = recon.sample(row, column)

        # Bands, list 0 first
        refined = [False, False]
        errors = [False, False]
        found = list(block.vectors)
        costs = [COST_NONE, COST_NONE]
        for list_index in range(2):
            if not (block.searched and block.uses[list_index]):
                continue
            lines = self.band_lines(block, list_index)
            if band_error == list_index:
                lines = lines[:-1]
                errors[list_index] = True
            for number, line in enumerate(lines):
                self.band.append((int(number == len(lines) - 1), line))
            if not errors[list_index]:
                refined[list_index] = True
                found[list_index], costs[list_index] = block.search(list_index)
                self.visits[list_index].append(block.visits[list_index])
                self.costs[list_index] += block.costs[list_index]

        beat0 = 0
        for index, (vx, vy) in enumerate(found):
            beat0 |= ((vx & 0xFFFF) | ((vy & 0xFFFF) << 16)) << (32 * index)
        beat1 = (costs[0] | (costs[1] << 17) | (refined[0] << 40) | (refined[1] << 41) | (errors[0] << 42)
                 | (errors[1] << 43) | (block.tag << 56))
        self.result += [beat0, beat1]

    @staticmethod
    def band_lines(block, list_index):
        reference = block.references[list_index]
        vx, vy = block.vectors[list_index]
        x0, y0 = CTU_X + block.x, CTU_Y + block.y
        lines = []
        if block.above:
            for s in range(block.width // 16 if block.width == 32 else 1):
                for l in range(19):
                    line = 0
                    for j in range(32):
                        line |= reference(y0 + (vy >> 2) - 11 + l, x0 + (vx >> 2) + 16 * s - 7 + j) << (8 * j)
                    lines.append(line)
        if block.left:
            for t in range(block.height // 16 if block.height == 32 else 1):
                for l in range(19):
                    line = 0
                    for j in range(32):
                        line |= reference(y0 + (vy >> 2) + 16 * t - 7 + j, x0 + (vx >> 2) - 11 + l) << (8 * j)
                    lines.append(line)
        return lines

    def write(self, folder, name):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / f"{name}_cmd.hex", "w") as handle:
            handle.writelines(f"{beat:016x}\n" for beat in self.command)
        with open(folder / f"{name}_rec.hex", "w") as handle:
            handle.writelines(f"{last:01x}{beat:016x}\n" for last, beat in self.edge)
        with open(folder / f"{name}_ref.hex", "w") as handle:
            handle.writelines(f"{last:01x}{beat:064x}\n" for last, beat in self.band)
        with open(folder / f"{name}_res.hex", "w") as handle:
            handle.writelines(f"{beat:016x}\n" for beat in self.result)
        for list_index in range(2):
            with open(folder / f"{name}_visits{list_index}.hex", "w") as handle:
                handle.writelines(f"{count:02x}\n" for count in self.visits[list_index])
            with open(folder / f"{name}_costs{list_index}.hex", "w") as handle:
                handle.writelines(f"{(x & 63) << 23 | (y & 63) << 17 | cost:08x}\n"
                                  for (x, y), cost in self.costs[list_index])
        with open(folder / f"{name}_count.hex", "w") as handle:
            handle.write(f"{len(self.command):08x}\n{len(self.edge):08x}\n{len(self.band):08x}\n"
                         f"{len(self.result):08x}\n{len(self.visits[0]):08x}\n{len(self.visits[1]):08x}\n"
                         f"{len(self.costs[0]):08x}\n{len(self.costs[1]):08x}\n")


def block_of(rng, tag, case_config, width=16, height=16, uses=(1, 1), above=1, left=1, vectors=None,
             truth=None, recon=None, flat=None):
    weight, rounds, finest = case_config
    x = rng.randrange(0, 256 - width, 8)
    y = rng.randrange(8, 256 - height, 8)
    if vectors is None:
        vectors = [(rng.randrange(-400, 400), rng.randrange(-400, 400)) for _ in range(2)]
    block = Block(tag, x, y, width, height, uses, above, left, vectors, weight, rounds, finest)
    for list_index in range(2):
        vx, vy = vectors[list_index]
        start_x, start_y = vx & ~3, vy & ~3
        if truth is None:
            true_x, true_y = rng.randrange(-20, 21), rng.randrange(-20, 21)
        else:
            true_x, true_y = truth[list_index]
        block.references[list_index] = Reference(recon, (start_x + true_x) / 4.0, (start_y + true_y) / 4.0,
                                                 flat=None if flat is None else flat[list_index])
    return block


def edge_case(rng, recon):
    """Vectors next to both ends of the 16-bit range, with the truth beyond the reach on that side"""
    case = Case()
    config = (2, 2, 2)
    case.configure(*config)
    tag = 0
    for near in (32767, 32766, 32765, 32764, 32763, 32760, 32756, 32752, 32748, 32744):
        for side in (1, -1):
            vx = near if side > 0 else -near - 1
            vy = rng.randrange(-100, 100)
            truth = [(side * 26, 0), (0, side * 26)]
            vectors = [(vx, vy), (vy, vx)]
            block = block_of(rng, tag, config, vectors=vectors, truth=truth, recon=recon)
            case.add(block, recon)
            tag += 1

    # Blocks at the CTU's last columns and rows, whose template wraps at 256
    for x, y, width, height in ((248, 0, 16, 16), (240, 96, 32, 8), (0, 248, 16, 16), (64, 240, 8, 32),
                                (248, 248, 32, 32), (0, 0, 8, 8)):
        block = block_of(rng, tag, config, width=width, height=height, recon=recon)
        block.x, block.y = x, y
        case.add(block, recon)
        tag += 1
    return case


def phases_case(rng, recon):
    """Quarter-sample truths at every phase on both axes, every size and part"""
    case = Case()
    tag = 0
    for weight, rounds, finest in ((0, 2, 2), (4, 2, 2), (15, 2, 2)):
        case.configure(weight, rounds, finest)
        for fraction_x in range(4):
            for fraction_y in range(4):
                width = (8, 16, 32)[(fraction_x + tag) % 3]
                height = (8, 16, 32)[(fraction_y + 2 * tag) % 3]
                above, left = ((1, 1), (1, 0), (0, 1))[tag % 3]
                truth = [(rng.randrange(-5, 5) * 4 + fraction_x, rng.randrange(-5, 5) * 4 + fraction_y),
                         (rng.randrange(-5, 5) * 4 + fraction_y, rng.randrange(-5, 5) * 4 + fraction_x)]
                block = block_of(rng, tag & 255, (weight, rounds, finest), width=width, height=height,
                                 above=above, left=left, truth=truth, recon=recon)
                case.add(block, recon)
                tag += 1
    return case


def ranges_case(rng, recon):
    """Every rounds and finest setting, including the smallest and the largest search"""
    case = Case()
    tag = 0
    for rounds in (0, 1, 2, 3):
        for finest in (0, 1, 2, 3):
            config = (rng.randrange(16), min(rounds, 2), min(finest, 2))
            case.command.append((2 << 60) | (finest << 6) | (rounds << 4) | config[0])
            for size in (8, 32):
                truth = [(rng.randrange(-23, 24), rng.randrange(-23, 24)) for _ in range(2)]
                block = block_of(rng, tag, config, width=size, height=size, truth=truth, recon=recon)
                case.add(block, recon)
                tag += 1
    return case


def ties_case(rng):
    """Pictures of few levels and flat references, so that equal costs meet inside rounds"""
    case = Case()
    tag = 0
    coarse = Picture(rng.randrange(1 << 30), levels=4)
    case.configure(0, 2, 2)
    for _ in range(6):
        block = block_of(rng, tag, (0, 2, 2), recon=coarse, flat=[rng.randrange(256), rng.randrange(256)])
        case.add(block, coarse)
        tag += 1
    for weight in (0, 1):
        case.configure(weight, 2, 2)
        for _ in range(40):
            truth = [(rng.randrange(-12, 13), rng.randrange(-12, 13)) for _ in range(2)]
            block = block_of(rng, tag & 255, (weight, 2, 2), width=rng.choice((8, 16)), height=rng.choice((8, 16)),
                             truth=truth, recon=coarse)
            case.add(block, coarse)
            tag += 1
    return case


def stream_case(rng, recon, count=24, errors=False):
    """Back-to-back blocks of every kind, used with stalls on every port and with a reset"""
    case = Case()
    tag = 0
    weight, rounds, finest = 4, 2, 2
    for _ in range(count):
        if rng.random() < 0.2:
            weight, rounds, finest = rng.randrange(16), rng.randrange(4), rng.randrange(4)
            case.configure(weight, rounds, finest)
            rounds, finest = min(rounds, 2), min(finest, 2)
        uses = rng.choice(((1, 1), (1, 1), (1, 0), (0, 1), (0, 0)))
        above, left = rng.choice(((1, 1), (1, 1), (1, 0), (0, 1), (0, 0)))
        truth = [(rng.randrange(-23, 24), rng.randrange(-23, 24)) for _ in range(2)]
        block = block_of(rng, tag & 255, (weight, rounds, finest), width=rng.choice((8, 16, 32)),
                         height=rng.choice((8, 16, 32)), uses=uses, above=above, left=left, truth=truth,
                         recon=recon)
        error = None
        if errors and block.searched and rng.random() < 0.15:
            error = rng.choice([index for index in range(2) if uses[index]])
        case.add(block, recon, band_error=error)
        tag += 1
    return case


# Expected results follow the search and interpolation rules of the interface document, computed here apart
# from the unit's reference model so that the review stays independent of it
def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/review/cases")
    rng = random.Random(20261225)
    recon = Picture(11)
    cases = {
        "edge": edge_case(rng, recon),
        "phases": phases_case(rng, recon),
        "ranges": ranges_case(rng, recon),
        "ties": ties_case(rng),
        "stream": stream_case(rng, recon, 24, errors=True),
        "reset_a": stream_case(rng, recon, 6),
        "reset_b": stream_case(rng, recon, 6),
    }
    for name, case in cases.items():
        case.write(folder, name)
        ties = sum(block.ties for block in case.blocks)
        skipped = sum(block.skipped for block in case.blocks)
        reach = max(block.reach for block in case.blocks)
        phases = {(x & 3, y & 3) for costs in case.costs for (x, y), _ in costs}
        fractions = {(vector & 3) for beat in case.result[0::2] for vector in
                     ((beat >> 0) & 0xFFFF, (beat >> 16) & 0xFFFF, (beat >> 32) & 0xFFFF, (beat >> 48) & 0xFFFF)}
        print(f"case {name}: {len(case.blocks)} blocks, {len(case.result) // 2} results, {len(case.band)} band lines, "
              f"{len(case.edge)} edge beats, {ties} equal costs, {skipped} positions out of range, "
              f"best offsets up to {reach}, result fractions {sorted(fractions)}, "
              f"{sum(len(costs) for costs in case.costs)} positions costed at {len(phases)} of 16 phase pairs")


if __name__ == "__main__":
    main()
