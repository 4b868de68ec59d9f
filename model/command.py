from dataclasses import dataclass, field

MODE_SIMPLE = 0
MODE_OBMC = 1
MODE_WARP = 2
MODE_RESERVED = 3

BEATS_OF_MODE = {MODE_SIMPLE: 1, MODE_OBMC: 3, MODE_WARP: 2}

# Beat 0 fields: name, low bit, width
HEADER_FIELDS = [
    ("mode", 0, 2),
    ("compound", 2, 1),
    ("plane", 3, 2),
    ("frame_start", 5, 1),
    ("ref0", 6, 3),
    ("ref1", 9, 3),
    ("log2w", 12, 3),
    ("log2h", 15, 3),
    ("filter_x", 18, 2),
    ("filter_y", 20, 2),
    ("above_depth_log2", 22, 3),
    ("left_depth_log2", 25, 3),
    ("x", 32, 13),
    ("y", 48, 13),
    ("mv0_row", 64, 16),
    ("mv0_col", 80, 16),
    ("mv1_row", 96, 16),
    ("mv1_col", 112, 16),
]
SIGNED_FIELDS = {"mv0_row", "mv0_col", "mv1_row", "mv1_col", "mv_row", "mv_col"}

NEIGHBOR_FIELDS = [
    ("valid", 0, 1),
    ("ref", 1, 3),
    ("filter_x", 4, 2),
    ("filter_y", 6, 2),
    ("offset4", 8, 5),
    ("length4_m1", 13, 5),
    ("mv_row", 32, 16),
    ("mv_col", 48, 16),
]


def to_field(value, width):
    return value & ((1 << width) - 1)


def from_field(bits, width, signed):
    if signed and bits >> (width - 1):
        return bits - (1 << width)
    return bits


def pack_fields(values, fields):
    word = 0
    for name, low, width in fields:
        word |= to_field(values.get(name, 0), width) << low
    return word


def unpack_fields(word, fields):
    return {name: from_field((word >> low) & ((1 << width) - 1), width, name in SIGNED_FIELDS)
            for name, low, width in fields}


@dataclass
class Neighbor:
    valid: int = 0
    ref: int = 0
    filter_x: int = 0
    filter_y: int = 0
    offset4: int = 0
    length4_m1: int = 0
    mv_row: int = 0
    mv_col: int = 0


@dataclass
class Command:
    mode: int = MODE_SIMPLE
    compound: int = 0
    plane: int = 0
    frame_start: int = 0
    ref0: int = 0
    ref1: int = 0
    log2w: int = 3
    log2h: int = 3
    filter_x: int = 0
    filter_y: int = 0
    above_depth_log2: int = 0
    left_depth_log2: int = 0
    x: int = 0
    y: int = 0
    mv0_row: int = 0
    mv0_col: int = 0
    mv1_row: int = 0
    mv1_col: int = 0
    warp_params: list = field(default_factory=lambda: [0, 0, 1 << 16, 0, 0, 1 << 16])
    alpha: int = 0
    beta: int = 0
    gamma: int = 0
    delta: int = 0
    above: list = field(default_factory=lambda: [Neighbor() for _ in range(4)])
    left: list = field(default_factory=lambda: [Neighbor() for _ in range(4)])

    @property
    def width(self):
        return 1 << self.log2w

    @property
    def height(self):
        return 1 << self.log2h

    def header_values(self):
        return {name: getattr(self, name) for name, _, _ in HEADER_FIELDS}


def pack(command):
    """The command beats of a well-formed command."""
    beats = [pack_fields(command.header_values(), HEADER_FIELDS)]
    if command.mode == MODE_WARP:
        word = 0
        for k, value in enumerate(command.warp_params):
            word |= to_field(value, 32) << (32 * k)
        for k, value in enumerate((command.alpha, command.beta, command.gamma, command.delta)):
            word |= to_field(value, 16) << (192 + 16 * k)
        beats.append(word)
    elif command.mode == MODE_OBMC:
        for side in (command.above, command.left):
            word = 0
            for i, neighbor in enumerate(side):
                word |= pack_fields(vars(neighbor), NEIGHBOR_FIELDS) << (64 * i)
            beats.append(word)
    return beats


def parse(beats):
    """Builds a Command from its beats, as far as the beats go."""
    command = Command(**unpack_fields(beats[0], HEADER_FIELDS))
    if command.mode == MODE_WARP and len(beats) > 1:
        word = beats[1]
        command.warp_params = [from_field((word >> (32 * k)) & 0xFFFFFFFF, 32, True) for k in range(6)]
        command.alpha, command.beta, command.gamma, command.delta = [
            from_field((word >> (192 + 16 * k)) & 0xFFFF, 16, True) for k in range(4)]
    if command.mode == MODE_OBMC and len(beats) > 2:
        for side, word in ((command.above, beats[1]), (command.left, beats[2])):
            for i in range(4):
                side[i] = Neighbor(**unpack_fields((word >> (64 * i)) & ((1 << 64) - 1), NEIGHBOR_FIELDS))
    return command


def region_end(neighbor):
    return 4 * (neighbor.offset4 + neighbor.length4_m1) + 3


def command_error(beats):
    """Returns the reason a command is dropped, or None."""
    header = unpack_fields(beats[0], HEADER_FIELDS)
    mode = header["mode"]
    if mode == MODE_RESERVED:
        return "reserved mode"
    if len(beats) != BEATS_OF_MODE[mode]:
        return "beat count"
    command = parse(beats)
    if command.plane == 3:
        return "reserved plane"
    if command.log2w == 0 or command.log2h == 0:
        return "zero size"
    if command.compound and mode != MODE_SIMPLE:
        return "compound"
    if mode == MODE_WARP and (command.width < 8 or command.height < 8):
        return "small warp"
    if mode == MODE_OBMC:
        for side, depth_log2, length, depth_limit in (
                (command.above, command.above_depth_log2, command.width, command.height),
                (command.left, command.left_depth_log2, command.height, command.width)):
            valid = [n for n in side if n.valid]
            if not valid:
                continue
            if depth_log2 == 0 or depth_log2 > 5 or (1 << depth_log2) > depth_limit:
                return "depth"
            if any(region_end(n) >= length for n in valid):
                return "region"
    return None
