# ------------------------------------------------------------------
# fulmar_model.py : bit-exact reference model of the detection engine
# ------------------------------------------------------------------

import sys
from dataclasses import dataclass, field

import numpy as np

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

RATIO_ONE        = 0x1000
SCALED_WIDTH     = 816
MAX_IN_WIDTH     = 1024
MAX_IN_HEIGHT    = 512
MAX_LEVELS       = 8
CELL_PIXELS      = 4
CHANNELS         = 8
WINDOW_CELLS     = 6
FEATURES         = WINDOW_CELLS * WINDOW_CELLS * CHANNELS
FEATURE_SPACE    = 512
EARLY_STAGES     = 4
STAGE_STUMPS     = 16
EARLY_STUMPS     = EARLY_STAGES * STAGE_STUMPS
LATE_STAGES      = 4
LATE_FIRST_ENTRY = EARLY_STUMPS
GROUP_PAIRS      = 4
MAX_LATE_GROUPS  = 240
WEIGHT_ENTRIES   = 1024

CLOCK_HZ         = 115_000_000
CAMERA_RATE      = 2 * 30
PYRAMID_SHARE    = 77

# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

REG_ID                 = 0x000
REG_CTRL               = 0x004
REG_STATUS             = 0x008
REG_FRAME_SIZE         = 0x00C
REG_LEVELS             = 0x010
REG_EARLY_THRESHOLD_01 = 0x014
REG_EARLY_THRESHOLD_23 = 0x018
REG_LATE_CONFIG        = 0x01C
REG_LATE_GROUPS        = 0x020
REG_LATE_THRESHOLD     = 0x030
REG_LEVEL_RATIO        = 0x040
REG_FRAME_COUNT        = 0x080
REG_DETECTION_COUNT    = 0x084
REG_WEIGHT             = 0x1000

STATUS_DONE            = 1 << 2
STATUS_START_ERROR     = 1 << 3
STATUS_FRAMING_ERROR   = 1 << 4
STATUS_ABORTED         = 1 << 5
STATUS_ERRORS          = STATUS_START_ERROR | STATUS_FRAMING_ERROR | STATUS_ABORTED

# ID value of each revision of the ID, and those whose error bits raise
# irq. ID revision 3 is the compact derivative's revision 4 and ID
# revision 5 the block's revision 5, with release 1.0's irq rule; both
# assert their resets at a clock edge.
ID_VALUES = {1: 0x464D_0001, 2: 0x464D_0002, 3: 0x464D_0003, 5: 0x464D_0005}
ERROR_IRQ_REVISIONS = (2, 3)

RECORD_DETECTION = 0b01
RECORD_FRAME_END = 0b10

PRESET_RATIOS = (0x1000, 0x142A, 0x1966, 0x1FFE, 0x2848, 0x32BB, 0x3FF8, 0x50A7)


# ------------------------------------------------------------------
# Field helpers
# ------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def encode_stump(feature, threshold, leaf_le, leaf_gt):
    if not 0 <= feature < FEATURE_SPACE:
        raise ValueError(f"stump feature {feature} out of range")
    if not 0 <= threshold <= 255:
        raise ValueError(f"stump threshold {threshold} out of range")
    for leaf in (leaf_le, leaf_gt):
        if not -64 <= leaf <= 63:
            raise ValueError(f"stump leaf {leaf} out of range")
    return (feature
            | threshold << 9
            | (leaf_le & 0x7F) << 17
            | (leaf_gt & 0x7F) << 24)


def decode_stump(entry):
    return (entry & 0x1FF,
            (entry >> 9) & 0xFF,
            to_signed(entry >> 17, 7),
            to_signed(entry >> 24, 7))


def encode_pair(feature, weight):
    if not 0 <= feature < FEATURE_SPACE:
        raise ValueError(f"pair feature {feature} out of range")
    if not -128 <= weight <= 127:
        raise ValueError(f"pair weight {weight} out of range")
    return feature | (weight & 0xFF) << 16


def decode_pair(entry):
    return entry & 0x1FF, to_signed(entry >> 16, 8)


