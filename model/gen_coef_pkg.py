#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from av1_tables import OBMC_MASKS, SUBPEL_FILTERS, WARPED_FILTERS  # noqa: E402

TAPS = 8
SAMPLE_BITS = 10
INTER_ROUND0 = 3
COMPOUND_ROUND1 = 7
SINGLE_ROUND1 = 11
NEG, TWO, ONE = 4, 2, 1


def balanced_range(digits):
    return 2 * (4 ** digits - 1) // 3


def round2(x, n):
    return (x + (1 << (n - 1))) >> n


def signed_width(low, high):
    width = 1
    while not (-(1 << (width - 1)) <= low and high < (1 << (width - 1))):
        width += 1
    return width


def encode(value, digits, signed_top):
    """Radix-4 digits in -2..2 of value, least significant first."""
    result = [0] * digits
    rest = value
    for i in reversed(range(digits)):
        weight = 4 ** i
        digit = (abs(rest) * 2 + weight) // (2 * weight)
        digit = digit if rest >= 0 else -digit
        digit = max(-2 if signed_top or i < digits - 1 else 0, min(2, digit))
        result[i] = digit
        rest -= digit * weight
        assert abs(rest) <= balanced_range(i), (value, digits)
    return result


# Each tap gets as few digits as its column of both tables needs. Where the same
# count allows it, the top digit is kept at 0 to 2, so that its partial product
# is never negated. A negated partial product is formed as a one's complement,
# which leaves the sum short by the digit's weight. The lane places that bit in
# a free column of the next digit's row; for a top digit there is none, so the
# ROM stores the total of these weights per filter row as the correction field.
class Layout:
    def __init__(self, rows):
        self.digits = []
        self.signed_top = []
        for t in range(TAPS):
            low = min(r[t] for r in rows)
            high = max(r[t] for r in rows)
            signed = 1
            while not -balanced_range(signed) <= low <= high <= balanced_range(signed):
                signed += 1
            unsigned = 1
            while not (-balanced_range(unsigned - 1) <= low
                       and high <= 2 * 4 ** (unsigned - 1) + balanced_range(unsigned - 1)):
                unsigned += 1
            self.digits.append(min(signed, unsigned))
            self.signed_top.append(int(unsigned > signed))
        self.base = [sum(self.digits[:t]) for t in range(TAPS)]
        self.code_digits = sum(self.digits)
        coded = [self.fields(r) for r in rows]
        self.uses = {bit: [int(any(f[d] & bit for f, _ in coded)) for d in range(self.code_digits)]
                     for bit in (NEG, TWO, ONE)}
        fixes = [fix for _, fix in coded]
        self.fix_low = min((fix & -fix).bit_length() - 1 for fix in fixes if fix)
        self.fix_width = (max(fixes) >> self.fix_low).bit_length()
        self.code_width = 3 * self.code_digits + self.fix_width

    def fields(self, row):
        result = []
        fix = 0
        for t in range(TAPS):
            digits = encode(row[t], self.digits[t], self.signed_top[t])
            assert sum(d * 4 ** i for i, d in enumerate(digits)) == row[t]
            for i, d in enumerate(digits):
                field = (NEG if d < 0 else 0) | (TWO if abs(d) == 2 else 0) | (ONE if abs(d) == 1 else 0)
                result.append(field)
                if d < 0 and i == self.digits[t] - 1:
                    fix += 4 ** i
        return result, fix

    def code(self, row):
        result, fix = self.fields(row)
        word = (fix >> self.fix_low) << (3 * self.code_digits)
        for d, field in enumerate(result):
            word |= field << (3 * d)
        return word

    def decode(self, word):
        """Taps and correction as the lane reads them from a ROM word."""
        taps = []
        fix = 0
        for t in range(TAPS):
            value = 0
            for i in range(self.digits[t]):
                field = (word >> (3 * (self.base[t] + i))) & 7
                assert field & (TWO | ONE) != TWO | ONE
                magnitude = (2 if field & TWO else 0) + (1 if field & ONE else 0)
                value += (-magnitude if field & NEG else magnitude) * 4 ** i
                if field & NEG and i == self.digits[t] - 1:
                    fix += 4 ** i
            taps.append(value)
        assert (word >> (3 * self.code_digits)) << self.fix_low == fix
        return taps


def sum_ranges(rows):
    top = (1 << SAMPLE_BITS) - 1
    h_low = min(-top * sum(-c for c in r if c < 0) for r in rows)
    h_high = max(top * sum(c for c in r if c > 0) for r in rows)
    i_low = round2(h_low, INTER_ROUND0)
    i_high = round2(h_high, INTER_ROUND0)
    v_low = min(sum(c * (i_low if c > 0 else i_high) for c in r) for r in rows)
    v_high = max(sum(c * (i_high if c > 0 else i_low) for c in r) for r in rows)
    return h_low, h_high, i_low, i_high, v_low, v_high


