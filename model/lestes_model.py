"""Bit-exact reference model of the Lestes-ORX aligner.

The datapath is modelled pair by pair with the pipeline latencies of the Lestes-ORX
specification. The sequencer, the state swap and the capture banks are
modelled at transaction level, with every event placed at a pair index.
"""

from collections import deque

RESERVED_I = -32768
TAP_MAX = 4
LOOP_WORD = 0x100
SWEEP_PAIRS = 64
SWEEP_TIMEOUT = 32768


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(low, high, value):
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def loop_shift(value, shift):
    return value if shift == 0 else round_shift(value, shift)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_sample(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def sample_valid(word):
    return signed(word, 16) != RESERVED_I


def store_sample(word, valid):
    """Word as a write side stores it, with symmetric clipping."""
    if not valid:
        return pack_sample(RESERVED_I, 0)
    i, q = unpack_sample(word)
    return pack_sample(max(i, -32767), max(q, -32767))


def pack_accumulator(a):
    return (a[0] & 0xFFFFFFFF) | ((a[1] & 0xFFFFFFFF) << 32)


def unpack_accumulator(word):
    return signed(word, 32), signed(word >> 32, 32)


def pack_loop(delay, integrator):
    return (delay & 0xFFFFFF) | ((integrator & 0xFFFFFF) << 24)


def unpack_loop(word):
    return word & 0xFFFFFF, signed(word >> 24, 24)


def coef_word(c):
    word = 0
    for j, value in enumerate(c):
        word |= (value & 0x3FF) << (16 * j)
    return word


class ChainState:
    def __init__(self, taps, delay, integrator):
        self.taps = list(taps)
        self.delay = delay
        self.integrator = integrator


class Sweep:
    """Progress of one delay acquisition."""

    def __init__(self, fraction, steps):
        self.fraction = fraction
        self.steps = steps
        self.step = 0
        self.ready_from = None
        self.count = 0
        self.dwell_pairs = 0
        self.decision_pair = None
        self.best = 0
        self.best_lag = 0
        self.best_value = (0, 0)
        self.total = 0


def magnitude(a):
    high = max(abs(a[0]), abs(a[1]))
    low = min(abs(a[0]), abs(a[1]))
    return high + (low >> 1)


def normalize(a):
    """Shift a left until its larger part lies in 2^29 to 2^30 - 1."""
    high = max(abs(a[0]), abs(a[1]))
    shift = 0
    while high << shift < 1 << 29:
        shift += 1
    return a[0] << shift, a[1] << shift


class Aligner:
    """Fractional filter, equalizer, residual, LMS, delay tracker and sweep."""

    LMS_LATENCY = 7
    LOOP_LATENCY = 16

    def __init__(self, eq_taps=3):
        self.taps = eq_taps
        self.centre = (eq_taps - 1) // 2
        self.window = max(eq_taps - 1, self.centre + 2)
        self.coef = [[0, 0, 0, 0] for _ in range(64)]
        self.coef_loaded = set()
        self.mu = 12
        self.kp = 4
        self.ki = 12
        self.lms_enable = False
        self.track_enable = False
        self.lock_shift = 6
        self.lock_clamp = True
        self.x = {}
        self.d = {}
        self.load(ChainState([(0, 0)] * eq_taps, 0, 0))

    def load(self, state):
        self.acc = list(state.taps)
        self.previous_update = None
        self.pending_taps = deque()
        self.delay = state.delay
        self.delay_visible = state.delay
        self.pending_delay = deque()
        self.integrator = state.integrator
        self.lms_count = 0
        self.track_sum = 0
        self.track_count = 0
        self.loop_updates = []
        self.dwell_adapted = 0
        self.dwell_error = 0
        self.dwell_obs = 0
        self.sweep = None
        self.held_out = False
        self.adapt_from = None
        self.adapt_stopped = False
        self.decision = None

    def flush(self):
        while self.pending_taps:
            self.apply_tap_update(self.pending_taps.popleft())
        self.pending_delay.clear()
        self.delay_visible = self.delay

    def state(self):
        self.flush()
        return ChainState(self.acc, self.delay, self.integrator)

    def apply_tap_update(self, update):
        # The last update is kept beside the taps it changed, because a restart in a
        # swap can still drop it in the RTL, where it lands as the next pair forms.
        self.previous_update = (list(self.acc), update)
        _, k, delta_i, delta_q = update
        a_i, a_q = self.acc[k]
        self.acc[k] = (saturate(a_i + delta_i, 32), saturate(a_q + delta_q, 32))

    def tap(self, k):
        return self.acc[k][0] >> 20, self.acc[k][1] >> 20

    def delay_stable(self):
        return not self.pending_delay

    def restart(self):
        self.x = {}
        self.d = {}

    def stream_restart(self):
        """Drop the updates in flight. P keeps its last value and forms x from the restart on."""
        self.x = {}
        self.d = {}
        self.pending_taps.clear()
        self.pending_delay.clear()
        self.delay_visible = self.delay

    # Delay acquisition

    def start_sweep(self):
        fraction = self.delay & 0xFFFF
        self.sweep = Sweep(fraction, 244 // self.taps + 1)
        self.acc = [(0, 0)] * self.taps
        self.pending_taps.clear()
        self.pending_delay.clear()
        self.delay = (2 << 16) | fraction
        self.delay_visible = self.delay
        self.held_out = True
        self.adapt_from = None
        self.adapt_stopped = False

    def sweep_statistic(self):
        sweep = self.sweep
        first = 2 + self.taps * sweep.step
        for k in range(self.taps):
            m = magnitude(self.acc[k])
            sweep.total = min(sweep.total + m, (1 << 42) - 1)
            if m > sweep.best:
                sweep.best = m
                sweep.best_lag = first + k
                sweep.best_value = self.acc[k]

    def sweep_pair(self, n, allow, eligible, d):
        sweep = self.sweep
        if allow:
            sweep.dwell_pairs += 1
        ready = sweep.ready_from is None or n >= sweep.ready_from
        if eligible and sweep.decision_pair is None and ready:
            k = sweep.count % self.taps
            (x_i, x_q), _ = self.history(self.x, n - k)
            product_i = d[0] * x_i + d[1] * x_q
            product_q = d[1] * x_i - d[0] * x_q
            a_i, a_q = self.acc[k]
            self.acc[k] = (saturate(a_i + (product_i >> 8), 32), saturate(a_q + (product_q >> 8), 32))
            sweep.count += 1
            if sweep.count == SWEEP_PAIRS * self.taps:
                self.sweep_statistic()
                if sweep.step < sweep.steps - 1:
                    sweep.step += 1
                    self.delay = ((2 + self.taps * sweep.step) << 16) | sweep.fraction
                    self.pending_delay.append((n, self.delay))
                    sweep.ready_from = n + self.LOOP_LATENCY + self.window
                    sweep.count = 0
                    self.acc = [(0, 0)] * self.taps
                else:
                    sweep.decision_pair = n + self.LOOP_LATENCY
        if n == sweep.decision_pair:
            self.decide(n, False)
        elif sweep.dwell_pairs == SWEEP_TIMEOUT:
            self.decide(n, True)

    def decide(self, n, timeout):
        sweep = self.sweep
        locked = not timeout and (sweep.best << self.lock_shift) > sweep.total
        start = n + self.LOOP_LATENCY + self.window
        self.sweep = None
        self.decision = {"pair": n, "locked": locked, "start": start, "lag": sweep.best_lag,
                         "best": sweep.best, "total": sweep.total, "timeout": timeout}
        self.acc = [(0, 0)] * self.taps
        if not locked:
            self.adapt_stopped = True
            return
        integer = sweep.best_lag - self.centre
        if self.lock_clamp:
            integer = clamp(2, 246, integer)
        self.delay = (integer << 16) | sweep.fraction
        self.pending_delay.append((n, self.delay))
        self.integrator = 0
        self.acc[self.centre] = normalize(sweep.best_value)
        self.held_out = False
        self.adapt_from = start
        self.lms_count = 0
        self.track_sum = 0
        self.track_count = 0
        self.dwell_adapted = 0
        self.dwell_error = 0
        self.dwell_obs = 0

    def filter_output(self, n, reference):
        delay = self.delay_visible
        integer = delay >> 16
        phase = (delay >> 10) & 63
        acc_i = 0
        acc_q = 0
        valid = True
        for j in range(4):
            word, ok = reference(n - integer - j)
            valid = valid and ok
            r_i, r_q = unpack_sample(word)
            acc_i += self.coef[phase][j] * r_i
            acc_q += self.coef[phase][j] * r_q
        if valid and phase not in self.coef_loaded:
            raise ValueError("pair %d uses phase %d, which was never loaded" % (n, phase))
        x = (saturate(round_shift(acc_i, 8), 16), saturate(round_shift(acc_q, 8), 16))
        return x, valid

    def history(self, table, n):
        return table.get(n, ((0, 0), False))

    def pair(self, n, obs_word, reference, allow):
        """Process pair n. Returns (adapting, y word, delay used for x(n))."""
        for old in [m for m in self.x if m < n - 8]:
            del self.x[old]
        for old in [m for m in self.d if m < n - 2]:
            del self.d[old]
        while self.pending_taps and self.pending_taps[0][0] <= n - self.LMS_LATENCY:
            self.apply_tap_update(self.pending_taps.popleft())
        while self.pending_delay and self.pending_delay[0][0] <= n - self.LOOP_LATENCY:
            self.delay_visible = self.pending_delay.popleft()[1]
        delay_used = self.delay_visible

        x, x_valid = self.filter_output(n, reference)
        self.x[n] = (x, x_valid)
        d = unpack_sample(obs_word)
        self.d[n] = (d, sample_valid(obs_word))

        w = [self.tap(k) for k in range(self.taps)]
        y_i = 0
        y_q = 0
        for k in range(self.taps if not self.held_out else 0):
            (x_i, x_q), _ = self.history(self.x, n - k)
            y_i += w[k][0] * x_i - w[k][1] * x_q
            y_q += w[k][0] * x_q + w[k][1] * x_i
        y = (saturate(round_shift(y_i, 10), 16), saturate(round_shift(y_q, 10), 16))
        y_word = pack_sample(*y)

        (d_prev, d_prev_valid) = self.history(self.d, n - 1)
        adapting = allow and sample_valid(obs_word) and d_prev_valid
        for m in range(self.window + 1):
            adapting = adapting and self.history(self.x, n - m)[1]
        if self.sweep is not None:
            self.sweep_pair(n, allow, adapting, d)
            return False, y_word, delay_used
        if self.adapt_stopped or (self.adapt_from is not None and n < self.adapt_from):
            return False, y_word, delay_used
        if not adapting:
            return False, y_word, delay_used

        e = (saturate(d[0] - y[0], 16), saturate(d[1] - y[1], 16))
        k = self.lms_count % self.taps
        if self.lms_enable:
            (x_i, x_q), _ = self.history(self.x, n - k)
            product_i = e[0] * x_i + e[1] * x_q
            product_q = e[1] * x_i - e[0] * x_q
            self.pending_taps.append((n, k, product_i >> self.mu, product_q >> self.mu))
        self.lms_count += 1

        (early_i, early_q), _ = self.history(self.x, n - self.centre)
        (late_i, late_q), _ = self.history(self.x, n - self.centre - 2)
        diff_i = early_i - late_i
        diff_q = early_q - late_q
        w_c = w[self.centre]
        z_i = saturate((w_c[0] * diff_i - w_c[1] * diff_q) >> 10, 18)
        z_q = saturate((w_c[0] * diff_q + w_c[1] * diff_i) >> 10, 18)
        self.track_sum += d_prev[0] * z_i + d_prev[1] * z_q
        self.track_count += 1
        if self.track_count == 16:
            if self.track_enable:
                u = round_shift(self.track_sum, 20)
                self.integrator = saturate(self.integrator + loop_shift(u, self.ki), 24)
                step = clamp(-4096, 4096, loop_shift(u, self.kp) + self.integrator)
                self.delay = clamp(2 << 16, (246 << 16) + 65535, self.delay - step)
                self.pending_delay.append((n, self.delay))
                self.loop_updates.append((n, u, self.delay))
            self.track_sum = 0
            self.track_count = 0

        self.dwell_adapted = min(self.dwell_adapted + 1, (1 << 20) - 1)
        error_power = (e[0] * e[0] + e[1] * e[1]) >> 8
        obs_power = (d[0] * d[0] + d[1] * d[1]) >> 8
        self.dwell_error = min(self.dwell_error + error_power, (1 << 40) - 1)
        self.dwell_obs = min(self.dwell_obs + obs_power, (1 << 40) - 1)
        return True, y_word, delay_used


class Block:
    """Register file, sequencer, state store and capture around the aligner.

    Host operations are applied between pairs. The switch that an enable
    starts saves nothing, because no dwell ran before it. A tap or loop word
    that the model cannot know (saved after a reset that the model does not
    follow) is held as None.
    """

    BLOCK_PAIRS = 256

    def __init__(self, reference_tables, obs_tables, eq_taps=3):
        self.reference_tables = reference_tables
        self.obs_tables = obs_tables
        self.period = len(reference_tables[0])
        self.eq_taps = eq_taps
        self.aligner = Aligner(eq_taps)
        self.reset_core()

    def reset_core(self):
        self.tap_ram = {}
        self.loop_ram = {}
        self.ref_gaps = []
        self.ref_idle = []
        self.obs_gaps = []
        self.mute = []
        self.delivered = []
        self.switches = []
        self.reset_registers()

    def reset_core_keep(self):
        """Core reset: RAM contents and the bench's records survive.

        A core reset in a swap ends it at once and writes nothing more. The valid
        and good bits clear with the register file, so every next load is cold.
        """
        self.reset_registers()

    def reset_core_in_access(self, address, data, served=False):
        """Core reset while a host write waits for its acknowledge.

        A write that the host side had passed to the core is dropped and has
        no effect after the reset. One that the host side holds back because
        it has seen the reset is served once the reset has ended, on the reset
        registers, so a STATE_CMD then writes a zero word at tap RAM address 0.
        """
        self.reset_core_keep()
        if served:
            self.write(address, data)

    def stream_restart(self, first_pair=None, blank_left=0):
        """A restart that the core reset did not cause marks every saved delay stale.

        With acquisition on, a restart that ends in a blank or a dwell sweeps the
        active chain again. The dwell counter then keeps the pairs it had left.
        Given first_pair, the first pair after the restart, reference words before
        it are not valid, and a blank ends blank_left pairs after it.
        """
        self.stale = 0xFF
        self.aligner.stream_restart()
        if first_pair is not None:
            self.restart_from = first_pair
            if self.mode == "blank":
                self.blank_end = first_pair + blank_left
        if self.filling is not None:
            self.banks.remove(self.filling)
            self.filling = None
        if self.ctrl & 16 and self.mode in ("blank", "dwell"):
            if self.mode == "dwell" and self.aligner.sweep is None and self.dwell_end is not None:
                counted_from = self.pair_next
                if self.aligner.adapt_from is not None:
                    counted_from = max(counted_from, self.aligner.adapt_from)
                self.dwell_left = self.dwell_end - counted_from
                self.dwell_end = None
            self.aligner.start_sweep()
            self.outcome = "running"

    def restart_in_swap(self, first_pair, blank_left=0):
        """A stream restart that begins in the swap of the last switch, after n_s.

        The swap runs to its end. The outgoing chain was written back at n_s by the
        usual rules, but from the state that it held when the restart began, so the
        words may lack the updates that the switch lists as in flight (see
        lacking_tolerance). Its stale bit stays set. The incoming chain keeps its
        load, and the loaded delay wins over the delay that the restart holds, in
        every unit. With acquisition on it sweeps from that load with the loaded
        phase, as does a load that falls in a cycle of the restart.

        The switch index is dropped and reference words before first_pair, the
        first pair after the restart, are not valid. The blank ends blank_left
        pairs after first_pair.
        """
        switch = self.switches[-1]
        assert self.mode == "blank" and switch["pair"] == self.switch_pair, switch
        self.stale = 0xFF
        self.aligner.stream_restart()
        self.restart_from = first_pair
        if self.filling is not None:
            self.banks.remove(self.filling)
            self.filling = None
        self.blank_end = first_pair + blank_left
        if self.ctrl & 16:
            self.aligner.start_sweep()
            self.outcome = "running"
        switch["restart"] = True
        switch["sweep"] = self.outcome == "running"

    def lacking_tolerance(self, switch):
        """Largest difference, tap by tap, between the written-back taps and the
        same taps without a tail of the LMS updates that were in flight at n_s,
        and the same for the delay without the last loop update."""
        taps = list(switch["held"])
        states = [list(taps)]
        for _, k, delta_i, delta_q in switch["lacking"]:
            a_i, a_q = taps[k]
            taps[k] = (saturate(a_i + delta_i, 32), saturate(a_q + delta_q, 32))
            states.append(list(taps))
        full = states[-1]
        tolerance = []
        for k in range(self.eq_taps):
            tolerance.append(max(max(abs(full[k][0] - state[k][0]), abs(full[k][1] - state[k][1]))
                                 for state in states))
        # A loop update moves P by at most the step clamp
        delay_tolerance = 4096 if switch["lacking_loop"] else 0
        return tolerance, delay_tolerance

    def valid_chains(self):
        chains = 0
        for chain in range(8):
            if self.valid >> (2 * chain) & 3:
                chains |= 1 << chain
        return chains

    def reset_registers(self):
        self.ctrl = 0
        self.chain_mask = 0x01
        self.dwell = 4096
        self.blank = 64
        self.step = 0x640C040C
        self.cold_delay = 0x0A00
        self.coef_addr = 0
        self.coef_lo = 0
        self.coef_hi = 0
        self.state_addr = 0
        self.state_lo = 0
        self.state_hi = 0
        self.cap_drops = 0
        self.stat_pairs = 0
        self.valid = 0
        self.good = 0
        self.stale = 0
        self.lock_failed = 0
        self.outcome = None
        self.dwell_left = None
        self.pair_next = 0
        self.decisions = []
        self.disturbed = False
        self.chain = 0
        self.mode = "idle"
        self.switch_pair = None
        self.blank_end = None
        self.dwell_end = None
        self.host_switch = False
        self.enable_pending = False
        self.switch_index = 0
        self.restart_from = -(1 << 30)
        self.reference_select = [(-(1 << 30), 0)]
        self.aligner.load(ChainState([(0, 0)] * self.eq_taps, 0, 0))
        self.aligner.restart()
        self.apply_step()
        self.banks = []
        self.filling = None
        self.cap_ready = True
        self.block_count = 0

    # Stimulus as the bench drives it

    def in_gap(self, gaps, n):
        return any(start <= n < start + length for start, length in gaps)

    def reference_word(self, chain, m):
        if m < self.valid_from or self.in_gap(self.ref_gaps, m):
            return store_sample(0, False)
        if self.in_gap([(start, length) for c, start, length in self.ref_idle if c == chain], m):
            return store_sample(0, False)
        return store_sample(self.reference_tables[chain][m % self.period], True)

    def obs_word(self, chain, n):
        if n < self.valid_from or self.in_gap(self.obs_gaps, n):
            return store_sample(0, False)
        if self.in_gap([(start, length) for c, start, length in self.mute if c == chain], n):
            return store_sample(0, True)
        return store_sample(self.obs_tables[chain][n % self.period], True)

    def reference(self, m):
        if m < self.switch_index or m < self.restart_from:
            return store_sample(0, False), False
        chain = self.chain
        for index, selected in self.reference_select:
            if m >= index:
                chain = selected
        word = self.reference_word(chain, m)
        return word, sample_valid(word)

    # Registers

    def apply_step(self):
        a = self.aligner
        a.mu = self.step & 31
        a.kp = (self.step >> 8) & 31
        a.ki = (self.step >> 16) & 31
        a.lms_enable = bool(self.ctrl & 2)
        a.track_enable = bool(self.ctrl & 4)
        a.lock_shift = self.step >> 28

    def good_shift(self):
        return (self.step >> 24) & 15

    def write(self, address, data):
        if address == 0x01:
            if data & 1 and not self.ctrl & 1:
                self.enable_pending = True
            if not data & 1 and self.ctrl & 1:
                self.disable()
            self.ctrl = data & 31
            self.apply_step()
        elif address == 0x02:
            self.chain_mask = data & 0xFF
        elif address == 0x03:
            self.dwell = data & 0xFFFFF
        elif address == 0x04:
            self.blank = data & 0x3FF
        elif address == 0x05:
            self.step = data & 0xFF1F1F1F
            self.apply_step()
        elif address == 0x06:
            self.cold_delay = data & 0x3FFF
        elif address == 0x07:
            if data & 1:
                self.host_switch = True
        elif address == 0x09:
            self.valid = data & 0xFFFF
        elif address == 0x0A:
            self.cap_drops = 0
        elif address in (0x0B, 0x0C):
            self.stat_pairs = 0
        elif address == 0x10:
            self.coef_addr = data & 63
        elif address == 0x11:
            self.coef_lo = data & 0x03FF03FF
        elif address == 0x12:
            self.coef_hi = data & 0x03FF03FF
        elif address == 0x13:
            if data == 1:
                word = self.coef_lo | (self.coef_hi << 32)
                self.aligner.coef[self.coef_addr] = [signed(word >> (16 * j), 10) for j in range(4)]
                self.aligner.coef_loaded.add(self.coef_addr)
            elif data == 2:
                c = self.aligner.coef[self.coef_addr]
                word = coef_word(c)
                self.coef_lo = word & 0x03FF03FF
                self.coef_hi = (word >> 32) & 0x03FF03FF
        elif address == 0x14:
            self.state_addr = data & 0x13F
        elif address == 0x15:
            self.state_lo = data & 0xFFFFFFFF
        elif address == 0x16:
            self.state_hi = data & 0xFFFFFFFF
        elif address == 0x17:
            ram = self.loop_ram if self.state_addr & LOOP_WORD else self.tap_ram
            if data == 1:
                ram[self.state_addr & 63] = self.state_lo | (self.state_hi << 32)
            elif data == 2:
                word = ram.get(self.state_addr & 63)
                if word is None:
                    raise ValueError("host read of an unknown state word %x" % self.state_addr)
                self.state_lo = word & 0xFFFFFFFF
                self.state_hi = word >> 32

    def status(self):
        value = self.chain
        value |= (self.mode == "dwell") << 3
        value |= (self.mode == "blank") << 4
        value |= (self.aligner.sweep is not None) << 7
        value |= self.stale << 8
        value |= self.good << 16
        value |= self.lock_failed << 24
        return value

    def read(self, address):
        table = {
            0x00: 0x4C4F5201, 0x01: self.ctrl, 0x02: self.chain_mask, 0x03: self.dwell,
            0x04: self.blank, 0x05: self.step, 0x06: self.cold_delay, 0x08: self.status(),
            0x09: self.valid, 0x0A: self.cap_drops, 0x0B: self.stat_pairs,
            0x0D: self.aligner.delay, 0x10: self.coef_addr, 0x11: self.coef_lo,
            0x12: self.coef_hi, 0x14: self.state_addr, 0x15: self.state_lo, 0x16: self.state_hi,
        }
        return table.get(address, 0)

    # Swap

    def next_chain(self):
        """Next chain in the rotation. An enable starts from the lowest one."""
        base = 7 if self.mode == "idle" else self.chain
        for offset in range(1, 9):
            chain = (base + offset) % 8
            if self.chain_mask >> chain & 1:
                return chain
        return self.chain

    def write_back(self, chain, known, locked=False):
        a = self.aligner
        state = a.state()
        good = a.dwell_adapted >= 256 and (a.dwell_error << self.good_shift()) < a.dwell_obs
        copies = (0, 1) if good else (0,)
        for copy in copies:
            base = (copy << 5) | (chain << 2)
            for k in range(TAP_MAX):
                if k < self.eq_taps:
                    self.tap_ram[base | k] = pack_accumulator(state.taps[k]) if known else None
            self.loop_ram[base] = pack_loop(state.delay, state.integrator) if known else None
            self.loop_ram[base | 1] = (good << 32) | a.dwell_adapted if known else None
            self.valid |= 1 << (2 * chain + copy)
        if locked and not good:
            self.valid &= ~(1 << (2 * chain + 1))
        self.stale &= ~(1 << chain)
        if good:
            self.good |= 1 << chain
        else:
            self.good &= ~(1 << chain)
        return good, state

    def reload(self, chain):
        copy = None
        copy1 = self.valid >> (2 * chain + 1) & 1
        if self.valid >> (2 * chain) & 1 and (self.good >> chain & 1 or not copy1):
            copy = 0
        elif self.valid >> (2 * chain + 1) & 1:
            copy = 1
        if copy is None:
            taps = [(0, 0)] * self.eq_taps
            taps[self.aligner.centre] = (1 << 30, 0)
            return ChainState(taps, self.cold_delay << 10, 0), "cold"
        base = (copy << 5) | (chain << 2)
        words = [self.tap_ram.get(base | k) for k in range(self.eq_taps)]
        loop = self.loop_ram.get(base)
        if loop is None or None in words:
            raise ValueError("reload of an unknown copy %d of chain %d" % (copy, chain))
        delay, integrator = unpack_loop(loop)
        return ChainState([unpack_accumulator(w) for w in words], delay, integrator), "copy%d" % copy

    def start_switch(self, n):
        """Switch at pair n. A dwell whose sweep was dropped or did not lock writes nothing back."""
        outgoing = self.chain
        good = False
        saved = None
        outcome = self.outcome
        written = self.mode != "idle" and outcome not in ("running", "unlocked")
        held = list(self.aligner.acc)
        lacking = list(self.aligner.pending_taps)
        previous = self.aligner.previous_update
        if previous is not None and previous[1][0] >= n - self.aligner.LMS_LATENCY - 1:
            held = list(previous[0])
            lacking = [previous[1]] + lacking
        lacking_loop = list(self.aligner.pending_delay)
        if written:
            good, saved = self.write_back(outgoing, not self.disturbed, outcome == "locked")
        incoming = self.next_chain()
        state, source = self.reload(incoming)
        self.aligner.load(state)
        self.outcome = None
        self.dwell_left = None
        if self.ctrl & 16 and (source == "cold" or self.stale >> incoming & 1):
            self.aligner.start_sweep()
            self.outcome = "running"
        if self.filling is not None:
            self.banks.remove(self.filling)
            self.filling = None
        self.switches.append({"pair": n, "from": outgoing, "to": incoming, "good": good,
                              "saved": saved, "source": source, "written": written,
                              "outcome": outcome, "sweep": self.outcome == "running",
                              "blank": clamp(64, 512, self.blank), "disturbed": self.disturbed,
                              "held": held, "lacking": lacking, "lacking_loop": lacking_loop})
        self.disturbed = False
        self.chain = incoming
        self.switch_pair = n
        self.switch_index = n + 16
        self.reference_select.append((n + 16, incoming))
        self.mode = "blank"
        self.blank_end = n + clamp(64, 512, self.blank)
        self.host_switch = False
        self.enable_pending = False

    def disable(self):
        """Clearing CTRL.enable ends the dwell (and any sweep) without a write-back."""
        self.mode = "idle"
        self.host_switch = False
        self.enable_pending = False
        self.outcome = None
        self.dwell_left = None
        self.aligner.sweep = None

    # Capture

    def capture(self, n, word, delay):
        if not self.ctrl & 8:
            return
        if self.filling is None:
            if len(self.banks) >= 2:
                self.cap_drops += 1
                return
            self.filling = {"chain": self.chain, "first": n, "delay": delay, "words": []}
            self.banks.append(self.filling)
        self.filling["words"].append(word)
        if len(self.filling["words"]) == self.BLOCK_PAIRS:
            self.filling["full"] = True
            self.filling = None
            self.deliver()

    def deliver(self):
        while self.cap_ready and self.banks and self.banks[0].get("full"):
            bank = self.banks.pop(0)
            bank["sequence"] = self.block_count & 255
            self.block_count += 1
            self.delivered.append(bank)

    def set_ready(self, ready):
        self.cap_ready = ready
        self.deliver()

    # Pairs

    def pair(self, n):
        if self.enable_pending and self.ctrl & 1:
            self.start_switch(n)
        elif self.mode == "blank" and n == self.blank_end:
            self.mode = "dwell"
            self.dwell_end = n + self.dwell if self.aligner.sweep is None else None
            if self.host_switch:
                self.start_switch(n)
        elif self.mode == "dwell" and (n == self.dwell_end or self.host_switch):
            self.start_switch(n)

        allow = self.mode == "dwell"
        obs = self.obs_word(self.chain, n)
        adapting, y_word, delay = self.aligner.pair(n, obs, self.reference, allow)
        self.pair_next = n + 1
        decision = self.aligner.decision
        if decision is not None:
            self.aligner.decision = None
            decision["chain"] = self.chain
            self.decisions.append(decision)
            self.outcome = "locked" if decision["locked"] else "unlocked"
            if decision["locked"]:
                self.lock_failed &= ~(1 << self.chain)
            else:
                self.lock_failed |= 1 << self.chain
            left = self.dwell if self.dwell_left is None else self.dwell_left
            self.dwell_end = decision["start"] + left
            self.dwell_left = None
        if self.mode != "blank":
            self.stat_pairs += 1
        if adapting:
            self.capture(n, (obs << 32) | y_word, delay)
        return adapting
