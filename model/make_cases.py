# ------------------------------------------------------------------
# make_cases.py : expected data for the sign-off testbench
# ------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fulmar_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

MAX_CYCLES = 20_000
MAX_BEATS = 4_096
WINDOW_STEP = 16
PASS_OVERHEAD = 32


# ------------------------------------------------------------------
# Synthetic images
# ------------------------------------------------------------------

def synthetic_image(rng, width, height, blobs=6, boxes=4):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)

    # background ramp
    image = rng.uniform(60, 140) + rng.uniform(-1, 1) * x * 60 / width + rng.uniform(-1, 1) * y * 60 / height

    # soft blobs
    for _ in range(blobs):
        cx = rng.uniform(0, width)
        cy = rng.uniform(0, height)
        sigma = rng.uniform(2.0, 9.0)
        image += rng.uniform(-110, 110) * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2 * sigma ** 2))

    # hard-edged boxes
    for _ in range(boxes):
        left = rng.integers(0, width - 4)
        top = rng.integers(0, height - 4)
        right = min(width, left + rng.integers(4, max(5, width // 3)))
        bottom = min(height, top + rng.integers(4, max(5, height // 3)))
        image[top:bottom, left:right] += rng.uniform(-80, 80)

    # oriented stripes in one region
    angle = rng.uniform(0, np.pi)
    period = rng.uniform(5, 12)
    stripes = 30 * np.sign(np.sin((x * np.cos(angle) + y * np.sin(angle)) * 2 * np.pi / period))
    mask = (np.abs(x - rng.uniform(0, width)) < width / 5) & (np.abs(y - rng.uniform(0, height)) < height / 4)
    image += np.where(mask, stripes, 0)

    image += rng.normal(0, 3, size=image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


# ------------------------------------------------------------------
# Random weights
# ------------------------------------------------------------------

def level_features(image, config):
    pool = []
    for level in range(config.levels):
        cells = model.cell_channels(model.scale(image, config.ratios[level]))
        pool.append(model.window_features(cells))
    return np.concatenate(pool)


def random_feature(rng, outside=0.05):
    if rng.random() < outside:
        return int(rng.integers(model.FEATURES, model.FEATURE_SPACE))
    return int(rng.integers(0, model.FEATURES))


def random_stumps(rng, config, pool):
    for stump in range(model.EARLY_STUMPS):
        feature = random_feature(rng)
        if feature < model.FEATURES and len(pool):
            sample = int(pool[rng.integers(0, len(pool)), feature])
            threshold = int(np.clip(sample - rng.integers(0, 2), 0, 255))
        else:
            threshold = int(rng.integers(0, 256))
        leaf_le = int(rng.integers(-64, 64))
        leaf_gt = int(rng.integers(-64, 64))
        config.weights[stump] = model.encode_stump(feature, threshold, leaf_le, leaf_gt)


def random_pairs(rng, config):
    last = model.LATE_FIRST_ENTRY + model.GROUP_PAIRS * sum(config.late_groups)
    for entry in range(model.LATE_FIRST_ENTRY, last):
        config.weights[entry] = model.encode_pair(random_feature(rng), int(rng.integers(-128, 128)))


def random_weights(rng, config, image):
    pool = level_features(image, config)
    random_stumps(rng, config, pool)
    random_pairs(rng, config)
    return pool


# ------------------------------------------------------------------
# Threshold selection
# ------------------------------------------------------------------

def top_threshold(values, fraction):
    if len(values) == 0:
        return 0
    ordered = np.sort(values)[::-1]
    keep = max(1, int(round(fraction * len(ordered))))
    return int(ordered[keep - 1])


def tune_thresholds(config, pool, early_fractions, late_fractions):
    probe = model.Config(**{**config.__dict__, "early_thresholds": [-32768] * 4, "late_stages": 0})
    sums = model.run_cascade(pool, probe).stage_sums
    alive = np.ones(len(pool), dtype=bool)
    for stage, fraction in enumerate(early_fractions):
        if fraction is None:
            config.early_thresholds[stage] = -32768
            continue
        config.early_thresholds[stage] = top_threshold(sums[alive, stage], fraction)
        alive &= sums[:, stage] >= config.early_thresholds[stage]
    for stage, fraction in enumerate(late_fractions):
        scores = model.late_stage_score(pool, config.weights, config.late_entries(stage))
        config.late_thresholds[stage] = top_threshold(scores[alive], fraction)
        alive &= scores >= config.late_thresholds[stage]


def threshold_above(values):
    return int(max(values)) + 1 if len(values) else 0


def pass_every_window(config):
    config.early_thresholds = [-32768] * model.EARLY_STAGES
    config.late_thresholds = [-(1 << 31)] * model.LATE_STAGES


# ------------------------------------------------------------------
# Cost estimate
# ------------------------------------------------------------------

def level_beats(config):
    return config.width // 8 * config.height


def estimate_cycles(config, result, overlapped=False):
    cycles = 0
    for level in result.levels:
        _, front = model.level_budget(config.width, config.height, level.ratio)
        scan = WINDOW_STEP * level.geometry.windows
        cycles += max(front, scan) if overlapped else front + scan
        cascade = level.cascade
        early_pass = cascade.early_reject < 0
        for stage in range(config.late_stages):
            reached = early_pass & ((cascade.late_reject < 0) | (cascade.late_reject >= stage))
            cycles += int(reached.sum()) * config.late_groups[stage]
        cycles += int(early_pass.sum()) * PASS_OVERHEAD
    return cycles


def simple_cycles(config, result):
    beats = level_beats(config)
    return sum(max(beats, level.geometry.out_width * level.geometry.out_height)
               + WINDOW_STEP * level.geometry.windows for level in result.levels)


# ------------------------------------------------------------------
# Case summary
# ------------------------------------------------------------------

def window_summary(result):
    lines = []
    for level in result.levels:
        cascade = level.cascade
        rejects = [int((cascade.early_reject == stage).sum()) for stage in range(4)]
        late = [int((cascade.late_reject == stage).sum()) for stage in range(4)]
        geometry = level.geometry
        lines.append(f"  level {level.level} ratio {level.ratio:#06x}: {geometry.out_width}x{geometry.out_height}, "
                     f"{geometry.cell_cols}x{geometry.cell_rows} cells, {geometry.windows} windows, "
                     f"early rejects {rejects}, late rejects {late}, "
                     f"detections {int(cascade.detection.sum())}")
    return lines


def detection_list(result):
    found = []
    for level in result.levels:
        geometry = level.geometry
        for index, (wx, wy) in enumerate(level.positions):
            if level.cascade.detection[index]:
                tags = []
                if wx == geometry.cell_cols - 6:
                    tags.append("band last")
                if index == len(level.positions) - 1:
                    tags.append("level last")
                found.append((level.level, wx, wy, int(level.cascade.score[index]), tags))
    return found


def detections_text(result):
    return [f"    level {level} wx {wx:3} wy {wy:3} score {score:8}" + (f"  ({', '.join(tags)})" if tags else "")
            for level, wx, wy, score, tags in detection_list(result)]


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

def write_hex(path, title, words, digits, generator):
    with open(path, "w") as handle:
        handle.write(f"// {title} : generated by {generator}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(directory, config, image, workload, generator="model/make_cases.py"):
    config.validate()
    result = model.run_frame(image, config, 1)
    writes = config.register_writes()
    params = [config.width, config.height, config.levels, level_beats(config),
              len(result.records), len(writes), 1 if workload else 0]
    regs = [value for write in writes for value in write]
    os.makedirs(directory, exist_ok=True)
    name = os.path.basename(os.path.normpath(directory))
    write_hex(os.path.join(directory, "params.hex"), f"{name}/params.hex", params, 8, generator)
    write_hex(os.path.join(directory, "regs.hex"), f"{name}/regs.hex", regs, 8, generator)
    write_hex(os.path.join(directory, "pixels.hex"), f"{name}/pixels.hex", model.pixel_beats(image), 16, generator)
    write_hex(os.path.join(directory, "expected.hex"), f"{name}/expected.hex", result.records, 16, generator)
    return result


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def detection_bands(result):
    return {(level, wy) for level, _, wy, _, _ in detection_list(result)}


def case_workload():
    for seed in range(100, 400):
        rng = np.random.default_rng(seed)
        config = model.Config(width=128, height=64, levels=1, late_stages=2, late_groups=[6, 10, 0, 0])
        image = synthetic_image(rng, config.width, config.height, blobs=10, boxes=6)
        pool = random_weights(rng, config, image)
        tune_thresholds(config, pool, [None, None, None, 0.15], [0.5, 0.3])
        result = model.run_frame(image, config, 1)
        passing = float((result.levels[0].cascade.early_reject < 0).mean())
        if not 0.10 <= passing <= 0.20:
            continue
        if not 5 <= result.detections <= 20 or len(detection_bands(result)) < 3:
            continue
        if np.any((result.levels[0].cascade.early_reject >= 0) & (result.levels[0].cascade.early_reject < 3)):
            continue
        return seed, config, image
    raise RuntimeError("no seed gives the workload pattern")


def case_pyramid():
    ratios = [0x1000, 0x1555, 0x2000, 0x3000]
    for seed in range(200, 500):
        rng = np.random.default_rng(seed)
        config = model.Config(width=96, height=56, levels=4, late_stages=3, late_groups=[4, 6, 8, 0])
        config.ratios[:4] = ratios
        image = synthetic_image(rng, config.width, config.height, blobs=8, boxes=5)
        pool = random_weights(rng, config, image)
        tune_thresholds(config, pool, [0.9, 0.9, 0.85, 0.3], [0.6, 0.5, 0.5])
        result = model.run_frame(image, config, 1)
        levels = {level for level, _, _, _, _ in detection_list(result)}
        if len(levels) < 2 or not 6 <= result.detections <= 20:
            continue
        if estimate_cycles(config, result) > MAX_CYCLES:
            continue
        return seed, config, image
    raise RuntimeError("no seed gives the pyramid pattern")


PASSES_REQUIRED = [(5, 1), (12, 0), (8, 2), (9, 2), (11, 4), (12, 4), (0, 3), (12, 6)]
PASSES_ISOLATED = [(4, 1), (6, 1), (7, 2), (10, 2), (10, 4)]


def case_passes():
    best = None
    for seed in range(300, 1300):
        rng = np.random.default_rng(seed)
        config = model.Config(width=72, height=48, levels=1, late_stages=4, late_groups=[3, 3, 4, 5])
        image = synthetic_image(rng, config.width, config.height, blobs=8, boxes=5)
        random_weights(rng, config, image)
        level = model.run_level(image, config, 0)
        index = {position: number for number, position in enumerate(level.positions)}
        required = [index[position] for position in PASSES_REQUIRED]
        features = level.features
        sums = level.cascade.stage_sums
        config.early_thresholds = [int(sums[required, stage].min()) for stage in range(4)]
        for stage in range(config.late_stages):
            scores = model.late_stage_score(features, config.weights, config.late_entries(stage))
            config.late_thresholds[stage] = int(scores[required].min())
        level = model.run_level(image, config, 0)
        detection = level.cascade.detection
        if any(detection[index[position]] for position in PASSES_ISOLATED):
            continue
        early_rejects = int((level.cascade.early_reject >= 0).sum())
        late_rejects = int((level.cascade.late_reject >= 0).sum())
        if early_rejects == 0 or late_rejects == 0:
            continue
        count = int(detection.sum())
        if best is None or count < best[0]:
            best = (count, seed, config, image)
        if count <= len(PASSES_REQUIRED) + 2:
            break
    if best is None:
        raise RuntimeError("no seed gives the passes pattern")
    return best[1], best[2], best[3]


def case_empty():
    for seed in range(400, 700):
        rng = np.random.default_rng(seed)
        config = model.Config(width=64, height=40, levels=2, late_stages=2, late_groups=[3, 5, 0, 0])
        config.ratios[1] = 0x1800
        image = synthetic_image(rng, config.width, config.height)
        pool = random_weights(rng, config, image)
        tune_thresholds(config, pool, [0.8, 0.8, 0.8, 0.5], [0.5])
        probe = model.run_cascade(pool, config)
        survivors = (probe.early_reject < 0) & (probe.late_reject != 0)
        scores = model.late_stage_score(pool, config.weights, config.late_entries(1))
        config.late_thresholds[1] = threshold_above(scores[survivors])
        result = model.run_frame(image, config, 1)
        rejects = np.concatenate([level.cascade.late_reject for level in result.levels])
        if result.detections == 0 and (rejects == 0).any() and (rejects == 1).any():
            return seed, config, image
    raise RuntimeError("no seed gives an empty frame")


def case_late0():
    for seed in range(500, 800):
        rng = np.random.default_rng(seed)
        config = model.Config(width=80, height=56, levels=1, late_stages=0)
        image = synthetic_image(rng, config.width, config.height)
        pool = random_weights(rng, config, image)
        tune_thresholds(config, pool, [0.85, 0.85, 0.85, 0.15], [])
        result = model.run_frame(image, config, 1)
        rejects = result.levels[0].cascade.early_reject
        if all((rejects == stage).any() for stage in range(4)) and 5 <= result.detections <= 20:
            return seed, config, image
    raise RuntimeError("no seed gives the late0 pattern")


def random_ratio(rng, width):
    lowest = max(model.RATIO_ONE + 1, -(-width * 4096 // model.SCALED_WIDTH))
    if rng.random() < 0.25:
        return model.RATIO_ONE
    return int(rng.integers(lowest, 0x3000))


def case_random():
    for seed in range(600, 1600):
        rng = np.random.default_rng(seed)
        width = int(rng.integers(3, 19)) * 8
        height = int(rng.integers(24, 97))
        levels = int(rng.integers(1, 5))
        config = model.Config(width=width, height=height, levels=levels)
        for level in range(levels):
            config.ratios[level] = random_ratio(rng, width)
        if level_beats(config) * levels > MAX_BEATS:
            continue
        config.late_stages = int(rng.integers(1, 5))
        config.late_groups = [int(rng.integers(1, 9)) for _ in range(4)]
        image = synthetic_image(rng, width, height)
        pool = random_weights(rng, config, image)
        if len(pool) < 20:
            continue
        early = [float(rng.uniform(0.7, 0.95)) for _ in range(3)] + [float(rng.uniform(0.2, 0.5))]
        late = [float(rng.uniform(0.4, 0.8)) for _ in range(config.late_stages)]
        tune_thresholds(config, pool, early, late)
        result = model.run_frame(image, config, 1)
        if estimate_cycles(config, result) > MAX_CYCLES:
            continue
        rejects = np.concatenate([level.cascade.early_reject for level in result.levels])
        if not ((rejects >= 0) & (rejects < 3)).any() or result.detections < 2:
            continue
        return seed, config, image
    raise RuntimeError("no seed gives a random case")


# Pair 4g+p is read by select port p. In each case two ports read the
# lower half of the features and two the upper half, and the swapped
# case turns this round, so that every port reads every feature once.
SCORE_GROUPS = model.FEATURES // 2


def nonzero_weight(rng):
    weight = int(rng.integers(-128, 127))
    return weight + 1 if weight >= 0 else weight


def score_pairs(rng, config, swapped):
    for group in range(SCORE_GROUPS):
        for port in range(model.GROUP_PAIRS):
            half = (port + swapped) % 2
            feature = group + SCORE_GROUPS * half
            entry = model.LATE_FIRST_ENTRY + model.GROUP_PAIRS * group + port
            config.weights[entry] = model.encode_pair(feature, nonzero_weight(rng))


def scores_case(first_seed, swapped):
    for seed in range(first_seed, first_seed + 300):
        rng = np.random.default_rng(seed)
        config = model.Config(width=32, height=28, levels=1, late_stages=1,
                              late_groups=[SCORE_GROUPS, 0, 0, 0])
        image = synthetic_image(rng, config.width, config.height, blobs=8, boxes=5)
        random_stumps(rng, config, level_features(image, config))
        score_pairs(rng, config, swapped)
        pass_every_window(config)
        result = model.run_frame(image, config, 1)
        scores = result.levels[0].cascade.score
        if scores.min() >= 0 or scores.max() <= 0 or len(set(scores.tolist())) < len(scores):
            continue
        return seed, config, image
    raise RuntimeError("no seed gives the scores pattern")


def case_scores():
    return scores_case(700, 0)


def case_scores_swapped():
    return scores_case(1000, 1)


# The smallest ratio that gives each output width, so W * 4096 / R lies
# just below a whole number and the rounding up is taken at its limit
RATIO_WIDTHS = [39, 38, 37, 36, 35, 34, 33]


def smallest_ratio(width, out_width):
    return -(-width * 4096 // out_width)


def case_ratios():
    for seed in range(800, 1100):
        rng = np.random.default_rng(seed)
        config = model.Config(width=40, height=28, levels=8, late_stages=0)
        config.ratios = [model.RATIO_ONE] + [smallest_ratio(config.width, width) for width in RATIO_WIDTHS]
        image = synthetic_image(rng, config.width, config.height, blobs=8, boxes=5)
        random_stumps(rng, config, level_features(image, config))
        pass_every_window(config)
        result = model.run_frame(image, config, 1)
        if any(level.geometry.windows == 0 for level in result.levels):
            raise RuntimeError("a level of the ratios case has no window")
        scores = np.concatenate([level.cascade.score for level in result.levels])
        if scores.min() >= 0 or scores.max() <= 0:
            continue
        return seed, config, image
    raise RuntimeError("no seed gives the ratios pattern")


# One window, which passes its last early stage and its late stage with
# sums equal to the thresholds
def case_tiny():
    rng = np.random.default_rng(900)
    config = model.Config(width=24, height=24, levels=1, late_stages=1, late_groups=[2, 0, 0, 0])
    image = synthetic_image(rng, config.width, config.height)
    pool = random_weights(rng, config, image)
    tune_thresholds(config, pool, [None, None, None, 1.0], [1.0])
    return 900, config, image


# Levels 2 and 3 are at least six cells high but five and four cells
# wide, so they have no window. Every window of levels 0 and 1 is a
# detection, which makes any window presented on a narrow level an extra
# record.
NARROW_RATIOS = [0x1000, 0x1900, 0x2000, 0x2800]


def case_narrow():
    for seed in range(1100, 1400):
        rng = np.random.default_rng(seed)
        config = model.Config(width=40, height=64, levels=4, late_stages=1, late_groups=[3, 0, 0, 0])
        config.ratios[:4] = NARROW_RATIOS
        image = synthetic_image(rng, config.width, config.height, blobs=8, boxes=5)
        random_weights(rng, config, image)
        pass_every_window(config)
        result = model.run_frame(image, config, 1)
        windows = [level.geometry.windows for level in result.levels]
        narrow = [level.geometry.cell_cols < 6 <= level.geometry.cell_rows for level in result.levels]
        if windows[:2] != [55, 5] or narrow != [False, False, True, True]:
            raise RuntimeError("the narrow case has the wrong level geometry")
        scores = np.concatenate([level.cascade.score for level in result.levels])
        if scores.min() >= 0 or scores.max() <= 0:
            continue
        return seed, config, image
    raise RuntimeError("no seed gives the narrow pattern")


CASES_BUILT = {
    "workload":       (case_workload, True),
    "pyramid":        (case_pyramid, False),
    "passes":         (case_passes, False),
    "empty":          (case_empty, False),
    "late0":          (case_late0, False),
    "random":         (case_random, False),
    "scores":         (case_scores, False),
    "scores_swapped": (case_scores_swapped, False),
    "ratios":         (case_ratios, False),
    "tiny":           (case_tiny, False),
    "narrow":         (case_narrow, False),
}


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="generate the testbench cases")
    parser.add_argument("--out", default=CASES, help="case folder")
    parser.add_argument("names", nargs="*", default=list(CASES_BUILT))
    arguments = parser.parse_args()

    failed = False
    for name in arguments.names:
        build, workload = CASES_BUILT[name]
        seed, config, image = build()
        result = write_case(os.path.join(arguments.out, name), config, image, workload)
        beats = level_beats(config)
        cycles = estimate_cycles(config, result)
        simple = simple_cycles(config, result)
        print(f"{name}: seed {seed}, {config.width}x{config.height}, {config.levels} levels, "
              f"{beats} beats a level, {beats * config.levels} beats, "
              f"about {cycles:,} cycles ({simple:,} by front end plus 16 a window), "
              f"{result.detections} detections, {len(result.records)} records")
        print(f"  thresholds early {config.early_thresholds}, late stages {config.late_stages} "
              f"groups {config.late_groups[:config.late_stages]} "
              f"thresholds {config.late_thresholds[:config.late_stages]}")
        for line in window_summary(result):
            print(line)
        for line in detections_text(result):
            print(line)
        if cycles > MAX_CYCLES or beats * config.levels > MAX_BEATS:
            print(f"  {name} exceeds the simulation limits")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
