"""Hand-worked examples for the reference model"""

import bwp_model as model
import gen_cases


def table(bases):
    base = [0] * 256
    slope = [0] * 256
    for index, value in bases.items():
        base[index] = value
    return base, slope


def record(left, right, first_line, area, deficit):
    return model.record_value(left, right, first_line, area, deficit)


def run(left, right):
    area = right - left + 1
    return (left, right, area, 2 * area)


def test_calibration_and_log():
    base, slope = table({0: 7, 4: 5000})
    slope[4] = -100

    # Check d = 900, T = 1054 (i = 4, f = 30), W = 5000 + floor(-11.72)
    assert model.convert(1000, 100, 300, base, slope) == 4988

    # Check a pixel below its dark level
    assert model.convert(50, 100, 300, base, slope) == 7

    # Check both clamps of W and the clamp of T
    base, slope = table({255: 65500})
    slope[255] = 32767
    assert model.convert(4095, 0, 65535, base, slope) == 65535
    base[255] = 5
    slope[255] = -32768
    assert model.convert(4095, 0, 65535, base, slope) == 0


def test_two_run_merge():
    labeler = model.Labeler()
    assert labeler.line(10, [run(20, 24), run(30, 40)]) == []
    assert labeler.line(11, [run(22, 35)]) == []
    assert labeler.open_components() == 1
    closed = labeler.line(12, [])
    assert closed == [record(20, 40, 10, 30, 60)]


def test_corner_touch_and_gap():
    labeler = model.Labeler()
    labeler.line(10, [run(10, 12), run(40, 42)])
    closed = labeler.line(11, [run(13, 15), run(44, 46)])
    assert closed == [record(40, 42, 10, 3, 6)]
    closed = labeler.line(12, [])
    assert closed == sorted([record(10, 15, 10, 6, 12),
                             record(44, 46, 11, 3, 6)])


def test_chained_merge_both_orders():
    # Check the left component oldest, then the right one oldest
    for order in ((8, 9, 10), (10, 9, 8)):
        labeler = model.Labeler()
        spans = ((20, 24), (30, 50), (60, 64))
        for line in range(8, 11):
            labeler.line(line, [run(*span) for span, first in zip(spans, order)
                                if first <= line])
        assert labeler.open_components() == 3
        labeler.line(11, [run(22, 32), run(48, 62)])
        assert labeler.open_components() == 1
        closed = labeler.line(12, [])
        assert closed == [record(20, 64, 8, 88, 176)]
        assert model.record_packet(11, closed[0])[0] == 0x200B


def test_untracked_runs_connect_nothing():
    labeler = model.Labeler(max_runs=2)
    labeler.line(10, [run(10, 11), run(20, 21), run(30, 31)])
    assert labeler.untracked == 1
    closed = labeler.line(11, [run(30, 31)])
    assert closed == sorted([record(10, 11, 10, 2, 4),
                             record(20, 21, 10, 2, 4)])


def test_saturation():
    labeler = model.Labeler()
    full = (7, 1023, 1017, 1017 * 16383)
    for line in range(7, 24):
        labeler.line(line, [full])
    closed = labeler.line(24, [])
    assert len(closed) == 1
    assert closed[0] & 0xFFFFFFFF == 7 | 1023 << 10 | 7 << 20
    assert (closed[0] >> 32) & 0x3FFF == 16383
    assert closed[0] >> 46 == 262143

    # Check two unsaturated halves saturating in their merge
    labeler = model.Labeler()
    labeler.line(7, [(7, 99, 10000, 100000), (200, 300, 10000, 200000)])
    labeler.line(8, [(90, 210, 121, 0)])
    closed = labeler.line(9, [])
    assert (closed[0] >> 32) & 0x3FFF == 16383
    assert closed[0] >> 46 == 262143


def test_zone_membership_with_decreasing_starts():
    starts = [16 * z for z in range(32)]
    starts[0] = 10
    starts[5] = 40
    starts[7] = 128
    zones = model.zone_map(starts)
    assert zones[9] is None
    assert zones[10] == 0
    assert zones[39] == 2
    assert zones[40] == 5
    assert zones[95] == 5
    assert zones[96] == 6
    assert 3 not in zones and 4 not in zones
    assert 7 not in zones
    assert zones[128] == 8
    assert zones[511] == 31


