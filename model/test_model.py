import dataclasses
import zlib

import pytest

from dnr_model import (
    ACCESS_ERROR, BORDERS, COMMIT_ERROR, CONTROL, EOL_EARLY, EOL_MISSING, HEIGHT, ID, RANGE_BASE, SCALE, SOF_MID, SPATIAL_BASE,
    STATUS, THRESHOLD, UNWRAP_BASE, WIDTH, WRAP,
    IncompleteStripe, Pixel, RegisterFile, Settings, StripePlan, check_coverage, cordic_phase,
    filter_stripe, framing_status, generated_stripe, pack_result, plan_stripes, result_crc, rounded_mean,
    register_mapped, run_block, run_frame, run_stream, tap_weight, unpack_result, unwrap_distance,
    unwrap_table, weighted_mean, xorshift,
)


# HELPERS

FLAT_RANGE = (16,) * 16


def flat_settings(width, height, borders, taps=9):
    # Every weight is (16 * 16 + 8) >> 4 = 16, so a result is the plain rounded mean.
    return Settings(width=width, height=height, left_border=bool(borders & 1),
                    right_border=bool(borders & 2), range_table=FLAT_RANGE, spatial=(16,) * taps)


def ramp_pixel(x, y):
    return Pixel(i0=x + 10 * y, q0=0, a0=200, i1=0, q1=0, a1=250)


def ramp_image(width, height):
    return [[ramp_pixel(x, y) for x in range(width)] for y in range(height)]


def ramp_stream(width, height):
    return [(ramp_pixel(x, y), int(x == 0 and y == 0), int(x == width - 1))
            for y in range(height) for x in range(width)]


def i0_grid(results):
    grid = {}
    for result in results:
        grid.setdefault(result.y, []).append(result.i0)
    return [grid[y] for y in sorted(grid)]


# Ramp I0 = x + 10y on a 4x3 stripe. An unclamped window averages to x + 10y.
# Clamped columns {0,0,1} and {2,3,3} average 1/3 and 8/3, clamped rows
# {0,0,1} and {1,2,2} average 1/3 and 5/3, so for example (0,0) is
# 1/3 + 10/3 = 3.67 -> 4 and (3,2) is 8/3 + 50/3 = 19.33 -> 19.
RAMP_4X3_BORDERS = [
    [4, 4, 5, 6],
    [10, 11, 12, 13],
    [17, 18, 19, 19],
]


# FORMATS

def test_pixel_and_result_packing():
    pixel = Pixel(i0=-1, q0=2047, a0=255, i1=-2048, q1=0, a1=1)
    assert pixel.pack() == 0x01_000_800_FF_7FF_FFF
    assert Pixel.unpack(0x01_000_800_FF_7FF_FFF) == pixel
    assert pack_result(1, -1, 2047, -2048) == 0x800_7FF_FFF_001
    assert unpack_result(0x800_7FF_FFF_001) == (1, -1, 2047, -2048)


# PHASE

def test_cordic_axes():
    assert cordic_phase(2047, 0) == 0
    assert cordic_phase(0, 2047) == 256
    assert cordic_phase(-2047, 0) == 512
    assert cordic_phase(0, -2047) == 768


def test_cordic_zero_vector():
    # y stays >= 0, so z sums every angle: 18177, and (18177 + 32) >> 6 = 284.
    assert 8192 + 4836 + 2555 + 1297 + 651 + 326 + 163 + 81 + 41 + 20 + 10 + 5 == 18177
    assert cordic_phase(0, 0) == 284


def test_cordic_below_zero_wraps():
    # atan(100/2047) is 509 steps of 1/65536 turn, so z is near 65027 and the phase 1016.
    assert cordic_phase(2047, -100) == 1016
    # A few steps below 65536 round up to 1024, which wraps to 0.
    assert cordic_phase(2047, -1) == 0


def test_cordic_left_half_plane():
    # The fold turns (-2047, -100) into (2047, 100) plus half a turn: 32768 + 509 steps
    assert cordic_phase(-2047, -100) == 520
    assert cordic_phase(-2047, 100) == 504


# UNWRAP

