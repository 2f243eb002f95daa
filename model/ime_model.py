# Rankweil-IME reference model

import dataclasses

WINDOW = 128
BLOCK = 16
MARGIN = 32
STRIPE_WORDS = 512
SUPERBLOCK_WORDS = 256
MAX_STEPS = 8

TYPE_CONFIG = 1
TYPE_HEADER = 2
TYPE_TEMPORAL_FIRST = 3
TYPE_TEMPORAL_SECOND = 4

PREDICTOR_NAMES = (
    "zero", "left", "top", "top_right", "median",
    "collocated", "right", "below", "global",
)
POINT_NAMES = ("up", "left", "right", "down")
POINT_OFFSETS = ((0, -1), (-1, 0), (1, 0), (0, 1))


class StimulusError(Exception):
    """A stream that the specification does not allow."""


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def median3(first, second, third):
    return max(min(first, second), min(max(first, second), third))


@dataclasses.dataclass
class Config:
    scale: int = 0
    last_column: int = 255


@dataclasses.dataclass
class Header:
    sb_x: int
    sb_y: int
    row_start: bool
    rows: int
    columns: int
    row_tag: int
    global_vector: tuple


@dataclasses.dataclass
class Temporal:
    collocated: tuple
    right: tuple
    below: tuple


@dataclasses.dataclass
class Result:
    sb_x: int
    sb_y: int
    index: int
    steps: int
    vector: tuple
    sad: int

    def pack(self):
        word = self.sad & 0xFFFF
        word |= (self.vector[0] & 0xFFF) << 16
        word |= (self.vector[1] & 0xFFF) << 28
        word |= (self.index & 0xF) << 40
        word |= (self.steps & 0xF) << 44
        word |= (self.sb_x & 0xFF) << 48
        word |= (self.sb_y & 0xFF) << 56
        return word

    @staticmethod
    def unpack(word):
        return Result(
            sb_x=field(word, 48, 8),
            sb_y=field(word, 56, 8),
            index=field(word, 40, 4),
            steps=field(word, 44, 4),
            vector=(signed12(field(word, 16, 12)), signed12(field(word, 28, 12))),
            sad=field(word, 0, 16),
        )

    def describe(self):
        return (f"sb ({self.sb_x},{self.sb_y}) block {self.index} "
                f"vector ({self.vector[0]},{self.vector[1]}) sad {self.sad} steps {self.steps}")


@dataclasses.dataclass
class BlockTrace:
    header: Header
    row: int
    column: int
    scale: int
    predictors: list
    winner: int
    zero_sad: int
    steps: list
    ending: str


# Command words

def config_word(scale, last_column):
    return (TYPE_CONFIG << 60) | ((last_column & 0xFF) << 8) | (scale & 0xFF)


def header_word(sb_x, sb_y, row_start, rows, columns, global_vector, row_tag):
    word = TYPE_HEADER << 60
    word |= sb_x & 0xFF
    word |= (sb_y & 0xFF) << 8
    word |= int(bool(row_start)) << 16
    word |= (rows & 0x3) << 17
    word |= (columns & 0x3) << 19
    word |= (row_tag & 0x3) << 21
    word |= (global_vector[0] & 0xFFF) << 32
    word |= (global_vector[1] & 0xFFF) << 44
    return word


def temporal_words(collocated, right, below):
    first = TYPE_TEMPORAL_FIRST << 60
    first |= collocated[0] & 0xFFF
    first |= (collocated[1] & 0xFFF) << 12
    first |= (right[0] & 0xFFF) << 24
    first |= (right[1] & 0xFFF) << 36
    second = TYPE_TEMPORAL_SECOND << 60
    second |= below[0] & 0xFFF
    second |= (below[1] & 0xFFF) << 12
    return first, second


