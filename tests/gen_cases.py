#!/usr/bin/env python3
# Rankweil-IME test case generator

import argparse
import dataclasses
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ime_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
MASK64 = (1 << 64) - 1
PLAN_MAGIC = 0x494D4531
FULL_RATE = 256

# A reset follows the acceptance of the reference word or command word at the given index
# of the period's stream. The bench offers that command word only after the given number of
# results, so that the reset meets a search in progress.
TRIGGER_NONE = 0
TRIGGER_REFERENCE_WORD = 1
TRIGGER_COMMAND_WORD = 2

# A hold keeps back the current-pixel word at the given index until the given number of
# results has been taken. The plan lists the holds from this word on.
HOLD_BASE = 64
MAX_HOLDS = 32


class Random:
    """Splitmix64, so that the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, count):
        return self.next() % count

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def choice(self, items):
        return items[self.below(len(items))]


# Pictures

class Picture:
    def __init__(self, width, height, fill=0):
        self.width = width
        self.height = height
        self.pixels = [[fill] * width for _ in range(height)]

    def at(self, x, y):
        x = min(max(x, 0), self.width - 1)
        y = min(max(y, 0), self.height - 1)
        return self.pixels[y][x]

    def put(self, x, y, value):
        if not (0 <= x < self.width and 0 <= y < self.height):
            raise IndexError(f"pixel ({x},{y}) outside the picture")
        self.pixels[y][x] = min(max(value, 0), 255)


def smooth_texture(rng, width, height, spacing=16, detail=4, noise=3):
    """Value noise at two scales plus fine noise."""
    picture = Picture(width, height)
    layers = []
    for step, amplitude in ((spacing, 150), (detail, 60)):
        columns = width // step + 3
        rows = height // step + 3
        grid = [[rng.below(amplitude) for _ in range(columns)] for _ in range(rows)]
        layers.append((step, grid))
    for y in range(height):
        for x in range(width):
            value = 20
            for step, grid in layers:
                cell_x, fraction_x = divmod(x, step)
                cell_y, fraction_y = divmod(y, step)
                top = grid[cell_y][cell_x] * (step - fraction_x) + grid[cell_y][cell_x + 1] * fraction_x
                bottom = grid[cell_y + 1][cell_x] * (step - fraction_x) + grid[cell_y + 1][cell_x + 1] * fraction_x
                value += (top * (step - fraction_y) + bottom * fraction_y) // (step * step)
            value += rng.between(-noise, noise)
            picture.put(x, y, value)
    return picture


def random_texture(rng, width, height, low=0, high=255):
    picture = Picture(width, height)
    for y in range(height):
        for x in range(width):
            picture.pixels[y][x] = rng.between(low, high)
    return picture


# Frames and superblocks

@dataclasses.dataclass
class Frame:
    width: int
    height: int
    reference: Picture
    current: Picture

    @property
    def last_column(self):
        return self.width // 16 - 1

    @property
    def block_columns(self):
        return self.width // 16

    @property
    def block_rows(self):
        return self.height // 16


@dataclasses.dataclass
class Superblock:
    frame: Frame
    sb_x: int
    sb_y: int
    row_start: bool
    rows: int
    columns: int
    global_vector: tuple = (0, 0)
    temporals: list = dataclasses.field(default_factory=list)
    inserts: dict = dataclasses.field(default_factory=dict)

    def blocks(self):
        return [(row, column) for row in range(self.rows + 1) for column in range(self.columns + 1)]


def padded_picture(rng, width, height):
    """A current picture whose pixels outside the frame are noise."""
    return random_texture(rng, (width + 63) // 64 * 64, (height + 63) // 64 * 64)


def frame_superblocks(frame):
    superblocks = []
    for sb_y in range((frame.height + 63) // 64):
        for sb_x in range((frame.width + 63) // 64):
            rows = min(3, (frame.height - 64 * sb_y) // 16 - 1)
            columns = min(3, (frame.width - 64 * sb_x) // 16 - 1)
            superblock = Superblock(frame, sb_x, sb_y, sb_x == 0, rows, columns)
            superblock.temporals = [((0, 0), (0, 0), (0, 0)) for _ in superblock.blocks()]
            superblocks.append(superblock)
    return superblocks


def apply_motion(rng, frame, motion, noise=2):
    """Fills the current picture from the reference moved by each block's vector."""
    for block_y in range(frame.block_rows):
        for block_x in range(frame.block_columns):
            vector = motion[(block_x, block_y)]
            for y in range(16 * block_y, 16 * block_y + 16):
                for x in range(16 * block_x, 16 * block_x + 16):
                    value = frame.reference.at(x + vector[0], y + vector[1])
                    frame.current.put(x, y, value + rng.between(-noise, noise))


def set_temporals(rng, superblocks, previous, error):
    """Takes the previous frame's vectors of each block and its right and lower neighbours."""
    for superblock in superblocks:
        packets = []
        for row, column in superblock.blocks():
            block_x = 4 * superblock.sb_x + column
            block_y = 4 * superblock.sb_y + row
            vectors = []
            for offset_x, offset_y in ((0, 0), (1, 0), (0, 1)):
                base = previous.get((block_x + offset_x, block_y + offset_y), (0, 0))
                vectors.append((base[0] + rng.between(-error, error), base[1] + rng.between(-error, error)))
            packets.append(tuple(vectors))
        superblock.temporals = packets


# Streams

def stripe_words(frame, left, top):
    words = []
    for line in range(128):
        for word in range(4):
            pixels = [frame.reference.at(left + 16 * word + position, top + line) for position in range(16)]
            words.append((len(words) == 0, model.pack_pixels(pixels)))
    return words


