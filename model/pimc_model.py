# ---------------------------------------------------------------------------
# pimc_model.py : bit-exact reference model of the canceller
# ---------------------------------------------------------------------------

NUM_GROUPS     = 6
NUM_RB         = 273
DELAY_MAX      = 512
RING_WORDS     = 512
LIVE_WORDS     = 24
CK_WORDS       = 216
CK_CLEARED     = 48
CKPT_ENTRIES   = 8
FREEZE_SLOTS   = 8

ID_VALUE       = 0x50494D43
MASK32         = 0xFFFFFFFF

TRIP_BOUND     = 1
TRIP_RATIO     = 2
TRIP_COEF      = 3

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------
REG_ID              = 0x000
REG_CONFIG          = 0x001
REG_STATUS          = 0x002
REG_SAMPLE_COUNT    = 0x003
REG_DELAY           = 0x004
REG_MU              = 0x005
REG_WINDOW_SYMBOLS  = 0x006
REG_MON_WINDOW_LOG2 = 0x007
REG_CKPT_INTERVAL   = 0x008
REG_GROUP_ENABLE    = 0x009
REG_GROUP_FORCE     = 0x00A
REG_PRIORITY        = 0x00B
REG_GROUP_BASE      = 0x010
GROUP_STRIDE        = 4
GROUP_RB_RANGE      = 0
GROUP_THRESHOLD     = 1
GROUP_RELEASE       = 2
BRANCH_BASE         = (0x040, 0x080)
BRANCH_SPAN         = 0x040
BR_CONTROL          = 0x00
BR_BOUND            = 0x01
BR_RATIO            = 0x02
BR_COEF_LIMIT       = 0x03
BR_STATUS           = 0x04
BR_TRIP_COUNT       = 0x05
BR_SELECTION        = 0x06
BR_LAST_TRIP        = 0x07
BR_LANE             = 0x10
SP_WINDOW           = (0x400, 0x800)
CK_WINDOW           = (0xC00, 0xE00)
SP_SPAN             = 0x400
CK_SPAN             = 0x200

