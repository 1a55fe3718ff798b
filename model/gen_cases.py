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
DUMP_SPACING      = 4
QUIET_WINDOW      = 15000
PLANNED_FACTOR    = 1.5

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
        self.dumps = []
        self.increments = []
        self.reads = []
        self.model = None
        self.notes = []
        self.expected_reads = []
        self.planned_end = None
        self.vertical_ratio = None

    def write(self, address, data):
        self.writes.append((address, km.unsigned(data, 32)))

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


CASES = [case_workload, case_scale, case_gain, case_prop, case_faults, case_innovation]


# ======================================================================
# Model run and checks
# ======================================================================

def run_case(case):
    model = km.KilsythModel()
    for address, data in case.writes:
        model.ring_write(address, data)
    model.run(case.dumps, case.increments, case.epochs)
    case.model = model
    case.expected_reads = [(address, model.ring_read(address)) for address in case.reads]
    return model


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
    for position, record in enumerate(records):
        arrival = record.increment_cycle if record.increment is not None else record.ins_deadline
        propagation_end = max(ready, arrival) + PLANNED_FACTOR * PLANNED_PROPAGATION
        work_start = max(propagation_end, record.close)
        ready = work_start + PLANNED_FACTOR * (PLANNED_EPOCH_FIXED + PLANNED_UPDATE * len(record.updates))
        following_start = records[position + 1].start if position + 1 < len(records) else following.start
        if ready > following_start:
            problems.append("epoch %d may still be processed at %d when the next starts at %d"
                            % (record.index, ready, following_start))
    case.planned_end = ready
    if following.ins_deadline - ready < QUIET_WINDOW:
        problems.append("quiet window after the last epoch is only %d cycles" % (following.ins_deadline - ready))

    if model.vertex_clamps:
        problems.append("a propagation diagonal term saturated")
    for record in records:
        if record.message_full and not any(update.get("step") == "right" for update in record.updates):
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


CLAIMS = {
    "scale":  claim_scale,
    "gain":   claim_gain,
    "faults": claim_faults,
    "prop":   claim_prop,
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
    }


def build(names=None):
    cases = []
    for builder in CASES:
        case = builder()
        if names and case.name not in names:
            continue
        if case.name == "gain":
            vertical_ratio_probe(case)
        run_case(case)
        check_timing(case)
        if case.name in CLAIMS:
            CLAIMS[case.name](case)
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
