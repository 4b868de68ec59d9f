from operator import mul

from av1_tables import SUBPEL_FILTERS, WARPED_FILTERS
from command import MODE_SIMPLE, MODE_WARP
from core import Core, SUB_BLOCK, compound_offset
from inter_pred import (INTER_ROUND0, WARP_TABLE, block_warp, clip1, inter_round1, predict_translation,
                        round2)
from reference import ReferencePlane

# Subpel types in the order of the coefficient package, then Warped_Filters
TABLE_NAMES = ("eighttap", "smooth", "sharp", "bilinear", "eighttap4", "smooth4", "warp")
TABLE_ROWS = [table for table in SUBPEL_FILTERS] + [WARPED_FILTERS]
LANE_COUNTS = (4, 2)
FILTERS = ("H", "V")
TAPS = 8
INFINITY = float("inf")


def table_size(table):
    return len(TABLE_ROWS[table])


def pair_name(pair):
    lanes, lane, filter_name, table, index = pair
    return "%d/%d:%s:%s:%d" % (lanes, lane, filter_name, TABLE_NAMES[table], index)


def parse_pair(text):
    """[LANES/]LANE:FILTER:TABLE:INDEX, with 4 lanes unless given."""
    lanes = 4
    if "/" in text:
        lanes_text, text = text.split("/", 1)
        lanes = int(lanes_text)
    fields = text.split(":")
    if len(fields) != 4 or fields[1] not in FILTERS or fields[2] not in TABLE_NAMES:
        raise ValueError("filter row %r is not LANE:H|V:TABLE:INDEX" % text)
    lane, filter_name, table_name, index = fields
    table = TABLE_NAMES.index(table_name)
    pair = (lanes, int(lane), filter_name, table, int(index))
    if lanes not in LANE_COUNTS or not 0 <= pair[1] < lanes or not 0 <= pair[4] < table_size(table):
        raise ValueError("no filter row %r" % text)
    return pair


# TRACE
class Unit:
    """The filter rows that one reference of a block, or one warp sub-block, applied.
    The lane of a column is column_offset + column modulo LANES."""

    def __init__(self, column_offset, maximum):
        self.column_offset = column_offset
        self.maximum = maximum              # top of the clip, None for compound samples
        self.horizontal = {}                # (column, row): (table, index, samples, sum)
        self.vertical = []                  # (table, index, column, row, first row, sum, round1)


class FilterTrace:
    def __init__(self):
        self.units = []
        self.unit = None

    def begin(self, column_offset, maximum):
        self.unit = Unit(column_offset, maximum)
        self.units.append(self.unit)

    def horizontal(self, table, index, column, row, samples, value):
        coefficients = TABLE_ROWS[table][index]
        total = sum(c * s for c, s in zip(coefficients, samples))
        assert round2(total, INTER_ROUND0) == value
        self.unit.horizontal[(column, row)] = (table, index, tuple(samples), total)

    def vertical(self, table, index, column, row, first_row, total, round1):
        self.unit.vertical.append((table, index, column, row, first_row, total, round1))