STATUS_REFUSED      = 1 << 2
STATUS_SATURATED    = 1 << 6


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat_s(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return high if x > high else low if x < low else x


def sat_u(x, w):
    high = (1 << w) - 1
    return high if x > high else 0 if x < 0 else x


def to_signed(value, w):
    value &= (1 << w) - 1
    return value - (1 << w) if value >> (w - 1) else value


def unpack_iq(word32):
    return to_signed(word32, 16), to_signed(word32 >> 16, 16)


def pack_iq(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def unpack_pair(word64):
    return unpack_iq(word64 & MASK32), unpack_iq(word64 >> 32)


def pack_pair(z0, z1):
    return pack_iq(*z0) | pack_iq(*z1) << 32


def magnitude(w):
    return max(abs(w[0]), abs(w[1]))


# ---------------------------------------------------------------------------
# Basis generator
# ---------------------------------------------------------------------------
def magnitude_terms(i, q):
    a2 = sat_u(rnd(i * i + q * q, 14), 18)
    a4 = sat_u(rnd(a2 * a2, 16), 18)
    return a2, a4


def order_bases(i, q):
    a2, a4 = magnitude_terms(i, q)
    b3 = (sat_s(rnd(i * a2, 15), 18), sat_s(rnd(q * a2, 15), 18))
    b5 = (sat_s(rnd(i * a4, 15), 18), sat_s(rnd(q * a4, 15), 18))
    b7 = (sat_s(rnd(b3[0] * a4, 16), 18), sat_s(rnd(b3[1] * a4, 16), 18))
    return b3, b5, b7


def group_bases(tx_word):
    per_branch = [order_bases(*x) for x in unpack_pair(tx_word)]
    return [per_branch[g % 2][g // 2] for g in range(NUM_GROUPS)]


def basis_power_term(b):
    return sat_u(rnd(b[0] * b[0] + b[1] * b[1], 16), 20)


def msb_index(value):
    return value.bit_length() - 1 if value > 0 else 0


def entry_base(entry):
    return LIVE_WORDS + LIVE_WORDS * entry


def priority_order(priority):
    order = []
    for rank in range(NUM_GROUPS):
        group = (priority >> (3 * rank)) & 7
        if group < NUM_GROUPS and group not in order:
            order.append(group)
    return order


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
class BranchSettings:
    def __init__(self):
        self.freeze = 0
        self.bound = 0xFFFF
        self.ratio = 0
        self.coef_limit = 0


class Settings:
    def __init__(self):
        self.delay = 1
        self.mu = 8
        self.window_symbols = 1
        self.mon_window_log2 = 10
        self.ckpt_interval = 1024
        self.group_enable = 0x3F
        self.group_force = 0
        self.priority = 0x2C688
        self.rb_lo = [0] * NUM_GROUPS
        self.rb_hi = [272] * NUM_GROUPS
        self.threshold = [MASK32] * NUM_GROUPS
        self.release = [0] * NUM_GROUPS
        self.branch = [BranchSettings(), BranchSettings()]


# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------
class Lane:
    def __init__(self):
        self.active = False
        self.candidate = 0
        self.coef = (0, 0)
        self.staging = (0, 0)
        self.update_enable = False
        self.switch_slot = None


class PendingUpdate:
    def __init__(self, source, lane, delta):
        self.source = source
        self.lane = lane
        self.delta = delta


class SwapJob:
    def __init__(self, taken, admitted, update, new_map, entering, outgoing):
        self.taken = taken
        self.switch = taken + 4
        self.admitted = admitted
        self.update = update
        self.new_map = new_map
        self.entering = entering
        self.outgoing = outgoing


class Checkpoint:
    def __init__(self, start, entry):
        self.start = start
        self.entry = entry


class Restore:
    def __init__(self, trip):
        self.trip = trip
        self.entry = None


# ---------------------------------------------------------------------------
# Receive branch
# ---------------------------------------------------------------------------
class Branch:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        k = model.k
        self.lanes = [Lane() for _ in range(k)]
        self.admitted = [False] * NUM_GROUPS
        self.update = [False] * NUM_GROUPS
        self.pending = []

        # spectrum SRAM fields
        self.power = [0] * NUM_RB
        self.baseline = [0] * NUM_RB
        self.result = None

        # coefficient SRAM: live bank, then eight checkpoint entries
        self.ck = [(0, 0)] * CK_CLEARED + [None] * (CK_WORDS - CK_CLEARED)
        self.held_i = 0
        self.refused = False
        self.saturated = False

        self.swap = None
        self.checkpoint = None
        self.restore = None

        # checkpoint ring
        self.entry_state = ["good"] + ["empty"] * (CKPT_ENTRIES - 1)
        self.entry_start = [-1] * CKPT_ENTRIES
        self.entry_complete = [None] * CKPT_ENTRIES
        self.newest_good = 0
        self.last_written = 0
        self.last_complete = 0
        self.last_end = None

        # monitor
        self.last_trip = None
        self.trip_list = []
        self.trip_count = 0
        self.last_trip_kind = 0
        self.window_start = 0
        self.window_wait = None
        self.sum_res = 0
        self.sum_rx = 0
        self.windows = []

    # -----------------------------------------------------------------------
    # Helpers
    # -----------------------------------------------------------------------
    def event(self, name, **info):
        self.model.log(self.index, name, **info)

    def lane_of(self, candidate):
        for index, lane in enumerate(self.lanes):
            if lane.active and lane.candidate == candidate:
                return index
        return None

    def trip_frozen(self, n):
        return self.last_trip is not None and self.last_trip <= n < self.last_trip + FREEZE_SLOTS

    def frozen_now(self):
        last = self.model.count - 1
        return bool(self.model.settings.branch[self.index].freeze) or self.trip_frozen(last)

    def live_word(self, candidate):
        lane = self.lane_of(candidate)
        if lane is not None:
            return self.lanes[lane].coef
        return self.ck[candidate]

    # -----------------------------------------------------------------------
    # Slot
    # -----------------------------------------------------------------------
    def slot(self, n, r, taps, exponents):
        cfg = self.model.settings
        own = cfg.branch[self.index]
        host_freeze = bool(own.freeze)

        self.rate_windows(n)

        # Only trips up to n - 2 are known when the slot starts, because e(n - 1)
        # is formed in phase 4 of slot n. Later trips cancel by their restore.
        known_freeze = host_freeze or (
            self.last_trip is not None and self.last_trip <= n - 2
            and n < self.last_trip + FREEZE_SLOTS)

        self.restore_actions(n)
        self.swap_actions(n)

        # checkpoint start, ahead of a waiting decision unless the last
        # checkpoint ended in the slot before
        interval = cfg.ckpt_interval
        if interval and n and n % interval == 0:
            behind = self.result is not None and self.last_end == n - 1
            if known_freeze or self.checkpoint is not None or self.swap is not None or behind:
                self.event("ckpt_skip", n=n, frozen=known_freeze,
                           writing=self.checkpoint is not None, swap=self.swap is not None,
                           result=behind)
            else:
                self.start_checkpoint(n)

        if self.result is not None and self.swap is None and self.checkpoint is None \
                and not known_freeze:
            self.take_decision(n)

        self.checkpoint_words(n)

        # estimate and residual
        est_i = 0
        est_q = 0
        for lane in self.lanes:
            if lane.active:
                b = self.candidate_basis(taps, lane.candidate)
                w = lane.coef
                est_i += w[0] * b[0] - w[1] * b[1]
                est_q += w[0] * b[1] + w[1] * b[0]
        raw_i = r[0] - rnd(est_i, 20)
        raw_q = r[1] - rnd(est_q, 20)
        e = (sat_s(raw_i, 16), sat_s(raw_q, 16))
        saturated = e != (raw_i, raw_q)
        if saturated:
            self.saturated = True

        # trips
        kinds = []
        if magnitude(e) > own.bound:
            kinds.append(TRIP_BOUND)
        size = 1 << cfg.mon_window_log2
        if n and n % size == 0:
            if own.ratio and 16 * self.sum_res > own.ratio * self.sum_rx:
                kinds.append(TRIP_RATIO)
            wait = self.starting_wait()
            self.windows.append((self.window_start, n, self.window_wait))
            self.window_start = n
            self.window_wait = wait
            self.sum_res = 0
            self.sum_rx = 0
        if own.coef_limit:
            for lane in self.lanes:
                if lane.active and magnitude(lane.coef) >= own.coef_limit:
                    kinds.append(TRIP_COEF)
                    break
        frozen_before = host_freeze or self.trip_frozen(n)
        tripped = False
        if kinds and not frozen_before:
            tripped = True
            self.trip_count = (self.trip_count + 1) & 0xFFFF
            self.last_trip_kind = min(kinds)
            self.last_trip = n
            self.trip_list.append(n)
            self.restore = Restore(n)
            self.event("trip", n=n, kinds=kinds, checkpoint=self.checkpoint is not None,
                       swap=None if self.swap is None else (self.swap.taken, self.swap.switch))
        elif kinds:
            self.event("trip_ignored", n=n, kinds=kinds)
        frozen = frozen_before or tripped

        self.sum_res += e[0] * e[0] + e[1] * e[1]
        self.sum_rx += r[0] * r[0] + r[1] * r[1]

        # NLMS update from sample n, landing in slot n + 2
        if n % 2 == 0 and not frozen:
            for index, lane in enumerate(self.lanes):
                if lane.active and lane.update_enable:
                    b = self.candidate_basis(taps, lane.candidate)
                    h_i = e[0] * b[0] + e[1] * b[1]
                    h_q = e[1] * b[0] - e[0] * b[1]
                    shift = min(cfg.mu + exponents[lane.candidate // 4], 35)
                    delta = (rnd(h_i, shift), rnd(h_q, shift))
                    self.pending.append(PendingUpdate(n, index, delta))

        self.land_updates(n)

        if self.checkpoint is not None and n == self.checkpoint.start + 12:
            entry = self.checkpoint.entry
            self.entry_state[entry] = "complete"
            self.entry_complete[entry] = n
            self.last_complete = entry
            self.last_end = n
            self.event("ckpt_complete", n=n, entry=entry)
            self.checkpoint = None

        if self.swap is not None and n == self.swap.switch + 4:
            self.swap = None

        return e, frozen, saturated, tripped

    @staticmethod
    def candidate_basis(taps, candidate):
        return taps[candidate % 4][candidate // 4]

    # -----------------------------------------------------------------------
    # Checkpoint goodness at slot (j+1)*2^w + 2
    # -----------------------------------------------------------------------
    def rate_windows(self, n):
        remaining = []
        for start, end, wait in self.windows:
            if end + 2 != n:
                remaining.append((start, end, wait))
                continue
            clean = not any(start <= t <= end for t in self.trip_list)
            newly = []
            for entry in range(CKPT_ENTRIES):
                if self.entry_state[entry] == "complete" \
                        and self.entry_complete[entry] + 1 <= start:
                    # Only the first window after completion rates an entry,
                    # so one written during a slow divergence never turns good.
                    self.entry_state[entry] = "good" if clean else "rejected"
                    if clean:
                        newly.append(entry)
            if newly:
                newest = max(newly, key=lambda e: self.entry_start[e])
                if self.entry_start[newest] > self.entry_start[self.newest_good]:
                    self.newest_good = newest
                self.event("good", n=n, entries=newly, window=(start, end))
        self.windows = remaining
        if self.trip_list:
            oldest = min(start for start, _, _ in self.windows) if self.windows else self.window_start
            self.trip_list = [t for t in self.trip_list if t >= oldest]

    # -----------------------------------------------------------------------
    # Restore, T + 2 to T + 8
    # -----------------------------------------------------------------------
    def restore_actions(self, n):
        job = self.restore
        if job is None:
            return
        start = job.trip + 2
        if n == start:
            job.entry = self.newest_good
            abandoned = None
            if self.checkpoint is not None:
                abandoned = self.checkpoint.entry
                self.entry_state[abandoned] = "abandoned"
                self.checkpoint = None
            cancelled = None
            if self.swap is not None:
                cancelled = (self.swap.taken, self.swap.switch, self.swap.switch >= n)
                self.swap = None
            self.event("restore", n=n, trip=job.trip, entry=job.entry,
                       abandoned=abandoned, cancelled=cancelled)
        if start <= n <= start + 5:
            base = entry_base(job.entry)
            for candidate in range(4 * (n - start), 4 * (n - start) + 4):
                word = self.ck[base + candidate]
                if word is None:
                    raise ModelError("restore from an unwritten checkpoint word")
                self.ck[candidate] = word
                lane = self.lane_of(candidate)
                if lane is not None:
                    self.lanes[lane].staging = word
        if n == start + 6:
            for lane in self.lanes:
                if lane.active:
                    lane.coef = lane.staging
            self.event("restore_load", n=n, trip=job.trip)
            self.restore = None

    # -----------------------------------------------------------------------
    # Swap engine, N + 1 to S + 4
    # -----------------------------------------------------------------------
    def swap_actions(self, n):
        job = self.swap
        if job is None:
            return
        step = n - job.taken - 1
        if 0 <= step <= 2:
            for lane, candidate in job.entering[4 * step:4 * step + 4]:
                self.lanes[lane].staging = self.ck[candidate]
        if n == job.switch:
            for index, (active, candidate) in enumerate(job.new_map):
                lane = self.lanes[index]
                old = (lane.active, lane.candidate if lane.active else 0)
                if old != (active, candidate if active else 0):
                    lane.coef, lane.staging = lane.staging, lane.coef
                    lane.switch_slot = n
                lane.active = active
                lane.candidate = candidate if active else 0
                lane.update_enable = active and job.update[candidate // 4]
            self.admitted = list(job.admitted)
            self.update = list(job.update)
            self.event("switch", n=n, taken=job.taken,
                       lanes=[(l.active, l.candidate) for l in self.lanes])
        step = n - job.switch - 2
        if 0 <= step <= 2:
            for lane, candidate in job.outgoing[4 * step:4 * step + 4]:
                self.ck[candidate] = self.lanes[lane].staging

    def take_decision(self, n):
        cfg = self.model.settings
        over = self.result
        self.result = None
        largest = [0] * NUM_GROUPS
        for lane in self.lanes:
            if lane.active:
                g = lane.candidate // 4
                largest[g] = max(largest[g], magnitude(lane.coef))
        admitted = []
        for g in range(NUM_GROUPS):
            enabled = bool(cfg.group_enable >> g & 1)
            kept = self.admitted[g] and largest[g] >= cfg.release[g]
            admitted.append(enabled and (over[g] or kept))
        update = list(over)

        selected = []
        for g in priority_order(cfg.priority):
            if admitted[g]:
                selected.extend(4 * g + m for m in range(4))
        selected = selected[:self.model.k]

        held = {lane.candidate: index for index, lane in enumerate(self.lanes) if lane.active}
        free = [index for index, lane in enumerate(self.lanes)
                if not lane.active or lane.candidate not in selected]
        new_map = [(lane.active, lane.candidate) for lane in self.lanes]
        for index in free:
            new_map[index] = (False, 0)
        entering = []
        for candidate in selected:
            if candidate not in held:
                lane = free.pop(0)
                new_map[lane] = (True, candidate)
                entering.append((lane, candidate))
        outgoing = [(index, lane.candidate) for index, lane in enumerate(self.lanes)
                    if lane.active and lane.candidate not in selected]
        self.swap = SwapJob(n, admitted, update, new_map, entering, outgoing)
        self.event("decision", n=n, over=list(over), admitted=admitted, update=update,
                   largest=largest, entering=entering, outgoing=outgoing,
                   kept=sorted(set(held) & set(selected)))

    # -----------------------------------------------------------------------
    # Checkpoint engine
    # -----------------------------------------------------------------------
    def starting_wait(self):
        """Entry that a window starting now will rate and keeps, or None.

        It is the newest complete checkpoint, provided that it completed after
        the start of the window now ending, which would rate it otherwise."""
        entry = self.last_complete
        if self.entry_state[entry] == "complete" and self.entry_complete[entry] + 1 > self.window_start:
            return entry
        return None

    def start_checkpoint(self, n):
        # The newest good entry and the newest entry of every window still to
        # be rated are kept, so a ring that turns faster than the rating still
        # yields good checkpoints. A window that starts at n counts already.
        keep = {self.newest_good}
        keep.update(wait for _, _, wait in self.windows if wait is not None)
        if self.window_wait is not None:
            keep.add(self.window_wait)
        if n % (1 << self.model.settings.mon_window_log2) == 0:
            wait = self.starting_wait()
            if wait is not None:
                keep.add(wait)
        entry = (self.last_written + 1) % CKPT_ENTRIES
        while entry in keep:
            entry = (entry + 1) % CKPT_ENTRIES
        self.entry_state[entry] = "writing"
        self.entry_start[entry] = n
        self.entry_complete[entry] = None
        self.last_written = entry
        self.checkpoint = Checkpoint(n, entry)
        self.event("ckpt_start", n=n, entry=entry)

    def checkpoint_words(self, n):
        job = self.checkpoint
        if job is None or n == job.start:
            return
        base = entry_base(job.entry)
        first = 2 * (n - job.start - 1)
        for candidate in (first, first + 1):
            self.ck[base + candidate] = self.live_word(candidate)

    # -----------------------------------------------------------------------
    # Update landing
    # -----------------------------------------------------------------------
    def land_updates(self, n):
        remaining = []
        for update in self.pending:
            if update.source + 2 != n:
                remaining.append(update)
                continue
            lane = self.lanes[update.lane]
            outgoing = lane.switch_slot is not None and update.source < lane.switch_slot <= n
            target = lane.staging if outgoing else lane.coef
            value = (sat_s(target[0] + update.delta[0], 20),
                     sat_s(target[1] + update.delta[1], 20))
            if outgoing:
                lane.staging = value
            else:
                lane.coef = value
        self.pending = remaining

    # -----------------------------------------------------------------------
    # Spectrum
    # -----------------------------------------------------------------------
    def accumulate(self, rb, d):
        pw = rnd(d[0] * d[0] + d[1] * d[1], 8)
        self.power[rb] = sat_u(self.power[rb] + pw, 32)

    def scan(self):
        cfg = self.model.settings
        excess = [0] * NUM_GROUPS
        for rb in range(NUM_RB):
            ex = max(0, self.power[rb] - self.baseline[rb])
            for g in range(NUM_GROUPS):
                if cfg.rb_lo[g] <= rb <= cfg.rb_hi[g]:
                    excess[g] += ex
            self.power[rb] = 0
        over = []
        for g in range(NUM_GROUPS):
            enabled = bool(cfg.group_enable >> g & 1)
            forced = bool(cfg.group_force >> g & 1)
            over.append(enabled and (excess[g] > 256 * cfg.threshold[g] or forced))
        if self.result is not None:
            self.event("result_replaced", n=self.model.count)
        self.result = over
        self.event("scan", n=self.model.count, excess=excess, over=over)

    # -----------------------------------------------------------------------
    # Status
    # -----------------------------------------------------------------------
    def status(self):
        last = self.model.count - 1
        value = int(self.frozen_now())
        if self.restore is not None and self.restore.trip + 2 <= last:
            value |= 1 << 1
        if self.refused:
            value |= STATUS_REFUSED
        if self.result is not None:
            value |= 1 << 3
        if self.swap is not None:
            value |= 1 << 4
        if self.checkpoint is not None:
            value |= 1 << 5
        if self.saturated:
            value |= STATUS_SATURATED
        value |= self.newest_good << 8
        for entry in range(CKPT_ENTRIES):
            if self.entry_state[entry] == "good":
                value |= 1 << (16 + entry)
        return value

    def selection(self):
        value = 0
        for g in range(NUM_GROUPS):
            value |= int(self.admitted[g]) << g
            value |= int(self.update[g]) << (8 + g)
        return value


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------
class PimcModel:
    def __init__(self, k=6):
        if not 6 <= k <= 12:
            raise ModelError("K must be 6 to 12")
        self.k = k
        self.events = []
        self.core_reset()

    def log(self, branch, name, **info):
        self.events.append((branch, name, info))

    def core_reset(self):
        self.settings = Settings()
        self.count = 0
        self.ring = [0] * RING_WORDS
        self.taps = [[(0, 0)] * NUM_GROUPS for _ in range(4)]
        self.basis_power = [0] * NUM_GROUPS
        self.symbols = 0
        self.branches = [Branch(self, 0), Branch(self, 1)]
        self.log(None, "core_reset")

    def reg_reset(self):
        self.log(None, "reg_reset")

    # -----------------------------------------------------------------------
    # One sample slot
    # -----------------------------------------------------------------------
    def sample(self, rx_word, tx_word):
        n = self.count
        taps = self.taps

        exponents = []
        for g in range(NUM_GROUPS):
            q = basis_power_term(taps[0][g])
            self.basis_power[g] += rnd(q - self.basis_power[g], 6)
            exponents.append(msb_index(self.basis_power[g]))

        rx = unpack_pair(rx_word)
        user = 0x40 if n % 2 == 0 else 0
        residual = []
        for index, branch in enumerate(self.branches):
            e, frozen, saturated, tripped = branch.slot(n, rx[index], taps, exponents)
            residual.append(e)
            user |= int(frozen) << index
            user |= int(saturated) << (2 + index)
            user |= int(tripped) << (4 + index)

        delay = self.settings.delay
        self.ring[n % RING_WORDS] = tx_word & ((1 << 64) - 1)
        reference = self.ring[(n + 1 - delay) % RING_WORDS]
        self.taps = [group_bases(reference)] + taps[:3]

        self.count = (n + 1) & MASK32
        return pack_pair(*residual), user

    # -----------------------------------------------------------------------
    # FFT return beat; True when it ends a window
    # -----------------------------------------------------------------------
    def fft(self, rb, last, data_word):
        if rb >= NUM_RB:
            return False
        data = unpack_pair(data_word)
        for index, branch in enumerate(self.branches):
            branch.accumulate(rb, data[index])
        if not last:
            return False
        self.symbols += 1
        if self.symbols < self.settings.window_symbols:
            return False
        self.symbols = 0
        for branch in self.branches:
            branch.scan()
        return True

    def window_would_end(self, rb, last):
        return rb < NUM_RB and bool(last) and self.symbols + 1 >= self.settings.window_symbols

    # -----------------------------------------------------------------------
    # Register writes
    # -----------------------------------------------------------------------
    def write(self, addr, data):
        addr &= 0xFFF
        data &= MASK32
        cfg = self.settings
        if addr >= CK_WINDOW[0]:
            self.write_ck(addr, data)
        elif addr >= SP_WINDOW[0]:
            self.write_sp(addr, data)
        elif addr == REG_DELAY:
            cfg.delay = min(max(data & 0x3FF, 1), DELAY_MAX)
        elif addr == REG_MU:
            cfg.mu = data & 0x1F
        elif addr == REG_WINDOW_SYMBOLS:
            cfg.window_symbols = max(data & 0xFF, 1)
        elif addr == REG_MON_WINDOW_LOG2:
            cfg.mon_window_log2 = min(max(data & 0x1F, 4), 20)
        elif addr == REG_CKPT_INTERVAL:
            cfg.ckpt_interval = data & 0xFFFF
        elif addr == REG_GROUP_ENABLE:
            cfg.group_enable = data & 0x3F
        elif addr == REG_GROUP_FORCE:
            cfg.group_force = data & 0x3F
        elif addr == REG_PRIORITY:
            cfg.priority = data & 0x3FFFF
        elif REG_GROUP_BASE <= addr < REG_GROUP_BASE + GROUP_STRIDE * NUM_GROUPS:
            g, field = divmod(addr - REG_GROUP_BASE, GROUP_STRIDE)
            if field == GROUP_RB_RANGE:
                cfg.rb_lo[g] = data & 0x1FF
                cfg.rb_hi[g] = data >> 16 & 0x1FF
            elif field == GROUP_THRESHOLD:
                cfg.threshold[g] = data
            elif field == GROUP_RELEASE:
                cfg.release[g] = data & 0xFFFFF
        else:
            for index, base in enumerate(BRANCH_BASE):
                if base <= addr < base + BRANCH_SPAN:
                    self.write_branch(index, addr - base, data)

    def write_branch(self, index, offset, data):
        own = self.settings.branch[index]
        if offset == BR_CONTROL:
            own.freeze = data & 1
        elif offset == BR_BOUND:
            own.bound = data & 0xFFFF
        elif offset == BR_RATIO:
            own.ratio = data & 0xFF
        elif offset == BR_COEF_LIMIT:
            own.coef_limit = data & 0xFFFFF
        elif offset == BR_STATUS:
            branch = self.branches[index]
            if data & STATUS_REFUSED:
                branch.refused = False
            if data & STATUS_SATURATED:
                branch.saturated = False

    def write_sp(self, addr, data):
        index = (addr - SP_WINDOW[0]) // SP_SPAN
        rb, field = divmod(addr - SP_WINDOW[index], 2)
        if rb >= NUM_RB:
            return
        branch = self.branches[index]
        if field:
            branch.baseline[rb] = data
        else:
            branch.power[rb] = data

    def write_ck(self, addr, data):
        index = (addr - CK_WINDOW[0]) // CK_SPAN
        word, part = divmod(addr - CK_WINDOW[index], 2)
        if word >= CK_WORDS:
            return
        branch = self.branches[index]
        if part == 0:
            branch.held_i = to_signed(data, 20)
            return
        value = (branch.held_i, to_signed(data, 20))
        if word < LIVE_WORDS:
            if not branch.frozen_now():
                branch.refused = True
                self.log(index, "refused", word=word)
                return
            lane = branch.lane_of(word)
            if lane is not None:
                branch.lanes[lane].coef = value
        branch.ck[word] = value

    # -----------------------------------------------------------------------
    # Register reads
    # -----------------------------------------------------------------------
    def read(self, addr):
        addr &= 0xFFF
        cfg = self.settings
        if addr >= CK_WINDOW[0]:
            return self.read_ck(addr)
        if addr >= SP_WINDOW[0]:
            return self.read_sp(addr)
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CONFIG:
            return self.k
        if addr == REG_STATUS:
            return 1
        if addr == REG_SAMPLE_COUNT:
            return self.count
        if addr == REG_DELAY:
            return cfg.delay
        if addr == REG_MU:
            return cfg.mu
        if addr == REG_WINDOW_SYMBOLS:
            return cfg.window_symbols
        if addr == REG_MON_WINDOW_LOG2:
            return cfg.mon_window_log2
        if addr == REG_CKPT_INTERVAL:
            return cfg.ckpt_interval
        if addr == REG_GROUP_ENABLE:
            return cfg.group_enable
        if addr == REG_GROUP_FORCE:
            return cfg.group_force
        if addr == REG_PRIORITY:
            return cfg.priority
        if REG_GROUP_BASE <= addr < REG_GROUP_BASE + GROUP_STRIDE * NUM_GROUPS:
            g, field = divmod(addr - REG_GROUP_BASE, GROUP_STRIDE)
            if field == GROUP_RB_RANGE:
                return cfg.rb_lo[g] | cfg.rb_hi[g] << 16
            if field == GROUP_THRESHOLD:
                return cfg.threshold[g]
            if field == GROUP_RELEASE:
                return cfg.release[g]
            return 0
        for index, base in enumerate(BRANCH_BASE):
            if base <= addr < base + BRANCH_SPAN:
                return self.read_branch(index, addr - base)
        return 0

    def read_branch(self, index, offset):
        own = self.settings.branch[index]
        branch = self.branches[index]
        if offset == BR_CONTROL:
            return own.freeze
        if offset == BR_BOUND:
            return own.bound
        if offset == BR_RATIO:
            return own.ratio
        if offset == BR_COEF_LIMIT:
            return own.coef_limit
        if offset == BR_STATUS:
            return branch.status()
        if offset == BR_TRIP_COUNT:
            return branch.trip_count
        if offset == BR_SELECTION:
            return branch.selection()
        if offset == BR_LAST_TRIP:
            return branch.last_trip_kind
        if BR_LANE <= offset < BR_LANE + self.k:
            lane = branch.lanes[offset - BR_LANE]
            return int(lane.active) << 8 | lane.candidate
        return 0

    def read_sp(self, addr):
        index = (addr - SP_WINDOW[0]) // SP_SPAN
        rb, field = divmod(addr - SP_WINDOW[index], 2)
        if rb >= NUM_RB:
            return 0
        branch = self.branches[index]
        return branch.baseline[rb] if field else branch.power[rb]

    def read_ck(self, addr):
        index = (addr - CK_WINDOW[0]) // CK_SPAN
        word, part = divmod(addr - CK_WINDOW[index], 2)
        if word >= CK_WORDS:
            return 0
        branch = self.branches[index]
        value = branch.live_word(word) if word < LIVE_WORDS else branch.ck[word]
        if value is None:
            raise ModelError("read of an uncleared coefficient SRAM word")
        return value[part] & MASK32

    # -----------------------------------------------------------------------
    # Address classes for the program rules
    # -----------------------------------------------------------------------
    def is_setting(self, addr):
        if addr >= SP_WINDOW[0] or addr == REG_SAMPLE_COUNT:
            return False
        for base in BRANCH_BASE:
            if base <= addr < base + BRANCH_SPAN:
                offset = addr - base
                if BR_STATUS <= offset <= BR_LAST_TRIP or BR_LANE <= offset < BR_LANE + self.k:
                    return False
        return True

    @staticmethod
    def slot_sampled():
        """Settings that every slot samples at its start."""
        return (REG_DELAY, REG_MU, BRANCH_BASE[0] + BR_CONTROL, BRANCH_BASE[1] + BR_CONTROL)

    @staticmethod
    def is_constant(addr):
        return addr in (REG_ID, REG_CONFIG, REG_STATUS)
