# ------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ------------------------------------------------------------------

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fulmar_model as model


def flat_config(width, height, **settings):
    config = model.Config(width=width, height=height, **settings)
    for stump in range(model.EARLY_STUMPS):
        config.weights[stump] = model.encode_stump(300, 0, 0, 0)
    config.early_thresholds = [-32768] * 4
    return config


# ------------------------------------------------------------------
# Level geometry
# ------------------------------------------------------------------

@pytest.mark.parametrize("ratio, out_width, out_height", [
    (0x1000, 1024, 512),
    (0x142A, 813, 407),
    (0x1966, 646, 323),
    (0x1FFE, 513, 257),
    (0x2848, 407, 204),
    (0x32BB, 323, 162),
    (0x3FF8, 257, 129),
    (0x50A7, 204, 102),
])
def test_output_sizes_full_frame(ratio, out_width, out_height):
    geometry = model.level_geometry(1024, 512, ratio)
    assert (geometry.out_width, geometry.out_height) == (out_width, out_height)
    assert geometry.cell_cols == out_width // 4
    assert geometry.cell_rows == out_height // 4


def test_output_sizes_small():
    # 96 * 4096 / 5120 = 76.8 and 64 * 4096 / 5120 = 51.2
    geometry = model.level_geometry(96, 64, 0x1400)
    assert (geometry.out_width, geometry.out_height) == (77, 52)
    assert (geometry.cell_cols, geometry.cell_rows) == (19, 13)
    assert geometry.windows == 14 * 8

    geometry = model.level_geometry(64, 32, 0x2000)
    assert (geometry.out_width, geometry.out_height) == (32, 16)
    assert geometry.windows == 0

    geometry = model.level_geometry(24, 24, 0x1000)
    assert (geometry.cell_cols, geometry.cell_rows, geometry.windows) == (6, 6, 1)


def test_scaled_output_matches_geometry():
    image = np.arange(40 * 24).reshape(24, 40) % 251
    for ratio in (0x1000, 0x1333, 0x1800, 0x2A00, 0x7FFF):
        geometry = model.level_geometry(40, 24, ratio)
        assert model.scale(image, ratio).shape == (geometry.out_height, geometry.out_width)


def test_width_limit():
    config = model.Config(width=824, height=8)
    config.ratios[0] = 0x1001
    with pytest.raises(ValueError):
        config.validate()
    config.ratios[0] = 0x1000
    config.validate()
    config.width = 816
    config.ratios[0] = 0x1001
    config.validate()


def test_late_group_limit():
    config = model.Config(width=64, height=64, late_groups=[120, 120, 1, 0])
    with pytest.raises(ValueError):
        config.validate()
    config.late_groups = [120, 100, 20, 0]
    config.validate()


# ------------------------------------------------------------------
# Scaler
# ------------------------------------------------------------------

def test_ratio_one_is_lowpass():
    # one row, so the vertical low-pass returns it unchanged
    image = np.array([[0, 0, 0, 255, 0, 0, 0, 0]])
    assert model.scale(image, 0x1000).tolist() == [[0, 0, 64, 128, 64, 0, 0, 0]]


def test_ratio_one_is_separable_lowpass():
    rng = np.random.default_rng(5)
    image = rng.integers(0, 256, size=(9, 16))
    height, width = image.shape
    expected = np.zeros_like(image)
    rows = np.zeros_like(image)
    for y in range(height):
        for x in range(width):
            left = image[y][max(x - 1, 0)]
            right = image[y][min(x + 1, width - 1)]
            rows[y][x] = (left + 2 * image[y][x] + right + 2) // 4
    for y in range(height):
        for x in range(width):
            above = rows[max(y - 1, 0)][x]
            below = rows[min(y + 1, height - 1)][x]
            expected[y][x] = (above + 2 * rows[y][x] + below + 2) // 4
    assert np.array_equal(model.scale(image, 0x1000), expected)