UNWRAP_3_4 = {0: 0, 3: 0, 31: 1, 2: 1, 30: 2, 1: 2}
UNWRAP_4_5 = {0: 0, 4: 0, 31: 1, 3: 1, 30: 2, 2: 2, 29: 3, 1: 3}


def unwrap_settings(m0, m1, entries, scale):
    table = [0] * 32
    for n, k0 in entries.items():
        table[n] = k0
    return Settings(m0=m0, m1=m1, unwrap=tuple(table), scale=scale)


def test_unwrap_table_fill():
    assert unwrap_table(3, 4) == [UNWRAP_3_4.get(n, 0) for n in range(32)]
    assert unwrap_table(4, 5) == [UNWRAP_4_5.get(n, 0) for n in range(32)]


def test_unwrap_ratio_3_4():
    settings = unwrap_settings(3, 4, UNWRAP_3_4, 21845)
    # 0.6 of the range: p0 = 819, p1 = 410, e = 2046, n = 2, k0 = 1, r = 1843
    assert unwrap_distance(819, 410, settings) == 1843 * 21845 >> 10 == 39316
    # 0.9: p0 = 717, p1 = 614, e = 1026, n = 1, k0 = 2, r = 2765
    assert unwrap_distance(717, 614, settings) == 58985
    # 0.4: p0 = 205, p1 = 614, e = -1022, n = -1 (entry 31), k0 = 1, r = 1229
    assert unwrap_distance(205, 614, settings) == 26218


def test_unwrap_ratio_4_5():
    settings = unwrap_settings(4, 5, UNWRAP_4_5, 16384)
    # 0.7: p0 = 819, p1 = 512, e = 2047, n = 2, k0 = 2, r = 2867
    assert unwrap_distance(819, 512, settings) == 2867 * 16 == 45872
    # 0.85: p0 = 410, p1 = 256, e = 1026, n = 1, k0 = 3, r = 3482
    assert unwrap_distance(410, 256, settings) == 55712
    # 0.25: p0 = 0, p1 = 256, e = -1024, n = -1 (entry 31), k0 = 1, r = 1024
    assert unwrap_distance(0, 256, settings) == 16384


def test_unwrap_reset_values():
    # 1:1 with an empty table and scale 65535: D = p0 * 65535 >> 10
    assert unwrap_distance(512, 700, Settings()) == 32767
    assert unwrap_distance(1023, 0, Settings()) == 65471


# WEIGHT

def test_weight_across_combined_wrap():
    table = tuple(60 - 2 * i for i in range(16))
    settings = Settings(shift=2, range_table=table, spatial=(16,) * 9)
    # 10 - 65530 is 16 modulo 65536: index 16 >> 2 = 4, weight 52 * 16 / 16
    assert tap_weight(0, 10, 65530, 255, 255, settings) == 52
    assert tap_weight(0, 65530, 10, 255, 255, settings) == 52
    # half a circle apart reads as -32768: 32768 >> 2 is past the table, index 15
    assert tap_weight(0, 40000, 7232, 255, 255, settings) == 30
    # with shift 15 a difference of 16000 falls to index 0
    assert tap_weight(0, 20000, 4000, 255, 255, dataclasses.replace(settings, shift=15)) == 60


def test_spatial_product_rounding():
    def weight(rw, spatial):
        settings = Settings(range_table=(rw,) * 16, spatial=(spatial,) * 9)
        return tap_weight(0, 0, 0, 255, 255, settings)

    assert weight(63, 63) == (3969 + 8) >> 4 == 248
    assert weight(1, 8) == 1
    assert weight(1, 7) == 0
    assert weight(3, 8) == 2
    assert weight(5, 5) == 2


def test_threshold_uses_lower_amplitude():
    settings = Settings(threshold=11, range_table=(16,) * 16, spatial=(16,) * 9)
    assert tap_weight(4, 0, 0, 10, 200, settings) == 0
    assert tap_weight(4, 0, 0, 200, 10, settings) == 0
    assert tap_weight(4, 0, 0, 11, 200, settings) == 16
    assert tap_weight(4, 0, 0, 0, 0, dataclasses.replace(settings, threshold=0)) == 16


# NORMALIZE

