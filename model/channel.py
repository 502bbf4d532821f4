# Polarization channel

import numpy as np

LEVELS = np.array([-56, -40, -24, -8, 8, 24, 40, 56])

STOKES = (
    np.array([[1, 0], [0, -1]], dtype=complex),
    np.array([[0, 1], [1, 0]], dtype=complex),
    np.array([[0, -1j], [1j, 0]], dtype=complex),
)


def jones_exponential(t):
    """exp(j (t1 S1 + t2 S2 + t3 S3)), a rotation of the Jones vector by |t| (rad)."""
    t = np.asarray(t, dtype=float)
    angle = np.linalg.norm(t)
    if angle == 0:
        return np.eye(2, dtype=complex)
    generator = sum(component * s for component, s in zip(t / angle, STOKES))
    return np.cos(angle) * np.eye(2) + 1j * np.sin(angle) * generator


def stokes_rotation(axis, angle):
    """Jones matrix that turns the Stokes vector by angle (rad) about axis (index or 3-vector)."""
    if np.isscalar(axis):
        generator = STOKES[int(axis)]
    else:
        unit = np.asarray(axis, dtype=float)
        unit = unit / np.linalg.norm(unit)
        generator = sum(u * s for u, s in zip(unit, STOKES))
    return np.cos(angle / 2) * np.eye(2) - 1j * np.sin(angle / 2) * generator


def qam64(rng, count):
    """Random 64-QAM symbols, shape (count, 2), one per polarization."""
    indices = rng.integers(0, 8, size=(count, 2, 2))
    values = LEVELS[indices]
    return values[..., 0] + 1j * values[..., 1]


def quantize(samples):
    real = np.clip(np.rint(samples.real), -128, 127).astype(int)
    imag = np.clip(np.rint(samples.imag), -128, 127).astype(int)
    return real, imag


def pack_symbols(real, imag):
    """Packs (lanes, 2) integer I and Q into a bus word, lane i at bits 32i+31:32i."""
    word = 0
    for lane in range(real.shape[0]):
        fields = (real[lane, 0], imag[lane, 0], real[lane, 1], imag[lane, 1])
        for index, value in enumerate(fields):
            word |= (int(value) & 0xFF) << (32 * lane + 8 * index)
    return word


class Channel:
    """Unitary polarization rotation H(t), then additive Gaussian noise and 8-bit sampling.

    The rotation is a list of segments (axis, angle, cycles): in each segment the Stokes
    vector turns at a constant rate about the axis by the given total angle (rad), starting
    from the matrix left by the previous segment.
    """

    def __init__(self, seed, noise=1.5, start=None, segments=(), lanes=8):
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.lanes = lanes
        self.start = np.eye(2, dtype=complex) if start is None else np.asarray(start, dtype=complex)
        self.segments = []
        begin = 0
        matrix = self.start
        for axis, angle, cycles in segments:
            self.segments.append((begin, cycles, axis, angle, matrix))
            matrix = stokes_rotation(axis, angle) @ matrix
            begin += cycles
        self.end = begin
        self.final = matrix

    def jones(self, cycle):
        for begin, cycles, axis, angle, matrix in self.segments:
            if begin <= cycle < begin + cycles:
                return stokes_rotation(axis, angle * (cycle - begin) / cycles) @ matrix
        return self.final if self.segments and cycle >= self.end else self.start

    def receive(self, cycle, symbols=None):
        """One bus word of received symbols at this cycle, and the transmitted symbols."""
        if symbols is None:
            symbols = qam64(self.rng, self.lanes)
        rotated = symbols @ self.jones(cycle).T
        noise = self.rng.normal(scale=self.noise, size=(self.lanes, 2, 2))
        received = rotated + noise[..., 0] + 1j * noise[..., 1]
        real, imag = quantize(received)
        return pack_symbols(real, imag), symbols


def jones_from_state(p, q):
    """Float Jones matrix from the tracker's p and q in Q2.14."""
    p = complex(p[0], p[1]) / 16384
    q = complex(q[0], q[1]) / 16384
    return np.array([[p, -q.conjugate()], [q, p.conjugate()]])


def tracking_error(jones, channel):
    """Angle on the Poincare sphere (degrees) between J H and a common phase."""
    product = jones @ channel
    scale = np.sqrt(abs(np.linalg.det(product)))
    cosine = min(1.0, abs(np.trace(product)) / (2 * scale))
    return np.degrees(2 * np.arccos(cosine))


# The eight elements of SU(2) that map the 64-QAM pair onto itself
QAM_SYMMETRIES = (
    [np.diag([1j ** a, 1j ** -a]) for a in range(4)]
    + [np.array([[0, 1j ** a], [1j ** (2 - a), 0]]) for a in range(4)]
)


def symmetry_residual(jones, channel):
    """Rotation angle (rad) of J H, normalized to unit determinant, from the nearest QAM symmetry."""
    product = jones @ channel
    product = product / np.sqrt(abs(np.linalg.det(product)))
    cosine = max(np.trace(s.conj().T @ product).real / 2 for s in QAM_SYMMETRIES)
    return float(np.arccos(min(1.0, max(-1.0, cosine))))
