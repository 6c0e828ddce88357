# ============================================================================
# prx_model.py : PRX reference model at the element level
# ============================================================================
import os
import re

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PKG_PATH = os.path.join(REPO, "rtl", "lib", "prx_pkg.sv")


# ----------------------------------------------------------------------------
# Interpolator tap count from the RTL package
# ----------------------------------------------------------------------------
def read_taps(path=PKG_PATH):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"localparam\s+(?:int\s+(?:unsigned\s+)?)?TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError("TAPS not found in %s" % path)
    taps = int(match.group(1))
    if not 3 <= taps <= 5:
        raise RuntimeError("TAPS = %d is outside 3 to 5" % taps)
    return taps


TAPS = read_taps()

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
ANTENNAS = 4
SUBBANDS = 4
PRBS = 51
PILOTS = 306
SUBCARRIERS = 612
SYMBOLS = 14
PILOT_LEN = 2448
DATA_LEN = 31824
PILOT = 1
DATA = 0

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
REG_ID = 0x0000
REG_CFG_PROFILE = 0x0004
REG_CFG_SLOT = 0x0008
REG_CFG_STATE = 0x000C
REG_STATUS = 0x0100
REG_BIST_CTRL = 0x0104
REG_BIST_STATUS = 0x0108
REG_SLOT_COUNT = 0x010C
WIENER_BASE = 0x1000
WIENER_END = 0x2000
USER_BASE = 0x2000
USER_END = 0x2400

ID_VALUE = 0x50525801
CFG_PROFILE_RESET = 0x00000000
CFG_SLOT_RESET = (10 << 8) | (11 << 4) | 2

SEQ_ERR = 1
FRAME_ERR = 2
LBT_ERR = 4

# Hazard window, in accepted elements, for writes that land during traffic.
MARGIN = 512

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Integer functions
# ----------------------------------------------------------------------------
def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if x < low:
        return low
    if x > high:
        return high
    return x


def usat(x, n):
    high = (1 << n) - 1
    if x < 0:
        return 0
    if x > high:
        return high
    return x


