# PA overlay and video output

import numpy as np

from .fixed import GeometryError, HEIGHT, PA_LINES, STRIPES, Tables, WIDTH, check_tilt, compound, normalize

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


def video_frame(bmode, overlay, color_table, offset_x=256, offset_y=40, background=0, show_overlay=True):
    """Active area of one 1280 x 720 screen: the 768 x 640 image at its offset on the background colour."""
    if not 0 <= offset_x <= SCREEN_WIDTH - 2 * WIDTH or not 0 <= offset_y <= SCREEN_HEIGHT - 2 * HEIGHT:
        raise ValueError(f"image offset ({offset_x}, {offset_y}) does not fit the screen")
    screen = np.empty((SCREEN_HEIGHT, SCREEN_WIDTH, 3), dtype=np.uint8)
    screen[...] = [(background >> 16) & 0xFF, (background >> 8) & 0xFF, background & 0xFF]
    grey = upscale(bmode)
    if show_overlay and overlay is not None:
        image = blend(grey, upscale(overlay), color_table)
    else:
        image = np.repeat(grey[..., None], 3, axis=-1)
    screen[offset_y:offset_y + 2 * HEIGHT, offset_x:offset_x + 2 * WIDTH] = image
    return screen


def pack_rgb(screen):
    """vid_rgb words: red in bits 23:16, blue in bits 7:0."""
    screen = np.asarray(screen, dtype=np.uint32)
    return (screen[..., 0] << 16) | (screen[..., 1] << 8) | screen[..., 2]