def test_horizontal_clamping():
    # x = 0: (200 + 400 + 0 + 2) >> 2, x = 7: (0 + 200 + 100 + 2) >> 2
    image = np.array([[200, 0, 0, 0, 0, 0, 0, 100]])
    assert model.scale(image, 0x1000).tolist() == [[150, 50, 0, 0, 0, 0, 25, 75]]


def test_vertical_clamping():
    image = np.zeros((4, 8), dtype=np.int64)
    image[0, :] = 200
    output = model.scale(image, 0x1000)
    assert output[:, 0].tolist() == [150, 50, 0, 0]


def test_resample_ratio_one_and_half():
    # Hl of a ramp of 16 per pixel is 4, 16, ..., 96, 108
    image = np.array([[16 * x for x in range(8)]])
    stages = model.scale_stages(image, 0x1800)
    assert stages["Hl"].tolist() == [[4, 16, 32, 48, 64, 80, 96, 108]]
    assert stages["O"].tolist() == [[4, 24, 48, 72, 96, 108]]


def test_resample_fraction_quarter():
    # u = 1: sx = 5120, x0 = 1, fx = 4, (16 * 12 + 32 * 4 + 8) >> 4
    image = np.array([[16 * x for x in range(8)]])
    assert model.scale(image, 0x1400)[0, :3].tolist() == [4, 20, 40]


def test_vertical_resample():
    # rows 0 to 7 hold 0, 16, ..., 112 and every column is alike
    image = np.repeat(np.array([[16 * y] for y in range(8)]), 8, axis=1)
    output = model.scale(image, 0x1800)
    assert output.shape == (6, 6)
    assert output[:, 3].tolist() == [4, 24, 48, 72, 96, 108]


# ------------------------------------------------------------------
# Channel unit
# ------------------------------------------------------------------

def test_flat_cell():
    output = np.full((8, 8), 100)
    cells = model.cell_channels(output)
    assert cells.shape == (2, 2, 8)
    assert cells[0, 0].tolist() == [100, 0, 0, 0, 0, 0, 0, 0]


def test_flat_image_through_scaler():
    cells = model.cell_channels(model.scale(np.full((24, 24), 100), 0x1000))
    assert np.all(cells[:, :, 0] == 100)
    assert np.all(cells[:, :, 1:] == 0)


def test_vertical_edge():
    # a step of 40 between columns 7 and 8 gives O = 20 x7, 30, 50, 60 x7
    image = np.array([[20] * 8 + [60] * 8] * 8)
    output = model.scale(image, 0x1000)
    assert output[0].tolist() == [20] * 7 + [30, 50] + [60] * 7
    gx, gy, magnitude, bins = model.gradient(output)
    assert magnitude[0].tolist() == [0] * 6 + [10, 30, 30, 10] + [0] * 6
    assert np.all(gy == 0)
    assert np.all(bins[magnitude > 0] == 0)

    # cell 1: luma (4 * 90 + 8) >> 4, magnitude (4 * 40 + 16) >> 5
    cells = model.cell_channels(output)
    assert cells[0, 1].tolist() == [23, 5, 5, 0, 0, 0, 0, 0]
    assert cells[0, 2].tolist() == [58, 5, 5, 0, 0, 0, 0, 0]
    assert cells[0, 0].tolist() == [20, 0, 0, 0, 0, 0, 0, 0]
    assert cells[0, 3].tolist() == [60, 0, 0, 0, 0, 0, 0, 0]


def test_horizontal_edge_goes_to_bin_2():
    image = np.array([[20] * 8] * 4 + [[60] * 8] * 4)
    cells = model.cell_channels(model.scale(image, 0x1000))
    assert cells[0, 0].tolist() == [23, 5, 0, 0, 5, 0, 0, 0]
    assert cells[1, 1].tolist() == [58, 5, 0, 0, 5, 0, 0, 0]


