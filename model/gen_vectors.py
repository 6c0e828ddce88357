#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : test vectors for the PRX testbench
# ============================================================================
import argparse
import os
import re
import sys
import time
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prx_model as pm  # noqa: E402

SPACING = 30e3
CARRIERS = pm.SUBBANDS * pm.SUBCARRIERS
RMS = 2048.0
END_NONE = 0
END_CORE = 1
END_FABRIC = 2
END_IDLE = 3
BEFORE = 0xFFFFFFFF
RESET_CYCLES = 16
BIST_PASS = 0x002
BIST_FAIL_64X256 = 0x0F6

# ----------------------------------------------------------------------------
# Sectors and Wiener profiles
# ----------------------------------------------------------------------------
# delay spread (s), SNR (dB), signal to interference (dB), Wiener profile
SECTORS = [
    (100e-9, 20.0, 10.0, 1),
    (300e-9, 15.0, 12.0, 2),
    (50e-9, 25.0, 8.0, 3),
    (200e-9, 18.0, 10.0, 4),
]

# profile: (delay spread, SINR) that its coefficients are designed for
PROFILES = {
    1: (100e-9, 9.6),
    2: (300e-9, 10.5),
    3: (50e-9, 7.8),
    4: (200e-9, 9.3),
    5: (1000e-9, 5.0),
    6: (600e-9, 3.0),
}

COV_SHIFT = 10
SATURATING_SHIFT = 9
WEAK_RMS = 256.0
BURST = 28000
BURST_SHIFT = 15
CFG_PROFILE = sum(SECTORS[s][3] << (8 * s) for s in range(4))


def cfg_slot(dmrs0=2, dmrs1=11, cov_shift=COV_SHIFT):
    return (dmrs0 & 0xF) | ((dmrs1 & 0xF) << 4) | ((cov_shift & 0xF) << 8)


def user_id(sector, band, interlace, offset=0):
    return (1 + 20 * sector + 5 * band + interlace + offset) & 0xFF


def correlation(delta_k, delay):
    return 1.0 / (1.0 + 2j * np.pi * delta_k * SPACING * delay)


def wiener_design(delay, sinr_db, taps):
    """LMMSE smoothing taps of each pilot position q, as floats."""
    noise = 10.0 ** (-sinr_db / 10.0)
    coef = []
    for q in range(6):
        start = pm.window_start(q, taps)
        pos = np.arange(start, start + taps)
        R = correlation(2 * (pos[:, None] - pos[None, :]), delay) + noise * np.eye(taps)
        r = correlation(2 * (q - pos), delay)
        coef.append(np.linalg.solve(R.T, r))
    return coef


def wiener_quantize(coef):
    out = []
    for row in coef:
        taps = []
        for c in row:
            re_ = int(np.clip(np.round(c.real * 1024), -2048, 2047))
            im_ = int(np.clip(np.round(c.imag * 1024), -2048, 2047))
            taps.append((re_, im_))
        out.append(taps)
    return out


def coefficient_writes(profile, coef):
    """AHB writes of the six entries of one profile."""
    writes = []
    for q in range(6):
        entry = 32 * profile + q
        for w, value in enumerate(pm.wiener_words(pm.pack_wiener(coef[q]))):
            writes.append((pm.wiener_address(entry, w), value))
    return writes


def profile_entries(profile, taps, design=None):
    delay, sinr_db = PROFILES[profile] if design is None else design
    return coefficient_writes(profile, wiener_quantize(wiener_design(delay, sinr_db, taps)))