def current_words(frame, sb_x, sb_y):
    words = []
    for line in range(64):
        for word in range(4):
            x = 64 * sb_x + 16 * word
            pixels = frame.current.pixels[64 * sb_y + line][x:x + 16]
            words.append((len(words) == 0, model.pack_pixels(pixels)))
    return words


def build_streams(superblocks):
    commands = []
    references = []
    currents = []
    for superblock in superblocks:
        x = 64 * superblock.sb_x
        y = 64 * superblock.sb_y
        commands += superblock.inserts.get("header", [])
        commands.append(model.header_word(superblock.sb_x, superblock.sb_y, superblock.row_start,
                                          superblock.rows, superblock.columns, superblock.global_vector))
        for index, packet in enumerate(superblock.temporals):
            commands += superblock.inserts.get(index, [])
            commands += model.temporal_words(*packet)
        commands += superblock.inserts.get(len(superblock.temporals), [])
        if superblock.row_start:
            references += stripe_words(superblock.frame, x - 32, y - 32)
        references += stripe_words(superblock.frame, x + 32, y - 32)
        currents += current_words(superblock.frame, superblock.sb_x, superblock.sb_y)
    return commands, references, currents


# Cases

@dataclasses.dataclass
class Period:
    commands: list
    references: list
    currents: list
    trigger: int = TRIGGER_NONE
    trigger_value: int = 0
    trigger_results: int = 0


@dataclasses.dataclass
class Case:
    name: str
    title: str
    seed: int
    periods: list
    reference_rate: int = FULL_RATE
    current_rate: int = FULL_RATE
    command_rate: int = FULL_RATE
    result_rate: int = FULL_RATE
    figure: bool = False
    test_mode: bool = False
    watchdog: int = 4000
    holds: list = dataclasses.field(default_factory=list)
    results: list = None
    traces: list = None
    goals: object = None
    expectations: dict = None

    def evaluate(self):
        self.traces = []
        periods = [(period.commands, period.references, period.currents) for period in self.periods]
        self.results = model.run_periods(periods, self.traces)
        return self.results

    def files(self):
        note = (f"// Generated by tests/gen_cases.py, case {self.name} ({self.title}), "
                f"seed {self.seed:#x}. Do not edit.\n")

        # Format the streams
        commands = [word for period in self.periods for word in period.commands]
        references = [word for period in self.periods for word in period.references]
        currents = [word for period in self.periods for word in period.currents]
        results = [result.pack() for period in self.results for result in period]
        texts = {
            "commands.hex": hex_text(note, [f"{word:016x}" for word in commands]),
            "references.hex": hex_text(note, [f"{int(first)}{data:032x}" for first, data in references]),
            "currents.hex": hex_text(note, [f"{int(first)}{data:032x}" for first, data in currents]),
            "results.hex": hex_text(note, [f"{word:016x}" for word in results]),
        }

        # Format the plan
        blocks = max(1, len(results))
        plan = [PLAN_MAGIC, len(self.periods), self.reference_rate, self.current_rate,
                self.command_rate, self.result_rate, self.seed & 0xFFFFFFFF or 1, int(self.figure),
                self.watchdog, 400 * blocks + 20000 * len(self.periods),
                checksum(commands), checksum((first << 128) | data for first, data in references),
                checksum((first << 128) | data for first, data in currents), checksum(results),
                int(self.test_mode), len(self.holds)]
        ends = [0, 0, 0, 0]
        for period, period_results in zip(self.periods, self.results):
            ends[0] += len(period.commands)
            ends[1] += len(period.references)
            ends[2] += len(period.currents)
            ends[3] += len(period_results)
            plan += ends + [period.trigger, period.trigger_value, period.trigger_results, 0]
        if self.holds:
            if len(self.holds) > MAX_HOLDS:
                raise SystemExit(f"{self.name}: more than {MAX_HOLDS} holds")
            plan += [0] * (HOLD_BASE - len(plan))
            plan += [value for hold in self.holds for value in hold]
        texts["plan.hex"] = hex_text(note, [f"{word:08x}" for word in plan])
        return texts


def checksum(words):
    """Sum of the 32-bit pieces of every word, which the bench repeats to detect a missing file."""
    total = 0
    for word in words:
        while word:
            total += word & 0xFFFFFFFF
            word >>= 32
    return total & 0xFFFFFFFF


def hex_text(note, lines):
    return note + "\n".join(lines) + "\n"


def single_period(superblocks):
    return [Period(*build_streams(superblocks))]


def configure(superblock, scale, last_column, position="header"):
    superblock.inserts.setdefault(position, []).append(model.config_word(scale, last_column))


# Case summaries

def summary(case):
    traces = case.traces
    steps = [len(trace.steps) for trace in traces]
    histogram = [steps.count(count) for count in range(model.MAX_STEPS + 1)]
    winners = [0] * len(model.PREDICTOR_NAMES)
    for trace in traces:
        winners[trace.winner] += 1
    endings = {}
    for trace in traces:
        endings[trace.ending] = endings.get(trace.ending, 0) + 1
    mean = sum(steps) / max(1, len(steps))
    return (f"{len(traces)} blocks, mean steps {mean:.2f}, steps {histogram}, "
            f"winners {winners}, endings {endings}")


# Moving content

def moving_frame(rng, width, height, block_motion, error=4):
    """A smooth reference and a current picture moved by block_motion for each block."""
    reference = smooth_texture(rng, width, height)
    frame = Frame(width, height, reference, padded_picture(rng, width, height))
    superblocks = frame_superblocks(frame)
    motion = {}
    for superblock in superblocks:
        base = (rng.between(-20, 20), rng.between(-12, 12))
        superblock.global_vector = (base[0] + rng.between(-3, 3), base[1] + rng.between(-3, 3))
        for row, column in superblock.blocks():
            block = (4 * superblock.sb_x + column, 4 * superblock.sb_y + row)
            motion[block] = block_motion(superblock, base, row, column, motion)
    apply_motion(rng, frame, motion)
    set_temporals(rng, superblocks, motion, error)
    return frame, superblocks