@pytest.mark.parametrize("gx, gy, expected", [
    (64, 0, 0),
    (64, 36, 0),
    (64, 37, 1),
    (64, 110, 1),
    (64, 111, 2),
    (0, 5, 2),
    (0, 0, 2),
    (-1, 200, 3),
    (-64, 111, 3),
    (-64, 110, 4),
    (-64, 37, 4),
    (-64, 36, 5),
    (-5, 0, 0),
    (5, -2, 5),
    (5, -3, 4),
    (-64, -36, 0),
    (-64, -37, 1),
    (0, -7, 2),
])
def test_bin_boundaries(gx, gy, expected):
    assert int(model.orientation_bin(gx, gy)) == expected


def test_gradient_edge_replication():
    output = np.array([[10, 30, 70, 90]] * 4)
    gx, gy, magnitude, _ = model.gradient(output)
    assert gx[0].tolist() == [20, 60, 60, 20]
    assert np.all(gy == 0)


def test_partial_cell_pixels_feed_gradient():
    # column 4 lies outside every cell but its neighbour reads it
    output = np.zeros((4, 5), dtype=np.int64)
    output[:, 4] = 64
    cells = model.cell_channels(output)
    assert cells.shape == (1, 1, 8)
    assert cells[0, 0].tolist() == [0, 8, 8, 0, 0, 0, 0, 0]


def test_channel_range():
    cells = model.cell_channels(np.tile(np.array([0, 255] * 8), (16, 1)))
    assert cells.max() <= 255
    assert cells[0, 0, 0] == (8 * 255 + 8) >> 4


# ------------------------------------------------------------------
# Windows and features
# ------------------------------------------------------------------

def test_feature_index():
    cells = np.zeros((8, 9, 8), dtype=np.int64)
    for cy in range(8):
        for cx in range(9):
            for channel in range(8):
                cells[cy, cx, channel] = (cy * 16 + cx * 8 + channel) % 256
    features = model.window_features(cells)
    positions = model.window_positions(8, 9)
    assert len(positions) == features.shape[0] == 4 * 3
    assert positions[:5] == [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1)]
    for index, (wx, wy) in enumerate(positions):
        for feature in (0, 7, 8, 47, 48, 100, 287, 288, 511):
            assert features[index, feature] == model.feature_value(cells, wx, wy, feature)
    # window (1, 2), feature 100: channel 4, column 0, row 2
    assert features[9, 100] == cells[4, 1, 4]
    assert np.all(features[:, 288:] == 0)


# ------------------------------------------------------------------
# Cascade
# ------------------------------------------------------------------

def cascade_features():
    features = np.zeros((3, model.FEATURE_SPACE), dtype=np.int64)
    features[:, 5] = [10, 20, 30]
    features[:, 6] = [200, 100, 0]
    return features


def test_early_stage_sums_and_reject():
    config = model.Config(width=8, height=8)
    for stump in range(64):
        config.weights[stump] = model.encode_stump(300, 0, 1, -60)
    config.weights[0] = model.encode_stump(5, 15, -10, 20)
    config.weights[16] = model.encode_stump(6, 99, -7, 9)
    config.weights[17] = model.encode_stump(6, 100, -3, 3)
    config.early_thresholds = [0, 14, 16, 17]
    result = model.run_cascade(cascade_features(), config)
    # stage 0: 15 * 1 + leaf of feature 5 (-10 or 20)
    assert result.stage_sums[:, 0].tolist() == [5, 35, 35]
    # stage 1: 14 * 1 + (9 or -7) + (3 or -3)
    assert result.stage_sums[:, 1].tolist() == [26, 20, 4]
    assert result.stage_sums[:, 2].tolist() == [16, 16, 16]
    assert result.early_reject.tolist() == [3, 3, 1]
    assert not result.detection.any()


