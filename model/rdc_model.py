# ============================================================================
# rdc_model.py  Cycle-accurate reference model of the read channel
# ============================================================================

N_TAPS_DEFAULT = 21
EQ_TAPS = 11
EQ_MAIN = 5
MAX_DELAY = 4096
FILL_LIMIT = 4095
VITERBI_DEPTH = 48
METRIC_BITS = 14
ADAPT_HOLD_MARGIN = 48
LOOP_HOLD_CYCLES = 4
CANCELLER_RUN = 9
EQUALIZER_RUN = 5

# ----------------------------------------------------------------------------
# Readings of open points
# ----------------------------------------------------------------------------
# Every choice that the specification leaves to the implementation is fixed
# here and nowhere else.  Where it allows more than one reading, the model
# takes the one that the RTL takes.

# The settings stay constant through a case, because every write comes
# before S_0.  A write during traffic would reach the gain with GAIN as it
# stands before S+1, and a delay write would apply from the pair that is in
# the S+1 register in the cycle of the write.  Neither is modelled.

# The center delay of floor((N-1)/2) samples sits behind the zero forcing of
# E0, so the aligned center sample c(n) is the center tap line entry that
# many places behind the newest sample, and a pair that was not live gives
# zeros there too.

# The pd register loads only on a valid pair, and the loop filter integrates
# each valid pd exactly once, at S+3 of the same pair, unless the loop holds.

# The reset value of the timing-loop hold count is not given.  At least 32
# idle cycles separate reset from S_0, so it is zero at S_0 for any reset
# value up to 32.
LOOP_COUNT_AT_START = 0

# dm_bits and the detector stage registers hold through cycles without a
# valid pair, and dm_valid is low in those cycles.


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sign(value):
    return 1 if value >= 0 else -1


def sgn(value):
    return (value > 0) - (value < 0)


def step_shift(value, step):
    """Update shift, rounding half up for every step above 0."""
    if step == 0:
        return value
    return (value + (1 << (step - 1))) >> step


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Sample-domain registers
# ----------------------------------------------------------------------------

REG_CTRL = 0x100
REG_GAIN_C = 0x104
REG_GAIN_A = 0x108
REG_GAIN_B = 0x10C
REG_DELAY_C = 0x110
REG_DELAY_A = 0x114
REG_DELAY_B = 0x118
REG_STEP = 0x11C
REG_LOOP = 0x120
REG_FREQ_NOM = 0x124
REG_ERR_THR = 0x128
REG_SIG_THR = 0x12C
REG_COEF_A = 0x200
REG_COEF_B = 0x280
REG_COEF_E = 0x300


class Settings:
    """Sample-domain settings after a clk reset and a list of APB writes."""

    def __init__(self, n_taps=N_TAPS_DEFAULT, writes=()):
        if not 5 <= n_taps <= 21:
            raise ValueError("N_TAPS must be 5 to 21")
        self.n_taps = n_taps
        self.adapt_en = 0
        self.loop_en = 0
        self.gain = {"c": 0x100, "a": 0x100, "b": 0x100}
        self.delay = {"c": 0, "a": 0, "b": 0}
        self.step_c = 8
        self.step_e = 8
        self.kp = 0
        self.ki = 9
        self.freq_nom = 0x8000
        self.err_thr = 0x0400
        self.sig_thr = 0x0800
        self.coef_a = [0] * n_taps
        self.coef_b = [0] * n_taps
        self.coef_e = [0] * EQ_TAPS
        self.coef_e[EQ_MAIN] = 0x400
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        address &= 0xFFC
        n = self.n_taps
        if address == REG_CTRL:
            self.adapt_en = data & 1
            self.loop_en = (data >> 1) & 1
        elif address in (REG_GAIN_C, REG_GAIN_A, REG_GAIN_B):
            beam = "cab"[(address - REG_GAIN_C) >> 2]
            self.gain[beam] = data & 0x3FF
        elif address in (REG_DELAY_C, REG_DELAY_A, REG_DELAY_B):
            beam = "cab"[(address - REG_DELAY_C) >> 2]
            self.delay[beam] = min(data & 0x1FFF, MAX_DELAY)
        elif address == REG_STEP:
            self.step_c = data & 15
            self.step_e = (data >> 4) & 15
        elif address == REG_LOOP:
            self.kp = data & 15
            self.ki = (data >> 4) & 15
        elif address == REG_FREQ_NOM:
            self.freq_nom = data & 0xFFFF
        elif address == REG_ERR_THR:
            self.err_thr = data & 0xFFFF
        elif address == REG_SIG_THR:
            self.sig_thr = data & 0xFFFF
        elif REG_COEF_A <= address < REG_COEF_A + 4 * n:
            self.coef_a[(address - REG_COEF_A) >> 2] = signed(data, 12)
        elif REG_COEF_B <= address < REG_COEF_B + 4 * n:
            self.coef_b[(address - REG_COEF_B) >> 2] = signed(data, 12)
        elif REG_COEF_E <= address < REG_COEF_E + 4 * EQ_TAPS:
            self.coef_e[(address - REG_COEF_E) >> 2] = signed(data, 12)


