from av1_tables import OBMC_MASKS
from command import MODE_SIMPLE, MODE_WARP
from inter_pred import block_warp, clip1, inter_round1, predict_translation, round2
from reference import ReferencePlane

PART_SIZE = 64
STRIP_WIDTH = 16
UNIT_SIZE = 16
GROUP_WIDTH = 4
SUB_BLOCK = 8

OWN = 0
ABOVE = 1
LEFT = 2


class Prediction:
    """Result of one command: the beats in port order and the error flags it raises."""

    def __init__(self):
        self.beats = []
        self.images = []
        self.errors = set()
        self.warp_rows = set()


def compound_offset(bit_depth):
    """Offset that keeps a compound intermediate sample unsigned in 16 bits."""
    return 3 << (bit_depth + 3)


def parts(width, height):
    part_width = min(PART_SIZE, width)
    part_height = min(PART_SIZE, height)
    return [(px, py, part_width, part_height)
            for py in range(0, height, PART_SIZE) for px in range(0, width, PART_SIZE)]


def field_word(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * j)
    return word


def group_beat(image, row, first_column, end_column, selected=None):
    """One beat of column group starting at first_column, or None when it holds no sample."""
    strobe = 0
    values = []
    for j in range(GROUP_WIDTH):
        column = first_column + j
        if column < end_column and (selected is None or selected(row, column)):
            strobe |= 1 << j
            values.append(image[row][column])
        else:
            values.append(0)
    if not strobe:
        return None
    return strobe, field_word(values)