def test_late_stages_and_score():
    config = model.Config(width=8, height=8)
    for stump in range(64):
        config.weights[stump] = model.encode_stump(300, 0, 2, 0)
    config.early_thresholds = [32, 32, 32, 32]
    config.late_stages = 2
    config.late_groups = [1, 1, 0, 0]
    config.weights[64] = model.encode_pair(5, 3)
    config.weights[65] = model.encode_pair(6, -2)
    config.weights[66] = model.encode_pair(400, 127)
    config.weights[67] = model.encode_pair(5, 0)
    config.weights[68] = model.encode_pair(5, -128)
    config.weights[69] = model.encode_pair(6, 1)
    config.weights[70] = model.encode_pair(0, 0)
    config.weights[71] = model.encode_pair(0, 0)
    config.late_thresholds = [-350, -3800]
    result = model.run_cascade(cascade_features(), config)
    assert result.early_reject.tolist() == [-1, -1, -1]
    # stage 0: 3 * f5 - 2 * f6, stage 1: -128 * f5 + f6
    assert result.late_scores[:, 0].tolist() == [-370, -140, 90]
    assert result.late_scores[:, 1].tolist() == [0, -2460, -3840]
    assert result.late_reject.tolist() == [0, -1, 1]
    assert result.detection.tolist() == [False, True, False]
    assert int(result.score[1]) == -2460


def test_score_without_late_stages():
    config = model.Config(width=8, height=8)
    for stump in range(64):
        config.weights[stump] = model.encode_stump(300, 0, -3, 0)
    config.early_thresholds = [-48, -48, -48, -48]
    result = model.run_cascade(cascade_features(), config)
    assert result.detection.all()
    assert result.score.tolist() == [-48, -48, -48]


# ------------------------------------------------------------------
# Records and packing
# ------------------------------------------------------------------

def test_detection_record():
    assert model.pack_detection(3, 17, 5, -2) == 0x5888_5000_FFFF_FFFE
    assert model.pack_detection(0, 0, 0, 0) == 0x4000_0000_0000_0000
    assert model.pack_detection(7, 250, 122, 0x7FFFFFFF) == 0x7FD7_A000_7FFF_FFFF


def test_frame_end_record():
    assert model.pack_frame_end(1, 7) == 0x8000_0001_0000_0007
    assert model.pack_frame_end(65537, 0) == 0x8000_0001_0000_0000


def test_record_round_trip():
    record = model.unpack_record(model.pack_detection(5, 200, 99, -123456))
    assert record == {"type": "detection", "level": 5, "wx": 200, "wy": 99, "score": -123456}


def test_weight_packing():
    assert model.encode_stump(287, 200, -3, 63) == 0x3FFB_911F
    assert model.decode_stump(0x3FFB_911F) == (287, 200, -3, 63)
    assert model.encode_stump(0, 0, -64, -64) == 0x4080_0000
    assert model.encode_pair(511, -1) == 0x00FF_01FF
    assert model.decode_pair(0x0080_0120) == (288, -128)


def test_register_writes():
    config = model.Config(width=96, height=64, levels=3,
                          early_thresholds=[-1, 2, -32768, 32767],
                          late_stages=1, late_groups=[2, 7, 0, 0],
                          late_thresholds=[-5, 0, 0, 0])
    writes = dict(config.register_writes())
    assert writes[0x00C] == 0x0040_0060
    assert writes[0x010] == 3
    assert writes[0x014] == 0x0002_FFFF
    assert writes[0x018] == 0x7FFF_8000
    assert writes[0x01C] == 1
    assert writes[0x020] == 0x0000_0702
    assert writes[0x030] == 0xFFFF_FFFB
    assert writes[0x05C] == 0x1000
    assert 0x004 not in writes
    weights = sorted(address for address in writes if address >= 0x1000)
    assert weights == [0x1000 + 4 * entry for entry in range(72)]


def test_pixel_beats():
    image = np.arange(16, dtype=np.int64).reshape(1, 16)
    assert model.pixel_beats(image) == [0x0706_0504_0302_0100, 0x0F0E_0D0C_0B0A_0908]


# ------------------------------------------------------------------
# Identity and interrupt
# ------------------------------------------------------------------