def near_base(rng, deviation=4):
    def block_motion(superblock, base, row, column, motion):
        return base[0] + rng.between(-deviation, deviation), base[1] + rng.between(-deviation, deviation)
    return block_motion


def continuous(rng, deviation=4):
    """Moves half the blocks of block column 0 with their left neighbour in the previous superblock."""
    def block_motion(superblock, base, row, column, motion):
        if column == 0 and not superblock.row_start and rng.chance(1, 2):
            return motion[(4 * superblock.sb_x - 1, 4 * superblock.sb_y + row)]
        return base[0] + rng.between(-deviation, deviation), base[1] + rng.between(-deviation, deviation)
    return block_motion


def left_goals(case):
    """Counts blocks of block column 0 that only the previous superblock's column 3 finds."""
    found = 0
    for trace in case.traces:
        if trace.column != 0 or trace.header.row_start or trace.winner != 1:
            continue
        vector = trace.predictors[1][0]
        found += sum(other == vector for other, sad in trace.predictors) == 1
    require(case, found >= 8, f"{found} blocks of block column 0 found by the left predictor alone")
    return f"{found} blocks of block column 0 found by the left predictor alone"


# Sustained workload

def case_workload():
    rng = Random(0x1001)
    frame, superblocks = moving_frame(rng, 384, 128, continuous(rng))
    configure(superblocks[0], 1, frame.last_column)
    case = Case("workload", "sustained workload", 0x1001, single_period(superblocks), figure=True)
    case.goals = left_goals
    return case


# Clamping

EXTREMES = (-2048, 2047, -2047, 2046, -1024, 1023, -129, 128)


def edge_value(rng, position, beyond):
    low, high = model.window_range(position)
    if rng.chance(1, 2):
        return low - rng.between(0, beyond)
    return high + rng.between(0, beyond)


def clamp_vector(rng, row, column):
    """A vector at, next to or far beyond the window edges of a block, or a 12-bit extreme."""
    choice = rng.below(4)
    if choice == 0:
        return rng.choice(EXTREMES), rng.choice(EXTREMES)
    if choice == 1:
        low, high = model.window_range(column)
        return rng.choice((low - 1, low, low + 1, high - 1, high, high + 1)), rng.between(-8, 8)
    if choice == 2:
        low, high = model.window_range(row)
        return rng.between(-8, 8), rng.choice((low - 1, low, low + 1, high - 1, high, high + 1))
    return edge_value(rng, column, 2), edge_value(rng, row, 2)


def case_clamp():
    rng = Random(0x2002)

    def block_motion(superblock, base, row, column, motion):
        side = rng.below(3)
        if side == 0:
            return edge_value(rng, column, 6), rng.between(-10, 10)
        if side == 1:
            return rng.between(-10, 10), edge_value(rng, row, 6)
        return edge_value(rng, column, 6), edge_value(rng, row, 6)

    frame, superblocks = moving_frame(rng, 256, 128, block_motion)
    for superblock in superblocks:
        superblock.global_vector = rng.choice(((-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)))
        packets = []
        for (row, column), packet in zip(superblock.blocks(), superblock.temporals):
            vectors = list(packet)
            for index in range(3):
                if rng.chance(2, 3):
                    vectors[index] = clamp_vector(rng, row, column)
            packets.append(tuple(vectors))
        superblock.temporals = packets
    configure(superblocks[0], 0, frame.last_column)
    return Case("clamp", "clamping at the window edges and 12-bit extremes", 0x2002, single_period(superblocks))


# Ties

TIE_DOTS = (
    (),
    ((0, 0),),
    ((15, 15),),
    ((15, 0),),
    ((0, 15),),
    ((7, 0), (7, 15), (0, 7), (15, 7)),
)


def case_ties():
    """Flat pictures where chosen blocks find a patch, some with dots that make diamond points tie."""
    rng = Random(0x3003)
    width, height = 192, 128
    reference = Picture(width, height, 120)
    current = padded_picture(rng, width, height)
    for y in range(height):
        for x in range(width):
            current.pixels[y][x] = 100
    frame = Frame(width, height, reference, current)
    superblocks = frame_superblocks(frame)

    # Lay a patch under every other block
    kinds = {}
    for block_y in range(frame.block_rows):
        for block_x in range(frame.block_columns):
            if (block_x + block_y) % 2:
                continue
            kind = len(kinds) % (len(TIE_DOTS) + 2)
            offset = (5 if 2 * block_x < frame.block_columns else -5, 7 if 2 * block_y < frame.block_rows else -7)
            kinds[(block_x, block_y)] = kind, offset
            left = 16 * block_x + offset[0]
            top = 16 * block_y + offset[1]
            if kind == len(TIE_DOTS) + 1:
                for y in range(16 * block_y, 16 * block_y + 16):
                    for x in range(16 * block_x, 16 * block_x + 16):
                        reference.put(x, y, 100)
                continue
            margin = 6 if kind == len(TIE_DOTS) else 1
            for y in range(top - margin, top + 16 + margin):
                for x in range(left - margin, left + 16 + margin):
                    reference.put(x, y, 100)
            for dot_x, dot_y in TIE_DOTS[kind] if kind < len(TIE_DOTS) else ():
                reference.put(left + dot_x, top + dot_y, 140)

    # Point the temporal vectors at the patches
    for superblock in superblocks:
        superblock.global_vector = (rng.between(-24, 24), rng.between(-24, 24))
        packets = []
        for row, column in superblock.blocks():
            kind, offset = kinds.get((4 * superblock.sb_x + column, 4 * superblock.sb_y + row), (None, None))
            vectors = [(rng.between(-20, 20), rng.between(-20, 20)) for _ in range(3)]
            if kind is not None and kind < len(TIE_DOTS):
                vectors[0] = offset
            if kind == 0:
                vectors[1] = (offset[0] + 3, offset[1] - 2)
                vectors[2] = (offset[0] - 4, offset[1] + 1)
            packets.append(tuple(vectors))
        superblock.temporals = packets
    configure(superblocks[0], 0, frame.last_column)

    # Follow with a frame of predictors that share one component with a listed one
    sharing, targets = sharing_superblocks(rng)
    case = Case("ties", "ties among predictors and diamond points", 0x3003,
                single_period(superblocks + sharing))
    case.expectations = {"sharing": (sharing, targets)}
    case.goals = tie_goals
    return case


