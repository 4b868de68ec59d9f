import command as cmd
from core import Core
from reference import Config

# STIMULUS OPS
OP_CMD = 0x01
OP_APB_WRITE = 0x02
OP_APB_READ = 0x03
OP_WAIT = 0x04
OP_DRAIN = 0x05
OP_CORE_RESET = 0x06
OP_APB_RESET = 0x07
OP_POLL = 0x08
OP_FIGURE_START = 0x09
OP_FIGURE_STOP = 0x0A
OP_END = 0xFF

# REGISTERS
CTRL = 0x000
STATUS = 0x004
LUMA_PITCH = 0x050
CHROMA_PITCH = 0x054
CB_OFFSET = 0x058
CR_OFFSET = 0x05C
FRAME_SIZE = 0x060
FORMAT = 0x064

CTRL_COMMIT = 1
CTRL_ERR_CLEAR = 2


def ref_base_lo(slot):
    return 0x010 + 8 * slot


def ref_base_hi(slot):
    return 0x014 + 8 * slot


WRITABLE = {LUMA_PITCH: 0x00FFFFE0, CHROMA_PITCH: 0x00FFFFE0, CB_OFFSET: 0xFFFFFFE0,
            CR_OFFSET: 0xFFFFFFE0, FRAME_SIZE: 0x1FFF1FFF, FORMAT: 0x00000001}
for _slot in range(8):
    WRITABLE[ref_base_lo(_slot)] = 0xFFFFFFE0
    WRITABLE[ref_base_hi(_slot)] = 0x000000FF

# STATUS FIELDS
COMMIT_BUSY = 1 << 0
CFG_PENDING = 1 << 1
CFG_ACTIVE = 1 << 2
ERROR_BITS = {"cmd": 1 << 4, "axi": 1 << 5, "tile": 1 << 6}
ACTIVE_GEN = 0xFF << 8
NEXT_GEN = 0xFF << 16
STATUS_FIELDS = COMMIT_BUSY | CFG_PENDING | CFG_ACTIVE | 0x70 | ACTIVE_GEN | NEXT_GEN


def config_from_registers(registers):
    config = Config()
    for slot in range(8):
        config.ref_base[slot] = registers[ref_base_lo(slot)] | (registers[ref_base_hi(slot)] << 32)
    config.luma_pitch = registers[LUMA_PITCH]
    config.chroma_pitch = registers[CHROMA_PITCH]
    config.cb_offset = registers[CB_OFFSET]
    config.cr_offset = registers[CR_OFFSET]
    config.width_m1 = registers[FRAME_SIZE] & 0x1FFF
    config.height_m1 = (registers[FRAME_SIZE] >> 16) & 0x1FFF
    config.bit_depth_10 = registers[FORMAT] & 1
    return config