ERROR_BITS = [model.STATUS_START_ERROR, model.STATUS_FRAMING_ERROR, model.STATUS_ABORTED]


def test_id_values():
    assert model.id_value(1) == 0x464D_0001
    assert model.id_value(2) == 0x464D_0002
    assert model.id_value(3) == 0x464D_0003
    assert model.id_value(5) == 0x464D_0005
    with pytest.raises(ValueError):
        model.id_value(4)
    with pytest.raises(ValueError):
        model.next_irq(0, 1, 1, 0, 0)


@pytest.mark.parametrize("revision", [1, 5])
def test_irq_follows_done(revision):
    for enable in (0, 1):
        for done in (0, 1):
            for errors in range(0, 0x40, 4):
                for cleared in (0, 0x3C):
                    assert model.next_irq(revision, enable, done, errors, cleared) == (enable & done)


@pytest.mark.parametrize("error", ERROR_BITS)
def test_irq_error_bit(error):
    assert model.next_irq(2, 1, 0, error, 0) == 1
    assert model.next_irq(2, 0, 0, error, 0) == 0
    assert model.next_irq(2, 1, 0, error, error) == 0
    assert model.next_irq(2, 1, 0, error, model.STATUS_ERRORS & ~error) == 1
    assert model.next_irq(2, 1, 1, error, error) == 1
    assert model.next_irq(1, 1, 0, error, 0) == 0
    assert model.next_irq(3, 1, 0, error, 0) == 1
    assert model.next_irq(5, 1, 0, error, 0) == 0


def test_irq_ignores_other_status_bits():
    # ARMED, BUSY and CORE_IN_RESET never raise irq
    assert model.next_irq(2, 1, 0, 0x43, 0) == 0
    assert model.next_irq(2, 1, 0, model.STATUS_DONE, 0) == 0


def test_irq_errors_cleared_one_at_a_time():
    held = model.STATUS_START_ERROR | model.STATUS_ABORTED
    assert model.next_irq(2, 1, 0, held, model.STATUS_START_ERROR) == 1
    assert model.next_irq(2, 1, 0, model.STATUS_ABORTED, model.STATUS_ABORTED) == 0
    assert model.next_irq(2, 1, 0, held, held) == 0


def step_status(revision, status, enable, events, cleared):
    """One clk_cfg edge of STATUS bits 2 to 5 and of irq."""
    kept = events | (status & ~cleared)
    irq = model.next_irq(revision, enable, kept & model.STATUS_DONE, status, cleared)
    return kept & (model.STATUS_DONE | model.STATUS_ERRORS), irq


def test_irq_sequence():
    # events and W1C data of each cycle, then irq after its edge in revisions 1 and 2
    cycles = [
        (model.STATUS_FRAMING_ERROR, 0, 0, 0),
        (0, 0, 0, 1),
        (model.STATUS_DONE, 0, 1, 1),
        (0, model.STATUS_DONE, 0, 1),
        (0, 0, 0, 1),
        (0, model.STATUS_FRAMING_ERROR, 0, 0),
        (model.STATUS_DONE, 0, 1, 1),
        (0, model.STATUS_DONE, 0, 0),
    ]
    for revision in (1, 2):
        status = 0
        for events, cleared, irq_1, irq_2 in cycles:
            status, irq = step_status(revision, status, 1, events, cleared)
            assert irq == (irq_1 if revision == 1 else irq_2)
        assert status == 0


# ------------------------------------------------------------------
# Level and frame
# ------------------------------------------------------------------

def test_frame_records():
    config = flat_config(32, 28, levels=2)
    config.ratios[1] = 0x2000
    image = np.full((28, 32), 80)
    results = model.run_frames([image, image], config, first_frame_count=1)
    first = results[0]
    assert first.levels[0].positions == [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1)]
    assert first.levels[1].positions == []
    assert first.detections == 6
    assert first.records[0] == model.pack_detection(0, 0, 0, 0)
    assert first.records[5] == model.pack_detection(0, 2, 1, 0)
    assert first.records[-1] == 0x8000_0001_0000_0006
    assert results[1].records[-1] == 0x8000_0002_0000_0006


