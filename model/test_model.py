# ======================================================================
# test_model.py  Self-checks of the Kilsyth-VPLL reference model
# ======================================================================

import difflib
import math
import pathlib
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_cases
import gen_recip_seed
import kilsyth_model as km

FULL = 1 << 31

# Stated bounds
RECIP_BOUND_LSB      = 1.0
PHT_BOUND_LSB        = 1
SWEEP_BOUND_LSB      = 1
INNOVATION_TOLERANCE = 2 ** -14


def started_model(writes=()):
    model = km.KilsythModel()
    for address, data in writes:
        model.ring_write(address, data)
    model.ring_write(km.REG_CTRL, 1)
    return model


def load_matrix(model, matrix):
    for i in range(km.STATES):
        for j in range(i, km.STATES):
            model.cov.write(i, j, matrix[i][j])


def random_covariance(rng, scale):
    """Symmetric positive definite 75 x 75 integer matrix, largest entry
    near scale, with the motion and clock states correlated."""
    factor = np.zeros((km.STATES, km.STATES))
    for i in range(km.STATES):
        factor[i, i] = rng.uniform(0.3, 1.0)
        for j in range(i):
            if i < 11 or j < 11 or rng.random() < 0.05:
                factor[i, j] = rng.uniform(-0.4, 0.4)
    matrix = factor @ factor.T
    matrix *= scale / np.max(np.abs(matrix))
    return [[int(round(matrix[i, j])) for j in range(km.STATES)] for i in range(km.STATES)]


# ======================================================================
# Operators and storage
# ======================================================================

