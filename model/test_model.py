import pytest

from model import compositor, formats, window


def pixel(luma, chroma):
    return luma | (chroma << 8)


def flat(width, luma, chroma=0x80):
    return [pixel(luma, chroma)] * width


# spatial interpolation

def test_direction_tie_keeps_earlier():
    above = [pixel(v, 0x80) for v in (0, 0, 100, 200, 50, 0, 0, 0)]
    below = [pixel(v, 0x80) for v in (0, 0, 60, 0, 110, 0, 0, 0)]
    above[3] = pixel(200, 0x40)
    below[3] = pixel(0, 0x61)
    # d = -1 and d = +1 both cost 10, so -1 (visited first) wins
    line = window.spatial_line(above, below, edge_directions=3)
    assert line[3] & 0xFF == (100 + 110 + 1) >> 1
    assert line[3] >> 8 == (0x40 + 0x61 + 1) >> 1


def test_direction_tie_with_zero_keeps_zero():
    above = [pixel(v, 0x80) for v in (0, 0, 100, 30, 50, 0, 0, 0)]
    below = [pixel(v, 0x80) for v in (0, 0, 60, 20, 110, 0, 0, 0)]
    line = window.spatial_line(above, below, edge_directions=3)
    assert line[3] & 0xFF == (30 + 20 + 1) >> 1


def test_chroma_offset_odd_direction():
    assert [window.chroma_offset(d) for d in (-3, -2, -1, 0, 1, 2, 3)] == \
        [-2, -2, 0, 0, 0, 2, 2]
    width = 8
    above = [pixel(200, 0x10 + x) for x in range(width)]
    below = [pixel(0, 0x40 + x) for x in range(width)]
    # only d = +3 at x = 4 pairs equal luma
    above[7] = pixel(90, 0x17)
    below[1] = pixel(90, 0x41)
    line = window.spatial_line(above, below, edge_directions=7)
    assert line[4] & 0xFF == 90
    assert line[4] >> 8 == (0x16 + 0x42 + 1) >> 1


def test_direction_validity_at_edges():
    above = [pixel(v, 0x80) for v in (10, 90, 90, 90)]
    below = [pixel(v, 0x80) for v in (90, 90, 90, 10)]
    # x = 0 can only use d = 0 although d = +1 would match
    line = window.spatial_line(above, below, edge_directions=5)
    assert line[0] & 0xFF == (10 + 90 + 1) >> 1
    assert line[3] & 0xFF == (90 + 10 + 1) >> 1


def test_spatial_single_line():
    line = [pixel(x, x + 1) for x in range(8)]
    assert window.spatial_line(None, line) == line
    assert window.spatial_line(line, None) == line


# motion

def test_motion_level_decay_and_spread():
    now = [10, 41, 14, 0, 0, 0, 0, 0]
    before = [10, 0, 0, 0, 0, 0, 0, 0]
    old = [0, 0, 5, 0, 0, 0, 0, 9]
    hist, spread = window.motion_line(now, before, old, threshold=4, shift=1, decay=1)
    # 41 -> min(15, 37 >> 1); 14 -> 10 >> 1 = 5 against decayed 4
    assert hist == [0, 15, 5, 0, 0, 0, 0, 8]
    assert spread == [0, 15, 14, 13, 12, 11, 10, 9]
    assert window.spread_down([0, 3, 0, 7], [5, 0, 1, 9]) == [4, 3, 0, 8]


def test_motion_threshold_saturates_at_zero():
    hist, _ = window.motion_line([3, 250], [0, 0], [0, 0], threshold=4, shift=3, decay=2)
    assert hist == [0, 15]
    hist, _ = window.motion_line([0], [0], [1], threshold=0, shift=0, decay=4)
    assert hist == [0]


# blend

@pytest.mark.parametrize("weight, expect", [
    (0, (0x20, 0x30)),
    (8, ((9 * 0xA0 + 7 * 0x20 + 8) >> 4, (9 * 0xB0 + 7 * 0x30 + 8) >> 4)),
    (15, (0xA0, 0xB0)),
])
def test_blend_weights(weight, expect):
    spatial = [pixel(0xA0, 0xB0)]
    woven = [pixel(0x20, 0x30)]
    out = window.blend_line(spatial, woven, [weight])[0]
    assert (out & 0xFF, out >> 8) == expect


# scaler

def test_scaler_phase():
    assert [window.scaler_phase(j, 4096) for j in range(4)] == [(0, 0), (1, 0), (2, 0), (3, 0)]
    assert [window.scaler_phase(j, 6144) for j in range(4)] == [(0, 0), (2, 8), (3, 0), (5, 8)]
    assert [window.scaler_phase(j, 8192) for j in range(4)] == [(0, 0), (2, 0), (4, 0), (6, 0)]
    assert window.scaler_phase(1, 4097) == (2, 15)
    assert window.scaler_phase(1, 4352) == (2, 15)
    assert window.scaler_phase(1, 4608) == (2, 14)