def test_empty_frame():
    config = flat_config(32, 32)
    config.early_thresholds[2] = 1
    result = model.run_frame(np.zeros((32, 32)), config, 9)
    assert result.records == [0x8000_0009_0000_0000]


def test_budget_table():
    rows = model.frame_budget()
    assert [row[4] for row in rows] == [524288, 352311, 239276, 164736,
                                        122452, 97126, 82177, 73288]
    assert sum(row[4] for row in rows) == 1655654


# ------------------------------------------------------------------
# Scalar cross-check
# ------------------------------------------------------------------

def scalar_scale(image, ratio):
    height, width = len(image), len(image[0])
    geometry = model.level_geometry(width, height, ratio)

    def clampx(x):
        return min(max(x, 0), width - 1)

    def clampy(y):
        return min(max(y, 0), height - 1)

    hl = [[(row[clampx(x - 1)] + 2 * row[x] + row[clampx(x + 1)] + 2) >> 2 for x in range(width)]
          for row in image]
    hr = []
    for y in range(height):
        line = []
        for u in range(geometry.out_width):
            sx = u * ratio
            x0 = sx >> 12
            fx = (sx >> 8) & 15
            line.append((hl[y][x0] * (16 - fx) + hl[y][clampx(x0 + 1)] * fx + 8) >> 4)
        hr.append(line)
    lp = [[(hr[clampy(y - 1)][u] + 2 * hr[y][u] + hr[clampy(y + 1)][u] + 2) >> 2
           for u in range(geometry.out_width)] for y in range(height)]
    output = []
    for v in range(geometry.out_height):
        sy = v * ratio
        y0 = sy >> 12
        fy = (sy >> 8) & 15
        output.append([(lp[y0][u] * (16 - fy) + lp[clampy(y0 + 1)][u] * fy + 8) >> 4
                       for u in range(geometry.out_width)])
    return output


def scalar_bin(gx, gy):
    if gy < 0 or (gy == 0 and gx < 0):
        gx, gy = -gx, -gy
    below_30 = 64 * gy < 37 * abs(gx)
    below_60 = 64 * gy < 111 * abs(gx)
    if gx >= 0:
        return 0 if below_30 else 1 if below_60 else 2
    return 5 if below_30 else 4 if below_60 else 3


