# Shared test setup

import json
import os
from pathlib import Path

# Keep NumPy on one thread before anything imports it, because the suite runs beside other jobs.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]


@pytest.fixture(scope="session")
def build_folder():
    build = Path(os.environ.get("BUILD", "build"))
    if not build.is_absolute():
        build = REPOSITORY / build
    folder = build / "modeltest"
    folder.mkdir(parents=True, exist_ok=True)
    return folder


STIMULUS_CASE = {
    "name": "stimulus_format",
    "suite": "ci",
    "note": "Short sets in both configurations, a PA frame between sets and one inside a set, a set cut off by "
            "the next, a set whose first line carries a CRC error and a PA frame with a CRC error at line 60.",
    "seed": 31,
    "configurations": {
        "linear_short": {"geometry": "linear", "lines": 8, "angles": 5, "span": 12.0,
                         "weights": [192, 256, 256, 256, 192]},
        "convex_short": {"geometry": "convex", "lines": 8, "angles": 7, "span": 6.5},
    },
    "preload": {"0": "linear_short", "1": "convex_short"},
    "scene": {"kind": "points", "targets": [[190, 100], [196, 220]]},
    "steps": [
        {"set": 0},
        {"pa": True},
        {"set": 1},
        {"set": 0, "until": 17},
        {"set": 0, "until": 12},
        {"pa": True},
        {"resume": "set"},
        {"error": "crc"},
        {"set": 0},
        {"pa": True, "until": 60},
        {"error": "crc"},
        {"resume": "pa"},
        {"set": 1},
    ],
}


@pytest.fixture(scope="session")
def stimulus_case(build_folder):
    from straiten_model import cases

    # build the case once for every format test
    folder = build_folder / "stimulus"
    folder.mkdir(parents=True, exist_ok=True)
    case_path = folder / "case.json"
    case_path.write_text(json.dumps(STIMULUS_CASE, indent=1) + "\n")
    cases.build_case(case_path, folder / "out")
    return folder / "out"