def test_zero_weight_sum():
    assert rounded_mean(0, 0) == 0
    assert weighted_mean([0, 0, 0], [2047, -2048, 5]) == 0

    # amplitudes 200 and 250 against threshold 201: every tap drops out
    settings = dataclasses.replace(flat_settings(4, 3, 3), threshold=201)
    results = filter_stripe(ramp_image(4, 3), settings)
    assert [result.word() for result in results] == [0] * 12
    assert [result.total for result in results] == [0] * 12
    results = filter_stripe(ramp_image(4, 3), dataclasses.replace(settings, threshold=200))
    assert i0_grid(results) == RAMP_4X3_BORDERS


def test_tie_rounds_away_from_zero():
    assert weighted_mean([3, 3], [0, 1]) == 1
    assert weighted_mean([3, 3], [0, -1]) == -1
    assert rounded_mean(100 * 2232 + 1116, 2232) == 101
    assert rounded_mean(-(100 * 2232 + 1116), 2232) == -101


def test_near_ties():
    assert rounded_mean(5, 11) == 0
    assert rounded_mean(6, 11) == 1
    assert rounded_mean(-5, 11) == 0
    assert rounded_mean(-6, 11) == -1
    assert rounded_mean(100 * 2232 + 1115, 2232) == 100
    assert rounded_mean(100 * 2232 + 1117, 2232) == 101
    assert rounded_mean(-(100 * 2232 + 1115), 2232) == -100


def test_saturation_guard():
    assert rounded_mean(2048 * 2232, 2232) == 2047
    assert rounded_mean(2047 * 2232, 2232) == 2047
    assert rounded_mean(-2049 * 2232, 2232) == -2048
    assert rounded_mean(-2048 * 2232, 2232) == -2048


# BORDERS

@pytest.mark.parametrize("borders, columns", [(3, [0, 1, 2, 3]), (0, [1, 2]), (1, [0, 1, 2]), (2, [1, 2, 3])])
def test_borders(borders, columns):
    results = filter_stripe(ramp_image(4, 3), flat_settings(4, 3, borders))
    assert i0_grid(results) == [[row[x] for x in columns] for row in RAMP_4X3_BORDERS]
    assert [result.x for result in results[:len(columns)]] == columns


def test_single_row_stripe():
    # H = 1: every window reads row 0 three times, W = 3 with both borders
    results = filter_stripe(ramp_image(3, 1), flat_settings(3, 1, 3))
    assert [result.i0 for result in results] == [0, 1, 2]


# FRAMING

def test_output_framing_and_completing_pixel():
    discarded = [(ramp_pixel(9, 9), 0, 1), (ramp_pixel(8, 8), 0, 0)]
    results = run_block(discarded + ramp_stream(4, 3), flat_settings(4, 3, 3))
    assert [result.tuser for result in results] == [1] + [0] * 11
    assert [result.tlast for result in results] == [0, 0, 0, 1] * 3
    # (x+1, y+1) at offset 2 + 4(y+1) + x+1, the replica for x = 3, the flush row for y = 2
    assert [result.index for result in results] == [7, 8, 9, -1, 11, 12, 13, -1, -1, -1, -1, -1]
    assert i0_grid(results) == RAMP_4X3_BORDERS

    results = run_block(ramp_stream(4, 3), flat_settings(4, 3, 0))
    assert [(result.tuser, result.tlast, result.index) for result in results] == [
        (1, 0, 6), (0, 1, 7), (0, 0, 10), (0, 1, 11), (0, 0, -1), (0, 1, -1)]


def test_tlast_and_inner_tuser_ignored():
    stream = ramp_stream(4, 3)
    messy = [(pixel, int(position in (0, 3, 4, 9)), int(position in (2, 5, 6)))
             for position, (pixel, _, _) in enumerate(stream)]
    results = run_block(messy, flat_settings(4, 3, 3))
    assert i0_grid(results) == RAMP_4X3_BORDERS
    assert [result.tlast for result in results] == [0, 0, 0, 1] * 3


def test_pixels_before_start_of_frame_discarded():
    leading = [(Pixel(2047, 2047, 255, 2047, 2047, 255), 0, 0)] * 5
    results = run_block(leading + ramp_stream(4, 3), flat_settings(4, 3, 3))
    assert i0_grid(results) == RAMP_4X3_BORDERS
    assert results[0].index == 5 + 5