# ----------------------------------------------------------------------------
# Detector tables
# ----------------------------------------------------------------------------

def _detector_targets():
    targets = []
    for pattern in range(64):
        a = [2 * ((pattern >> bit) & 1) - 1 for bit in range(6)]
        first = 2 * (a[4] + 2 * a[3] + 2 * a[2] + 2 * a[1] + a[0])
        second = 2 * (a[5] + 2 * a[4] + 2 * a[3] + 2 * a[2] + a[1])
        targets.append((first, second))
    return tuple(targets)


DETECTOR_TARGETS = _detector_targets()
HALF_SQUARE = {v: (v * v) >> 1 for v in range(-64, 65)}


# ----------------------------------------------------------------------------
# Read channel
# ----------------------------------------------------------------------------

class ReadChannel:
    """One clk edge per call of step(), starting at S_0."""

    def __init__(self, settings):
        s = settings
        n = s.n_taps
        self.settings = s
        self.n_taps = n
        self.center_offset = (n - 1) // 2
        self.adapt_hold_load = max(s.delay.values()) // 2 + ADAPT_HOLD_MARGIN

        # valid of the pair held by each stage, index = edges after S
        self.valid = (False,) * 21

        # S: input and sync registers
        self.input_pair = (0, 0, 0)
        self.sync_reg = 0
        self.wg_meta = 0
        self.wg = 0

        # S+1: gain, pair count and fill
        self.gain_out = ((0, 0), (0, 0), (0, 0))
        self.gain_tag = (0, False)
        self.pair_count = 0
        self.fill_count = {"c": 0, "a": 0, "b": 0}
        self.history = {"c": [], "a": [], "b": []}

        # S+2, S+3: timing loop
        self.g_prev = 0
        self.pd = 0
        self.integ = 0
        self.fe_freq = s.freq_nom
        self.loop_count = LOOP_COUNT_AT_START

        # S+2 .. S+9: delay lines
        self.delay_pipe = ((0, False),) * 7
        self.delay_out = (False, (0, 0), (0, 0), (0, 0))

        # E0: tap lines
        self.tap_c = (0,) * (self.center_offset + 2)
        self.tap_a = (0,) * (n + 26)
        self.tap_b = (0,) * (n + 26)
        self.e0_live = False

        # E1 .. E3: canceller
        self.canceller_pipe = ((False, (0, 0), (0, 0), (0, 0)),) * 3

        # E4: cancelled pair and equalizer tap line
        self.tap_z = (0,) * 24
        self.e4_live = False
        self.e4_z = (0, 0)

        # E5 .. E7: equalizer
        self.equalizer_pipe = ((False, (0, 0), (0, 0)),) * 2
        self.e7 = (False, (0, 0), (0, 0), (0, 0))

        # E8: decisions and error stage
        self.decisions = (-1, -1, -1, -1)
        self.stored = (False, (0, 0), (0, 0))
        self.error_stage = (False, (0, 0), 0, 0, False, (0, 0), (0, 0))

        # E9, E10: sign copy and accumulators
        self.sign_copy = (0, 0, False)
        self.acc_a = [c << 8 for c in s.coef_a]
        self.acc_b = [c << 8 for c in s.coef_b]
        self.acc_e = [c << 8 for c in s.coef_e]

        # E8 .. E10: Viterbi
        self.branch = (False, (0,) * 64)
        self.metric = (0,) * 16
        self.survivor = (0,) * 16
        self.acs_live = False
        self.dm_bits = 0
        self.dm_valid = 0

        # averages and lock
        self.err_avg = 0
        self.sig_avg = 0
        self.out_avg = 0
        self.dm_sync = 0

        # adaptation hold
        self.adapt_count = 0

        # diagnostics, not part of the design
        self.unwrapped_metric = [0] * 16
        self.metric_peak = 0
        self.flagged_updates = 0
        self.canceller_updates = 0
        self.equalizer_updates = 0

    # ------------------------------------------------------------------
    # Edge
    # ------------------------------------------------------------------

    def step(self, fe_valid, data_c, data_a, data_b, sync_in):
        nxt = {}
        self._input_stage(nxt, fe_valid, data_c, data_a, data_b, sync_in)
        self._gain_stage(nxt)
        self._phase_detector(nxt)
        self._loop_filter(nxt)
        self._delay_lines(nxt)
        self._canceller_taps(nxt)
        self._canceller_fir(nxt)
        self._cancelled_pair(nxt)
        self._equalizer(nxt)
        self._decision_stage(nxt)
        self._sign_copy(nxt)
        self._accumulators(nxt)
        self._branch_metrics(nxt)
        self._add_compare_select(nxt)
        self._detector_output(nxt)
        self._averages(nxt)
        self._lock(nxt)
        self._holds(nxt)
        self.__dict__.update(nxt)
        return self.fe_freq, self.dm_valid, self.dm_bits, self.dm_sync

    # ------------------------------------------------------------------
    # S: input register and sync bus
    # ------------------------------------------------------------------

    def _input_stage(self, nxt, fe_valid, data_c, data_a, data_b, sync_in):
        nxt["valid"] = (bool(fe_valid),) + self.valid[:-1]
        if fe_valid:
            nxt["input_pair"] = (data_c & 0xFFFF, data_a & 0xFFFF,
                                 data_b & 0xFFFF)
        nxt["sync_reg"] = sync_in & 0xFFFFFF
        nxt["wg_meta"] = (self.sync_reg >> 23) & 1
        nxt["wg"] = self.wg_meta

    # ------------------------------------------------------------------
    # S+1: gain, fill count and live flag
    # ------------------------------------------------------------------

    def _gain_stage(self, nxt):
        if not self.valid[0]:
            return
        s = self.settings
        # The history lists stand for the SRAM contents.  Appending here is
        # safe because the delay-line read of this edge ends at an older pair.
        outputs = []
        for beam, word in zip("cab", self.input_pair):
            g = s.gain[beam]
            early = sat(rnd(signed(word, 8) * g, 8), 8)
            late = sat(rnd(signed(word >> 8, 8) * g, 8), 8)
            outputs.append((early, late))
            self.history[beam].append(early)
            self.history[beam].append(late)
        nxt["gain_out"] = tuple(outputs)

        fill = {}
        live = True
        for beam in "cab":
            count = min(self.fill_count[beam] + 1, FILL_LIMIT)
            fill[beam] = count
            if count < s.delay[beam] // 2 + 2:
                live = False
        nxt["fill_count"] = fill
        nxt["gain_tag"] = (self.pair_count, live)
        nxt["pair_count"] = self.pair_count + 1

    # ------------------------------------------------------------------
    # S+2: phase detector
    # ------------------------------------------------------------------

    def _phase_detector(self, nxt):
        if not self.valid[1]:
            return
        g0, g1 = self.gain_out[0]
        gp = self.g_prev
        nxt["pd"] = (sign(g0) * gp - sign(gp) * g0
                     + sign(g1) * g0 - sign(g0) * g1)
        nxt["g_prev"] = g1

    # ------------------------------------------------------------------
    # S+3: loop filter and fe_freq
    # ------------------------------------------------------------------

    def _loop_filter(self, nxt):
        s = self.settings
        if not s.loop_en:
            nxt["integ"] = 0
            nxt["fe_freq"] = s.freq_nom
            return
        hold = self.wg or self.loop_count != 0
        if not self.valid[2] or hold:
            return
        integ = sat(self.integ + self.pd, 24)
        freq = s.freq_nom + (self.pd >> s.kp) + (integ >> s.ki)
        nxt["integ"] = integ
        nxt["fe_freq"] = min(max(freq, 0), 65535)

    # ------------------------------------------------------------------
    # S+2 .. S+9: delay lines, latency 8 for every delay
    # ------------------------------------------------------------------

    def _delay_lines(self, nxt):
        pipe = list(self.delay_pipe)
        for stage in range(len(pipe) - 1, 0, -1):
            if self.valid[stage + 1]:
                pipe[stage] = self.delay_pipe[stage - 1]
        if self.valid[1]:
            pipe[0] = self.gain_tag
        nxt["delay_pipe"] = tuple(pipe)

        if not self.valid[8]:
            return
        pair, live = self.delay_pipe[-1]
        delays = self.settings.delay
        out = [live]
        for beam in "cab":
            history = self.history[beam]
            first = 2 * pair - delays[beam]
            early = history[first] if first >= 0 else 0
            late = history[first + 1] if first + 1 >= 0 else 0
            out.append((early, late))
        nxt["delay_out"] = tuple(out)

    # ------------------------------------------------------------------
    # E0: canceller tap lines
    # ------------------------------------------------------------------

    def _canceller_taps(self, nxt):
        if not self.valid[9]:
            return
        live, xc, xa, xb = self.delay_out
        if not live:
            xc = xa = xb = (0, 0)
        nxt["tap_c"] = (xc[1], xc[0]) + self.tap_c[:-2]
        nxt["tap_a"] = (xa[1], xa[0]) + self.tap_a[:-2]
        nxt["tap_b"] = (xb[1], xb[0]) + self.tap_b[:-2]
        nxt["e0_live"] = live

    # ------------------------------------------------------------------
    # E1 .. E3: neighbor FIRs with the coefficients after E0
    # ------------------------------------------------------------------

    def _canceller_fir(self, nxt):
        pipe = list(self.canceller_pipe)
        for stage in (2, 1):
            if self.valid[10 + stage]:
                pipe[stage] = self.canceller_pipe[stage - 1]
        if self.valid[10]:
            n = self.n_taps
            results = []
            for taps, acc in ((self.tap_a, self.acc_a),
                              (self.tap_b, self.acc_b)):
                late = 0
                early = 0
                for i in range(n):
                    coef = acc[i] >> 8
                    late += coef * taps[i]
                    early += coef * taps[i + 1]
                results.append((sat(rnd(early, 9), 10), sat(rnd(late, 9), 10)))
            m = self.center_offset
            center = (self.tap_c[m + 1], self.tap_c[m])
            pipe[0] = (self.e0_live, center, results[0], results[1])
        nxt["canceller_pipe"] = tuple(pipe)

    # ------------------------------------------------------------------
    # E4: cancelled pair and equalizer tap line
    # ------------------------------------------------------------------

    def _cancelled_pair(self, nxt):
        if not self.valid[13]:
            return
        live, center, fir_a, fir_b = self.canceller_pipe[2]
        z = tuple(sat(4 * center[k] - fir_a[k] - fir_b[k], 10)
                  for k in (0, 1))
        nxt["tap_z"] = (z[1], z[0]) + self.tap_z[:-2]
        nxt["e4_z"] = z
        nxt["e4_live"] = live

    # ------------------------------------------------------------------
    # E5 .. E7: equalizer with the coefficients after E4
    # ------------------------------------------------------------------

    def _equalizer(self, nxt):
        if self.valid[16]:
            live, y, z = self.equalizer_pipe[1]
            d = (sat(rnd(y[0], 4), 6), sat(rnd(y[1], 4), 6))
            nxt["e7"] = (live, y, z, d)
        pipe = list(self.equalizer_pipe)
        if self.valid[15]:
            pipe[1] = self.equalizer_pipe[0]
        if self.valid[14]:
            taps = self.tap_z
            late = 0
            early = 0
            for j in range(EQ_TAPS):
                coef = self.acc_e[j] >> 8
                late += coef * taps[j]
                early += coef * taps[j + 1]
            y = (sat(rnd(early, 10), 10), sat(rnd(late, 10), 10))
            pipe[0] = (self.e4_live, y, self.e4_z)
        nxt["equalizer_pipe"] = tuple(pipe)

    # ------------------------------------------------------------------
    # E8: tentative decisions and error of the pair before
    # ------------------------------------------------------------------

    def _adapt_hold(self):
        s = self.settings
        return (not s.adapt_en or self.wg
                or self.adapt_count != 0
                or self.sig_avg < s.sig_thr)

    def _decision_stage(self, nxt):
        if not self.valid[17]:
            return
        live_next, y_next, z_next, _ = self.e7
        live, y, z = self.stored
        a4, a3, a2, a1 = self.decisions
        a0 = sign(y_next[0] - 32 * a2)
        b0 = sign(y_next[1] - 32 * a1)
        e_early = y[0] - 32 * (a0 + 2 * a1 + 2 * a2 + 2 * a3 + a4)
        e_late = y[1] - 32 * (b0 + 2 * a0 + 2 * a1 + 2 * a2 + a3)
        update = live and not self._adapt_hold()
        nxt["decisions"] = (a2, a1, a0, b0)
        nxt["stored"] = (live_next, y_next, z_next)
        nxt["error_stage"] = (live, (e_early, e_late), sgn(e_early),
                              sgn(e_late), update, y, z)

    # ------------------------------------------------------------------
    # E9: error signs copied beside each filter
    # ------------------------------------------------------------------

    def _sign_copy(self, nxt):
        if not self.valid[18]:
            return
        _, _, s0, s1, update, _, _ = self.error_stage
        nxt["sign_copy"] = (s0, s1, update)

    # ------------------------------------------------------------------
    # E10: coefficient accumulators
    # ------------------------------------------------------------------

    def _accumulators(self, nxt):
        s0, s1, update = self.sign_copy
        if not self.valid[19] or not update:
            return
        s = self.settings
        high = (1 << 19) - 1
        low = -(1 << 19)
        nxt["flagged_updates"] = self.flagged_updates + 1

        # A gap behind pair p+1 leaves a tap line short of the update
        # positions, so that filter drops the update.  valid[10 + k] shows
        # whether E0 loaded at the edge k + 1 edges before this one.
        if all(self.valid[10:10 + CANCELLER_RUN]):
            for name, taps in (("acc_a", self.tap_a), ("acc_b", self.tap_b)):
                acc = list(getattr(self, name))
                for i in range(self.n_taps):
                    u = s0 * taps[26 + i] + s1 * taps[25 + i]
                    moved = acc[i] + step_shift(u << 8, s.step_c)
                    acc[i] = min(max(moved, low), high)
                nxt[name] = acc
            nxt["canceller_updates"] = self.canceller_updates + 1

        if all(self.valid[14:14 + EQUALIZER_RUN]):
            acc = list(self.acc_e)
            taps = self.tap_z
            for j in range(EQ_TAPS):
                u = s0 * taps[13 + j] + s1 * taps[12 + j]
                moved = acc[j] - step_shift(u << 6, s.step_e)
                acc[j] = min(max(moved, low), high)
            nxt["acc_e"] = acc
            nxt["equalizer_updates"] = self.equalizer_updates + 1

    # ------------------------------------------------------------------
    # E8: two-step branch metrics
    # ------------------------------------------------------------------

    def _branch_metrics(self, nxt):
        if not self.valid[17]:
            return
        live, _, _, d = self.e7
        d0, d1 = d
        square = HALF_SQUARE
        metrics = tuple(square[d0 - t0] + square[d1 - t1]
                        for t0, t1 in DETECTOR_TARGETS)
        nxt["branch"] = (live, metrics)

    # ------------------------------------------------------------------
    # E9: add-compare-select with modulo metrics
    # ------------------------------------------------------------------

    def _add_compare_select(self, nxt):
        if not self.valid[18]:
            return
        live, bm = self.branch
        pm = self.metric
        surv = self.survivor
        mask = (1 << METRIC_BITS) - 1
        half = 1 << (METRIC_BITS - 1)
        keep = (1 << VITERBI_DEPTH) - 1
        new_pm = []
        new_surv = []
        choice = []
        for state in range(16):
            base = (state & 3) << 2
            index = state << 2
            best = (pm[base] + bm[index]) & mask
            best_u = 0
            for u in (1, 2, 3):
                cand = (pm[base | u] + bm[index | u]) & mask
                if ((cand - best) & mask) >= half:
                    best = cand
                    best_u = u
            new_pm.append(best)
            new_surv.append(((surv[base | best_u] << 2) | best_u) & keep)
            choice.append(best_u)
        nxt["metric"] = tuple(new_pm)
        nxt["survivor"] = tuple(new_surv)
        nxt["acs_live"] = live
        self._track_spread(nxt, bm, choice)

    def _track_spread(self, nxt, bm, choice):
        old = self.unwrapped_metric
        spread = max(old) - min(old)
        peak = spread + max(bm)
        new = [old[((state & 3) << 2) | choice[state]]
               + bm[(state << 2) | choice[state]] for state in range(16)]
        low = min(new)
        nxt["unwrapped_metric"] = [v - low for v in new]
        if peak > self.metric_peak:
            nxt["metric_peak"] = peak

    # ------------------------------------------------------------------
    # E10: detected bits
    # ------------------------------------------------------------------

    def _detector_output(self, nxt):
        if self.valid[19]:
            nxt["dm_bits"] = (self.survivor[0] >> (VITERBI_DEPTH - 2)) & 3
        nxt["dm_valid"] = int(self.valid[19] and self.acs_live)

    # ------------------------------------------------------------------
    # Averages, one edge after the error stage loads
    # ------------------------------------------------------------------

    def _averages(self, nxt):
        if not self.valid[18]:
            return
        _, e, _, _, _, y, z = self.error_stage
        for name, v in (("err_avg", e), ("sig_avg", z), ("out_avg", y)):
            avg = getattr(self, name)
            nxt[name] = avg - (avg >> 5) + abs(v[0]) + abs(v[1])

    # ------------------------------------------------------------------
    # dm_sync, every edge
    # ------------------------------------------------------------------

    def _lock(self, nxt):
        s = self.settings
        live = self.error_stage[0]
        nxt["dm_sync"] = int(live and self.err_avg < s.err_thr
                             and self.sig_avg >= s.sig_thr
                             and self.out_avg >= s.sig_thr)

    # ------------------------------------------------------------------
    # Hold counters after the write gate
    # ------------------------------------------------------------------

    def _holds(self, nxt):
        if self.wg:
            nxt["adapt_count"] = self.adapt_hold_load
            nxt["loop_count"] = LOOP_HOLD_CYCLES
            return
        if self.valid[1] and self.adapt_count:
            nxt["adapt_count"] = self.adapt_count - 1
        if self.loop_count:
            nxt["loop_count"] = self.loop_count - 1

    # ------------------------------------------------------------------
    # Read-back
    # ------------------------------------------------------------------

    def coefficients(self):
        return ([a >> 8 for a in self.acc_a], [b >> 8 for b in self.acc_b],
                [e >> 8 for e in self.acc_e])
