#!/usr/bin/env python3
import filecmp
import functools
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coef_cover
import command as cmd
import frames
import tile_code
from av1_tables import OBMC_MASKS, SUBPEL_FILTERS, WARPED_FILTERS
from command import Command, Neighbor, MODE_OBMC, MODE_SIMPLE, MODE_WARP
from core import Core, compound_offset
from inter_pred import (DIV_LUT, block_inter_prediction, block_warp, clip3, filter_index, round2,
                        scale_motion_vector, setup_shear, warp_projection)
from reference import ReferencePlane
from reference import Config, Memory
import gen_cases
import session as session_ops
from session import (CTRL, OP_APB_READ, OP_APB_WRITE, OP_CMD, OP_CORE_RESET, STATUS, WRITABLE,
                     Session, config_from_registers)

KNOWN_OPS = {value for module in (session_ops, gen_cases) for name, value in vars(module).items()
             if name.startswith("OP_")}
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")


# TABLES
def test_filter_rows_sum_to_128():
    for table in SUBPEL_FILTERS:
        assert len(table) == 16
        for row in table:
            assert len(row) == 8 and sum(row) == 128, row
            assert all(value % 2 == 0 for value in row), row
    assert len(WARPED_FILTERS) == 193
    for row in WARPED_FILTERS:
        assert len(row) == 8 and sum(row) == 128, row


def test_filter_symmetry():
    # Phase 16 - p of each subpel filter mirrors phase p.
    for table in SUBPEL_FILTERS:
        for phase in range(1, 16):
            assert table[16 - phase] == table[phase][::-1], phase
    # The middle segment of Warped_Filters mirrors itself, the outer segments are shifts
    # of each other, and the last row repeats the one before.
    for k in range(1, 64):
        assert WARPED_FILTERS[128 - k] == WARPED_FILTERS[64 + k][::-1], k
        assert WARPED_FILTERS[128 + k][2:] == WARPED_FILTERS[k][:6], k
    assert WARPED_FILTERS[192] == WARPED_FILTERS[191]


def test_obmc_masks():
    assert sorted(OBMC_MASKS) == [2, 4, 8, 16, 32]
    for length, mask in OBMC_MASKS.items():
        assert len(mask) == length and mask[-1] == 64
        assert all(a <= b for a, b in zip(mask, mask[1:])) and all(32 < m <= 64 for m in mask)


def test_div_lut():
    # Entries of Div_Lut as printed in section 7.11.3.7.
    printed = {0: 16384, 1: 16320, 2: 16257, 10: 15768, 11: 15709, 21: 15142, 22: 15087,
               32: 14564, 43: 14028, 54: 13530, 65: 13066, 76: 12633, 87: 12228, 98: 11848,
               109: 11491, 120: 11155, 131: 10838, 142: 10538, 153: 10255, 164: 9986, 175: 9732,
               186: 9489, 197: 9259, 208: 9039, 219: 8830, 230: 8630, 241: 8439, 252: 8257,
               253: 8240, 254: 8224, 255: 8208, 256: 8192}
    for index, value in printed.items():
        assert DIV_LUT[index] == value, index