def test_short_stripe_raises():
    with pytest.raises(IncompleteStripe):
        run_block(ramp_stream(4, 3)[:-1], flat_settings(4, 3, 3))


# FRAMING STATUS

def reflag(stream, users=(), lasts=None, drop_lasts=()):
    """Stream with tuser added at some positions and tlast set or cleared at others."""
    flagged = []
    for position, (pixel, tuser, tlast) in enumerate(stream):
        if lasts is not None:
            tlast = int(position in lasts)
        if position in drop_lasts:
            tlast = 0
        flagged.append((pixel, int(tuser or position in users), tlast))
    return flagged


def reads_after(stream, settings, points):
    return framing_status(stream, settings, [(point, "read", 0) for point in points])


def test_clean_stream_raises_nothing():
    run = run_stream(ramp_stream(4, 2), flat_settings(4, 2, 3))
    assert run.events == [0] * 8
    assert reads_after(ramp_stream(4, 2), flat_settings(4, 2, 3), [8]) == [0]


def test_eol_early():
    # 4 x 2: tlast on column 1 of row 0 as well as on column 3
    stream = reflag(ramp_stream(4, 2), lasts={1, 3, 7})
    settings = flat_settings(4, 2, 3)
    assert run_stream(stream, settings).events == [0, EOL_EARLY, 0, 0, 0, 0, 0, 0]
    assert reads_after(stream, settings, [1, 2, 8]) == [0, 0x04, 0x04]
    assert run_block(stream, settings) == run_block(ramp_stream(4, 2), settings)


def test_eol_early_on_start_pixel():
    stream = reflag(ramp_stream(4, 2), lasts={0, 3, 7})
    assert run_stream(stream, flat_settings(4, 2, 3)).events[0] == EOL_EARLY


def test_eol_missing():
    stream = reflag(ramp_stream(4, 2), drop_lasts={3})
    settings = flat_settings(4, 2, 3)
    assert run_stream(stream, settings).events == [0, 0, 0, EOL_MISSING, 0, 0, 0, 0]
    assert reads_after(stream, settings, [3, 4]) == [0, 0x08]


def test_tlast_one_column_late_sets_both():
    # tlast on column 0 of row 1 instead of column 3 of row 0
    stream = reflag(ramp_stream(4, 2), lasts={4, 7})
    events = run_stream(stream, flat_settings(4, 2, 3)).events
    assert events == [0, 0, 0, EOL_MISSING, EOL_EARLY, 0, 0, 0]


def test_sof_mid():
    stream = reflag(ramp_stream(4, 2), users={5})
    settings = flat_settings(4, 2, 3)
    run = run_stream(stream, settings)
    assert run.events == [0, 0, 0, 0, 0, SOF_MID, 0, 0]
    assert run.results == run_block(ramp_stream(4, 2), settings)
    assert reads_after(stream, settings, [5, 6]) == [0, 0x10]


def test_pixels_while_waiting_unchecked():
    leading = [(ramp_pixel(9, 9), 0, 1), (ramp_pixel(8, 8), 0, 0), (ramp_pixel(7, 7), 0, 1)]
    run = run_stream(leading + ramp_stream(4, 2), flat_settings(4, 2, 3))
    assert run.events == [0] * 11


def test_extra_row_sets_nothing():
    extra = [(ramp_pixel(x, 5), 0, int(x % 2 == 0)) for x in range(4)]
    settings = flat_settings(4, 2, 3)
    run = run_stream(ramp_stream(4, 2) + extra, settings)
    assert run.events == [0] * 12
    assert run.results == run_block(ramp_stream(4, 2), settings)
    assert run.open_pixels == 0


def second_pixel(x, y):
    return Pixel(i0=100 + x + 10 * y, q0=0, a0=200, i1=0, q1=0, a1=250)