class Session:
    """Builds one test case: the stimulus ops, and the prediction beats and register
    values that the model expects of them."""

    def __init__(self, memory):
        self.core = Core(memory)
        self.ops = []
        self.expected = []
        self.command_index = 0
        self.registers = dict.fromkeys(WRITABLE, 0)
        self.next_gen = 0
        self.pending = None
        self.active = None
        self.errors = set()
        self.unknown = 0          # STATUS bits that the model cannot predict now
        self.commit_in_flight = False
        self.stale_commit = False
        self.samples = 0
        self.dropped = 0
        self.warp_rows = set()
        self.reasons = {}

    # OPS
    def op(self, code, arg=0, data=0):
        self.ops.append((code, arg, data))

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def drain(self, timeout=0):
        self.op(OP_DRAIN, timeout)

    def figure_start(self):
        self.op(OP_FIGURE_START)

    def figure_stop(self):
        self.op(OP_FIGURE_STOP)

    def end(self):
        self.op(OP_END)

    # APB
    def write(self, address, value):
        error = address not in WRITABLE and address != CTRL
        self.op(OP_APB_WRITE, address | (int(error) << 12), value & 0xFFFFFFFF)
        if address in WRITABLE:
            self.registers[address] = value & WRITABLE[address]
        elif address == CTRL:
            if value & CTRL_COMMIT:
                self.next_gen = (self.next_gen + 1) & 0xFF
                pending = config_from_registers(self.registers)
                pending.generation = self.next_gen
                self.pending = pending
                if self.stale_commit:
                    self.stale_commit = False
                else:
                    self.unknown &= ~(CFG_PENDING | ACTIVE_GEN)
            if value & CTRL_ERR_CLEAR:
                self.errors = set()
            self.commit_in_flight = bool(value & (CTRL_COMMIT | CTRL_ERR_CLEAR))

    def read_value(self, address):
        if address in WRITABLE:
            return self.registers[address]
        if address == STATUS:
            return self.status()
        return 0

    def read(self, address, mask=0xFFFFFFFF, expected=None):
        error = address not in WRITABLE and address not in (CTRL, STATUS)
        if expected is None:
            expected = self.read_value(address)
        if address == STATUS:
            mask &= ~self.unknown
        self.op(OP_APB_READ, address | (int(error) << 12), ((mask & 0xFFFFFFFF) << 32) | (expected & mask))

    def poll(self, address, value, mask):
        self.op(OP_POLL, address, ((mask & 0xFFFFFFFF) << 32) | (value & mask))

    def status(self):
        value = 0
        if self.pending is not None:
            value |= CFG_PENDING
        if self.active is not None:
            value |= CFG_ACTIVE | (self.active.generation << 8)
        for name in self.errors:
            value |= ERROR_BITS[name]
        return value | (self.next_gen << 16)

    def status_mask(self):
        mask = STATUS_FIELDS & ~self.unknown
        if self.active is None:
            mask &= ~ACTIVE_GEN
        if "axi" in self.errors:
            mask &= ~ERROR_BITS["tile"]
        return mask

    def check_status(self):
        """Waits until STATUS shows the model's value, then reads it once more."""
        mask = self.status_mask()
        self.poll(STATUS, self.status(), mask)
        self.read(STATUS, mask)

    def wait_commit(self):
        self.poll(STATUS, CFG_PENDING if self.pending is not None else 0,
                  COMMIT_BUSY | (0 if self.unknown & CFG_PENDING else CFG_PENDING))
        self.commit_in_flight = False

    def configure(self, config):
        for slot in range(8):
            self.write(ref_base_lo(slot), config.ref_base[slot] & 0xFFFFFFFF)
            self.write(ref_base_hi(slot), config.ref_base[slot] >> 32)
        self.write(LUMA_PITCH, config.luma_pitch)
        self.write(CHROMA_PITCH, config.chroma_pitch)
        self.write(CB_OFFSET, config.cb_offset)
        self.write(CR_OFFSET, config.cr_offset)
        self.write(FRAME_SIZE, config.width_m1 | (config.height_m1 << 16))
        self.write(FORMAT, config.bit_depth_10)

    def commit(self, wait=True, clear=False):
        self.write(CTRL, CTRL_COMMIT | (CTRL_ERR_CLEAR if clear else 0))
        if wait:
            self.wait_commit()

    def clear_errors(self):
        self.write(CTRL, CTRL_ERR_CLEAR)
        self.poll(STATUS, 0, COMMIT_BUSY)
        self.commit_in_flight = False
        self.check_status()

    # COMMANDS
    def command(self, command, idle=0, beats=None):
        """Sends a command (or raw beats) and records the beats that it must produce."""
        if beats is None:
            beats = cmd.pack(command)
        idles = idle if isinstance(idle, list) else [idle] + [0] * (len(beats) - 1)
        for k, beat in enumerate(beats):
            last = int(k == len(beats) - 1)
            arg = last | (idles[k] << 16) | (self.command_index << 40)
            self.op(OP_CMD, arg, beat)

        header = cmd.unpack_fields(beats[0], cmd.HEADER_FIELDS)
        if header["frame_start"] and self.pending is not None:
            self.active = self.pending
            self.pending = None
        reason = cmd.command_error(beats)
        if reason:
            self.errors.add("cmd")
            self.dropped += 1
            self.reasons[reason] = self.reasons.get(reason, 0) + 1
        else:
            assert self.active is not None, "command without an active configuration"
            result = self.core.predict(cmd.parse(beats), self.active)
            for strobe, data, last in result.beats:
                self.expected.append((self.command_index, last, strobe, data))
                self.samples += bin(strobe).count("1")
            self.errors |= result.errors
            self.warp_rows |= result.warp_rows
        self.command_index += 1
        return reason

    # RESETS
    def core_reset(self, cycles=64, with_apb=False):
        self.op(OP_CORE_RESET, cycles | (int(with_apb) << 16))
        if self.commit_in_flight:
            self.unknown |= CFG_PENDING | ACTIVE_GEN
            self.stale_commit = with_apb
        self.pending = None
        self.active = None
        self.errors = set()
        if with_apb:
            self.apb_cleared()

    def apb_reset(self, cycles=4):
        """A commit in flight may land after the reset, even after the next commit, so the
        pending and generation fields stay unchecked until the second commit after it."""
        self.op(OP_APB_RESET, cycles)
        if self.commit_in_flight:
            self.unknown |= CFG_PENDING | ACTIVE_GEN
            self.stale_commit = True
        self.apb_cleared()

    def apb_cleared(self):
        self.registers = dict.fromkeys(WRITABLE, 0)
        self.next_gen = 0
        self.commit_in_flight = False