def decode_header(word):
    return Header(
        sb_x=field(word, 0, 8),
        sb_y=field(word, 8, 8),
        row_start=bool(field(word, 16, 1)),
        rows=field(word, 17, 2),
        columns=field(word, 19, 2),
        row_tag=field(word, 21, 2),
        global_vector=(signed12(field(word, 32, 12)), signed12(field(word, 44, 12))),
    )


# Pixel words

def pack_pixels(pixels):
    word = 0
    for position, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * position)
    return word


def unpack_pixels(word):
    return [(word >> (8 * position)) & 0xFF for position in range(16)]


# Search of one block

def window_range(position):
    return -MARGIN - BLOCK * position, WINDOW - MARGIN - BLOCK - BLOCK * position


def clamp(value, low, high):
    return min(max(value, low), high)


def block_sad(window, current, row, column, vector):
    top = MARGIN + BLOCK * row + vector[1]
    left = MARGIN + BLOCK * column + vector[0]
    base = BLOCK * column
    total = 0
    for line in range(BLOCK):
        reference_row = window[top + line][left:left + BLOCK]
        current_row = current[BLOCK * row + line][base:base + BLOCK]
        total += sum(abs(a - b) for a, b in zip(current_row, reference_row))
    return total


def search_block(window, current, row, column, predictors, scale):
    low_x, high_x = window_range(column)
    low_y, high_y = window_range(row)

    # Score predictors in order
    scored = []
    best = None
    for index, vector in enumerate(predictors):
        clamped = (clamp(vector[0], low_x, high_x), clamp(vector[1], low_y, high_y))
        sad = block_sad(window, current, row, column, clamped)
        scored.append((clamped, sad))
        if best is None or sad < scored[best][1]:
            best = index
    zero_sad = scored[0][1]
    center, center_sad = scored[best]

    # Test early termination after predictors
    steps = []
    if 16 * center_sad < zero_sad * scale:
        return center, center_sad, scored, best, zero_sad, steps, "threshold"

    # Run diamond steps
    ending = "limit"
    while len(steps) < MAX_STEPS:
        points = []
        chosen = None
        for offset in POINT_OFFSETS:
            point = (center[0] + offset[0], center[1] + offset[1])
            if not (low_x <= point[0] <= high_x and low_y <= point[1] <= high_y):
                points.append((point, None))
                continue
            sad = block_sad(window, current, row, column, point)
            points.append((point, sad))
            if chosen is None or sad < points[chosen][1]:
                chosen = len(points) - 1
        moved = chosen is not None and points[chosen][1] < center_sad
        steps.append((center, center_sad, points, chosen if moved else None))
        if not moved:
            ending = "center"
            break
        center, center_sad = points[chosen]
        if 16 * center_sad < zero_sad * scale:
            ending = "threshold"
            break
    return center, center_sad, scored, best, zero_sad, steps, ending


# Stream engine

@dataclasses.dataclass
class Alignment:
    command: int
    reference: int
    current: int
    row_tag: int
    dropped_rows: tuple


