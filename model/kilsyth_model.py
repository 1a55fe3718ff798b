# ======================================================================
# kilsyth_model.py  Bit-exact reference model of Kilsyth-VPLL
# ======================================================================

import math

# ======================================================================
# Sizes and register map
# ======================================================================

STATES           = 75
CHANNELS         = 64
BANKS            = 8
BANK_WORDS       = 512
MESSAGE_WORDS    = 76
CORDIC_STEPS     = 22
CORDIC_BITS      = 27
SEED_ENTRIES     = 256

REG_CTRL           = 0x0000
REG_STATUS         = 0x0001
REG_EPOCH          = 0x0002
REG_EXPONENT       = 0x0003
REG_CH_ENABLE_LO   = 0x0004
REG_CH_ENABLE_HI   = 0x0005
REG_DUMP_DEADLINE  = 0x0006
REG_INS_DEADLINE   = 0x0007
REG_EPOCH_PERIOD   = 0x0008
REG_LATCH_FRACTION = 0x0009
REG_INIT_EXP       = 0x000A
REG_STALE_DUMPS    = 0x000B
REG_STALE_INS      = 0x000C
REG_SKIPPED        = 0x000D
REG_BAD_S          = 0x000E
REG_CLAMP_STICKY   = 0x000F
REG_P0_POS         = 0x0010
REG_P0_VEL         = 0x0011
REG_P0_ATT         = 0x0012
REG_P0_CLK         = 0x0013
REG_P0_DRIFT       = 0x0014
REG_P0_RES         = 0x0015
REG_Q_POS          = 0x0018
REG_Q_VEL          = 0x0019
REG_Q_ATT          = 0x001A
REG_Q_CLK          = 0x001B
REG_Q_DRIFT        = 0x001C
REG_Q_RES          = 0x001D
REG_NOISE_EXP      = 0x0022
CHAN_B_BASE        = 0x1000
CHAN_A_BASE        = 0x2000

# Read-write configuration registers, with their width and reset value
CONFIG_REGISTERS = {
    REG_CH_ENABLE_LO:   (32, 0),
    REG_CH_ENABLE_HI:   (32, 0),
    REG_DUMP_DEADLINE:  (20, 20000),
    REG_INS_DEADLINE:   (20, 4000),
    REG_EPOCH_PERIOD:   (20, 104000),
    REG_LATCH_FRACTION: (16, 50412),
    REG_INIT_EXP:       (8,  0),
    REG_P0_POS:         (32, 0),
    REG_P0_VEL:         (32, 0),
    REG_P0_ATT:         (32, 0),
    REG_P0_CLK:         (32, 0),
    REG_P0_DRIFT:       (32, 0),
    REG_P0_RES:         (32, 0),
    REG_Q_POS:          (32, 0),
    REG_Q_VEL:          (32, 0),
    REG_Q_ATT:          (32, 0),
    REG_Q_CLK:          (32, 0),
    REG_Q_DRIFT:        (32, 0),
    REG_Q_RES:          (32, 0),
    REG_NOISE_EXP:      (13, 0),
}

# Bits that a write keeps, where they are not the low ones
CONFIG_MASKS = {
    REG_NOISE_EXP: 0x1F1F,
}

# State groups: (first state, last state, P0 register, Q register)
STATE_GROUPS = [
    (0,  2,  REG_P0_POS,   REG_Q_POS),
    (3,  5,  REG_P0_VEL,   REG_Q_VEL),
    (6,  8,  REG_P0_ATT,   REG_Q_ATT),
    (9,  9,  REG_P0_CLK,   REG_Q_CLK),
    (10, 10, REG_P0_DRIFT, REG_Q_DRIFT),
    (11, 74, REG_P0_RES,   REG_Q_RES),
]


def state_group(index):
    for first, last, p0_register, q_register in STATE_GROUPS:
        if first <= index <= last:
            return p0_register, q_register
    raise ValueError("no state %d" % index)


# ======================================================================
# Operators
# ======================================================================

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rsh(value, shift):
    if shift >= 0:
        return rnd(value, shift)
    return value << (-shift)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat32(value):
    return saturate(value, 32)


def sat24(value):
    return saturate(value, 24)


def sat48(value):
    return saturate(value, 48)


