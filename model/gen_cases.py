# ======================================================================
# gen_cases.py  Writes the bench cases from the reference model
# ======================================================================

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kilsyth_model as km

# ======================================================================
# Timing rules
# ======================================================================

DEADLINE_MARGIN   = 200
DUMP_SPACING      = 1
QUIET_WINDOW      = 15000
PLANNED_FACTOR    = 1.5
WRITE_MARGIN      = 1000

# Planned cycle counts at eight lanes, per epoch and per update
PLANNED_PROPAGATION = 900
PLANNED_EPOCH_FIXED = 600
PLANNED_UPDATE      = 475

L2_OVER_L1 = 1227.60 / 1575.42

ALL_CHANNELS = (1 << 64) - 1


# ======================================================================
# Case description
# ======================================================================

class Case:

    def __init__(self, name, summary, epochs):
        self.name = name
        self.summary = summary
        self.epochs = epochs
        self.writes = []
        self.timed_writes = []
        self.dumps = []
        self.increments = []
        self.reads = []
        self.model = None
        self.notes = []
        self.expected_reads = []
        self.planned_end = None
        self.vertical_ratio = None
        self.overlapping = False

    def write(self, address, data):
        self.writes.append((address, km.unsigned(data, 32)))

    def write_at(self, cycle, address, data):
        self.timed_writes.append((cycle, address, km.unsigned(data, 32)))

    def dump(self, cycle, in_phase, quadrature, channel, tag, reserved=0):
        self.dumps.append((cycle, km.pack_dump(in_phase, quadrature, channel, tag, reserved)))

    def increment(self, cycle, fields, tag):
        self.increments.append((cycle, km.pack_ins(*fields, tag)))


def q23(value):
    return max(-(1 << 23), min((1 << 23) - 1, round(value * (1 << 23))))


def variance_units(sigma_cycles, exponent):
    return round(sigma_cycles ** 2 * 2.0 ** (48 - exponent))


def configure(case, enable_mask, dump_deadline, ins_deadline, epoch_period, init_exp,
              p0, q, latch_fraction=None):
    case.write(km.REG_CH_ENABLE_LO, enable_mask & 0xFFFFFFFF)
    case.write(km.REG_CH_ENABLE_HI, enable_mask >> 32)
    case.write(km.REG_DUMP_DEADLINE, dump_deadline)
    case.write(km.REG_INS_DEADLINE, ins_deadline)
    case.write(km.REG_EPOCH_PERIOD, epoch_period)
    if latch_fraction is not None:
        case.write(km.REG_LATCH_FRACTION, latch_fraction)
    case.write(km.REG_INIT_EXP, init_exp)
    registers = [km.REG_P0_POS, km.REG_P0_VEL, km.REG_P0_ATT, km.REG_P0_CLK, km.REG_P0_DRIFT, km.REG_P0_RES]
    for register, value in zip(registers, p0):
        case.write(register, value)
    registers = [km.REG_Q_POS, km.REG_Q_VEL, km.REG_Q_ATT, km.REG_Q_CLK, km.REG_Q_DRIFT, km.REG_Q_RES]
    for register, value in zip(registers, q):
        case.write(register, value)


def configure_channel(case, channel, line_of_sight, variance, aid):
    for axis in range(3):
        case.write(km.CHAN_B_BASE + 4 * channel + axis, km.unsigned(line_of_sight[axis], 24))
    case.write(km.CHAN_B_BASE + 4 * channel + 3, variance)
    case.write(km.CHAN_A_BASE + 4 * channel + 3, aid)


def start(case):
    case.write(km.REG_CTRL, 1)


def sky(rng, satellites):
    directions = []
    for _ in range(satellites):
        azimuth = rng.uniform(0, 2 * math.pi)
        elevation = math.radians(rng.uniform(8, 85))
        directions.append((math.cos(elevation) * math.cos(azimuth),
                           math.cos(elevation) * math.sin(azimuth),
                           math.sin(elevation)))
    return directions


def channel_direction(directions, channel):
    """Channels 0 to 31 are L1, 32 to 63 the same satellites on L2."""
    scale = 1.0 if channel < 32 else L2_OVER_L1
    unit = directions[channel % 32]
    return [q23(scale * component) for component in unit]


def prompt(rng, phase_cycles, amplitude, noise, flip):
    sign = -1 if flip else 1
    in_phase = sign * amplitude * math.cos(2 * math.pi * phase_cycles) + rng.gauss(0, noise)
    quadrature = sign * amplitude * math.sin(2 * math.pi * phase_cycles) + rng.gauss(0, noise)
    return (max(-(1 << 23), min((1 << 23) - 1, round(in_phase))),
            max(-(1 << 23), min((1 << 23) - 1, round(quadrature))))


def standard_reads(case, channels):
    case.reads = [
        km.REG_CTRL,
        km.REG_STATUS,
        km.REG_EPOCH,
        km.REG_EXPONENT,
        km.REG_CH_ENABLE_LO,
        km.REG_CH_ENABLE_HI,
        km.REG_LATCH_FRACTION,
        km.REG_STALE_DUMPS,
        km.REG_STALE_INS,
        km.REG_SKIPPED,
        km.REG_BAD_S,
        km.REG_CLAMP_STICKY,
    ]
    for channel in (channels[0], channels[-1]):
        case.reads += [km.CHAN_A_BASE + 4 * channel + word for word in range(4)]
    case.reads += [km.CHAN_B_BASE + 4 * channels[0] + word for word in (1, 2, 3)]


def spread_dumps(case, rng, first_cycle, channels, tag, phases, amplitude=1 << 20,
                 noise_fraction=0.02, flips=None, spacing=6):
    order = list(channels)
    rng.shuffle(order)
    cycle = first_cycle
    for channel in order:
        flip = flips[channel] if flips else rng.random() < 0.5
        in_phase, quadrature = prompt(rng, phases[channel], amplitude * rng.uniform(0.6, 1.4),
                                      amplitude * noise_fraction, flip)
        case.dump(cycle, in_phase, quadrature, channel, tag)
        cycle += spacing
    return cycle


