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
FULL_RATE = 256

# A reset follows the acceptance of the reference word or command word at the given index
# of the stream.
TRIGGER_NONE = 0
TRIGGER_REFERENCE_WORD = 1
TRIGGER_COMMAND_WORD = 2

# Streams that a hold keeps back
COMMAND_STREAM = 0
REFERENCE_STREAM = 1
CURRENT_STREAM = 2

# A hold with this result count keeps its word back until the period ends
UNTIL_RESET = 0xFFFFFFFF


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

@dataclasses.dataclass
class Place:
    """Where a superblock's words start in each stream."""

    superblock: Superblock
    command: int
    header: int
    reference: int
    current: int


@dataclasses.dataclass
class Streams:
    commands: list
    references: list
    currents: list
    places: list

    def row_starts(self, stream):
        if stream == COMMAND_STREAM:
            return [place.header for place in self.places if place.superblock.row_start]
        words = self.references if stream == REFERENCE_STREAM else self.currents
        return [index for index, word in enumerate(words) if word.first and word.row_start]

    def results_through(self, first_header, last_header):
        """Counts the results of the superblocks whose headers lie between two command words."""
        return sum(len(place.superblock.blocks()) for place in self.places
                   if first_header <= place.header <= last_header)


def marked_words(rows, row_start, row_tag, noise):
    """Marks the first word. Other words carry noise on the marker inputs, which the block must ignore."""
    words = []
    for data in rows:
        if not words:
            words.append(model.Marked(True, row_start, row_tag, data))
        elif noise is not None:
            words.append(model.Marked(False, noise.chance(1, 4), noise.below(4), data))
        else:
            words.append(model.Marked(False, False, 0, data))
    return words


def stripe_words(frame, left, top, row_start, row_tag, noise):
    data = []
    for line in range(128):
        for word in range(4):
            pixels = [frame.reference.at(left + 16 * word + position, top + line) for position in range(16)]
            data.append(model.pack_pixels(pixels))
    return marked_words(data, row_start, row_tag, noise)


def current_words(frame, sb_x, sb_y, row_start, row_tag, noise):
    data = []
    for line in range(64):
        for word in range(4):
            x = 64 * sb_x + 16 * word
            data.append(model.pack_pixels(frame.current.pixels[64 * sb_y + line][x:x + 16]))
    return marked_words(data, row_start, row_tag, noise)


def build_streams(superblocks, first_tag=0, noise=None):
    """Sends the superblocks in order, counting superblock rows modulo 4 from first_tag."""
    streams = Streams([], [], [], [])
    row_tag = (first_tag - 1) % 4
    for superblock in superblocks:
        if superblock.row_start:
            row_tag = (row_tag + 1) % 4
        x = 64 * superblock.sb_x
        y = 64 * superblock.sb_y
        place = Place(superblock, len(streams.commands), 0, len(streams.references), len(streams.currents))
        streams.commands += superblock.inserts.get("header", [])
        place.header = len(streams.commands)
        streams.commands.append(model.header_word(superblock.sb_x, superblock.sb_y, superblock.row_start,
                                                  superblock.rows, superblock.columns, superblock.global_vector,
                                                  row_tag))
        for index, packet in enumerate(superblock.temporals):
            streams.commands += superblock.inserts.get(index, [])
            streams.commands += model.temporal_words(*packet)
        streams.commands += superblock.inserts.get(len(superblock.temporals), [])
        if superblock.row_start:
            streams.references += stripe_words(superblock.frame, x - 32, y - 32, True, row_tag, noise)
        streams.references += stripe_words(superblock.frame, x + 32, y - 32, False, row_tag, noise)
        streams.currents += current_words(superblock.frame, superblock.sb_x, superblock.sb_y,
                                          superblock.row_start, row_tag, noise)
        streams.places.append(place)
    return streams


def model_results(streams):
    """Results of the streams from the power-on reset."""
    return model.run_from(streams.commands, streams.references, streams.currents, (0, 0, 0))[0]


# Cases

@dataclasses.dataclass
class Reset:
    """A reset of the block alone, which starts a period.

    The senders stand at start when the reset ends. They may stand anywhere within spread,
    whose words must not change the outcome. Fall and rise are the times after a rising edge
    at which rst_n changes, in 256ths of a clock period, and edges counts the rising edges
    at which rst_n is low. The period before keeps the results of its superblocks up to the
    header at kept_header.
    """

    trigger: int
    value: int
    start: tuple
    spread: tuple
    kept_header: int
    fall: int = 128
    rise: int = 128
    edges: int = 4


@dataclasses.dataclass
class Hold:
    """Keeps a stream word back in a period until that period has given some results.

    The bench then waits delay cycles more, and reports how far the reference stream has run
    past the mark when the word goes.
    """

    stream: int
    word: int
    period: int
    results: int
    delay: int = 0
    mark: int = 0


