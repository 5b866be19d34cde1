# Video upscale, blend, screen and video steps

import numpy as np
import pytest

from straiten_model import video
from straiten_model.sequence import CaseError


def spec_upscale(source):
    """The two passes of "Video", written out index by index."""
    source = [[int(value) for value in row] for row in source]
    rows, columns = len(source), len(source[0])
    across = [[0] * (2 * columns) for _ in range(rows)]
    for j in range(rows):
        for i in range(columns):
            across[j][2 * i] = source[j][max(i - 1, 0)] + 3 * source[j][i]
            across[j][2 * i + 1] = 3 * source[j][i] + source[j][min(i + 1, columns - 1)]
    out = np.zeros((2 * rows, 2 * columns), dtype=np.int64)
    for j in range(rows):
        for x in range(2 * columns):
            out[2 * j, x] = (across[max(j - 1, 0)][x] + 3 * across[j][x] + 8) >> 4
            out[2 * j + 1, x] = (3 * across[j][x] + across[min(j + 1, rows - 1)][x] + 8) >> 4
    return out


def test_upscale_matches_both_passes():
    rng = np.random.default_rng(7)
    source = rng.integers(0, 256, size=(320, 384))
    source[0, :] = 255
    source[:, -1] = 0
    assert np.array_equal(video.upscale(source), spec_upscale(source))


def test_upscale_keeps_full_scale():
    assert video.upscale(np.full((320, 384), 255)).min() == 255


def test_blend_formula_and_limits():
    table = np.zeros(256, dtype=np.int64)
    table[1] = (255 << 24) | (200 << 16) | (100 << 8) | 0
    table[2] = (0 << 24) | (255 << 16) | (255 << 8) | 255
    table[3] = (128 << 24) | (10 << 16) | (20 << 8) | 30
    grey = np.array([[100, 100, 100, 77]])
    overlay = np.array([[1, 2, 3, 0]])
    rgb = video.blend(grey, overlay, table)
    for channel, colour in enumerate((200, 100, 0)):
        assert rgb[0, 0, channel] == (colour * 255 + 100 * 1 + 128) >> 8
    assert rgb[0, 1].tolist() == [100, 100, 100]
    for channel, colour in enumerate((10, 20, 30)):
        assert rgb[0, 2, channel] == (colour * 128 + 100 * 128 + 128) >> 8
    assert rgb[0, 3].tolist() == [77, 77, 77]


def test_screen_places_image_and_background():
    rng = np.random.default_rng(3)
    bmode = rng.integers(0, 256, size=(320, 384))
    for offset_x, offset_y in ((0, 0), (512, 80)):
        screen = video.video_frame(bmode, None, None, offset_x, offset_y, background=0x204080, show_overlay=False)
        grey = video.upscale(bmode)
        image = screen[offset_y:offset_y + 640, offset_x:offset_x + 768]
        assert all(np.array_equal(image[..., channel], grey) for channel in range(3))
        outside = np.ones((720, 1280), dtype=bool)
        outside[offset_y:offset_y + 640, offset_x:offset_x + 768] = False
        assert (screen[outside] == [0x20, 0x40, 0x80]).all()
    with pytest.raises(ValueError):
        video.video_frame(bmode, None, None, 513, 0)


def test_screen_before_first_switch_and_without_image():
    screen = video.video_frame(None, None, None, background=0x010203)
    assert (screen[40:680, 256:1024] == 0).all()
    assert (screen[0, 0] == [1, 2, 3]).all()
    blank = video.video_frame(np.full((320, 384), 9), None, None, background=0x010203, show_image=False)
    assert (blank == [1, 2, 3]).all()


CASE = {
    "name": "video_steps",
    "suite": "ci",
    "seed": 5,
    "configurations": {"linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0}},
    "preload": {"0": "linear_short"},
    "scene": {"kind": "speckle"},
}


def build(steps):
    builder = video.VideoCaseBuilder(dict(CASE, steps=steps), report=lambda text: None)
    builder.build()
    return builder


def test_video_steps_write_registers_and_wait():
    builder = build([{"color_table": "hot"}, {"video": {"control": 3, "offset": [512, 80], "background": "0x10"}},
                     {"set": 0}, {"video_frames": 2}])
    writes = [command for command in builder.commands if command.startswith("W ")]
    entries = [command for command in writes if command.startswith("W 0514 ")]
    assert len(entries) == 256
    assert "W 0500 00000003" in writes
    assert "W 0504 00500200" in writes
    assert "V 2" in builder.commands
    assert builder.time_ns > video.FRAME_NS + video.ACTIVE_LINES * video.LINE_NS


def test_video_steps_refuse_unjudgeable_writes():
    with pytest.raises(CaseError):
        build([{"video": {"control": 3}}])
    with pytest.raises(CaseError):
        build([{"color_table": "hot"}, {"video": {"control": 3}}, {"color_table": "hot"}])
    with pytest.raises(CaseError):
        build([{"video": {"offset": [0, 81]}}])


def test_expectations_follow_the_frame_timeline():
    builder = build([{"set": 0}, {"video_frames": 3, "link": "stopped"}])
    expected = builder.video_expectations()
    assert expected["images"] == [1]
    assert expected["shown"] == [1]
    assert expected["frames"] == 3


def test_images_cover_the_wait_for_the_last_overlay():
    steps = [{"set": 0}, {"pa": True}, {"wait_us": 11000}, {"set": 0}, {"pa": True}]
    waiting = video.VideoCaseBuilder(dict(CASE, steps=steps, converter=True), report=lambda text: None)
    waiting.build()
    plain = build(steps)
    first_sync = video.VIDEO_START_NS + video.FRAME_NS - (video.FRAME_LINES - video.VSYNC_LINE) * video.LINE_NS

    # check that the stimulus and its end wait are over before the first sync, and the last overlay wait is not
    assert waiting.time_ns + video.END_WAIT_NS + video.margin(first_sync) < first_sync < waiting.run_end_ns()
    assert waiting.video_expectations()["images"] == [2]
    assert waiting.video_expectations()["frames"] == 0
    assert plain.video_expectations()["images"] == []