def pack_detection(level, wx, wy, score):
    return (RECORD_DETECTION << 62
            | (level & 0x7) << 59
            | (wx & 0xFF) << 51
            | (wy & 0x7F) << 44
            | (score & 0xFFFFFFFF))


def pack_frame_end(frame, count):
    return (RECORD_FRAME_END << 62
            | (frame & 0xFFFF) << 32
            | (count & 0xFFFFFFFF))


def unpack_record(record):
    kind = record >> 62
    if kind == RECORD_DETECTION:
        return {"type": "detection",
                "level": (record >> 59) & 0x7,
                "wx": (record >> 51) & 0xFF,
                "wy": (record >> 44) & 0x7F,
                "score": to_signed(record, 32)}
    if kind == RECORD_FRAME_END:
        return {"type": "frame_end",
                "frame": (record >> 32) & 0xFFFF,
                "count": record & 0xFFFFFFFF}
    raise ValueError(f"unknown record type in {record:016x}")


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

@dataclass
class Config:
    width: int
    height: int
    levels: int = 1
    ratios: list = field(default_factory=lambda: [RATIO_ONE] * MAX_LEVELS)
    early_thresholds: list = field(default_factory=lambda: [0] * EARLY_STAGES)
    late_stages: int = 0
    late_groups: list = field(default_factory=lambda: [0] * LATE_STAGES)
    late_thresholds: list = field(default_factory=lambda: [0] * LATE_STAGES)
    weights: list = field(default_factory=lambda: [0] * WEIGHT_ENTRIES)

    def validate(self):
        if not (8 <= self.width <= MAX_IN_WIDTH and self.width % 8 == 0):
            raise ValueError(f"IN_WIDTH {self.width} out of range")
        if not 1 <= self.height <= MAX_IN_HEIGHT:
            raise ValueError(f"IN_HEIGHT {self.height} out of range")
        if not 1 <= self.levels <= MAX_LEVELS:
            raise ValueError(f"NUM_LEVELS {self.levels} out of range")
        if len(self.ratios) != MAX_LEVELS:
            raise ValueError("eight level ratios are needed")
        for level, ratio in enumerate(self.ratios):
            if not RATIO_ONE <= ratio <= 0xFFFF:
                raise ValueError(f"ratio {ratio:#x} of level {level} out of range")
            if level < self.levels and ratio != RATIO_ONE:
                if self.width * 4096 > SCALED_WIDTH * ratio:
                    raise ValueError(f"ratio {ratio:#x} of level {level} exceeds the line store")
        for threshold in self.early_thresholds:
            if not -32768 <= threshold <= 32767:
                raise ValueError(f"early threshold {threshold} out of range")
        if not 0 <= self.late_stages <= LATE_STAGES:
            raise ValueError(f"LATE_STAGES {self.late_stages} out of range")
        if any(not 0 <= groups <= 255 for groups in self.late_groups):
            raise ValueError("late group count out of range")
        if sum(self.late_groups) > MAX_LATE_GROUPS:
            raise ValueError(f"late groups total {sum(self.late_groups)} above {MAX_LATE_GROUPS}")
        for threshold in self.late_thresholds:
            if not -(1 << 31) <= threshold < 1 << 31:
                raise ValueError(f"late threshold {threshold} out of range")
        if len(self.weights) != WEIGHT_ENTRIES:
            raise ValueError("1024 weight entries are needed")

    def late_entries(self, stage):
        first = LATE_FIRST_ENTRY + GROUP_PAIRS * sum(self.late_groups[:stage])
        return range(first, first + GROUP_PAIRS * self.late_groups[stage])

    def used_entries(self):
        entries = list(range(EARLY_STUMPS))
        for stage in range(self.late_stages):
            entries.extend(self.late_entries(stage))
        return entries

    def register_writes(self):
        writes = [
            (REG_FRAME_SIZE, self.width | self.height << 16),
            (REG_LEVELS, self.levels),
            (REG_EARLY_THRESHOLD_01,
             (self.early_thresholds[0] & 0xFFFF) | (self.early_thresholds[1] & 0xFFFF) << 16),
            (REG_EARLY_THRESHOLD_23,
             (self.early_thresholds[2] & 0xFFFF) | (self.early_thresholds[3] & 0xFFFF) << 16),
            (REG_LATE_CONFIG, self.late_stages),
            (REG_LATE_GROUPS, sum(groups << 8 * stage for stage, groups in enumerate(self.late_groups))),
        ]
        for stage, threshold in enumerate(self.late_thresholds):
            writes.append((REG_LATE_THRESHOLD + 4 * stage, threshold & 0xFFFFFFFF))
        for level, ratio in enumerate(self.ratios):
            writes.append((REG_LEVEL_RATIO + 4 * level, ratio))
        for entry in self.used_entries():
            writes.append((REG_WEIGHT + 4 * entry, self.weights[entry]))
        return writes


