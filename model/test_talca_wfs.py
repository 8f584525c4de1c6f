import pytest

from talca_wfs import (
    COMP_UNITY, GAIN_STATE_RESET, IDENT, RECIP_MAX, TalcaWfs, filter_gain,
    gain_comp, interpolate_comps, output_value, pack_coefficients, pack_quad,
    raw_gain, reciprocal, round_half_even_shift, scale_slope,
)


def expect_equal(actual, expected, label):
    if actual != expected:
        raise AssertionError(f"{label}: got {actual}, expected {expected}")


def unity_model():
    model = TalcaWfs()
    model.write(0x01, 1)
    return model


def write_entry(model, mode, offset, comp):
    model.write(0x30, mode)
    model.write(0x31, comp)
    model.write(0x32, offset & 0xFFFFFF)
    model.write(0x33, (offset >> 24) & 0xFFFFFF)
    model.write(0x34, 1)


def one_hot_stream(batches, mode, lane, value):
    words = [0] * (batches * 256)
    words[mode] = pack_coefficients([value if k == lane else 0 for k in range(8)])
    return words


# the helper itself must catch a wrong value, or every check below is void

def test_helper_rejects_wrong_value():
    with pytest.raises(AssertionError):
        expect_equal(scale_slope(1, 4096), 0, "slope of d = 1 at R = 2^12")


def test_reciprocal_edges():
    expect_equal(reciprocal(64, 0), RECIP_MAX, "dark frame")
    expect_equal(reciprocal(0, 0), RECIP_MAX, "zero over zero")
    expect_equal(reciprocal(64, 64), RECIP_MAX, "flux equal to count")
    expect_equal(reciprocal(64, 40), RECIP_MAX, "flux below count")
    expect_equal(reciprocal(64, 65), 16519104, "just above count")
    expect_equal(reciprocal(1, 2), 1 << 23, "one half")
    expect_equal(reciprocal(64, 1 << 18), 4096, "mean flux 4096")
    expect_equal(reciprocal(0, 5), 0, "zero numerator")


def test_slope_ties_round_away_from_zero():
    expect_equal(scale_slope(1, 4096), 1, "+0.5")
    expect_equal(scale_slope(-1, 4096), -1, "-0.5")
    expect_equal(scale_slope(3, 4096), 2, "+1.5")
    expect_equal(scale_slope(-3, 4096), -2, "-1.5")
    expect_equal(scale_slope(2, 4096), 1, "+1.0")
    expect_equal(scale_slope(0, RECIP_MAX), 0, "zero difference")


def test_slope_saturation():
    expect_equal(scale_slope(15, RECIP_MAX), 30720, "below the limit")
    expect_equal(scale_slope(16, RECIP_MAX), 32767, "positive limit")
    expect_equal(scale_slope(-16, RECIP_MAX), -32768, "negative magnitude 32768")
    expect_equal(scale_slope(-17, RECIP_MAX), -32768, "negative limit")
    expect_equal(scale_slope(8190, RECIP_MAX), 32767, "largest difference")
    expect_equal(scale_slope(-8190, RECIP_MAX), -32768, "smallest difference")


def test_round_half_even():
    expect_equal(round_half_even_shift(0x2000, 14), 0, "+0.5")
    expect_equal(round_half_even_shift(0x6000, 14), 2, "+1.5")
    expect_equal(round_half_even_shift(-0x2000, 14), 0, "-0.5")
    expect_equal(round_half_even_shift(-0x6000, 14), -2, "-1.5")
    expect_equal(round_half_even_shift(-0x2001, 14), -1, "just below -0.5")
    expect_equal(round_half_even_shift(0x2001, 14), 1, "just above +0.5")


def test_output_offsets_near_two_to_the_46():
    big = 1 << 46
    expect_equal(output_value(0, -big, 1), (8388607, big), "+2^46 at comp 1")
    expect_equal(output_value(0, big, 1), (-8388608, -big), "-2^46 at comp 1")
    expect_equal(output_value(0, big + 1, 0), (0, -big - 1), "comp 0")
    expect_equal(output_value(0, -(big - 1), 0xFFFF)[0], 8388607, "comp 0xFFFF")
    expect_equal(output_value(5, big, COMP_UNITY)[0], -8388608, "unity")
    low = (1 << 47) - 1
    diff = -(1 << 47) - low
    expect_equal(output_value(1 << 47, low, 0), (0, diff), "49-bit difference")


def test_output_ties_and_limits():
    expect_equal(output_value(0, -0x2000, 1)[0], 0, "+0.5")
    expect_equal(output_value(0, -0x6000, 1)[0], 2, "+1.5")
    expect_equal(output_value(0, 0x6000, 1)[0], -2, "-1.5")
    expect_equal(output_value(0, -0x2000, 0xFFFF)[0], 32768, "32767.5")
    expect_equal(output_value((1 << 24) - 1, 0, 0x2000)[0], 8388607, "2^23 - 0.5")
    expect_equal(output_value((1 << 24) - 3, 0, 0x2000)[0], 8388606, "2^23 - 1.5")
    expect_equal(output_value(-(1 << 24) - 1, 0, 0x2000)[0], -8388608, "-2^23 - 0.5")
    expect_equal(output_value(-(1 << 24) - 3, 0, 0x2000)[0], -8388608, "-2^23 - 1.5")