def test_host_step_reaches_every_line():
    for lines in (2, 3, 240, 540):
        for height in range(1, 2 * lines + 1):
            step = 2 * lines * 4096 // height
            assert window.scaler_phase(height - 1, step)[0] <= 2 * lines - 1


def test_scale_lines_and_completion():
    frame = [flat(2, 16 * k, 0x10 * k) for k in range(4)]
    out, complete = window.scale(frame, 3, 6144)
    assert complete
    assert out[0] == frame[0] and out[2] == frame[3]
    assert out[1][0] == pixel((8 * 16 + 8 * 32 + 8) >> 4, (8 * 0x10 + 8 * 0x20 + 8) >> 4)

    out, complete = window.scale(frame, 4, 6144)
    assert not complete and len(out) == 3

    out, complete = window.scale(frame, 2, 8192)
    assert complete and out == [frame[0], frame[2]]

    with pytest.raises(ValueError):
        window.scale(frame, 2, 4095)


# field steps

def fields(width, lines, moving):
    fn = [[pixel(40 + 10 * k + x, 0x60 + k) for x in range(width)] for k in range(lines)]
    fn1 = [[pixel(120 + 10 * k, 0x90 + k)] * width for k in range(lines)]
    fn2 = [[p ^ (0x80 if moving else 0) for p in line] for line in fn]
    hist = [[0] * width for _ in range(lines)]
    return fn, fn1, fn2, hist


@pytest.mark.parametrize("parity", [0, 1])
def test_still_field_weaves(parity):
    fn, fn1, fn2, hist = fields(8, 3, moving=False)
    frame, hist_out = window.frame_lines(fn, fn1, fn2, hist, parity, 8, 3, 4, 0, 1)
    assert len(frame) == 6
    assert hist_out == hist
    for k in range(3):
        assert frame[2 * k + parity] == fn[k]
        assert frame[2 * k + 1 - parity] == fn1[k]


def test_top_field_last_line_moving():
    fn, fn1, fn2, hist = fields(8, 3, moving=True)
    frame, hist_out = window.frame_lines(fn, fn1, fn2, hist, 0, 8, 3, 0, 0, 0)
    assert len(frame) == 6 and len(hist_out) == 3
    assert frame[0] == fn[0] and frame[4] == fn[2]
    assert frame[5] == fn[2]
    assert hist_out == [[15] * 8] * 3


def test_bottom_field_first_line_moving():
    fn, fn1, fn2, hist = fields(8, 3, moving=True)
    frame, _ = window.frame_lines(fn, fn1, fn2, hist, 1, 8, 3, 0, 0, 0)
    assert len(frame) == 6
    assert frame[0] == fn[0] and frame[1] == fn[0] and frame[5] == fn[2]


def test_weight_from_line_above_on_last_step():
    width, lines = 4, 3
    fn = [flat(width, 100)] * lines
    fn2 = [flat(width, 112)] + [flat(width, 100)] * 2
    fn1 = [flat(width, 20)] * lines
    hist = [[0] * width] * lines
    frame, hist_out = window.frame_lines(fn, fn1, fn2, hist, 0, width, lines, 0, 0, 0)
    # u = 12, 11, 10 down the field, and step s takes u[s] (u[L - 1] at the last)
    assert hist_out == [[12] * width, [0] * width, [0] * width]
    for line, weight in ((1, 11), (3, 10), (5, 10)):
        v = weight + (weight >> 3)
        assert frame[line][0] & 0xFF == (v * 100 + (16 - v) * 20 + 8) >> 4


def test_process_field_incomplete_keeps_history():
    fn, fn1, fn2, hist = fields(8, 3, moving=True)
    out, hist_out, complete = window.process_field(
        fn, fn1, fn2, hist, 0, 8, 3, 5, 6144, 0, 0, 0)
    assert not complete and len(out) == 4 and len(hist_out) == 3
    out, _, complete = window.process_field(fn, fn1, fn2, hist, 0, 8, 3, 3, 8192, 0, 0, 0)
    assert complete and len(out) == 3


def test_next_buffer():
    assert window.next_buffer(None, None) == 0
    assert window.next_buffer(0, None) == 1
    assert window.next_buffer(0, 1) == 2
    assert window.next_buffer(2, 0) == 1
    assert window.next_buffer(1, 1) == 0


# compositor

BACKGROUND = (0x10, 0x20, 0x30)


def make_window(x, y, image, alpha=256, border_width=0, border=(0xEB, 0x11, 0x22)):
    return {"x": x, "y": y, "alpha": alpha, "visible": True,
            "border_width": border_width, "border": border, "image": image}


def test_background_parity():
    line = compositor.compose_line(0, 4, BACKGROUND, [0, 1, 2, 3], [None] * 4)
    assert line == [0x2010, 0x3010, 0x2010, 0x3010]