def averaging_profile(taps):
    """Equal real taps summing to 1.0 at every q: 342, 341, 341 for three."""
    row = [(1024 // taps + int(t < 1024 % taps), 0) for t in range(taps)]
    return [row] * 6


def unsmoothed_profile(taps):
    """1.0 on the pilot's own tap, 0 on the others."""
    return [[(1024 if t == q - pm.window_start(q, taps) else 0, 0) for t in range(taps)] for q in range(6)]


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
FLAT_AMPLITUDE = 3000.0
FLAT_GAIN = (0.4, 1.0)
FULL_SCALE = 32768.0
FULL_SCALE_NOISE = 1000.0

def multipath(rng, delay, paths=6):
    delays = np.arange(paths) * 0.7 * delay
    power = np.exp(-delays / delay)
    power /= power.sum()
    gains = (rng.standard_normal((pm.ANTENNAS, paths)) + 1j * rng.standard_normal((pm.ANTENNAS, paths)))
    gains *= np.sqrt(power / 2.0)
    k = np.arange(CARRIERS)
    phase = np.exp(-2j * np.pi * SPACING * np.outer(delays, k))
    return (gains[:, :, None] * phase[None, :, :]).sum(axis=1)


class SlotChannel:
    def __init__(self, rng, sector, rms=RMS):
        delay, snr_db, sir_db, _ = SECTORS[sector]
        self.sector = sector
        self.rng = rng
        self.h = multipath(rng, delay)
        self.g = multipath(rng, 150e-9) * np.sqrt(10.0 ** (-sir_db / 10.0))
        self.noise = np.sqrt(2.0 * 10.0 ** (-snr_db / 10.0))
        total = 1.0 + 10.0 ** (-sir_db / 10.0) + 10.0 ** (-snr_db / 10.0)
        self.scale = rms / np.sqrt(total)

    def receive(self, carrier, symbols):
        """Received elements (N x 4 antennas x I/Q, int) for the given transmissions."""
        rng = self.rng
        count = len(carrier)
        z = ((1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count)))
        w = (rng.standard_normal((pm.ANTENNAS, count)) + 1j * rng.standard_normal((pm.ANTENNAS, count)))
        y = self.h[:, carrier] * symbols + self.g[:, carrier] * z + self.noise / np.sqrt(2.0) * w
        y *= self.scale
        y_i = np.clip(np.round(y.real), -32768, 32767).astype(np.int64)
        y_q = np.clip(np.round(y.imag), -32768, 32767).astype(np.int64)
        return y_i, y_q


class FlatChannel:
    """Flat gain per antenna and subband, white noise and an optional
    interferer on a fixed spatial signature. Noise and interferer are rms
    per axis, in LSB. ramp turns the phase of every gain by that many
    radians across each subband."""

    def __init__(self, rng, noise, interferer=0.0, ramp=0.0):
        self.rng = rng
        gain = rng.uniform(FLAT_GAIN[0], FLAT_GAIN[1], (pm.ANTENNAS, pm.SUBBANDS))
        phase = rng.uniform(0.0, 2.0 * np.pi, (pm.ANTENNAS, pm.SUBBANDS))
        self.h = FLAT_AMPLITUDE * gain * np.exp(1j * phase)
        signature = np.exp(2j * np.pi * rng.uniform(0.0, 1.0, pm.ANTENNAS))
        self.signature = np.repeat(signature[:, None], pm.SUBBANDS, axis=1)
        self.noise = noise
        self.interferer = interferer
        self.ramp = ramp

    def align(self, band, spread):
        """Puts the interferer in one subband alone, on the user's channel
        there plus a random vector of spread times its norm, scaled to an rms
        magnitude of 1 per antenna."""
        user = self.h[:, band]
        offset = self.rng.standard_normal(pm.ANTENNAS) + 1j * self.rng.standard_normal(pm.ANTENNAS)
        signature = user + spread * np.linalg.norm(user) / np.linalg.norm(offset) * offset
        self.signature = np.zeros((pm.ANTENNAS, pm.SUBBANDS), dtype=complex)
        self.signature[:, band] = signature / np.sqrt(np.mean(np.abs(signature) ** 2))
        return self

    def receive(self, carrier, symbols):
        rng = self.rng
        count = len(carrier)
        band = np.asarray(carrier) // pm.SUBCARRIERS
        y = self.h[:, band] * symbols
        if self.ramp:
            tone = np.asarray(carrier) % pm.SUBCARRIERS
            y = y * np.exp(1j * self.ramp * tone / (pm.SUBCARRIERS - 1))
        if self.interferer:
            z = self.interferer * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
            y = y + self.signature[:, band] * z
        w = rng.standard_normal((pm.ANTENNAS, count)) + 1j * rng.standard_normal((pm.ANTENNAS, count))
        y = y + self.noise * w
        y_i = np.clip(np.round(y.real), -32768, 32767).astype(np.int64)
        y_q = np.clip(np.round(y.imag), -32768, 32767).astype(np.int64)
        return y_i, y_q


def full_scale_channel(rng, noise=FULL_SCALE_NOISE):
    """A flat channel of 1.0 (32768 LSB) on every subband, real on antennas 0
    and 2 and imaginary on 1 and 3, clipped to the 16-bit range. A pilot of
    sign 3 on antennas 0 and 2, and one of sign 1 on antennas 1 and 3, is
    sent to -32768 - 32768j, half an LSB beyond the negative rail of each
    axis, so noise clips both axes in about a quarter of them: (-32768,
    -32768) with sI = -1, the one input whose LS estimate, +32768, leaves
    the 16-bit range, in I on antennas 0 and 2 and in Q on 1 and 3."""
    channel = FlatChannel(rng, noise)
    channel.h = FULL_SCALE * np.array([1.0, 1.0j, 1.0, 1.0j])[:, None] * np.ones((1, pm.SUBBANDS))
    return channel


def pack_elements(y_i, y_q):
    low = np.zeros(y_i.shape[1], dtype=np.uint64)
    high = np.zeros(y_i.shape[1], dtype=np.uint64)
    for a in range(pm.ANTENNAS):
        pair = ((y_i[a] & 0xFFFF) | ((y_q[a] & 0xFFFF) << 16)).astype(np.uint64)
        if a < 2:
            low |= pair << np.uint64(32 * a)
        else:
            high |= pair << np.uint64(32 * (a - 2))
    return [(h << 64) | l for h, l in zip(high.tolist(), low.tolist())]


# ----------------------------------------------------------------------------
# Case building
# ----------------------------------------------------------------------------
class Segment:
    def __init__(self):
        self.tdata = []
        self.tuser = []
        self.tlast = []
        self.truth = []
        self.place = []
        self.cfg = []
        self.lbt = []
        self.end = END_NONE
        self.reset_after = 0
        self.reset_cycles = 0
        self.bist = 0
        self.judged = None

    def __len__(self):
        return len(self.tdata)


class Case:
    def __init__(self, name, taps):
        self.name = name
        self.taps = taps
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))
        self.segments = [Segment()]
        self.slot = cfg_slot()
        self.next_slot = None
        self.channels = {}

    @property
    def seg(self):
        return self.segments[-1]

    def _write(self, element, addr, data, undefined=False):
        self.seg.cfg.append((element, addr, data & pm.MASK32, undefined))
        if addr == pm.REG_CFG_SLOT:
            if element == BEFORE:
                self.slot = data
            else:
                self.next_slot = data

    def write(self, addr, data):
        """A write after the last element so far, or before the first."""
        self._write(len(self.seg) - 1 if len(self.seg) else BEFORE, addr, data)

    def setup(self, slot=None, profile=CFG_PROFILE, profiles=(1, 2, 3, 4)):
        for sector in range(4):
            for band in range(pm.SUBBANDS):
                for interlace in range(5):
                    entry = pm.user_entry(sector, band, interlace)
                    self.write(pm.user_address(entry), user_id(sector, band, interlace))
        for p in profiles:
            for addr, value in profile_entries(p, self.taps):
                self.write(addr, value)
        self.write(pm.REG_CFG_PROFILE, profile)
        self.write(pm.REG_CFG_SLOT, cfg_slot() if slot is None else slot)

    def _period_start(self):
        if self.next_slot is not None:
            self.slot = self.next_slot
            self.next_slot = None
        return len(self.seg)

    def _append(self, tdata, tuser, tlast, truth, place, writes, start):
        seg = self.seg
        seg.tdata.extend(tdata)
        seg.tuser.extend(tuser)
        seg.tlast.extend(tlast)
        seg.truth.append(truth)
        seg.place.append(place)
        for offset, addr, data in writes:
            if offset >= len(tdata):
                raise ValueError("write beyond the period")
            self._write(start + offset, addr, data)

    def pilot(self, key, sector, fail=0, lbt_sector=None, kind=1, writes=(), rms=RMS, burst=(), channel=None):
        start = self._period_start()
        self.channels[key] = SlotChannel(self.rng, sector, rms) if channel is None else channel
        channel = self.channels[key]
        n = np.arange(pm.PILOT_LEN)
        band = n & 3
        index = n >> 2
        carrier = pm.SUBCARRIERS * band + 2 * (index % pm.PILOTS)
        sign = self.rng.integers(0, 4, pm.PILOT_LEN)
        x = (1 - 2 * (sign & 1)) + 1j * (1 - 2 * (sign >> 1))
        y_i, y_q = channel.receive(carrier, x)
        for a in burst:
            self._burst(y_i[a], y_q[a], x)
        tuser = (sign | (1 << 2) | (sector << 4)).tolist()
        tuser[0] = (tuser[0] & ~4) | (kind << 2)
        tlast = [0] * pm.PILOT_LEN
        tlast[-1] = 1
        self.seg.lbt.append((start, sector if lbt_sector is None else lbt_sector, fail))
        truth = np.full(pm.PILOT_LEN, -1)
        place = (band << 6) | ((index % pm.PILOTS) // 6)
        self._append(pack_elements(y_i, y_q), tuser, tlast, truth, place, writes, start)

    def _burst(self, y_i, y_q, x):
        # Pulsed interferer on the pilots. Its LS estimate jumps between
        # +-BURST and +-jBURST from tone to tone, so the smoothing cannot
        # follow it and the residuals come out near full scale.
        step = np.array([1, 1j, -1, -1j])[self.rng.integers(0, 4, len(x))]
        y = BURST * step * x
        y_i[:] = np.clip(y_i + np.round(y.real).astype(np.int64), -32768, 32767)
        y_q[:] = np.clip(y_q + np.round(y.imag).astype(np.int64), -32768, 32767)

    def data(self, key, kind=0, truncate=None, writes=(), bad_tlast=None):
        start = self._period_start()
        channel = self.channels[key]
        dmrs0, dmrs1, _ = pm.slot_fields(self.slot)
        _, carriers = pm.data_layout(dmrs0, dmrs1)
        n = np.arange(pm.DATA_LEN)
        band = n & 3
        carrier = pm.SUBCARRIERS * band + np.asarray(carriers)[n >> 2]
        bits = self.rng.integers(0, 4, pm.DATA_LEN)
        x = (1 - 2 * (bits & 1)) + 1j * (1 - 2 * (bits >> 1))
        y_i, y_q = channel.receive(carrier, x)
        count = pm.DATA_LEN if truncate is None else truncate
        tuser = [0] * count
        tuser[0] = kind << 2
        tlast = [0] * count
        if count == pm.DATA_LEN:
            tlast[-1] = 1
        if bad_tlast is not None:
            tlast[bad_tlast] = 1
        place = (band << 6) | (np.asarray(carriers)[n >> 2] // 12)
        self._append(pack_elements(y_i[:, :count], y_q[:, :count]), tuser, tlast, bits[:count], place[:count],
                     writes, start)

    def end_segment(self, end, cycles=RESET_CYCLES):
        seg = self.seg
        seg.end = end
        seg.reset_after = len(seg) - 1
        seg.reset_cycles = cycles
        self.segments.append(Segment())

    def split(self, index, end=END_FABRIC, cycles=RESET_CYCLES):
        """Cut the last segment after element index; the stream continues."""
        seg = self.seg
        rest = Segment()
        rest.tdata = seg.tdata[index + 1:]
        rest.tuser = seg.tuser[index + 1:]
        rest.tlast = seg.tlast[index + 1:]
        del seg.tdata[index + 1:], seg.tuser[index + 1:], seg.tlast[index + 1:]
        truth = np.concatenate(seg.truth)
        seg.truth = [truth[:index + 1]]
        rest.truth = [truth[index + 1:]]
        place = np.concatenate(seg.place)
        seg.place = [place[:index + 1]]
        rest.place = [place[index + 1:]]
        rest.cfg = [(e - index - 1, a, d, u) for e, a, d, u in seg.cfg if e != BEFORE and e > index]
        seg.cfg = [c for c in seg.cfg if c[0] == BEFORE or c[0] <= index]
        rest.lbt = [(s - index - 1, sec, f) for s, sec, f in seg.lbt if s > index]
        seg.lbt = [o for o in seg.lbt if o[0] <= index]
        seg.end = end
        seg.reset_after = index
        seg.reset_cycles = cycles
        self.segments.append(rest)


# ----------------------------------------------------------------------------
# Cases of the verification plan
# ----------------------------------------------------------------------------
def case_workload(taps):
    case = Case("workload", taps)
    case.setup()
    case.pilot(0, 0)
    case.pilot(1, 1)
    case.data(0)
    for k in range(1, 5):
        case.pilot(k + 1, (k + 1) % 4)
        case.data(k)
    return case


def case_backpressure(taps):
    case = Case("backpressure", taps)
    case.setup()
    case.pilot(0, 0)
    case.pilot(1, 1)
    case.data(0, truncate=6120)
    return case


def case_lbt(taps):
    case = Case("lbt", taps)
    case.setup()
    case.pilot(0, 0, fail=0b0100)
    case.pilot(1, 1, fail=0b0000)
    case.data(0, truncate=4896)
    case.end_segment(END_CORE)
    case.pilot(10, 2, fail=0b1111)
    case.pilot(11, 3, fail=0b1001)
    case.data(10)
    return case


def case_core_reset(taps):
    case = Case("core_reset", taps)
    case.setup()
    case.pilot(0, 0)
    case.pilot(1, 1)
    case.data(0, truncate=4000)
    case.end_segment(END_CORE)
    case.pilot(10, 2)
    case.pilot(11, 3)
    case.data(10, truncate=8568)
    return case


def case_fabric_reset(taps):
    case = Case("fabric_reset", taps)
    case.setup(slot=cfg_slot(3, 10, COV_SHIFT + 1))
    case.pilot(0, 0)
    case.split(1223)
    case.seg.cfg.insert(0, (BEFORE, pm.REG_CFG_PROFILE, CFG_PROFILE, False))
    case.pilot(1, 1)
    case.data(0, truncate=11016)
    return case


def case_ahb(taps):
    case = Case("ahb", taps)
    case.setup()
    case.pilot(0, 0)
    case.pilot(1, 1)
    writes = []
    offset = 600
    for band in range(pm.SUBBANDS):
        for interlace in range(5):
            writes.append((offset, pm.user_address(pm.user_entry(0, band, interlace)),
                           user_id(0, band, interlace)))
            offset += 64
    for band in range(pm.SUBBANDS):
        for interlace in range(5):
            writes.append((offset, pm.user_address(pm.user_entry(2, band, interlace)),
                           user_id(2, band, interlace, 0x80)))
            offset += 64
    for addr, value in profile_entries(3, taps, PROFILES[6]):
        writes.append((offset, addr, value))
        offset += 64
    case.data(0, truncate=8568, writes=writes)
    case._write(len(case.seg) - 1, pm.user_address(127), 0x5A, undefined=True)
    case.end_segment(END_CORE)
    case.pilot(10, 2)
    case.pilot(11, 3)
    case.data(10, truncate=4896)
    return case


def case_mbist(taps, name="mbist", expect=BIST_PASS):
    case = Case(name, taps)
    case.write(pm.REG_BIST_CTRL, 1)
    case.seg.bist = expect
    return case


def case_mbist_fault(taps):
    return case_mbist(taps, "mbist_fault", BIST_FAIL_64X256)


def flat_slot(case, key, name, coef, channel, cov_shift=COV_SHIFT, truncate=None):
    """After an idle core reset: profile 0, PILOT(0) of sector 0 over a flat
    channel and its DATA(0) as a drain, cut after truncate elements when
    given. name, when not None, has the slot judged against the symbols
    sent."""
    case.end_segment(END_IDLE)
    for addr, value in coefficient_writes(0, coef):
        case.write(addr, value)
    case.write(pm.REG_CFG_PROFILE, 0)
    case.write(pm.REG_CFG_SLOT, cfg_slot(cov_shift=cov_shift))
    case.pilot(key, 0, channel=channel)
    case.data(key, truncate=truncate)
    case.seg.judged = name


def case_drain(taps):
    case = Case("drain", taps)
    case.setup(slot=cfg_slot(cov_shift=SATURATING_SHIFT))
    case.pilot(0, 0)
    case.pilot(1, 1)
    case.data(0)
    case.data(1)
    case.pilot(2, 2)
    case.pilot(3, 3)
    case.data(2)
    case.data(3, truncate=8568)

    # Slots judged against the symbols sent (INR 30 dB and SIR 20 dB for the
    # interferer, 47 dB SNR for the clean slot)
    averaging = averaging_profile(taps)
    rng = case.rng
    flat_slot(case, 10, "clean", averaging, FlatChannel(rng, 14.0))
    flat_slot(case, 11, "interferer", averaging, FlatChannel(rng, 10.0, 300.0), cov_shift=6)
    flat_slot(case, 12, "unsmoothed", unsmoothed_profile(taps), FlatChannel(rng, 100.0))
    flat_slot(case, 13, "noisy", averaging, FlatChannel(rng, 150.0))

    # An interferer 20 dB below the user and 26 dB above the noise, within a
    # tenth of the user's direction in subband 0
    aligned = FlatChannel(rng, 10.0, 300.0 / np.sqrt(2.0), ramp=0.3).align(0, 0.1)
    flat_slot(case, 14, "aligned", averaging, aligned, cov_shift=6)
    return case


def case_config(taps):
    case = Case("config", taps)
    case.setup(profiles=(1, 2, 3, 4, 5))
    case.pilot(0, 0)
    writes = [
        (15000, pm.REG_CFG_SLOT, cfg_slot(3, 10, 4)),
        (15100, pm.REG_CFG_PROFILE, (CFG_PROFILE & ~(0x1F << 8)) | (5 << 8)),
    ]
    case.data(0, writes=writes)
    case.pilot(1, 1, rms=WEAK_RMS)
    case.data(1, writes=[(20000, pm.REG_CFG_SLOT, cfg_slot(3, 10, BURST_SHIFT))])

    # The largest COV_SHIFT keeps the covariances of antennas 0 and 1 with the
    # interfered antennas 2 and 3 in range.
    case.pilot(2, 2, burst=(2, 3))
    case.data(2, truncate=2448)

    # A full-scale channel whose clipped pilots take the LS estimate to its
    # saturation in I and in Q (about 300 of each), and the first two data
    # symbols
    flat_slot(case, 3, None, averaging_profile(taps), full_scale_channel(case.rng),
              truncate=2 * pm.SUBBANDS * pm.SUBCARRIERS)
    return case


def case_errors(taps):
    case = Case("errors", taps)
    case.setup()
    case.pilot(0, 2, kind=0)
    case.pilot(1, 3, lbt_sector=0)
    case.data(0, kind=1, truncate=6120, bad_tlast=3000)
    return case


CASES = {
    "workload": case_workload,
    "backpressure": case_backpressure,
    "lbt": case_lbt,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "ahb": case_ahb,
    "mbist": case_mbist,
    "mbist_fault": case_mbist_fault,
    "drain": case_drain,
    "config": case_config,
    "errors": case_errors,
}


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------
def run_case(case, model=None):
    """Drive the model through every segment. Returns results and statistics."""
    model = pm.PrxModel(case.taps) if model is None else model
    case.model = model
    outcome = []
    for number, seg in enumerate(case.segments):
        if number:
            previous = case.segments[number - 1].end
            if previous in (END_CORE, END_IDLE):
                model.reset_core()
            elif previous == END_FABRIC:
                model.reset_fabric()
        model.load_lbt([(sector, fail) for _, sector, fail in seg.lbt])
        timed = {}
        for element, addr, data, undefined in seg.cfg:
            if element == BEFORE:
                if model.ahb_write(addr, data, settled=True) != "OKAY":
                    raise pm.ModelError("write to 0x%04x refused" % addr)
            else:
                timed.setdefault(element, []).append((addr, data, undefined))
        start_pilot = model.periods[pm.PILOT]
        start_data = model.periods[pm.DATA]
        results = []
        push = model.push
        for n, (tdata, tuser, tlast) in enumerate(zip(seg.tdata, seg.tuser, seg.tlast)):
            results.append(push(tdata, tuser, tlast))
            if n in timed:
                for addr, data, undefined in timed[n]:
                    if model.ahb_write(addr, data, undefined=undefined) != "OKAY":
                        raise pm.ModelError("write to 0x%04x refused" % addr)
        if model.lbt:
            raise pm.ModelError("segment %d leaves %d LBT outcomes unused" % (number, len(model.lbt)))
        outcome.append({
            "results": results,
            "status": model.status,
            "slot_count": model.slot_count,
            "pilots": model.periods[pm.PILOT] - start_pilot,
            "datas": model.periods[pm.DATA] - start_data,
        })
    return outcome


def symbol_errors(seg, results):
    """(errors, symbols) over the equalized data elements of a segment."""
    truth = np.concatenate(seg.truth) if seg.truth else np.zeros(0, dtype=np.int64)
    words = np.array([r[0] for r in results], dtype=np.uint64) if results else np.zeros(0, np.uint64)
    erased = (words >> np.uint64(63)) & np.uint64(1)
    ref = (words >> np.uint64(62)) & np.uint64(1)
    use = (truth >= 0) & (erased == 0) & (ref == 0)
    i = ((words & np.uint64(0xFFFF)).astype(np.int64) ^ 0x8000) - 0x8000
    q = (((words >> np.uint64(16)) & np.uint64(0xFFFF)).astype(np.int64) ^ 0x8000) - 0x8000
    decoded = (i < 0).astype(np.int64) | ((q < 0).astype(np.int64) << 1)
    return int(np.count_nonzero(decoded[use] != truth[use])), int(np.count_nonzero(use))


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
FILE_PATTERN = re.compile(r"^(counts|cfg|lbt|in|out|status|sym)_\d+\.hex$")


def write_lines(path, lines, width):
    with open(path, "w") as handle:
        if lines:
            handle.write("\n".join(lines))
            handle.write("\n")
        else:
            handle.write("0" * width + "\n")


def write_case(case, outcome, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if FILE_PATTERN.match(name):
            os.remove(os.path.join(folder, name))
    for number, (seg, out) in enumerate(zip(case.segments, outcome)):
        results = out["results"]
        counts = [len(seg), len(seg.lbt), len(seg.cfg), len(results), seg.end,
                  seg.reset_after if seg.end else 0, seg.reset_cycles if seg.end else 0]
        write_lines(os.path.join(folder, "counts_%d.hex" % number), ["%08x" % c for c in counts], 8)
        write_lines(os.path.join(folder, "cfg_%d.hex" % number),
                    ["%020x" % ((e << 48) | (a << 32) | d) for e, a, d, _ in seg.cfg], 20)
        write_lines(os.path.join(folder, "lbt_%d.hex" % number),
                    ["%02x" % (((s & 3) << 4) | (f & 0xF)) for _, s, f in seg.lbt], 2)
        write_lines(os.path.join(folder, "in_%d.hex" % number),
                    ["%034x" % ((tl << 135) | (tu << 128) | td)
                     for td, tu, tl in zip(seg.tdata, seg.tuser, seg.tlast)], 34)
        write_lines(os.path.join(folder, "out_%d.hex" % number),
                    ["%017x" % ((tl << 65) | (tu << 64) | td) for td, tu, tl in results], 17)
        truth = np.concatenate(seg.truth) if seg.truth else np.zeros(0, dtype=np.int64)
        place = np.concatenate(seg.place) if seg.place else np.zeros(0, dtype=np.int64)
        write_lines(os.path.join(folder, "sym_%d.hex" % number),
                    ["%04x" % (((p & 63) << 8) | ((p >> 6) << 6) | ((t >= 0) << 4) | max(t, 0))
                     for t, p in zip(truth.tolist(), place.tolist())], 4)
        write_lines(os.path.join(folder, "status_%d.hex" % number),
                    ["%08x" % out["status"], "%08x" % (out["slot_count"] & 0xFFFF), "%08x" % seg.bist], 8)


def sinr_value(code):
    """V, in sixteenths, from the floating-point SINR code."""
    if code < 256:
        return code
    return (code & 255) << (code >> 8)


def slot_figures(seg, results):
    """Worst EVM and mean SINR offset (reported minus measured, dB) over the
    equalized PRBs of a segment."""
    truth = np.concatenate(seg.truth)
    place = np.concatenate(seg.place)
    error = {}
    for n, (word, _, _) in enumerate(results[:len(truth)]):
        r = pm.unpack_result(word)
        if truth[n] < 0 or r["ref"] or r["erased"]:
            continue
        sent_i = -4096 if truth[n] & 1 else 4096
        sent_q = -4096 if truth[n] & 2 else 4096
        key = int(place[n])
        total, count, code = error.get(key, (0, 0, r["sinr"]))
        error[key] = (total + (r["i"] - sent_i) ** 2 + (r["q"] - sent_q) ** 2, count + 1, code)
    evm = []
    offset = []
    for total, count, code in error.values():
        value = max(np.sqrt(total / (count * 2.0 * 4096 ** 2)), 1e-6)
        evm.append(value)
        offset.append(10.0 * np.log10(max(sinr_value(code), 1) / 16.0) + 20.0 * np.log10(value))
    return max(evm), float(np.mean(offset)), len(evm)


def ls_out_of_range(seg):
    """(I, Q): LS estimates of a segment's pilot elements, erased or not,
    that leave the 16-bit range before saturation, counted over antennas."""
    counts = [0, 0]
    truth = np.concatenate(seg.truth) if seg.truth else np.zeros(0, dtype=np.int64)
    for word, tuser, t in zip(seg.tdata, seg.tuser, truth.tolist()):
        if t >= 0:
            continue
        for h_i, h_q in pm.ls_wide(pm.unpack_element(word), tuser & 3):
            counts[0] += h_i > 32767
            counts[1] += h_q > 32767
    return counts


def summary(case, outcome):
    elements = sum(len(seg) for seg in case.segments)
    results = sum(len(out["results"]) for out in outcome)
    erased = sum(1 for out in outcome for r in out["results"] if r[0] >> 63)
    pilots = sum(out["pilots"] for out in outcome)
    datas = sum(out["datas"] for out in outcome)
    errors = symbols = 0
    for seg, out in zip(case.segments, outcome):
        e, s = symbol_errors(seg, out["results"])
        errors += e
        symbols += s
    ser = errors / symbols if symbols else 0.0
    status = "/".join("%x" % out["status"] for out in outcome)
    trace = getattr(case, "model", None)
    trace = {} if trace is None else trace.trace
    saturated = ", ".join("%s %d" % item for item in sorted(trace.items())) or "none"
    ls_i = ls_q = 0
    for seg in case.segments:
        i, q = ls_out_of_range(seg)
        ls_i += i
        ls_q += q
    judged = ""
    for seg, out in zip(case.segments, outcome):
        if seg.judged:
            worst, offset, prbs = slot_figures(seg, out["results"])
            judged += "; %s: worst EVM %.2f%% over %d PRBs, SINR offset %+.2f dB" % (seg.judged, 100 * worst, prbs,
                                                                                      offset)
    return ("%-13s segments %d, elements %d, results %d, erased %d, sector-slots %d "
            "(PILOT %d, DATA %d), symbol errors %d of %d (%.2e), STATUS %s, LS estimates at +32768: I %d, Q %d, "
            "saturated PRBs: %s%s"
            % (case.name, len(case.segments), elements, results, erased, pilots, pilots, datas,
               errors, symbols, ser, status, ls_i, ls_q, saturated, judged))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the PRX test vectors.")
    parser.add_argument("--out", default=os.path.join(pm.REPO, "tests", "cases"))
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    args = parser.parse_args(argv)
    names = args.case or list(CASES)
    taps = pm.TAPS
    print("TAPS %d, COV_SHIFT %d" % (taps, COV_SHIFT))
    for name in names:
        begin = time.time()
        case = CASES[name](taps)
        outcome = run_case(case)
        write_case(case, outcome, args.out)
        print("%s, %.1f s" % (summary(case, outcome), time.time() - begin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