def tie_goals(case):
    predictor_ties = 0
    point_ties = 0
    center_ties = 0
    for trace in case.traces:
        best = trace.predictors[trace.winner][1]
        tied = {vector for vector, sad in trace.predictors if sad == best}
        predictor_ties += len(tied) > 1
        for center, center_sad, points, chosen in trace.steps:
            sads = [sad for point, sad in points if sad is not None]
            if sads and min(sads) == center_sad:
                center_ties += 1
            if sads and min(sads) < center_sad and sads.count(min(sads)) > 1:
                point_ties += 1
    require(case, predictor_ties >= 20, f"{predictor_ties} blocks with tied predictors")
    require(case, point_ties >= 5, f"{point_ties} steps with tied points")
    require(case, center_ties >= 20, f"{center_ties} steps where a point ties the center")
    return (f"predictor ties {predictor_ties}, point ties {point_ties}, center ties {center_ties}, "
            f"{sharing_goals(case)}")


def require(case, condition, text):
    if not condition:
        raise SystemExit(f"{case.name}: goal missed, {text}")


# Each target block is won by the predictor that follows listed entry i and shares its x
# (component 0) or its y (component 1). In block row 0 of the top superblock row every
# spatial predictor is the zero vector, so the listed entries there are the zero vector and
# then the temporal and global ones. In block row 2 they are zero, left, top, top-right and
# median, then the temporal and global ones.
SHARING_TARGETS = (
    ((0, 0, 0), (0, 2, 3), (2, 1, 4), (2, 2, 5)),
    ((0, 0, 1), (0, 2, 2), (2, 1, 6), (2, 2, 7)),
)
SPACER_BLOCKS = ((0, 1), (0, 3))


def far_from(vector, others, distance=2):
    return all(abs(vector[0] - other[0]) + abs(vector[1] - other[1]) >= distance for other in others)


def fresh_vector(rng, avoid, reach=14):
    """A vector at least two pixels from every vector to avoid."""
    while True:
        vector = (rng.between(-reach, reach), rng.between(-reach, reach))
        if far_from(vector, avoid):
            return vector


def sharing_superblocks(rng):
    """A 256 by 64 frame of random texture, in which each target sits beside one listed entry.

    Every other block is found by its collocated vector, or by the zero vector for the spacers
    of block row 0, so that the spatial predictors of the targets are known in advance.
    """
    width, height = 256, 64
    frame = Frame(width, height, random_texture(rng, width, height), padded_picture(rng, width, height))
    superblocks = frame_superblocks(frame)
    motion = {}
    targets = {}
    for superblock in superblocks:
        component = superblock.sb_x // 2
        plan = {(row, column): entry for row, column, entry in SHARING_TARGETS[superblock.sb_x % 2]}
        placed = None
        while placed is None:
            placed = place_targets(rng, superblock, plan, component)
        local, packets, global_vector = placed

        # Find every other block by its collocated vector
        superblock.global_vector = global_vector or fresh_vector(rng, list(local.values()))
        temporals = []
        for row, column in superblock.blocks():
            vector = local[(row, column)]
            if (row, column) in packets:
                entry, slot, packet = packets[(row, column)]
                targets[(superblock.sb_x, 4 * row + column)] = (component, entry, vector, slot)
                temporals.append(packet)
            else:
                temporals.append((vector, fresh_vector(rng, [vector]), fresh_vector(rng, [vector])))
            motion[(4 * superblock.sb_x + column, row)] = vector
        superblock.temporals = temporals
    apply_motion(rng, frame, motion)
    configure(superblocks[0], 0, frame.last_column)
    return superblocks, targets


def place_targets(rng, superblock, plan, component):
    """Draws support motions and target predictors, or returns None when the spatial ones repeat."""
    local = {}
    for row, column in superblock.blocks():
        if (row, column) in SPACER_BLOCKS:
            local[(row, column)] = (0, 0)
        elif (row, column) not in plan:
            local[(row, column)] = fresh_vector(rng, [(0, 0)], 10)

    # Place each target after its listed entry
    packets = {}
    global_vector = None
    for row, column in sorted(plan):
        entry = plan[(row, column)]
        listed = [(0, 0)]
        if row > 0:
            left = local[(row, column - 1)]
            top = local[(row - 1, column)]
            top_right = local[(row - 1, column + 1)]
            median = tuple(model.median3(left[axis], top[axis], top_right[axis]) for axis in (0, 1))
            listed += [left, top, top_right, median]
            if len(set(listed)) != 5:
                return None
        later = []
        while len(listed) + len(later) <= entry:
            later.append(fresh_vector(rng, listed + later))
        anchor = (listed + later)[entry]
        while True:
            shared = list(fresh_vector(rng, listed + later))
            shared[component] = anchor[component]
            shared = tuple(shared)
            if far_from(shared, listed + later):
                break
        slots = later + [shared]
        while len(slots) < 4:
            slots.append(fresh_vector(rng, listed + slots))
        local[(row, column)] = shared
        packets[(row, column)] = (entry, len(later), tuple(slots[:3]))
        if len(later) == 3:
            global_vector = shared
    return local, packets, global_vector