class Engine:
    """Runs the streams from one reset on and returns every result."""

    def __init__(self):
        self.shadow = Config()
        self.left = None
        self.line = {}
        self.searched_rows = set()
        self.previous_window = None
        self.previous_header = None
        self.alignment = None

    def align(self, commands, references, currents):
        """Drops each stream to its next row start, then drops the streams furthest behind until the tags agree."""
        positions = [self.command_row_start(commands, 0), pixel_row_start(references, 0, "reference"),
                     pixel_row_start(currents, 0, "current")]
        dropped = [0, 0, 0]
        while True:
            tags = (field(commands[positions[0]], 21, 2), references[positions[1]].tag, currents[positions[2]].tag)
            if len(set(tags)) == 1:
                self.alignment = Alignment(*positions, tags[0], tuple(dropped))
                return self.alignment

            # Read each tag as rows ahead of the reference stream, 3 being one row behind
            rows = [(tag - tags[1] + 1) % 4 - 1 for tag in tags]
            if max(rows) - min(rows) > 2:
                raise StimulusError(f"row tags {tags} put the streams three rows apart")

            # Drop the rest of the row on each stream furthest behind
            for stream, row in enumerate(rows):
                if row != min(rows):
                    continue
                dropped[stream] += 1
                if stream == 0:
                    positions[0] = self.command_row_start(commands, positions[0] + 1)
                elif stream == 1:
                    positions[1] = pixel_row_start(references, positions[1] + 1, "reference")
                else:
                    positions[2] = pixel_row_start(currents, positions[2] + 1, "current")

    def command_row_start(self, commands, position):
        """Finds the next header with row start, taking configuration words on the way.

        Configuration words are taken into the shadow registers both while the stream looks for
        its first row start and while it drops a row for its tag. The first header searched
        after alignment copies them.
        """
        for index in range(position, len(commands)):
            kind = field(commands[index], 60, 4)
            if kind == TYPE_CONFIG:
                self.shadow = Config(scale=field(commands[index], 0, 8), last_column=field(commands[index], 8, 8))
            elif kind == TYPE_HEADER and field(commands[index], 16, 1):
                return index
        raise StimulusError("command stream ends before its next row start")

    def superblocks(self, commands):
        pending_first = None
        superblock = None
        for word in commands:
            kind = field(word, 60, 4)
            if kind == TYPE_CONFIG:
                self.shadow = Config(scale=field(word, 0, 8), last_column=field(word, 8, 8))
                continue
            if kind == TYPE_HEADER:
                header = decode_header(word)
                if superblock is not None:
                    if len(superblock[2]) != searched_count(superblock[0]) or pending_first is not None:
                        raise StimulusError("header before the previous superblock's temporal packets")
                    yield superblock
                superblock = (header, dataclasses.replace(self.shadow), [])
                continue
            if kind == TYPE_TEMPORAL_FIRST:
                if pending_first is not None:
                    raise StimulusError("two first temporal words in a row")
                pending_first = word
            elif kind == TYPE_TEMPORAL_SECOND:
                if pending_first is None:
                    raise StimulusError("second temporal word without a first")
                collocated = (signed12(field(pending_first, 0, 12)), signed12(field(pending_first, 12, 12)))
                right = (signed12(field(pending_first, 24, 12)), signed12(field(pending_first, 36, 12)))
                below = (signed12(field(word, 0, 12)), signed12(field(word, 12, 12)))
                superblock[2].append(Temporal(collocated, right, below))
                pending_first = None
        if superblock is not None and len(superblock[2]) == searched_count(superblock[0]):
            yield superblock

    def run(self, commands, references, currents, traces=None):
        alignment = self.align(commands, references, currents)
        stripes = list(group_marked(references[alignment.reference:], STRIPE_WORDS, "stripe"))
        pictures = list(group_marked(currents[alignment.current:], SUPERBLOCK_WORDS, "superblock"))
        results = []
        row_tag = None
        for header, config, temporals in self.superblocks(commands[alignment.command:]):
            if not pictures:
                raise StimulusError("no current pixels for a superblock")

            # Check the row tags of the three streams
            if row_tag is not None and header.row_tag != ((row_tag + 1) % 4 if header.row_start else row_tag):
                raise StimulusError(f"header tag {header.row_tag} does not follow tag {row_tag}")
            row_tag = header.row_tag
            picture = pictures.pop(0)
            check_marker(picture[0], header.row_start, row_tag, "current pixels")
            current = pixel_rows(picture)

            # Assemble the window
            if header.row_start:
                if len(stripes) < 2:
                    raise StimulusError("row start without two stripes")
                left_stripe = stripes.pop(0)
                right_stripe = stripes.pop(0)
                check_marker(left_stripe[0], True, row_tag, "first stripe")
                check_marker(right_stripe[0], False, row_tag, "second stripe")
                left_half = pixel_rows(left_stripe)
                right_half = pixel_rows(right_stripe)
            else:
                if self.previous_window is None:
                    raise StimulusError("superblock without row start after reset")
                if not stripes:
                    raise StimulusError("no stripe for a superblock")
                right_stripe = stripes.pop(0)
                check_marker(right_stripe[0], False, row_tag, "stripe")
                left_half = self.previous_window
                right_half = pixel_rows(right_stripe)
            window = [left_half[line] + right_half[line] for line in range(WINDOW)]
            results += self.search_superblock(header, config, temporals, window, current, traces)
            self.previous_window = right_half
        if stripes or pictures:
            raise StimulusError("stripes or current pixels left over")
        return results

    def search_superblock(self, header, config, temporals, window, current, traces):
        if not header.row_start and self.previous_header is not None:
            expected = (self.previous_header.sb_x + 1, self.previous_header.sb_y)
            if (header.sb_x, header.sb_y) != expected:
                raise StimulusError("superblock out of order")
        above_searched = header.sb_y != 0 and (header.sb_y - 1) in self.searched_rows
        vectors = {}
        results = []
        packets = iter(temporals)
        for row in range(header.rows + 1):
            for column in range(header.columns + 1):
                frame_column = 4 * header.sb_x + column

                # Gather spatial neighbours
                if column > 0:
                    left = vectors[(row, column - 1)]
                elif header.row_start:
                    left = None
                else:
                    if self.left is None or self.left[row] is None:
                        raise StimulusError("left neighbour of block column 0 was never searched")
                    left = self.left[row]
                if row > 0:
                    top = vectors[(row - 1, column)]
                    top_right = vectors[(row - 1, column + 1)] if column + 1 <= header.columns else None
                else:
                    top = self.line_entry(frame_column) if above_searched else None
                    if above_searched and frame_column + 1 <= config.last_column:
                        top_right = self.line_entry(frame_column + 1)
                    else:
                        top_right = None
                left = left or (0, 0)
                top = top or (0, 0)
                top_right = top_right or (0, 0)
                median = (median3(left[0], top[0], top_right[0]), median3(left[1], top[1], top_right[1]))
                temporal = next(packets)
                predictors = [
                    (0, 0), left, top, top_right, median,
                    temporal.collocated, temporal.right, temporal.below, header.global_vector,
                ]

                # Search and record
                center, sad, scored, winner, zero_sad, steps, ending = search_block(
                    window, current, row, column, predictors, config.scale)
                vectors[(row, column)] = center
                results.append(Result(header.sb_x, header.sb_y, 4 * row + column, len(steps), center, sad))
                if traces is not None:
                    traces.append(BlockTrace(header, row, column, config.scale, scored, winner,
                                             zero_sad, steps, ending))

        # Keep block row 3 and block column 3
        if header.rows == 3:
            for column in range(header.columns + 1):
                self.line[4 * header.sb_x + column] = vectors[(3, column)]
        self.left = [vectors.get((row, 3)) for row in range(4)]
        self.searched_rows.add(header.sb_y)
        self.previous_header = header
        return results

    def line_entry(self, frame_column):
        if frame_column not in self.line:
            raise StimulusError(f"line buffer entry {frame_column} read before it was written")
        return self.line[frame_column]



