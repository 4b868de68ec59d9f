from dataclasses import dataclass, field

import tile_code

ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
BEAT_BYTES = 32

FLAG_SLVERR = 1
FLAG_DECERR = 2


@dataclass
class Config:
    ref_base: list = field(default_factory=lambda: [0] * 8)
    luma_pitch: int = 0
    chroma_pitch: int = 0
    cb_offset: int = 0
    cr_offset: int = 0
    width_m1: int = 0
    height_m1: int = 0
    bit_depth_10: int = 0
    generation: int = 0

    def copy(self):
        return Config(list(self.ref_base), self.luma_pitch, self.chroma_pitch, self.cb_offset,
                      self.cr_offset, self.width_m1, self.height_m1, self.bit_depth_10, self.generation)

    @property
    def bit_depth(self):
        return 10 if self.bit_depth_10 else 8

    def plane_size(self, plane):
        sub = 1 if plane else 0
        return (self.width_m1 + 1 + sub) >> sub, (self.height_m1 + 1 + sub) >> sub

    def plane_offset(self, plane):
        return (0, self.cb_offset, self.cr_offset)[plane]

    def plane_pitch(self, plane):
        return self.luma_pitch if plane == 0 else self.chroma_pitch

    def slot_address(self, slot, plane, tx, ty):
        address = (self.ref_base[slot] + self.plane_offset(plane) + ty * self.plane_pitch(plane)
                   + tx * tile_code.SLOT_BYTES)
        return address & ADDRESS_MASK


class Memory:
    """AXI beats by byte address. Beats not stored read as zero with OKAY."""

    def __init__(self):
        self.beats = {}

    def write(self, address, data, flags=0):
        assert address % BEAT_BYTES == 0
        self.beats[address & ADDRESS_MASK] = (flags, data)

    def read(self, address):
        return self.beats.get(address & ADDRESS_MASK, (0, 0))

    def write_slot(self, address, slot_bits, flags=(0, 0, 0)):
        for k, beat in enumerate(tile_code.slot_to_beats(slot_bits)):
            self.write((address + BEAT_BYTES * k) & ADDRESS_MASK, beat, flags[k])

    def read_slot(self, address):
        flags = []
        beats = []
        for k in range(tile_code.SLOT_BEATS):
            beat_flags, data = self.read((address + BEAT_BYTES * k) & ADDRESS_MASK)
            flags.append(beat_flags)
            beats.append(data)
        return tile_code.beats_to_slot(beats), flags


class ReferencePlane:
    """One plane of one reference slot as the core sees it through the tile code.
    Positions outside the plane take the edge sample. Errors of the tiles that were
    read are collected in errors ('axi', 'tile')."""

    def __init__(self, memory, config, slot, plane):
        self.memory = memory
        self.config = config
        self.slot = slot
        self.plane = plane
        width, height = config.plane_size(plane)
        self.last_x = width - 1
        self.last_y = height - 1
        self.tiles = {}
        self.errors = set()
        self.tiles_read = set()

    def decode_tile(self, tx, ty):
        address = self.config.slot_address(self.slot, self.plane, tx, ty)
        slot_bits, flags = self.memory.read_slot(address)
        if any(flags):
            self.errors.add("axi")
            return [0] * tile_code.TILE_SAMPLES
        samples, malformed = tile_code.decode(slot_bits)
        if malformed:
            self.errors.add("tile")
        return samples

    def tile(self, tx, ty):
        key = (tx, ty)
        self.tiles_read.add(key)
        if key not in self.tiles:
            self.tiles[key] = self.decode_tile(tx, ty)
        return self.tiles[key]

    def sample(self, x, y):
        x = min(max(x, 0), self.last_x)
        y = min(max(y, 0), self.last_y)
        samples = self.tile(x // tile_code.TILE_WIDTH, y // tile_code.TILE_HEIGHT)
        return samples[(y % tile_code.TILE_HEIGHT) * tile_code.TILE_WIDTH + x % tile_code.TILE_WIDTH]

    def window(self, x0, y0, width, height):
        return [[self.sample(x0 + c, y0 + r) for c in range(width)] for r in range(height)]
