TILE_WIDTH = 16
TILE_HEIGHT = 4
TILE_SAMPLES = TILE_WIDTH * TILE_HEIGHT
SLOT_BYTES = 96
SLOT_BEATS = 3
BEAT_BITS = 256
HEADER_BITS = 32
MAX_K = 11


def make_header(beats, raw, k, minimum):
    return (beats & 3) | ((raw & 1) << 2) | ((k & 15) << 4) | ((minimum & 1023) << 8)


def parse_header(slot_bits):
    header = slot_bits & 0xFFFFFFFF
    return {
        "beats": header & 3,
        "raw": (header >> 2) & 1,
        "k": (header >> 4) & 15,
        "min": (header >> 8) & 1023,
    }


def is_malformed(header):
    if header["beats"] == 0 or header["k"] > MAX_K:
        return True
    if header["raw"]:
        return header["beats"] < 3
    return HEADER_BITS + TILE_SAMPLES * header["k"] > BEAT_BITS * header["beats"]


def prediction(values, index):
    if index % TILE_WIDTH:
        return values[index - 1]
    if index:
        return values[index - TILE_WIDTH]
    return 0


def residuals(samples):
    minimum = min(samples)
    values = [sample - minimum for sample in samples]
    return minimum, [values[i] - prediction(values, i) for i in range(TILE_SAMPLES)]


def fits(residual, k):
    if k == 0:
        return residual == 0
    return -(1 << (k - 1)) <= residual < (1 << (k - 1))


def residual_width(residual_list):
    k = 0
    while not all(fits(r, k) for r in residual_list):
        k += 1
    return k


def code_beats(raw, k):
    if raw:
        return SLOT_BEATS
    return (HEADER_BITS + TILE_SAMPLES * k + BEAT_BITS - 1) // BEAT_BITS


def encode(samples, filler=0):
    """Returns the 768 slot bits of one tile. Bits past the code take the filler bits."""
    assert len(samples) == TILE_SAMPLES and all(0 <= s <= 1023 for s in samples)
    minimum, residual_list = residuals(samples)
    k = residual_width(residual_list)
    raw = k >= 10
    beats = code_beats(raw, k)
    if raw:
        code = make_header(beats, 1, 0, minimum)
        for i, sample in enumerate(samples):
            code |= sample << (HEADER_BITS + 10 * i)
        code_length = HEADER_BITS + 10 * TILE_SAMPLES
    else:
        code = make_header(beats, 0, k, minimum)
        for i, r in enumerate(residual_list):
            code |= (r & ((1 << k) - 1)) << (HEADER_BITS + k * i)
        code_length = HEADER_BITS + k * TILE_SAMPLES
    slot_mask = (1 << (SLOT_BEATS * BEAT_BITS)) - 1
    filler_bits = (filler << code_length) & slot_mask
    return code | filler_bits


def decode(slot_bits):
    """Returns (samples, malformed)."""
    header = parse_header(slot_bits)
    if is_malformed(header):
        return [0] * TILE_SAMPLES, True
    if header["raw"]:
        return [(slot_bits >> (HEADER_BITS + 10 * i)) & 1023 for i in range(TILE_SAMPLES)], False
    k = header["k"]
    values = []
    for i in range(TILE_SAMPLES):
        field = (slot_bits >> (HEADER_BITS + k * i)) & ((1 << k) - 1)
        if k and field >> (k - 1):
            field -= 1 << k
        values.append((prediction(values, i) + field) % 1024)
    return [(header["min"] + v) % 1024 for v in values], False


def slot_to_beats(slot_bits):
    mask = (1 << BEAT_BITS) - 1
    return [(slot_bits >> (BEAT_BITS * i)) & mask for i in range(SLOT_BEATS)]


def beats_to_slot(beats):
    slot_bits = 0
    for i, beat in enumerate(beats):
        slot_bits |= beat << (BEAT_BITS * i)
    return slot_bits