@dataclasses.dataclass(frozen=True)
class Marked:
    """A word of the reference or current-pixel stream with its marker inputs."""

    first: bool
    row_start: bool
    tag: int
    data: int

    def pack(self):
        return (self.tag << 130) | (int(self.row_start) << 129) | (int(self.first) << 128) | self.data

    @staticmethod
    def unpack(word):
        return Marked(bool(field(word, 128, 1)), bool(field(word, 129, 1)), field(word, 130, 2),
                      word & ((1 << 128) - 1))


def searched_count(header):
    return (header.rows + 1) * (header.columns + 1)


def pixel_row_start(words, position, name):
    for index in range(position, len(words)):
        if words[index].first and words[index].row_start:
            return index
    raise StimulusError(f"{name} stream ends before its next row start")


def check_marker(word, row_start, row_tag, name):
    if word.row_start != row_start or word.tag != row_tag:
        raise StimulusError(f"{name} marked row start {int(word.row_start)} tag {word.tag}, "
                            f"the header row start {int(row_start)} tag {row_tag}")


def group_marked(words, length, name):
    """Cuts groups of the given length, each starting with a marked word."""
    group = []
    for word in words:
        if word.first != (len(group) == 0):
            raise StimulusError(f"{name} marker in the wrong place")
        group.append(word)
        if len(group) == length:
            yield group
            group = []
    if group:
        raise StimulusError(f"incomplete {name} at the end of the stream")