@dataclasses.dataclass
class Case:
    name: str
    title: str
    seed: int
    streams: Streams
    resets: list = dataclasses.field(default_factory=list)
    reference_rate: int = FULL_RATE
    current_rate: int = FULL_RATE
    command_rate: int = FULL_RATE
    result_rate: int = FULL_RATE
    figure: bool = False
    test_mode: bool = False
    watchdog: int = 4000
    power_rise: int = 128
    holds: list = dataclasses.field(default_factory=list)
    results: list = None
    alignments: list = None
    traces: list = None
    goals: object = None
    expectations: dict = None

    def starting_resets(self):
        """The reset that starts each period, the first being the power-on reset before the first edge."""
        return [Reset(TRIGGER_NONE, 0, (0, 0, 0), (), 0, fall=64, rise=self.power_rise)] + self.resets

    def evaluate(self):
        self.check_spreads()
        self.traces = []
        self.results = []
        self.alignments = []
        streams = self.streams
        for period, reset in enumerate(self.starting_resets()):
            traces = []
            results, alignment = model.run_from(streams.commands, streams.references, streams.currents, reset.start,
                                                traces)
            if period < len(self.resets):
                kept = streams.results_through(alignment.command, self.resets[period].kept_header)
                results = results[:kept]
                traces = traces[:kept]
            self.results.append(results)
            self.alignments.append(alignment)
            self.traces += traces
        return self.results

    def check_spreads(self):
        """Each reset's outcome must not depend on where in its spread the senders stand."""
        for number, reset in enumerate(self.resets):
            for stream, (low, high) in enumerate(reset.spread):
                require(self, low <= reset.start[stream] <= high, f"reset {number} starts outside its spread")
                later = [index for index in self.streams.row_starts(stream) if index >= low]
                require(self, later and later[0] >= high, f"reset {number}: a row start lies in stream {stream}'s spread")
                if stream == COMMAND_STREAM:
                    kinds = [model.field(word, 60, 4) for word in self.streams.commands[low:high]]
                    require(self, model.TYPE_CONFIG not in kinds,
                            f"reset {number}: a configuration word lies in the command spread")

    def files(self):
        note = (f"// Generated by tests/gen_cases.py, case {self.name} ({self.title}), "
                f"seed {self.seed:#x}. Do not edit.\n")

        # Format the streams
        streams = self.streams
        results = [result.pack() for period in self.results for result in period]
        references = [word.pack() for word in streams.references]
        currents = [word.pack() for word in streams.currents]
        texts = {
            "commands.hex": hex_text(note, [f"{word:016x}" for word in streams.commands]),
            "references.hex": hex_text(note, [f"{word:033x}" for word in references]),
            "currents.hex": hex_text(note, [f"{word:033x}" for word in currents]),
            "results.hex": hex_text(note, [f"{word:016x}" for word in results]),
        }

        # Format the plan
        if len(self.results) > model.MAX_PERIODS or len(self.holds) > model.MAX_HOLDS:
            raise SystemExit(f"{self.name}: more periods or holds than the plan holds")
        plan = [model.PLAN_MAGIC, len(self.results), self.reference_rate, self.current_rate,
                self.command_rate, self.result_rate, self.seed & 0xFFFFFFFF or 1, int(self.figure),
                self.watchdog, 400 * max(1, len(results)) + 20000 * len(self.results),
                checksum(streams.commands), checksum(references), checksum(currents), checksum(results),
                int(self.test_mode), len(self.holds), len(streams.commands), len(references), len(currents)]
        plan += [0] * (model.PERIOD_BASE - len(plan))
        result_end = 0
        endings = [(reset.trigger, reset.value) for reset in self.resets] + [(TRIGGER_NONE, 0)]
        for period, reset in enumerate(self.starting_resets()):
            result_end += len(self.results[period])
            alignment = self.alignments[period]
            dropped = sum(int(count > 0) << stream for stream, count in enumerate(alignment.dropped_rows))
            record = [result_end, *endings[period], reset.fall, reset.rise, reset.edges, *reset.start,
                      alignment.command, alignment.reference, alignment.current, alignment.row_tag, dropped]
            plan += record + [0] * (model.PERIOD_FIELDS - len(record))
        plan += [0] * (model.HOLD_BASE - len(plan))
        for hold in self.holds:
            plan += [hold.stream, hold.word, hold.period, hold.results, hold.delay, hold.mark]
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
    case = Case("workload", "sustained workload", 0x1001, build_streams(superblocks), figure=True)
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
    return Case("clamp", "clamping at the window edges and 12-bit extremes", 0x2002, build_streams(superblocks))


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
                build_streams(superblocks + sharing))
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
    results = {(result.sb_x, result.index): result for result in model_results(build_streams(superblocks))}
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
        skipped = {(result.sb_x, result.index): result for result in model_results(build_streams(variant))}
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

    case = Case("threshold", "early termination at the threshold", 0x4004, build_streams(superblocks))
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
    case = Case("column16", "centers on a word boundary", 0x5005, build_streams(superblocks))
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
    case = Case("stall", "refill stalls and their release", 0x6006, build_streams(superblocks),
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

# The rowstart run holds back each later row-start header for this many cycles after the
# row above has given its last result, so that the first stripe of the row runs ahead.
HEADER_DELAY = 100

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
    case = Case("rowstart", "row starts with large negative vectors", 0x7007, build_streams(superblocks, 3))

    # Hold back each later row-start header while the first stripe of its row arrives
    streams = case.streams
    for place in streams.places[1:]:
        if place.superblock.row_start:
            above = streams.results_through(0, place.header - 1)
            case.holds.append(Hold(COMMAND_STREAM, place.command, 0, above, HEADER_DELAY, place.reference))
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
    case = Case("backpressure", "back-pressure on every port", 0x8008, build_streams(superblocks),
                reference_rate=160, current_rate=128, command_rate=96, result_rate=80)

    # Hold back the last block row of current pixels until block row 1 is searched
    for index in range(1, len(superblocks) - 1):
        case.holds.append(Hold(CURRENT_STREAM, model.SUPERBLOCK_WORDS * index + CURRENT_TAIL, 0, 16 * index + 4))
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
    case = Case("config", "configuration in mid-superblock", 0x9009, build_streams(superblocks))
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
        results = model_results(build_streams(variant))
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
    return Case("partial", "partial superblocks", 0xA00A, build_streams(superblocks))


# Reset of the block alone

def far_temporals(superblock, rows):
    """Temporal and global vectors far from the motion of the given block rows."""
    superblock.global_vector = (40, 40)
    superblock.temporals = [((40, 40), (-40, 40), (40, -40)) if row in rows else packet
                            for (row, column), packet in zip(superblock.blocks(), superblock.temporals)]


def move_blocks(rng, frame, motion, blocks):
    """Fills the current pixels of some blocks again after their motion changed."""
    for block_x, block_y in blocks:
        vector = motion[(block_x, block_y)]
        for y in range(16 * block_y, 16 * block_y + 16):
            for x in range(16 * block_x, 16 * block_x + 16):
                frame.current.put(x, y, frame.reference.at(x + vector[0], y + vector[1]) + rng.between(-2, 2))


# The reset run changes the scale from 2 to this value before packet DROPPED_ROW_PACKET of
# frame B's second superblock. The command stream drops that row after the second reset, and
# the value differs from both the old scale and the reset value.
DROPPED_ROW_SCALE = 12
DROPPED_ROW_PACKET = 8


def reset_superblocks():
    """Two frames sent without a break, with the motion that shows what the resets lose.

    Frame A has rows of five superblocks. Its block rows 3 move at random, so that each line
    buffer entry is distinct. Block row 0 of its superblock row 2, the first row searched after
    the first reset, moves like the line buffer entries that the reset leaves behind, and its
    superblock row 3 moves like block row 3 of row 2.
    """
    rng = Random(0xB00B)
    frame = Frame(272, 208, smooth_texture(rng, 272, 208), padded_picture(rng, 272, 208))
    superblocks = frame_superblocks(frame)
    motion = {}
    for superblock in superblocks:
        base = (rng.between(-20, 20), rng.between(-12, 12))
        superblock.global_vector = (base[0] + rng.between(-3, 3), base[1] + rng.between(-3, 3))
        for row, column in superblock.blocks():
            block = (4 * superblock.sb_x + column, 4 * superblock.sb_y + row)
            if row == 3:
                motion[block] = (rng.between(-20, 20), rng.between(-20, 20))
            else:
                motion[block] = (base[0] + rng.between(-4, 4), base[1] + rng.between(-4, 4))
    apply_motion(rng, frame, motion)
    set_temporals(rng, superblocks, motion, 4)
    configure(superblocks[0], 1, frame.last_column)

    # Configure row 2 again, because a reset before it clears the configuration
    configure(superblocks[10], 1, frame.last_column)

    # Move row 2's first block row like the entries left by superblocks (0,0) to (1,1)
    engine = model.Engine()
    before = build_streams(superblocks[:7])
    engine.run(before.commands, before.references, before.currents)
    stale = dict(engine.line)
    blocks = [(column, 8) for column in range(frame.block_columns)]
    for block in blocks:
        motion[block] = stale[block[0]]
    move_blocks(rng, frame, motion, blocks)
    for superblock in superblocks[10:15]:
        far_temporals(superblock, (0,))

    # Move row 3 like block row 3 of row 2 as searched after the reset
    after = build_streams(superblocks[10:15])
    searched = model_results(after)
    blocks = [(column, 12) for column in range(frame.block_columns)]
    for block in blocks:
        result = next(result for result in searched if result.index // 4 == 3 and
                      4 * result.sb_x + result.index % 4 == block[0])
        motion[block] = result.vector
    move_blocks(rng, frame, motion, blocks)
    for superblock in superblocks[15:]:
        far_temporals(superblock, (0,))

    # Follow with frame B, whose first row is dropped by the second reset
    second, frame_b = moving_frame(rng, 128, 80, near_base(rng))
    configure(frame_b[0], 2, second.last_column)

    # Change the scale between two packets of that row, which the command port must still take
    configure(frame_b[1], DROPPED_ROW_SCALE, second.last_column, DROPPED_ROW_PACKET)
    return superblocks + frame_b, stale


def case_reset():
    """Two resets while every sender keeps sending.

    The first comes in the third superblock of frame A's second row, between the two words of
    a temporal packet, and every stream then drops to the next row. The second comes at the
    end of frame A, after the reference sender has sent 100 words of frame B's first stripe
    while the command and current-pixel senders hold back frame B's first row. The reference
    stream then stands a row ahead, so the other two drop frame B's first row, and the command
    port takes the configuration word inside it.
    """
    superblocks, stale = reset_superblocks()
    streams = build_streams(superblocks, 2, Random(0xB00C))
    places = streams.places
    case = Case("reset", "reset of the block alone in mid-traffic", 0xB00B, streams)

    # Reset between the words of block 5's packet in superblock (2,1)
    interrupted = places[7]
    trigger = interrupted.header + 1 + 2 * 5
    if model.field(streams.commands[trigger], 60, 4) != model.TYPE_TEMPORAL_FIRST:
        raise SystemExit("reset: the trigger word is not the first word of a temporal packet")
    before = streams.results_through(0, interrupted.header - 1) + 4
    case.holds.append(Hold(COMMAND_STREAM, trigger, 0, before))
    spread = ((trigger + 1, trigger + 3),
              (places[6].reference, places[9].reference + 2),
              (places[6].current, places[9].current + 2))
    case.resets.append(Reset(TRIGGER_COMMAND_WORD, trigger, (trigger + 1, places[8].reference, places[8].current),
                             spread, interrupted.header, fall=248, rise=80, edges=3))

    # Reset at word 100 of frame B's first stripe, with its header and current pixels held back
    ahead = places[20]
    trigger = ahead.reference + 100
    frame_a = streams.results_through(places[10].header, places[19].header)
    case.holds.append(Hold(REFERENCE_STREAM, trigger, 1, frame_a))
    case.holds.append(Hold(COMMAND_STREAM, ahead.command, 1, UNTIL_RESET))
    case.holds.append(Hold(CURRENT_STREAM, ahead.current, 1, UNTIL_RESET))
    spread = ((ahead.command, ahead.command), (trigger + 1, trigger + 3), (ahead.current, ahead.current))
    case.resets.append(Reset(TRIGGER_REFERENCE_WORD, trigger, (ahead.command, trigger + 1, ahead.current),
                             spread, places[19].header, fall=8, rise=250, edges=5))
    case.expectations = {"stale": stale}
    case.goals = reset_goals
    return case


def reset_goals(case):
    """Checks the alignments and that the first row after a reset does without the row above."""
    places = case.streams.places
    first, second = case.alignments[1], case.alignments[2]
    require(case, first.command == places[10].header and first.dropped_rows == (0, 0, 0),
            "the first reset does not align at frame A's third row")
    require(case, second.command == places[22].header and second.dropped_rows == (1, 0, 1),
            "the second reset does not drop frame B's first row from the command and current streams")

    # Row 2 must change if the line buffer survived the reset
    streams = case.streams
    start = case.resets[0].start
    engine = model.Engine()
    engine.line = dict(case.expectations["stale"])
    engine.searched_rows = {1}
    results = engine.run(streams.commands[start[0]:], streams.references[start[1]:], streams.currents[start[2]:])
    row = streams.results_through(places[10].header, places[14].header)
    stale_changed = sum(a.pack() != b.pack() for a, b in zip(results[:row], case.results[1]))
    require(case, stale_changed >= 4, f"{stale_changed} results of row 2 depend on the stale line buffer")

    # Row 3 must change if it also went without the row above
    class Forgetful(model.Engine):
        def search_superblock(self, header, *arguments):
            self.searched_rows.discard(header.sb_y - 1)
            return super().search_superblock(header, *arguments)

    results = Forgetful().run(streams.commands[start[0]:], streams.references[start[1]:], streams.currents[start[2]:])
    top_changed = sum(a.pack() != b.pack() for a, b in zip(results[row:], case.results[1][row:]))
    require(case, top_changed >= 4, f"{top_changed} results of row 3 depend on row 2 as the row above")

    # The configuration word must lie in the row that the command stream drops
    words = [index for index in range(places[20].header, second.command)
             if model.field(streams.commands[index], 60, 4) == model.TYPE_CONFIG]
    require(case, len(words) == 1 and model.field(streams.commands[words[0]], 0, 8) == DROPPED_ROW_SCALE,
            "frame B's first row does not hold its configuration word")

    # Frame B's row 1 must change if the command port ignored that word
    class Ignoring(model.Engine):
        # Restore the shadow after the drop for the tag, the only search that starts past word 0
        def command_row_start(self, commands, position):
            kept = self.shadow
            found = super().command_row_start(commands, position)
            if position > 0:
                self.shadow = kept
            return found

    start = case.resets[1].start
    results = Ignoring().run(streams.commands[start[0]:], streams.references[start[1]:], streams.currents[start[2]:])
    config_changed = sum(a.pack() != b.pack() for a, b in zip(results, case.results[2]))
    require(case, len(results) == len(case.results[2]) and config_changed >= 4,
            f"{config_changed} results of frame B depend on the configuration word of its dropped row")
    return (f"{stale_changed} results of row 2 would change with a stale line buffer, "
            f"{top_changed} of row 3 without row 2 above, frame B aligns a row later and "
            f"{config_changed} of its {len(results)} results would change without the word of the dropped row")


# Test mode

def case_testmode():
    """Test mode bypasses the reset synchronizer, so the block leaves reset as rst_n rises.

    Four one-row frames follow each other. The first reset comes at refill word 713. The
    second comes after the command and current-pixel senders have entered frame 3 while the
    reference sender holds back its first stripe, so the reference stream drops frame 3.
    """
    rng = Random(0xC00C)
    superblocks = []
    for number in range(4):
        frame, frame_blocks = moving_frame(rng, 128, 64, near_base(rng))
        if number != 1:
            configure(frame_blocks[0], number + 1, frame.last_column)
        superblocks += frame_blocks
    streams = build_streams(superblocks, 3)
    places = streams.places
    case = Case("testmode", "reset with the synchronizer bypassed", 0xC00C, streams, test_mode=True)

    # Reset while word 713 of the refill is offered, in the second stripe of superblock (0,0)
    trigger = model.STRIPE_WORDS + 200
    spread = ((places[0].header + 1, places[2].command), (trigger + 1, trigger + 3),
              (places[0].current + 1, places[2].current))
    case.resets.append(Reset(TRIGGER_REFERENCE_WORD, trigger, (places[1].header, trigger + 1, places[1].current),
                             spread, places[0].header, fall=150, rise=100, edges=4))

    # Reset in frame 3's first packet, with its first stripe held back
    ahead = places[4]
    trigger = ahead.header + 1
    frame_2 = streams.results_through(places[2].header, places[3].header)
    case.holds.append(Hold(COMMAND_STREAM, trigger, 1, frame_2))
    case.holds.append(Hold(REFERENCE_STREAM, ahead.reference, 1, UNTIL_RESET))
    spread = ((trigger + 1, trigger + 3), (ahead.reference, ahead.reference), (ahead.current + 1, places[6].current))
    case.resets.append(Reset(TRIGGER_COMMAND_WORD, trigger, (trigger + 1, ahead.reference, places[5].current),
                             spread, places[3].header, fall=40, rise=230, edges=3))
    case.goals = testmode_goals
    return case


def testmode_goals(case):
    """The reference stream must drop frame 3 after the second reset."""
    places = case.streams.places
    alignment = case.alignments[2]
    require(case, alignment.command == places[6].header and alignment.dropped_rows == (0, 1, 0),
            "the second reset does not drop frame 3 from the reference stream")
    return "after the second reset the reference stream drops frame 3"


# Repeated resets while the streams align

# In the realign runs the reference sender stops this many words past where it stood when
# the period started, waits some cycles more, and its next word starts the next reset. The
# other two senders drop fewer words than that to their row starts, so they wait there
# whatever the drop rate. After the second reset the wait is long enough for a port to drop
# all of row 2 at one word in three cycles, which a port that holds its row start must not do.
LAG_WORDS = 64
LAG_DELAYS = (50, 3 * 4 * model.SUPERBLOCK_WORDS + 100)

# The first reset of the realign runs comes in the packet of this block of superblock (2,1),
# while the current-pixel sender is held this many words into superblock (3,1).
INTERRUPTED_BLOCK = 8
CURRENT_AHEAD = 200

# The fourth reset follows this word of row 2's first stripe, which the reference port takes
# once the streams have aligned at row 2.
REFILL_WORD = 16

# Reset timing of the realign runs: fall and rise in 256ths of a period, and low edges
REALIGN_TIMING = ((200, 60, 3), (20, 236, 4), (128, 128, 5), (90, 30, 3))


def lagging_superblocks(seed):
    """A 256 by 256 frame with a configuration word before every row start."""
    rng = Random(seed)
    frame, superblocks = moving_frame(rng, 256, 256, near_base(rng))
    for superblock in superblocks:
        if superblock.row_start:
            configure(superblock, 1, frame.last_column)
    return superblocks


def case_realign(name, seed, count):
    """Three or four resets while the reference sender lags in superblock row 1.

    The first reset comes in the middle of row 1, with the last stripe of the row still with
    its sender. The command and current-pixel streams then wait at row 2 while the reference
    stream drops that stripe slowly, and two more resets follow. No port takes a row-start word
    before the streams align, so the command and current-pixel senders keep row 2's row-start
    words through every reset, and after the third reset all three streams align at row 2.
    The fourth reset comes early in row 2's first stripe, and the streams then align at row 3.
    """
    streams = build_streams(lagging_superblocks(seed), 1, Random(seed + 1))
    places = streams.places
    case = Case(name, f"{count} resets while the reference sender lags", seed, streams)
    timing = iter(REALIGN_TIMING)

    # Reset in superblock (2,1) with row 1's last stripe and current pixels held back
    interrupted = places[6]
    trigger = interrupted.header + 1 + 2 * INTERRUPTED_BLOCK
    reference = places[7].reference
    current = places[7].current + CURRENT_AHEAD
    before = streams.results_through(0, places[5].header) + INTERRUPTED_BLOCK
    case.holds += [Hold(COMMAND_STREAM, trigger, 0, before),
                   Hold(REFERENCE_STREAM, reference, 0, UNTIL_RESET),
                   Hold(CURRENT_STREAM, current, 0, UNTIL_RESET)]
    spread = ((trigger + 1, trigger + 3), (places[6].reference, reference), (current, current))
    case.resets.append(Reset(TRIGGER_COMMAND_WORD, trigger, (trigger + 1, reference, current), spread,
                             interrupted.header, *next(timing)))

    # Reset twice more while the reference stream drops row 1's last stripe
    # The command and current-pixel senders stand at row 2's row-start words at both resets.
    row_2 = places[8]
    for period in (1, 2):
        trigger = reference + LAG_WORDS
        reference = trigger + 1
        case.holds.append(Hold(REFERENCE_STREAM, trigger, period, 0, LAG_DELAYS[period - 1]))
        spread = ((row_2.header, row_2.header), (reference, reference + 2), (row_2.current, row_2.current))
        case.resets.append(Reset(TRIGGER_REFERENCE_WORD, trigger, (row_2.header, reference, row_2.current), spread,
                                 -1, *next(timing)))

    # Reset early in row 2's first stripe, before its first result
    if count == 4:
        row_3 = places[12]
        trigger = row_2.reference + REFILL_WORD
        spread = ((row_2.header + 1, places[9].header), (trigger + 1, trigger + 3),
                  (row_2.current + 1, places[10].current))
        case.resets.append(Reset(TRIGGER_REFERENCE_WORD, trigger, (row_2.header + 1, trigger + 1, row_2.current + 1),
                                 spread, -1, *next(timing)))
    case.goals = realign_goals
    return case


def aligned_from(streams, start):
    """The model's alignment from the given sender positions, counted from the stream starts."""
    alignment = model.Engine().align(streams.commands[start[0]:], streams.references[start[1]:],
                                     streams.currents[start[2]:])
    return dataclasses.replace(alignment, command=alignment.command + start[0],
                               reference=alignment.reference + start[1], current=alignment.current + start[2])


def replaced_rows(case, period, row, other):
    """Counts the period's results that change when a row's stripes carry the pixels of another row."""
    streams = case.streams
    starts = [place.reference for place in streams.places if place.superblock.row_start] + [len(streams.references)]
    first, last = starts[row], starts[row + 1]
    source = starts[other]
    references = list(streams.references)
    for index in range(first, last):
        references[index] = dataclasses.replace(references[index], data=streams.references[source + index - first].data)
    start = case.starting_resets()[period].start
    results = model.run_from(streams.commands, references, streams.currents, start)[0]
    return sum(a.pack() != b.pack() for a, b in zip(results, case.results[period]))


def realign_goals(case):
    """Checks each alignment and that the rows searched after the last reset come from their own stripes."""
    places = case.streams.places
    row_2 = (places[8].header, places[8].reference, places[8].current, 3, (0, 0, 0))
    row_3 = (places[12].header, places[12].reference, places[12].current, 0, (0, 0, 0))
    expected = [row_2, row_2, row_2, row_3][:len(case.resets)]
    for period, alignment in enumerate(case.alignments[1:], 1):
        found = (alignment.command, alignment.reference, alignment.current, alignment.row_tag, alignment.dropped_rows)
        require(case, found == expected[period - 1], f"period {period} aligns at {found}")
        require(case, (len(case.results[period]) == 0) == (period < len(case.resets)),
                f"period {period} gives {len(case.results[period])} results")

    # Losing the row-start words at the third reset must move the alignment
    streams = case.streams
    lost = case.resets[2].start[0] + 1, case.resets[2].start[1], case.resets[2].start[2] + 1
    lost_alignment = aligned_from(streams, lost)
    require(case, lost_alignment.command == places[12].header and lost_alignment.dropped_rows == (0, 1, 0),
            "losing the row-start words at the third reset changes nothing")

    # The first row of the last period must read its own stripes
    row = 2 if len(case.resets) == 3 else 3
    changed = replaced_rows(case, len(case.resets), row, 5 - row)
    count = streams.results_through(places[4 * row].header, places[4 * row + 3].header)
    total = len(case.results[-1])
    require(case, changed >= count // 2, f"{changed} of {total} results change with row {5 - row}'s stripes")
    later = ", then at row 3 after the fourth" if len(case.resets) > 3 else ""
    return (f"aligns at row 2 after each of the first three resets{later}, "
            f"{changed} of the last period's {total} results change if row {row}'s stripes carry row {5 - row}'s")


def case_narrow():
    """A frame one superblock wide, in which the current-pixel stream stands two rows ahead after a reset.

    Superblock 3 is searched and its results are taken while the command and reference senders
    hold back superblock 4, and the block takes the current pixels of superblocks 4 and 5. The
    reset then leaves the next row starts at 4, 4 and 6, and the reference and command streams
    drop two rows.
    """
    seed = 0xE00E
    rng = Random(seed)
    frame, superblocks = moving_frame(rng, 64, 640, near_base(rng))
    for superblock in superblocks:
        configure(superblock, 1, frame.last_column)
    streams = build_streams(superblocks, 2, Random(seed + 1))
    places = streams.places
    case = Case("narrow", "reset with the current pixels two rows ahead", seed, streams)

    # Reset at superblock 4's configuration word, after the current pixels of 4 and 5
    ahead = places[4]
    searched = streams.results_through(0, places[3].header)
    case.holds += [Hold(COMMAND_STREAM, ahead.command, 0, searched, NARROW_DELAY),
                   Hold(COMMAND_STREAM, ahead.header, 0, UNTIL_RESET),
                   Hold(REFERENCE_STREAM, ahead.reference, 0, UNTIL_RESET)]
    current = places[6].current
    spread = ((ahead.header, ahead.header), (ahead.reference, ahead.reference), (places[5].current + 1, current))
    case.resets.append(Reset(TRIGGER_COMMAND_WORD, ahead.command, (ahead.header, ahead.reference, current), spread,
                             places[3].header, fall=170, rise=100, edges=4))
    case.goals = narrow_goals
    return case


# The narrow run offers superblock 4's configuration word this many cycles after the last
# result of superblock 3, by which time the current pixels of superblock 5 are in.
NARROW_DELAY = 500


def narrow_goals(case):
    places = case.streams.places
    alignment = case.alignments[1]
    found = (alignment.command, alignment.reference, alignment.current, alignment.row_tag, alignment.dropped_rows)
    require(case, found == (places[6].header, places[6].reference, places[6].current, 0, (2, 2, 0)),
            f"the reset aligns at {found}")
    changed = replaced_rows(case, 1, 6, 4)
    require(case, changed >= 8, f"{changed} results change with row 4's stripes")
    return f"aligns at row 6 after the reference and command streams drop two rows, {changed} results change with row 4's stripes"


# Repeated resets with one sender stopped

# The narrow_resets run offers superblock 4's first stripe this many cycles after the first
# reset, and the streams stay this many cycles at their row starts in the short periods of
# reference_stops and current_stops.
WAIT_CYCLES = 50


def case_narrow_resets():
    """Two resets in a frame one superblock wide, the second while the streams align after the first.

    The first reset comes as in the narrow run, with the current pixels of superblocks 4 and 5
    in the block and the reference sender holding back superblock 4. The command sender then
    offers header 4, and the reference sender offers superblock 4's first stripe 50 cycles
    later. The current-pixel stream is two rows ahead, so the other two drop rows, and the
    second reset follows the command port's drop of header 4. The command sender keeps header 4
    until then, so the streams stand at rows 4, 4 and 6 and must align at row 6 again.
    """
    seed = 0xF00F
    rng = Random(seed)
    frame, superblocks = moving_frame(rng, 64, 640, near_base(rng))
    for superblock in superblocks:
        configure(superblock, 1, frame.last_column)
    streams = build_streams(superblocks, 0, Random(seed + 1))
    places = streams.places
    case = Case("narrow_resets", "two resets with the current pixels two rows ahead", seed, streams)

    # Reset at superblock 4's configuration word, after the current pixels of 4 and 5
    ahead = places[4]
    current = places[6].current
    searched = streams.results_through(0, places[3].header)
    case.holds += [Hold(COMMAND_STREAM, ahead.command, 0, searched, NARROW_DELAY),
                   Hold(COMMAND_STREAM, ahead.header, 0, UNTIL_RESET),
                   Hold(REFERENCE_STREAM, ahead.reference, 0, UNTIL_RESET)]
    spread = ((ahead.header, ahead.header), (ahead.reference, ahead.reference), (places[5].current + 1, current))
    case.resets.append(Reset(TRIGGER_COMMAND_WORD, ahead.command, (ahead.header, ahead.reference, current), spread,
                             places[3].header, fall=40, rise=200, edges=4))

    # Reset at the drop of header 4, with superblock 4's first stripe offered late
    case.holds.append(Hold(REFERENCE_STREAM, ahead.reference, 1, 0, WAIT_CYCLES))
    spread = ((ahead.header + 1, ahead.header + 3), (ahead.reference + 1, ahead.reference + 3), (current, current))
    case.resets.append(Reset(TRIGGER_COMMAND_WORD, ahead.header, (ahead.header + 1, ahead.reference + 1, current),
                             spread, -1, fall=220, rise=70, edges=4))
    case.goals = narrow_resets_goals
    return case


def narrow_resets_goals(case):
    places = case.streams.places
    expected = [(places[6].header, places[6].reference, places[6].current, 2, (2, 2, 0)),
                (places[6].header, places[6].reference, places[6].current, 2, (1, 1, 0))]
    for period, alignment in enumerate(case.alignments[1:], 1):
        found = (alignment.command, alignment.reference, alignment.current, alignment.row_tag, alignment.dropped_rows)
        require(case, found == expected[period - 1], f"period {period} aligns at {found}")
    require(case, not case.results[1], f"period 1 gives {len(case.results[1])} results")

    # Losing header 4 and superblock 6's first current word at the second reset must move the alignment
    streams = case.streams
    lost = places[4].header + 1, places[4].reference, places[6].current + 1
    lost_alignment = aligned_from(streams, lost)
    require(case, (lost_alignment.command, lost_alignment.current) == (places[5].header, places[9].current),
            f"losing the row-start words aligns at command word {lost_alignment.command}")
    changed = replaced_rows(case, 2, 6, 5)
    require(case, changed >= 8, f"{changed} results change with row 5's stripes")
    return (f"aligns at row 6 after both resets, and at rows 5, 5 and 9 if the second lost the row-start words, "
            f"{changed} results change with row 5's stripes")


def stopped_sender_frame(seed, height):
    """A frame 256 wide with a configuration word before every row start."""
    rng = Random(seed)
    frame, superblocks = moving_frame(rng, 256, height, near_base(rng))
    for superblock in superblocks:
        if superblock.row_start:
            configure(superblock, 1, frame.last_column)
    return superblocks


def sliced_streams(streams, command, reference, current):
    """The streams from the given words on, with the places of the superblocks that remain."""
    places = [dataclasses.replace(place, command=place.command - command, header=place.header - command,
                                  reference=place.reference - reference, current=place.current - current)
              for place in streams.places if place.header >= command]
    return Streams(streams.commands[command:], streams.references[reference:], streams.currents[current:], places)


# The reference_stops run starts with the reference sender at this word of row 1's last stripe.
STOPPED_WORD = 256

# Periods alternate between a short wait at the row starts and one long enough for a port to
# drop a whole row of current pixels (1,024 words) at one word in three cycles.
SHORT_LONG_DELAYS = (WAIT_CYCLES, 3 * 4 * model.SUPERBLOCK_WORDS + 100)

# Reset timing of reference_stops and current_stops: fall and rise in 256ths of a period
STOPPED_TIMING = ((30, 220), (180, 40), (100, 150), (240, 10), (60, 90))


def case_reference_stops():
    """Five resets while the reference sender stops in superblock row 1.

    The streams begin where the senders stand after a first reset in the middle of row 1,
    because the bench's plan holds six periods: the reference sender inside row 1's last stripe,
    the command and current-pixel senders at row 2's row-start words. The reference sender then
    offers one word a period, and its acceptance starts the next reset, 50 cycles after the
    period starts or after a wait long enough for a port to drop a whole row. The command and
    current-pixel senders keep row 2's row-start words through all five resets, and the streams
    align at row 2 once the reference sender goes on.
    """
    seed = 0xF22F
    full = build_streams(stopped_sender_frame(seed, 448), 0, Random(seed + 1))
    row_2 = full.places[8]
    streams = sliced_streams(full, row_2.header, full.places[7].reference + STOPPED_WORD, row_2.current)
    case = Case("reference_stops", "five resets while the reference sender stops", seed, streams)

    # Offer one reference word a period, whose acceptance starts the next reset
    for period, delay in enumerate(SHORT_LONG_DELAYS * 2 + SHORT_LONG_DELAYS[:1]):
        case.holds.append(Hold(REFERENCE_STREAM, period, period, 0, delay))
        case.holds.append(Hold(REFERENCE_STREAM, period + 1, period, UNTIL_RESET))
        spread = ((0, 0), (period + 1, period + 1), (0, 0))
        case.resets.append(Reset(TRIGGER_REFERENCE_WORD, period, (0, period + 1, 0), spread, -1,
                                 *STOPPED_TIMING[period]))
    case.goals = stopped_goals
    case.expectations = {"moved": (1, 0, 1), "row": 0}
    return case


def case_current_stops():
    """Five resets while the current-pixel sender stops in superblock row 0.

    The first reset comes in superblock (2,0) with the current-pixel sender stopped 200 words
    into superblock (3,0), and it stays stopped until the fifth reset has ended. Four
    configuration words stand before row 1's header, and the command sender offers one of them
    a period, 50 cycles after the period starts or after a wait long enough for a port to drop
    a whole row of stripes. Its acceptance starts the next reset. The reference sender keeps
    row 1's row-start word through the resets, so the streams align at row 1. The frame has six
    rows, because the bench holds at most 16,384 reference words.
    """
    seed = 0xF33F
    superblocks = stopped_sender_frame(seed, 384)
    for _ in range(3):
        configure(superblocks[4], 1, 15)
    streams = build_streams(superblocks, 1, Random(seed + 1))
    places = streams.places
    row_1 = places[4]
    case = Case("current_stops", "five resets while the current-pixel sender stops", seed, streams, watchdog=10000)

    # Reset in superblock (2,0) with row 0's last stripe and the current pixels held back
    interrupted = places[2]
    trigger = interrupted.header + 1 + 2 * INTERRUPTED_BLOCK
    reference = places[3].reference
    current = places[3].current + CURRENT_AHEAD
    before = streams.results_through(0, places[1].header) + INTERRUPTED_BLOCK
    case.holds += [Hold(COMMAND_STREAM, trigger, 0, before),
                   Hold(REFERENCE_STREAM, reference, 0, UNTIL_RESET)]
    spread = ((trigger + 1, trigger + 3), (places[2].reference, reference), (current, current))
    case.resets.append(Reset(TRIGGER_COMMAND_WORD, trigger, (trigger + 1, reference, current), spread,
                             interrupted.header, *STOPPED_TIMING[0]))

    # Stop the current-pixel sender until the last period
    for period in range(5):
        case.holds.append(Hold(CURRENT_STREAM, current, period, UNTIL_RESET))

    # Take one configuration word a period, the first once the reference stream stands at row 1
    delays = (3 * model.STRIPE_WORDS + 500, WAIT_CYCLES, 3 * 5 * model.STRIPE_WORDS + 200, WAIT_CYCLES)
    for period, delay in enumerate(delays, 1):
        word = row_1.command + period - 1
        case.holds.append(Hold(COMMAND_STREAM, word, period, 0, delay))
        if period < len(delays):
            case.holds.append(Hold(COMMAND_STREAM, word + 1, period, UNTIL_RESET))
        spread = ((word + 1, word + 1), (row_1.reference, row_1.reference), (current, current))
        case.resets.append(Reset(TRIGGER_COMMAND_WORD, word, (word + 1, row_1.reference, current), spread, -1,
                                 *STOPPED_TIMING[period]))
    case.goals = stopped_goals
    case.expectations = {"moved": (0, 1, 0), "row": 1}
    return case


def stopped_goals(case):
    """Checks that every period aligns at the first row start and that moving the waiting streams would misread a tag.

    A port that took a row-start word in the first cycle after a reset and lost it at the next
    would move its stream one row at every second reset. Three such moves in reference_stops,
    and two in current_stops, bring the row tags past the range that the aligner reads.
    """
    places = case.streams.places
    index = case.expectations["row"]
    row = [place for place in places if place.superblock.row_start][index]
    expected = (row.header, row.reference, row.current, 2, (0, 0, 0))
    for period, alignment in enumerate(case.alignments[1:], 1):
        found = (alignment.command, alignment.reference, alignment.current, alignment.row_tag, alignment.dropped_rows)
        require(case, found[:4] == expected[:4], f"period {period} aligns at {found}")
        require(case, (len(case.results[period]) == 0) == (period < len(case.resets)),
                f"period {period} gives {len(case.results[period])} results")
    require(case, case.alignments[-1].dropped_rows == (0, 0, 0), "the last period drops a row")

    # Move the waiting streams on by the rows that the lost row-start words would cost
    streams = case.streams
    moved = case.expectations["moved"]
    moves = 3 if moved == (1, 0, 1) else 2
    start = list(case.resets[-1].start)
    for stream, count in enumerate(moved):
        for _ in range(count * moves):
            later = [index for index in streams.row_starts(stream) if index > start[stream]]
            start[stream] = later[0]
    misread = aligned_from(streams, start)
    paired = tuple(next(place.superblock.sb_y for place in places if getattr(place, name) == getattr(misread, stream))
                   for name, stream in (("header", "command"), ("reference", "reference"), ("current", "current")))
    require(case, len(set(paired)) > 1, f"moved streams would pair rows {paired}")

    # The last period must read its own stripes
    changed = replaced_rows(case, len(case.resets), index, index + 1)
    sb_y = row.superblock.sb_y
    require(case, changed >= 32, f"{changed} results change with row {sb_y + 1}'s stripes")
    return (f"aligns at row {sb_y} after every reset, the moved streams would pair rows {paired}, "
            f"{changed} results change with row {sb_y + 1}'s stripes")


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
    "realign3": lambda: case_realign("realign3", 0xD00D, 3),
    "realign4": lambda: case_realign("realign4", 0xD44D, 4),
    "narrow": case_narrow,
    "narrow_resets": case_narrow_resets,
    "reference_stops": case_reference_stops,
    "current_stops": case_current_stops,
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
