from av1_tables import SUBPEL_FILTERS, WARPED_FILTERS

# AV1 constants
FILTER_BITS = 7
SUBPEL_BITS = 4
SUBPEL_MASK = 15
SCALE_SUBPEL_BITS = 10
REF_SCALE_SHIFT = 14
INTER_ROUND0 = 3
WARPEDMODEL_PREC_BITS = 16
WARPEDDIFF_PREC_BITS = 10
WARPEDPIXEL_PREC_SHIFTS = 64
WARP_PARAM_REDUCE_BITS = 6
DIV_LUT_BITS = 8
DIV_LUT_PREC_BITS = 14
DIV_LUT_NUM = 257
WARPEDMODEL_NONDIAGAFFINE_CLAMP = 1 << 13
WARPEDMODEL_TRANS_CLAMP = 1 << 23

EIGHTTAP = 0
EIGHTTAP_SMOOTH = 1
EIGHTTAP_SHARP = 2
BILINEAR = 3

# Table number that a trace gives Warped_Filters, after the six subpel tables
WARP_TABLE = len(SUBPEL_FILTERS)

# Div_Lut entries are the rounded quotients (1 << 22) / (256 + f). The test checks
# them against values of the table in section 7.11.3.7.
DIV_LUT = [((1 << 22) + (256 + f) // 2) // (256 + f) for f in range(DIV_LUT_NUM)]


def round2(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def round2signed(x, n):
    return round2(x, n) if x >= 0 else -round2(-x, n)


def clip3(low, high, x):
    return low if x < low else high if x > high else x


def inter_round1(compound):
    return 7 if compound else 11


def clip1(x, bit_depth):
    return clip3(0, (1 << bit_depth) - 1, x)


def subsampling(plane):
    return 1 if plane else 0


# MOTION VECTOR SCALING, section 7.11.3.3, reference and frame of equal size
def scale_motion_vector(plane, x, y, mv_row, mv_col):
    sub = subsampling(plane)
    x_scale = 1 << REF_SCALE_SHIFT
    y_scale = 1 << REF_SCALE_SHIFT
    half_sample = 1 << (SUBPEL_BITS - 1)
    orig_x = (x << SUBPEL_BITS) + ((2 * mv_col) >> sub) + half_sample
    orig_y = (y << SUBPEL_BITS) + ((2 * mv_row) >> sub) + half_sample
    base_x = orig_x * x_scale - (half_sample << REF_SCALE_SHIFT)
    base_y = orig_y * y_scale - (half_sample << REF_SCALE_SHIFT)
    off = (1 << (SCALE_SUBPEL_BITS - SUBPEL_BITS)) // 2
    shift = REF_SCALE_SHIFT + SUBPEL_BITS - SCALE_SUBPEL_BITS
    start_x = round2signed(base_x, shift) + off
    start_y = round2signed(base_y, shift) + off
    step_x = round2signed(x_scale, REF_SCALE_SHIFT - SCALE_SUBPEL_BITS)
    step_y = round2signed(y_scale, REF_SCALE_SHIFT - SCALE_SUBPEL_BITS)
    return start_x, start_y, step_x, step_y


def filter_index(interp_filter, size):
    """The 4-tap choice of section 7.11.3.4 for a block side of 4 or fewer samples."""
    if size <= 4:
        if interp_filter in (EIGHTTAP, EIGHTTAP_SHARP):
            return 4
        if interp_filter == EIGHTTAP_SMOOTH:
            return 5
    return interp_filter


# BLOCK INTER PREDICTION, section 7.11.3.4
def block_inter_prediction(ref, start_x, start_y, step_x, step_y, w, h, filter_x, filter_y, round1,
                           trace=None):
    """ref.window(x0, y0, width, height) gives clamped samples, indexed [row][column].
    A trace, when given, is told of every filter row that the block applies."""
    intermediate_height = (((h - 1) * step_y + (1 << SCALE_SUBPEL_BITS) - 1) >> SCALE_SUBPEL_BITS) + 8
    x0 = (start_x >> 10) - 3
    y0 = (start_y >> 10) - 3
    last_column = ((start_x + step_x * (w - 1)) >> 10) + 4
    window = ref.window(x0, y0, last_column - x0 + 1, intermediate_height)

    horizontal_type = filter_index(filter_x, w)
    horizontal = SUBPEL_FILTERS[horizontal_type]
    intermediate = []
    for r in range(intermediate_height):
        row = window[r]
        out = []
        for c in range(w):
            p = start_x + step_x * c
            coefficients = horizontal[(p >> 6) & SUBPEL_MASK]
            base = (p >> 10) - 3 - x0
            s = 0
            for t in range(8):
                s += coefficients[t] * row[base + t]
            out.append(round2(s, INTER_ROUND0))
            if trace is not None:
                trace.horizontal(horizontal_type, (p >> 6) & SUBPEL_MASK, c, r, row[base:base + 8], out[-1])
        intermediate.append(out)

    vertical_type = filter_index(filter_y, h)
    vertical = SUBPEL_FILTERS[vertical_type]
    pred = []
    for r in range(h):
        p = (start_y & 1023) + step_y * r
        coefficients = vertical[(p >> 6) & SUBPEL_MASK]
        base = p >> 10
        out = []
        for c in range(w):
            s = 0
            for t in range(8):
                s += coefficients[t] * intermediate[base + t][c]
            out.append(round2(s, round1))
            if trace is not None:
                trace.vertical(vertical_type, (p >> 6) & SUBPEL_MASK, c, r, base, s, round1)
        pred.append(out)
    return pred


def predict_translation(ref, plane, x, y, w, h, mv_row, mv_col, filter_x, filter_y, round1, trace=None):
    start_x, start_y, step_x, step_y = scale_motion_vector(plane, x, y, mv_row, mv_col)
    return block_inter_prediction(ref, start_x, start_y, step_x, step_y, w, h, filter_x, filter_y, round1,
                                  trace)


# RESOLVE DIVISOR, section 7.11.3.7
def resolve_divisor(d):
    n = abs(d).bit_length() - 1
    e = abs(d) - (1 << n)
    if n > DIV_LUT_BITS:
        f = round2(e, n - DIV_LUT_BITS)
    else:
        f = e << (DIV_LUT_BITS - n)
    div_shift = n + DIV_LUT_PREC_BITS
    div_factor = -DIV_LUT[f] if d < 0 else DIV_LUT[f]
    return div_shift, div_factor


# SETUP SHEAR, section 7.11.3.6
def setup_shear(warp_params):
    alpha0 = clip3(-32768, 32767, warp_params[2] - (1 << WARPEDMODEL_PREC_BITS))
    beta0 = clip3(-32768, 32767, warp_params[3])
    div_shift, div_factor = resolve_divisor(warp_params[2])
    v = warp_params[4] << WARPEDMODEL_PREC_BITS
    gamma0 = clip3(-32768, 32767, round2signed(v * div_factor, div_shift))
    w = warp_params[3] * warp_params[4]
    delta0 = clip3(-32768, 32767, warp_params[5] - round2signed(w * div_factor, div_shift)
                   - (1 << WARPEDMODEL_PREC_BITS))

    def reduce(value):
        return round2signed(value, WARP_PARAM_REDUCE_BITS) << WARP_PARAM_REDUCE_BITS

    alpha, beta, gamma, delta = reduce(alpha0), reduce(beta0), reduce(gamma0), reduce(delta0)
    valid = True
    if 4 * abs(alpha) + 7 * abs(beta) >= (1 << WARPEDMODEL_PREC_BITS):
        valid = False
    if 4 * abs(gamma) + 4 * abs(delta) >= (1 << WARPEDMODEL_PREC_BITS):
        valid = False
    return valid, alpha, beta, gamma, delta


# BLOCK WARP, section 7.11.3.5
def warp_projection(plane, warp_params, x, y, i8, j8):
    """Integer position and phase of the centre of one 8x8 sub-block."""
    sub = subsampling(plane)
    src_x = (x + j8 * 8 + 4) << sub
    src_y = (y + i8 * 8 + 4) << sub
    dst_x = warp_params[2] * src_x + warp_params[3] * src_y + warp_params[0]
    dst_y = warp_params[4] * src_x + warp_params[5] * src_y + warp_params[1]
    x4 = dst_x >> sub
    y4 = dst_y >> sub
    ix4 = x4 >> WARPEDMODEL_PREC_BITS
    sx4 = x4 & ((1 << WARPEDMODEL_PREC_BITS) - 1)
    iy4 = y4 >> WARPEDMODEL_PREC_BITS
    sy4 = y4 & ((1 << WARPEDMODEL_PREC_BITS) - 1)
    return ix4, sx4, iy4, sy4


def warp_filter_row(phase):
    offs = round2(phase, WARPEDDIFF_PREC_BITS) + WARPEDPIXEL_PREC_SHIFTS
    assert 0 <= offs <= 192, phase
    return offs


def block_warp(ref, plane, warp_params, shear, x, y, i8, j8, w, h, round1, used_rows=None, trace=None):
    """One 8x8 sub-block of pred (before Clip1), indexed [row][column] within the sub-block.
    used_rows collects the Warped_Filters rows that the sub-block reads, and a trace is
    told of every row that it applies."""
    alpha, beta, gamma, delta = shear
    ix4, sx4, iy4, sy4 = warp_projection(plane, warp_params, x, y, i8, j8)
    window = ref.window(ix4 - 7, iy4 - 7, 15, 15)

    intermediate = []
    for i1 in range(-7, 8):
        row = window[i1 + 7]
        out = []
        for i2 in range(-4, 4):
            sx = sx4 + alpha * i2 + beta * i1
            offs = warp_filter_row(sx)
            if used_rows is not None:
                used_rows.add(offs)
            coefficients = WARPED_FILTERS[offs]
            s = 0
            for i3 in range(8):
                s += coefficients[i3] * row[i2 - 3 + i3 + 7]
            out.append(round2(s, INTER_ROUND0))
            if trace is not None:
                trace.horizontal(WARP_TABLE, offs, i2 + 4, i1 + 7, row[i2 + 4:i2 + 12], out[-1])
        intermediate.append(out)

    pred = [[0] * 8 for _ in range(8)]
    for i1 in range(-4, min(4, h - i8 * 8 - 4)):
        for i2 in range(-4, min(4, w - j8 * 8 - 4)):
            sy = sy4 + gamma * i2 + delta * i1
            offs = warp_filter_row(sy)
            if used_rows is not None:
                used_rows.add(offs)
            coefficients = WARPED_FILTERS[offs]
            s = 0
            for i3 in range(8):
                s += coefficients[i3] * intermediate[i1 + i3 + 4][i2 + 4]
            pred[i1 + 4][i2 + 4] = round2(s, round1)
            if trace is not None:
                trace.vertical(WARP_TABLE, offs, i2 + 4, i1 + 4, i1 + 4, s, round1)
    return pred
