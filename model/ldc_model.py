"""Kanawha-LDC reference model"""

from dataclasses import dataclass, field

import numpy as np

LANES = 12
MAX_WIDTH = 96
MAX_HEIGHT = 54
KERNEL_RADIUS = 7
BANK_ROWS = 18
ROW_WORDS = 12
DRIVE_VALUES = 2
PRED_VALUES = 4

REGISTER_OFFSETS = {
    "CTRL": 0x004,
    "PANEL": 0x008,
    "SOLVE": 0x00C,
    "LIMITS": 0x010,
    "COLUMN_MAP": 0x014,
    "ROW_MAP0": 0x018,
    "ROW_MAP1": 0x01C,
    "ROW_MAP2": 0x020,
    "ROW_MAP3": 0x024,
}


@dataclass
class Config:
    run: int = 0
    width: int = MAX_WIDTH
    height: int = MAX_HEIGHT
    iterations: int = 8
    step: int = 0x1000
    code_max: int = 0xFFFF
    blend: int = 0x80
    column_map: int = 0
    row_maps: list = field(default_factory=lambda: [0, 0, 0, 0])

    def registers(self):
        return {
            "CTRL": self.run & 1,
            "PANEL": (self.height << 8) | self.width,
            "SOLVE": (self.step << 16) | self.iterations,
            "LIMITS": (self.blend << 16) | self.code_max,
            "COLUMN_MAP": self.column_map,
            "ROW_MAP0": self.row_maps[0],
            "ROW_MAP1": self.row_maps[1],
            "ROW_MAP2": self.row_maps[2],
            "ROW_MAP3": self.row_maps[3],
        }

    @classmethod
    def from_registers(cls, values):
        return cls(
            run=values["CTRL"] & 1,
            width=values["PANEL"] & 0x7F,
            height=(values["PANEL"] >> 8) & 0x3F,
            iterations=values["SOLVE"] & 0xF,
            step=(values["SOLVE"] >> 16) & 0xFFFF,
            code_max=values["LIMITS"] & 0xFFFF,
            blend=(values["LIMITS"] >> 16) & 0xFF,
            column_map=values["COLUMN_MAP"] & 0xFFFF,
            row_maps=[values[f"ROW_MAP{n}"] for n in range(4)],
        )

    def row_band(self, y):
        return (self.row_maps[y // 16] >> (2 * (y % 16))) & 3

    def column_band(self, x):
        return (self.column_map >> (2 * (x // LANES))) & 3

    def zone_class(self, y, x):
        return 4 * self.row_band(y) + self.column_band(x)


# Zone arithmetic

def target(mean, peak, blend):
    value = mean + (((peak - mean) * blend) >> 8)
    return min(65535, max(0, value))


def light(code, gain):
    return min(65535, (code * gain) >> 15)


def correction(error, step):
    return (error * step) >> 12


def new_code(code, error, step, code_max):
    return min(code_max, max(0, code + correction(error, step)))


# Table address maps

def gain_address(y, x):
    return y // BANK_ROWS, (y % BANK_ROWS) * ROW_WORDS + x // 8, x % 8


def weight_address(zone_class, dx, dy):
    return zone_class * 16 + abs(dy) * 2 + abs(dx) // 4, abs(dx) % 4


def word_field(word, slot):
    return (word >> (16 * slot)) & 0xFFFF


def pack_word(values):
    word = 0
    for slot, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * slot)
    return word


class Tables:
    def __init__(self, gain_words, weight_words):
        self.gain_words = gain_words
        self.weight_words = weight_words

    def gain(self, y, x):
        bank, word, slot = gain_address(y, x)
        return word_field(self.gain_words[bank][word], slot)

    def weight(self, zone_class, dx, dy):
        word, slot = weight_address(zone_class, dx, dy)
        return word_field(self.weight_words[word], slot)

    def class_weight_sum(self, zone_class):
        total = 0
        for dy in range(-KERNEL_RADIUS, KERNEL_RADIUS + 1):
            for dx in range(-KERNEL_RADIUS, KERNEL_RADIUS + 1):
                total += self.weight(zone_class, dx, dy)
        return total


def check_weights(tables):
    for zone_class in range(16):
        total = tables.class_weight_sum(zone_class)
        if total >= 65536:
            raise ValueError(f"class {zone_class} weights sum to {total}, not below 1.0")


# Passes

def predict(config, tables, codes):
    height, width = config.height, config.width
    gains = np.array([[tables.gain(y, x) for x in range(width)] for y in range(height)], dtype=np.int64)
    emitted = np.minimum(65535, (codes * gains) >> 15)

    # Pad with dark zones outside the panel
    padded = np.zeros((height + 2 * KERNEL_RADIUS, width + 2 * KERNEL_RADIUS), dtype=np.int64)
    padded[KERNEL_RADIUS:KERNEL_RADIUS + height, KERNEL_RADIUS:KERNEL_RADIUS + width] = emitted

    classes = np.array([[config.zone_class(y, x) for x in range(width)] for y in range(height)])
    sums = np.zeros((height, width), dtype=np.int64)
    for dy in range(-KERNEL_RADIUS, KERNEL_RADIUS + 1):
        for dx in range(-KERNEL_RADIUS, KERNEL_RADIUS + 1):
            weights = np.array([tables.weight(c, dx, dy) for c in range(16)], dtype=np.int64)[classes]
            window = padded[KERNEL_RADIUS + dy:KERNEL_RADIUS + dy + height,
                            KERNEL_RADIUS + dx:KERNEL_RADIUS + dx + width]
            sums += window * weights
    return (sums % (1 << 32)) >> 16


def update(config, codes, targets, predicted):
    corrections = ((targets - predicted) * config.step) >> 12
    return np.clip(codes + corrections, 0, config.code_max)


def pack_stream(values, per_beat):
    flat = [int(v) for v in np.asarray(values).reshape(-1)]
    flat += [0] * (-len(flat) % per_beat)
    return [pack_word(flat[i:i + per_beat]) for i in range(0, len(flat), per_beat)]


# Statistics

def stats_beat(y, x, mean, peak, ignored=0):
    beat = (mean & 0xFFFF) | ((peak & 0xFFFF) << 16) | ((x & 0x7F) << 32) | ((y & 0x3F) << 40)
    return beat | (ignored & ~0x3F7FFFFFFFFF & ((1 << 64) - 1))


def frame_targets(config, beats):
    """Targets that a frame of beats leaves, as the ingest writes them."""
    targets = np.full((config.height, config.width), -1, dtype=np.int64)
    for beat in beats:
        x = (beat >> 32) & 0x7F
        y = (beat >> 40) & 0x3F
        if x < config.width and y < config.height:
            targets[y, x] = target(beat & 0xFFFF, (beat >> 16) & 0xFFFF, config.blend)
    if (targets < 0).any():
        raise ValueError("frame leaves zones without a target")
    return targets


# Solves

@dataclass
class SolveResult:
    codes: np.ndarray
    predicted: np.ndarray
    drive_beats: list
    pred_beats: list


class Solver:
    """Sequence of solves, with the warm start from the previous final codes."""

    def __init__(self, tables):
        self.tables = tables
        self.codes = None

    def invalidate(self):
        self.codes = None

    def solve(self, config, targets):
        shape = (config.height, config.width)
        codes = self.codes if self.codes is not None else np.zeros(shape, dtype=np.int64)

        # Run the update passes
        for _ in range(config.iterations):
            predicted = predict(config, self.tables, codes)
            codes = update(config, codes, targets, predicted)
        self.codes = codes

        # Run the prediction pass
        predicted = predict(config, self.tables, codes)
        return SolveResult(codes, predicted,
                           pack_stream(codes, DRIVE_VALUES),
                           pack_stream(predicted, PRED_VALUES))