def test_short_stripe_then_next_stripe():
    # 4 x 3 with image borders, sent with 9 of its 12 pixels: rows 0 and 1 and column 0 of row 2.
    # Row 0 leaves: (0,0) to (2,0) by pixels 5 to 7, (3,0) by the replica after row 1.
    settings = flat_settings(4, 3, 3)
    short = ramp_stream(4, 3)[:9]
    run = run_stream(short, settings)
    assert run.open_pixels == 9
    assert i0_grid(run.results) == [RAMP_4X3_BORDERS[0]]
    assert [result.index for result in run.results] == [5, 6, 7, -1]
    assert run.events == [0] * 9

    # The next stripe's start pixel and the two after it fill columns 1 to 3 of row 2, so row 2
    # reads 20, 100, 101, 102. Its start pixel sets sof_mid, and its column 2 (no tlast) falls on
    # column 3, which sets eol_missing. The rest is discarded while waiting.
    following = [(second_pixel(x, y), int(x == 0 and y == 0), int(x == 3)) for y in range(3) for x in range(4)]
    run = run_stream(short + following, settings)
    assert run.open_pixels == 0
    assert run.events == [0] * 9 + [SOF_MID, 0, EOL_MISSING] + [0] * 9
    # (1,1): 0+1+2 + 10+11+12 + 20+100+101 = 257, / 9 = 28.6. (2,2): 36 + 2 * 303 = 642, / 9 = 71.3
    assert i0_grid(run.results) == [[4, 4, 5, 6], [19, 29, 38, 39], [35, 53, 71, 72]]
    assert [result.index for result in run.results][4:8] == [9, 10, 11, -1]
    assert reads_after(short + following, settings, [9, 10, 12, 21]) == [0, 0x10, 0x18, 0x18]

    # A clean stripe after it runs as if alone.
    clean = ramp_stream(4, 3)
    run = run_stream(short + following + clean, settings)
    assert i0_grid(run.results[12:]) == RAMP_4X3_BORDERS
    assert run.events[21:] == [0] * 12


def test_short_stripe_interior_sides():
    # Interior sides: results are columns 1 and 2, each completed by a pixel, none by a replica.
    settings = flat_settings(4, 3, 0)
    run = run_stream(ramp_stream(4, 3)[:7], settings)
    assert [(result.x, result.y, result.index) for result in run.results] == [(1, 0, 6)]
    with pytest.raises(IncompleteStripe):
        run_block(ramp_stream(4, 3)[:7], settings)


def test_core_reset_ends_short_stripe():
    # The reset brings back W = 512, so the clean stripe's tlast on columns 3, 7 and 11 is early.
    settings = flat_settings(4, 3, 3)
    stream = ramp_stream(4, 3)[:9] + ramp_stream(4, 3)
    actions = [(9, "read", 0), (9, "core_reset", 0), (9, "read", 0), (21, "read", 0)]
    assert framing_status(stream, settings, actions) == [0, 0, EOL_EARLY]
    actions = [(9, "core_reset", 0), (12, "read", 0), (13, "read", 0)]
    assert framing_status(stream, settings, actions) == [0, EOL_EARLY]


def test_set_wins_over_clear():
    stream = reflag(ramp_stream(4, 2), users={5})
    settings = flat_settings(4, 2, 3)
    assert framing_status(stream, settings, [(6, "clear", SOF_MID), (6, "read", 0)]) == [0]
    assert framing_status(stream, settings, [(6, "clear_meeting", SOF_MID), (6, "read", 0)]) == [SOF_MID]

    registers = RegisterFile()
    registers.raise_events(EOL_EARLY)
    registers.write(STATUS, EOL_EARLY | EOL_MISSING, events=EOL_MISSING)
    assert registers.read(STATUS) == EOL_MISSING


def test_bit_stays_until_written_with_one():
    stream = reflag(ramp_stream(4, 2), users={2}, lasts={0, 3, 7})
    settings = flat_settings(4, 2, 3)
    actions = [(8, "read", 0), (8, "read", 0), (8, "clear", 0), (8, "read", 0),
               (8, "clear", EOL_MISSING | COMMIT_ERROR), (8, "read", 0),
               (8, "clear", SOF_MID), (8, "read", 0), (8, "clear", 0xFFFF), (8, "read", 0)]
    assert framing_status(stream, settings, actions) == [0x14, 0x14, 0x14, 0x14, 0x04, 0]


def test_ring_reset_clears_framing_bits():
    registers = RegisterFile()
    registers.commit_error = True
    registers.raise_events(SOF_MID | EOL_EARLY)
    assert registers.read(STATUS) == 0x16
    registers.write(STATUS, COMMIT_ERROR)
    assert registers.read(STATUS) == 0x14
    registers.reset_ring()
    assert registers.read(STATUS) == 0