class OperatorTest(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(km.rnd(5, 1), 3)
        self.assertEqual(km.rnd(-5, 1), -2)
        self.assertEqual(km.rnd(-3, 1), -1)
        self.assertEqual(km.rnd(7, 0), 7)
        self.assertEqual(km.rsh(3, -2), 12)
        self.assertEqual(km.rsh(-384, 8), -1)
        self.assertEqual(km.rsh(-385, 8), -2)

    def test_saturation_and_wrap(self):
        self.assertEqual(km.sat32(1 << 40), (1 << 31) - 1)
        self.assertEqual(km.sat24(-(1 << 30)), -(1 << 23))
        self.assertEqual(km.sat48(-(1 << 47)), -(1 << 47))
        self.assertEqual(km.wrap(1 << 22), -(1 << 22))
        self.assertEqual(km.wrap((1 << 22) - 1), (1 << 22) - 1)
        self.assertEqual(km.wrap(-(1 << 23) + 5), 5)

    def test_term(self):
        self.assertEqual(km.term(1000, 0, True), 256000)
        self.assertEqual(km.term(1 << 29, (1 << 22), False), 1 << 36)
        self.assertEqual(km.term(-(1 << 31), -(1 << 23), False), 1 << 39)

    def test_flags(self):
        self.assertTrue(km.full_scale(0x4000_0000))
        self.assertTrue(km.full_scale(-0x4000_0001))
        self.assertFalse(km.full_scale(-0x4000_0000))
        self.assertTrue(km.not_low_scale(0x1000_0000))
        self.assertFalse(km.not_low_scale(0x0FFF_FFFF))
        self.assertFalse(km.not_low_scale(-0x1000_0000))


class StorageTest(unittest.TestCase):

    def test_address_range(self):
        addresses = [km.entry_address(i, j) for i in range(km.STATES) for j in range(i, km.STATES)]
        self.assertEqual(max(addresses), 389)
        self.assertEqual(len(addresses), 2850)

    def test_locations_unique(self):
        locations = {km.ENTRY_LOCATION[i][j] for i in range(km.STATES) for j in range(i, km.STATES)}
        self.assertEqual(len(locations), 2850)

    def test_bank_fill(self):
        counts = [0] * km.BANKS
        for i in range(km.STATES):
            for j in range(i, km.STATES):
                counts[km.entry_bank(i, j)] += 1
        self.assertEqual(min(counts), 351)
        self.assertEqual(max(counts), 362)

    def test_consecutive_entries_conflict_free(self):
        for lanes in (4, 8):
            for fixed in range(km.STATES):
                for first in range(km.STATES - lanes + 1):
                    banks = {km.entry_bank(fixed, first + k) for k in range(lanes)}
                    self.assertEqual(len(banks), lanes)
                    banks = {km.entry_bank(first + k, fixed) for k in range(lanes)}
                    self.assertEqual(len(banks), lanes)

    def test_symmetric_access(self):
        store = km.CovarianceStore()
        store.write(3, 60, 1234)
        self.assertEqual(store.read(60, 3), 1234)


# ======================================================================
# Reciprocal
# ======================================================================

def reciprocal_vector(mantissa, seed, steps=2):
    index = (mantissa - (1 << 23)) >> 15
    estimate = seed[index]
    for _ in range(steps):
        product = mantissa * estimate
        factor = ((1 << 47) - product + (1 << 22)) >> 23
        estimate = np.minimum((estimate * factor + (1 << 22)) >> 23, 1 << 23)
    return estimate


class ReciprocalTest(unittest.TestCase):

    def test_seed_table(self):
        for index in range(km.SEED_ENTRIES):
            exact = Fraction(1 << 46, (1 << 23) + index * (1 << 15) + (1 << 14))
            self.assertEqual(km.RECIP_SEED[index], min(math.floor(exact + Fraction(1, 2)), 1 << 23))
        self.assertTrue(all(a > b for a, b in zip(km.RECIP_SEED, km.RECIP_SEED[1:])))

    def test_generated_rom_matches(self):
        text = (HERE.parent / "rtl" / "recip_seed.sv").read_text()
        self.assertEqual(text, gen_recip_seed.render())

    def test_vector_copy_matches_model(self):
        rng = random.Random(11)
        seed = np.array(km.RECIP_SEED, dtype=np.int64)
        samples = [rng.randrange(1 << 23, 1 << 24) for _ in range(2000)] + [1 << 23, (1 << 24) - 1]
        vector = reciprocal_vector(np.array(samples, dtype=np.int64), seed)
        self.assertEqual([int(value) for value in vector], [km.reciprocal(s) for s in samples])

    def reciprocal_error(self, steps):
        seed = np.array(km.RECIP_SEED, dtype=np.int64)
        mantissa = np.arange(1 << 23, 1 << 24, dtype=np.int64)
        estimate = reciprocal_vector(mantissa, seed, steps)
        exact = np.minimum(2.0 ** 46 / mantissa.astype(np.float64), 2.0 ** 23)
        return float(np.max(np.abs(estimate - exact)))

    def test_every_mantissa(self):
        self.assertLessEqual(self.reciprocal_error(2), RECIP_BOUND_LSB)

    def test_bound_rejects_one_newton_step(self):
        self.assertGreater(self.reciprocal_error(1), RECIP_BOUND_LSB)

    def test_normalize(self):
        rng = random.Random(12)
        for _ in range(2000):
            variance = rng.randrange(1, 1 << rng.randint(1, 47))
            leading, mantissa = km.normalize(variance)
            self.assertTrue(1 <= leading <= 47)
            self.assertTrue((1 << 23) <= mantissa < (1 << 24))
            self.assertEqual(leading, 48 - variance.bit_length())


# ======================================================================
# Discriminator
# ======================================================================

class CordicTest(unittest.TestCase):

    def excess(self, in_phase, quadrature):
        """Error beyond the specified bound, which grows as the input
        shrinks because the shifts truncate without guard bits."""
        magnitude = math.hypot(in_phase, quadrature)
        error = abs(km.cordic_phase(in_phase, quadrature) - km.exact_phase(in_phase, quadrature))
        return error - km.cordic_bound(magnitude)

    @staticmethod
    def derived_bound(magnitude):
        """Bound from the step count and word width: table rounding, the
        angle left after the last step, and the truncated shifts, each at
        most 1 + 2^-(k-1) across the vector, counted once in the angle sum
        and once in the residual that the last decision leaves."""
        lsb = (1 << 24) / (2 * math.pi)
        table = sum(abs(km.CORDIC_ANGLES[k] - math.atan(2.0 ** -k) * lsb) for k in range(km.CORDIC_STEPS))
        residual = math.atan(2.0 ** -(km.CORDIC_STEPS - 1)) * lsb
        gain = 1.0
        spread = 0.0
        drift = 0.0
        for k in range(km.CORDIC_STEPS):
            gain *= math.sqrt(1 + 4.0 ** -k)
            if k == 0:
                continue
            drift = drift * math.sqrt(1 + 4.0 ** -k) + math.sqrt(2)
            spread += math.asin((1 + 2.0 ** -(k - 1)) / (gain * magnitude - drift))
        largest = gain * math.hypot(1 << 23, 1 << 23) + drift
        return table + residual + 2 * spread * lsb, largest

    def test_angles(self):
        self.assertEqual(km.CORDIC_ANGLES[0], 1 << 21)
        self.assertEqual(len(km.CORDIC_ANGLES), 22)
        self.assertEqual(km.CORDIC_ANGLES[-1], 1)

    def test_bound_covers_derivation(self):
        for bits in range(12, 25):
            derived, largest = self.derived_bound(2.0 ** bits)
            self.assertLessEqual(derived, km.cordic_bound(2.0 ** bits))
            self.assertLess(largest, 1 << (km.CORDIC_BITS - 1))
        with self.assertRaises(ValueError):
            km.cordic_bound(km.CORDIC_WEAKEST - 1)

    def test_weakest_ring(self):
        points = gen_cases.weakest_ring()
        self.assertEqual(len(points), 25784)
        self.assertLessEqual(max(self.excess(i, q) for _, i, q in points), 0)

    def test_accuracy(self):
        rng = random.Random(21)
        worst = -1e9
        for _ in range(20000):
            angle = rng.uniform(-0.2499, 0.2499) + rng.choice([0.0, 0.5])
            amplitude = 2 ** rng.uniform(12.001, 22.9)
            in_phase = round(amplitude * math.cos(2 * math.pi * angle))
            quadrature = round(amplitude * math.sin(2 * math.pi * angle))
            worst = max(worst, self.excess(in_phase, quadrature))
        self.assertLessEqual(worst, 0)

    def test_bound_rejects_short_cordic(self):
        saved = list(km.CORDIC_ANGLES)
        try:
            km.CORDIC_ANGLES[14:] = [0] * 8
            self.assertGreater(self.excess(8000000, 98765), 0)
        finally:
            km.CORDIC_ANGLES[:] = saved

    def test_extremes(self):
        limit = 1 << 22
        for in_phase, quadrature in [(-(1 << 23), -(1 << 23)), ((1 << 23) - 1, (1 << 23) - 1),
                                     (0, (1 << 23) - 1), (0, -(1 << 23)), (-(1 << 23), 0), (1, 0)]:
            phase = km.cordic_phase(in_phase, quadrature)
            self.assertTrue(-limit - 8 <= phase <= limit + 8)

    def test_costas_fold(self):
        self.assertEqual(km.cordic_phase(-1000000, -200000), km.cordic_phase(1000000, 200000))

    def test_lock_counter(self):
        self.assertEqual(km.next_lock(15, 0), 15)
        self.assertEqual(km.next_lock(7, (1 << 20) - 1), 8)
        self.assertEqual(km.next_lock(7, -(1 << 20)), 5)
        self.assertEqual(km.next_lock(1, 1 << 21), 0)


# ======================================================================
# Propagation against exact F P F' + Q
# ======================================================================

def exact_propagation(matrix, state, operations, noise):
    """F P F' + Q and G x in rational arithmetic, F the ordered product of
    the elementary operations and G that of the operations without the
    unit flag, which alone move x."""
    size = km.STATES
    transform = [[Fraction(int(i == j)) for j in range(size)] for i in range(size)]
    state_transform = [[Fraction(int(i == j)) for j in range(size)] for i in range(size)]
    for a, b, coefficient, unit in operations:
        value = Fraction(1) if unit else Fraction(coefficient, 1 << 23)
        for j in range(size):
            transform[a][j] += value * transform[b][j]
            if not unit:
                state_transform[a][j] += value * state_transform[b][j]
    terms = [[(k, value) for k, value in enumerate(transform[i]) if value != 0] for i in range(size)]
    left = [[sum(value * matrix[k][j] for k, value in terms[i]) for j in range(size)] for i in range(size)]
    result = [[sum(left[i][k] * value for k, value in terms[j]) for j in range(size)] for i in range(size)]
    for i in range(size):
        result[i][i] += noise[i]
    moved = [sum(value * state[k] for k, value in enumerate(state_transform[i]) if value != 0)
             for i in range(size)]
    return result, moved


def rounding_bounds(operations):
    """Worst-case difference between the fixed-point operations and the
    exact product, carried entry by entry through the 16 operations."""
    size = km.STATES
    bound = [[Fraction(0)] * size for _ in range(size)]
    state_bound = [Fraction(0)] * size

    def get(i, j):
        return bound[min(i, j)][max(i, j)]

    def put(i, j, value):
        bound[min(i, j)][max(i, j)] = value

    for a, b, coefficient, unit in operations:
        gain = Fraction(1) if unit else abs(Fraction(coefficient, 1 << 23))
        step = Fraction(0) if unit else Fraction(1, 2)
        row_b = [get(b, j) for j in range(size)]
        vertex = 2 * row_b[a] + gain * row_b[b] + step
        for j in range(size):
            if j == a:
                put(a, a, get(a, a) + gain * vertex + step)
            else:
                put(a, j, get(a, j) + gain * row_b[j] + step)
        if not unit:
            state_bound[a] += gain * state_bound[b] + step
    return bound, state_bound


class TransposeModel(km.KilsythModel):
    """Row pass and then its transpose, on the same packed words."""

    def propagation_operation(self, a, b, coefficient, unit):
        def scaled(value):
            return value if unit else km.rnd(value * coefficient, 23)

        row_b = [self.cov.read(b, j) for j in range(km.STATES)]
        for j in range(km.STATES):
            extra = 2 * scaled(row_b[j])
            self.store(a, j, self.cov.read(a, j) + extra)
        if not unit:
            self.x[a] = km.sat32(self.x[a] + scaled(self.x[b]))


class PropagationTest(unittest.TestCase):

    def scenario(self, rng, model_class=km.KilsythModel):
        writes = [(km.REG_INIT_EXP, 3),
                  (km.REG_Q_POS, 0x10000), (km.REG_Q_VEL, 0x20000), (km.REG_Q_ATT, 0x4000),
                  (km.REG_Q_CLK, 0x80000), (km.REG_Q_DRIFT, 0x8000), (km.REG_Q_RES, 0x30000)]
        model = model_class()
        for address, data in writes:
            model.ring_write(address, data)
        model.ring_write(km.REG_CTRL, 1)
        matrix = random_covariance(rng, 0x1800_0000)
        load_matrix(model, matrix)
        state = [rng.randint(-(1 << 24), 1 << 24) for _ in range(km.STATES)]
        model.x = list(state)
        fields = (rng.randint(-30000, 30000), rng.randint(-30000, 30000), rng.randint(-30000, 30000),
                  rng.randint(-9000, 9000), rng.randint(-9000, 9000), rng.randint(-4000, 4000))
        increment = km.unpack_ins(km.pack_ins(*fields, 0))
        operations = km.propagation_operations(increment)
        noise = [model.scaled_noise(model.config[km.state_group(i)[1]]) for i in range(km.STATES)]
        model.propagate(increment)
        return model, matrix, state, operations, noise

    def worst_excess(self, model, matrix, state, operations, noise):
        exact, moved = exact_propagation(matrix, state, operations, noise)
        bound, state_bound = rounding_bounds(operations)
        excess = Fraction(-1)
        for i in range(km.STATES):
            for j in range(i, km.STATES):
                excess = max(excess, abs(model.cov.read(i, j) - exact[i][j]) - bound[i][j])
            excess = max(excess, abs(model.x[i] - moved[i]) - state_bound[i])
        return excess, max(max(row) for row in bound)

    def test_review_example(self):
        model = started_model()
        load_matrix(model, [[0] * km.STATES for _ in range(km.STATES)])
        model.cov.write(0, 0, 4)
        model.cov.write(0, 1, 2)
        model.cov.write(1, 1, 1)
        model.propagation_operation(0, 1, 1, True)
        self.assertEqual((model.cov.read(0, 0), model.cov.read(0, 1), model.cov.read(1, 1)), (9, 3, 1))

    def test_against_exact_product(self):
        rng = random.Random(31)
        for trial in range(3):
            with self.subTest(trial=trial):
                model, *rest = self.scenario(rng)
                self.assertEqual(model.clamps, 0)
                excess, largest = self.worst_excess(model, *rest)
                self.assertLessEqual(excess, 0)
                self.assertLess(largest, 16)

    def test_bound_rejects_row_and_transpose(self):
        rng = random.Random(31)
        model, *rest = self.scenario(rng, TransposeModel)
        excess, _ = self.worst_excess(model, *rest)
        self.assertGreater(excess, 1000)

    def test_missing_increment(self):
        rng = random.Random(32)
        matrix = random_covariance(rng, 0x1000_0000)
        state = [rng.randint(-(1 << 20), 1 << 20) for _ in range(km.STATES)]
        missing = started_model([(km.REG_Q_CLK, 77)])
        load_matrix(missing, matrix)
        missing.x = list(state)
        missing.propagate(None)
        reduced = started_model([(km.REG_Q_CLK, 77)])
        load_matrix(reduced, matrix)
        reduced.x = list(state)
        for a, b in [(0, 3), (1, 4), (2, 5), (9, 10)]:
            reduced.propagation_operation(a, b, 1, True)
        reduced.add_process_noise()
        self.assertEqual(missing.cov.matrix(), reduced.cov.matrix())
        self.assertEqual(missing.x, reduced.x)
        self.assertEqual(missing.xp, missing.x)


# ======================================================================
# Measurement update
# ======================================================================

def float_update(matrix, row, noise):
    size = km.STATES
    h = np.zeros(size)
    for c, coefficient, unit in row:
        h[c] = 1.0 if unit else coefficient / 2 ** 23
    p = np.array(matrix, dtype=np.float64)
    pht = p @ h
    variance = h @ pht + noise
    gain = pht / variance
    return p - np.outer(gain, pht), gain


class ShiftOnReadModel(km.KilsythModel):
    """Applies the scale step to the stored word before subtracting, as
    if the shift happened on the next read."""

    def sweep(self, gains, pht, shift):
        step = self.choose_step()
        for i in range(km.STATES):
            for j in range(i, km.STATES):
                stored = self.cov.read(i, j)
                if step == "right":
                    stored = km.rnd(stored, 1)
                delta = km.sat48(km.rsh(gains[i] * pht[j], shift))
                self.store(i, j, stored - delta)
        if step == "right":
            self.exponent += 1
        return step


class UpdateTest(unittest.TestCase):

    def channel_model(self, line_of_sight, variance, exponent=0, model_class=km.KilsythModel):
        model = model_class()
        model.ring_write(km.REG_INIT_EXP, exponent)
        for axis in range(3):
            model.ring_write(km.CHAN_B_BASE + axis, km.unsigned(line_of_sight[axis], 24))
        model.ring_write(km.CHAN_B_BASE + 3, variance)
        model.ring_write(km.REG_CTRL, 1)
        model.scale_full = False
        model.scale_notlow = True
        return model

    def test_sweep_against_float(self):
        rng = random.Random(41)
        for trial in range(3):
            with self.subTest(trial=trial):
                direction = [rng.gauss(0, 1) for _ in range(3)]
                norm = math.sqrt(sum(value * value for value in direction))
                line_of_sight = [gen_cases.q23(value / norm) for value in direction]
                model = self.channel_model(line_of_sight, 0x0100_0000)
                matrix = random_covariance(rng, 0x2000_0000)
                load_matrix(model, matrix)
                record = model.update(0, 1000)
                self.assertEqual(record["step"], "none")
                _, gain = float_update(matrix, model.measurement_row(0), 0x0100_0000)
                fixed_gain = np.array(record["gains"]) * 2.0 ** (record["gain_exponent"] - 23)
                self.assertLess(np.max(np.abs(fixed_gain - gain)), 2 ** -21 * max(1.0, np.max(np.abs(gain))))

                # Sweep from the block's own gain, so that only its rounding and PHt's remain
                h = np.zeros(km.STATES)
                for c, coefficient, unit in model.measurement_row(0):
                    h[c] = 1.0 if unit else coefficient / 2 ** 23
                pht = np.array(matrix, dtype=np.float64) @ h
                excess = max(abs(model.cov.read(i, j) - (matrix[i][j] - fixed_gain[i] * pht[j]))
                             - SWEEP_BOUND_LSB - PHT_BOUND_LSB * abs(fixed_gain[i])
                             for i in range(km.STATES) for j in range(i, km.STATES))
                self.assertLessEqual(excess, 0)

    def test_gather_near_full_coefficient(self):
        model = self.channel_model([(1 << 23) - 1, -(1 << 23), 0x7FFF00], 0)
        matrix = [[0] * km.STATES for _ in range(km.STATES)]
        for i in (0, 1, 2, 9, 11):
            matrix[i][i] = (1 << 29) - 1
        matrix[0][9] = matrix[9][0] = 1 << 28
        matrix[1][11] = matrix[11][1] = -(1 << 28)
        load_matrix(model, matrix)
        pht, nbits, saturated = model.gather(model.measurement_row(0))
        row = model.measurement_row(0)
        for i in range(km.STATES):
            exact = sum(Fraction(matrix[i][c]) * (1 if unit else Fraction(h, 1 << 23)) for c, h, unit in row)
            self.assertLessEqual(abs(pht[i] - exact), PHT_BOUND_LSB)
        self.assertFalse(saturated)
        self.assertEqual(nbits, 30)

    def test_gather_saturation_sets_full(self):
        model = self.channel_model([(1 << 23) - 1, 0, 0], 0)
        matrix = [[0] * km.STATES for _ in range(km.STATES)]
        matrix[0][0] = matrix[9][9] = (1 << 31) - 1
        matrix[0][9] = matrix[9][0] = (1 << 31) - 1
        load_matrix(model, matrix)
        pht, nbits, saturated = model.gather(model.measurement_row(0))
        self.assertTrue(saturated)
        self.assertEqual(pht[0], (1 << 31) - 1)
        self.assertTrue(model.scale_full)

    def test_gain_above_one(self):
        model = self.channel_model([gen_cases.q23(0.98), 0, gen_cases.q23(0.2)], 0x10000)
        matrix = [[0] * km.STATES for _ in range(km.STATES)]
        matrix[0][0] = matrix[1][1] = 1 << 25
        matrix[2][2] = 16 << 25
        matrix[9][9] = matrix[11][11] = 1 << 16
        load_matrix(model, matrix)
        record = model.update(0, 0)
        gain = record["gains"][2] * 2.0 ** (record["gain_exponent"] - 23)
        _, exact = float_update(matrix, model.measurement_row(0), 0x10000)
        self.assertGreaterEqual(record["gain_exponent"], 1)
        self.assertAlmostEqual(gain, exact[2], delta=2 ** -20)
        self.assertGreater(gain, 1.9)

    def review_scale_case(self, model_class):
        model = self.channel_model([0, 0, 0], round(0.05 * FULL), model_class=model_class)
        matrix = [[0] * km.STATES for _ in range(km.STATES)]
        matrix[9][9] = round(0.6 * FULL)
        for i in range(11, km.STATES):
            matrix[i][i] = round(0.1 * FULL)
        model.scale_full = False
        load_matrix(model, matrix)
        model.store(9, 9, matrix[9][9])
        record = model.update(0, 0)
        return model, record

    def test_right_step_keeps_variance_positive(self):
        model, record = self.review_scale_case(km.KilsythModel)
        self.assertEqual(record["step"], "right")
        self.assertEqual(model.exponent, 1)
        clock = model.cov.read(9, 9) / FULL
        self.assertAlmostEqual(clock, (0.6 - 0.6 * 0.6 / 0.75) / 2, delta=1e-6)

    def test_shift_on_read_goes_negative(self):
        model, record = self.review_scale_case(ShiftOnReadModel)
        self.assertLess(model.cov.read(9, 9) / FULL, -0.17)

    def test_left_step(self):
        model = self.channel_model([0, 0, gen_cases.q23(0.5)], 0x1000)
        matrix = [[0] * km.STATES for _ in range(km.STATES)]
        for i in range(km.STATES):
            matrix[i][i] = 0x0010_0000
        model.scale_notlow = False
        load_matrix(model, matrix)
        record = model.update(0, 0)
        self.assertEqual(record["step"], "left")
        self.assertEqual(model.exponent, -1)
        self.assertEqual(model.cov.read(40, 40), 2 * 0x0010_0000)

    def test_noise_exponent(self):
        rng = random.Random(47)
        matrix = random_covariance(rng, 0.3 * FULL)
        records = []
        for variance, fields in [(0x0123_4560 << 3, 0), (0x0123_4560, 3)]:
            model = self.channel_model([q23 for q23 in (3000000, -2000000, 6000000)], variance, exponent=5)
            model.ring_write(km.REG_NOISE_EXP, fields)
            load_matrix(model, matrix)
            records.append(model.update(0, 1000))
        self.assertEqual(records[0]["variance"], records[1]["variance"])
        model.ring_write(km.REG_NOISE_EXP, 0xFFFF_FFFF)
        self.assertEqual(model.noise_exponents(), (31, 31))
        self.assertEqual(model.scaled_noise(1 << 30, 31), (1 << 31) - 1)
        self.assertEqual(model.scaled_noise(3 << 20, 0), 3 << 15)

    def test_noise_claim_rejects_old_range(self):
        case = gen_cases.case_noise()
        case.r_exp = 0
        gen_cases.run_case(case)
        with self.assertRaises(AssertionError):
            gen_cases.claim_noise(case)

    def test_exponent_held_at_limits(self):
        for exponent, flags, step in [(127, (True, True), "right"), (-128, (False, False), "left")]:
            model = started_model([(km.REG_INIT_EXP, km.unsigned(exponent + (-1 if step == "right" else 1), 8))])
            model.scale_full, model.scale_notlow = flags
            self.assertEqual(model.choose_step(), step)
            self.assertFalse(model.exp_limit)
            model.exponent = exponent
            model.scale_full, model.scale_notlow = flags
            self.assertEqual(model.choose_step(), "none")
            self.assertTrue(model.exp_limit)
            model.ring_write(km.REG_STATUS, 16)
            self.assertFalse(model.exp_limit)

    def test_exponent_claim_rejects_other_limit(self):
        case = gen_cases.case_exp_low()
        gen_cases.run_case(case)
        with self.assertRaises(AssertionError):
            gen_cases.claim_exponent(case, 127, "right")

    def test_bad_innovation_variance(self):
        model = self.channel_model([0, 0, 0], 0)
        load_matrix(model, [[0] * km.STATES for _ in range(km.STATES)])
        record = model.update(0, 100)
        self.assertTrue(record["bad"])
        self.assertEqual(model.ring_read(km.REG_BAD_S), 1)
        self.assertEqual(model.x, [0] * km.STATES)


# ======================================================================
# Innovation with a common clock error
# ======================================================================

class NoPredictionModel(km.KilsythModel):

    def innovation(self, channel, phase, row):
        correction = km.signed(self.chan_a[4 * channel + 2], 32)
        return km.wrap(phase - km.rnd(self.config[km.REG_LATCH_FRACTION] * correction, 16))


class NoLatchModel(km.KilsythModel):

    def innovation(self, channel, phase, row):
        change = sum(km.term(self.x[c] - self.xp[c], h, unit) for c, h, unit in row)
        return km.wrap(phase - km.sat32(km.rnd(change, 8)))


class InnovationTest(unittest.TestCase):
    """All 64 channels see a 0.1-cycle clock error. After the first epoch
    every correction must equal it, and after the second, which sees only
    the part of the error integrated before the latch, nothing may move."""

    error = 0.1

    def run_case(self, model_class):
        case = gen_cases.case_innovation()
        model = model_class()
        for address, data in case.writes:
            model.ring_write(address, data)
        model.run(case.dumps, case.increments, case.epochs)
        return model

    def deviations(self, model):
        first, second = model.epochs
        applied = []
        for channel in range(64):
            words = first.state_words
            lx, ly, lz = model.line_of_sight(channel)
            total = (words[9] + words[11 + channel]
                     + (lx * words[0] + ly * words[1] + lz * words[2]) / 2 ** 23)
            applied.append(abs(total / 2 ** 24 - self.error))
        return (abs(first.state_words[9] / 2 ** 24 - self.error),
                max(applied),
                abs(second.state_words[9] / 2 ** 24))

    def test_common_error(self):
        clock, worst_channel, second = self.deviations(self.run_case(km.KilsythModel))
        self.assertLessEqual(clock, INNOVATION_TOLERANCE)
        self.assertLessEqual(worst_channel, INNOVATION_TOLERANCE)
        self.assertLessEqual(second, INNOVATION_TOLERANCE)

    def test_rejects_missing_prediction(self):
        clock, _, _ = self.deviations(self.run_case(NoPredictionModel))
        self.assertGreater(clock, 100 * INNOVATION_TOLERANCE)

    def test_rejects_missing_latch_term(self):
        _, _, second = self.deviations(self.run_case(NoLatchModel))
        self.assertGreater(second, 100 * INNOVATION_TOLERANCE)


# ======================================================================
# Epoch schedule, commands and state message
# ======================================================================

def dump(cycle, channel, tag, in_phase=100000, quadrature=1000):
    return (cycle, km.pack_dump(in_phase, quadrature, channel, tag))


class ScheduleTest(unittest.TestCase):

    def test_close_rules(self):
        dumps = [
            dump(100, 0, 1),
            dump(200, 0, 0, 200000),
            dump(300, 5, 0),
            dump(400, 0, 0, 300000),
            dump(500, 1, 0),
            dump(900, 1, 0),
            dump(5300, 0, 1),
            dump(6500, 1, 1),
        ]
        records, stale, following = km.schedule_epochs(dumps, {0, 1}, 1000, 5000, 2)
        first, second = records
        self.assertEqual((first.start, first.start_by, first.close, first.close_by), (200, "dump", 500, "all"))
        self.assertEqual(first.arrived[0][0], 300000)
        self.assertIn(5, first.arrived)
        self.assertEqual((second.start, second.start_by), (5200, "timer"))
        self.assertEqual((second.close, second.close_by), (6200, "deadline"))
        self.assertEqual(sorted(second.arrived), [0])
        self.assertEqual([cycle for cycle, _ in stale], [100, 900, 6500])
        self.assertEqual((following.start, following.start_by), (10200, "timer"))

    def test_first_epoch_waits_for_a_dump(self):
        records, _, _ = km.schedule_epochs([dump(90000, 3, 0)], {3}, 1000, 5000, 1)
        self.assertEqual((records[0].start, records[0].close), (90000, 90000))

    def test_faults_case(self):
        case = gen_cases.case_faults()
        model = gen_cases.run_case(case)
        first, missing, empty, last = model.epochs
        self.assertEqual(model.ring_read(km.REG_STALE_DUMPS), 3)
        self.assertEqual(model.ring_read(km.REG_STALE_INS), 1)
        self.assertEqual(model.ring_read(km.REG_SKIPPED), 56 + 57 + 64 + 56)
        self.assertEqual(model.ring_read(km.REG_STATUS), 0b0011)
        self.assertEqual(model.ring_read(km.REG_EPOCH), 4)
        self.assertEqual(len(model.commands), 32)
        self.assertEqual(len(model.state_transfers), 4 * 38)
        self.assertEqual(missing.close_by, "deadline")
        self.assertIsNone(missing.increment)
        self.assertEqual((empty.start_by, len(empty.arrived), len(empty.updates)), ("timer", 0, 0))
        statuses = [model.state_transfers[38 * k + 37] >> 32 for k in range(4)]
        self.assertEqual([status & 0xFFFF for status in statuses], [0, 1, 2, 3])
        self.assertEqual([status >> 24 & 1 for status in statuses], [0, 1, 0, 0])
        tags = [km.unpack_command(word)["tag"] for word in model.commands]
        self.assertEqual(tags, [0] * 8 + [1] * 8 + [0] * 8 + [1] * 8)
        repeats = [km.unpack_dump(word) for _, word in case.dumps]
        repeats = [(fields["i"], fields["q"]) for fields in repeats if fields["channel"] == 12 and fields["tag"] == 0]
        self.assertEqual(len(repeats), 2)
        self.assertEqual(first.arrived[12], repeats[-1])
        self.assertNotIn(21, missing.arrived)


class CommandTest(unittest.TestCase):

    def test_command_arithmetic(self):
        model = started_model([(km.CHAN_B_BASE + 4 * 6, km.unsigned(1 << 22, 24)),
                               (km.CHAN_A_BASE + 4 * 6 + 3, 0x0100_0000)])
        model.x[0] = 4096
        model.x[3] = -2048
        model.x[9] = 1000
        model.x[17] = -10
        model.x[10] = 7
        model.chan_a[4 * 6] = 0xFFFF_FF00
        model.chan_a[4 * 6 + 1] = km.unsigned(-3, 32)
        model.lock[6] = 8
        fields = km.unpack_command(model.command(6, 1))
        self.assertEqual(fields["rate"], 0x0100_0000 - 1024 + 7)
        self.assertEqual(km.signed(model.chan_a[4 * 6 + 2], 32), 2048 + 990)
        self.assertEqual(fields["phase"], (0xFFFF_FF00 - 3 * 256 + (2048 + 990) * 256) % (1 << 32))
        self.assertEqual((fields["channel"], fields["tag"], fields["lock"]), (6, 1, 1))

    def test_link_word_round_trip(self):
        word = km.pack_ins(-32768, 32767, -1, 5, -5, -16384, 1)
        fields = km.unpack_ins(word)
        self.assertEqual((fields["dvx"], fields["dvy"], fields["dvz"]), (-(1 << 23), 32767 << 8, -256))
        self.assertEqual((fields["daz"], fields["tag"]), (-(1 << 23), 1))
        operations = km.propagation_operations(fields)
        self.assertEqual(operations[3], (3, 7, 256, False))
        self.assertEqual(operations[6], (4, 8, (1 << 23) - 1, False))
        fields = km.unpack_dump(km.pack_dump(-5, 7, 63, 1, 0x1FF))
        self.assertEqual((fields["i"], fields["q"], fields["channel"], fields["tag"]), (-5, 7, 63, 1))


class TimingRuleTest(unittest.TestCase):

    def test_rejects_dump_near_deadline(self):
        case = gen_cases.case_faults()
        case.dump(19950, 1000, 1000, 0, 1)
        case.dumps.sort(key=lambda record: record[0])
        gen_cases.run_case(case)
        with self.assertRaises(ValueError):
            gen_cases.check_timing(case)

    def test_rejects_short_period(self):
        case = gen_cases.case_prop()
        case.writes = [(address, 9000 if address == km.REG_EPOCH_PERIOD else data) for address, data in case.writes]
        gen_cases.run_case(case)
        with self.assertRaises(ValueError):
            gen_cases.check_timing(case)

    def test_claims_reject_other_cases(self):
        case = gen_cases.case_gain()
        gen_cases.run_case(case)
        with self.assertRaises(AssertionError):
            gen_cases.claim_scale(case)
        with self.assertRaises(AssertionError):
            gen_cases.claim_prop(case)
        with self.assertRaises(AssertionError):
            gen_cases.claim_limits(case)
        with self.assertRaises(AssertionError):
            gen_cases.claim_long(case)
        case.targets = list(range(km.SEED_ENTRIES))
        with self.assertRaises(AssertionError):
            gen_cases.claim_seeds(case)

    def test_rejects_close_before_discriminator(self):
        case = gen_cases.case_overlap()
        case.dumps = [(cycle - 3000 if cycle >= 20000 and cycle < 30000 else cycle, word) for cycle, word in case.dumps]
        gen_cases.run_case(case)
        with self.assertRaises(ValueError):
            gen_cases.check_timing(case)

    def test_overlap_claim_rejects_timely_increment(self):
        case = gen_cases.case_overlap()
        cycle, word = case.increments[1]
        case.increments[1] = (5000, word)
        gen_cases.run_case(case)
        with self.assertRaises(AssertionError):
            gen_cases.claim_overlap(case)

    def test_rejects_write_near_close(self):
        case = gen_cases.case_limits()
        cycle, address, data = case.timed_writes[0]
        case.timed_writes[0] = (12500, address, data)
        case.timed_writes.sort()
        gen_cases.run_case(case)
        with self.assertRaises(ValueError):
            gen_cases.check_timing(case)

    def test_rejects_write_during_processing(self):
        case = gen_cases.case_limits()
        cycle, address, data = case.timed_writes[0]
        case.timed_writes[0] = (4000, address, data)
        gen_cases.run_case(case)
        with self.assertRaises(ValueError):
            gen_cases.check_timing(case)


class TimedWriteTest(unittest.TestCase):

    def test_write_applies_from_the_next_close(self):
        case = gen_cases.case_limits()
        case.timed_writes = [(9500, km.CHAN_B_BASE + 4 * 20, km.unsigned(gen_cases.q23(-0.6), 24))]
        model = gen_cases.run_case(case)
        self.assertEqual(model.line_of_sight(20)[0], gen_cases.q23(-0.6))
        with self.assertRaises(ValueError):
            started_model().run([(1000, km.pack_dump(0, 0, 0, 0))], [], 1, [(100, km.REG_CH_ENABLE_LO, 1)])

    def test_seed_steering(self):
        case = gen_cases.case_seeds(set(range(km.SEED_ENTRIES)) - {7, 200})
        gen_cases.run_case(case)
        gen_cases.check_timing(case)
        gen_cases.claim_seeds(case)
        hit = [gen_cases.seed_index(update) for record in case.model.epochs for update in record.updates]
        self.assertEqual(sorted(hit), [7, 200])

    def test_clamp_counted_in_sweep(self):
        case = gen_cases.case_limits()
        model = gen_cases.run_case(case)
        clamped = [update for update in model.epochs[3].updates if not update["bad"] and update["clamps"]]
        self.assertEqual([update["channel"] for update in clamped], [45])
        self.assertTrue(model.epochs[3].message_full)


# ======================================================================
# Generated files
# ======================================================================

WIDTHS = {"config.hex": 48, "dumps.hex": 96, "ins.hex": 128, "cmds.hex": 72, "states.hex": 64, "regs.hex": 48,
          "writes.hex": 80}


class CaseFileTest(unittest.TestCase):

    def test_cases_are_current(self):
        folder = HERE.parent / "tests" / "cases"
        cases = gen_cases.build()
        names = sorted(case.name for case in cases)
        for case in cases:
            for name, text in gen_cases.case_files(case).items():
                committed = folder / case.name / name
                self.assertTrue(committed.exists(), "missing %s" % committed)
                if committed.read_text() != text:
                    diff = difflib.unified_diff(committed.read_text().splitlines(), text.splitlines(), lineterm="")
                    self.fail("%s is stale:\n%s" % (committed, "\n".join(list(diff)[:10])))
        self.assertEqual(sorted(path.name for path in folder.iterdir() if path.is_dir()), names)

    def test_record_format(self):
        folder = HERE.parent / "tests" / "cases"
        for case_folder in sorted(path for path in folder.iterdir() if path.is_dir()):
            for name, bits in WIDTHS.items():
                lines = (case_folder / name).read_text().splitlines()
                with self.subTest(case=case_folder.name, file=name):
                    self.assertTrue(all(len(line) == bits // 4 for line in lines))
                    self.assertEqual(int(lines[0], 16), len(lines) - 1)


if __name__ == "__main__":
    unittest.main()
