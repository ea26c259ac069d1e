# =============================================================================
# twc_image.py    Procedural print and camera lines for tests
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

PIXELS = 4096
MASK32 = 0xFFFFFFFF


def hash32(a, b, c):
    # Same arithmetic as twc_hash() in the testbench, modulo 2^32 throughout
    a = np.asarray(np.asarray(a, dtype=np.int64) & MASK32, dtype=np.uint64)
    b = np.asarray(np.asarray(b, dtype=np.int64) & MASK32, dtype=np.uint64)
    c = np.asarray(np.asarray(c, dtype=np.int64) & MASK32, dtype=np.uint64)
    mask = np.uint64(MASK32)
    with np.errstate(over="ignore"):
        return _mix(a, b, c, mask)


def _mix(a, b, c, mask):
    h = (a * np.uint64(0x9E3779B1) + b * np.uint64(0x85EBCA6B)
         + c * np.uint64(0xC2B2AE35)) & mask
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & mask
    h ^= h >> np.uint64(12)
    h = (h * np.uint64(0x297A2D39)) & mask
    h ^= h >> np.uint64(15)
    return h.astype(np.int64)


@dataclass
class Print:
    seed: int = 1
    base: int = 64
    column_mask: int = 63
    row_mask: int = 15
    edges: list = field(default_factory=list)

    def row(self, row, shift=0):
        x = np.clip(np.arange(PIXELS) - shift, 0, PIXELS - 1)
        value = np.full(PIXELS, self.base, dtype=np.int64)
        value += hash32(0x51, x >> 2, self.seed) & self.column_mask
        value += hash32(row, x >> 4, self.seed ^ 0x5A5A) & self.row_mask
        for column, step in self.edges:
            value += np.where(x >= column, step, 0)
        return value


@dataclass
class Recipe:
    row: int
    shift: int = 0
    noise: int = 0
    noise_seed: int = 0
    defects: list = field(default_factory=list)

    def pixels(self, image):
        value = image.row(self.row, self.shift)
        if self.noise:
            span = 2 * self.noise + 1
            x = np.arange(PIXELS)
            value += (hash32(self.noise_seed, x, 0x77) % span).astype(np.int64) - self.noise
        for start, length, delta in self.defects:
            value[start:start + length] += delta
        return np.clip(value, 0, 255).astype(np.uint8)
