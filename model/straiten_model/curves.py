# Curve approximation error

import argparse
import sys

from .floating import curve_error
from .geometry import build_geometry, make_tables
from .scene import synthesize_set

# Reference geometries in curve mode, the steepest angle falling to half its weight at row 319
REFERENCE = {
    "linear ±12°, N = 5": {"geometry": "linear", "angles": 5, "span": 12.0},
    "linear ±12°, N = 11": {"geometry": "linear", "angles": 11, "span": 12.0},
    "linear ±26.5°, N = 11": {"geometry": "linear", "angles": 11, "span": 26.5},
    "convex ±6.5°, N = 5": {"geometry": "convex", "angles": 5, "span": 6.5},
    "convex ±6.5°, N = 11": {"geometry": "convex", "angles": 11, "span": 6.5},
}
FALLOFF = 0.5
SCENE = {"kind": "speckle"}
SEED = 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m straiten_model.curves",
                                     description="Error of the stepped weight and gain curves against exact "
                                                 "depth-dependent weights, in the reference geometries.")
    parser.add_argument("--falloff", type=float, default=FALLOFF,
                        help="weight of the steepest angle at row 319, as a share of its weight at row 0")
    args = parser.parse_args(argv)

    measured = 0
    worst = {}
    for name, spec in REFERENCE.items():
        geometry = build_geometry(name, dict(spec, depth_weights={"falloff": args.falloff}))
        tables = make_tables(geometry)
        error = curve_error(geometry, tables, synthesize_set(geometry, SCENE, SEED, 1))
        print(f"{name}: weight error {error['weight']:.3f} of w, gain error {error['gain']:.2f} of G "
              f"({100 * error['gain_relative']:.4f}%), gain times stepped weights off 1 by "
              f"{100 * error['normalization']:.4f}%, steepest weight at row 319 {error['steepest_bottom']:.0f}",
              flush=True)
        print(f"{name}: frame error of the curves {error['curves_max']:.3f} LSB max, {error['curves_mean']:.4f} mean",
              flush=True)
        for key, value in error.items():
            worst[key] = max(worst.get(key, value), value)
        measured += 1

    print(f"worst: weight {worst['weight']:.3f} of w, gain {100 * worst['gain_relative']:.4f}%, normalization "
          f"{100 * worst['normalization']:.4f}%, frame {worst['curves_max']:.3f} LSB from the curves")
    print(f"{measured} configurations measured")
    return 0 if measured == len(REFERENCE) else 1


if __name__ == "__main__":
    sys.exit(main())