# TILE CODE
def random_tiles(rng, count):
    for trial in range(count):
        kind = trial % 6
        if kind == 5:
            slope = rng.randrange(20, 64)
            yield [min(1023, slope * (i % 16) + rng.randrange(4) * (i // 16)) for i in range(64)]
        elif kind == 0:
            yield [rng.randrange(1024) for _ in range(64)]
        elif kind == 1:
            yield [rng.randrange(1024)] * 64
        elif kind == 2:
            base = rng.randrange(512)
            yield [base + rng.randrange(1 << rng.randrange(1, 10)) for _ in range(64)]
        elif kind == 3:
            yield [max(0, min(1023, 500 + (x % 16) * rng.randrange(-30, 30) + rng.randrange(-2, 3)))
                   for x in range(64)]
        else:
            yield [rng.choice((0, 1023)) for _ in range(64)]


def test_tile_round_trip():
    rng = random.Random(3)
    seen = set()
    for samples in random_tiles(rng, 3000):
        bits = tile_code.encode(samples, rng.getrandbits(768))
        header = tile_code.parse_header(bits)
        seen.add("raw" if header["raw"] else header["k"])
        assert header["beats"] == tile_code.code_beats(header["raw"], header["k"])
        decoded, malformed = tile_code.decode(bits)
        assert not malformed and decoded == samples
    assert "raw" in seen and 0 in seen


def test_tile_smallest_width():
    rng = random.Random(4)
    for samples in random_tiles(rng, 500):
        header = tile_code.parse_header(tile_code.encode(samples))
        if header["raw"]:
            continue
        minimum, residual_list = tile_code.residuals(samples)
        assert all(tile_code.fits(r, header["k"]) for r in residual_list)
        if header["k"]:
            assert not all(tile_code.fits(r, header["k"] - 1) for r in residual_list)


def test_malformed_headers():
    make = tile_code.make_header
    for header in (make(0, 0, 2, 5), make(3, 0, 12, 5), make(3, 0, 15, 5), make(1, 0, 4, 5),
                   make(2, 0, 8, 0), make(1, 1, 0, 0), make(2, 1, 0, 0), make(3, 1, 12, 0)):
        samples, malformed = tile_code.decode(header | (0x5A5A << 40))
        assert malformed and samples == [0] * 64, hex(header)
    for header in (make(1, 0, 3, 5), make(3, 0, 11, 5), make(3, 0, 10, 5), make(3, 1, 11, 7),
                   make(2, 0, 0, 9)):
        assert not tile_code.decode(header)[1], hex(header)


# PREDICTION
def flat_memory(config, value):
    memory = Memory()
    samples = [value] * 64
    for slot in range(2):
        for plane in range(3):
            width, height = config.plane_size(plane)
            for ty in range(height // 4):
                for tx in range(width // 16):
                    memory.write_slot(config.slot_address(slot, plane, tx, ty), tile_code.encode(samples))
    return memory


def small_config(bit_depth_10=0):
    return Config([0x100000 * (s + 1) for s in range(8)], 0x800, 0x400, 0x20000, 0x30000, 63, 31,
                  bit_depth_10)


def samples_of(beat):
    strobe, data, _ = beat
    return [(data >> (16 * j)) & 0xFFFF for j in range(4) if strobe >> j & 1]


def test_flat_reference_gives_flat_prediction():
    rng = random.Random(5)
    for bit_depth_10, value in ((0, 200), (1, 900)):
        config = small_config(bit_depth_10)
        core = Core(flat_memory(config, value))
        for trial in range(30):
            mode = (MODE_SIMPLE, MODE_WARP, MODE_OBMC)[trial % 3]
            command = Command(mode=mode, plane=trial % 2, log2w=3 + trial % 2, log2h=3,
                              filter_x=rng.randrange(4), filter_y=rng.randrange(4), x=8, y=8,
                              mv0_row=rng.randrange(-200, 200), mv0_col=rng.randrange(-200, 200))
            if mode == MODE_WARP:
                while True:
                    params = [rng.randrange(-1 << 20, 1 << 20), rng.randrange(-1 << 20, 1 << 20),
                              65536 + rng.randrange(-4000, 4000), rng.randrange(-4000, 4000),
                              rng.randrange(-4000, 4000), 65536 + rng.randrange(-4000, 4000)]
                    valid, *shear = setup_shear(params)
                    if valid:
                        break
                command.warp_params = params
                command.alpha, command.beta, command.gamma, command.delta = shear
            if mode == MODE_OBMC:
                command.above_depth_log2 = command.left_depth_log2 = 2
                command.above[0] = Neighbor(1, 1, 2, 3, 0, 1, 13, -77)
                command.left[0] = Neighbor(1, 0, 1, 0, 0, 1, -5, 50)
            for beat in core.predict(command, config).beats:
                assert all(sample == value for sample in samples_of(beat)), (trial, beat)


def test_integer_motion_copies_reference():
    rng = random.Random(6)
    image = [[rng.randrange(1024) if y < 16 else 300 + x + y for x in range(64)] for y in range(32)]
    config = small_config(1)
    memory = Memory()
    for ty in range(8):
        for tx in range(4):
            memory.write_slot(config.slot_address(0, 0, tx, ty),
                              tile_code.encode(frames.tile_samples(image, tx, ty)))
    core = Core(memory)
    for filter_x in range(4):
        for compound in (0, 1):
            command = Command(mode=MODE_SIMPLE, compound=compound, log2w=4, log2h=2, x=16, y=8,
                              mv0_row=8 * 3, mv0_col=-8 * 5, mv1_row=8 * 3, mv1_col=-8 * 5,
                              filter_x=filter_x, filter_y=3 - filter_x)
            beats = core.predict(command, config).beats
            assert len(beats) == 16 * (1 + compound)
            for index, beat in enumerate(beats):
                index %= 16
                row = 11 + index // 4
                expected = [image[row][11 + 4 * (index % 4) + j] for j in range(4)]
                if compound:
                    expected = [16 * e + compound_offset(config.bit_depth) for e in expected]
                assert samples_of(beat) == expected, (filter_x, compound, index)


def test_obmc_with_own_motion_equals_simple():
    images = frames.make_frames(2)[:1]
    config = frames.layout()
    memory = frames.build_memory(images, config, slots=[0])
    core = Core(memory)
    own = Command(mode=MODE_SIMPLE, log2w=5, log2h=4, x=64, y=32, mv0_row=-19, mv0_col=37,
                  filter_x=2, filter_y=1)
    simple = core.predict(own, config)
    obmc = Command(**{**vars(own), "mode": MODE_OBMC, "above_depth_log2": 3, "left_depth_log2": 4,
                      "above": [Neighbor(1, 0, 2, 1, 0, 1, -19, 37), Neighbor(1, 0, 2, 1, 2, 5, -19, 37),
                                Neighbor(), Neighbor()],
                      "left": [Neighbor(1, 0, 2, 1, 0, 3, -19, 37), Neighbor(), Neighbor(), Neighbor()]})
    blended = core.predict(obmc, config)
    assert blended.images == simple.images
    assert sorted(sum((samples_of(b) for b in blended.beats), [])) == \
        sorted(sum((samples_of(b) for b in simple.beats), []))


def test_beats_cover_block_once():
    rng = random.Random(8)
    config = frames.layout()
    core = Core(frames.build_memory(frames.make_frames(3)[:1], config, slots=[0]))
    for log2w in range(1, 8):
        for log2h in range(1, 8):
            for compound in (0, 1):
                command = Command(mode=MODE_SIMPLE, compound=compound, log2w=log2w, log2h=log2h,
                                  x=rng.randrange(200), y=rng.randrange(100), mv0_row=rng.randrange(-99, 99))
                beats = core.predict(command, config).beats
                count = sum(bin(strobe).count("1") for strobe, _, _ in beats)
                assert count == (1 + compound) << (log2w + log2h)
                assert [last for _, _, last in beats] == [0] * (len(beats) - 1) + [1]
                for strobe, data, _ in beats:
                    for j in range(4):
                        if not strobe >> j & 1:
                            assert (data >> (16 * j)) & 0xFFFF == 0


def literal_inter(ref, start_x, start_y, w, h, filter_x, filter_y, round1):
    # The loops of section 7.11.3.4 as printed, sample by sample.
    intermediate = [[0] * w for _ in range(h + 7)]
    for r in range(h + 7):
        for c in range(w):
            p = start_x + 1024 * c
            s = 0
            for t in range(8):
                s += SUBPEL_FILTERS[filter_index(filter_x, w)][(p >> 6) & 15][t] * ref.sample(
                    clip3(0, ref.last_x, (p >> 10) + t - 3), clip3(0, ref.last_y, (start_y >> 10) + r - 3))
            intermediate[r][c] = round2(s, 3)
    pred = [[0] * w for _ in range(h)]
    for r in range(h):
        for c in range(w):
            p = (start_y & 1023) + 1024 * r
            s = 0
            for t in range(8):
                s += SUBPEL_FILTERS[filter_index(filter_y, h)][(p >> 6) & 15][t] * intermediate[(p >> 10) + t][c]
            pred[r][c] = round2(s, round1)
    return pred


def literal_warp(ref, plane, params, shear, x, y, i8, j8):
    # The loops of section 7.11.3.5 as printed, sample by sample.
    alpha, beta, gamma, delta = shear
    ix4, sx4, iy4, sy4 = warp_projection(plane, params, x, y, i8, j8)
    intermediate = [[0] * 8 for _ in range(15)]
    for i1 in range(-7, 8):
        for i2 in range(-4, 4):
            sx = sx4 + alpha * i2 + beta * i1
            offs = round2(sx, 10) + 64
            s = 0
            for i3 in range(8):
                s += WARPED_FILTERS[offs][i3] * ref.sample(clip3(0, ref.last_x, ix4 + i2 - 3 + i3),
                                                           clip3(0, ref.last_y, iy4 + i1))
            intermediate[i1 + 7][i2 + 4] = round2(s, 3)
    pred = [[0] * 8 for _ in range(8)]
    for i1 in range(-4, 4):
        for i2 in range(-4, 4):
            sy = sy4 + gamma * i2 + delta * i1
            offs = round2(sy, 10) + 64
            s = 0
            for i3 in range(8):
                s += WARPED_FILTERS[offs][i3] * intermediate[i1 + i3 + 4][i2 + 4]
            pred[i1 + 4][i2 + 4] = round2(s, 11)
    return pred


@functools.lru_cache(maxsize=None)
def seeded_frames():
    return frames.make_frames(4)


def test_filters_match_literal_loops():
    rng = random.Random(10)
    config = frames.layout()
    memory = frames.build_memory(seeded_frames()[:1], config, slots=[0])
    for trial in range(40):
        plane = trial % 3
        ref = ReferencePlane(memory, config, 0, plane)
        w = 1 << rng.randrange(1, 5)
        h = 1 << rng.randrange(1, 5)
        x = rng.randrange(-8, ref.last_x + 8)
        y = rng.randrange(-8, ref.last_y + 8)
        start_x, start_y, step_x, step_y = scale_motion_vector(plane, x, y, rng.randrange(-300, 300),
                                                               rng.randrange(-300, 300))
        filters = (rng.randrange(4), rng.randrange(4))
        round1 = rng.choice((7, 11))
        assert block_inter_prediction(ref, start_x, start_y, step_x, step_y, w, h, *filters, round1) == \
            literal_inter(ref, start_x, start_y, w, h, *filters, round1), trial
        while True:
            params = [rng.randrange(-1 << 22, 1 << 22), rng.randrange(-1 << 22, 1 << 22),
                      65536 + rng.randrange(-8191, 8192), rng.randrange(-8191, 8192),
                      rng.randrange(-8191, 8192), 65536 + rng.randrange(-8191, 8192)]
            valid, *shear = setup_shear(params)
            if valid:
                break
        assert block_warp(ref, plane, params, shear, x, y, 1, 0, 8, 16, 11) == \
            literal_warp(ref, plane, params, shear, x, y, 1, 0), trial


# COEFFICIENT COVERAGE
def refiltered(unit, pair, difference):
    """The output samples of a traced unit, filtered again with the pair's row changed."""
    def taps(filter_name, table, index, column):
        row = coef_cover.TABLE_ROWS[table][index]
        lanes = pair[0]
        if (lanes, (unit.column_offset + column) % lanes, filter_name, table, index) == pair:
            return [c + d for c, d in zip(row, difference)]
        return row

    intermediate = {key: round2(sum(c * s for c, s in zip(taps("H", table, index, key[0]), samples)), 3)
                    for key, (table, index, samples, _) in unit.horizontal.items()}
    result = []
    for table, index, column, _, first_row, _, round1 in unit.vertical:
        coefficients = taps("V", table, index, column)
        total = sum(c * intermediate[(column, first_row + t)] for t, c in enumerate(coefficients))
        value = round2(total, round1)
        result.append(value if unit.maximum is None else clip3(0, unit.maximum, value))
    return result


def test_coefficient_coverage():
    """The counter of the coefs case puts block column c in lane c modulo LANES, and
    its quick judgement of a wrong row agrees with filtering the blocks again."""
    rng = random.Random(13)
    config = frames.layout()
    # 10-bit content under an 8-bit configuration, so that many samples clip
    memory = frames.build_memory(seeded_frames()[4:5], config, slots=[0])
    warp = Command(mode=MODE_WARP, log2w=4, log2h=3, x=96, y=64)
    warp.warp_params = [-2 << 16, 3 << 16, 65536 + 3000, -2000, 1500, 65536 - 2500]
    valid, warp.alpha, warp.beta, warp.gamma, warp.delta = setup_shear(warp.warp_params)
    assert valid
    commands = [Command(mode=MODE_SIMPLE, compound=1, log2w=3, log2h=3, filter_x=1, filter_y=2, x=40, y=24,
                        mv0_row=5, mv0_col=-11, mv1_row=-3, mv1_col=6),
                Command(mode=MODE_SIMPLE, plane=1, log2w=1, log2h=2, x=20, y=12, mv0_row=7, mv0_col=9),
                warp]
    trace = coef_cover.FilterTrace()
    for command in commands:
        coef_cover.trace_command(memory, config, command, trace)
    reached = coef_cover.reached_pairs(trace)

    # 8x8 smooth at H phase 10 in every lane, the 2-wide 4-tap EIGHTTAP in lanes 0 and 1
    assert all((lanes, lane, "H", 1, 10) in reached for lanes in (4, 2) for lane in range(lanes))
    assert {pair[1] for pair in reached if pair[0] == 4 and pair[2:] == ("H", 4, 9)} == {0, 1}
    missing = coef_cover.missing_pairs(reached)
    assert (4, 2, "H", 4, 9) in missing and (4, 1, "H", 4, 9) not in missing
    assert coef_cover.parse_pair("2:V:warp:147") == (4, 2, "V", 6, 147)
    assert all(coef_cover.parse_pair(coef_cover.pair_name(pair)) == pair for pair in reached)
    for text in ("4:V:warp:1", "1:X:warp:1", "2/1:H:smooth:16", "1:H:wiener:0"):
        try:
            coef_cover.parse_pair(text)
        except ValueError:
            continue
        raise AssertionError(text)

    # every use of a pair hides the wrong row exactly when no output sample changes
    verdicts = set()
    for pair in rng.sample(sorted(reached), 40):
        for difference, name in rng.sample(coef_cover.wrong_rows(pair[3], pair[4]), 12):
            changes = [(difference, name)]
            for use in reached[pair]:
                changes = use.hiding(changes)
            shown = any(refiltered(unit, pair, difference) != refiltered(unit, pair, (0,) * 8)
                        for unit in trace.units)
            assert shown == (not changes), (pair, name)
            verdicts.add(shown)
    assert verdicts == {True, False}


# COMMANDS
def test_command_round_trip_and_errors():
    rng = random.Random(9)
    for _ in range(200):
        command = Command(mode=rng.choice((0, 1, 2)), plane=rng.randrange(3), log2w=rng.randrange(1, 8),
                          log2h=rng.randrange(1, 8), x=rng.randrange(8192), y=rng.randrange(8192),
                          mv0_row=rng.randrange(-32768, 32768), mv1_col=rng.randrange(-32768, 32768),
                          filter_x=rng.randrange(4), above_depth_log2=rng.randrange(8))
        command.warp_params = [rng.randrange(-1 << 31, 1 << 31) for _ in range(6)]
        command.alpha = rng.randrange(-32768, 32768)
        command.delta = rng.randrange(-32768, 32768)
        command.above[2] = Neighbor(1, 5, 2, 1, 31, 31, -32768, 32767)
        parsed = cmd.parse(cmd.pack(command))
        for name, _, _ in cmd.HEADER_FIELDS:
            assert getattr(parsed, name) == getattr(command, name), name
        if command.mode == MODE_WARP:
            assert parsed.warp_params == command.warp_params and parsed.alpha == command.alpha
        if command.mode == MODE_OBMC:
            assert parsed.above == command.above
    good = cmd.pack(Command(mode=MODE_SIMPLE, log2w=3, log2h=3))
    assert cmd.command_error(good) is None
    assert cmd.command_error(good + [0]) == "beat count"
    warp = cmd.pack(Command(mode=MODE_WARP, log2w=3, log2h=4))
    assert cmd.command_error(warp) is None and cmd.command_error(warp[:1]) == "beat count"
    assert cmd.command_error(cmd.pack(Command(mode=MODE_WARP, log2w=2, log2h=4))) == "small warp"
    obmc = Command(mode=MODE_OBMC, log2w=4, log2h=3, above_depth_log2=2, left_depth_log2=3)
    obmc.above[1] = Neighbor(1, 0, 0, 0, 2, 1)
    assert cmd.command_error(cmd.pack(obmc)) is None
    obmc.above[1].length4_m1 = 2
    assert cmd.command_error(cmd.pack(obmc)) == "region"
    obmc.above[1].length4_m1 = 1
    obmc.left[0] = Neighbor(1, 0, 0, 0, 0, 1)
    assert cmd.command_error(cmd.pack(obmc)) is None
    obmc.left_depth_log2 = 4
    assert cmd.command_error(cmd.pack(obmc)) is None
    obmc.left_depth_log2 = 5
    assert cmd.command_error(cmd.pack(obmc)) == "depth"


# REGISTERS
def test_register_rules():
    session = Session(Memory())
    session.write(STATUS, 5)
    session.write(0x068, 5)
    session.write(0x010, 0xFFFFFFFF)
    session.write(0x060, 0xFFFFFFFF)
    session.read(0x010)
    session.read(0x060)
    session.read(0x00C)
    session.read(0x000)
    ops = [(code, arg, data) for code, arg, data in session.ops if code in (OP_APB_WRITE, OP_APB_READ)]
    errors = [arg >> 12 & 1 for _, arg, _ in ops]
    assert errors == [1, 1, 0, 0, 0, 0, 1, 0]
    assert ops[4][2] & 0xFFFFFFFF == 0xFFFFFFE0 and ops[5][2] & 0xFFFFFFFF == 0x1FFF1FFF
    session.write(0x000, 1)
    session.write(0x000, 3)
    assert session.next_gen == 2 and session.pending.generation == 2


# CASE FILES
def test_case_files():
    """The generated files have the formats of the testbench, and the beats of each case
    are the model's prediction of its own stimulus."""
    if not os.path.isdir(os.path.join(CASES, "frames")):
        print("  (no generated cases, skipped)")
        return
    widths = {"stim.hex": 80, "mem.hex": 76, "expect.hex": 24}
    for name in sorted(os.listdir(CASES)):
        for file_name, width in widths.items():
            path = os.path.join(CASES, name, file_name)
            if not os.path.exists(path):
                continue
            with open(path) as stream:
                lines = stream.read().split("\n")
            assert lines[0] == "// generated by model/gen_cases.py; do not edit", path
            assert lines[-1] == "" and all(len(line) == width for line in lines[1:-1]), path
            if file_name == "mem.hex":
                assert lines[-2].startswith("ff")
            if file_name == "expect.hex":
                assert lines[-2].startswith("ffff")
            if file_name == "stim.hex":
                assert lines[-2].startswith("ff")
                codes = [int(line[:2], 16) for line in lines[1:-1]]
                assert set(codes) <= KNOWN_OPS, path
                assert gen_cases.OP_LIMITS not in codes[:-2], path


def read_hex(path):
    with open(path) as stream:
        return [line for line in stream.read().split("\n")[1:] if line]


def load_memory(paths):
    memory = Memory()
    for path in paths:
        for line in read_hex(path):
            flags = int(line[:2], 16)
            if flags == 0xFF:
                break
            memory.write(int(line[2:12], 16), int(line[12:], 16), flags)
    return memory


def replay(name):
    """Runs the stimulus of a case without resets through the model again, from its files."""
    directory = os.path.join(CASES, name)
    core = Core(load_memory([os.path.join(CASES, "frames", "mem.hex"), os.path.join(directory, "mem.hex")]))
    registers = dict.fromkeys(WRITABLE, 0)
    pending = active = None
    beats = []
    predicted = []
    for line in read_hex(os.path.join(directory, "stim.hex")):
        value = int(line, 16)
        code = value >> 312
        arg = (value >> 256) & ((1 << 56) - 1)
        data = value & ((1 << 256) - 1)
        assert code != OP_CORE_RESET
        if code == OP_APB_WRITE:
            address = arg & 0xFFF
            if address in WRITABLE:
                registers[address] = data & WRITABLE[address]
            elif address == CTRL and data & 1:
                pending = config_from_registers(registers)
        elif code == OP_CMD:
            beats.append(data)
            if not arg & 1:
                continue
            index = arg >> 40
            if cmd.unpack_fields(beats[0], cmd.HEADER_FIELDS)["frame_start"] and pending:
                active, pending = pending, None
            if cmd.command_error(beats) is None:
                for strobe, word, last in core.predict(cmd.parse(beats), active).beats:
                    predicted.append("%04x%04x%016x" % (index, (last << 4) | strobe, word))
            beats = []
    expected = read_hex(os.path.join(directory, "expect.hex"))
    assert expected[-1].startswith("ffff")
    assert predicted == expected[:-1], name


def test_case_replay():
    for name in ("errors", "config", "edges"):
        if not os.path.isdir(os.path.join(CASES, name)):
            print("  (no generated case %s, skipped)" % name)
            continue
        replay(name)


def test_cases_are_current():
    """The committed cases are what the generator writes now."""
    if not os.path.isdir(os.path.join(CASES, "frames")):
        print("  (no generated cases, skipped)")
        return
    scratch = os.path.join(ROOT, "build", "model", "regenerated")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", scratch],
                   check=True, stdout=subprocess.DEVNULL)
    for name in sorted(os.listdir(scratch)):
        for file_name in ("stim.hex", "mem.hex", "expect.hex"):
            fresh = os.path.join(scratch, name, file_name)
            if os.path.exists(fresh):
                committed = os.path.join(CASES, name, file_name)
                assert os.path.exists(committed) and filecmp.cmp(fresh, committed, shallow=False), committed


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) > 1:
        CASES = os.path.abspath(sys.argv[1])
    sys.exit(main())
