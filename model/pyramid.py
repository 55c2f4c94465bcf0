# ------------------------------------------------------------------
# pyramid.py : full-size eight-level frame for the budget run
# ------------------------------------------------------------------

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fulmar_model as model
import make_cases

OUTPUT = os.path.join(make_cases.REPOSITORY, "build", "pyramid")
SEED = 1024


def build(seed=SEED):
    rng = np.random.default_rng(seed)
    config = model.Config(width=model.MAX_IN_WIDTH, height=model.MAX_IN_HEIGHT, levels=model.MAX_LEVELS,
                          ratios=list(model.PRESET_RATIOS), late_stages=4, late_groups=[4, 8, 16, 32])
    image = make_cases.synthetic_image(rng, config.width, config.height, blobs=120, boxes=60)
    pool = make_cases.random_weights(rng, config, image)

    # about 3% reach the late stages, half of them drop at each late stage
    make_cases.tune_thresholds(config, pool, [0.7, 0.6, 0.5, 0.15], [0.5, 0.5, 0.5, 0.5])
    return config, image


def main():
    parser = argparse.ArgumentParser(description="generate the full pyramid frame")
    parser.add_argument("--out", default=OUTPUT, help="output folder")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    start = time.time()
    config, image = build(arguments.seed)
    result = make_cases.write_case(arguments.out, config, image, workload=False,
                                   generator="model/pyramid.py")
    elapsed = time.time() - start

    print(f"{config.width}x{config.height}, {config.levels} levels, "
          f"{make_cases.level_beats(config)} beats a level, {result.detections} detections, "
          f"{len(result.records)} records, model time {elapsed:.1f} s")
    print(f"thresholds early {config.early_thresholds}, late groups {config.late_groups}, "
          f"late thresholds {config.late_thresholds}")
    for line in make_cases.window_summary(result):
        print(line)
    serial = make_cases.estimate_cycles(config, result)
    overlapped = make_cases.estimate_cycles(config, result, overlapped=True)
    print(f"estimated cycles {overlapped:,} with the window scan under the feature path, {serial:,} without")
    model.print_budget(config.width, config.height, config.ratios)
    return 0


if __name__ == "__main__":
    sys.exit(main())
