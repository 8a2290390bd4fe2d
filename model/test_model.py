#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ---------------------------------------------------------------------------

import math
import random
import unittest

from pimc_model import (
    BR_BOUND, BR_CONTROL, BR_LANE, BR_STATUS, BRANCH_BASE, CK_WINDOW, REG_CKPT_INTERVAL,
    REG_DELAY, REG_GROUP_BASE, REG_GROUP_FORCE, REG_MON_WINDOW_LOG2, REG_MU, REG_PRIORITY,
    REG_WINDOW_SYMBOLS, PimcModel, group_bases, order_bases, pack_pair, rnd, sat_s, sat_u,
    unpack_pair)

SIZES = (6, 8, 12)


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
def transmit(rng, level=0.4):
    parts = []
    for _ in range(2):
        radius = level * (0.5 + rng.random())
        phase = rng.uniform(0, 2 * math.pi)
        parts.append((int(radius * 32767 * math.cos(phase)), int(radius * 32767 * math.sin(phase))))
    return pack_pair(*parts)


def channel(model, weights):
    """Receive word from the model's own bank and complex weights per branch."""
    parts = []
    for branch in range(2):
        total = 0j
        for candidate, w in weights[branch].items():
            b = model.taps[candidate % 4][candidate // 4]
            total += w * complex(b[0], b[1]) / 65536
        parts.append((int(round(total.real * 32768)), int(round(total.imag * 32768))))
    return pack_pair(*parts)


def end_window(model):
    model.fft(0, 1, 0)


def lanes(model, branch=0):
    return [model.read(BRANCH_BASE[branch] + BR_LANE + k) for k in range(model.k)]


def power(word, branch):
    e = unpack_pair(word)[branch]
    return e[0] * e[0] + e[1] * e[1]


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
class Arithmetic(unittest.TestCase):
    def test_rnd_ties_and_negatives(self):
        cases = [((3, 1), 2), ((-3, 1), -1), ((5, 2), 1), ((6, 2), 2), ((-6, 2), -1),
                 ((-7, 2), -2), ((-5, 2), -1), ((7, 0), 7), ((-7, 0), -7), ((-1, 35), 0),
                 ((1 << 34, 35), 1)]
        for (x, s), expected in cases:
            self.assertEqual(rnd(x, s), expected, (x, s))

    def test_saturation_edges(self):
        self.assertEqual(sat_s(131071, 18), 131071)
        self.assertEqual(sat_s(131072, 18), 131071)
        self.assertEqual(sat_s(-131072, 18), -131072)
        self.assertEqual(sat_s(-131073, 18), -131072)
        self.assertEqual(sat_u(-1, 18), 0)
        self.assertEqual(sat_u(262143, 18), 262143)
        self.assertEqual(sat_u(262144, 18), 262143)
        self.assertEqual(sat_s(-40000, 16), -32768)


class Basis(unittest.TestCase):
    def test_full_scale_negative(self):
        b3, b5, b7 = order_bases(-32768, -32768)
        self.assertEqual(b3, (-131072, -131072))
        self.assertEqual(b5, (-131072, -131072))
        self.assertEqual(b7, (-131072, -131072))

    def test_near_full_scale(self):
        self.assertEqual(order_bases(32767, 0), ((65530, 0), (65526, 0), (65522, 0)))
        self.assertEqual(order_bases(0, -32768), ((0, -65536), (0, -65536), (0, -65536)))

    def test_small_and_zero(self):
        self.assertEqual(order_bases(-1, 0), ((0, 0), (0, 0), (0, 0)))
        self.assertEqual(order_bases(0, 0), ((0, 0), (0, 0), (0, 0)))

    def test_group_numbering(self):
        word = pack_pair((32767, 0), (0, -32768))
        bases = group_bases(word)
        self.assertEqual(bases[0], (65530, 0))
        self.assertEqual(bases[1], (0, -65536))
        self.assertEqual(bases[4], (65522, 0))


# ---------------------------------------------------------------------------
# Canceller
# ---------------------------------------------------------------------------
class Convergence(unittest.TestCase):
    def test_residual_power_falls(self):
        for k in SIZES:
            with self.subTest(k=k):
                rng = random.Random(k)
                model = PimcModel(k)
                model.write(REG_MU, 2)
                for _ in range(64):
                    model.sample(0, transmit(rng))
                model.write(REG_GROUP_FORCE, 0x03)
                end_window(model)
                weights = [{0: 0.4 - 0.2j, 4: 0.2 + 0.3j}, {1: -0.3 + 0.1j}]
                history = []
                for _ in range(600):
                    history.append(model.sample(channel(model, weights), transmit(rng))[0])
                for branch in range(2):
                    early = sum(power(word, branch) for word in history[:50])
                    late = sum(power(word, branch) for word in history[-50:])
                    self.assertLess(late * 10000, early, "branch %d" % branch)

    def test_update_lands_at_n_plus_3(self):
        for k in SIZES:
            with self.subTest(k=k):
                rng = random.Random(3)
                model = PimcModel(k)
                model.write(REG_MU, 0)
                model.write(REG_GROUP_FORCE, 0x01)
                end_window(model)
                for _ in range(12):
                    model.sample(0, transmit(rng))
                seen = []
                for n in range(12, 20):
                    model.sample(pack_pair((8000, 0), (0, 0)), transmit(rng))
                    seen.append(model.read(CK_WINDOW[0]))
                # samples 12 and 14 give updates that land in slots 14 and 16
                self.assertEqual(seen[0], seen[1])
                self.assertNotEqual(seen[1], seen[2])
                self.assertEqual(seen[2], seen[3])
                self.assertNotEqual(seen[3], seen[4])


class Swap(unittest.TestCase):
    EXPECTED = {6: [0x100, 0x101, 0x104, 0x105, 0x106, 0x107],
                8: [0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x106, 0x107],
                12: [0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x106, 0x107, 0, 0, 0, 0]}

    def test_kept_lanes_and_entering_order(self):
        for k in SIZES:
            with self.subTest(k=k):
                rng = random.Random(5)
                model = PimcModel(k)
                model.write(REG_GROUP_FORCE, 0x01)
                end_window(model)
                for _ in range(10):
                    model.sample(0, transmit(rng))
                self.assertEqual(lanes(model)[:5], [0x100, 0x101, 0x102, 0x103, 0])
                model.write(REG_PRIORITY, 0x2C681)
                model.write(REG_GROUP_FORCE, 0x03)
                end_window(model)
                for _ in range(4):
                    model.sample(0, transmit(rng))
                self.assertEqual(lanes(model)[:5], [0x100, 0x101, 0x102, 0x103, 0])
                model.sample(0, transmit(rng))
                self.assertEqual(lanes(model), self.EXPECTED[k])

    def test_release_threshold(self):
        rng = random.Random(6)
        model = PimcModel(6)
        model.write(REG_GROUP_FORCE, 0x01)
        end_window(model)
        for _ in range(10):
            model.sample(0, transmit(rng))
        model.write(BRANCH_BASE[0] + BR_CONTROL, 1)
        model.write(CK_WINDOW[0] + 4, 0x00100)
        model.write(CK_WINDOW[0] + 5, 0x00000)
        model.write(BRANCH_BASE[0] + BR_CONTROL, 0)
        model.write(REG_GROUP_BASE + 2, 0x100)
        model.write(REG_GROUP_FORCE, 0)
        end_window(model)
        for _ in range(10):
            model.sample(0, transmit(rng))
        self.assertEqual(model.read(BRANCH_BASE[0] + 0x06) & 0x3F, 0x01)
        model.write(REG_GROUP_BASE + 2, 0x101)
        end_window(model)
        for _ in range(10):
            model.sample(0, transmit(rng))
        self.assertEqual(model.read(BRANCH_BASE[0] + 0x06) & 0x3F, 0x00)
        self.assertEqual(lanes(model)[0], 0)


# ---------------------------------------------------------------------------
# Monitor
# ---------------------------------------------------------------------------
class Checkpoints(unittest.TestCase):
    def test_ring_skips_newest_good(self):
        for k in SIZES:
            with self.subTest(k=k):
                rng = random.Random(7)
                model = PimcModel(k)
                model.write(REG_CKPT_INTERVAL, 16)
                model.write(REG_MON_WINDOW_LOG2, 4)
                model.write(BRANCH_BASE[0] + BR_BOUND, 0x4000)
                for _ in range(52):
                    model.sample(0, transmit(rng))
                status = model.read(BRANCH_BASE[0] + BR_STATUS)
                self.assertEqual(status >> 8 & 7, 1)
                self.assertEqual(status >> 16 & 0xFF, 0x03)

                # a crossing four samples into every later checkpoint abandons it
                for n in range(52, 16 * 12):
                    rx = pack_pair((30000, 0), (0, 0)) if n % 16 == 4 else 0
                    model.sample(rx, transmit(rng))
                entries = [info["entry"] for branch, name, info in model.events
                           if name == "ckpt_start" and branch == 0]
                self.assertEqual(entries, [1, 2, 3, 4, 5, 6, 7, 0, 2, 3, 4])
                status = model.read(BRANCH_BASE[0] + BR_STATUS)
                self.assertEqual(status >> 8 & 7, 1)
                self.assertEqual(status >> 16 & 0xFF, 0x02)


    def test_ring_keeps_entries_waiting_for_rating(self):
        # The ring comes back to an entry after 7 intervals, sooner than the
        # rating of a checkpoint at these settings.
        for log2, interval, samples in ((10, 128, 4096), (7, 14, 1024)):
            with self.subTest(log2=log2, interval=interval):
                rng = random.Random(9)
                model = PimcModel(6)
                model.write(REG_MON_WINDOW_LOG2, log2)
                model.write(REG_CKPT_INTERVAL, interval)
                newest = set()
                for _ in range(samples):
                    model.sample(0, transmit(rng))
                    status = model.read(BRANCH_BASE[0] + BR_STATUS)
                    self.assertTrue(status >> (16 + (status >> 8 & 7)) & 1)
                    newest.add(status >> 8 & 7)
                self.assertGreater(len(newest), 2)


    def test_result_taken_behind_back_to_back_checkpoints(self):
        # At an interval of 1 or 13 a checkpoint is due in the slot after
        # each one ends, and gives way there to the waiting result.
        for interval, taken in ((1, 14), (13, 26), (2, 15), (12, 25)):
            with self.subTest(interval=interval):
                rng = random.Random(3)
                model = PimcModel(6)
                model.write(REG_CKPT_INTERVAL, interval)
                model.write(REG_GROUP_FORCE, 0x20)
                for _ in range(interval):
                    model.sample(0, transmit(rng))
                end_window(model)
                for _ in range(40):
                    model.sample(0, transmit(rng))
                decisions = [info["n"] for branch, name, info in model.events
                             if name == "decision" and branch == 0]
                self.assertEqual(decisions[:1], [taken])


class RestoreTiming(unittest.TestCase):
    def test_restore_lands_at_t_plus_8(self):
        for k in SIZES:
            with self.subTest(k=k):
                rng = random.Random(8)
                model = PimcModel(k)
                model.write(REG_GROUP_FORCE, 0x01)
                end_window(model)
                for _ in range(6):
                    model.sample(0, transmit(rng))
                model.write(BRANCH_BASE[0] + BR_CONTROL, 1)
                model.write(CK_WINDOW[0] + 0, 0x12345)
                model.write(CK_WINDOW[0] + 1, 0xFEDCB)
                model.write(BRANCH_BASE[0] + BR_CONTROL, 0)
                model.write(BRANCH_BASE[0] + BR_BOUND, 0x4000)
                model.write(REG_MU, 31)
                trip = model.count
                flags = []
                coefficient = []
                restoring = []
                for n in range(trip, trip + 10):
                    rx = pack_pair((30000, 0), (0, 0)) if n == trip else 0
                    flags.append(model.sample(rx, transmit(rng))[1])
                    coefficient.append(model.read(CK_WINDOW[0]))
                    restoring.append(model.read(BRANCH_BASE[0] + BR_STATUS) >> 1 & 1)
                self.assertEqual([f & 1 for f in flags], [1] * 8 + [0, 0])
                self.assertEqual(flags[0] >> 4 & 1, 1)
                self.assertEqual(coefficient[:8], [0x12345] * 8)
                self.assertEqual(coefficient[8:], [0, 0])
                self.assertEqual(restoring, [0, 0, 1, 1, 1, 1, 1, 1, 0, 0])


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
class Registers(unittest.TestCase):
    def test_clamps(self):
        for k in SIZES:
            with self.subTest(k=k):
                model = PimcModel(k)
                for value, expected in ((0, 1), (1, 1), (512, 512), (513, 512), (0x3FF, 512),
                                        (0x400, 1), (0x5FF, 511)):
                    model.write(REG_DELAY, value)
                    self.assertEqual(model.read(REG_DELAY), expected, hex(value))
                for value, expected in ((0, 4), (4, 4), (20, 20), (21, 20), (0x3F, 20)):
                    model.write(REG_MON_WINDOW_LOG2, value)
                    self.assertEqual(model.read(REG_MON_WINDOW_LOG2), expected, hex(value))
                for value, expected in ((0, 1), (0x100, 1), (0x1FF, 0xFF)):
                    model.write(REG_WINDOW_SYMBOLS, value)
                    self.assertEqual(model.read(REG_WINDOW_SYMBOLS), expected, hex(value))
                for value, expected in ((0, 0), (1, 1), (13, 13), (0xFFFF, 0xFFFF),
                                        (0x10000, 0), (0x1000D, 13)):
                    model.write(REG_CKPT_INTERVAL, value)
                    self.assertEqual(model.read(REG_CKPT_INTERVAL), expected, hex(value))
                self.assertEqual(model.read(0x001), k)
                self.assertEqual(model.read(BRANCH_BASE[1] + BR_LANE + k), 0)

    def test_reset_values(self):
        model = PimcModel(6)
        expected = {0x000: 0x50494D43, 0x002: 1, 0x004: 1, 0x005: 8, 0x006: 1, 0x007: 10,
                    0x008: 1024, 0x009: 0x3F, 0x00B: 0x2C688, 0x010: 0x01100000,
                    0x011: 0xFFFFFFFF, 0x041: 0xFFFF, 0x044: 0x10000, 0x084: 0x10000}
        for addr, value in expected.items():
            self.assertEqual(model.read(addr), value, hex(addr))

    def test_refused_write_and_clear(self):
        model = PimcModel(6)
        model.write(CK_WINDOW[0] + 2, 0x11111)
        model.write(CK_WINDOW[0] + 3, 0x22222)
        self.assertEqual(model.read(BRANCH_BASE[0] + BR_STATUS) >> 2 & 1, 1)
        self.assertEqual(model.read(CK_WINDOW[0] + 3), 0)
        model.write(BRANCH_BASE[0] + BR_STATUS, 0x4)
        self.assertEqual(model.read(BRANCH_BASE[0] + BR_STATUS) >> 2 & 1, 0)
        model.write(BRANCH_BASE[0] + BR_CONTROL, 1)
        model.write(CK_WINDOW[0] + 3, 0x80000)
        self.assertEqual(model.read(CK_WINDOW[0] + 2), 0x11111)
        self.assertEqual(model.read(CK_WINDOW[0] + 3), 0xFFF80000)


# ---------------------------------------------------------------------------
# Residual saturated flag
# ---------------------------------------------------------------------------
FULL_SCALE_TX0 = pack_pair((32767, 0), (0, 0))


def weighted_model(k):
    """Candidate 0 at 0.5 on both branches, frozen, so a full-scale TX0 gives an estimate of 0.5."""
    model = PimcModel(k)
    model.write(REG_GROUP_FORCE, 0x01)
    end_window(model)
    for _ in range(10):
        model.sample(0, 0)
    for branch in range(2):
        model.write(BRANCH_BASE[branch] + BR_CONTROL, 1)
        model.write(CK_WINDOW[branch], 0x40000)
        model.write(CK_WINDOW[branch] + 1, 0)
    model.sample(0, FULL_SCALE_TX0)
    return model


def clip(model, branches):
    parts = [(-32768, 0) if branch in branches else (0, 0) for branch in range(2)]
    return model.sample(pack_pair(*parts), FULL_SCALE_TX0)[1]


def flags(model):
    return [model.read(BRANCH_BASE[branch] + BR_STATUS) >> 6 & 1 for branch in range(2)]


class SaturatedFlag(unittest.TestCase):
    def test_set_per_branch_and_sticky(self):
        for k in SIZES:
            with self.subTest(k=k):
                model = weighted_model(k)
                self.assertEqual(clip(model, ()) & 0x0C, 0)
                self.assertEqual(flags(model), [0, 0])
                self.assertEqual(clip(model, (0,)) & 0x0C, 0x04)
                self.assertEqual(flags(model), [1, 0])
                for _ in range(3):
                    clip(model, ())
                self.assertEqual(flags(model), [1, 0])
                model.write(BRANCH_BASE[0] + BR_STATUS, 0x40)
                self.assertEqual(clip(model, (1,)) & 0x0C, 0x08)
                self.assertEqual(flags(model), [0, 1])

    def test_clearing_writes(self):
        model = weighted_model(6)
        status = BRANCH_BASE[0] + BR_STATUS
        model.write(BRANCH_BASE[0] + BR_CONTROL, 0)
        model.write(CK_WINDOW[0] + 3, 0x1234)
        clip(model, (0,))
        self.assertEqual(model.read(status) & 0x44, 0x44)
        for data in (0x0, 0xFFFFFFBB):
            model.write(status, data)
            self.assertEqual(model.read(status) & 0x44, 0x44, hex(data))
        model.write(BRANCH_BASE[1] + BR_STATUS, 0x44)
        self.assertEqual(model.read(status) & 0x44, 0x44)
        model.write(status, 0x40)
        self.assertEqual(model.read(status) & 0x44, 0x04)
        clip(model, (0,))
        model.write(status, 0x04)
        self.assertEqual(model.read(status) & 0x44, 0x40)
        model.write(CK_WINDOW[0] + 3, 0x1234)
        model.write(status, 0x44)
        self.assertEqual(model.read(status) & 0x44, 0)

    def test_resets(self):
        for k in SIZES:
            with self.subTest(k=k):
                model = weighted_model(k)
                clip(model, (0, 1))
                model.reg_reset()
                self.assertEqual(flags(model), [1, 1])
                model.core_reset()
                self.assertEqual(flags(model), [0, 0])
                self.assertEqual(model.read(BRANCH_BASE[0] + BR_STATUS), 0x10000)


if __name__ == "__main__":
    unittest.main()