def sv_list(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def package_lines():
    subpel = [row for table in SUBPEL_FILTERS for row in table]
    assert len(subpel) == 96 and len(WARPED_FILTERS) == 193
    rows = subpel + WARPED_FILTERS
    assert all(len(r) == TAPS and sum(r) == 128 for r in rows)
    layout = Layout(rows)
    assert all(layout.decode(layout.code(r)) == r for r in rows)

    h_low, h_high, i_low, i_high, v_low, v_high = sum_ranges(rows)
    h_width = signed_width(h_low, h_high + (1 << (INTER_ROUND0 - 1)))
    i_width = signed_width(i_low, i_high)
    v_width = signed_width(v_low, v_high + (1 << (SINGLE_ROUND1 - 1)))
    hex_digits = (layout.code_width + 3) // 4

    lines = [
        "// Generated by model/gen_coef_pkg.py from model/av1_tables.py; do not edit.",
        "package bmc_coef_pkg;",
        "",
        "  // FILTER CODE LAYOUT",
        "  // Three bits a radix-4 digit (negate, two, one), tap 0 digit 0 first, then",
        "  // the correction field that makes up for the negated top digits.",
        f"  localparam int FILTER_TAPS = {TAPS};",
        f"  localparam int CODE_DIGITS = {layout.code_digits};",
        f"  localparam int TAP_DIGITS [FILTER_TAPS] = {sv_list(layout.digits)};",
        f"  localparam int TAP_BASE [FILTER_TAPS] = {sv_list(layout.base)};",
        f"  localparam bit DIGIT_NEG [CODE_DIGITS] = {sv_list(layout.uses[NEG])};",
        f"  localparam bit DIGIT_TWO [CODE_DIGITS] = {sv_list(layout.uses[TWO])};",
        f"  localparam bit DIGIT_ONE [CODE_DIGITS] = {sv_list(layout.uses[ONE])};",
        f"  localparam int FIX_LOW = {layout.fix_low};",
        f"  localparam int FIX_WIDTH = {layout.fix_width};",
        f"  localparam int CODE_WIDTH = {layout.code_width};",
        "",
        "  typedef logic [CODE_WIDTH-1:0] filter_code_t;",
        "",
        "  // SUM WIDTHS",
        f"  // Worst cases over both tables for 10-bit samples: H sum {h_low} to {h_high},",
        f"  // intermediate {i_low} to {i_high}, V sum {v_low} to {v_high}. The widths also hold",
        f"  // the rounding offsets. The compound result is {round2(v_low, COMPOUND_ROUND1)} to"
        f" {round2(v_high, COMPOUND_ROUND1)}, which needs 17 bits.",
        f"  localparam int H_SUM_WIDTH = {h_width};",
        f"  localparam int INTER_WIDTH = {i_width};",
        f"  localparam int V_SUM_WIDTH = {v_width};",
        "",
        "  // SUBPEL FILTERS, index filter_idx * 16 + phase",
        "  function automatic filter_code_t subpel_code(input logic [6:0] index);",
        "    case (index)",
    ]
    for n, r in enumerate(subpel):
        lines.append(f"      7'd{n}: return {layout.code_width}'h{layout.code(r):0{hex_digits}x};")
    lines += [
        "      default: return '0;",
        "    endcase",
        "  endfunction",
        "",
        "  // WARPED FILTERS, index Round2(offset, 10) + 64",
        "  function automatic filter_code_t warp_code(input logic [7:0] index);",
        "    case (index)",
    ]
    for n, r in enumerate(WARPED_FILTERS):
        lines.append(f"      8'd{n}: return {layout.code_width}'h{layout.code(r):0{hex_digits}x};")
    lines += [
        "      default: return '0;",
        "    endcase",
        "  endfunction",
        "",
        "  // OBMC MASKS, Obmc_Mask_2 to Obmc_Mask_32 by log2 of the length",
        "  function automatic logic [6:0] obmc_mask(input logic [2:0] depth_log2, input logic [4:0] index);",
        "    case ({depth_log2, index})",
    ]
    for length in sorted(OBMC_MASKS):
        log2 = length.bit_length() - 1
        assert 1 << log2 == length and len(OBMC_MASKS[length]) == length
        for n, m in enumerate(OBMC_MASKS[length]):
            assert 0 <= m <= 64
            lines.append(f"      {{3'd{log2}, 5'd{n}}}: return 7'd{m};")
    lines += [
        "      default: return '0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the filter coefficient and OBMC mask package.")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.output, "w", encoding="ascii") as out:
        out.write("\n".join(package_lines()) + "\n")


if __name__ == "__main__":
    main()