def term(product, coefficient, unit):
    if unit:
        return product << 8
    return rnd(product * coefficient, 15)


def bitlen(value):
    if value < 0:
        raise ValueError("bitlen of a negative value")
    return value.bit_length()


def wrap(value):
    return ((value + (1 << 22)) % (1 << 23)) - (1 << 22)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ======================================================================
# Packed covariance storage
# ======================================================================

ROW_BASE = []
_address = 0
for _row in range(STATES):
    ROW_BASE.append(_address)
    _address += -(-(STATES - _row) // BANKS)
del _address, _row


def entry_bank(i, j):
    if i > j:
        i, j = j, i
    return (i + j) % BANKS


def entry_address(i, j):
    if i > j:
        i, j = j, i
    return ROW_BASE[i] + (j - i) // BANKS


ENTRY_LOCATION = [[(entry_bank(i, j), entry_address(i, j)) for j in range(STATES)]
                  for i in range(STATES)]


class CovarianceStore:

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def read(self, i, j):
        bank, address = ENTRY_LOCATION[i][j]
        return self.banks[bank][address]

    def write(self, i, j, value):
        bank, address = ENTRY_LOCATION[i][j]
        self.banks[bank][address] = value

    def matrix(self):
        return [[self.read(i, j) for j in range(STATES)] for i in range(STATES)]


def full_scale(word):
    return not fits(word, 31)


def not_low_scale(word):
    return not fits(word, 29)


# ======================================================================
# Innovation variance normalization and reciprocal
# ======================================================================

def seed_value(index):
    divisor = (1 << 23) + index * (1 << 15) + (1 << 14)
    rounded = (2 * (1 << 46) + divisor) // (2 * divisor)
    return min(rounded, 1 << 23)


RECIP_SEED = [seed_value(index) for index in range(SEED_ENTRIES)]


def normalize(variance):
    leading = 48 - variance.bit_length()
    mantissa = (variance << (leading - 1)) >> 23
    return leading, mantissa


def reciprocal(mantissa):
    index = (mantissa - (1 << 23)) >> 15
    estimate = RECIP_SEED[index]
    for _ in range(2):
        product = mantissa * estimate
        factor = rnd((1 << 47) - product, 23)
        estimate = min(rnd(estimate * factor, 23), 1 << 23)
    return estimate


# ======================================================================
# Discriminator and lock indicator
# ======================================================================

def _cordic_angle(step):
    exact = (1 << 24) * math.atan(2.0 ** -step) / (2 * math.pi)
    if abs(exact - math.floor(exact) - 0.5) < 1e-6:
        raise ArithmeticError("CORDIC angle %d too close to a rounding tie" % step)
    return math.floor(exact + 0.5)


CORDIC_ANGLES = [_cordic_angle(step) for step in range(CORDIC_STEPS)]


def cordic_phase(in_phase, quadrature):
    if in_phase < 0:
        x, y = -in_phase, -quadrature
    else:
        x, y = in_phase, quadrature
    z = 0
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        if not (fits(x, CORDIC_BITS) and fits(y, CORDIC_BITS)):
            raise ArithmeticError("CORDIC overflow at step %d" % step)
    return z


# Specified input range and error bound of the discriminator
CORDIC_WEAKEST   = 1 << 12
CORDIC_FLOOR     = 6.2
CORDIC_SPREAD    = 28.2


def cordic_bound(magnitude):
    """Largest error of phi against the exact arctangent, in 2^-24 cycle,
    for an input of the given magnitude at or above CORDIC_WEAKEST."""
    if magnitude < CORDIC_WEAKEST:
        raise ValueError("input magnitude %g below the specified range" % magnitude)
    return CORDIC_FLOOR + CORDIC_SPREAD * (1 << 24) / (2 * math.pi * magnitude)


def exact_phase(in_phase, quadrature):
    """Two-quadrant arctangent in 2^-24 cycle, as a float."""
    if in_phase < 0:
        in_phase, quadrature = -in_phase, -quadrature
    return math.atan2(quadrature, in_phase) * (1 << 24) / (2 * math.pi)


def next_lock(lock, phase):
    if abs(phase) < (1 << 20):
        return min(lock + 1, 15)
    return max(lock - 2, 0)


# ======================================================================
# Link words
# ======================================================================

def pack_dump(in_phase, quadrature, channel, tag, reserved=0):
    return (unsigned(in_phase, 24)
            | unsigned(quadrature, 24) << 24
            | (channel & 63) << 48
            | (tag & 1) << 54
            | (reserved & 0x1FF) << 55)


def unpack_dump(word):
    return {
        "i":       signed(word, 24),
        "q":       signed(word >> 24, 24),
        "channel": (word >> 48) & 63,
        "tag":     (word >> 54) & 1,
    }


def pack_ins(dvx, dvy, dvz, dax, day, daz, tag):
    return (unsigned(dvx, 16)
            | unsigned(dvy, 16) << 16
            | unsigned(dvz, 16) << 32
            | unsigned(dax, 16) << 48
            | unsigned(day, 16) << 64
            | unsigned(daz, 15) << 80
            | (tag & 1) << 95)


def unpack_ins(word):
    return {
        "dvx": signed(word, 16) << 8,
        "dvy": signed(word >> 16, 16) << 8,
        "dvz": signed(word >> 32, 16) << 8,
        "dax": signed(word >> 48, 16) << 8,
        "day": signed(word >> 64, 16) << 8,
        "daz": signed(word >> 80, 15) << 9,
        "tag": (word >> 95) & 1,
    }


def pack_command(phase, rate, channel, tag, lock):
    return (unsigned(phase, 32)
            | unsigned(rate, 32) << 32
            | (channel & 63) << 64
            | (tag & 1) << 70
            | (lock & 1) << 71)


def unpack_command(word):
    return {
        "phase":   word & 0xFFFFFFFF,
        "rate":    signed(word >> 32, 32),
        "channel": (word >> 64) & 63,
        "tag":     (word >> 70) & 1,
        "lock":    (word >> 71) & 1,
    }


def propagation_operations(increment):
    """Elementary operations (a, b, g, unit) in order, for an unpacked
    increment or None for a missing one."""
    if increment is None:
        dvx = dvy = dvz = dax = day = daz = 0
    else:
        dvx, dvy, dvz = increment["dvx"], increment["dvy"], increment["dvz"]
        dax, day, daz = increment["dax"], increment["day"], increment["daz"]
    return [
        (0, 3, 1,           True),
        (1, 4, 1,           True),
        (2, 5, 1,           True),
        (3, 7, sat24(-dvz), False),
        (3, 8, dvy,         False),
        (4, 6, dvz,         False),
        (4, 8, sat24(-dvx), False),
        (5, 6, sat24(-dvy), False),
        (5, 7, dvx,         False),
        (6, 7, daz,         False),
        (6, 8, sat24(-day), False),
        (7, 6, sat24(-daz), False),
        (7, 8, dax,         False),
        (8, 6, day,         False),
        (8, 7, sat24(-dax), False),
        (9, 10, 1,          True),
    ]


# ======================================================================
# Epoch schedule
# ======================================================================

class EpochRecord:

    def __init__(self, index):
        self.index = index
        self.tag = index % 2
        self.start = None
        self.start_by = None
        self.timer = None
        self.close = None
        self.close_by = None
        self.arrived = {}
        self.increment = None
        self.increment_cycle = None
        self.ins_deadline = None
        self.updates = []
        self.message_full = False
        self.exponent_after = None
        self.state_words = None


def schedule_epochs(dumps, enabled, dump_deadline, epoch_period, epochs):
    """Split the timed dump stream into epochs (close, tag, arrivals).

    Returns the epoch records, the stale dumps as (cycle, word) and the
    start of the epoch after the last one, which a case must leave alone.
    """
    records = []
    stale = []
    position = 0
    previous_start = None

    def next_cycle():
        return dumps[position][0] if position < len(dumps) else None

    for index in range(epochs + 1):
        record = EpochRecord(index)
        if previous_start is not None:
            record.timer = previous_start + epoch_period

        while record.start is None:
            cycle = next_cycle()
            if cycle is not None and (record.timer is None or cycle < record.timer):
                word = dumps[position][1]
                position += 1
                fields = unpack_dump(word)
                if fields["tag"] != record.tag:
                    stale.append((cycle, word))
                    continue
                if index == epochs:
                    raise ValueError("a dump at cycle %d opens an epoch past the case" % cycle)
                record.start = cycle
                record.start_by = "dump"
                record.arrived[fields["channel"]] = (fields["i"], fields["q"])
                if enabled <= set(record.arrived):
                    record.close = cycle
                    record.close_by = "all"
            elif record.timer is not None:
                record.start = record.timer
                record.start_by = "timer"
            else:
                raise ValueError("epoch %d never starts" % index)

        if index == epochs:
            if position != len(dumps):
                raise ValueError("dumps left after the last epoch")
            return records, stale, record

        deadline = record.start + dump_deadline
        while record.close is None:
            cycle = next_cycle()
            if cycle is not None and cycle < deadline:
                word = dumps[position][1]
                position += 1
                fields = unpack_dump(word)
                if fields["tag"] != record.tag:
                    stale.append((cycle, word))
                    continue
                record.arrived[fields["channel"]] = (fields["i"], fields["q"])
                if enabled <= set(record.arrived):
                    record.close = cycle
                    record.close_by = "all"
            else:
                record.close = deadline
                record.close_by = "deadline"

        records.append(record)
        previous_start = record.start
    raise AssertionError("unreachable")


# ======================================================================
# Block model
# ======================================================================

class KilsythModel:

    def __init__(self):
        self.config = {address: reset for address, (_, reset) in CONFIG_REGISTERS.items()}
        self.chan_a = [0] * 256
        self.chan_b = [0] * 256
        self.lock = [0] * CHANNELS
        self.cov = CovarianceStore()
        self.x = [0] * STATES
        self.xp = [0] * STATES
        self.exponent = 0
        self.running = False
        self.ready = False
        self.ins_missed = False
        self.msg_skipped = False
        self.full_seen = False
        self.exp_limit = False
        self.counters = {
            REG_STALE_DUMPS: 0,
            REG_STALE_INS:   0,
            REG_SKIPPED:     0,
            REG_BAD_S:       0,
        }
        self.epoch = 0
        self.scale_full = False
        self.scale_notlow = False
        self.message_full = False
        self.commands = []
        self.state_transfers = []
        self.epochs = []
        self.stale_dumps = []
        self.next_epoch = None
        self.phase = "reset"
        self.full_sources = []
        self.vertex_clamps = 0
        self.vertex_clamps_alone = 0
        self.vertex_clamp_signs = set()
        self.vertex_counts_as_clamp = True
        self.clamps = 0
        self.step_limited = False
        self.current = None

    # ------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------

    def ring_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            if data & 1 and not self.running:
                self.running = True
                self.initialize()
                self.ready = True
        elif address == REG_STATUS:
            if data & 2:
                self.ins_missed = False
            if data & 4:
                self.msg_skipped = False
            if data & 8:
                self.full_seen = False
            if data & 16:
                self.exp_limit = False
        elif address in CONFIG_REGISTERS:
            width, _ = CONFIG_REGISTERS[address]
            self.config[address] = unsigned(data, width) & CONFIG_MASKS.get(address, -1)
        elif CHAN_B_BASE <= address < CHAN_B_BASE + 256:
            offset = address - CHAN_B_BASE
            if offset % 4 == 3:
                self.chan_b[offset] = data
            else:
                # Bytes 2 to 0 only, to keep the lock counter byte
                self.chan_b[offset] = (self.chan_b[offset] & 0xFF000000) | (data & 0x00FFFFFF)
        elif CHAN_A_BASE <= address < CHAN_A_BASE + 256 and address % 4 == 3:
            self.chan_a[address - CHAN_A_BASE] = data
        else:
            raise ValueError("ring write to 0x%04X is an address error" % address)

    def ring_read(self, address):
        if address == REG_CTRL:
            return int(self.running)
        if address == REG_STATUS:
            return (int(self.ready)
                    | int(self.ins_missed) << 1
                    | int(self.msg_skipped) << 2
                    | int(self.full_seen) << 3
                    | int(self.exp_limit) << 4)
        if address == REG_EPOCH:
            return self.epoch & 0xFFFF
        if address == REG_EXPONENT:
            return unsigned(self.exponent, 8)
        if address in CONFIG_REGISTERS:
            return self.config[address]
        if address in self.counters:
            return self.counters[address]
        if address == REG_CLAMP_STICKY:
            return 0
        if CHAN_B_BASE <= address < CHAN_B_BASE + 256:
            offset = address - CHAN_B_BASE
            if offset % 4 == 0:
                return (self.chan_b[offset] & 0xF0FFFFFF) | self.lock[offset // 4] << 24
            return self.chan_b[offset]
        if CHAN_A_BASE <= address < CHAN_A_BASE + 256:
            return self.chan_a[address - CHAN_A_BASE]
        raise ValueError("ring read of 0x%04X is an address error" % address)

    def count(self, register):
        self.counters[register] = min(self.counters[register] + 1, 0xFFFF)

    def enabled_channels(self):
        mask = self.config[REG_CH_ENABLE_LO] | self.config[REG_CH_ENABLE_HI] << 32
        return {channel for channel in range(CHANNELS) if mask >> channel & 1}

    def line_of_sight(self, channel):
        return [signed(self.chan_b[4 * channel + axis], 24) for axis in range(3)]

    def measurement_variance(self, channel):
        return signed(self.chan_b[4 * channel + 3], 32)

    def noise_exponents(self):
        field = self.config[REG_NOISE_EXP]
        return field & 0x1F, field >> 8 & 0x1F

    def scaled_noise(self, value, configured=0):
        return sat32(rsh(signed(value, 32), self.exponent - configured))

    # ------------------------------------------------------------------
    # Covariance writes and scale flags
    # ------------------------------------------------------------------

    def raise_full(self):
        self.scale_full = True
        self.message_full = True
        self.full_seen = True
        self.full_sources.append((self.phase, self.epoch))

    def store(self, i, j, value, clamp=False):
        word = sat32(value)
        if word != value:
            clamp = True
        if clamp:
            self.clamps += 1
        if clamp or full_scale(word):
            self.raise_full()
        if not_low_scale(word):
            self.scale_notlow = True
        self.cov.write(i, j, word)

    # ------------------------------------------------------------------
    # Initialization
    # ------------------------------------------------------------------

    def initialize(self):
        self.phase = "init"
        self.exponent = signed(self.config[REG_INIT_EXP], 8)
        for i in range(STATES):
            diagonal = signed(self.config[state_group(i)[0]], 32)
            for j in range(i, STATES):
                self.store(i, j, diagonal if j == i else 0)
        self.x = [0] * STATES
        self.xp = [0] * STATES
        for channel in range(CHANNELS):
            for word in range(3):
                self.chan_a[4 * channel + word] = 0
            self.lock[channel] = 0

    # ------------------------------------------------------------------
    # Propagation
    # ------------------------------------------------------------------

    def propagation_operation(self, a, b, coefficient, unit):
        def scaled(value):
            return value if unit else rnd(value * coefficient, 23)

        row_b = [self.cov.read(b, j) for j in range(STATES)]
        vertex_raw = 2 * row_b[a] + scaled(row_b[b])
        vertex = sat32(vertex_raw)
        if vertex != vertex_raw:
            self.vertex_clamps += 1
            self.vertex_clamp_signs.add(1 if vertex_raw > 0 else -1)
            if not full_scale(sat32(self.cov.read(a, a) + scaled(vertex))):
                self.vertex_clamps_alone += 1
        for j in range(STATES):
            if j == a:
                self.store(a, a, self.cov.read(a, a) + scaled(vertex),
                           vertex != vertex_raw and self.vertex_counts_as_clamp)
            else:
                self.store(a, j, self.cov.read(a, j) + scaled(row_b[j]))
        # The NCO commands' rates carry the advance of the unit operations
        if not unit:
            self.x[a] = sat32(self.x[a] + scaled(self.x[b]))

    def add_process_noise(self):
        _, configured = self.noise_exponents()
        for i in range(STATES):
            noise = self.scaled_noise(self.config[state_group(i)[1]], configured)
            self.store(i, i, self.cov.read(i, i) + noise)

    def propagate(self, increment):
        self.phase = "propagation"
        for a, b, coefficient, unit in propagation_operations(increment):
            self.propagation_operation(a, b, coefficient, unit)
        self.add_process_noise()
        self.xp = list(self.x)

    # ------------------------------------------------------------------
    # Measurement update
    # ------------------------------------------------------------------

    def measurement_row(self, channel):
        lx, ly, lz = self.line_of_sight(channel)
        return [(0, lx, False), (1, ly, False), (2, lz, False), (9, 1, True), (11 + channel, 1, True)]

    def gather(self, row):
        pht = []
        saturated = False
        for i in range(STATES):
            accumulator = sum(term(self.cov.read(i, c), h, unit) for c, h, unit in row)
            if not fits(accumulator, 48):
                raise ArithmeticError("gather accumulator overflow")
            value = rnd(accumulator, 8)
            pht.append(sat32(value))
            saturated |= pht[-1] != value
        if saturated:
            self.raise_full()
        largest = max(p if p >= 0 else -p - 1 for p in pht)
        return pht, bitlen(largest), saturated

    def innovation(self, channel, phase, row):
        change = sum(term(self.x[c] - self.xp[c], h, unit) for c, h, unit in row)
        prediction = sat32(rnd(change, 8))
        correction = signed(self.chan_a[4 * channel + 2], 32)
        latch = rnd(self.config[REG_LATCH_FRACTION] * correction, 16)
        return wrap(phase - prediction - latch)

    def choose_step(self):
        if self.scale_full:
            step = "right"
        elif not self.scale_notlow:
            step = "left"
        else:
            step = "none"
        self.step_limited = (step, self.exponent) in (("right", 127), ("left", -128))
        if self.step_limited:
            step = "none"
            self.exp_limit = True
        self.scale_full = False
        self.scale_notlow = False
        return step

    def sweep(self, gains, pht, shift):
        step = self.choose_step()
        for i in range(STATES):
            gain = gains[i]
            for j in range(i, STATES):
                product = rsh(gain * pht[j], shift)
                delta = sat48(product)
                residue = self.cov.read(i, j) - delta
                if step == "right":
                    residue = rnd(residue, 1)
                elif step == "left":
                    residue = 2 * residue
                self.store(i, j, residue, delta != product)
        if step == "right":
            self.exponent += 1
        elif step == "left":
            self.exponent -= 1
        if not fits(self.exponent, 8):
            raise ArithmeticError("block exponent out of range")
        return step

    def update(self, channel, phase):
        row = self.measurement_row(channel)
        pht, nbits, saturated = self.gather(row)
        noise = self.scaled_noise(self.measurement_variance(channel), self.noise_exponents()[0])
        variance = sum(term(pht[c], h, unit) for c, h, unit in row) + (noise << 8)
        if not fits(variance, 48):
            raise ArithmeticError("innovation variance overflow")
        record = {
            "channel":   channel,
            "phase":     phase,
            "pht":       pht,
            "nbits":     nbits,
            "saturated": saturated,
            "variance":  variance,
            "exponent":  self.exponent,
            "bad":       variance <= 0,
        }
        if variance <= 0:
            self.count(REG_BAD_S)
            return record

        leading, mantissa = normalize(variance)
        inverse = reciprocal(mantissa)
        if nbits == 0:
            gains = [0] * STATES
        else:
            gains = [sat24(rnd(p * inverse, nbits)) for p in pht]
        gain_exponent = nbits + leading - 39
        shift = 23 - gain_exponent
        if not -16 <= shift <= 61:
            raise ArithmeticError("gain shift %d out of range" % shift)

        nu = self.innovation(channel, phase, row)
        clamps_before = self.clamps
        step = self.sweep(gains, pht, shift)
        for i in range(STATES):
            self.x[i] = sat32(self.x[i] + rsh(gains[i] * nu, shift))

        record.update({
            "leading":       leading,
            "mantissa":      mantissa,
            "reciprocal":    inverse,
            "gains":         gains,
            "gain_exponent": gain_exponent,
            "shift":         shift,
            "innovation":    nu,
            "step":          step,
            "limited":       self.step_limited,
            "clamps":        self.clamps - clamps_before,
            "exponent_after": self.exponent,
        })
        return record

    # ------------------------------------------------------------------
    # Commands, state message and feedback
    # ------------------------------------------------------------------

    def command(self, channel, tag):
        lx, ly, lz = self.line_of_sight(channel)
        x = self.x
        phase_sum = (term(x[0], lx, False) + term(x[1], ly, False) + term(x[2], lz, False)
                     + ((x[9] + x[11 + channel]) << 8))
        correction = sat32(rnd(phase_sum, 8))
        rate_sum = (term(x[3], lx, False) + term(x[4], ly, False) + term(x[5], lz, False)
                    + (x[10] << 8))
        aid = signed(self.chan_a[4 * channel + 3], 32)
        rate = sat32(aid + rnd(rate_sum, 8))
        old_phase = self.chan_a[4 * channel]
        old_rate = signed(self.chan_a[4 * channel + 1], 32)
        phase = (old_phase + (old_rate << 8) + (correction << 8)) % (1 << 32)
        self.chan_a[4 * channel] = phase
        self.chan_a[4 * channel + 1] = unsigned(rate, 32)
        self.chan_a[4 * channel + 2] = unsigned(correction, 32)
        locked = int(self.lock[channel] >= 8)
        return pack_command(phase, rate, channel, tag, locked)

    def state_message(self, insz):
        status = (self.epoch & 0xFFFF
                  | unsigned(self.exponent, 8) << 16
                  | int(insz) << 24
                  | int(self.message_full) << 25)
        words = [unsigned(value, 32) for value in self.x] + [status]
        return [words[2 * t] | words[2 * t + 1] << 32 for t in range(MESSAGE_WORDS // 2)]

    def feedback(self):
        for i in list(range(0, 3)) + [9] + list(range(11, STATES)):
            self.x[i] = 0

    # ------------------------------------------------------------------
    # Epoch processing
    # ------------------------------------------------------------------

    def process_epoch(self, record, insz):
        enabled = self.enabled_channels()
        self.current = record

        phases = {}
        for channel in sorted(record.arrived):
            in_phase, quadrature = record.arrived[channel]
            phases[channel] = cordic_phase(in_phase, quadrature)
            self.lock[channel] = next_lock(self.lock[channel], phases[channel])

        self.phase = "update"
        for channel in range(CHANNELS):
            if channel in enabled and channel in record.arrived:
                record.updates.append(self.update(channel, phases[channel]))
            else:
                self.count(REG_SKIPPED)

        for channel in sorted(enabled):
            self.commands.append(self.command(channel, record.tag))

        record.message_full = self.message_full
        record.exponent_after = self.exponent
        record.state_words = list(self.x)
        self.state_transfers.extend(self.state_message(insz))
        self.message_full = False
        self.feedback()
        self.epoch += 1

    def run(self, dumps, increments, epochs, writes=()):
        """Run a case: dumps and increments are (cycle, word) lists in
        link order, and epochs is the number of epochs the case holds.
        writes are (cycle, address, data) ring writes made while the case
        runs, each applied ahead of the first epoch that closes after it."""
        if not self.running:
            raise ValueError("CTRL.RUN was not written")

        # Configuration registers are read ahead, so only channel words may change
        for cycle, address, _ in writes:
            if not CHAN_B_BASE <= address < CHAN_A_BASE + 256:
                raise ValueError("ring write to 0x%04X at cycle %d is not a channel word" % (address, cycle))

        enabled = self.enabled_channels()
        records, stale, following = schedule_epochs(
            dumps, enabled,
            self.config[REG_DUMP_DEADLINE],
            self.config[REG_EPOCH_PERIOD],
            epochs)
        self.stale_dumps = stale
        for _ in stale:
            self.count(REG_STALE_DUMPS)

        queue = list(increments)
        pending_writes = sorted(writes)
        for record in records:
            while pending_writes and pending_writes[0][0] < record.close:
                _, address, data = pending_writes.pop(0)
                self.ring_write(address, data)
            record.ins_deadline = record.close + self.config[REG_INS_DEADLINE]
            while queue and queue[0][0] < record.ins_deadline:
                cycle, word = queue.pop(0)
                fields = unpack_ins(word)
                if fields["tag"] != record.tag:
                    self.count(REG_STALE_INS)
                    continue
                record.increment = fields
                record.increment_cycle = cycle
                break
            if record.increment is None:
                self.ins_missed = True
            self.propagate(record.increment)
            self.process_epoch(record, record.increment is None)
            self.epochs.append(record)
        if queue:
            raise ValueError("INS increments left after the last epoch")
        if pending_writes:
            raise ValueError("ring writes left after the last epoch")
        self.next_epoch = following
        following.ins_deadline = (following.start + self.config[REG_DUMP_DEADLINE]
                                  + self.config[REG_INS_DEADLINE])
        return self