def scalar_cells(output):
    height, width = len(output), len(output[0])
    cells = np.zeros((height // 4, width // 4, 8), dtype=np.int64)
    for cy in range(height // 4):
        for cx in range(width // 4):
            sums = [0] * 8
            for v in range(4 * cy, 4 * cy + 4):
                for u in range(4 * cx, 4 * cx + 4):
                    gx = output[v][min(u + 1, width - 1)] - output[v][max(u - 1, 0)]
                    gy = output[min(v + 1, height - 1)][u] - output[max(v - 1, 0)][u]
                    magnitude = abs(gx) + abs(gy)
                    sums[0] += output[v][u]
                    sums[1] += magnitude
                    sums[2 + scalar_bin(gx, gy)] += magnitude
            cells[cy, cx] = [(sums[0] + 8) >> 4] + [(total + 16) >> 5 for total in sums[1:]]
    return cells


def scalar_window(cells, wx, wy, config):
    def feature(index):
        return model.feature_value(cells, wx, wy, index)

    sums = [0] * 4
    for stump in range(64):
        index, threshold, leaf_le, leaf_gt = model.decode_stump(config.weights[stump])
        sums[stump // 16] += leaf_gt if feature(index) > threshold else leaf_le
    for stage in range(4):
        if sums[stage] < config.early_thresholds[stage]:
            return None
    score = sums[3]
    for stage in range(config.late_stages):
        score = 0
        for entry in config.late_entries(stage):
            index, weight = model.decode_pair(config.weights[entry])
            score += feature(index) * weight
        if score < config.late_thresholds[stage]:
            return None
    return score


@pytest.mark.parametrize("seed", range(6))
def test_vector_matches_scalar(seed):
    rng = np.random.default_rng(seed)
    width = int(rng.integers(6, 10)) * 8
    height = int(rng.integers(40, 64))
    y, x = np.mgrid[0:height, 0:width]
    blocks = rng.integers(0, 160, size=(height // 8 + 1, width // 8 + 1))
    image = np.kron(blocks, np.ones((8, 8), dtype=np.int64))[:height, :width]
    image += (x * 40) // width + (y * 30) // height
    image += np.where((x - width // 2) ** 2 + (y - height // 3) ** 2 < 90, 60, 0)
    image += rng.integers(0, 4, size=(height, width))
    config = model.Config(width=width, height=height, levels=3)
    config.ratios[:3] = [0x1000, int(rng.integers(0x1001, 0x1800)), int(rng.integers(0x1800, 0x2400))]
    config.late_stages = int(seed % 5)
    config.late_groups = [int(rng.integers(1, 4)) for _ in range(4)]
    samples = model.window_features(model.cell_channels(model.scale(image, 0x1000)))
    for stump in range(64):
        feature = int(rng.integers(0, 300))
        threshold = int(samples[rng.integers(0, len(samples)), feature]) if feature < 288 else 0
        config.weights[stump] = model.encode_stump(feature, threshold,
                                                   int(rng.integers(-64, 64)), int(rng.integers(-64, 64)))
    for entry in range(64, 64 + 4 * sum(config.late_groups)):
        config.weights[entry] = model.encode_pair(int(rng.integers(0, 512)), int(rng.integers(-128, 128)))
    config.early_thresholds = [int(rng.integers(-250, -50)) for _ in range(4)]
    config.late_thresholds = [int(rng.integers(-12000, 0)) for _ in range(4)]

    result = model.run_frame(image, config, 3)
    assert result.detections > 0
    expected = []
    for level in range(config.levels):
        output = scalar_scale(image.tolist(), config.ratios[level])
        assert np.array_equal(result.levels[level].output, np.array(output))
        cells = scalar_cells(output)
        assert np.array_equal(result.levels[level].cells, cells)
        for wx, wy in model.window_positions(cells.shape[0], cells.shape[1]):
            score = scalar_window(cells, wx, wy, config)
            if score is not None:
                expected.append(model.pack_detection(level, wx, wy, score))
    expected.append(model.pack_frame_end(3, len(expected)))
    assert result.records == expected


# ------------------------------------------------------------------
# Resets that assert at a clock edge
# ------------------------------------------------------------------

def test_port_in_reset():
    assert [model.port_in_reset(edge) for edge in (1, 2, 3, 4)] == [False, False, True, True]


def test_frame_end_outcome():
    # The last record leaves at D0 - 1; the control domain samples at its
    # first edge after D0
    d0 = 101
    assert model.frame_end_outcome(d0 - 3, d0, 0) == (False, False, True)
    assert model.frame_end_outcome(d0 - 2, d0, 0) == (False, False, True)
    assert model.frame_end_outcome(d0 - 1, d0, 0) == (True, False, True)
    assert model.frame_end_outcome(d0, d0, 0) == (True, False, True)
    assert model.frame_end_outcome(d0 + 1, d0, 0) == (True, True, False)
    assert model.frame_end_outcome(d0 + 1, d0, 1) == (True, False, True)
    assert model.frame_end_outcome(d0 + 2, d0, 1) == (True, True, False)


def test_capture_and_weight_outcomes():
    assert model.capture_outcome_control(10, 10) == "none"
    assert model.capture_outcome_control(11, 10) == "discarded"
    assert model.capture_outcome_control(12, 10) == "discarded"
    assert model.capture_outcome_control(13, 10) == "runs"
    assert model.weight_outcome_control(20, 20) == "not taken"
    assert model.weight_outcome_control(21, 20) == "completed without acknowledge"