def trace_command(memory, config, command, trace):
    """Predicts a simple or warp command again with a trace, and checks that the traced
    samples are the model's own."""
    images = []
    if command.mode == MODE_SIMPLE:
        motion = [(command.ref0, command.mv0_row, command.mv0_col)]
        if command.compound:
            motion.append((command.ref1, command.mv1_row, command.mv1_col))
        for slot, mv_row, mv_col in motion:
            reference = ReferencePlane(memory, config, slot, command.plane)
            trace.begin(0, None if command.compound else (1 << config.bit_depth) - 1)
            pred = predict_translation(reference, command.plane, command.x, command.y, command.width,
                                       command.height, mv_row, mv_col, command.filter_x,
                                       command.filter_y, inter_round1(command.compound), trace=trace)
            if command.compound:
                offset = compound_offset(config.bit_depth)
                images.append([[value + offset for value in row] for row in pred])
            else:
                images.append([[clip1(value, config.bit_depth) for value in row] for row in pred])
    elif command.mode == MODE_WARP:
        reference = ReferencePlane(memory, config, command.ref0, command.plane)
        shear = (command.alpha, command.beta, command.gamma, command.delta)
        image = [[0] * command.width for _ in range(command.height)]
        for i8 in range(command.height // SUB_BLOCK):
            for j8 in range(command.width // SUB_BLOCK):
                trace.begin(j8 * SUB_BLOCK, (1 << config.bit_depth) - 1)
                pred = block_warp(reference, command.plane, command.warp_params, shear, command.x,
                                  command.y, i8, j8, command.width, command.height, inter_round1(False),
                                  trace=trace)
                for r in range(SUB_BLOCK):
                    for c in range(SUB_BLOCK):
                        image[i8 * SUB_BLOCK + r][j8 * SUB_BLOCK + c] = clip1(pred[r][c], config.bit_depth)
        images.append(image)
    else:
        raise ValueError("only simple and warp commands are traced")
    assert images == Core(memory).predict(command, config).images, "trace differs from the model"


# USES
# A use knows by how much its sums may move before an output sample changes, so
# that each wrong row costs one product a use.
def steady_range(total, round1, maximum):
    """The moves of a V sum that leave its output sample as it is, after InterRound1
    and the clip."""
    half = 1 << (round1 - 1)
    value = round2(total, round1)
    low = (value << round1) - half - total
    high = (value << round1) + half - 1 - total
    if maximum is not None and value <= 0:
        low, high = -INFINITY, half - 1 - total
    if maximum is not None and value >= maximum:
        low, high = (maximum << round1) - half - total, INFINITY
    return low, high


def steady_steps(coefficient, low, high):
    """The steps of one V input that keep coefficient * step within low to high."""
    if coefficient == 0:
        return -INFINITY, INFINITY
    if coefficient < 0:
        coefficient, low, high = -coefficient, -high, -low
    first = -INFINITY if low == -INFINITY else -(-low // coefficient)
    last = INFINITY if high == INFINITY else high // coefficient
    return first, last


class OutputUse:
    """One V filtering of a pair: its inputs and the steady moves of its sum."""

    def __init__(self, inputs, low, high):
        self.inputs = inputs
        self.low = low
        self.high = high

    def hiding(self, changes):
        inputs, low, high = self.inputs, self.low, self.high
        return [change for change in changes if low <= sum(map(mul, change[0], inputs)) <= high]


class ColumnUse:
    """The H filterings of a pair in one column of a unit, and the outputs they feed."""

    def __init__(self):
        self.rows = []                      # (row, samples, sum)
        self.outputs = []                   # (first row, V coefficients, low, high)

    def finish(self):
        """With one row, the steady moves of its H sum, through InterRound0 and every
        output that reads it. With more, where each output finds its rows."""
        if len(self.rows) != 1:
            place = {row: n for n, (row, _, _) in enumerate(self.rows)}
            self.fed = []
            for first_row, coefficients, low, high in self.outputs:
                taps = [(coefficients[t], place[first_row + t]) for t in range(TAPS) if first_row + t in place]
                self.fed.append((taps, low, high))
            self.values = [(samples, total, round2(total, INTER_ROUND0)) for _, samples, total in self.rows]
            return
        row, samples, total = self.rows[0]
        first, last = -INFINITY, INFINITY
        for first_row, coefficients, low, high in self.outputs:
            step_low, step_high = steady_steps(coefficients[row - first_row], low, high)
            first, last = max(first, step_low), min(last, step_high)
        value = round2(total, INTER_ROUND0)
        half = 1 << (INTER_ROUND0 - 1)
        self.low = -INFINITY if first == -INFINITY else ((value + first) << INTER_ROUND0) - half - total
        self.high = INFINITY if last == INFINITY else ((value + last + 1) << INTER_ROUND0) - half - 1 - total

    def shows(self, difference):
        """Whether a change of the row shows in an output, taken one output at a time."""
        half = 1 << (INTER_ROUND0 - 1)
        steps = [None] * len(self.rows)
        for taps, low, high in self.fed:
            move = 0
            for coefficient, n in taps:
                step = steps[n]
                if step is None:
                    samples, total, value = self.values[n]
                    step = ((total + sum(map(mul, difference, samples)) + half) >> INTER_ROUND0) - value
                    steps[n] = step
                move += coefficient * step
            if not low <= move <= high:
                return True
        return False

    def hiding(self, changes):
        if len(self.rows) == 1:
            samples, low, high = self.rows[0][1], self.low, self.high
            return [change for change in changes if low <= sum(map(mul, change[0], samples)) <= high]
        return [change for change in changes if not self.shows(change[0])]


def collect_uses(trace, lanes):
    """Uses of every (lanes, lane, filter, table, index) pair."""
    uses = {}
    for unit in trace.units:
        columns = {}
        for (column, row), (table, index, samples, total) in unit.horizontal.items():
            key = ((lanes, (unit.column_offset + column) % lanes, "H", table, index), column)
            columns.setdefault(key, ColumnUse()).rows.append((row, samples, total))
        readers = {}
        for (pair, column), use in columns.items():
            for row, _, _ in use.rows:
                readers.setdefault((column, row), []).append(use)
        for table, index, column, row, first_row, total, round1 in unit.vertical:
            low, high = steady_range(total, round1, unit.maximum)
            inputs = tuple(round2(unit.horizontal[(column, first_row + t)][3], INTER_ROUND0)
                           for t in range(TAPS))
            pair = (lanes, (unit.column_offset + column) % lanes, "V", table, index)
            uses.setdefault(pair, []).append(OutputUse(inputs, low, high))
            coefficients = TABLE_ROWS[table][index]
            fed = set()
            for t in range(TAPS):
                for use in readers.get((column, first_row + t), ()):
                    if id(use) not in fed:
                        fed.add(id(use))
                        use.outputs.append((first_row, coefficients, low, high))
        for (pair, _), use in columns.items():
            use.finish()
            uses.setdefault(pair, []).append(use)
    return uses


def reached_pairs(trace):
    pairs = {}
    for lanes in LANE_COUNTS:
        pairs.update(collect_uses(trace, lanes))
    return pairs


def missing_pairs(reached):
    missing = []
    for lanes in LANE_COUNTS:
        for lane in range(lanes):
            for filter_name in FILTERS:
                for table in range(len(TABLE_ROWS)):
                    for index in range(table_size(table)):
                        pair = (lanes, lane, filter_name, table, index)
                        if pair not in reached:
                            missing.append(pair)
    return missing


def coverage_lines(reached):
    lines = []
    for lanes in LANE_COUNTS:
        for filter_name in FILTERS:
            counts = []
            for table in range(len(TABLE_ROWS)):
                found = sum(1 for pair in reached if pair[0] == lanes and pair[2] == filter_name
                            and pair[3] == table)
                counts.append("%s %d/%d" % (TABLE_NAMES[table], found, lanes * table_size(table)))
            lines.append("%d lanes %s: %s" % (lanes, filter_name, ", ".join(counts)))
    return lines


# WRONG ROWS
def wrong_rows(table, index):
    """Every row that a wrong coefficient could put in place of the right one, as its
    difference from the right row and a name: another row of the same ROM (all six
    subpel types form one), a single tap one off, and a single tap taken from another
    row, as a wrong case value of one tap's table gives."""
    rom = WARPED_FILTERS if table == WARP_TABLE else [row for rows in SUBPEL_FILTERS for row in rows]
    right = tuple(TABLE_ROWS[table][index])
    found = {tuple(row): "row %d" % n for n, row in enumerate(rom)}
    for t in range(TAPS):
        for value in sorted({row[t] for row in rom} | {right[t] - 1, right[t] + 1}):
            found.setdefault(right[:t] + (value,) + right[t + 1:], "tap %d = %d" % (t, value))
    found.pop(right, None)
    return [(tuple(a - b for a, b in zip(row, right)), name) for row, name in found.items()]


def hidden_changes(reached):
    """Pairs and wrong rows that would leave every output sample of the case unchanged."""
    hidden = []
    candidates = {}
    for pair, uses in sorted(reached.items()):
        if pair[3:] not in candidates:
            candidates[pair[3:]] = wrong_rows(*pair[3:])
        changes = candidates[pair[3:]]
        for use in uses:
            changes = use.hiding(changes)
            if not changes:
                break
        hidden += [(pair, name) for _, name in changes]
    return hidden
