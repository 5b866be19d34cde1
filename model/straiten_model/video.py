# PA overlay and video output

import numpy as np

from .fixed import GeometryError, HEIGHT, PA_LINES, STRIPES, Tables, WIDTH, check_tilt, compound, normalize
from .sequence import RESET_WAIT_NS, CaseBuilder, CaseError

SCREEN_WIDTH = 1280
SCREEN_HEIGHT = 720
COLOR_ENTRIES = 256
UNIT = 256


def pa_tables(tables):
    """One-angle tables of the PA rays pa_first + l of a configuration, unrotated, untapered and unweighted.

    None when fewer than two rays remain, because the converter then makes no overlay.
    """
    rays = slice(tables.pa_first, min(tables.lines, tables.pa_first + PA_LINES))
    count = rays.stop - rays.start
    if count < 2:
        return None
    return Tables(angles=1, lines=count, pitch=tables.pa_pitch, gain=32768,
                  cos=np.array([16384]), sin=np.array([0]), weight=np.array([UNIT]),
                  origin_x=tables.origin_x[rays], origin_z=tables.origin_z[rays],
                  direction_x=tables.direction_x[rays], direction_z=tables.direction_z[rays],
                  taper=np.full(count, UNIT), release=np.zeros(STRIPES, dtype=np.int64))


def overlay_frame(raw, tables):
    """Overlay (u8, row by row) of one raw PA frame: min(255, (v + 8) >> 4) on the PA strips, zero elsewhere.

    None when the converter refuses the frame: fewer than two PA rays, or a PA ray beyond the tilt limit.
    """
    pa = pa_tables(tables)
    if pa is None:
        return None
    try:
        check_tilt(pa)
    except GeometryError:
        return None
    raw = np.asarray(raw, dtype=np.uint8).reshape(PA_LINES, -1)[:pa.lines]
    return normalize(compound(pa, raw[None]), pa.gain)


def upscale(image):
    """2x bilinear upscale, weights 3/4 and 1/4 in each direction, edges repeated."""
    source = np.asarray(image, dtype=np.int64)
    padded = np.pad(source, 1, mode="edge")
    height, width = source.shape
    out = np.empty((2 * height, 2 * width), dtype=np.int64)
    centre = padded[1:-1, 1:-1]
    for j, dz in ((0, -1), (1, 1)):
        for i, dx in ((0, -1), (1, 1)):
            across = padded[1:-1, 1 + dx:1 + dx + width]
            down = padded[1 + dz:1 + dz + height, 1:-1]
            diagonal = padded[1 + dz:1 + dz + height, 1 + dx:1 + dx + width]
            out[j::2, i::2] = (9 * centre + 3 * across + 3 * down + diagonal + 8) >> 4
    return out.astype(np.uint8)


