#!/usr/bin/env python3
"""Directed checks of the reference model; runs under pytest or python3."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fme_model as fm
import make_cases


def cases_by_name():
    return {name: (window, jobs) for name, window, jobs in make_cases.build_cases()}


def run(window, item):
    return fm.run_job(window, item["source"], item, item["weights"])


def hevc_uni_prediction(plane, chroma, x, y, fx, fy):
    # H.265 luma and chroma sample interpolation at 10 bits, then the
    # default weighted prediction of one list
    coef = fm.CHROMA_COEF if chroma else fm.LUMA_COEF
    first = -1 if chroma else -3
    taps = len(coef[0])
    shift1 = 10 - 8
    shift2 = 6
    shift3 = 14 - 10

    def horizontal(row):
        return sum(coef[fx][t] * plane[row][x + first + t] for t in range(taps)) >> shift1

    if fx == 0 and fy == 0:
        value = plane[y][x] << shift3
    elif fy == 0:
        value = horizontal(y)
    elif fx == 0:
        value = sum(coef[fy][t] * plane[y + first + t][x] for t in range(taps)) >> shift1
    else:
        value = sum(coef[fy][t] * horizontal(y + first + t) for t in range(taps)) >> shift2
    return fm.clip((value + (1 << (shift3 - 1))) >> shift3, 0, 1023)


def test_two_pass_form_equals_hevc():
    rng = random.Random(7)
    plane = [[rng.randrange(1024) for _ in range(48)] for _ in range(48)]
    plane[20][20:28] = [0, 1023] * 4
    for chroma in (False, True):
        for fx in range(4):
            for fy in range(4):
                ix, iy = 18, 17
                pred = fm.predict_block(plane, chroma, ix, iy, fx, fy)
                for r in range(8):
                    for c in range(8):
                        assert pred[r][c] == hevc_uni_prediction(plane, chroma, ix + c, iy + r, fx, fy)


def test_integer_position_copies_samples():
    rng = random.Random(3)
    plane = [[rng.randrange(1024) for _ in range(48)] for _ in range(48)]
    for chroma in (False, True):
        pred = fm.predict_block(plane, chroma, 9, 11, 0, 0)
        assert pred == [row[9:17] for row in plane[11:19]]


def test_satd_of_an_impulse():
    zero = [[0] * 8 for _ in range(8)]
    one = [[0] * 8 for _ in range(8)]
    one[5][2] = 1
    assert fm.block_satd(one, zero) == 16
    assert fm.block_satd(zero, one) == 16
    full = [[1023] * 8 for _ in range(8)]
    assert fm.block_satd(full, zero) == 4 * 16 * 1023


def test_satd_bound():
    # the 4x4 transform's largest absolute sum is reached at a vertex of the
    # difference cube, so the sign patterns give the bound of the 20-bit SATD
    worst = 0
    for pattern in range(1 << 16):
        d = [[1 if (pattern >> (4 * r + c)) & 1 else -1 for c in range(4)] for r in range(4)]
        worst = max(worst, sum(abs(x) for row in fm.hadamard4(d) for x in row))
    assert 4 * 1023 * worst < 1 << 20
    assert 255 * 3 * ((1 << 20) - 1) < 1 << 30


def test_candidate_order():
    half = [fm.candidate_offset(i) for i in range(8)]
    assert half == [(-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2)]
    quarter = [fm.candidate_offset(i, (2, -2)) for i in range(8, 16)]
    assert quarter == [(1, -3), (2, -3), (3, -3), (1, -2), (3, -2), (1, -1), (2, -1), (3, -1)]


def test_clamp():
    assert fm.clamp_position(4, 4, 0) == (4, 4, False)
    assert fm.clamp_position(36, 36, 3) == (36, 36, False)
    assert fm.clamp_position(3, 4, 0) == (4, 4, True)
    assert fm.clamp_position(37, 20, 2) == (36, 20, True)
    assert fm.clamp_position(20, 19, 2) == (20, 20, True)
    assert fm.clamp_position(20, 29, 2) == (20, 28, True)
    assert fm.clamp_position(0, 63, 1) == (4, 20, True)


def test_beat_formats():
    word = fm.pack_header(0xBEEF, 3, 2, 36, 63)
    assert word >> 63 == 1
    assert fm.unpack_header(word) == {"hdr": 1, "tag": 0xBEEF, "gen": 3, "brow": 2, "x0": 36, "y0": 63}
    assert word & ((1 << 31) - 1) == 0

    result = {"tag": 0x1234, "engine": 0, "clamped": 1, "best": 13, "dx": -3, "dy": 2,
              "gen": 2, "brow": 1, "cost": (1 << 30) - 1}
    packed = fm.pack_result(result)
    assert (packed >> 38) & 7 == 0b101
    unpacked = fm.unpack_result(packed)
    assert unpacked.pop("zero") == 0
    assert unpacked == result

    plane = [[(7 * r + c) % 1024 for c in range(48)] for r in range(48)]
    beat = fm.pack_fill_beat(plane, 2, 1, 47, 3)
    fields = fm.unpack_fill_beat(beat)
    assert fields["samples"] == plane[47][24:48]
    assert (fields["comp"], fields["bank"], fields["row"], fields["gen"], fields["zero"]) == (2, 1, 47, 3, 0)

    source = {comp: [[comp * 64 + r * 8 + c for c in range(8)] for r in range(8)] for comp in fm.COMPONENTS}
    beats = fm.pack_source_beats(source)
    assert len(beats) == 32
    assert all(b >> 60 == 0 for b in beats)
    assert [(beats[10] >> (10 * i)) & 1023 for i in range(6)] == list(range(60, 66))
    assert [(beats[31] >> (10 * i)) & 1023 for i in range(6)] == list(range(186, 192))


def test_ring_entries():
    assert fm.ring_entry(0, 47) == 47
    assert fm.ring_entry(1, 0) == 48
    assert fm.ring_entry(1, 16) == 0
    assert fm.ring_entry(3, 47) == (144 + 47) % 64


def test_smooth_exact_candidates_win_with_zero_satd():
    window, jobs = cases_by_name()["smooth"]
    expected = [(4, 2, 0), (8, -3, -3), (15, 3, 3), (8, -3, -3), (15, 3, 3), (7, 2, 2), (15, 3, 3),
                (5, -2, 2)]
    clamped = [0, 0, 0, 0, 0, 1, 1, 1]
    for item, (best, dx, dy), flag in zip(jobs, expected, clamped):
        result, trace = run(window, item)
        assert (result["best"], result["dx"], result["dy"]) == (best, dx, dy), item["note"]
        assert result["cost"] == 0
        assert trace[best][3] == (0, 0, 0)
        assert result["clamped"] == flag
        assert sum(1 for entry in trace if entry[4] == 0) == 1, "zero cost must be unique"


def test_flat_window_ties_go_to_index_zero():
    window, jobs = cases_by_name()["flat"]
    result, trace = run(window, jobs[0])
    costs = [entry[4] for entry in trace]
    assert len(set(costs)) == 1
    assert costs[0] == 4 * 768 + 640 + 640
    assert (result["best"], result["dx"], result["dy"]) == (0, -2, -2)
    # the quarter round starts from index 0, so its first candidate is index 8 at (-3, -3)
    assert trace[8][1:3] == (-3, -3)
    for item in jobs[1:]:
        result, _ = run(window, item)
        assert (result["best"], result["cost"]) == (0, 0)


def test_column_window_ties_keep_the_lower_index():
    window, jobs = cases_by_name()["ties"]
    result, trace = run(window, jobs[0])
    zero = [entry[0] for entry in trace if entry[4] == 0]
    assert zero == [2, 4, 7, 9, 14]
    assert (result["best"], result["dx"], result["dy"], result["cost"]) == (2, 2, -2, 0)

    result, trace = run(window, jobs[1])
    assert result["cost"] == 0 and result["dx"] == -1 and result["best"] >= 8
    assert min(entry[4] for entry in trace[:8]) > 0


def test_contrast_window_reaches_both_clips():
    window, jobs = cases_by_name()["clip"]
    low = high = 0
    for item in jobs:
        x0c, y0c, _ = fm.clamp_position(item["x0"], item["y0"], item["brow"])
        for index in range(8):
            dx, dy = fm.candidate_offset(index)
            px, py = 4 * x0c + dx, 4 * y0c + dy
            for comp in fm.COMPONENTS:
                raw = fm.predict_unclipped(window[comp], comp != fm.LUMA, px >> 2, py >> 2, px & 3, py & 3)
                low += sum(1 for row in raw for v in row if v < 0)
                high += sum(1 for row in raw for v in row if v > 1023)
    assert low > 0 and high > 0


def test_case_files_are_current():
    for name, window, jobs in make_cases.build_cases():
        fill, jobs_text = make_cases.case_files(name, window, jobs)
        with open(os.path.join(make_cases.CASE_DIR, name + ".fill.hex")) as stored:
            assert stored.read() == fill, name + ".fill.hex differs from model/make_cases.py"
        with open(os.path.join(make_cases.CASE_DIR, name + ".jobs.hex")) as stored:
            assert stored.read() == jobs_text, name + ".jobs.hex differs from model/make_cases.py"


def test_rows_needed_cover_the_block_row():
    for brow in range(4):
        for y0 in range(8 * brow + 4, 8 * brow + 13):
            rows = fm.rows_needed({"x0": 20, "y0": y0, "brow": brow})
            assert rows[0] >= 8 * brow and rows[-1] <= 8 * brow + 23


def sender_trace(writes, edges):
    """Bit 1 of STATUS on each edge; writes maps an edge to (address, value)."""
    sender = fm.WeightSender()
    return sender, [sender.step(*writes.get(edge, (None, 0))) for edge in range(edges)]


def test_register_ring_values():
    assert fm.SPINE_ID == 0xF3E3
    assert fm.engine_status(True, False) == 0x0001
    assert fm.engine_status(True, True) == 0x0003
    assert fm.engine_status(False, True) == 0x0002


def test_pending_after_a_weight_cr_write():
    sender, pending = sender_trace({10: (fm.WEIGHT_CR, 5)}, 20)
    assert [edge for edge, bit in enumerate(pending) if bit] == [11, 12, 13]
    assert sender.shadow == (4, 2, 5)


def test_pending_stays_set_for_writes_in_flight():
    _, pending = sender_trace({10: (fm.WEIGHT_CR, 5), 12: (fm.WEIGHT_CR, 6)}, 24)
    assert [edge for edge, bit in enumerate(pending) if bit] == list(range(11, 17))
    sender, pending = sender_trace({10: (fm.WEIGHT_CR, 5), 12: (fm.WEIGHT_CR, 6), 14: (fm.WEIGHT_CR, 7)}, 24)
    assert [edge for edge, bit in enumerate(pending) if bit] == list(range(11, 20))
    assert sender.shadow == (4, 2, 7)


def test_weight_y_cb_alone_sends_nothing():
    sender, pending = sender_trace({10: (fm.WEIGHT_Y_CB, 0x0709)}, 20)
    assert not any(pending)
    assert sender.shadow == fm.DEFAULT_WEIGHTS
    assert sender.registers == [9, 7, 2]


def test_weight_y_cb_behind_a_word_in_flight_waits():
    writes = {10: (fm.WEIGHT_CR, 5), 12: (fm.WEIGHT_Y_CB, 0x0308), 30: (fm.WEIGHT_CR, 6)}
    sender = fm.WeightSender()
    pending = [sender.step(*writes.get(edge, (None, 0))) for edge in range(20)]
    assert [edge for edge, bit in enumerate(pending) if bit] == [11, 12, 13]
    assert sender.shadow == (4, 2, 5)
    for edge in range(20, 40):
        sender.step(*writes.get(edge, (None, 0)))
    assert sender.shadow == (8, 3, 6)


def test_pending_rises_before_the_shortest_rst_n_ends():
    clk_ns = 0.8888
    bound = fm.pending_rise_bound_ns(clk_ns, 8.0)
    assert abs(bound - 27.555) < 0.001
    assert bound < fm.RST_N_MIN_CYCLES * clk_ns


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print("model checks passed: %d" % len(tests))