def rsh(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def floor2(x):
    return x >> 1


def blen(x):
    return x.bit_length()


def recip(x):
    if x < 1:
        raise ValueError("recip of %d" % x)
    n = x.bit_length() - 1
    if n <= 15:
        xn = x << (15 - n)
    else:
        xn = x >> (n - 15)
    return (1 << 31) // xn, n


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ----------------------------------------------------------------------------
# LS estimate
# ----------------------------------------------------------------------------
def ls_wide(y, sign):
    """The LS estimate before saturation. y: four (I, Q); sign: tag bits, u0
    in bit 0 (I), u1 in bit 1 (Q)."""
    s_i = 1 - 2 * (sign & 1)
    s_q = 1 - 2 * ((sign >> 1) & 1)
    return [(floor2(s_i * yi + s_q * yq), floor2(s_i * yq - s_q * yi)) for yi, yq in y]


def ls(y, sign):
    """y: four (I, Q); sign: tag bits, u0 in bit 0 (I), u1 in bit 1 (Q)."""
    return [(sat(h_i, 16), sat(h_q, 16)) for h_i, h_q in ls_wide(y, sign)]


# ----------------------------------------------------------------------------
# Wiener pass
# ----------------------------------------------------------------------------
def window_start(q, taps=None):
    taps = TAPS if taps is None else taps
    return min(max(q - (taps - 1) // 2, 0), 6 - taps)


def smooth(grid, coef, b, d, q, taps=None):
    """Smoothed channel of pilot q of PRB b, DMRS symbol d: four (I, Q)."""
    taps = TAPS if taps is None else taps
    base = PILOTS * d + 6 * b + window_start(q, taps)
    taps_q = coef[q]
    out = []
    for a in range(ANTENNAS):
        acc_i = 0
        acc_q = 0
        for t in range(taps):
            h_i, h_q = grid[base + t][a]
            c_i, c_q = taps_q[t]
            acc_i += c_i * h_i - c_q * h_q
            acc_q += c_i * h_q + c_q * h_i
        out.append((sat(rsh(acc_i, 10), 16), sat(rsh(acc_q, 10), 16)))
    return out


def prb_pass(grid, coef, cov_shift, b, taps=None, trace=None):
    """Covariance (16 values) and mean channel (four (I, Q)) of PRB b."""
    taps = TAPS if taps is None else taps
    s_re = [0] * 10
    s_im = [0] * 10
    diag = [0] * 4
    m_i = [0] * 4
    m_q = [0] * 4
    for d in (0, 1):
        for q in range(6):
            h_s = smooth(grid, coef, b, d, q, taps)
            own = grid[PILOTS * d + 6 * b + q]
            r = [(sat(own[a][0] - h_s[a][0], 16), sat(own[a][1] - h_s[a][1], 16))
                 for a in range(ANTENNAS)]
            for a in range(ANTENNAS):
                diag[a] += r[a][0] * r[a][0] + r[a][1] * r[a][1]
                m_i[a] += h_s[a][0]
                m_q[a] += h_s[a][1]
            for p, (a, c) in enumerate(PAIRS):
                s_re[p] += r[a][0] * r[c][0] + r[a][1] * r[c][1]
                s_im[p] += r[a][1] * r[c][0] - r[a][0] * r[c][1]
    wide = [rsh(diag[a], cov_shift) for a in range(ANTENNAS)]
    for p in range(len(PAIRS)):
        wide.append(rsh(s_re[p], cov_shift))
        wide.append(rsh(s_im[p], cov_shift))
    cov = [sat(value, 16) for value in wide]
    if trace is not None and cov != wide:
        trace["C"] = trace.get("C", 0) + 1
    mean = [(sat(rsh(m_i[a] * 2731, 15), 16), sat(rsh(m_q[a] * 2731, 15), 16))
            for a in range(ANTENNAS)]
    return cov, mean


def wiener_pass(grid, coef, cov_shift, taps=None, trace=None):
    """grid: 612 words of four (I, Q); coef: six lists of TAPS (Re, Im).

    Returns (covariances, mean channels), one entry per PRB.
    """
    covs = []
    means = []
    for b in range(PRBS):
        cov, mean = prb_pass(grid, coef, cov_shift, b, taps, trace)
        covs.append(cov)
        means.append(mean)
    return covs, means


# ----------------------------------------------------------------------------
# Weight solve
# ----------------------------------------------------------------------------
def sinr_code(gain, shift):
    """Floating-point SINR code of gain / 2^shift, in sixteenths."""
    value = gain >> shift if shift >= 0 else gain << -shift
    if value < 256:
        return value
    exponent = blen(value) - 8
    if exponent > 15:
        return 4095
    return 256 * exponent + (value >> exponent)


def solve(C, h, cov_shift, trace=None):
    """C: 16 covariance values; h: four (I, Q); cov_shift: the COV_SHIFT
    that scaled C. Returns (W, E, SINR).

    trace, when a dict, counts the solves in which each step saturated.
    """
    hits = set()

    def sat_t(x, n, key):
        y = sat(x, n)
        if y != x:
            hits.add(key)
        return y

    # normalize A
    dmax = max(C[0:4])
    n_a = 14 if dmax <= 0 else max(0, 15 - blen(dmax))
    A = [[None] * 4 for _ in range(4)]
    for i in range(4):
        A[i][i] = (sat_t(C[i] * (1 << n_a), 20, "A") + (1 << (n_a + 2)), 0)
    for p, (i, k) in enumerate(PAIRS):
        A[i][k] = (sat_t(C[4 + 2 * p] * (1 << n_a), 20, "A"),
                   sat_t(C[5 + 2 * p] * (1 << n_a), 20, "A"))

    # normalize h
    h_max = max(max(abs(hi), abs(hq)) for hi, hq in h)
    n_h = 14 if h_max == 0 else min(14, max(0, 15 - blen(h_max)))
    b0 = [(sat_t(hi * (1 << n_h), 16, "b0"), sat_t(hq * (1 << n_h), 16, "b0")) for hi, hq in h]
    b = [(rsh(bi, 5), rsh(bq, 5)) for bi, bq in b0]

    # eliminate
    recips = []
    for j in range(4):
        piv = max(A[j][j][0], 1)
        q_j, n_j = recip(piv)
        recips.append((q_j, n_j))
        for i in range(j + 1, 4):
            a_re, a_im = A[j][i]
            f = (sat_t(rsh(a_re * q_j, n_j), 26, "f"), sat_t(rsh(-a_im * q_j, n_j), 26, "f"))
            for k in range(i, 4):
                p_re, p_im = cmul(f, A[j][k])
                A[i][k] = (sat_t(A[i][k][0] - rsh(p_re, 16), 20, "A"),
                           sat_t(A[i][k][1] - rsh(p_im, 16), 20, "A"))
            A[i][i] = (A[i][i][0], 0)
            p_re, p_im = cmul(f, b[j])
            b[i] = (sat_t(b[i][0] - rsh(p_re, 16), 20, "b"), sat_t(b[i][1] - rsh(p_im, 16), 20, "b"))

    # back-substitute
    u = [None] * 4
    for i in (3, 2, 1, 0):
        s_re, s_im = b[i]
        for k in range(i + 1, 4):
            p_re, p_im = cmul(A[i][k], u[k])
            s_re = sat_t(s_re - rsh(p_re, 16), 30, "s")
            s_im = sat_t(s_im - rsh(p_im, 16), 30, "s")
        q_i, n_i = recips[i]
        u[i] = (sat_t(rsh(s_re * q_i, n_i), 30, "u"), sat_t(rsh(s_im * q_i, n_i), 30, "u"))

    # gain
    g = sum(b0[a][0] * u[a][0] + b0[a][1] * u[a][1] for a in range(4))
    g = max(g, 1)

    # weights, shifted further where the largest part of u needs it
    q_g, n_g = recip(g)
    e = n_g - 10
    n_u = max(blen(v if v >= 0 else -v - 1) for pair in u for v in pair)
    extra = min(14 - n_h, max(0, n_u + 4 - e))
    shift = e + extra
    W = []
    for u_re, u_im in u:
        if shift > 0:
            W.append((sat_t(rsh(u_re * q_g, shift), 14, "W"), sat_t(rsh(u_im * q_g, shift), 14, "W")))
        else:
            W.append((sat_t(u_re * q_g * (1 << -shift), 14, "W"), sat_t(u_im * q_g * (1 << -shift), 14, "W")))

    # SINR
    sinr = sinr_code(21 * g, 10 + 2 * n_h + cov_shift - n_a)
    if trace is not None:
        for key in hits:
            trace[key] = trace.get(key, 0) + 1
    return W, n_h + extra, sinr


# ----------------------------------------------------------------------------
# Equalization
# ----------------------------------------------------------------------------
def equalize(W, E, y):
    """W: four (I, Q) weights; E: weight exponent; y: four (I, Q). Returns (I, Q)."""
    acc_i = 0
    acc_q = 0
    for (w_i, w_q), (y_i, y_q) in zip(W, y):
        acc_i += w_i * y_i + w_q * y_q
        acc_q += w_i * y_q - w_q * y_i
    shift = 14 - E
    return sat(rsh(acc_i, shift), 16), sat(rsh(acc_q, shift), 16)


# ----------------------------------------------------------------------------
# Word packers
# ----------------------------------------------------------------------------
def pack_element(y):
    """Four (I, Q) to a 128-bit element, grid word or mean channel word."""
    word = 0
    for a, (i, q) in enumerate(y):
        word |= ((i & MASK16) | ((q & MASK16) << 16)) << (32 * a)
    return word


def unpack_element(word):
    out = []
    for a in range(ANTENNAS):
        i = (word >> (32 * a)) & MASK16
        q = (word >> (32 * a + 16)) & MASK16
        out.append((i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q))
    return out


pack_grid = pack_element
unpack_grid = unpack_element


def pack_cov(C):
    word = 0
    for i, value in enumerate(C):
        word |= (value & MASK16) << (16 * i)
    return word


def unpack_cov(word):
    return [signed(word >> (16 * i), 16) for i in range(16)]


def pack_weight(W, E, sinr):
    """One PRB of a weight word: 128 bits."""
    word = 0
    for a, (w_i, w_q) in enumerate(W):
        word |= (w_i & 0x3FFF) << (28 * a)
        word |= (w_q & 0x3FFF) << (28 * a + 14)
    word |= (E & 0xF) << 112
    word |= (sinr & 0xFFF) << 116
    return word


def unpack_weight(word):
    W = [(signed(word >> (28 * a), 14), signed(word >> (28 * a + 14), 14)) for a in range(ANTENNAS)]
    return W, (word >> 112) & 0xF, (word >> 116) & 0xFFF


def pack_weight_word(even, odd):
    """even, odd: (W, E, SINR) of PRBs 2m and 2m+1. Returns the 256-bit word."""
    return pack_weight(*even) | (pack_weight(*odd) << 128)


def unpack_weight_word(word):
    return unpack_weight(word & ((1 << 128) - 1)), unpack_weight(word >> 128)


def weight_address(parity, b):
    return 32 * parity + b // 2


def pack_wiener(taps_q):
    """TAPS (Re, Im) 12-bit taps to the 128-bit pair {table 1, table 0}."""
    word = 0
    for t, (c_re, c_im) in enumerate(taps_q):
        word |= ((c_re & 0xFFF) | ((c_im & 0xFFF) << 12)) << (24 * t)
    return word


def unpack_wiener(word, taps=None):
    taps = TAPS if taps is None else taps
    return [(signed(word >> (24 * t), 12), signed(word >> (24 * t + 12), 12)) for t in range(taps)]


def wiener_words(word):
    """AHB words 0 to 3 of a Wiener entry: table 0 low, high, table 1 low, high."""
    return [(word >> (32 * w)) & MASK32 for w in range(4)]


def wiener_address(entry, word):
    return WIENER_BASE + 16 * entry + 4 * word


def user_address(entry, word=0):
    return USER_BASE + 8 * entry + 4 * word


def user_entry(sector, band, interlace):
    return 32 * sector + 8 * band + interlace


def pack_result(i, q, sinr, band, sector, user, symbol, ref, erased):
    return ((i & MASK16) | ((q & MASK16) << 16) | ((sinr & 0xFFF) << 32) | ((band & 3) << 44)
            | ((sector & 3) << 46) | ((user & 0xFF) << 48) | ((symbol & 0xF) << 56)
            | ((ref & 1) << 62) | ((erased & 1) << 63))


def unpack_result(word):
    return {
        "i": signed(word, 16),
        "q": signed(word >> 16, 16),
        "sinr": (word >> 32) & 0xFFF,
        "band": (word >> 44) & 3,
        "sector": (word >> 46) & 3,
        "user": (word >> 48) & 0xFF,
        "symbol": (word >> 56) & 0xF,
        "ref": (word >> 62) & 1,
        "erased": (word >> 63) & 1,
    }


def pack_tag(pilot, dsym, index, prb, parity, erased, sign, last):
    """Partition in_tag, 24 bits."""
    return ((pilot & 1) | ((dsym & 1) << 1) | ((index & 0x1FF) << 2) | ((prb & 0x3F) << 11)
            | ((parity & 1) << 17) | ((erased & 1) << 18) | ((sign & 3) << 19) | ((last & 1) << 21))


def pack_tuser(sign=0, kind=0, sector=0):
    return (sign & 3) | ((kind & 1) << 2) | ((sector & 3) << 4)


# ----------------------------------------------------------------------------
# DATA period layout
# ----------------------------------------------------------------------------
_layouts = {}


def data_layout(dmrs0, dmrs1):
    """(symbol, subcarrier) of each per-subband index of a DATA period."""
    key = (dmrs0, dmrs1)
    if key not in _layouts:
        symbols = []
        carriers = []
        for symbol in range(SYMBOLS):
            if symbol in key:
                subcarriers = range(1, SUBCARRIERS, 2)
            else:
                subcarriers = range(SUBCARRIERS)
            for sc in subcarriers:
                symbols.append(symbol)
                carriers.append(sc)
        if 4 * len(symbols) != DATA_LEN:
            raise ModelError("DMRS0 %d and DMRS1 %d give no valid DATA period" % key)
        _layouts[key] = (symbols, carriers)
    return _layouts[key]


def slot_fields(cfg_slot):
    return cfg_slot & 0xF, (cfg_slot >> 4) & 0xF, (cfg_slot >> 8) & 0xF


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------
class Context:
    def __init__(self, sector, parity, fail, dmrs, cov_shift):
        self.sector = sector
        self.parity = parity
        self.fail = fail
        self.dmrs = dmrs
        self.cov_shift = cov_shift
        self.grid = [[None] * SUBCARRIERS for _ in range(SUBBANDS)]
        self.cov = [None] * SUBBANDS
        self.mean = [None] * SUBBANDS
        self.weights = [None] * SUBBANDS


class PrxModel:
    """Whole block: tables, fabric registers and the core, element by element."""

    def __init__(self, taps=None):
        self.taps = TAPS if taps is None else taps
        self.wiener = {}
        self.user = {}
        self.fabric = {REG_CFG_PROFILE: CFG_PROFILE_RESET, REG_CFG_SLOT: CFG_SLOT_RESET}
        self.now = 0
        self.write_time = {}
        self.coef_busy = None
        self.trace = {}
        self.reset_core()

    # resets
    def reset_core(self):
        self.core_cfg = dict(self.fabric)
        self.cfg_time = None
        self.contexts = []
        self.next_parity = 0
        self.lbt = []
        self.status = 0
        self.slot_count = 0
        self.pos = 0
        self.kind = None
        self.length = 0
        self.ctx = None
        self.layout = None
        self.coef = None
        self.coef_busy = None
        self.periods = {PILOT: 0, DATA: 0}

    def reset_fabric(self):
        self.fabric = {REG_CFG_PROFILE: CFG_PROFILE_RESET, REG_CFG_SLOT: CFG_SLOT_RESET}

    def load_lbt(self, outcomes):
        """Outcomes (sector, fail) in the order of the PILOT periods."""
        self.lbt = list(outcomes)

    # AHB
    def ahb_write(self, addr, data, settled=False, undefined=False):
        """One 32-bit write. settled: done before any element of the segment.

        undefined: the write is caught by a core reset, so a table entry it
        touches is unknown afterwards. A table write that leaves the word as it
        was is no hazard to the datapath. Returns "OKAY" or "ERROR".
        """
        data &= MASK32
        when = None if settled else self.now
        if addr in (REG_CFG_PROFILE, REG_CFG_SLOT):
            self.fabric[addr] = data
            self.core_cfg[addr] = data
            self.cfg_time = when
            return "OKAY"
        if addr == REG_STATUS:
            self.status &= ~data
            return "OKAY"
        if addr == REG_BIST_CTRL:
            return "OKAY"
        if WIENER_BASE <= addr < WIENER_END and addr & 3 == 0:
            entry = (addr - WIENER_BASE) >> 4
            word = (addr >> 2) & 3
            words = self.wiener.setdefault(entry, [None] * 4)
            if words[word] != data:
                self._check_wiener_write(entry)
                self.write_time[("w", entry)] = when
            words[word] = data
            if undefined:
                del self.wiener[entry]
            return "OKAY"
        if USER_BASE <= addr < USER_END and addr & 3 == 0:
            entry = (addr - USER_BASE) >> 3
            word = (addr >> 2) & 1
            words = self.user.setdefault(entry, [None] * 2)
            if words[word] != data:
                self.write_time[("u", entry)] = when
            words[word] = data
            if undefined:
                del self.user[entry]
            return "OKAY"
        return "ERROR"

    def ahb_read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr in (REG_CFG_PROFILE, REG_CFG_SLOT):
            return self.fabric[addr]
        if addr == REG_CFG_STATE:
            return 2
        if addr == REG_STATUS:
            return self.status
        if addr == REG_SLOT_COUNT:
            return self.slot_count & MASK16
        if WIENER_BASE <= addr < WIENER_END:
            words = self.wiener.get((addr - WIENER_BASE) >> 4)
            return None if words is None else words[(addr >> 2) & 3]
        if USER_BASE <= addr < USER_END:
            words = self.user.get((addr - USER_BASE) >> 3)
            return None if words is None else words[(addr >> 2) & 1]
        return None

    # hazards of writes during traffic
    def _recent(self, key):
        when = self.write_time.get(key)
        return when is not None and self.now - when < MARGIN

    def _check_wiener_write(self, entry):
        busy = self.coef_busy
        if busy is None or entry not in busy[0]:
            return
        if busy[1] is None or self.now <= busy[1]:
            raise ModelError("Wiener entry %d written while a pass may read it" % entry)

    def _user_id(self, sector, band, prb):
        entry = user_entry(sector, band, prb % 5)
        words = self.user.get(entry)
        if words is None or words[0] is None:
            raise ModelError("user entry %d read before it was written" % entry)
        if self._recent(("u", entry)):
            raise ModelError("user entry %d read within %d elements of a write" % (entry, MARGIN))
        return words[0] & 0xFF

    def _coefficients(self, profile):
        coef = []
        entries = set()
        for q in range(6):
            entry = 32 * profile + q
            if entry > 255:
                raise ModelError("profile %d is outside the Wiener table" % profile)
            words = self.wiener.get(entry)
            if words is None or None in words:
                raise ModelError("Wiener entry %d read before it was written" % entry)
            if self._recent(("w", entry)):
                raise ModelError("Wiener entry %d read within %d elements of a write" % (entry, MARGIN))
            value = sum(w << (32 * k) for k, w in enumerate(words))
            coef.append(unpack_wiener(value, self.taps))
            entries.add(entry)
        return coef, entries

    # periods
    def _start_period(self, tuser):
        if self.cfg_time is not None and self.now - self.cfg_time < MARGIN:
            raise ModelError("configuration written within %d elements of a period start" % MARGIN)
        work = dict(self.core_cfg)
        dmrs0, dmrs1, cov_shift = slot_fields(work[REG_CFG_SLOT])
        outstanding = len(self.contexts)
        bit = (tuser >> 2) & 1
        if outstanding == 0:
            kind = PILOT
        elif outstanding == 2:
            kind = DATA
        else:
            kind = bit
        if bit != kind:
            self.status |= SEQ_ERR
        self.kind = kind
        if kind == PILOT:
            sector = (tuser >> 4) & 3
            if not self.lbt:
                raise ModelError("PILOT period with no LBT outcome left")
            lbt_sector, fail = self.lbt.pop(0)
            if lbt_sector != sector:
                self.status |= LBT_ERR
            ctx = Context(sector, self.next_parity, fail & 0xF, (dmrs0, dmrs1), cov_shift)
            self.next_parity ^= 1
            self.contexts.append(ctx)
            profile = (work[REG_CFG_PROFILE] >> (8 * sector)) & 0x1F
            self.coef, entries = self._coefficients(profile)
            self.coef_busy = (entries, None)
            self.ctx = ctx
            self.length = PILOT_LEN
        else:
            self.ctx = self.contexts[0]
            self.layout = data_layout(dmrs0, dmrs1)
            self.length = DATA_LEN
        self.periods[kind] += 1

    def _end_period(self):
        ctx = self.ctx
        if self.kind == PILOT:
            self.coef_busy = (self.coef_busy[0], self.now + MARGIN)
            for s in range(SUBBANDS):
                if (ctx.fail >> s) & 1:
                    continue
                covs, means = wiener_pass(ctx.grid[s], self.coef, ctx.cov_shift, self.taps, self.trace)
                ctx.cov[s] = covs
                ctx.mean[s] = means
                ctx.weights[s] = [solve(covs[b], means[b], ctx.cov_shift, self.trace) for b in range(PRBS)]
        else:
            self.contexts.pop(0)
            self.slot_count += 1
        self.pos = 0

    def push(self, tdata, tuser, tlast=0):
        """One ingress element. Returns (m_axis_tdata, m_axis_tuser, m_axis_tlast)."""
        if self.pos == 0:
            self._start_period(tuser)
        n = self.pos
        band = n & 3
        index = n >> 2
        ctx = self.ctx
        erased = (ctx.fail >> band) & 1
        out_i = 0
        out_q = 0
        sinr = 0
        if self.kind == PILOT:
            d = index // PILOTS
            prb = (index - PILOTS * d) // 6
            symbol = ctx.dmrs[d]
            ref = 1
            if not erased:
                ctx.grid[band][index] = ls(unpack_element(tdata), tuser & 3)
        else:
            symbol = self.layout[0][index]
            prb = self.layout[1][index] // 12
            ref = 0
            if not erased:
                W, E, sinr = ctx.weights[band][prb]
                out_i, out_q = equalize(W, E, unpack_element(tdata))
        user = self._user_id(ctx.sector, band, prb)
        last = n == self.length - 1
        if tlast and not last:
            self.status |= FRAME_ERR
        word = pack_result(out_i, out_q, sinr, band, ctx.sector, user, symbol, ref, erased)
        self.now += 1
        self.pos = n + 1
        if self.pos == self.length:
            self._end_period()
        return word, int(n == 0), int(last)