def sharing_goals(case):
    """Each target must win after exactly its entry, and skipping it must change its result."""
    superblocks, targets = case.expectations["sharing"]
    results = {(result.sb_x, result.index): result for result in model.run_periods([build_streams(superblocks)])[0]}
    traces = {(trace.header.sb_x, 4 * trace.row + trace.column): trace for trace in case.traces[-len(results):]}
    covered = set()
    for key, (component, entry, shared, slot) in targets.items():
        trace = traces[key]
        vectors = [vector for vector, sad in trace.predictors]
        listed = list(dict.fromkeys(vectors[:trace.winner]))
        require(case, vectors[trace.winner] == shared and shared not in listed, f"target {key} winner")
        require(case, len(listed) == entry + 1 and listed[entry][component] == shared[component],
                f"target {key} listed entries")

        # Repeat the zero vector in the winner's place, which the block skips as a duplicate
        variant = [dataclasses.replace(superblock) for superblock in superblocks]
        superblock = variant[key[0]]
        if slot == 3:
            superblock.global_vector = (0, 0)
        else:
            position = superblock.blocks().index(divmod(key[1], 4))
            packet = list(superblock.temporals[position])
            packet[slot] = (0, 0)
            superblock.temporals = list(superblock.temporals)
            superblock.temporals[position] = tuple(packet)
        skipped = {(result.sb_x, result.index): result for result in model.run_periods([build_streams(variant)])[0]}
        require(case, skipped[key].pack() != results[key].pack(), f"target {key} unchanged without its winner")
        covered.add((component, entry))
    require(case, len(covered) == 16, f"{len(covered)} of 16 component and entry pairs")
    return f"{len(covered)} winners beside a listed entry of one equal component"


# Early termination threshold

THRESHOLD_SCALES = (16, 9, 5, 255)
THRESHOLD_TARGETS = {
    (1, 0, 0): ("predictor", 0),
    (1, 0, 2): ("predictor", 4),
    (1, 3, 1): ("step", 0),
    (1, 3, 3): ("step", 7),
    (2, 0, 0): ("step", 12),
    (2, 0, 2): ("predictor", -16),
    (2, 3, 1): ("predictor", 16),
    (2, 3, 3): ("predictor", 1),
}