def test_border_pixel():
    image = [[pixel(0x50 + c, 0x60 + r) for c in range(8)] for r in range(6)]
    windows = [make_window(32, 10, image, border_width=2), None, None, None]
    line = compositor.compose_line(12, 48, BACKGROUND, [0, 1, 2, 3], windows)
    assert line[33] == pixel(0xEB, 0x22)
    assert line[34] == image[2][2]
    assert line[37] == image[2][5]
    assert line[38] == pixel(0xEB, 0x11)
    assert line[31] == pixel(0x10, 0x30) and line[40] == pixel(0x10, 0x20)
    bottom = compositor.compose_line(15, 48, BACKGROUND, [0, 1, 2, 3], windows)
    assert bottom[35] == pixel(0xEB, 0x22)
    assert compositor.compose_line(16, 48, BACKGROUND, [0, 1, 2, 3], windows)[35] == \
        pixel(0x10, 0x30)


@pytest.mark.parametrize("alpha, expect", [
    (0, (0x10, 0x20)),
    (128, ((235 + 0x10 + 1) >> 1, (0xF0 + 0x20 + 1) >> 1)),
    (256, (235, 0xF0)),
    (300, (235, 0xF0)),
])
def test_alpha(alpha, expect):
    windows = [make_window(0, 0, [[pixel(235, 0xF0)] * 2], alpha=alpha), None, None, None]
    p = compositor.compose_line(0, 2, BACKGROUND, [0, 1, 2, 3], windows)[0]
    assert (p & 0xFF, p >> 8) == expect


def test_layer_order():
    red = make_window(0, 0, [[pixel(0x40, 0x50)] * 4])
    blue = make_window(0, 0, [[pixel(0xC0, 0xD0)] * 4], alpha=128)
    windows = [red, blue, None, None]
    top_blue = compositor.compose_line(0, 4, BACKGROUND, [0, 1, 2, 3], windows)[0]
    top_red = compositor.compose_line(0, 4, BACKGROUND, [1, 0, 2, 3], windows)[0]
    assert top_blue == pixel((0xC0 + 0x40 + 1) >> 1, (0xD0 + 0x50 + 1) >> 1)
    assert top_red == pixel(0x40, 0x50)
    assert compositor.decode_layer_order(0xE4) == [0, 1, 2, 3]
    assert compositor.decode_layer_order(0x1B) == [3, 2, 1, 0]


def test_hidden_and_clipped_windows():
    image = [[pixel(0x90, 0x90)] * 64]
    hidden = make_window(0, 0, image)
    hidden["visible"] = False
    wide = make_window(32, 0, image)
    line = compositor.compose_line(0, 64, BACKGROUND, [0, 1, 2, 3], [hidden, wide, None, None])
    assert line[31] == pixel(0x10, 0x30)
    assert line[32:] == image[0][:32]


def test_decode_window():
    window_dict = compositor.decode_window(0x00200040, 0x101FF, 0x0A332211, [[0]])
    assert window_dict["x"] == 64 and window_dict["y"] == 32
    assert window_dict["alpha"] == 256 and window_dict["visible"]
    assert window_dict["border_width"] == 10 and window_dict["border"] == (0x11, 0x22, 0x33)


# line buffers and raster

def test_raster():
    video = compositor.DEFAULT_VIDEO
    assert compositor.requested_line(1123, video) == 0
    assert compositor.requested_line(1124, video) == 1
    assert compositor.requested_line(1077, video) == 1079
    assert compositor.requested_line(1078, video) is None
    assert compositor.line_buffer_slot(3, 600) == (3, 88)
    assert compositor.line_buffer_slot(4, 511) == (0, 511)
    assert compositor.sync_outputs(959, 1079, video) == (1, 0, 0)
    assert compositor.sync_outputs(960, 0, video) == (0, 0, 0)
    assert compositor.sync_outputs(1004, 1084, video) == (0, 1, 1)
    assert compositor.sync_outputs(1026, 1089, video) == (0, 0, 0)
    assert compositor.shown_line(5, {}, video) == [compositor.BLACK] * 1920
    assert compositor.pixel_pair([1, 2, 3, 4], 1) == (3, 4)


# formats

def test_pixel_words():
    line = list(range(0x1000, 0x1010))
    words = formats.pack_pixels(line)
    assert len(words) == 2
    assert words[0] & 0xFFFF == 0x1000 and words[0] >> 112 == 0x1007
    assert formats.unpack_pixels(words, 16) == line
    assert formats.pack_pairs([0x1111, 0x2222]) == [0x22221111]


def test_history_words():
    line = [x % 16 for x in range(40)]
    words = formats.pack_history(line)
    assert len(words) == 2
    assert words[0] & 0xF == 0 and (words[0] >> 124) == 15 and words[1] & 0xF == 0
    assert formats.unpack_history(words, 40) == line
    beats = formats.history_write_beats([1] * 32)
    assert beats[0] == (int("1" * 32, 16), 0xFFFF) and beats[1:] == [(0, 0)] * 3
    with pytest.raises(ValueError):
        formats.pack_history([16])
