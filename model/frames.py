import random

import tile_code
from reference import Config, Memory

FRAME_WIDTH = 320
FRAME_HEIGHT = 192
FRAME_COUNT = 8

# Shared layout of the reference frames. The pitches are not divisors of 4 KB, so tile
# rows start at every offset and many slots straddle a 4 KB boundary. The last base
# makes the plane addresses wrap at 40 bits.
LUMA_PITCH = 1984
CHROMA_PITCH = 992
CB_OFFSET = 0x178E0
CR_OFFSET = CB_OFFSET + 24 * CHROMA_PITCH + 64
FRAME_BASES = [
    0x0080000F80,
    0x12345670A0,
    0x3FFFFFF000,
    0x7A5A5A4020,
    0x8000000060,
    0xA5C3E12FE0,
    0xDEADBEE3C0,
    0xFFFFFE8040,
]
EIGHT_BIT_FRAMES = (0, 1, 2, 3)


def frame_bit_depth(frame):
    return 8 if frame in EIGHT_BIT_FRAMES else 10


def smooth_field(width, height, maximum, rng, cell):
    columns = width // cell + 2
    rows = height // cell + 2
    low = maximum // 8
    control = [[rng.randrange(low, maximum - low) for _ in range(columns)] for _ in range(rows)]
    field = []
    for y in range(height):
        gy, fy = divmod(y, cell)
        row = []
        for x in range(width):
            gx, fx = divmod(x, cell)
            top = control[gy][gx] * (cell - fx) + control[gy][gx + 1] * fx
            bottom = control[gy + 1][gx] * (cell - fx) + control[gy + 1][gx + 1] * fx
            row.append((top * (cell - fy) + bottom * fy) // (cell * cell))
        field.append(row)
    return field


def make_plane(width, height, bit_depth, rng):
    """Synthetic picture with smooth areas, flat areas (k = 0 tiles), sharp edges and
    noisy patches (raw tiles)."""
    maximum = (1 << bit_depth) - 1
    image = smooth_field(width, height, maximum, rng, 32)
    detail = smooth_field(width, height, maximum // 4, rng, 8)
    for y in range(height):
        for x in range(width):
            image[y][x] += detail[y][x] - maximum // 8 + rng.randrange(-2, 3)

    def rectangle(min_size, max_size):
        w = rng.randrange(min_size, max_size)
        h = rng.randrange(min_size, max_size)
        return rng.randrange(0, width - w), rng.randrange(0, height - h), w, h

    for _ in range(6):
        x0, y0, w, h = rectangle(12, width // 4)
        level = rng.randrange(maximum + 1)
        for y in range(y0, y0 + h):
            for x in range(x0, x0 + w):
                image[y][x] = level
    for _ in range(4):
        x0, y0, w, h = rectangle(8, width // 5)
        step = rng.randrange(maximum // 4, maximum // 2) * rng.choice((-1, 1))
        for y in range(y0, y0 + h):
            for x in range(x0, x0 + w):
                image[y][x] += step
    for _ in range(4):
        x0, y0, w, h = rectangle(16, width // 4)
        level = rng.randrange(maximum // 4, maximum // 2)
        slope = rng.choice((-1, 1))
        for y in range(y0, y0 + h):
            for x in range(x0, x0 + w):
                image[y][x] = level + slope * ((x + 2 * y) // 16)
    for _ in range(4):
        x0, y0, w, h = rectangle(16, width // 6)
        amplitude = rng.randrange(maximum // 8, maximum // 2)
        for y in range(y0, y0 + h):
            for x in range(x0, x0 + w):
                image[y][x] += rng.randrange(-amplitude, amplitude + 1)
    return [[min(max(v, 0), maximum) for v in row] for row in image]


def make_frames(seed=1):
    """Returns frames[f][plane] as 2D sample lists."""
    rng = random.Random(seed)
    frames = []
    for frame in range(FRAME_COUNT):
        bit_depth = frame_bit_depth(frame)
        planes = [make_plane(FRAME_WIDTH, FRAME_HEIGHT, bit_depth, rng)]
        for _ in (1, 2):
            planes.append(make_plane(FRAME_WIDTH // 2, FRAME_HEIGHT // 2, bit_depth, rng))
        frames.append(planes)
    return frames


def layout(bases=FRAME_BASES, luma_pitch=LUMA_PITCH, chroma_pitch=CHROMA_PITCH,
           cb_offset=CB_OFFSET, cr_offset=CR_OFFSET):
    return Config(list(bases), luma_pitch, chroma_pitch, cb_offset, cr_offset,
                  FRAME_WIDTH - 1, FRAME_HEIGHT - 1, 0)


def tile_samples(plane_image, tx, ty):
    return [plane_image[ty * tile_code.TILE_HEIGHT + y][tx * tile_code.TILE_WIDTH + x]
            for y in range(tile_code.TILE_HEIGHT) for x in range(tile_code.TILE_WIDTH)]


def store_frame(memory, config, slot, planes, rng, statistics=None):
    """Encodes the planes of one frame into the tile slots of reference slot `slot`.
    Bits of a slot past the code are random, because the decoder must ignore them."""
    for plane, image in enumerate(planes):
        height = len(image)
        width = len(image[0])
        for ty in range(height // tile_code.TILE_HEIGHT):
            for tx in range(width // tile_code.TILE_WIDTH):
                bits = tile_code.encode(tile_samples(image, tx, ty), rng.getrandbits(768))
                if statistics is not None:
                    header = tile_code.parse_header(bits)
                    key = "raw" if header["raw"] else "k%d" % header["k"]
                    statistics[key] = statistics.get(key, 0) + 1
                memory.write_slot(config.slot_address(slot, plane, tx, ty), bits)


def build_memory(frames, config, slots=range(FRAME_COUNT), seed=7, statistics=None):
    memory = Memory()
    rng = random.Random(seed)
    for slot in slots:
        store_frame(memory, config, slot, frames[slot], rng, statistics)
    return memory