# GENERATED STRIPE

def test_xorshift_and_generator():
    # 1 ^ 1 << 13 = 0x2001, ^ >> 7 gives 0x2041, ^ << 17 gives 0x40822041
    assert xorshift(1) == 0x40822041
    words = generated_stripe(1, 4, 3)
    assert words[0] == 0x40822041
    assert len(words) == 12 and all(0 <= word < 1 << 64 for word in words)

    # copies of I0 and Q0 from the left or from above
    state, copies = 1, 0
    for y in range(3):
        for x in range(4):
            state = xorshift(xorshift(state))
            if x > 0 and state & 3 == 0:
                assert words[y * 4 + x] & 0xFFFFFF == words[y * 4 + x - 1] & 0xFFFFFF
                copies += 1
    assert copies > 0


def test_result_crc_packs_flags():
    settings = flat_settings(4, 3, 3)
    results = run_block(ramp_stream(4, 3), settings)
    first = results[0].word() | 1 << 48
    assert result_crc(results[:1]) == zlib.crc32(first.to_bytes(7, "little"))


# FRAME

def test_seam_rule_1280():
    stripes = plan_stripes(1280)
    assert stripes == [StripePlan(0, 512, True, False), StripePlan(510, 512, False, False),
                       StripePlan(1020, 260, False, True)]
    assert [(stripe.returned.start, stripe.returned.stop - 1) for stripe in stripes] == [
        (0, 510), (511, 1020), (1021, 1279)]
    check_coverage(stripes, 1280)


def test_seam_sharing_one_column_loses_columns():
    stripes = [StripePlan(0, 512, True, False), StripePlan(511, 512, False, False),
               StripePlan(1022, 258, False, True)]
    with pytest.raises(ValueError, match=r"missing \[511, 1022\]"):
        check_coverage(stripes, 1280)


def test_frame_stitching():
    # Two stripes of six columns over a ten-column frame: 0-5 and 4-9
    stripes = plan_stripes(10, max_width=6)
    assert stripes == [StripePlan(0, 6, True, False), StripePlan(4, 6, False, True)]
    output = run_frame(ramp_image(10, 3), flat_settings(10, 3, 3), stripes)
    assert [[result.i0 for result in row] for row in output] == [
        [4, 4, 5, 6, 7, 8, 9, 10, 11, 12],
        [10, 11, 12, 13, 14, 15, 16, 17, 18, 19],
        [17, 18, 19, 20, 21, 22, 23, 24, 25, 25],
    ]


# TAPS = 5

def test_taps5_cross():
    results = filter_stripe(ramp_image(4, 3), flat_settings(4, 3, 3, taps=5))
    # (0,0): 0 + 0 + 0 + 1 + 10 over 5 is 2.2 -> 2. (1,1): 1 + 10 + 11 + 12 + 21 is 55, so 11.
    assert results[0].i0 == 2
    assert results[5].i0 == 11
    # (3,2): 13 + 22 + 23 + 23 + 23 is 104, 20.8 -> 21
    assert results[11].i0 == 21


def test_taps5_impulse():
    image = [[Pixel(100 if (x, y) == (1, 1) else 0, 0, 255, 0, 0, 255) for x in range(4)] for y in range(3)]
    results = filter_stripe(image, flat_settings(4, 3, 3, taps=5))
    # the cross reaches (1,1) from (1,0), (0,1), (2,1), (1,2) and itself: 100 / 5
    assert i0_grid(results) == [[0, 20, 0, 0], [20, 20, 20, 0], [0, 20, 0, 0]]
    results = filter_stripe(image, flat_settings(4, 3, 3))
    assert i0_grid(results) == [[11, 11, 11, 0], [11, 11, 11, 0], [11, 11, 11, 0]]


def test_taps5_registers():
    registers = RegisterFile(taps=5)
    assert registers.read(ID) == 0xD515
    assert [registers.read(SPATIAL_BASE + t) for t in range(5)] == [32, 32, 63, 32, 32]
    registers.write(SPATIAL_BASE + 5, 9)
    assert registers.read(SPATIAL_BASE + 5) == 0
    registers.commit()
    assert registers.working.spatial == (32, 32, 63, 32, 32)