def random_increment(rng, velocity, angle):
    return (rng.randint(-velocity, velocity), rng.randint(-velocity, velocity), rng.randint(-velocity, velocity),
            rng.randint(-angle, angle), rng.randint(-angle, angle), rng.randint(-angle // 2, angle // 2))


# ======================================================================
# Cases
# ======================================================================

def case_workload():
    rng = random.Random(1001)
    case = Case("workload", "two epochs of 64 enabled channels with realistic geometry and noise", 2)
    exponent = 9
    configure(case, ALL_CHANNELS, 10000, 4000, 60000, exponent,
              p0=[variance_units(0.03, exponent), variance_units(0.004, exponent),
                  round((1e-3 * 2 ** 24) ** 2 / 2 ** exponent), variance_units(0.04, exponent),
                  variance_units(0.002, exponent), variance_units(0.02, exponent)],
              q=[variance_units(0.0005, 0), variance_units(0.0005, 0), round((1e-5 * 2 ** 24) ** 2),
                 variance_units(0.002, 0), variance_units(0.0002, 0), variance_units(0.001, 0)])
    directions = sky(rng, 32)
    for channel in range(64):
        configure_channel(case, channel, channel_direction(directions, channel),
                          variance_units(rng.uniform(0.0012, 0.0026), 0),
                          round(rng.uniform(-4.0, 4.0) * (1 << 24)))
    start(case)

    case.increment(400, random_increment(rng, 400, 60), 0)
    phases = {channel: rng.gauss(0, 0.02) for channel in range(64)}
    spread_dumps(case, rng, 1000, range(64), 0, phases)

    case.increment(49400, random_increment(rng, 400, 60), 1)
    common = rng.gauss(0, 0.01)
    phases = {channel: common + rng.gauss(0, 0.015) for channel in range(64)}
    spread_dumps(case, rng, 50000, range(64), 1, phases)
    standard_reads(case, list(range(64)))
    return case


def case_scale():
    rng = random.Random(2002)
    case = Case("scale", "a sweep forced to a right step by full-scale words, then left steps at low scale", 3)
    channels = [0, 3, 9, 17, 30, 36, 44, 58]
    mask = sum(1 << channel for channel in channels)
    full = 1 << 31
    configure(case, mask, 2500, 1500, 20000, 2,
              p0=[round(0.01 * full), round(0.001 * full), round(0.001 * full),
                  round(0.6 * full), round(0.002 * full), round(0.1 * full)],
              q=[round(0.0005 * full), round(0.0002 * full), round(0.0001 * full),
                 round(0.004 * full), round(0.0004 * full), round(0.002 * full)])
    directions = sky(rng, 32)
    for channel in channels:
        configure_channel(case, channel, channel_direction(directions, channel),
                          4 * round(0.05 * full), round(rng.uniform(-3.0, 3.0) * (1 << 24)))
    start(case)

    for epoch in range(3):
        first = 1000 + 12000 * epoch
        case.increment(first - 500, random_increment(rng, 300, 40), epoch % 2)
        phases = {channel: rng.gauss(0, 0.01) for channel in channels}
        spread_dumps(case, rng, first, channels, epoch % 2, phases)
    standard_reads(case, channels)
    return case


def case_gain():
    rng = random.Random(3003)
    case = Case("gain", "gather with P near 2^29 and h near one, and a gain above one", 2)
    channels = [0, 1, 2, 3, 4]
    mask = sum(1 << channel for channel in channels)
    exponent = 6
    horizontal = (1 << 29) - 0x1000 - 0x100
    configure(case, mask, 2500, 1500, 20000, exponent,
              p0=[horizontal, 0x100, 0x1000, 0x00B8_0000, 0x10000, 0x00B8_0000],
              q=[0x1000 << exponent, 0x100 << exponent, 0x100 << exponent,
                 0x4000 << exponent, 0x100 << exponent, 0x1000 << exponent])
    geometry = {
        0: [(1 << 23) - 1, 0, 0],
        1: [0, (1 << 23) - 1, 0],
        2: [q23(0.98), 0, q23(0.2)],
        3: [-(1 << 23), 0, 0],
    }
    unit = sky(rng, 1)[0]
    geometry[4] = [q23(component) for component in unit]
    for channel in channels:
        configure_channel(case, channel, geometry[channel], 0x00B8_0000 << exponent,
                          round(rng.uniform(-2.0, 2.0) * (1 << 24)))
    start(case)

    for epoch in range(2):
        first = 1000 + 10000 * epoch
        case.increment(first - 500, random_increment(rng, 200, 30), epoch % 2)
        phases = {channel: rng.gauss(0, 0.03) for channel in channels}
        spread_dumps(case, rng, first, channels, epoch % 2, phases)
    standard_reads(case, channels)
    return case


def case_prop():
    rng = random.Random(4004)
    case = Case("prop", "ten epochs of strong INS coupling, lock counting and a latch fraction of 40,000", 10)
    channels = [7, 19, 33, 50]
    mask = sum(1 << channel for channel in channels)
    exponent = 8
    configure(case, mask, 2000, 1500, 20000, exponent,
              p0=[0x0C00_0000, 0x0300_0000, 0x0300_0000, 0x1000_0000, 0x0080_0000, 0x0600_0000],
              q=[0x10000 << exponent, 0x20000 << exponent, 0x8000 << exponent,
                 0x100000 << exponent, 0x8000 << exponent, 0x40000 << exponent],
              latch_fraction=40000)
    directions = sky(rng, 32)
    for channel in channels:
        configure_channel(case, channel, channel_direction(directions, channel),
                          0x0040_0000 << exponent, round(rng.uniform(-4.0, 4.0) * (1 << 24)))
    start(case)

    flips = {7: False, 19: False, 33: False, 50: True}
    for epoch in range(10):
        first = 1000 + 8000 * epoch
        fields = (rng.choice([-1, 1]) * rng.randint(2000, 12000), rng.choice([-1, 1]) * rng.randint(2000, 12000),
                  rng.choice([-1, 1]) * rng.randint(2000, 12000), rng.choice([-1, 1]) * rng.randint(500, 4000),
                  rng.choice([-1, 1]) * rng.randint(500, 4000), rng.choice([-1, 1]) * rng.randint(250, 2000))
        case.increment(first - 600, fields, epoch % 2)
        phases = {channel: rng.gauss(0, 0.008) for channel in channels}
        if epoch in (4, 8):
            phases[19] = 0.09
        spread_dumps(case, rng, first, channels, epoch % 2, phases, flips=flips)
    standard_reads(case, channels)
    return case


def case_faults():
    rng = random.Random(5005)
    case = Case("faults", "stale, missing, repeated and disabled dumps, a missing and a stale increment, "
                          "and an epoch without dumps", 4)
    channels = [0, 5, 12, 21, 31, 32, 47, 63]
    mask = sum(1 << channel for channel in channels)
    exponent = 8
    configure(case, mask, 3000, 2000, 18000, exponent,
              p0=[0x0800_0000, 0x0100_0000, 0x0100_0000, 0x1000_0000, 0x0040_0000, 0x0400_0000],
              q=[0x4000 << exponent, 0x8000 << exponent, 0x2000 << exponent,
                 0x40000 << exponent, 0x2000 << exponent, 0x10000 << exponent])
    directions = sky(rng, 32)
    for channel in channels:
        configure_channel(case, channel, channel_direction(directions, channel),
                          0x0040_0000 << exponent, round(rng.uniform(-4.0, 4.0) * (1 << 24)))
    start(case)

    def good(channel, error=None):
        phase = rng.gauss(0, 0.01) if error is None else error
        return prompt(rng, phase, (1 << 20) * rng.uniform(0.7, 1.3), 1 << 14, rng.random() < 0.5)

    # Epoch 0: a stale tag before the first epoch, a disabled channel and a repeated dump
    case.dump(300, *good(5), 5, 1)
    case.increment(500, random_increment(rng, 400, 60), 0)
    order = [12, 0, 31, 5, 47, 21, 32, 63]
    cycle = 1000
    for position, channel in enumerate(order):
        case.dump(cycle, *good(channel), channel, 0, reserved=0x155 if position % 3 == 0 else 0)
        cycle += 8
        if channel == 31:
            case.dump(cycle, *good(40), 40, 0)
            cycle += 8
        if channel == 47:
            case.dump(cycle, *good(12, 0.02), 12, 0)
            cycle += 8

    # Epoch 1: channel 21 misses the deadline, a stale tag, no increment until too late
    cycle = 17000
    for channel in [0, 5, 12, 31, 32, 47, 63]:
        case.dump(cycle, *good(channel), channel, 1)
        cycle += 8
    case.dump(17300, *good(5), 5, 0)
    case.dump(20600, *good(21), 21, 1)
    case.increment(22800, random_increment(rng, 400, 60), 1)

    # Epoch 2: no dumps, so the period timer starts it
    case.increment(36000, random_increment(rng, 400, 60), 0)

    # Epoch 3: back to normal
    case.increment(51500, random_increment(rng, 400, 60), 1)
    cycle = 52000
    for channel in channels:
        case.dump(cycle, *good(channel), channel, 1)
        cycle += 8
    standard_reads(case, channels)
    return case


def case_innovation():
    rng = random.Random(6006)
    case = Case("innovation", "a common clock phase error of 0.1 cycle on all 64 channels, then the "
                              "part of the correction left after the latch", 2)
    exponent = 14
    error = 0.1
    configure(case, ALL_CHANNELS, 10000, 4000, 60000, exponent,
              p0=[variance_units(0.002, exponent), variance_units(0.0002, exponent),
                  variance_units(0.0002, exponent), variance_units(0.2, exponent),
                  variance_units(0.0005, exponent), variance_units(0.002, exponent)],
              q=[variance_units(0.0001, 0), variance_units(0.0001, 0), variance_units(0.0001, 0),
                 variance_units(0.0005, 0), variance_units(0.0001, 0), variance_units(0.0001, 0)])
    directions = sky(rng, 32)
    for channel in range(64):
        configure_channel(case, channel, channel_direction(directions, channel),
                          variance_units(0.0025, 0), round(rng.uniform(-4.0, 4.0) * (1 << 24)))
    start(case)

    amplitude = 1 << 20
    in_phase = round(amplitude * math.cos(2 * math.pi * error))
    quadrature = round(amplitude * math.sin(2 * math.pi * error))
    case.increment(400, (0, 0, 0, 0, 0, 1), 0)
    for position in range(64):
        case.dump(1000 + 6 * position, in_phase, quadrature, position, 0)

    # The latch at LATCH_FRACTION of the next integration leaves that fraction of the error
    remaining = error * 50412 / 65536
    in_phase = round(amplitude * math.cos(2 * math.pi * remaining))
    quadrature = round(amplitude * math.sin(2 * math.pi * remaining))
    case.increment(49400, (0, 0, 0, 0, 0, 1), 1)
    for position in range(64):
        case.dump(50000 + 6 * position, in_phase, quadrature, position, 1)
    standard_reads(case, list(range(64)))
    return case


def limits_case(zero_variance, small_variance):
    rng = random.Random(7007)
    case = Case("limits", "an innovation variance of zero and below zero, a sweep that clamps, a gather "
                          "that saturates, propagation of the clamped words, and ring writes to channel "
                          "words during the case", 5)
    channels = [3, 12, 20, 33, 45, 58, 61]
    mask = sum(1 << channel for channel in channels)
    full = 1 << 31
    configure(case, mask, 2500, 1500, 20000, 0,
              p0=[round(0.02 * full), round(0.002 * full), round(0.2 * full),
                  round(0.3 * full), round(0.004 * full), round(0.15 * full)],
              q=[round(0.0005 * full), round(0.0002 * full), round(0.0001 * full),
                 round(0.004 * full), round(0.0004 * full), round(0.002 * full)])
    directions = sky(rng, 32)
    geometry = {channel: channel_direction(directions, channel) for channel in channels}
    geometry[3] = [0, 0, 0]
    geometry[58] = [q23(0.7), q23(-0.3), q23(0.6)]
    geometry[61] = [-(1 << 23), 0, 0]
    variance = {channel: round(0.02 * full) for channel in channels}
    variance[3] = zero_variance
    variance[12] = -full
    variance[61] = -full
    for channel in channels:
        configure_channel(case, channel, geometry[channel], variance[channel],
                          round(rng.uniform(-3.0, 3.0) * (1 << 24)))
    start(case)

    # Channel 20 turns to a new line of sight between epochs 0 and 1
    for axis, component in enumerate([q23(-0.6), q23(0.3), q23(0.74)]):
        case.write_at(9500 + 400 * axis, km.CHAN_B_BASE + 4 * 20 + axis, km.unsigned(component, 24))

    # In epoch 3, channel 45 gets an innovation variance just above zero and
    # channel 61, which has never passed S > 0, a positive one
    case.write_at(33500, km.CHAN_B_BASE + 4 * 45 + 3, small_variance)
    case.write_at(34000, km.CHAN_B_BASE + 4 * 61 + 3, round(0.05 * full))

    for epoch in range(5):
        first = 1000 + 12000 * epoch
        case.increment(first - 500, random_increment(rng, 300, 40), epoch % 2)
        phases = {channel: rng.gauss(0, 0.01) for channel in channels}
        spread_dumps(case, rng, first, channels, epoch % 2, phases)
    standard_reads(case, channels)
    case.reads += [km.CHAN_B_BASE + 4 * 20 + word for word in (1, 2)]
    case.reads += [km.CHAN_B_BASE + 4 * channel + 3 for channel in (45, 61)]
    return case


def innovation_variance(case, epoch, channel):
    model = km.KilsythModel()
    for address, data in case.writes:
        model.ring_write(address, data)
    model.run(case.dumps, case.increments, case.epochs, case.timed_writes)
    update = next(update for update in model.epochs[epoch].updates if update["channel"] == channel)
    return update["variance"], update["exponent"]


def case_limits():
    """R of channel 3 is set so that its first S is exactly zero, and the
    written R of channel 45 leaves S at a few hundred LSB in epoch 3. Both
    are found from runs with R = 0, which gives S without the R term."""
    probe = limits_case(0, 0)
    variance, exponent = innovation_variance(probe, 0, 3)
    if exponent != 0 or variance % 256:
        raise AssertionError("limits case: S of channel 3 cannot be cancelled by R")
    zero_variance = -(variance >> 8)
    probe = limits_case(zero_variance, 0)
    variance, exponent = innovation_variance(probe, 3, 45)
    small_variance = (1 - (variance >> 8)) << exponent
    return limits_case(zero_variance, small_variance)


def case_long():
    rng = random.Random(8008)
    case = Case("long", "sixteen short epochs of one channel: the lock counter held at 15, increments "
                        "that wait on the link, dumps in consecutive cycles, and the most negative "
                        "increment fields", 16)
    channel = 5
    exponent = 8
    configure(case, 1 << channel, 1500, 1000, 16000, exponent,
              p0=[0x0400_0000, 0x0080_0000, 0x0010_0000, 0x0800_0000, 0x0040_0000, 0x0400_0000],
              q=[0x4000 << exponent, 0x4000 << exponent, 0x1000 << exponent,
                 0x40000 << exponent, 0x2000 << exponent, 0x10000 << exponent])
    direction = sky(rng, 1)[0]
    configure_channel(case, channel, [q23(component) for component in direction], 0x0040_0000 << exponent,
                      round(rng.uniform(-2.0, 2.0) * (1 << 24)))
    start(case)

    # Each increment after the first comes while the previous epoch is
    # still processed, so the link holds it
    spacing = 3300
    case.increment(500, random_increment(rng, 300, 40), 0)
    for epoch in range(16):
        first = 1000 + spacing * epoch
        if epoch + 1 < 16:
            fields = random_increment(rng, 300, 40)
            if epoch + 1 == 15:
                fields = (-(1 << 15), -(1 << 15), -(1 << 15), -(1 << 15), -(1 << 15), -(1 << 14))
            case.increment(first + 100, fields, (epoch + 1) % 2)

        # Disabled channels first, then channel 5, one a cycle in epoch 1
        gap = 1 if epoch == 1 else 6
        cycle = first
        for other in (6, 7, 8):
            case.dump(cycle, *prompt(rng, rng.gauss(0, 0.05), 1 << 20, 1 << 14, False), other, epoch % 2)
            cycle += gap
        case.dump(cycle, *prompt(rng, rng.gauss(0, 0.005), 1 << 20, 1 << 14, rng.random() < 0.5),
                  channel, epoch % 2)
    standard_reads(case, [channel])
    case.reads.append(km.CHAN_B_BASE + 4 * channel)
    return case


def case_faint():
    rng = random.Random(1010)
    case = Case("faint", "a state known almost exactly against a very noisy measurement, which gives "
                         "the largest gain shift", 1)
    channel = 27
    configure(case, 1 << channel, 1500, 1000, 20000, 1, p0=[4, 4, 4, 4, 4, 4], q=[0, 0, 0, 0, 0, 0])
    direction = sky(rng, 1)[0]
    configure_channel(case, channel, [q23(component) for component in direction], (1 << 31) - 1,
                      round(rng.uniform(-2.0, 2.0) * (1 << 24)))
    start(case)
    case.increment(500, random_increment(rng, 300, 40), 0)
    case.dump(1000, *prompt(rng, 0.2, 1 << 20, 1 << 14, False), channel, 0)
    standard_reads(case, [channel])
    return case


def case_overlap():
    rng = random.Random(1111)
    case = Case("overlap", "epochs that close while the previous one is processed, an increment after its "
                           "deadline and a stale increment ahead of one in time", 4)
    case.overlapping = True
    channels = list(range(0, 64, 3))[:20]
    mask = sum(1 << channel for channel in channels)
    exponent = 8
    configure(case, mask, 3000, 1500, 45000, exponent,
              p0=[0x0800_0000, 0x0100_0000, 0x0100_0000, 0x1000_0000, 0x0040_0000, 0x0400_0000],
              q=[0x4000 << exponent, 0x8000 << exponent, 0x2000 << exponent,
                 0x40000 << exponent, 0x2000 << exponent, 0x10000 << exponent])
    directions = sky(rng, 32)
    for channel in channels:
        configure_channel(case, channel, channel_direction(directions, channel),
                          0x0040_0000 << exponent, round(rng.uniform(-4.0, 4.0) * (1 << 24)))
    start(case)

    def epoch_dumps(first, tag):
        phases = {channel: rng.gauss(0, 0.01) for channel in channels}
        spread_dumps(case, rng, first, channels, tag, phases)

    # Epoch 1 closes while epoch 0 is processed, and its increment comes
    # after its deadline but before epoch 0 has ended
    case.increment(500, random_increment(rng, 400, 60), 0)
    epoch_dumps(1000, 0)
    epoch_dumps(4000, 1)
    case.increment(7000, random_increment(rng, 400, 60), 1)

    # Epoch 2's increment is in time and waits behind the late one
    case.increment(15000, random_increment(rng, 400, 60), 0)
    epoch_dumps(20000, 0)

    # Epoch 3 finds a repeated increment of epoch 2 ahead of its own
    case.increment(30000, random_increment(rng, 400, 60), 0)
    case.increment(31000, random_increment(rng, 400, 60), 1)
    epoch_dumps(36500, 1)
    standard_reads(case, channels)
    return case


class SeedTargetModel(km.KilsythModel):
    """Chooses each update's R so that S uses one of the given entries of
    the reciprocal seed table, the one that needs the smallest R, and
    records the choices."""

    def __init__(self, targets):
        super().__init__()
        self.targets = set(targets)
        self.choices = []

    def update(self, channel, phase):
        if self.targets:
            base = self.variance_without_noise(channel)
            options = [(self.variance_for_seed(base, index), index) for index in sorted(self.targets)]
            value, index = min(option for option in options if option[0] is not None)
            self.targets.remove(index)
            self.chan_b[4 * channel + 3] = km.unsigned(value, 32)
            self.choices.append((self.epoch, channel, value))
        return super().update(channel, phase)

    def variance_without_noise(self, channel):
        row = self.measurement_row(channel)
        pht = {}
        for i, _, _ in row:
            accumulator = sum(km.term(self.cov.read(i, c), h, unit) for c, h, unit in row)
            pht[i] = km.sat32(km.rnd(accumulator, 8))
        base = sum(km.term(pht[c], h, unit) for c, h, unit in row)
        if base < (1 << 23):
            raise AssertionError("seeds case: S without R is too small to steer")
        return base

    def variance_for_seed(self, base, index):
        """R that moves S from base to the middle of the entry's range, at or
        above base, or None where it does not fit."""
        middle = (1 << 23) + index * (1 << 15) + (1 << 14)
        target = middle << (base.bit_length() - 24)
        if target < base:
            target <<= 1
        noise = -(-(target - base) // 256)
        if self.exponent >= 0:
            value = noise << self.exponent
        else:
            value = -(-noise // (1 << -self.exponent))
        if not 0 <= value < (1 << 31):
            return None
        _, mantissa = km.normalize(base + (self.scaled_noise(value) << 8))
        if (mantissa - (1 << 23)) >> 15 != index:
            raise AssertionError("seeds case: R misses entry %d" % index)
        return value


def seed_index(update):
    return (update["mantissa"] - (1 << 23)) >> 15


def seeds_case(channels, variances):
    rng = random.Random(9009)
    case = Case("seeds", "updates steered to the reciprocal seed entries that no other case uses, "
                         "around an epoch that the period timer starts with tag 1", 3)
    mask = sum(1 << channel for channel in channels)
    exponent = 6
    configure(case, mask, 3000, 4000, 35000, exponent,
              p0=[0x0080_0000, 0x0010_0000, 0x0004_0000, 0x0100_0000, 0x0008_0000, 0x0080_0000],
              q=[0x800 << exponent, 0x800 << exponent, 0x200 << exponent,
                 0x8000 << exponent, 0x400 << exponent, 0x2000 << exponent])
    directions = sky(rng, 32)
    for channel in channels:
        configure_channel(case, channel, channel_direction(directions, channel), variances[(0, channel)],
                          round(rng.uniform(-4.0, 4.0) * (1 << 24)))
    start(case)

    case.increment(500, random_increment(rng, 300, 40), 0)
    phases = {channel: rng.gauss(0, 0.01) for channel in channels}
    spread_dumps(case, rng, 1000, channels, 0, phases)

    # Epoch 1 has no dumps, so the period timer starts it at 36,000
    case.increment(37000, random_increment(rng, 300, 40), 1)

    # R of every channel is written again for epoch 2
    for position, channel in enumerate(channels):
        case.write_at(41000 + 200 * position, km.CHAN_B_BASE + 4 * channel + 3, variances[(2, channel)])
    case.increment(49500, random_increment(rng, 300, 40), 0)
    phases = {channel: rng.gauss(0, 0.01) for channel in channels}
    spread_dumps(case, rng, 50000, channels, 0, phases)
    standard_reads(case, channels)
    return case


def case_seeds(used=()):
    """Steers the updates of epochs 0 and 2 to the seed entries missing from
    used, found by a model run that picks each R as it goes."""
    missing = [index for index in range(km.SEED_ENTRIES) if index not in set(used)]
    count = max(1, -(-len(missing) // 2))
    if count > 64:
        raise AssertionError("seeds case: %d seed entries are too many to steer" % len(missing))
    channels = [round(position * 63 / max(1, count - 1)) for position in range(count)]
    default = 0x0040_0000 << 6
    variances = {(epoch, channel): default for epoch in (0, 2) for channel in channels}
    probe = seeds_case(channels, variances)
    model = SeedTargetModel(missing)
    for address, data in probe.writes:
        model.ring_write(address, data)
    model.run(probe.dumps, probe.increments, probe.epochs, probe.timed_writes)
    if model.targets:
        raise AssertionError("seeds case: no update left for seed entries %s" % sorted(model.targets))
    for epoch, channel, value in model.choices:
        variances[(epoch, channel)] = value
    case = seeds_case(channels, variances)
    case.targets = missing
    return case


def case_noise():
    rng = random.Random(1212)
    case = Case("noise", "a measurement noise of 0.05 cycle and a residual process noise of 0.01 cycle, "
                         "both beyond 32 bits at exponent 0", 2)
    channels = [2, 13, 22, 29, 34, 45, 54, 61]
    mask = sum(1 << channel for channel in channels)
    exponent = 11
    case.r_exp = 12
    case.q_exp = 6
    configure(case, mask, 2500, 1500, 20000, exponent,
              p0=[variance_units(0.03, exponent), variance_units(0.004, exponent),
                  round((1e-3 * 2 ** 24) ** 2 / 2 ** exponent), variance_units(0.06, exponent),
                  variance_units(0.002, exponent), variance_units(0.05, exponent)],
              q=[variance_units(0.001, case.q_exp), variance_units(0.0005, case.q_exp),
                 round((1e-5 * 2 ** 24) ** 2 / 2 ** case.q_exp), variance_units(0.005, case.q_exp),
                 variance_units(0.0002, case.q_exp), variance_units(0.01, case.q_exp)])
    case.write(km.REG_NOISE_EXP, case.q_exp << 8 | case.r_exp)
    directions = sky(rng, 32)
    for channel in channels:
        configure_channel(case, channel, channel_direction(directions, channel),
                          variance_units(0.05, case.r_exp), round(rng.uniform(-4.0, 4.0) * (1 << 24)))
    start(case)

    for epoch in range(2):
        first = 1000 + 12000 * epoch
        case.increment(first - 500, random_increment(rng, 300, 40), epoch % 2)
        phases = {channel: rng.gauss(0, 0.05) for channel in channels}
        spread_dumps(case, rng, first, channels, epoch % 2, phases)
    standard_reads(case, channels)
    case.reads.append(km.REG_NOISE_EXP)
    return case


def exponent_case(name, summary, init_exp, p0, q, variance, dvx):
    rng = random.Random(1313)
    case = Case(name, summary, 2)
    channels = [9, 40]
    mask = sum(1 << channel for channel in channels)
    configure(case, mask, 1500, 1000, 16000, km.unsigned(init_exp, 8), p0=p0, q=q)
    for channel in channels:
        configure_channel(case, channel, [q23(0.6), q23(-0.3), q23(0.74)], variance,
                          round(rng.uniform(-2.0, 2.0) * (1 << 24)))
    start(case)
    for epoch in range(2):
        first = 1000 + 6000 * epoch
        case.increment(first - 500, (dvx, 0, 0, 0, 0, 1), epoch % 2)
        phases = {channel: rng.gauss(0, 0.01) for channel in channels}
        spread_dumps(case, rng, first, channels, epoch % 2, phases)
    standard_reads(case, channels)
    return case


def case_exp_low():
    """A zero covariance takes a left step in every sweep, which would
    take E below -128."""
    return exponent_case("exp_low", "left steps that reach the lowest block exponent", -125,
                         [0] * 6, [0] * 6, 0x0100_0000, 100)


def case_exp_high():
    """Position and velocity near half of full scale make propagation
    reach full scale in every epoch, which asks for a right step at the
    highest block exponent."""
    full = 1 << 31
    return exponent_case("exp_high", "right steps that reach the highest block exponent", 126,
                         [round(0.45 * full), round(0.45 * full), round(0.01 * full), round(0.3 * full),
                          round(0.01 * full), round(0.05 * full)],
                         [0] * 6, 0x0100_0000, 100)


def weakest_ring():
    """Every integer input (I, Q) whose magnitude lies in [2^12, 2^12 + 1),
    with its discriminator error, largest first."""
    radius = km.CORDIC_WEAKEST
    points = []
    for in_phase in range(0, radius + 2):
        low = radius * radius - in_phase * in_phase
        high = (radius + 1) ** 2 - in_phase * in_phase
        first = 0 if low <= 0 else math.isqrt(low - 1) + 1
        last = math.isqrt(high - 1) if high > 0 else -1
        for magnitude in range(first, last + 1):
            for i_value, q_value in {(in_phase, magnitude), (in_phase, -magnitude),
                                     (-in_phase, magnitude), (-in_phase, -magnitude)}:
                error = km.cordic_phase(i_value, q_value) - km.exact_phase(i_value, q_value)
                points.append((abs(error), i_value, q_value))
    points.sort(reverse=True)
    return points


def case_weak():
    rng = random.Random(1414)
    case = Case("weak", "dumps at the weakest specified magnitude, at the inputs with the largest "
                        "discriminator error", 1)
    channels = [1, 8, 19, 26, 37, 44, 52, 63]
    mask = sum(1 << channel for channel in channels)
    exponent = 10
    configure(case, mask, 1500, 1000, 20000, exponent,
              p0=[variance_units(0.002, exponent), variance_units(0.0002, exponent),
                  variance_units(0.0002, exponent), variance_units(0.002, exponent),
                  variance_units(0.0002, exponent), variance_units(0.05, exponent)],
              q=[0] * 6)
    directions = sky(rng, 32)
    for channel in channels:
        configure_channel(case, channel, channel_direction(directions, channel),
                          variance_units(0.002, 0), round(rng.uniform(-2.0, 2.0) * (1 << 24)))
    start(case)

    # One input from each of the worst classes of the ring, which differ by
    # more than a quarter turn or a sign
    chosen = []
    for error, in_phase, quadrature in weakest_ring():
        angle = km.exact_phase(in_phase, quadrature)
        if all(abs(angle - km.exact_phase(i, q)) > 1000 for _, i, q in chosen):
            chosen.append((error, in_phase, quadrature))
        if len(chosen) == len(channels):
            break
    case.weak_inputs = chosen
    case.increment(500, random_increment(rng, 300, 40), 0)
    for position, (channel, (_, in_phase, quadrature)) in enumerate(zip(channels, chosen)):
        case.dump(1000 + 6 * position, in_phase, quadrature, channel, 0)
    standard_reads(case, channels)
    return case


CASES = [case_workload, case_scale, case_gain, case_prop, case_faults, case_innovation, case_limits, case_long,
         case_faint, case_seeds, case_overlap, case_noise, case_exp_low, case_exp_high,
         case_weak]


# ======================================================================
# Model run and checks
# ======================================================================

def run_case(case):
    model = km.KilsythModel()
    for address, data in case.writes:
        model.ring_write(address, data)
    model.run(case.dumps, case.increments, case.epochs, case.timed_writes)
    case.model = model
    case.expected_reads = [(address, model.ring_read(address)) for address in case.reads]
    return model


def convention_free(case):
    """True when the case gives the same results whether or not a saturated
    diagonal term of a propagation counts as a clamp."""
    other = km.KilsythModel()
    other.vertex_counts_as_clamp = False
    for address, data in case.writes:
        other.ring_write(address, data)
    other.run(case.dumps, case.increments, case.epochs, case.timed_writes)
    reads = [(address, other.ring_read(address)) for address in case.reads]
    return (other.commands == case.model.commands and other.state_transfers == case.model.state_transfers
            and reads == case.expected_reads)


def check_timing(case):
    """Enforce the margins that keep a case independent of the block's
    internal latencies and of the lane count."""
    model = case.model
    records = model.epochs
    following = model.next_epoch
    problems = []

    dump_cycles = [cycle for cycle, _ in case.dumps]
    ins_cycles = [cycle for cycle, _ in case.increments]
    if case.writes[-1] != (km.REG_CTRL, 1):
        problems.append("the last configuration write must set CTRL.RUN")
    for earlier, later in zip(dump_cycles, dump_cycles[1:]):
        if later - earlier < DUMP_SPACING:
            problems.append("dumps at %d and %d are too close" % (earlier, later))
    if ins_cycles != sorted(ins_cycles) or dump_cycles != sorted(dump_cycles):
        problems.append("link records out of cycle order")

    instants = []
    for record in records + [following]:
        if record.timer is not None:
            instants.append(("period timer", record.timer))
    for record in records:
        if record.close_by == "deadline":
            instants.append(("dump deadline", record.close))
    for name, instant in instants:
        for cycle in dump_cycles:
            if abs(cycle - instant) < DEADLINE_MARGIN:
                problems.append("dump at %d within %d cycles of the %s at %d"
                                % (cycle, DEADLINE_MARGIN, name, instant))
    for record in records:
        if record.close_by == "all":
            for cycle in dump_cycles:
                if record.close < cycle <= record.close + DEADLINE_MARGIN:
                    problems.append("dump at %d just after the close at %d" % (cycle, record.close))
    for record in records + [following]:
        for cycle in ins_cycles:
            if abs(cycle - record.ins_deadline) < DEADLINE_MARGIN:
                problems.append("increment at %d within %d cycles of the INS deadline at %d"
                                % (cycle, DEADLINE_MARGIN, record.ins_deadline))

    ready = 0
    planned_ends = []
    for position, record in enumerate(records):
        arrival = record.increment_cycle if record.increment is not None else record.ins_deadline
        propagation_end = max(ready, arrival) + PLANNED_FACTOR * PLANNED_PROPAGATION
        work_start = max(propagation_end, record.close)
        ready = work_start + PLANNED_FACTOR * (PLANNED_EPOCH_FIXED + PLANNED_UPDATE * len(record.updates))
        planned_ends.append(ready)
        following_start = records[position + 1].start if position + 1 < len(records) else following.start
        if case.overlapping and position + 1 < len(records):
            # The next epoch may close during processing, but only after
            # this one has passed its discriminator step
            discriminated = work_start + PLANNED_FACTOR * PLANNED_EPOCH_FIXED
            if records[position + 1].close < discriminated + DEADLINE_MARGIN:
                problems.append("epoch %d closes at %d, before epoch %d is past its discriminator step at %d"
                                % (record.index + 1, records[position + 1].close, record.index, discriminated))
        elif ready > following_start:
            problems.append("epoch %d may still be processed at %d when the next starts at %d"
                            % (record.index, ready, following_start))
    case.planned_end = ready

    # A ring write lands between the previous epoch's last use of a channel
    # word and the close of the epoch that first reads it
    write_cycles = [cycle for cycle, _, _ in case.timed_writes]
    if write_cycles != sorted(write_cycles):
        problems.append("ring writes out of cycle order")
    for cycle, address, _ in case.timed_writes:
        position = next((index for index, record in enumerate(records) if cycle < record.close), None)
        if position is None:
            problems.append("ring write at %d after the last epoch closed" % cycle)
            continue
        earliest = planned_ends[position - 1] + WRITE_MARGIN if position > 0 else 0
        if cycle < earliest or cycle + WRITE_MARGIN > records[position].close:
            problems.append("ring write to 0x%04X at %d is not clear of epoch %d (from %d to %d)"
                            % (address, cycle, records[position].index, earliest,
                               records[position].close - WRITE_MARGIN))
    if following.ins_deadline - ready < QUIET_WINDOW:
        problems.append("quiet window after the last epoch is only %d cycles" % (following.ins_deadline - ready))

    if model.vertex_clamps_alone and not convention_free(case):
        problems.append("the results depend on whether a saturated diagonal term of a propagation is a clamp")
    for record in records:
        if record.message_full and not any(update.get("step") == "right" or update.get("limited")
                                           for update in record.updates):
            problems.append("epoch %d reports FULL without a right step" % record.index)
    if any(source == "init" for source, _ in model.full_sources):
        later = {epoch for source, epoch in model.full_sources if source != "init"}
        if 0 not in later:
            problems.append("FULL of the first message would rest on the initialization alone")
    if problems:
        raise ValueError("case %s breaks the timing rules:\n  %s" % (case.name, "\n  ".join(problems)))


def describe(case):
    model = case.model
    lines = ["%s: %s" % (case.name, case.summary)]
    for record in model.epochs:
        steps = [update["step"] for update in record.updates if not update["bad"]]
        exponents = [update["gain_exponent"] for update in record.updates if not update["bad"]]
        lines.append("  epoch %d tag %d: start %d (%s), close %d (%s), %d dumps, increment %s, "
                     "steps %s, gain exponents %s, E %d, FULL %d"
                     % (record.index, record.tag, record.start, record.start_by, record.close,
                        record.close_by, len(record.arrived),
                        "missing" if record.increment is None else "at %d" % record.increment_cycle,
                        "".join(step[0] for step in steps) or "-",
                        ",".join(str(value) for value in exponents) or "-",
                        record.exponent_after, record.message_full))
    counters = ", ".join("%s %d" % (name, model.ring_read(address)) for name, address in
                         [("STALE_DUMPS", km.REG_STALE_DUMPS), ("STALE_INS", km.REG_STALE_INS),
                          ("SKIPPED", km.REG_SKIPPED), ("BAD_S", km.REG_BAD_S),
                          ("STATUS", km.REG_STATUS)])
    for cycle, address, data in case.timed_writes:
        lines.append("  ring write 0x%04X = 0x%08X at %d" % (address, data, cycle))
    lines.append("  %d commands, %d state transfers, %s, planned end %d"
                 % (len(model.commands), len(model.state_transfers), counters, case.planned_end))
    lines += ["  " + note for note in case.notes]
    return "\n".join(lines)


# ======================================================================
# Claims each case must really exercise
# ======================================================================

def claim_scale(case):
    updates = [update for record in case.model.epochs for update in record.updates]
    steps = [update["step"] for update in updates]
    if "right" not in steps or "left" not in steps:
        raise AssertionError("scale case lacks a right or a left step: %s" % steps)
    first = updates[0]
    if first["step"] != "right":
        raise AssertionError("the first sweep of the scale case is not a right step")
    full = 1 << 31
    case.notes.append("first sweep: right step from E %d, P(9,9) was %.3f of full scale"
                      % (first["exponent"], first["pht"][9] / full))
    lefts = [index for index, step in enumerate(steps) if step == "left"]
    case.notes.append("left steps at updates %s" % lefts)


def claim_gain(case):
    record = case.model.epochs[0]
    by_channel = {update["channel"]: update for update in record.updates}
    near = by_channel[0]
    if not (1 << 28) < near["pht"][0] < (1 << 29):
        raise AssertionError("channel 0 gather does not see P near 2^29")
    case.notes.append("channel 0: h0 = 1 - 2^-23, PHt(0) = 0x%08X" % near["pht"][0])
    vertical = by_channel[2]
    gain = vertical["gains"][2] * 2.0 ** (vertical["gain_exponent"] - 23)
    if vertical["gain_exponent"] < 1 or gain <= 1.0:
        raise AssertionError("channel 2 gives no gain above one")
    case.notes.append("channel 2: P(2,2)/P(0,0) = %.2f, P(2,2)/P(1,1) = %.2f, gain exponent %d, K(2) = %.4f"
                      % (case.vertical_ratio[0], case.vertical_ratio[1], vertical["gain_exponent"], gain))


def claim_faults(case):
    model = case.model
    records = model.epochs
    wanted = [
        (records[1].close_by == "deadline", "epoch 1 closes at its deadline"),
        (records[1].increment is None, "epoch 1 has no increment"),
        (records[2].start_by == "timer" and not records[2].arrived, "epoch 2 starts by the timer without dumps"),
        (len(model.stale_dumps) == 3, "three stale dumps"),
        (model.counters[km.REG_STALE_INS] == 1, "one stale increment"),
    ]
    for ok, text in wanted:
        if not ok:
            raise AssertionError("faults case: " + text)


def claim_prop(case):
    locks = [km.unpack_command(word)["lock"] for word in case.model.commands]
    if not any(locks):
        raise AssertionError("prop case never reaches lock")
    case.notes.append("%d of %d commands locked" % (sum(locks), len(locks)))


def vertical_ratio_probe(case):
    """Covariance seen by the gather of channel 2 in the gain case."""
    probe = km.KilsythModel()
    for address, data in case.writes:
        probe.ring_write(address, data)
    captured = {}
    original = probe.update

    def update(channel, phase):
        if channel == 2 and not captured:
            captured["p"] = [probe.cov.read(axis, axis) for axis in range(3)]
        return original(channel, phase)

    probe.update = update
    probe.run(case.dumps, case.increments, case.epochs)
    p = captured["p"]
    case.vertical_ratio = (p[2] / p[0], p[2] / p[1])


def claim_limits(case):
    model = case.model
    updates = [(record.index, update) for record in model.epochs for update in record.updates]
    zero = [(epoch, update["channel"]) for epoch, update in updates if update["variance"] == 0]
    negative = [(epoch, update["channel"]) for epoch, update in updates if update["variance"] < 0]
    clamped = [(epoch, update["channel"], update["clamps"]) for epoch, update in updates
               if not update["bad"] and update["clamps"]]
    saturated = [(epoch, update["channel"]) for epoch, update in updates if update["saturated"]]
    wanted = [
        (zero, "an update with S = 0"),
        (negative, "an update with S < 0"),
        (model.counters[km.REG_BAD_S] == len(zero) + len(negative), "BAD_S counts every S <= 0"),
        (clamped, "a sweep that clamps"),
        (saturated, "a gather that saturates"),
        (model.full_seen, "STATUS.FULL_SEEN"),
        (model.line_of_sight(20) == [q23(-0.6), q23(0.3), q23(0.74)], "the new line of sight of channel 20"),
        (model.vertex_clamp_signs == {1, -1}, "propagation diagonal terms saturated at both ends"),
    ]
    for ok, text in wanted:
        if not ok:
            raise AssertionError("limits case lacks " + text)

    # The same case without the geometry writes must give other commands,
    # so the bench sees in which epoch the new line of sight applies
    unchanged = limits_case(0, 0)
    unchanged.writes = case.writes
    unchanged.timed_writes = [write for write in case.timed_writes if write[1] > km.CHAN_B_BASE + 4 * 20 + 3]
    run_case(unchanged)
    if unchanged.model.commands[:7] != model.commands[:7] or unchanged.model.commands[7:14] == model.commands[7:14]:
        raise AssertionError("limits case: the geometry write does not change epoch 1 alone")

    case.notes.append("S = 0 at %s, S < 0 at %s (epoch, channel)" % (zero, negative))
    case.notes.append("clamps %s, PHt saturated at %s, %d propagation diagonal terms saturated"
                      % (clamped, saturated, model.vertex_clamps))


def claim_long(case):
    model = case.model
    locks = [km.unpack_command(word)["lock"] for word in model.commands]
    if model.lock[5] != 15 or not locks[-1]:
        raise AssertionError("long case: the lock counter of channel 5 does not stay at 15")
    early = [cycle for cycle, _ in case.increments[1:]]
    closes = [record.close for record in model.epochs]
    if not all(closes[position] < cycle for position, cycle in enumerate(early)):
        raise AssertionError("long case: an increment does not arrive during the previous epoch")
    cycles = [cycle for cycle, _ in case.dumps]
    if not any(later - earlier == 1 for earlier, later in zip(cycles, cycles[1:])):
        raise AssertionError("long case: no dumps in consecutive cycles")
    fields = model.epochs[15].increment
    if fields is None or fields["dvx"] != -(1 << 23) or fields["daz"] != -(1 << 23):
        raise AssertionError("long case: epoch 15 lacks the most negative increment")


def claim_overlap(case):
    model = case.model
    records = model.epochs
    if len(records) != 4 or len(case.increments) != 5:
        raise AssertionError("overlap case: four epochs and five increments expected")
    late = case.increments[1][0]
    busy_until = records[0].close + PLANNED_UPDATE * len(records[0].updates)
    wanted = [
        (records[1].increment is None, "epoch 1 propagates with a zero increment"),
        (records[1].ins_deadline < late < busy_until, "epoch 1's increment arrives late, while epoch 0 is processed"),
        (records[1].close < busy_until, "epoch 1 closes while epoch 0 is processed"),
        (records[2].increment_cycle == case.increments[2][0], "epoch 2 takes its increment behind the late one"),
        (records[3].increment_cycle == case.increments[4][0], "epoch 3 takes its increment behind a stale one"),
        (model.counters[km.REG_STALE_INS] == 2, "two stale increments"),
    ]
    for ok, text in wanted:
        if not ok:
            raise AssertionError("overlap case: " + text)
    case.notes.append("epoch 1 deadline %d, its increment at %d, epoch 0 busy until at least %d"
                      % (records[1].ins_deadline, late, busy_until))


def claim_noise(case):
    model = case.model
    updates = [update for record in model.epochs for update in record.updates]
    full = (1 << 31) - 1
    largest = 0
    for update in updates:
        variance = km.signed(model.chan_b[4 * update["channel"] + 3], 32)
        scaled = km.rsh(variance, update["exponent"] - case.r_exp)
        if scaled >= full:
            raise AssertionError("noise case: R saturates at E %d" % update["exponent"])
        largest = max(largest, scaled)
        if update["variance"] < (scaled << 8):
            raise AssertionError("noise case: S below the R term")
    sigma = math.sqrt(variance * 2.0 ** case.r_exp) / (1 << 24)
    if variance << case.r_exp <= full or sigma < 0.049:
        raise AssertionError("noise case: R fits the old range")
    noise = km.signed(model.config[km.REG_Q_RES], 32) << case.q_exp
    if noise <= full:
        raise AssertionError("noise case: Q fits the old range")
    case.notes.append("R of %.4f cycle at R_EXP %d, largest R_E 0x%08X, E from %d to %d"
                      % (sigma, case.r_exp, largest, min(u["exponent"] for u in updates),
                         max(u["exponent"] for u in updates)))


def claim_exponent(case, limit, step):
    model = case.model
    updates = [update for record in model.epochs for update in record.updates]
    held = [update for update in updates if update.get("limited")]
    if model.exponent != limit or not held or not model.exp_limit:
        raise AssertionError("%s case: E does not reach %d and hold there" % (case.name, limit))
    if step not in [update.get("step") for update in updates]:
        raise AssertionError("%s case: no %s step before the limit" % (case.name, step))
    case.notes.append("%d of %d sweeps held at E = %d" % (len(held), len(updates), limit))


def claim_weak(case):
    worst = 0.0
    for _, in_phase, quadrature in case.weak_inputs:
        magnitude = math.hypot(in_phase, quadrature)
        if not km.CORDIC_WEAKEST <= magnitude < km.CORDIC_WEAKEST + 1:
            raise AssertionError("weak case: input magnitude %.2f off the weakest ring" % magnitude)
        error = abs(km.cordic_phase(in_phase, quadrature) - km.exact_phase(in_phase, quadrature))
        if error > km.cordic_bound(magnitude):
            raise AssertionError("weak case: error %.1f LSB beyond the bound" % error)
        worst = max(worst, error)
    if worst < weakest_ring()[0][0]:
        raise AssertionError("weak case: the worst input of the ring is not used")
    case.notes.append("worst error %.1f LSB (%.2e cycle) against the bound %.1f LSB at magnitude 2^12"
                      % (worst, worst / (1 << 24), km.cordic_bound(km.CORDIC_WEAKEST)))


def claim_faint(case):
    update = case.model.epochs[0].updates[0]
    if update["bad"] or update["shift"] < 48:
        raise AssertionError("faint case: the gain shift is not above 47")
    case.notes.append("gain shift %d, n %d, z %d" % (update["shift"], update["nbits"], update["leading"]))


def claim_seeds(case):
    hit = {seed_index(update) for record in case.model.epochs for update in record.updates if not update["bad"]}
    if not set(case.targets) <= hit:
        raise AssertionError("seeds case misses seed entries %s" % sorted(set(case.targets) - hit))
    record = case.model.epochs[1]
    if record.start_by != "timer" or record.tag != 1 or record.arrived:
        raise AssertionError("seeds case: epoch 1 is not started by the timer without dumps")
    case.notes.append("seed entries steered: %d" % len(case.targets))


CLAIMS = {
    "long":   claim_long,
    "faint":  claim_faint,
    "seeds":  claim_seeds,
    "scale":  claim_scale,
    "gain":   claim_gain,
    "faults": claim_faults,
    "prop":   claim_prop,
    "limits": claim_limits,
    "overlap": claim_overlap,
    "noise":   claim_noise,
    "exp_low":  lambda case: claim_exponent(case, -128, "left"),
    "exp_high": lambda case: claim_exponent(case, 127, "right"),
    "weak":     claim_weak,
}


# ======================================================================
# Files
# ======================================================================

def records_text(records, bits):
    digits = bits // 4
    lines = ["%0*x" % (digits, len(records))]
    lines += ["%0*x" % (digits, record) for record in records]
    return "\n".join(lines) + "\n"


def case_files(case):
    model = case.model
    return {
        "config.hex": records_text([address << 32 | data for address, data in case.writes], 48),
        "dumps.hex":  records_text([cycle << 64 | word for cycle, word in case.dumps], 96),
        "ins.hex":    records_text([cycle << 96 | word for cycle, word in case.increments], 128),
        "cmds.hex":   records_text(model.commands, 72),
        "states.hex": records_text(model.state_transfers, 64),
        "regs.hex":   records_text([address << 32 | value for address, value in case.expected_reads], 48),
        "writes.hex": records_text([cycle << 48 | address << 32 | data for cycle, address, data in case.timed_writes], 80),
    }


def build(names=None):
    """Every case is built, because the seeds case steers to the seed
    entries that the others leave out. names selects those returned."""
    cases = []
    used = set()
    for builder in CASES:
        case = builder(used) if builder is case_seeds else builder()
        if case.name == "gain":
            vertical_ratio_probe(case)
        run_case(case)
        check_timing(case)
        if case.name in CLAIMS:
            CLAIMS[case.name](case)
        used |= {seed_index(update) for record in case.model.epochs for update in record.updates
                 if not update["bad"]}
        if not names or case.name in names:
            cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--output", type=pathlib.Path, default=default)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    for case in build(arguments.names):
        folder = arguments.output / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case_files(case).items():
            (folder / name).write_text(text)
        print(describe(case))


if __name__ == "__main__":
    main()