def stim_after_reset():
    words = [model.STIM_RESET] * 4 + [0] * (model.READY_DELAY + 8)
    return words


def packet(words):
    return [model.STIM_TAG | word for word in words] + [0]


def test_cut_short_cal_entry():
    words = stim_after_reset()
    words += packet([0x100005,
                     0x123456, 0x0100, 0x0200,
                     0x654321, 0x0300])
    words += packet([0x1201FF,
                     0x001002, 0x0003, 0x0004,
                     0x005006, 0x0007, 0x0008,
                     0x009])
    chip = model.Chip().run(words)
    assert chip.cal[5] == (0x456, 0x123, 0x0100, 0x0200)
    assert chip.cal[6] == (0, 0, 0, 0)
    assert chip.cal[511] == (0x002, 0x001, 0x0003, 0x0004)
    assert chip.cal[0] == (0x006, 0x005, 0x0007, 0x0008)
    assert chip.cal[1] == (0, 0, 0, 0)


def test_register_wrap_and_readback():
    words = stim_after_reset()
    words += packet([0x30003E, 0x111, 0x222, 0xAB1234, 0xFEDCBA])
    words += packet([0x400000, 0x400001])
    words += packet([0x400001])
    words += packet([0x40003E])
    chip = model.Chip().run(words)
    assert chip.readback_packets == [[0x3000, 0x1234, 0x00],
                                     [0x3001, 0xDCBA, 0xFE],
                                     [0x303E, 0x0111, 0x00]]


def test_case_meta_carries_alarm_hold(tmp_path):
    stim = gen_cases.Stim()
    stim.reset()
    stim.wait_ready()
    stim.idle(8)
    gen_cases.finish("idle", stim, model.MAX_RUNS, root=str(tmp_path))
    meta = model.read_hex(str(tmp_path / "idle" / "meta.hex"))
    assert meta[0] == len(stim)
    assert meta[2:] == [model.ALARM_HOLD, 0xFFFFFFFF]


def test_range_blocks_connect_only_group_and_bar():
    for fillers, top in ((37, False), (2, False), (60, True)):
        lines, held = gen_cases.range_block(fillers, top)
        assert len(lines) == 8 and held == [False] + [True] * 4 + [False] * 3
        assert sum(len(runs) for runs in lines[:5]) == fillers
        assert all(len(runs) <= 12 for runs in lines)

        # Check that only the bar reaches the line above it
        for above, below in zip(lines[:5], lines[1:6]):
            for left, right in below:
                assert all(not (left <= b + 1 and a <= right + 1) for a, b in above) \
                    or (above is lines[4] and top)
        group, bar = lines[5], lines[6]
        (left, right), = bar
        assert all(left <= a and b <= right for a, b in group)


def block_ends(pairs):
    """Chip that has run two blocks whose last lines have the given lengths."""
    stim = gen_cases.Stim()
    stim.reset()
    stim.wait_ready()
    for _ in range(8):
        stim.line([0] * 128)
    for _ in range(7):
        stim.line([0] * 2)
    stim.line([0] * (2 * pairs))
    return model.Chip().run(stim.words)


def test_zone_rule_drops_a_block_that_ends_while_the_packet_ahead_is_sent():
    chip = block_ends(40)
    gen_cases.zone_rule(chip)
    assert [packet[0] for packet in chip.zone_packets] == [0x1000]
    assert [event[0] for event in chip.events] == ["zone"]


def test_zone_rule_keeps_a_block_that_ends_after_the_packet_ahead():
    chip = block_ends(132)
    gen_cases.zone_rule(chip)
    assert [packet[0] for packet in chip.zone_packets] == [0x1000, 0x1001]


def test_zone_rule_refuses_a_block_end_near_the_end_of_the_packet_ahead():
    chip = block_ends(100)
    try:
        gen_cases.zone_rule(chip)
    except gen_cases.CaseError:
        return
    raise AssertionError("block end at 100 pairs was not refused")