# REGISTERS

def test_register_reset_values_and_masks():
    registers = RegisterFile()
    assert registers.read(ID) == 0xD519
    assert [registers.read(address) for address in (WIDTH, HEIGHT, BORDERS, THRESHOLD, WRAP, SCALE)] == [
        511, 959, 3, 0, 0x11, 0xFFFF]
    assert [registers.read(RANGE_BASE + i) for i in (0, 1, 15)] == [63, 59, 3]
    assert registers.read(UNWRAP_BASE + 31) == 0
    assert registers.read(STATUS) == 0
    assert registers.read(0x03) == 0
    registers.write(STATUS, ACCESS_ERROR)

    registers.write(WIDTH, 0xFFFF)
    registers.write(HEIGHT, 0xFC02)
    registers.write(ID, 0)
    registers.write(0x03, 0xFFFF)
    assert registers.read(WIDTH) == 0x1FF
    assert registers.read(HEIGHT) == 0x002
    assert registers.read(ID) == 0xD509 | 1 << 4
    assert registers.read(0x03) == 0
    assert registers.read(STATUS) == ACCESS_ERROR


# ACCESS ERROR

OUTSIDE_MAP = {
    5: [0x03, *range(0x0B, 0x10), *range(0x25, 0x40), *range(0x60, 0x100)],
    9: [0x03, *range(0x0B, 0x10), *range(0x29, 0x40), *range(0x60, 0x100)],
}


@pytest.mark.parametrize("taps", [5, 9])
def test_register_map_ranges(taps):
    assert [a for a in range(256) if not register_mapped(a, taps)] == OUTSIDE_MAP[taps]


@pytest.mark.parametrize("taps", [5, 9])
def test_access_error_by_address(taps):
    for address in range(256):
        for write in (False, True):
            registers = RegisterFile(taps)
            if write:
                registers.write(address, 0)
            else:
                registers.read(address)
            expected = address == ID and write or address in OUTSIDE_MAP[taps]
            assert registers.read(STATUS) == (ACCESS_ERROR if expected else 0), (hex(address), write)


def test_access_error_leaves_the_access_alone():
    registers = RegisterFile(taps=5)
    assert registers.read(SPATIAL_BASE + 5) == 0
    registers.write(SPATIAL_BASE + 5, 0x3F)
    registers.write(0xFF, 0xFFFF)
    registers.write(ID, 0)
    assert registers.read(ID) == 0xD515
    assert registers.shadow == RegisterFile(taps=5).shadow


@pytest.mark.parametrize("taps", [5, 9])
def test_revision_0_has_no_access_error(taps):
    registers = RegisterFile(taps, revision=0)
    assert registers.read(ID) == 0xD500 | taps
    for address in range(256):
        registers.write(address, 0)
        registers.read(address)
    assert registers.read(STATUS) & ACCESS_ERROR == 0
    assert registers.read(ID) == 0xD500 | taps


def test_access_error_clear_and_resets():
    registers = RegisterFile(taps=5)
    registers.read(0x60)
    registers.write(STATUS, 0xFFFF & ~ACCESS_ERROR)
    registers.write(WIDTH, 0x1FF)
    registers.write(CONTROL, ACCESS_ERROR)
    assert registers.read(STATUS) == ACCESS_ERROR
    registers.raise_events(SOF_MID)
    registers.write(STATUS, ACCESS_ERROR)
    assert registers.read(STATUS) == SOF_MID

    registers.write(ID, 0xD515)
    registers.reset_core()
    assert registers.read(STATUS) == ACCESS_ERROR | SOF_MID
    registers.reset_ring()
    assert registers.read(STATUS) == 0


def test_commit_copies_shadow():
    registers = RegisterFile()
    registers.write(WIDTH, 7)
    registers.write(THRESHOLD, 40)
    assert registers.working.width == 512
    assert registers.working.threshold == 0
    registers.commit()
    assert registers.working.width == 8
    assert registers.working.threshold == 40
    registers.reset_ring()
    assert registers.read(WIDTH) == 511
    assert registers.working.width == 8
    registers.reset_core()
    assert registers.working.width == 512