def test_interpolation_floors_negative_slopes():
    comps = interpolate_comps([10, 13], [100, 90])
    expect_equal(comps[0], 100, "below the first probe")
    expect_equal(comps[10], 100, "first probe")
    expect_equal(comps[11], 96, "one third down")
    expect_equal(comps[12], 93, "two thirds down")
    expect_equal(comps[13], 90, "last probe")
    expect_equal(comps[255], 90, "above the last probe")

    rising = interpolate_comps([10, 13], [90, 100])
    expect_equal(rising[11], 93, "one third up")
    expect_equal(rising[12], 96, "two thirds up")

    single = interpolate_comps([7], [1234])
    expect_equal(set(single), {1234}, "one probe")


def test_gain_arithmetic():
    expect_equal(raw_gain(-1, 1, 1), 0, "floor of -0.5 clamps to 0")
    expect_equal(raw_gain(3, 1, 1), 1, "floor of 1.5")
    expect_equal(raw_gain(1 << 30, 0xFFFF, 0), 0xFFFF, "upper clamp")

    expect_equal(filter_gain(GAIN_STATE_RESET, 0x3000, 1), 3670016, "half step down")
    expect_equal(filter_gain(5, 0, 1), 2, "arithmetic shift of -5")
    expect_equal(filter_gain(GAIN_STATE_RESET, 0x5000, 0), 0x500000, "alpha 0")

    expect_equal(gain_comp(GAIN_STATE_RESET), 0x4000, "unity gain")
    expect_equal(gain_comp(1 << 12), 0xFFFF, "reciprocal limit")
    expect_equal(gain_comp(0), 0xFFFF, "zero gain")
    expect_equal(gain_comp(RECIP_MAX), 4096, "largest gain")


def test_register_map():
    model = TalcaWfs()
    expect_equal(model.read(0x00), IDENT, "ident")
    expect_equal(model.read(0x09), 1, "window_frames reset")
    expect_equal(model.read(0x20), GAIN_STATE_RESET, "probe_gain reset")
    expect_equal(model.read(0x2F), COMP_UNITY, "probe_comp reset")
    model.write(0x07, 0x123456)
    expect_equal(model.read(0x07), 0, "unlisted address")
    model.write(0x08, 0xF)
    expect_equal(model.read(0x08), 0xF, "probe_count reads as written")
    model.write(0x09, 0)
    expect_equal(model.read(0x09), 1, "window_frames 0")
    model.write(0x02, 0xFFFFFF)
    expect_equal(model.read(0x02), 0x7FF, "mode_base width")

    model.write(0x01, 1)
    write_entry(model, 77, -(1 << 46) - 3, 0xBEEF)
    model.write(0x31, 0)
    model.write(0x34, 2)
    expect_equal(model.read(0x31), 0xBEEF, "table comp read back")
    expect_equal(model.read(0x32), 0xFFFFFD, "offset low half")
    expect_equal(model.read(0x33), 0xBFFFFF, "offset high half")


def test_frame_slopes_use_previous_flux():
    model = unity_model()
    model.write(0x02, 0x7FF)
    stream = one_hot_stream(1, 0, 0, 1)

    flat = [pack_quad(100, 100, 100, 100)] * 4
    first = model.run_frame(flat, stream)
    expect_equal(first.slopes, [(0, 0)] * 4, "first frame after reset")
    expect_equal(first.results[0], (0x7FF, 0), "mode 0")
    expect_equal(first.results[1], (0x000, 0), "mode 1 wraps")

    second = model.run_frame([pack_quad(0, 200, 0, 0)] + flat[1:])
    expect_equal(second.recip, 41943, "4 quads over flux 1600")
    expect_equal(second.slopes[0], (1024, 1024), "200 / 400 in Q5.11")
    expect_equal(second.results[0], (0x7FF, 1024), "one-hot coefficient")


def test_partial_batch_ignores_missing_lanes():
    model = unity_model()
    words = [pack_coefficients([1, 1, 7, 7, 7, 7, 7, 7])] * 512
    quads = [pack_quad(0, 100, 0, 100)] * 5
    model.run_frame(quads, words)
    frame = model.run_frame(quads)
    expect_equal(frame.slopes[4], (2048, 0), "slope of the fifth quad")
    expect_equal(frame.results[9][1], 2048 * (1 + 3 * 7) + 2048, "lanes 2 to 7 of batch 1 are zero")


def test_gains_apply_to_the_next_frame():
    model = unity_model()
    write_entry(model, 5, -(1 << 20), COMP_UNITY)
    model.write(0x08, 1)
    model.write(0x10, 5)
    model.write(0x18, 0x8000)
    model.write(0x0A, 1)
    model.write(0x0C, 20)

    stream = [0] * 256
    quads = [pack_quad(1, 1, 1, 1)] * 4
    first = model.run_frame(quads, stream)
    expect_equal(first.results[5][1], 1 << 20, "unity before the update")
    expect_equal(model.read(0x20), 0x800000, "gain 2.0")
    expect_equal(model.read(0x28), 0x2000, "comp 0.5")

    second = model.run_frame(quads)
    expect_equal(second.results[5][1], 1 << 19, "compensated next frame")
    expect_equal(second.results[200][1], 0, "offset 0 stays 0")