class Core:
    def __init__(self, memory):
        self.memory = memory

    def plane_of(self, cache, config, slot, plane):
        if slot not in cache:
            cache[slot] = ReferencePlane(self.memory, config, slot, plane)
        return cache[slot]

    def predict(self, command, config):
        result = Prediction()
        planes = {}
        if command.mode == MODE_SIMPLE:
            result.images = self.simple(command, config, planes)
            self.simple_order(command, result.images, result)
        elif command.mode == MODE_WARP:
            image = self.warp(command, config, planes, result.warp_rows)
            result.images = [image]
            self.warp_order(command, image, result)
        else:
            image, classes = self.obmc(command, config, planes)
            result.images = [image]
            self.obmc_order(command, image, classes, result)
        for reference in planes.values():
            result.errors |= reference.errors
        if result.beats:
            last_strobe, last_data, _ = result.beats[-1]
            result.beats[-1] = (last_strobe, last_data, 1)
        return result

    # SIMPLE
    def simple(self, command, config, planes):
        round1 = inter_round1(command.compound)
        motion = [(command.ref0, command.mv0_row, command.mv0_col)]
        if command.compound:
            motion.append((command.ref1, command.mv1_row, command.mv1_col))
        images = []
        for slot, mv_row, mv_col in motion:
            reference = self.plane_of(planes, config, slot, command.plane)
            pred = predict_translation(reference, command.plane, command.x, command.y,
                                       command.width, command.height, mv_row, mv_col,
                                       command.filter_x, command.filter_y, round1)
            if command.compound:
                offset = compound_offset(config.bit_depth)
                for row in pred:
                    for value in row:
                        assert 0 <= value + offset <= 0xFFFF, "compound sample out of 16 bits"
                images.append([[value + offset for value in row] for row in pred])
            else:
                images.append([[clip1(v, config.bit_depth) for v in row] for row in pred])
        return images

    def simple_order(self, command, images, result):
        strip_width = min(STRIP_WIDTH, command.width)
        for px, py, part_width, part_height in parts(command.width, command.height):
            for strip in range(px, px + part_width, strip_width):
                for image in images:
                    for row in range(py, py + part_height):
                        for column in range(strip, strip + strip_width, GROUP_WIDTH):
                            beat = group_beat(image, row, column, strip + strip_width)
                            result.beats.append(beat + (0,))

    # WARP
    def warp(self, command, config, planes, warp_rows):
        reference = self.plane_of(planes, config, command.ref0, command.plane)
        shear = (command.alpha, command.beta, command.gamma, command.delta)
        image = [[0] * command.width for _ in range(command.height)]
        for i8 in range(command.height // SUB_BLOCK):
            for j8 in range(command.width // SUB_BLOCK):
                pred = block_warp(reference, command.plane, command.warp_params, shear,
                                  command.x, command.y, i8, j8, command.width, command.height,
                                  inter_round1(False), warp_rows)
                for r in range(SUB_BLOCK):
                    for c in range(SUB_BLOCK):
                        image[i8 * SUB_BLOCK + r][j8 * SUB_BLOCK + c] = clip1(pred[r][c], config.bit_depth)
        return image

    def warp_order(self, command, image, result):
        for px, py, part_width, part_height in parts(command.width, command.height):
            for sy in range(py, py + part_height, SUB_BLOCK):
                for sx in range(px, px + part_width, SUB_BLOCK):
                    for row in range(sy, sy + SUB_BLOCK):
                        for column in range(sx, sx + SUB_BLOCK, GROUP_WIDTH):
                            result.beats.append(group_beat(image, row, column, sx + SUB_BLOCK) + (0,))

    # OBMC, section 7.11.3.9 and section 7.11.3.10
    def obmc(self, command, config, planes):
        bit_depth = config.bit_depth
        round1 = inter_round1(False)
        reference = self.plane_of(planes, config, command.ref0, command.plane)
        own = predict_translation(reference, command.plane, command.x, command.y,
                                  command.width, command.height, command.mv0_row, command.mv0_col,
                                  command.filter_x, command.filter_y, round1)
        image = [[clip1(v, bit_depth) for v in row] for row in own]
        classes = [[OWN] * command.width for _ in range(command.height)]

        for side in (ABOVE, LEFT):
            neighbors = command.above if side == ABOVE else command.left
            for neighbor in neighbors:
                if not neighbor.valid:
                    continue
                length = 4 * (neighbor.length4_m1 + 1)
                start = 4 * neighbor.offset4
                if side == ABOVE:
                    pred_x, pred_y = start, 0
                    pred_w, pred_h = length, 1 << command.above_depth_log2
                    mask = OBMC_MASKS[pred_h]
                else:
                    pred_x, pred_y = 0, start
                    pred_w, pred_h = 1 << command.left_depth_log2, length
                    mask = OBMC_MASKS[pred_w]
                neighbor_reference = self.plane_of(planes, config, neighbor.ref, command.plane)
                overlap = predict_translation(neighbor_reference, command.plane, command.x + pred_x,
                                              command.y + pred_y, pred_w, pred_h, neighbor.mv_row,
                                              neighbor.mv_col, neighbor.filter_x, neighbor.filter_y,
                                              round1)
                for i in range(pred_h):
                    for j in range(pred_w):
                        m = mask[i] if side == ABOVE else mask[j]
                        current = image[pred_y + i][pred_x + j]
                        blended = round2(m * current + (64 - m) * clip1(overlap[i][j], bit_depth), 6)
                        image[pred_y + i][pred_x + j] = blended
                        classes[pred_y + i][pred_x + j] = side
        return image, classes

    def obmc_order(self, command, image, classes, result):
        unit_width = min(UNIT_SIZE, command.width)
        unit_height = min(UNIT_SIZE, command.height)
        for px, py, part_width, part_height in parts(command.width, command.height):
            for uy in range(py, py + part_height, unit_height):
                for ux in range(px, px + part_width, unit_width):
                    for group in (OWN, ABOVE, LEFT):
                        def selected(row, column, group=group):
                            return classes[row][column] == group
                        for row in range(uy, uy + unit_height):
                            for column in range(ux, ux + unit_width, GROUP_WIDTH):
                                beat = group_beat(image, row, column, ux + unit_width, selected)
                                if beat:
                                    result.beats.append(beat + (0,))