def case_threshold():
    """Blocks whose best SAD lies exactly at, just under or just over the termination threshold.

    Every target has a zero SAD Z and a matching area of SAD B, and the scale s of its superblock.
    The margin m in THRESHOLD_TARGETS sets 16 B = Z s - m, so a positive margin stops the search.
    A predictor target matches at its collocated vector, and a step target one pixel to its right,
    so that the first step moves there and the test after that step decides.
    """
    rng = Random(0x4004)
    width, height = 256, 64
    reference = Picture(width, height, 160)
    current = padded_picture(rng, width, height)
    for y in range(height):
        for x in range(width):
            current.pixels[y][x] = 100
    frame = Frame(width, height, reference, current)
    superblocks = frame_superblocks(frame)

    # Keep a zero SAD of zero in one block and a wide product in another
    for y in range(16, 32):
        for x in range(64 * 3 + 16, 64 * 3 + 32):
            reference.put(x, y, 100)
    for y in range(16, 32):
        for x in range(16, 32):
            reference.put(x, y, 100 + rng.between(1, 3))

    expectations = {}
    for (sb_x, row, column), (kind, margin) in THRESHOLD_TARGETS.items():
        scale = THRESHOLD_SCALES[sb_x]
        left = 64 * sb_x + 16 * column
        top = 16 * row

        # Set the zero SAD to the residue that the margin needs
        zero_area = [(x, y) for y in range(top, top + 16) for x in range(left, left + 16)]
        differences = [rng.between(22, 34) for _ in zero_area]
        while (sum(differences) * scale - margin) % 16:
            differences[rng.below(len(differences))] += 1
        zero_sad = sum(differences)
        for (x, y), difference in zip(zero_area, differences):
            reference.put(x, y, 100 + difference)

        # Lay the matching area of the wanted SAD
        best = (zero_sad * scale - margin) // 16
        match = (0, 16) if row == 0 else (0, -16)
        match_area = [(x, y) for y in range(top + match[1], top + match[1] + 16)
                      for x in range(left, left + 16)]
        for index, (x, y) in enumerate(match_area):
            reference.put(x, y, 100 + best // 256 + (index < best % 256))
        expectations[(sb_x, 4 * row + column)] = (kind, margin, zero_sad, best, scale)

    # Point the collocated vectors at the matches
    for superblock in superblocks:
        scale = THRESHOLD_SCALES[superblock.sb_x]
        configure(superblock, scale, frame.last_column)
        superblock.global_vector = (rng.between(-30, 30), rng.between(-30, 30))
        packets = []
        for row, column in superblock.blocks():
            vectors = [(rng.between(-30, 30), rng.between(-30, 30)) for _ in range(3)]
            target = THRESHOLD_TARGETS.get((superblock.sb_x, row, column))
            if target is not None:
                match = (0, 16) if row == 0 else (0, -16)
                vectors[0] = match if target[0] == "predictor" else (match[0] - 1, match[1])
            packets.append(tuple(vectors))
        superblock.temporals = packets

    case = Case("threshold", "early termination at the threshold", 0x4004, single_period(superblocks))
    case.expectations = expectations
    case.goals = threshold_goals
    return case


def threshold_goals(case):
    checked = 0
    for trace in case.traces:
        key = (trace.header.sb_x, 4 * trace.row + trace.column)
        if key not in case.expectations:
            continue
        kind, margin, zero_sad, best, scale = case.expectations[key]
        require(case, trace.zero_sad == zero_sad and trace.scale == scale, f"block {key} zero SAD")
        require(case, 16 * best == zero_sad * scale - margin, f"block {key} arithmetic")
        stops = margin > 0
        if kind == "predictor":
            require(case, trace.predictors[trace.winner][1] == best, f"block {key} best predictor")
            require(case, len(trace.steps) == (0 if stops else 1), f"block {key} steps")
        else:
            first = trace.steps[0] if trace.steps else None
            require(case, first is not None and first[3] == 2 and first[2][2][1] == best,
                    f"block {key} first step")
            require(case, 16 * trace.predictors[trace.winner][1] >= zero_sad * scale, f"block {key} predictors")
            require(case, len(trace.steps) == (1 if stops else 2), f"block {key} steps")
        checked += 1
    require(case, checked == len(THRESHOLD_TARGETS), f"{checked} targets found")

    # Check the equal-scale and zero-SAD blocks
    for trace in case.traces:
        key = (trace.header.sb_x, 4 * trace.row + trace.column)
        if key == (0, 5):
            require(case, trace.winner == 0 and trace.zero_sad > 0 and len(trace.steps) == 1, "zero wins at scale 16")
            checked += 1
        if key == (3, 5):
            require(case, trace.zero_sad == 0 and len(trace.steps) == 1, "zero SAD of zero at scale 255")
            checked += 1
    return f"{checked} threshold targets as designed"


# Centers on a word boundary

def case_column16():
    rng = Random(0x5005)

    def block_motion(superblock, base, row, column, motion):
        low, high = model.window_range(column)
        word = rng.between((low + 15) // 16, high // 16)
        return 16 * word + rng.choice((-2, -1, -1, 0, 1)), rng.between(-6, 6)

    frame, superblocks = moving_frame(rng, 192, 128, block_motion)
    for superblock in superblocks:
        packets = []
        for (row, column), packet in zip(superblock.blocks(), superblock.temporals):
            collocated, right, below = packet
            collocated = (16 * round(collocated[0] / 16), collocated[1])
            packets.append((collocated, right, below))
        superblock.temporals = packets
        superblock.global_vector = (16 * round(superblock.global_vector[0] / 16), superblock.global_vector[1])
    configure(superblocks[0], 0, frame.last_column)
    case = Case("column16", "centers on a word boundary", 0x5005, single_period(superblocks))
    case.goals = column16_goals
    return case


def column16_goals(case):
    centers = 0
    lefts = 0
    for trace in case.traces:
        for center, center_sad, points, chosen in trace.steps:
            if center[0] % 16 == 0:
                centers += 1
                lefts += chosen == 1
    require(case, centers >= 60, f"{centers} steps centered on a word boundary")
    require(case, lefts >= 10, f"{lefts} of them moved left")
    return f"{centers} steps centered on a word boundary, {lefts} moved left"


# Refill stalls

def case_stall():
    """Early blocks read the bottom of the new stripe and late blocks the oldest one, with a slow refill."""
    rng = Random(0x6006)

    def block_motion(superblock, base, row, column, motion):
        low_x, high_x = model.window_range(column)
        low_y, high_y = model.window_range(row)
        if row < 2:
            return high_x - rng.between(0, 6), high_y - rng.between(0, 6)
        return low_x + rng.between(0, 6), rng.between(low_y, high_y)

    frame, superblocks = moving_frame(rng, 192, 128, block_motion, error=2)
    configure(superblocks[0], 0, frame.last_column)
    case = Case("stall", "refill stalls and their release", 0x6006, single_period(superblocks),
                reference_rate=72)
    case.goals = stall_goals
    return case


def stall_goals(case):
    late = 0
    early = 0
    for trace in case.traces:
        if trace.header.row_start:
            continue
        window_x = 32 + 16 * trace.column + trace.steps[-1][0][0] if trace.steps else None
        if window_x is None:
            continue
        late += trace.row >= 2 and window_x < 48
        early += trace.row < 2 and window_x >= 96
    require(case, late >= 12 and early >= 12, f"{late} late reads of the oldest stripe, {early} early reads")
    return f"{late} late reads of the oldest stripe, {early} early reads of the new stripe"


# Row starts

GLOBAL_BLOCKS = ((1, 1), (1, 3), (3, 1), (3, 3))


def case_rowstart():
    """Row starts moving far left and up, and other superblocks where the global vector alone fits some blocks."""
    rng = Random(0x7007)
    starts = ((-30, 0), (-2048, -2048), (-40, -33))

    def block_motion(superblock, base, row, column, motion):
        if superblock.row_start:
            low_x, _ = model.window_range(column)
            low_y, _ = model.window_range(row)
            return low_x + rng.between(0, 10), max(low_y, -20 - rng.between(0, 12))
        if (row, column) in GLOBAL_BLOCKS:
            return superblock.global_vector
        return base[0] + rng.between(-3, 3), base[1] + rng.between(-3, 3)

    frame, superblocks = moving_frame(rng, 192, 192, block_motion, error=3)
    for superblock in superblocks:
        if superblock.row_start:
            superblock.global_vector = starts[superblock.sb_y % len(starts)]
            continue

        # Put the below vector in the global vector's column
        packets = []
        for (row, column), (collocated, right, below) in zip(superblock.blocks(), superblock.temporals):
            if (row, column) in GLOBAL_BLOCKS:
                below = (superblock.global_vector[0], superblock.global_vector[1] + rng.choice((-5, -4, 4, 5)))
            packets.append((collocated, right, below))
        superblock.temporals = packets
    configure(superblocks[0], 0, frame.last_column)
    case = Case("rowstart", "row starts with large negative vectors", 0x7007, single_period(superblocks))
    case.goals = rowstart_goals
    return case


def rowstart_goals(case):
    """Counts blocks won by the global vector while the below vector shares its x alone."""
    found = 0
    for trace in case.traces:
        below, global_vector = trace.predictors[7][0], trace.predictors[8][0]
        if trace.winner == 8 and below[0] == global_vector[0] and below[1] != global_vector[1]:
            found += 1
    require(case, found >= 8, f"{found} blocks won by the global vector beside a below vector in its column")
    return f"{found} blocks won by the global vector beside a below vector in its column"


# Back-pressure

# The back-pressure run keeps back the last block row of current pixels of a superblock
# until block row 1 of it is searched. Those words and the next superblock's first word
# then arrive while the search reads the current banks, so that the skid buffer of the
# current port holds first words.
CURRENT_TAIL = 192


def case_backpressure():
    rng = Random(0x8008)
    frame, superblocks = moving_frame(rng, 256, 128, continuous(rng))
    configure(superblocks[0], 1, frame.last_column)
    case = Case("backpressure", "back-pressure on every port", 0x8008, single_period(superblocks),
                reference_rate=160, current_rate=128, command_rate=96, result_rate=80)

    # Hold back the last block row of current pixels until block row 1 is searched
    for index in range(1, len(superblocks) - 1):
        case.holds.append((model.SUPERBLOCK_WORDS * index + CURRENT_TAIL, 16 * index + 4))
    case.goals = left_goals
    return case


# Configuration in mid-superblock

def config_superblocks():
    """Blocks of block row 0 in superblock (1,1) move like their top-right neighbours and nothing else."""
    rng = Random(0x9009)

    def block_motion(superblock, base, row, column, motion):
        if (superblock.sb_x, superblock.sb_y) == (1, 1) and row == 0:
            return motion[(4 * superblock.sb_x + column + 1, 3)]
        if superblock.sb_y == 0 and row == 3:
            return rng.between(-20, 20), rng.between(-20, 20)
        return base[0] + rng.between(-4, 4), base[1] + rng.between(-4, 4)

    frame, superblocks = moving_frame(rng, 192, 128, block_motion)
    superblocks[4].temporals = [((30, -30), (-30, 30), (30, 30)) if row == 0 else packet
                                for (row, column), packet in zip(superblocks[4].blocks(), superblocks[4].temporals)]
    superblocks[4].global_vector = (-30, -30)
    placements = [
        (0, 7, 40, 255),
        (1, 0, 0, 255),
        (2, 16, 99, 11),
        (2, 16, 1, 11),
        (4, "header", 3, 4),
        (4, 9, 0, 11),
        (4, 0, 3, 11),
    ]
    return superblocks, placements


def case_config():
    superblocks, placements = config_superblocks()
    for index, position, scale, last_column in placements:
        configure(superblocks[index], scale, last_column, position)
    case = Case("config", "configuration in mid-superblock", 0x9009, single_period(superblocks))
    case.goals = config_goals
    return case


def config_goals(case):
    """Each configuration word must change the results if it took effect one superblock early."""
    reference = [result.pack() for result in case.results[0]]
    placements = config_superblocks()[1]
    variants = []
    for moved, placement in enumerate(placements):
        if placement[1] != "header":
            early = [(item[0], "header", item[2], item[3]) if number == moved else item
                     for number, item in enumerate(placements)]
            variants.append((f"word {moved} applied early", early))
    variants.append(("words 2 and 3 swapped", [placements[number] for number in (0, 1, 3, 2, 4, 5, 6)]))
    variants.append(("last column of word 4", [item if number != 4 else (4, "header", 3, 11)
                                               for number, item in enumerate(placements)]))
    for text, variant_placements in variants:
        variant = config_superblocks()[0]
        for index, position, scale, last_column in variant_placements:
            configure(variant[index], scale, last_column, position)
        results = model.run_periods([build_streams(variant)])[0]
        require(case, [result.pack() for result in results] != reference, f"{text} changes nothing")
    return f"{len(variants)} misplaced configurations all change the results"


# Partial superblocks

def case_partial():
    """Frames whose last superblock row or column is partial, each followed by another frame."""
    rng = Random(0xA00A)
    superblocks = []
    for width, height in ((176, 64), (192, 64), (176, 112), (144, 48), (160, 64), (64, 64)):
        frame, frame_blocks = moving_frame(rng, width, height, near_base(rng))
        configure(frame_blocks[0], 1, frame.last_column)
        superblocks += frame_blocks
    return Case("partial", "partial superblocks", 0xA00A, single_period(superblocks))


# Reset of the block alone

def junk_pixels(rng, count):
    return [(False, rng.next() | (rng.next() << 64)) for _ in range(count)]


def case_reset():
    """Three reset periods: a reset at refill word 300 and one between the two words of a temporal packet."""
    rng = Random(0xB00B)
    frame, superblocks = moving_frame(rng, 192, 128, near_base(rng))
    configure(superblocks[0], 1, frame.last_column)

    # Reset at word 300 of the third stripe
    first = Period(*build_streams(superblocks[:3]), TRIGGER_REFERENCE_WORD, 2 * model.STRIPE_WORDS + 299)
    searched = model.Engine().run(first.commands, first.references, first.currents)
    stale = [result.vector for result in searched[12:16]]

    # Restart at a second superblock row whose first blocks move like the stale line buffer entries
    def restart_motion(superblock, base, row, column, motion):
        if (superblock.sb_x, superblock.sb_y) == (0, 1) and row == 0:
            return stale[column]
        return base[0] + rng.between(-4, 4), base[1] + rng.between(-4, 4)

    frame, restart = moving_frame(rng, 192, 128, restart_motion)
    restart[3].global_vector = (40, 40)
    restart[3].temporals = [((40, 40), (-40, 40), (40, -40)) if row == 0 else packet
                            for (row, column), packet in zip(restart[3].blocks(), restart[3].temporals)]
    commands, references, currents = build_streams(restart[3:])

    # Drop the rest of the interrupted stripe and some stale commands
    old = build_streams(superblocks[1:3])[0]
    junk = old[3:7] + [model.header_word(2, 0, False, 3, 3, (-5, 5)), model.config_word(2, frame.last_column)]
    junk += old[9:11] + [0x0000_0000_0000_0001, 0x9000_0000_0000_0000, old[12]]
    trailing = first.references[2 * model.STRIPE_WORDS + 300:3 * model.STRIPE_WORDS]
    second = Period(junk + commands, trailing + references, junk_pixels(rng, 77) + currents)

    # Reset between the words of block 5's packet in the second superblock
    second.trigger = TRIGGER_COMMAND_WORD
    second.trigger_value = len(junk) + 1 + 2 * 16 + 1 + 2 * 5
    second.trigger_results = 16 + 5
    if model.field(second.commands[second.trigger_value], 60, 4) != model.TYPE_TEMPORAL_FIRST:
        raise SystemExit("reset: the trigger word is not the first word of a temporal packet")

    # Restart a new frame behind the rest of the interrupted packet
    frame, fresh = moving_frame(rng, 192, 128, near_base(rng))
    configure(fresh[0], 2, frame.last_column)
    commands, references, currents = build_streams(fresh)
    junk = second.commands[second.trigger_value + 1:second.trigger_value + 8]
    junk.append(model.config_word(1, frame.last_column))
    third = Period(junk + commands, junk_pixels(rng, 37) + references, junk_pixels(rng, 50) + currents)

    case = Case("reset", "reset of the block alone in mid-traffic", 0xB00B, [first, second, third])
    case.expectations = {"stale": stale}
    case.goals = reset_goals
    return case


def reset_goals(case):
    """The second period must give other results if the line buffer survived the first reset."""
    engine = model.Engine()
    engine.line = {column: (0, 0) for column in range(256)}
    engine.line.update(enumerate(case.expectations["stale"]))
    engine.searched_rows = {0}
    period = case.periods[1]
    results = engine.run(period.commands, period.references, period.currents)
    changed = sum(a.pack() != b.pack() for a, b in zip(results[:period.trigger_results], case.results[1]))
    require(case, changed >= 2, f"{changed} results before the second reset depend on the stale line buffer")
    return f"{changed} results before the second reset would change with a stale line buffer"


# Test mode

def case_testmode():
    """Test mode bypasses the reset synchronizer, so the block leaves reset as rst_n rises."""
    rng = Random(0xC00C)
    frame, superblocks = moving_frame(rng, 128, 64, near_base(rng))
    configure(superblocks[0], 1, frame.last_column)
    first = Period(*build_streams(superblocks), TRIGGER_REFERENCE_WORD, model.STRIPE_WORDS + 200)
    frame, restart = moving_frame(rng, 128, 64, near_base(rng))
    configure(restart[0], 2, frame.last_column)
    commands, references, currents = build_streams(restart)
    trailing = first.references[model.STRIPE_WORDS + 201:2 * model.STRIPE_WORDS]
    second = Period(commands, trailing + references, junk_pixels(rng, 20) + currents)
    return Case("testmode", "reset with the synchronizer bypassed", 0xC00C, [first, second], test_mode=True)


BUILDERS = {
    "workload": case_workload,
    "clamp": case_clamp,
    "ties": case_ties,
    "threshold": case_threshold,
    "column16": case_column16,
    "stall": case_stall,
    "rowstart": case_rowstart,
    "backpressure": case_backpressure,
    "config": case_config,
    "partial": case_partial,
    "reset": case_reset,
    "testmode": case_testmode,
}


def explain(name, sb_x, sb_y, index):
    case = BUILDERS[name]()
    case.evaluate()
    for number, trace in enumerate(case.traces):
        header = trace.header
        if (header.sb_x, header.sb_y, 4 * trace.row + trace.column) != (int(sb_x), int(sb_y), int(index)):
            continue
        print(f"trace {number}: superblock ({header.sb_x},{header.sb_y}) block ({trace.row},{trace.column}), "
              f"row start {int(header.row_start)}, rows {header.rows}, columns {header.columns}, "
              f"scale {trace.scale}, zero SAD {trace.zero_sad}")
        for position, (vector, sad) in enumerate(trace.predictors):
            marker = "  <- best" if position == trace.winner else ""
            print(f"  {model.PREDICTOR_NAMES[position]:11s} ({vector[0]},{vector[1]}) sad {sad}{marker}")
        for step, (center, center_sad, points, chosen) in enumerate(trace.steps, 1):
            scored = ", ".join(f"{model.POINT_NAMES[k]} {'-' if sad is None else sad}" for k, (point, sad) in enumerate(points))
            moved = "stays" if chosen is None else f"moves {model.POINT_NAMES[chosen]}"
            print(f"  step {step}: center ({center[0]},{center[1]}) sad {center_sad}: {scored}; {moved}")
        print(f"  ends by {trace.ending}")


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's test cases into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("--explain", nargs=4, metavar=("CASE", "SB_X", "SB_Y", "INDEX"),
                        help="print the model's search of one block instead of writing files")
    arguments = parser.parse_args()
    if arguments.explain:
        explain(*arguments.explain)
        return
    names = arguments.names or list(BUILDERS)
    failed = 0
    for name in names:
        case = BUILDERS[name]()
        case.evaluate()
        print(f"{name}: {summary(case)}", flush=True)
        if case.goals is not None:
            print(f"{name}: {case.goals(case)}", flush=True)
        folder = CASES / name
        differences = 0
        for file_name, text in case.files().items():
            path = folder / file_name
            if not arguments.check:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
            elif not path.exists() or path.read_text() != text:
                print(f"{name}: {path.relative_to(ROOT)} differs from the generator")
                differences += 1
        failed += differences > 0
    if arguments.check:
        print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