# ------------------------------------------------------------------
# Identity and interrupt
# ------------------------------------------------------------------

def id_value(revision):
    if revision not in ID_VALUES:
        raise ValueError(f"unknown revision {revision}")
    return ID_VALUES[revision]


def next_irq(revision, irq_enable, done, errors, cleared):
    """irq after a clk_cfg edge.

    irq_enable and done are the values that IRQ_ENABLE and DONE take at
    the edge. errors holds the STATUS error bits as registered before it,
    and cleared the data of a STATUS write acting at it (0 without one).
    In ID revisions 2 and 3, an error bit raises irq one cycle after it
    is set and holds it until the write that clears it.
    """
    if revision not in ID_VALUES:
        raise ValueError(f"unknown revision {revision}")
    if not irq_enable:
        return 0
    if done:
        return 1
    if revision in ERROR_IRQ_REVISIONS and errors & ~cleared & STATUS_ERRORS:
        return 1
    return 0


# ------------------------------------------------------------------
# Resets that assert at a clock edge (ID revisions 3 and 5)
# ------------------------------------------------------------------

# Edges of a domain's own clock from a reset pin's change, for a change
# clear of the first stage's window
RESET_ENTRY_EDGE = 2
RESET_FIRST_ACTIVE_EDGE = 3


def port_in_reset(edge):
    """Whether a port sampled at a domain edge after the pin's fall shows
    its reset value (it still shows its old value at the entry edge)."""
    return edge > RESET_ENTRY_EDGE


def next_cfg_edge(clk_edge, cfg_phase):
    """First clk_cfg edge after a clk edge, as a clk edge number, where
    clk_cfg rises on the clk edges whose number has parity cfg_phase."""
    edge = clk_edge + 1
    return edge if edge % 2 == cfg_phase else edge + 1


def frame_end_outcome(entry, d0, cfg_phase):
    """STATUS and the record for a core reset entering at clk edge entry,
    where the frame-done toggle flips at clk edge d0, the edge after the
    last record leaves. Gives (record left, DONE, ABORTED)."""
    seen = next_cfg_edge(d0, cfg_phase)
    if entry < d0 - 1:
        return (False, False, True)
    if entry < seen:
        return (True, False, True)
    return (True, True, False)


def capture_outcome_control(seen, c0):
    """A control reset that the core sees at clk edge seen, against a
    capture at C0 and its confirmation edges C1 and C2: 'none' (no
    capture), 'discarded' or 'runs' (the frame runs from the core's copy
    and its frame-done event is not recorded)."""
    if seen <= c0:
        return "none"
    if seen <= c0 + 2:
        return "discarded"
    return "runs"


def weight_outcome_control(seen, w1):
    """A control reset that the core sees at clk edge seen, against a
    weight access that the core takes at W1: 'not taken' or 'completed
    without acknowledge'."""
    return "not taken" if seen <= w1 else "completed without acknowledge"


# ------------------------------------------------------------------
# Level geometry
# ------------------------------------------------------------------

@dataclass
class Geometry:
    out_width: int
    out_height: int
    cell_cols: int
    cell_rows: int
    windows: int


