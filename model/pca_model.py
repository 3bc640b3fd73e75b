"""Bit-exact reference model of pca_top at its ports."""

from dataclasses import dataclass

import numpy as np

from . import cordic, schedule, timing

BANDS = 32
GROUPS = 8
LANES = 4
SAMPLE_BITS = 14
DEVIATION_BITS = 15
BAND_SUM_BITS = 28
SUM_BITS = 48
ENTRY_BITS = 24
FRACTION_BITS = 15
COS_ONE = 1 << FRACTION_BITS
VECTOR_ONE = 1 << 22
TRACE_LIMIT = 1 << 22
ENTRY_MIN = -(1 << (ENTRY_BITS - 1))
ENTRY_MAX = (1 << (ENTRY_BITS - 1)) - 1
SIZE_MIN = 10
SIZE_MAX = 14
SIZE_RESET = 14
SWEEPS = 8
STEPS = 31
PAIRS = 16
RESULT_BEATS = 529
FRAME_COUNT_BITS = 16

# Where the angles and the pair order come from
ANGLE_SOURCE = "model/cordic.py"
PAIRS_SOURCE = "model/schedule.py"


# Rotation arithmetic of pca_tile

def round_shift(value):
    """value / 2**15, rounded to nearest, ties to even. Works on ints and int64 arrays."""
    quotient = value >> FRACTION_BITS
    remainder = value & (COS_ONE - 1)
    half = COS_ONE >> 1
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def saturate(value):
    """Clip to the 24-bit entry range. Returns the clipped array and the count clipped."""
    clipped = np.clip(value, ENTRY_MIN, ENTRY_MAX)
    return clipped, int(np.count_nonzero(clipped != value))


def rotate(x, y, cos, sine):
    """x' = R(c x - s y), y' = R(s x + c y) with s signed; returns x', y', saturations."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    new_x, saturated_x = saturate(round_shift(cos * x - sine * y))
    new_y, saturated_y = saturate(round_shift(sine * x + cos * y))
    return new_x, new_y, saturated_x + saturated_y


def signed_sine(sin_mag, sin_neg):
    return -sin_mag if sin_neg else sin_mag


# Frame arithmetic

def normalize(covariance):
    """Frame exponent and the 24-bit A of a 48-bit covariance matrix."""
    covariance = np.asarray(covariance, dtype=np.int64)
    trace = int(np.trace(covariance))
    exponent = 0
    while (trace >> exponent) >= TRACE_LIMIT:
        exponent += 1
    return exponent, covariance >> exponent


def decompose(a, steps=SWEEPS * STEPS, record=None):
    """Run Jacobi steps on A from the identity V transposed.

    Returns the final A, V transposed and the saturation count. If record is a
    list, each step appends (step, pairs, angles) to it.
    """
    a = np.array(a, dtype=np.int64)
    assert a.shape == (BANDS, BANDS)
    assert a.min() >= ENTRY_MIN and a.max() <= ENTRY_MAX, "A entry outside 24 bits"
    vt = np.eye(BANDS, dtype=np.int64) * VECTOR_ONE
    saturations = 0

    for step in range(steps):
        pairs = schedule.pairs(step % STEPS)
        assert len(pairs) == PAIRS and all(p < q for p, q in pairs)
        rows_p = np.array([p for p, _ in pairs])
        rows_q = np.array([q for _, q in pairs])

        # angles from the A at the start of the step
        angles = [cordic.angle(int(a[p, p]), int(a[q, q]), int(a[p, q])) for p, q in pairs]
        cos = np.array([c for c, _, _ in angles], dtype=np.int64)
        sine = np.array([signed_sine(s, n) for _, s, n in angles], dtype=np.int64)
        if record is not None:
            record.append((step, pairs, angles))

        # pass 1, rows of A
        new_p, new_q, saturated = rotate(a[rows_p, :], a[rows_q, :], cos[:, None], sine[:, None])
        a[rows_p, :] = new_p
        a[rows_q, :] = new_q
        saturations += saturated

        # pass 2, columns of A
        new_p, new_q, saturated = rotate(a[:, rows_p], a[:, rows_q], cos[None, :], sine[None, :])
        a[:, rows_p] = new_p
        a[:, rows_q] = new_q
        saturations += saturated

        # pass 3, rows of V transposed
        new_p, new_q, saturated = rotate(vt[rows_p, :], vt[rows_q, :], cos[:, None], sine[:, None])
        vt[rows_p, :] = new_p
        vt[rows_q, :] = new_q
        saturations += saturated

    return a, vt, saturations


def pack(low, high):
    """Two signed entries, sign-extended to 32 bits, into one 64-bit beat."""
    return (int(low) & 0xFFFFFFFF) | ((int(high) & 0xFFFFFFFF) << 32)


def result_beats(eigenvalues, exponent, vt):
    beats = [pack(eigenvalues[2 * m], eigenvalues[2 * m + 1]) for m in range(BANDS // 2)]
    beats.append(exponent & 0x3F)
    for k in range(BANDS):
        beats.extend(pack(vt[k][2 * m], vt[k][2 * m + 1]) for m in range(BANDS // 2))
    assert len(beats) == RESULT_BEATS
    return beats


# Pixel stream format

LANE_WEIGHTS = np.array([1 << (16 * lane) for lane in range(LANES)], dtype=np.uint64)


def pixels_to_beats(pixels):
    samples = np.asarray(pixels, dtype=np.int64)
    assert samples.ndim == 2 and samples.shape[1] == BANDS, "pixels must be N x 32"
    groups = samples.astype(np.uint64).reshape(-1, GROUPS, LANES)
    return (groups * LANE_WEIGHTS).sum(axis=2, dtype=np.uint64).reshape(-1).tolist()


def beats_to_pixels(beats):
    """Samples of a frame's beats. Lane bits 15:14 are ignored, as ingest does."""
    words = np.asarray(beats, dtype=np.uint64)
    assert words.ndim == 1 and words.size % GROUPS == 0, "a pixel is 8 beats"
    lanes = [(words >> np.uint64(16 * lane)) & np.uint64((1 << SAMPLE_BITS) - 1) for lane in range(LANES)]
    return np.stack(lanes, axis=1).astype(np.int64).reshape(-1, BANDS)


