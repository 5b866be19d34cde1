# Scenes and line synthesis

import numpy as np

from .fixed import SAMPLES

PA_STREAM = 0x5041
DRIFT_TOP = 20
DRIFT_DEPTH = 280

DEFAULT_FEATURES = [
    {"x": 191.5, "z": 90.0, "radius": 12.0, "level": 0.08},
    {"x": 191.5, "z": 200.0, "radius": 10.0, "level": 2.2},
    {"x": 120.0, "z": 150.0, "radius": 25.0, "level": 0.25},
    {"x": 270.0, "z": 260.0, "radius": 18.0, "level": 1.8},
]

DEFAULT_ABSORBERS = [
    {"x": 150.0, "z": 80.0, "radius": 4.0, "level": 230.0},
    {"x": 200.0, "z": 140.0, "radius": 6.0, "level": 200.0},
    {"x": 250.0, "z": 210.0, "radius": 3.0, "level": 255.0},
    {"x": 100.0, "z": 250.0, "radius": 5.0, "level": 180.0},
]


def sample_positions(origin_x, origin_z, direction_x, direction_z, pitch):
    """Grid coordinates of every sample of every ray, shape [ray, sample]."""
    distance = np.arange(SAMPLES) / pitch
    x = origin_x[:, None] + distance[None, :] * direction_x[:, None]
    z = origin_z[:, None] + distance[None, :] * direction_z[:, None]
    return x, z


def point_targets(scene, set_index):
    targets = np.asarray(scene["targets"], dtype=float).reshape(-1, 2).copy()
    drift = np.asarray(scene.get("drift", [0.0, 0.0]), dtype=float)
    if drift.any():
        targets[:, 0] += drift[0] * set_index
        targets[:, 1] = DRIFT_TOP + np.mod(targets[:, 1] - DRIFT_TOP + drift[1] * set_index, DRIFT_DEPTH)
    return targets


def render_points(scene, set_index, rng, origin_x, origin_z, direction_x, direction_z, pitch):
    x, z = sample_positions(origin_x, origin_z, direction_x, direction_z, pitch)
    lateral_width = scene.get("lateral_width", 1.5)
    axial_width = scene.get("axial_width", 1.0)
    amplitude = scene.get("amplitude", 255.0)

    # keep a faint noise floor so that every set differs
    value = rng.rayleigh(scene.get("noise", 3.0), x.shape)

    # add one echo per target, shaped along and across the ray
    for target_x, target_z in point_targets(scene, set_index):
        offset_x = target_x - x
        offset_z = target_z - z
        axial = offset_x * direction_x[:, None] + offset_z * direction_z[:, None]
        lateral = offset_x * direction_z[:, None] - offset_z * direction_x[:, None]
        value += amplitude * np.exp(-0.5 * (lateral / lateral_width) ** 2 - 0.5 * (axial / axial_width) ** 2)
    return value


def echogenicity(features, x, z):
    level = np.ones(x.shape)
    for feature in features:
        inside = (x - feature["x"]) ** 2 + (z - feature["z"]) ** 2 <= feature["radius"] ** 2
        level[inside] = feature["level"]
    return level


def render_speckle(scene, rng, origin_x, origin_z, direction_x, direction_z, pitch):
    x, z = sample_positions(origin_x, origin_z, direction_x, direction_z, pitch)
    level = echogenicity(scene.get("features", DEFAULT_FEATURES), x, z)

    # correlate the complex echo over a few samples, then detect
    taps = np.array([0.35, 0.8, 1.0, 0.8, 0.35])
    noise = rng.standard_normal((2,) + x.shape[:-1] + (SAMPLES + len(taps) - 1,))
    echo = sum(tap * noise[..., k:k + SAMPLES] for k, tap in enumerate(taps))
    envelope = np.hypot(echo[0], echo[1]) / np.sqrt(2.0 * np.sum(taps ** 2))

    mean = scene.get("mean", 70.0)
    return envelope * level * (mean / np.sqrt(np.pi / 2.0))


def to_samples(value):
    return np.clip(np.rint(value), 0, 255).astype(np.uint8)


def synthesize_set(geometry, scene, seed, set_index):
    """Line samples of one set, uint8 [angle, u, sample]."""
    rng = np.random.default_rng([seed, set_index])
    lines = np.zeros((geometry.angles, geometry.lines, SAMPLES), dtype=np.uint8)
    for angle in range(geometry.angles):
        rays = geometry.rotated(angle) + (geometry.pitch,)
        if scene["kind"] == "points":
            value = render_points(scene, set_index, rng, *rays)
        elif scene["kind"] == "speckle":
            value = render_speckle(scene, rng, *rays)
        else:
            raise ValueError(f"unknown scene {scene['kind']!r}")
        lines[angle] = to_samples(value)
    return lines


def synthesize_pa(geometry, scene, seed, frame_index):
    """Raw samples of one PA frame along the PA rays of a geometry, uint8 [line, sample]."""
    rng = np.random.default_rng([seed, PA_STREAM, frame_index])
    x, z = sample_positions(*geometry.pa_rays(), geometry.pa_pitch)
    value = rng.rayleigh(scene.get("noise", 6.0), x.shape)

    # draw each absorber as a bright disc with a soft edge
    for absorber in scene.get("absorbers", DEFAULT_ABSORBERS):
        distance = np.hypot(x - absorber["x"], z - absorber["z"])
        edge = np.clip(absorber["radius"] + 1.0 - distance, 0.0, 1.0)
        value += absorber["level"] * edge
    return to_samples(value)