def pixel_rows(words):
    rows = []
    for line in range(len(words) // 4):
        pixels = []
        for word in words[4 * line:4 * line + 4]:
            pixels += unpack_pixels(word.data)
        rows.append(pixels)
    return rows


def run_from(commands, references, currents, start, traces=None):
    """Runs the streams from the words at which the senders stand when a reset ends.

    Returns the results and the alignment, with the positions counted from the stream starts.
    """
    engine = Engine()
    results = engine.run(commands[start[0]:], references[start[1]:], currents[start[2]:], traces)
    alignment = engine.alignment
    alignment = dataclasses.replace(alignment, command=alignment.command + start[0],
                                    reference=alignment.reference + start[1], current=alignment.current + start[2])
    return results, alignment


# Case files

# The plan holds one record for each reset period, starting at PERIOD_BASE. Its fields are the
# number of results up to the end of the period, what resets the block at the period's end,
# the reset's timing, the words at which the senders stand when the period starts, and the
# row starts at which the streams align.
PLAN_MAGIC = 0x494D4532
PERIOD_BASE = 32
PERIOD_FIELDS = 16
HOLD_BASE = 128
HOLD_FIELDS = 6
MAX_PERIODS = 6
MAX_HOLDS = 16


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def check_case(folder):
    """Recomputes a case folder's results from its streams and compares them with results.hex."""
    plan = read_hex(folder / "plan.hex")
    if plan[0] != PLAN_MAGIC:
        raise StimulusError(f"{folder}: plan.hex has no valid plan")
    commands = read_hex(folder / "commands.hex")
    references = [Marked.unpack(word) for word in read_hex(folder / "references.hex")]
    currents = [Marked.unpack(word) for word in read_hex(folder / "currents.hex")]
    expected = read_hex(folder / "results.hex")
    mismatches = 0
    first = 0
    for period in range(plan[1]):
        record = plan[PERIOD_BASE + PERIOD_FIELDS * period:PERIOD_BASE + PERIOD_FIELDS * (period + 1)]
        last = record[0]
        results, alignment = run_from(commands, references, currents, record[6:9])
        found = (alignment.command, alignment.reference, alignment.current, alignment.row_tag)
        if found != tuple(record[9:13]):
            print(f"period {period}: the model aligns at {found}, the plan at {tuple(record[9:13])}")
            mismatches += 1
        if len(results) < last - first or (period == plan[1] - 1 and len(results) != last - first):
            print(f"period {period}: {len(results)} results, the file has {last - first}")
            mismatches += 1
        for index, result in enumerate(results[:last - first]):
            if result.pack() != expected[first + index]:
                print(f"period {period} result {index}: model {result.describe()}, "
                      f"file {Result.unpack(expected[first + index]).describe()}")
                mismatches += 1
        first = last
    return first, mismatches


def main():
    import argparse
    import pathlib
    parser = argparse.ArgumentParser(description="Checks case folders against the reference model.")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.folders:
        count, mismatches = check_case(folder)
        print(f"{folder}: {count} results, {mismatches} mismatches", flush=True)
        failed += mismatches > 0 or count == 0
    print(f"{len(arguments.folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