def is_beats(frame):
    if isinstance(frame, np.ndarray):
        return frame.ndim == 1
    return len(frame) > 0 and isinstance(frame[0], (int, np.integer))


@dataclass
class FrameResult:
    beats: list
    exponent: int
    eigenvalues: list
    vectors: list
    frame_cycles: int
    pixel_cycles: int
    angle_latency: int
    rotate_latency: int
    saturations: int
    size: int
    means: list
    covariance: list
    normalized: list


class PcaModel:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.means = [0] * BANDS
        self.size = SIZE_RESET
        self.enable = 0
        self.hold_means = 0
        self.busy = 0
        self.frames = 0
        self.bad_size = 0
        self.early = 0
        self.lost = 0
        self.angle_latency = 0
        self.rotate_latency = 0
        self.pending = None
        self.pending_size = SIZE_RESET
        self.pending_hold_means = 0

    def configure(self, size=SIZE_RESET, enable=1, clear=0, hold_means=0):
        """Apply the fields of a completed configuration fetch."""
        # Clear acts on errors seen before this fetch, so a bad size in the
        # same fetch is still reported.
        if clear:
            self.bad_size = 0
            self.early = 0
            self.lost = 0
        if SIZE_MIN <= size <= SIZE_MAX:
            self.size = size
        else:
            self.bad_size = 1
        self.enable = 1 if enable else 0
        self.hold_means = 1 if hold_means else 0

    def beats(self, pixels_or_beats):
        if is_beats(pixels_or_beats):
            return [int(beat) for beat in pixels_or_beats]
        return pixels_to_beats(pixels_or_beats)

    def frame(self, pixels_or_beats):
        """Run one whole frame (pixels N x 32, or its 8 N beats) and return its result."""
        if not self.enable:
            raise RuntimeError("ingest is closed while enable is 0")
        if is_beats(pixels_or_beats):
            samples = beats_to_pixels(pixels_or_beats)
        else:
            samples = np.asarray(pixels_or_beats, dtype=np.int64)
        return self._run(samples, self.size, self.hold_means)

    def _run(self, samples, size, hold_means):
        if samples.shape != (1 << size, BANDS):
            raise ValueError(f"frame of {samples.shape} samples, size {size} needs {1 << size} x {BANDS}")
        if samples.min() < 0 or samples.max() >= (1 << SAMPLE_BITS):
            raise ValueError("sample outside 0 to 16383")

        # ingest
        means = np.array(self.means, dtype=np.int64)
        deviations = samples - means
        limit = 1 << (DEVIATION_BITS - 1)
        assert deviations.min() >= -limit and deviations.max() < limit, "deviation outside 15 bits"
        band_sums = samples.sum(axis=0)
        assert band_sums.max() < (1 << BAND_SUM_BITS)

        # accumulation
        covariance = deviations.T @ deviations
        assert np.abs(covariance).max() < (1 << (SUM_BITS - 1)), "frame sum outside 48 bits"

        # normalization and decomposition
        exponent, normalized = normalize(covariance)
        a, vt, saturations = decompose(normalized)
        eigenvalues = [int(a[k, k]) for k in range(BANDS)]
        vectors = vt.tolist()

        # means for the next frame, with this frame's own size, unless the frame holds them
        if not hold_means:
            self.means = [int(band_sum) >> size for band_sum in band_sums]
        self.frames = (self.frames + 1) % (1 << FRAME_COUNT_BITS)
        self.busy = 0
        self.angle_latency = timing.ANGLE_LATENCY
        self.rotate_latency = timing.ROTATE_LATENCY

        return FrameResult(
            beats=result_beats(eigenvalues, exponent, vectors),
            exponent=exponent,
            eigenvalues=eigenvalues,
            vectors=vectors,
            frame_cycles=timing.frame_cycles(size),
            pixel_cycles=timing.PIXEL_CYCLES,
            angle_latency=timing.ANGLE_LATENCY,
            rotate_latency=timing.ROTATE_LATENCY,
            saturations=saturations,
            size=size,
            means=means.tolist(),
            covariance=covariance.tolist(),
            normalized=normalized.tolist(),
        )

    def stream(self, beats):
        """Feed (tdata, tuser) beats as ingest takes them; returns the frames completed.

        Beats before a pix_tuser beat are discarded and set lost, a pix_tuser
        beat inside a frame is an ordinary beat and sets early. A frame keeps the
        size and hold_means in force at its pix_tuser beat. A partial frame waits
        for the next call, and core_reset drops it.
        """
        if not self.enable:
            raise RuntimeError("ingest is closed while enable is 0")
        results = []
        for tdata, tuser in beats:
            if self.pending is None:
                if not tuser:
                    self.lost = 1
                    continue
                self.pending = []
                self.pending_size = self.size
                self.pending_hold_means = self.hold_means
            elif tuser:
                self.early = 1
            self.pending.append(int(tdata))
            if len(self.pending) == GROUPS << self.pending_size:
                frame_beats = self.pending
                self.pending = None
                results.append(self._run(beats_to_pixels(frame_beats), self.pending_size,
                                         self.pending_hold_means))
        return results

    def status(self):
        return {
            "size": self.size,
            "enable": self.enable,
            "busy": self.busy,
            "hold_means": self.hold_means,
            "frames": self.frames,
            "bad_size": self.bad_size,
            "early": self.early,
            "lost": self.lost,
            "angle_latency": self.angle_latency,
            "rotate_latency": self.rotate_latency,
        }

    def status_word(self):
        status = self.status()
        return (
            status["size"]
            | status["enable"] << 4
            | status["busy"] << 5
            | status["hold_means"] << 6
            | status["frames"] << 8
            | status["bad_size"] << 24
            | status["early"] << 25
            | status["lost"] << 26
            | status["angle_latency"] << 32
            | status["rotate_latency"] << 40
        )