def level_geometry(width, height, ratio):
    out_width = -(-width * 4096 // ratio)
    out_height = -(-height * 4096 // ratio)
    cell_cols = out_width // CELL_PIXELS
    cell_rows = out_height // CELL_PIXELS
    if cell_cols >= WINDOW_CELLS and cell_rows >= WINDOW_CELLS:
        windows = (cell_cols - 5) * (cell_rows - 5)
    else:
        windows = 0
    return Geometry(out_width, out_height, cell_cols, cell_rows, windows)


# ------------------------------------------------------------------
# Scaler
# ------------------------------------------------------------------

def lowpass(rows, axis):
    data = np.moveaxis(rows, axis, 0)
    size = data.shape[0]
    index = np.arange(size)
    before = data[np.maximum(index - 1, 0)]
    after = data[np.minimum(index + 1, size - 1)]
    return np.moveaxis((before + 2 * data + after + 2) >> 2, 0, axis)


def resample(rows, ratio, count, axis):
    data = np.moveaxis(rows, axis, 0)
    size = data.shape[0]
    position = np.arange(count, dtype=np.int64) * ratio
    base = position >> 12
    fraction = (position >> 8) & 15
    near = data[base]
    far = data[np.minimum(base + 1, size - 1)]
    shape = (count,) + (1,) * (data.ndim - 1)
    fraction = fraction.reshape(shape)
    result = (near * (16 - fraction) + far * fraction + 8) >> 4
    return np.moveaxis(result, 0, axis)


def scale_stages(image, ratio):
    pixels = np.asarray(image, dtype=np.int64)
    height, width = pixels.shape
    geometry = level_geometry(width, height, ratio)
    horizontal_lowpass = lowpass(pixels, 1)
    horizontal = resample(horizontal_lowpass, ratio, geometry.out_width, 1)
    vertical_lowpass = lowpass(horizontal, 0)
    output = resample(vertical_lowpass, ratio, geometry.out_height, 0)
    return {"Hl": horizontal_lowpass, "Hr": horizontal, "Lp": vertical_lowpass, "O": output}


def scale(image, ratio):
    return scale_stages(image, ratio)["O"]


# ------------------------------------------------------------------
# Channel unit
# ------------------------------------------------------------------

def orientation_bin(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    fold = (gy < 0) | ((gy == 0) & (gx < 0))
    a = np.where(fold, -gx, gx)
    b = np.where(fold, -gy, gy)
    below_30 = 64 * b < 37 * np.abs(a)
    below_60 = 64 * b < 111 * np.abs(a)
    right = np.where(below_30, 0, np.where(below_60, 1, 2))
    left = np.where(below_30, 5, np.where(below_60, 4, 3))
    return np.where(a >= 0, right, left)


def gradient(output):
    output = np.asarray(output, dtype=np.int64)
    height, width = output.shape
    columns = np.arange(width)
    rows = np.arange(height)
    gx = output[:, np.minimum(columns + 1, width - 1)] - output[:, np.maximum(columns - 1, 0)]
    gy = output[np.minimum(rows + 1, height - 1), :] - output[np.maximum(rows - 1, 0), :]
    magnitude = np.abs(gx) + np.abs(gy)
    return gx, gy, magnitude, orientation_bin(gx, gy)


def cell_sums(plane, cell_rows, cell_cols):
    area = plane[:cell_rows * CELL_PIXELS, :cell_cols * CELL_PIXELS]
    blocks = area.reshape(cell_rows, CELL_PIXELS, cell_cols, CELL_PIXELS)
    return blocks.sum(axis=(1, 3))


def cell_channels(output):
    output = np.asarray(output, dtype=np.int64)
    cell_rows = output.shape[0] // CELL_PIXELS
    cell_cols = output.shape[1] // CELL_PIXELS
    cells = np.zeros((cell_rows, cell_cols, CHANNELS), dtype=np.int64)
    if cell_rows == 0 or cell_cols == 0:
        return cells
    _, _, magnitude, bins = gradient(output)
    cells[:, :, 0] = (cell_sums(output, cell_rows, cell_cols) + 8) >> 4
    cells[:, :, 1] = (cell_sums(magnitude, cell_rows, cell_cols) + 16) >> 5
    for orientation in range(6):
        binned = np.where(bins == orientation, magnitude, 0)
        cells[:, :, 2 + orientation] = (cell_sums(binned, cell_rows, cell_cols) + 16) >> 5
    return cells


# ------------------------------------------------------------------
# Windows and features
# ------------------------------------------------------------------

def window_positions(cell_rows, cell_cols):
    if cell_rows < WINDOW_CELLS or cell_cols < WINDOW_CELLS:
        return []
    return [(wx, wy) for wy in range(cell_rows - 5) for wx in range(cell_cols - 5)]


def window_features(cells):
    cell_rows, cell_cols, _ = cells.shape
    if cell_rows < WINDOW_CELLS or cell_cols < WINDOW_CELLS:
        return np.zeros((0, FEATURE_SPACE), dtype=np.uint8)
    view = np.lib.stride_tricks.sliding_window_view(cells, (WINDOW_CELLS, WINDOW_CELLS), axis=(0, 1))
    view = view.transpose(0, 1, 3, 4, 2)
    count = view.shape[0] * view.shape[1]
    features = np.zeros((count, FEATURE_SPACE), dtype=np.uint8)
    features[:, :FEATURES] = view.reshape(count, FEATURES)
    return features


def feature_value(cells, wx, wy, index):
    if index >= FEATURES:
        return 0
    return int(cells[wy + index // 48, wx + (index // 8) % 6, index % 8])


# ------------------------------------------------------------------
# Cascade
# ------------------------------------------------------------------

@dataclass
class CascadeResult:
    stage_sums: np.ndarray
    early_reject: np.ndarray
    late_scores: np.ndarray
    late_reject: np.ndarray
    detection: np.ndarray
    score: np.ndarray


def early_sums(features, weights):
    count = features.shape[0]
    sums = np.zeros((count, EARLY_STAGES), dtype=np.int64)
    for stump in range(EARLY_STUMPS):
        feature, threshold, leaf_le, leaf_gt = decode_stump(weights[stump])
        sums[:, stump // STAGE_STUMPS] += np.where(features[:, feature] > threshold, leaf_gt, leaf_le)
    return sums


def late_stage_score(features, weights, entries):
    score = np.zeros(features.shape[0], dtype=np.int64)
    for entry in entries:
        feature, weight = decode_pair(weights[entry])
        score += features[:, feature].astype(np.int64) * weight
    return score


def run_cascade(features, config):
    count = features.shape[0]
    sums = early_sums(features, config.weights)

    # early stages, first failure rejects
    early_reject = np.full(count, -1, dtype=np.int64)
    for stage in range(EARLY_STAGES - 1, -1, -1):
        fails = sums[:, stage] < config.early_thresholds[stage]
        early_reject = np.where(fails, stage, early_reject)
    early_pass = early_reject < 0

    # late stages on early passes only
    late_scores = np.zeros((count, LATE_STAGES), dtype=np.int64)
    late_reject = np.full(count, -1, dtype=np.int64)
    alive = early_pass.copy()
    for stage in range(config.late_stages):
        scores = late_stage_score(features, config.weights, config.late_entries(stage))
        late_scores[:, stage] = np.where(alive, scores, 0)
        fails = alive & (scores < config.late_thresholds[stage])
        late_reject = np.where(fails, stage, late_reject)
        alive &= ~fails

    if config.late_stages == 0:
        score = sums[:, EARLY_STAGES - 1].copy()
    else:
        score = late_scores[:, config.late_stages - 1].copy()
    return CascadeResult(sums, early_reject, late_scores, late_reject, alive, score)


# ------------------------------------------------------------------
# Level, camera frame and frame sequence
# ------------------------------------------------------------------

@dataclass
class LevelResult:
    level: int
    ratio: int
    geometry: Geometry
    output: np.ndarray
    cells: np.ndarray
    positions: list
    features: np.ndarray
    cascade: CascadeResult
    records: list


@dataclass
class FrameResult:
    levels: list
    records: list
    detections: int


def run_level(image, config, level):
    image = np.asarray(image)
    if image.shape != (config.height, config.width):
        raise ValueError(f"image is {image.shape}, configuration says {(config.height, config.width)}")
    ratio = config.ratios[level]
    geometry = level_geometry(config.width, config.height, ratio)
    output = scale(image, ratio)
    cells = cell_channels(output)
    positions = window_positions(geometry.cell_rows, geometry.cell_cols)
    features = window_features(cells)
    cascade = run_cascade(features, config)
    records = [pack_detection(level, wx, wy, int(cascade.score[index]))
               for index, (wx, wy) in enumerate(positions) if cascade.detection[index]]
    return LevelResult(level, ratio, geometry, output, cells, positions, features, cascade, records)


def run_frame(image, config, frame_count):
    config.validate()
    levels = [run_level(image, config, level) for level in range(config.levels)]
    records = [record for result in levels for record in result.records]
    detections = len(records)
    records.append(pack_frame_end(frame_count, detections))
    return FrameResult(levels, records, detections)


def run_frames(images, config, first_frame_count=1):
    results = []
    for offset, image in enumerate(images):
        results.append(run_frame(image, config, first_frame_count + offset))
    return results


# ------------------------------------------------------------------
# Pixel transfer
# ------------------------------------------------------------------

def pixel_beats(image):
    pixels = np.asarray(image, dtype=np.uint64)
    height, width = pixels.shape
    if width % 8:
        raise ValueError("width must be a multiple of 8")
    groups = pixels.reshape(height * width // 8, 8)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    return [int(word) for word in (groups << shifts).sum(axis=1, dtype=np.uint64)]


# ------------------------------------------------------------------
# Frame budget
# ------------------------------------------------------------------

def level_budget(width, height, ratio):
    geometry = level_geometry(width, height, ratio)
    beats = width // 8
    output_rows = set((np.arange(geometry.out_height, dtype=np.int64) * ratio >> 12).tolist())
    row_words = -(-geometry.out_width // 4)
    cycles = 0
    for row in range(height):
        if row in output_rows:
            cycles += max(beats, geometry.out_width)
        elif ratio != RATIO_ONE:
            cycles += max(beats, row_words)
        else:
            cycles += beats
    return geometry, cycles


def frame_budget(width=MAX_IN_WIDTH, height=MAX_IN_HEIGHT, ratios=PRESET_RATIOS):
    rows = []
    for level, ratio in enumerate(ratios):
        geometry, cycles = level_budget(width, height, ratio)
        rows.append((level, ratio, geometry.out_width, geometry.out_height, cycles))
    return rows


def print_budget(width=MAX_IN_WIDTH, height=MAX_IN_HEIGHT, ratios=PRESET_RATIOS, out=sys.stdout):
    rows = frame_budget(width, height, ratios)
    total = sum(row[4] for row in rows)
    available = -(-CLOCK_HZ // CAMERA_RATE)
    print(f"{'Level':<7}  {'Ratio':<6}  {'W_l':>5}  {'H_l':>5}  {'Cycles':>11}", file=out)
    for level, ratio, out_width, out_height, cycles in rows:
        print(f"{level:<7}  {ratio:#06x}  {out_width:>5}  {out_height:>5}  {cycles:>11,}", file=out)
    print(f"{'total':<7}  {'':<6}  {'':>5}  {'':>5}  {total:>11,}", file=out)
    limit = available * PYRAMID_SHARE // 100
    print(f"available {available:,} cycles a camera frame, limit {limit:,} ({PYRAMID_SHARE}%), "
          f"estimate {100 * total / available:.1f}% of the frame, {total - limit:+,} against the limit", file=out)
    return total


if __name__ == "__main__":
    if sys.argv[1:] == ["budget"]:
        print_budget()
    else:
        print(f"usage: {sys.argv[0]} budget", file=sys.stderr)
        sys.exit(2)