def default_color_table():
    """Hot colour map, transparent below index 40: alpha (31:24), red (23:16), green (15:8), blue (7:0)."""
    index = np.arange(COLOR_ENTRIES)
    red = np.clip(3 * index, 0, 255)
    green = np.clip(3 * index - 255, 0, 255)
    blue = np.clip(3 * index - 510, 0, 255)
    alpha = np.clip((index - 40) * 255 // 180, 0, 255)
    return (alpha << 24) | (red << 16) | (green << 8) | blue


def blend(bmode, overlay, color_table):
    """RGB of the B-mode grey with the overlay colour laid over it by the table's alpha."""
    table = np.asarray(color_table, dtype=np.int64)
    entry = table[np.asarray(overlay, dtype=np.int64)]
    alpha = (entry >> 24) & 0xFF
    grey = np.asarray(bmode, dtype=np.int64)
    channels = [(entry >> shift) & 0xFF for shift in (16, 8, 0)]
    rgb = [(colour * alpha + grey * (UNIT - alpha) + 128) >> 8 for colour in channels]
    return np.stack(rgb, axis=-1).astype(np.uint8)


def video_frame(bmode, overlay, color_table, offset_x=256, offset_y=40, background=0, show_overlay=True,
                show_image=True):
    """Active area of one 1280 x 720 screen: the 768 x 640 image at its offset on the background colour.

    bmode None is the screen before the first switch, whose image area is zero."""
    if not 0 <= offset_x <= SCREEN_WIDTH - 2 * WIDTH or not 0 <= offset_y <= SCREEN_HEIGHT - 2 * HEIGHT:
        raise ValueError(f"image offset ({offset_x}, {offset_y}) does not fit the screen")
    screen = np.empty((SCREEN_HEIGHT, SCREEN_WIDTH, 3), dtype=np.uint8)
    screen[...] = [(background >> 16) & 0xFF, (background >> 8) & 0xFF, background & 0xFF]
    if not show_image:
        return screen
    if bmode is None:
        image = np.zeros((2 * HEIGHT, 2 * WIDTH, 3), dtype=np.uint8)
    elif show_overlay and overlay is not None:
        image = blend(upscale(bmode), upscale(overlay), color_table)
    else:
        image = np.repeat(upscale(bmode)[..., None], 3, axis=-1)
    screen[offset_y:offset_y + 2 * HEIGHT, offset_x:offset_x + 2 * WIDTH] = image
    return screen


def pack_rgb(screen):
    """vid_rgb words: red in bits 23:16, blue in bits 7:0."""
    screen = np.asarray(screen, dtype=np.uint32)
    return (screen[..., 0] << 16) | (screen[..., 1] << 8) | screen[..., 2]


# Video timing of "Video output", and the testbench's view of it
PIXEL_HZ = 74.25e6
LINE_PIXELS = 1650
FRAME_LINES = 750
ACTIVE_LINES = 720
VSYNC_LINE = 725
LINE_NS = LINE_PIXELS / PIXEL_HZ * 1e9
FRAME_NS = FRAME_LINES * LINE_NS

# The pixel domain leaves reset about 55 us after reset_n rises, and again about 3 us after a software reset.
VIDEO_START_NS = 55_000
PIXEL_RESET_NS = 3_000
# Margin for the start of video timing and for clock offset and wander, plus 100 ppm of the elapsed time
TIMING_MARGIN_NS = 200_000
# Time that the cases allow the overlay converter from a PA frame's last line to its overlay publish
OVERLAY_LIMIT_NS = 5_000_000
# The testbench checks video after the stimulus while it waits for publishes, for up to its default +end_wait_us,
# or in a converter case two overlay limits after a raw publish and one more per SDRAM-domain reset after it.
END_WAIT_NS = 2_000_000
# Idle time after a clock stop before the next line, since the receiver needs about 83 us to train
LINK_RETRAIN_NS = 150_000
FRAME_END_MARGIN_NS = 50_000
# Idle before a clock stop, because link_up falling aborts a set whose last line the sequencer has not yet
# written to the lanes, although the generator counts the set complete once that line is sent
SETTLE_NS = 50_000

VIDEO_CONTROL = 0x0500
VIDEO_OFFSET = 0x0504
VIDEO_BACKGROUND = 0x0508
COLOR_INDEX = 0x0510
COLOR_ENTRY = 0x0514
IMAGE_ENABLE = 0x1
OVERLAY_ENABLE = 0x2
RESET_SETTINGS = {"control": IMAGE_ENABLE, "offset_x": 256, "offset_y": 40, "background": 0}
COLOR_TABLES = {"hot": default_color_table}


def margin(time_ns):
    return TIMING_MARGIN_NS + 1e-4 * time_ns


class VideoCaseBuilder(CaseBuilder):
    """Case timeline with the video steps and an estimate of the video timing."""

    def __init__(self, case, report=print):
        super().__init__(case, report)
        self.timing_starts = [VIDEO_START_NS]
        self.settings = dict(RESET_SETTINGS)
        self.settings_writes = [(0, dict(RESET_SETTINGS))]
        self.color_table = None

    def run_step(self, step):
        if "video" in step:
            self.video_settings(step["video"])
        elif "color_table" in step:
            self.load_color_table(step["color_table"])
        elif "video_frames" in step:
            self.wait_frames(int(step["video_frames"]), step.get("link", "idle"), int(step.get("lead_us", 0)))
        else:
            super().run_step(step)

    def reset(self, domain):
        at = self.time_ns
        super().reset(domain)
        if domain == "pixel":
            self.timing_starts.append(at + PIXEL_RESET_NS)
        elif domain == "core":
            self.settings = dict(RESET_SETTINGS)
            self.settings_writes.append((at, dict(self.settings)))

    # steps

    def video_settings(self, fields):
        unknown = set(fields) - {"control", "offset", "background"}
        if unknown:
            raise CaseError(f"unknown video fields {sorted(unknown)}")
        self.emit("# video settings")
        if "control" in fields:
            control = int(fields["control"]) & 0x3
            if control & OVERLAY_ENABLE and self.color_table is None:
                raise CaseError("the overlay is enabled before a colour table is loaded")
            self.write(VIDEO_CONTROL, control)
            self.read(VIDEO_CONTROL, control, 0x3)
            self.settings["control"] = control
        if "offset" in fields:
            offset_x, offset_y = (int(value) for value in fields["offset"])
            if not (0 <= offset_x <= SCREEN_WIDTH - 2 * WIDTH and 0 <= offset_y <= SCREEN_HEIGHT - 2 * HEIGHT):
                raise CaseError(f"image offset ({offset_x}, {offset_y}) does not fit the screen")
            self.write(VIDEO_OFFSET, (offset_y << 16) | offset_x)
            self.read(VIDEO_OFFSET, (offset_y << 16) | offset_x, 0x007F03FF)
            self.settings["offset_x"] = offset_x
            self.settings["offset_y"] = offset_y
        if "background" in fields:
            background = int(str(fields["background"]), 0) & 0xFFFFFF
            self.write(VIDEO_BACKGROUND, background)
            self.read(VIDEO_BACKGROUND, background, 0xFFFFFF)
            self.settings["background"] = background
        self.settings_writes.append((self.time_ns, dict(self.settings)))

    def load_color_table(self, name):
        # A table write takes effect at once, so the testbench can only judge a table loaded while no overlay shows
        if name not in COLOR_TABLES:
            raise CaseError(f"unknown colour table {name!r}")
        if self.settings["control"] & OVERLAY_ENABLE:
            raise CaseError("the colour table is loaded while the overlay is enabled")
        table = COLOR_TABLES[name]()
        self.emit(f"# load the {name} colour table")
        self.write(COLOR_INDEX, 0)
        for entry in table:
            self.write(COLOR_ENTRY, int(entry))
        self.read(COLOR_INDEX, 0, 0xFF)
        self.read(COLOR_ENTRY, int(table[0]), 0xFFFFFFFF)
        self.color_table = table

    def frame_end_after(self, time_ns, count):
        start = self.timing_starts[-1]
        first = max(0, int(np.ceil((time_ns - start - ACTIVE_LINES * LINE_NS) / FRAME_NS)))
        return start + (first + count - 1) * FRAME_NS + ACTIVE_LINES * LINE_NS

    def wait_frames(self, count, link, lead_us):
        if count < 1:
            raise CaseError("video_frames must be at least 1")
        end = self.frame_end_after(self.time_ns, count)
        if link == "idle" and not lead_us:
            self.emit(f"# wait for {count} video frames")
            self.emit(f"V {count}")
            self.time_ns = int(end)
        elif link == "stopped":
            # end lead_us before the last frame ends, or just after it, with the link trained again
            target = end - lead_us * 1000 if lead_us else end + margin(end) + FRAME_END_MARGIN_NS
            length = target - self.time_ns - SETTLE_NS - RESET_WAIT_NS - LINK_RETRAIN_NS
            if length <= 0:
                raise CaseError(f"video_frames ends {lead_us} us before a frame end that is too close")
            self.wait(SETTLE_NS)
            self.stop(int(np.ceil(length / 1000)))
            self.wait(LINK_RETRAIN_NS)
        else:
            raise CaseError(f"video_frames with the link {link!r} and lead_us {lead_us} is not supported")

    # expected display

    def settings_at(self, time_ns):
        current = self.settings_writes[0][1]
        for at, settings in self.settings_writes:
            if at <= time_ns:
                current = settings
        return current

    def settings_steady(self, time_ns):
        """Settings surely in effect at a vertical sync, or None when a write lies near it."""
        if any(abs(at - time_ns) <= margin(time_ns) for at, _ in self.settings_writes[1:]):
            return None
        return self.settings_at(time_ns)

    def run_end_ns(self):
        """Latest time at which the testbench can still be checking video."""
        end = self.time_ns + END_WAIT_NS
        if not self.case.get("converter"):
            return end
        resets = [at for at, domain in self.resets if domain == "sdram"]
        for record in self.records:
            if record.kind == "pa" and record.outcome == "published":
                limits = 2 + sum(1 for at in resets if at >= record.first_ns)
                end = max(end, record.latest_ns + limits * OVERLAY_LIMIT_NS)
        return end

    def frames(self, horizon_ns=None):
        """(vertical sync before the frame or None, frame start, frame end, end of its timing) of every frame.

        The last timing ends with the stimulus, but its frames are listed up to horizon_ns when that is later."""
        result = []
        for index, start in enumerate(self.timing_starts):
            last = index + 1 == len(self.timing_starts)
            until = self.time_ns if last else self.timing_starts[index + 1]
            limit = max(until, horizon_ns) if last and horizon_ns is not None else until
            frame = 0
            while start + frame * FRAME_NS < limit:
                begin = start + frame * FRAME_NS
                sync = begin - (FRAME_LINES - VSYNC_LINE) * LINE_NS if frame > 0 else None
                result.append((sync, begin, begin + ACTIVE_LINES * LINE_NS, until))
                frame += 1
        return result

    def video_expectations(self):
        """Sets and PA frames that can be on screen, those that must be, and the number of whole frames."""
        sets = [record for record in self.records if record.kind == "set" and record.outcome == "published"]
        frames = [record for record in self.records if record.kind == "pa" and record.outcome == "published"]
        images, shown, overlays_shown = set(), set(), set()
        complete = 0

        # take every sync up to the end of the run, with the margin of the estimate
        horizon = self.run_end_ns()
        horizon += margin(horizon) + (FRAME_LINES - VSYNC_LINE) * LINE_NS
        for sync, begin, end, until in self.frames(horizon):
            whole = end + margin(end) < until
            complete += whole
            if sync is None:
                continue
            slack = margin(sync)

            # a set can be on screen from the sync after its publish until the sync after the next publish
            for index, record in enumerate(sets):
                following = sets[index + 1] if index + 1 < len(sets) else None
                if record.earliest_ns <= sync + slack and (following is None or following.latest_ns >= sync - slack):
                    images.add(record.number)
                settings = self.settings_steady(sync)
                if whole and settings and settings["control"] & IMAGE_ENABLE and record.latest_ns + slack < sync \
                        and (following is None or following.earliest_ns > sync + slack):
                    shown.add(record.number)

            # an overlay must be on screen once it is surely published and enabled, and no newer one is near
            for index, record in enumerate(frames):
                following = frames[index + 1] if index + 1 < len(frames) else None
                settings = self.settings_steady(sync)
                if whole and settings and settings["control"] == IMAGE_ENABLE | OVERLAY_ENABLE \
                        and record.last_ns + OVERLAY_LIMIT_NS + slack < sync \
                        and (following is None or following.last_ns > sync + slack) \
                        and any(s.latest_ns + slack < sync for s in sets):
                    overlays_shown.add(record.number)
        return {"images": sorted(images), "shown": sorted(shown), "overlays_shown": sorted(overlays_shown),
                "frames": complete, "overlay_frames": [record.number for record in frames]}
