# Case timeline, stimulus and expected results

from dataclasses import dataclass

import numpy as np

from .fixed import HEIGHT, PA_LINES, SAMPLES, STRIPES, STRIPE_WIDTH, WIDTH, angle_detail, release_positions
from .fixed import rotate, within_tilt
from .geometry import (COMMIT_OFFSET, CONFIGURATION_BASE, FULL_LINES, STATUS_BUSY, STATUS_REJECTED, STATUS_VALID,
                       build_geometry, commit_reason, full_rate_rules, make_tables, quantize, register_writes)
from .scene import synthesize_pa, synthesize_set
from . import host

COLUMN_NS = 25
LINE_COLUMNS = 85
COLUMNS_PER_SIX_LINES = 625
RESET_WAIT_NS = 20_000
LOAD_WAIT_NS = 20_000
# Start the beamformer only once the SDRAM has finished its 200 us power-up and every header is marked,
# as host software does by reading the SDRAM status first.
START_WAIT_NS = 250_000
SDRAM_STATUS_ADDRESS = 0x0400
CORE_CLOCK_HZ = 90e6
DRAIN_PIXELS_PER_CYCLE = 4
PUBLISH_LIMIT_NS = 1_000_000
PA_PUBLISH_LIMIT_NS = 100_000
HOST_MARGIN_NS = 10_000
SHORT_SET_PERIOD_US = 1000
COMMIT_HOLD_LIMIT = 100000
DRAINED_PERIOD_US = 1000
# bounds for a request into a stripe released too early: the last strip completes within 15.3 us of its line,
# and the drain takes at least 2,560 cycles and at most 110 us (107.2 us during a PA frame) per stripe
STRIP_LIMIT_NS = 15_300
DRAIN_STRIPE_MIN_NS = int(HEIGHT * STRIPE_WIDTH / 4 / 90e6 * 1e9)
DRAIN_STRIPE_MAX_NS = 110_000

IDENTITY_ADDRESS = 0x0000
IDENTITY = 0x53545231
STATUS_ADDRESS = 0x0004
BANK_CLEAR_DONE = 0x10
SOFTWARE_RESET_ADDRESS = 0x0008
LAST_ABORT_ADDRESS = 0x0214
REASON_RELEASE = 4
RESET_BITS = {"link": 0x1, "core": 0x2, "sdram": 0x4, "pixel": 0x8}

TYPE_BMODE = 0x01
TYPE_PA = 0x02
TYPE_UNKNOWN = 0x03

# Link faults of the link model: the link counters that a line with the fault moves, and whether the link goes down.
# A line longer than the lane watchdog of 255 symbols without a comma takes every lane out of alignment.
LINK_FAULTS = {
    "crc": ({"crc": 1, "dropped": 1}, False),
    "code": ({"code": 1, "dropped": 1}, False),
    "disparity": ({"code": 1, "dropped": 1}, False),
    "slip": ({"code": 1, "dropped": 1, "alignment": 1}, True),
    "slip_idle": ({"alignment": 1}, True),
    "skew": ({"alignment": 1, "dropped": 1}, False),
    "control": ({"dropped": 1}, False),
    "short": ({"dropped": 1}, False),
    "cut": ({"dropped": 1}, False),
    "restart": ({"dropped": 1}, False),
    "no_end": ({"dropped": 1}, False),
    "long": ({"dropped": 1}, False),
}
LINE_FAULTS = set(LINK_FAULTS) | {"missing", "type"}
WATCHDOG_SYMBOLS = 255
LANES = 8
LONG_COLUMNS_MAX = 2100
# A link that stays out of alignment for 4,096 link_clk cycles after training is trained again, and the one line
# that the beamformer may still start after link_fc_p falls then arrives during the training and is lost.
RETRAIN_NS = 40_960
RETRAIN_MARGIN_NS = 1_000
LINK_COUNTERS = (("committed", 0x0110), ("crc", 0x0114), ("code", 0x0118), ("alignment", 0x011C),
                 ("dropped", 0x0120), ("overflow", 0x0124))
LINK_SETTLE_NS = 5_000
REASON_GAP = 1
REASON_LINK = 2
REASON_GEOMETRY = 3
REASON_UNEXPECTED = 5
REASON_CONFIG = 6
SETS_STARTED_ADDRESS = 0x0208
SETS_ABORTED_ADDRESS = 0x0210
# A younger set that is aborted with the older one must start in the line slot after the older set's last line.
YOUNGER_START_NS = 3_000
# A lane takes at least 0.556 requests a cycle with all six lanes active, after a setup of 64 cycles.
LANE_REQUESTS_PER_CYCLE = 0.556
STRIP_SETUP_CYCLES = 64
# A passing commit check takes 10 + 44 N + U core cycles from the commit write. A line whose end lies within
# COMMIT_MARGIN_NS of the end of the check may meet the check or not, so the generator refuses it.
COMMIT_MARGIN_NS = 1_000


HOST_WORDS_MAX = 4


class CaseError(ValueError):
    pass


def number(value):
    """Whole number from JSON, given as a number or as a hexadecimal string such as "0x061c"."""
    if isinstance(value, str):
        return int(value, 16) if value.lower().startswith("0x") else int(value)
    if isinstance(value, bool) or not isinstance(value, int):
        raise CaseError(f"{value!r} is not a whole number")
    return value


@dataclass
class Slot:
    name: str
    geometry: object
    tables: object
    reason: int
    error_line: int = None

    @property
    def valid(self):
        return self.reason == 0


@dataclass
class Record:
    kind: str
    number: int
    slot: int
    total: int
    samples: np.ndarray
    tables: object = None
    sent: int = 0
    received: int = 0
    start_ns: int = None
    first_ns: int = None
    last_ns: int = None
    state: str = "open"
    reason: str = ""
    earliest_ns: int = None
    latest_ns: int = None
    outcome: str = None
    file: str = None
    header: bool = True
    line_ns: list = None
    release_abort: bool = False
    code: int = None


class CaseBuilder:
    def __init__(self, case, report=print):
        self.case = case
        self.report = report
        self.seed = int(case.get("seed", 1))
        self.scene = case["scene"]
        self.pa_scene = case.get("pa_scene", {})

        # configurations by name
        self.geometries = {}
        self.releases = {}
        for name, spec in case["configurations"].items():
            self.geometries[name] = (build_geometry(name, spec), bool(spec.get("beyond_limit", False)))
            if "release" in spec:
                self.releases[name] = {int(stripe): int(value) for stripe, value in spec["release"].items()}
        self.overrides = {name: spec["table_override"] for name, spec in case["configurations"].items()
                          if "table_override" in spec}
        self.leans = {name: {int(ray): float(degrees) for ray, degrees in spec["ray_lean"].items()}
                      for name, spec in case["configurations"].items() if "ray_lean" in spec}
        self.late_errors = {name for name, spec in case["configurations"].items() if spec.get("late_release_error")}

        # stimulus state
        self.commands = []
        self.time_ns = 0
        self.slot_index = 0
        self.tag = int(case.get("tag_start", 0)) & 0xFFFF
        self.next_set = int(case.get("first_set", 1))
        self.next_pa = int(case.get("first_pa_frame", 1))
        self.pending_error = None
        self.link_counts = {name: 0 for name, _ in LINK_COUNTERS}
        self.lose_next_line = False
        self.last_slot = 0
        self.period_anchor = None

        # engine state
        self.slots = {}
        self.records = []
        self.open_set = None
        self.open_pa = None
        self.current_set = None
        self.current_pa = None
        self.resets = []
        self.drain_free_ns = 0
        self.late_abort_ns = None
        self.check_end_ns = {}
        self.younger_abort = None

    # stimulus primitives

    def emit(self, text):
        self.commands.append(text)

    def wait(self, ns):
        ns = int(round(ns))
        if ns > 0:
            self.emit(f"T {ns}")
            self.time_ns += ns

    def write(self, address, data):
        self.emit(f"W {address:04x} {data & 0xFFFFFFFF:08x}")

    def read(self, address, data, mask):
        self.emit(f"R {address:04x} {data:08x} {mask:08x}")

    def idle_columns(self):
        n = self.slot_index
        return (n + 1) * COLUMNS_PER_SIX_LINES // 6 - n * COLUMNS_PER_SIX_LINES // 6 - LINE_COLUMNS

    def send_line(self, line_type, slot, number, k, samples):
        error = self.pending_error
        self.pending_error = None
        kind = error[0] if error else None
        if kind == "type":
            line_type = TYPE_UNKNOWN
        elif kind == "long":
            self.emit(f"X long {error[1]}")
        elif kind and kind != "missing":
            self.emit(f"X {kind}")
        header = f"{line_type:02x} {slot:02x} {number & 0xFFFF:04x} {k:04x} {self.tag:04x}"
        idle = self.idle_columns()
        if kind == "missing":
            self.emit(f"# line {k} left out, tag {self.tag:04x}")
            self.emit(f"I {LINE_COLUMNS + idle}")
        else:
            self.emit(f"L {header} {samples.tobytes().hex()}")
            self.emit(f"I {idle}")
        start = self.time_ns
        self.time_ns += (LINE_COLUMNS + idle) * COLUMN_NS
        self.slot_index += 1
        self.tag = (self.tag + 1) & 0xFFFF
        end = start + LINE_COLUMNS * COLUMN_NS
        if self.lose_next_line:
            self.lose_next_line = False
            if kind:
                raise CaseError(f"a {kind} fault on the line that arrives while the link trains again")
            self.line_lost(end, "line sent while the link trains again")
        elif kind == "missing":
            self.line_lost(end, "line left out")
        elif kind == "type":
            # the receiver commits it, and the sequencer takes it for neither a B-mode nor a PA line
            self.link_counts["committed"] += 1
        elif kind:
            counts, down = LINK_FAULTS[kind]
            if kind == "long" and LINE_COLUMNS + error[1] >= WATCHDOG_SYMBOLS:
                counts, down = dict(counts, alignment=LANES), True
                unaligned_ns = (LINE_COLUMNS + error[1] - WATCHDOG_SYMBOLS) * COLUMN_NS
                if abs(unaligned_ns - RETRAIN_NS) < RETRAIN_MARGIN_NS:
                    raise CaseError(f"long {error[1]}: the lanes stay out of alignment for {unaligned_ns} ns, too close "
                                    f"to the {RETRAIN_NS} ns after which the link trains again")
                self.lose_next_line = unaligned_ns > RETRAIN_NS
            for name, value in counts.items():
                self.link_counts[name] += value
            if down:
                self.link_down(f"{kind} fault")
            self.line_lost(end, f"{kind} fault")
        else:
            self.link_counts["committed"] += 1
            self.line_received(line_type, slot, number, k, start, end)

    # engine behaviour

    def abort(self, record, reason, code=None):
        if record is not None and record.state == "open":
            record.state = "aborted"
            record.reason = reason
            record.code = code

    def abort_both(self, reason, code=None):
        self.abort(self.open_set, reason, code)
        self.abort(self.open_pa, reason, code)
        self.open_set = None
        self.open_pa = None

    def line_lost(self, time_ns, reason):
        self.abort_both(f"{reason} at {time_ns / 1000:.1f} us", REASON_GAP)

    def line_received(self, line_type, slot, number, k, start_ns, end_ns):
        kind = "set" if line_type == TYPE_BMODE else "pa"
        if kind == "set" and self.open_pa is not None:
            self.abort(self.open_pa, f"cut by line {k} of set {number:04x}")
            self.open_pa = None
        record = self.open_set if kind == "set" else self.open_pa
        candidate = self.current_set if kind == "set" else self.current_pa

        if record is not None and record is candidate and record.number == number and record.slot == slot \
                and k == record.received:
            self.accept(record, start_ns, end_ns)
            self.check_geometry(record, k)
            return

        if record is not None:
            self.abort(record, f"cut off by line {k} of {kind} {number:04x}", REASON_UNEXPECTED)
        if kind == "set":
            self.open_set = None
        else:
            self.open_pa = None
        if k != 0 or candidate is None or candidate.number != number:
            return

        # start a new set or PA frame with this line
        if kind == "set" and not (slot in self.slots and self.slots[slot].valid):
            candidate.state = "aborted"
            candidate.reason = f"configuration {slot} is not valid"
            candidate.code = REASON_CONFIG
            return
        if kind == "set" and self.in_commit_check(slot, end_ns):
            candidate.state = "aborted"
            candidate.reason = f"first line ends while configuration {slot} is checked"
            candidate.code = REASON_CONFIG
            return
        if kind == "set" and self.younger_abort is not None:
            self.abort_with_older(candidate, start_ns, end_ns)
            return
        candidate.received = 0
        if kind == "set":
            self.open_set = candidate
        else:
            self.open_pa = candidate
        self.accept(candidate, start_ns, end_ns)
        self.check_geometry(candidate, k)

    def in_commit_check(self, slot, end_ns):
        """Whether a line that ends at end_ns meets the commit check of the slot, which makes it not valid."""
        start_ns, check_end_ns = self.check_end_ns.get(slot, (None, None))
        if start_ns is None or end_ns < start_ns:
            return False
        if abs(end_ns - check_end_ns) < COMMIT_MARGIN_NS:
            raise CaseError(f"a line of configuration {slot} ends at {end_ns / 1000:.1f} us, too close to the end of "
                            f"its commit check at {check_end_ns / 1000:.1f} us")
        return end_ns < check_end_ns

    def commit(self, slot):
        """Commit a configuration again without writing its tables. The check aborts the set that names it."""
        if slot not in self.slots or not self.slots[slot].valid:
            raise CaseError(f"commit of configuration {slot}, which holds no valid tables")
        tables = self.slots[slot].tables
        cycles = 10 + 44 * tables.angles + tables.lines
        if self.open_set is not None and self.open_set.slot == slot:
            self.abort(self.open_set, f"configuration {slot} committed", REASON_CONFIG)
            self.open_set = None
        self.emit(f"# commit configuration {slot}, a check of {cycles} core cycles")
        self.write(CONFIGURATION_BASE[slot] + COMMIT_OFFSET, 1)
        self.check_end_ns[slot] = (self.time_ns, self.time_ns + cycles / CORE_CLOCK_HZ * 1e9)

    def check_sets(self, counters):
        """Read the sets started and the started sets aborted since the last core-domain reset."""
        if self.late_abort_ns is not None and self.late_abort_ns > self.time_ns:
            self.emit("# wait until a late release error has surely come")
            self.wait(self.late_abort_ns - self.time_ns)
        since = max([at for at, domain in self.resets if domain == "core"], default=0)
        started = [record for record in self.records
                   if record.kind == "set" and record.first_ns is not None and record.first_ns > since]
        counts = {"started": (SETS_STARTED_ADDRESS, len(started)),
                  "aborted": (SETS_ABORTED_ADDRESS, sum(1 for record in started if record.state == "aborted"))}
        for counter in [counters] if isinstance(counters, str) else counters:
            if counter not in counts:
                raise CaseError(f"check_sets: unknown counter {counter!r}")
            address, value = counts[counter]
            self.emit(f"# sets {counter}: {value}")
            self.read(address, value, 0xFFFFFFFF)

    def check_geometry(self, record, k):
        """Abort a set at the line whose strip has a ray beyond the tilt limit, which the lane reports."""
        if record.kind != "set" or self.slots[record.slot].error_line != k:
            return
        if record.state == "complete":
            raise CaseError(f"set {record.number:04x}: the geometry error comes with the set's last line")
        self.abort(record, f"lane geometry error at the strip that line {k} closes", REASON_GEOMETRY)
        self.open_set = None

    def accept(self, record, start_ns, end_ns):
        if record.received == 0:
            # a set that starts before a late abort has arrived is aborted with it or not, depending on timing
            if record.kind == "set" and self.late_abort_ns is not None and start_ns < self.late_abort_ns:
                raise CaseError(f"set {record.number:04x} starts at {start_ns / 1000:.1f} us, before the abort of the "
                                f"previous set that may come until {self.late_abort_ns / 1000:.1f} us")
            record.first_ns = start_ns
            record.line_ns = []
        record.line_ns.append((start_ns, end_ns))
        record.received += 1
        if record.received == record.total:
            record.state = "complete"
            record.last_ns = end_ns
            if record.kind == "set":
                tables = record.tables
                final = int(np.count_nonzero(tables.release == tables.lines - 1))
                drain_ns = final * STRIPE_WIDTH * HEIGHT / DRAIN_PIXELS_PER_CYCLE / CORE_CLOCK_HZ * 1e9
                record.earliest_ns = end_ns + int(drain_ns)
                record.latest_ns = end_ns + PUBLISH_LIMIT_NS
                self.open_set = None
                self.check_release(record)
                if record.state == "complete":
                    self.drain_free_ns = record.latest_ns
            else:
                record.earliest_ns = end_ns
                record.latest_ns = end_ns + PA_PUBLISH_LIMIT_NS
                self.open_pa = None

    def abort_with_older(self, record, start_ns, end_ns):
        """Start a set that the late release error of the older set aborts together with it."""
        older, bound_ns = self.younger_abort
        self.younger_abort = None
        if start_ns - older.last_ns > YOUNGER_START_NS:
            raise CaseError(f"set {record.number:04x} starts {(start_ns - older.last_ns) / 1000:.1f} us after the last "
                            f"line of set {older.number:04x}, so its late release error may come first")
        self.accept(record, start_ns, end_ns)
        self.abort(record, f"aborted with set {older.number:04x} by its late release error", REASON_RELEASE)
        self.late_abort_ns = bound_ns

    def late_release_error(self, record, early):
        """Abort a set of a configuration whose strips reach early-released stripes only after the next set has
        started, and have the next set aborted with it."""
        tables = record.tables
        zero = np.zeros((tables.angles, tables.lines, SAMPLES), dtype=np.uint8)
        pixels = 0
        reached = False
        for angle in range(tables.angles):
            detail = angle_detail(tables, angle, zero)
            stripe_of = (detail["pixel"] % WIDTH) // STRIPE_WIDTH
            pixels += detail["strip"].size
            for stripe in early:
                reached |= bool(((stripe_of == stripe) & (detail["strip"] > tables.release[stripe])).any())
        if not reached:
            raise CaseError(f"set {record.number:04x}: late_release_error, but no strip reaches an early-released stripe")

        # the error has surely come once every strip of the set could have run on one lane
        strips = tables.angles * (tables.lines - 1)
        strips_ns = (STRIP_SETUP_CYCLES * strips + pixels / LANE_REQUESTS_PER_CYCLE) / CORE_CLOCK_HZ * 1e9
        record.state = "aborted"
        record.release_abort = True
        record.code = REASON_RELEASE
        record.reason = f"late request into an early-released stripe, {pixels} member pixels in {strips} strips"
        self.younger_abort = (record, record.last_ns + int(strips_ns) + STRIP_LIMIT_NS)

    def check_release(self, record):
        """Abort a set whose strip sends a request into a stripe that the drain has already taken."""
        tables = record.tables
        true_release = release_positions(tables)
        early = [stripe for stripe in range(STRIPES) if tables.release[stripe] < true_release[stripe]]
        if not early:
            return
        if self.slots[record.slot].name in self.late_errors:
            self.late_release_error(record, early)
            return
        angles = tables.angles
        start_ns = record.line_ns[0][0]
        first_end_ns = record.line_ns[0][1]

        # release time of every stripe, from the line that completes the strips up to R[s]
        def released(stripe):
            position = int(tables.release[stripe])
            if position == 0:
                return start_ns, first_end_ns + STRIP_LIMIT_NS
            end = record.line_ns[position * angles + angles - 1][1]
            return end, end + STRIP_LIMIT_NS

        earliest = [released(stripe)[0] for stripe in range(STRIPES)]
        latest = [released(stripe)[1] for stripe in range(STRIPES)]
        silent = None
        zero = np.zeros((angles, tables.lines, SAMPLES), dtype=np.uint8)
        for angle in range(angles):
            detail = angle_detail(tables, angle, zero)
            stripe_of = (detail["pixel"] % WIDTH) // STRIPE_WIDTH
            for stripe in early:
                strips = np.unique(detail["strip"][(stripe_of == stripe) & (detail["strip"] > tables.release[stripe])])
                for position in strips.tolist():
                    line_start, line_end = record.line_ns[position * angles + angle]

                    # bound the time at which the drain takes stripe s
                    taken_earliest = max(earliest[s] + (stripe - s) * DRAIN_STRIPE_MIN_NS for s in range(stripe + 1))
                    taken_latest = max([self.drain_free_ns] + latest[:stripe + 1]) + stripe * DRAIN_STRIPE_MAX_NS
                    if line_start > taken_latest:
                        self.late_abort_ns = line_end + STRIP_LIMIT_NS
                        record.state = "aborted"
                        record.release_abort = True
                        record.reason = (f"strip u={position} of angle {angle} requests stripe {stripe} after its "
                                         f"release at R={tables.release[stripe]}")
                        return
                    if line_end + STRIP_LIMIT_NS >= taken_earliest:
                        silent = f"strip u={position} of angle {angle} may meet the release of stripe {stripe}"
        if silent:
            raise CaseError(f"set {record.number:04x}: {silent}, so the outcome is not determined")

    def check_release_abort(self):
        aborted = [record for record in self.records if record.kind == "set" and record.state == "aborted"]
        if not aborted or not aborted[-1].release_abort:
            raise CaseError("the last aborted set was not aborted by a request into a released stripe")
        record = aborted[-1]
        self.wait(self.late_abort_ns - self.time_ns)
        self.emit(f"# last abort: set {record.number:04x}, request into a released stripe")
        self.read(LAST_ABORT_ADDRESS, (record.number << 16) | REASON_RELEASE, 0xFFFF00FF)

    def link_down(self, reason):
        self.abort_both(f"{reason} at {self.time_ns / 1000:.1f} us", REASON_LINK)

    def check_link(self):
        """Read the link counters, which the link-domain reset clears, after the last line has passed the receiver."""
        self.wait(LINK_SETTLE_NS)
        counts = ", ".join(f"{name} {self.link_counts[name]}" for name, _ in LINK_COUNTERS)
        self.emit(f"# link counters: {counts}")
        for name, address in LINK_COUNTERS:
            self.read(address, self.link_counts[name], 0xFFFFFFFF)

    def check_last_abort(self):
        aborted = [record for record in self.records if record.kind == "set" and record.state == "aborted"]
        if not aborted or aborted[-1].code is None:
            raise CaseError("check_abort: no aborted set with a known reason")
        record = aborted[-1]
        self.emit(f"# last abort: set {record.number:04x}, reason {record.code}, {record.reason}")
        self.read(LAST_ABORT_ADDRESS, (record.number << 16) | record.code, 0xFFFF00FF)

    # steps

    def load(self, slot, name, preload=False):
        if name not in self.geometries:
            raise CaseError(f"unknown configuration {name!r}")
        geometry, beyond = self.geometries[name]
        tables = make_tables(geometry, allow_beyond_limit=beyond)
        for stripe, value in self.releases.get(name, {}).items():
            tables.release[stripe] = value
        self.override_tables(name, tables)
        error_line = self.lean_rays(name, tables)
        reason = commit_reason(tables)
        if error_line is not None and reason:
            raise CaseError(f"{name}: ray_lean makes the commit check fail with reason {reason}")
        if beyond and not reason:
            raise CaseError(f"{name} breaks the tilt limit only on inner rays, which the commit check does not see")

        # a set must not follow this configuration until the previous set has drained
        # a set of a configuration with a late release error is aborted, so no set waits for its drain
        holds = [message for rule, message in full_rate_rules(tables) if rule == 2] \
            if not reason and name not in self.late_errors else []
        if holds and self.set_period_us(tables) < DRAINED_PERIOD_US:
            raise CaseError(f"{name}: {holds[0]}, so its sets need set_period_us of at least {DRAINED_PERIOD_US}")

        # rewriting the tables of a slot in use aborts the set that names it
        if self.open_set is not None and self.open_set.slot == slot:
            self.abort(self.open_set, f"configuration {slot} rewritten")
            self.open_set = None

        self.emit(f"# load {name} into configuration {slot}")
        for address, data in register_writes(tables, slot):
            self.write(address, data)
        self.slots[slot] = Slot(name, geometry, tables, reason, error_line)
        verdict = f"rejected, reason {reason}" if reason else "valid"
        self.report(f"  load {name} into configuration {slot}: N={tables.angles} U={tables.lines} "
                    f"R={tables.release.tolist()} {verdict}")
        if not preload:
            self.wait(LOAD_WAIT_NS)
            self.check_configuration(slot)

    def lean_rays(self, name, tables):
        """Write the unsteered direction of inner rays from ray_lean, and return the line whose strip setup
        first finds a rotated ray beyond the tilt limit, which the commit check does not see on inner rays."""
        leans = self.leans.get(name)
        if not leans:
            return None
        for ray, degrees in leans.items():
            if not 0 < ray < tables.lines - 1:
                raise CaseError(f"{name}: ray_lean names ray {ray}, which is not an inner ray")
            tables.direction_x[ray] = quantize(np.sin(np.radians(degrees)), 14, 16)
            tables.direction_z[ray] = quantize(np.cos(np.radians(degrees)), 14, 16)

        # strip u of angle a takes rays u and u + 1 and is closed by line (u + 1) N + a
        lines = []
        for angle in range(tables.angles):
            for ray in range(tables.lines):
                exr, ezr = rotate(int(tables.direction_x[ray]), int(tables.direction_z[ray]),
                                  int(tables.cos[angle]), int(tables.sin[angle]))
                if not within_tilt(np.int64(exr), np.int64(ezr)):
                    lines.append(max(ray, 1) * tables.angles + angle)
        if not lines:
            raise CaseError(f"{name}: ray_lean leaves every ray within the tilt limit")
        return min(lines)

    def override_tables(self, name, tables):
        """Apply the table_override of a configuration, which writes words that the commit check must reject."""
        override = self.overrides.get(name)
        if not override:
            return
        unknown = set(override) - {"angles", "lines", "pitch", "weight", "taper"}
        if unknown:
            raise CaseError(f"{name}: unknown table_override fields {sorted(unknown)}")
        for field in ("angles", "lines", "pitch"):
            if field in override:
                setattr(tables, field, int(override[field]))
        for field in ("weight", "taper"):
            if field in override:
                values = getattr(tables, field).copy()
                for index, value in override[field].items():
                    values[int(index)] = int(value)
                setattr(tables, field, values)
        if not commit_reason(tables):
            raise CaseError(f"{name}: the table_override leaves the configuration valid")

    def check_configuration(self, slot):
        reason = self.slots[slot].reason
        if reason:
            self.read(CONFIGURATION_BASE[slot] + COMMIT_OFFSET, (reason << 8) | STATUS_REJECTED,
                      0xFF00 | STATUS_BUSY | STATUS_REJECTED | STATUS_VALID)
        else:
            self.read(CONFIGURATION_BASE[slot] + COMMIT_OFFSET, STATUS_VALID,
                      STATUS_BUSY | STATUS_REJECTED | STATUS_VALID)

    def start_set(self, slot):
        if slot not in self.slots:
            raise CaseError(f"set names configuration {slot}, which was never loaded")
        content = self.slots[slot]
        if self.period_anchor is not None:
            self.wait(self.period_anchor + self.set_period_us(content.tables) * 1000 - self.time_ns)
        number = self.next_set
        self.next_set = (self.next_set + 1) & 0xFFFF
        samples = synthesize_set(content.geometry, self.scene, self.seed, number)
        record = Record("set", number, slot, content.tables.angles * content.tables.lines, samples,
                        tables=content.tables)
        record.start_ns = self.time_ns
        self.records.append(record)
        self.current_set = record
        self.last_slot = slot
        return record

    def set_period_us(self, tables):
        default = SHORT_SET_PERIOD_US if tables.lines < FULL_LINES else 0
        return self.case.get("set_period_us", default)

    def send_set_lines(self, record, until):
        angles = record.tables.angles
        until = self.resolve_until(record, until)
        self.emit(f"# set {record.number:04x} configuration {record.slot} lines {record.sent} to {until - 1}")
        for k in range(record.sent, until):
            self.send_line(TYPE_BMODE, record.slot, record.number, k, record.samples[k % angles, k // angles])
        record.sent = until
        if until == record.total:
            self.period_anchor = record.start_ns

    def start_pa(self):
        if self.last_slot not in self.slots:
            raise CaseError("a PA frame names a configuration that was never loaded")
        number = self.next_pa
        self.next_pa = (self.next_pa + 1) & 0xFFFF
        geometry = self.slots[self.last_slot].geometry
        samples = synthesize_pa(geometry, self.pa_scene, self.seed, number)
        record = Record("pa", number, self.last_slot, PA_LINES, samples,
                        tables=self.slots[self.last_slot].tables if self.slots[self.last_slot].valid else None)
        self.records.append(record)
        self.current_pa = record
        return record

    def send_pa_lines(self, record, until):
        until = self.resolve_until(record, until)
        self.emit(f"# PA frame {record.number:04x} lines {record.sent} to {until - 1}")
        for k in range(record.sent, until):
            self.send_line(TYPE_PA, record.slot, record.number, k, record.samples[k])
        record.sent = until

    @staticmethod
    def resolve_until(record, until):
        if until is None:
            until = record.total
        elif until < 0:
            until += record.total
        if not record.sent <= until <= record.total:
            raise CaseError(f"line range {record.sent} to {until} is outside {record.kind} {record.number}")
        return until

    def reset(self, domain):
        if domain not in RESET_BITS:
            raise CaseError(f"unknown reset domain {domain!r}")
        self.emit(f"# software reset of the {domain} domain")
        self.write(SOFTWARE_RESET_ADDRESS, RESET_BITS[domain])
        at = self.time_ns
        if domain == "link":
            self.link_down("link software reset")
            self.link_counts = {name: 0 for name, _ in LINK_COUNTERS}
        elif domain in ("core", "sdram"):
            if domain == "core" and self.open_pa is not None:
                self.open_pa.header = False
            self.resets.append((at, domain))
            self.abort_both(f"{domain} reset at {at / 1000:.1f} us")
        self.wait(RESET_WAIT_NS)
        if domain == "core":
            self.read(STATUS_ADDRESS, BANK_CLEAR_DONE, BANK_CLEAR_DONE)
            for slot in sorted(self.slots):
                self.check_configuration(slot)

    def read_table(self, slot, offsets):
        """Read table words of a committed configuration back, each expected as it was written."""
        if slot not in self.slots:
            raise CaseError(f"read_table names configuration {slot}, which was never loaded")
        written = dict(register_writes(self.slots[slot].tables, slot))
        for offset in offsets:
            address = CONFIGURATION_BASE[slot] + number(offset)
            if address not in written or address == CONFIGURATION_BASE[slot] + COMMIT_OFFSET:
                raise CaseError(f"read_table: offset {number(offset):#05x} is not a table word that the load writes")
            self.read(address, written[address], 0xFFFFFFFF)

    def stop(self, us):
        self.emit(f"# stop the forwarded clock for {us} us")
        self.link_down("link clock stop")
        self.link_counts = {name: 0 for name, _ in LINK_COUNTERS}
        ns = int(round(us * 1000))
        self.emit(f"S {ns}")
        self.time_ns += ns
        self.wait(RESET_WAIT_NS)

    def run_step(self, step):
        if "repeat" in step:
            for _ in range(int(step["repeat"])):
                for inner in step["steps"]:
                    self.run_step(inner)
        elif "set" in step:
            self.send_set_lines(self.start_set(int(step["set"])), step.get("until"))
        elif "pa" in step:
            self.send_pa_lines(self.start_pa(), step.get("until"))
        elif step.get("resume") == "set":
            self.send_set_lines(self.current_set, step.get("until"))
        elif step.get("resume") == "pa":
            self.send_pa_lines(self.current_pa, step.get("until"))
        elif "error" in step:
            kind = step["error"]
            if kind not in LINE_FAULTS:
                raise CaseError(f"unknown line error {kind!r}")
            columns = int(step.get("columns", 0))
            if (kind == "long") != (columns > 0) or columns > LONG_COLUMNS_MAX:
                raise CaseError(f"columns from 1 to {LONG_COLUMNS_MAX} goes with the error long alone")
            if self.pending_error:
                raise CaseError("two line errors for one line")
            self.pending_error = (kind, columns)
        elif step.get("check_link"):
            self.check_link()
        elif step.get("check_abort") == "last":
            self.check_last_abort()
        elif "stop_us" in step:
            self.stop(step["stop_us"])
        elif "reset" in step:
            self.reset(step["reset"])
        elif "wait_us" in step:
            self.emit(f"# wait {step['wait_us']} us")
            self.wait(step["wait_us"] * 1000)
        elif "commit" in step:
            self.commit(int(step["commit"]))
        elif "check_sets" in step:
            self.check_sets(step["check_sets"])
        elif "load" in step:
            self.load(int(step["load"]["slot"]), step["load"]["configuration"])
        elif step.get("check_abort") == "release":
            self.check_release_abort()
        elif "write" in step:
            self.write(number(step["write"]), number(step["data"]))
        elif "read" in step:
            self.read(number(step["read"]), number(step.get("expect", 0)), number(step.get("mask", 0xFFFFFFFF)))
        elif "read_table" in step:
            self.read_table(int(step["read_table"]["slot"]), step["read_table"]["offsets"])
        elif "commit_hold_cycles" in step:
            cycles = step["commit_hold_cycles"]
            if not isinstance(cycles, int) or isinstance(cycles, bool) or not 0 <= cycles <= COMMIT_HOLD_LIMIT:
                raise CaseError(f"commit_hold_cycles must be a whole number from 0 to {COMMIT_HOLD_LIMIT}")
            self.emit(f"# the testbench holds every later commit check for {cycles} core cycles")
            self.emit(f"A {cycles}")
        elif "host_words" in step:
            words = [number(word) for word in step["host_words"]]
            if not 1 <= len(words) <= HOST_WORDS_MAX or any(not 0 <= word <= 0xFFFFFFFF for word in words):
                raise CaseError(f"host_words takes 1 to {HOST_WORDS_MAX} words of 32 bits")
            self.emit("H " + " ".join(f"{word:08x}" for word in words))
        elif any(key in step for key in host.HOST_STEPS):
            try:
                host.run_step(self, step)
            except host.HostError as error:
                raise CaseError(str(error)) from error
        else:
            raise CaseError(f"unknown step {step}")

    # outcome

    def decide(self, record):
        if record.state == "open":
            record.reason = record.reason or ("first line never accepted" if record.received == 0 else "incomplete")
        if record.state != "complete":
            record.outcome = "lost"
            return
        for at, domain in self.resets:
            if at < record.first_ns or at > record.latest_ns + HOST_MARGIN_NS:
                continue
            if at < record.earliest_ns - HOST_MARGIN_NS:
                record.outcome = "lost"
                record.reason = f"{domain} reset at {at / 1000:.1f} us before publish"
                return
            raise CaseError(f"{record.kind} {record.number}: {domain} reset at {at / 1000:.1f} us falls inside the "
                            f"publish window {record.earliest_ns / 1000:.1f} to {record.latest_ns / 1000:.1f} us")
        record.outcome = "published"

    def build(self):
        self.emit(f"# case {self.case['name']}")
        self.read(IDENTITY_ADDRESS, IDENTITY, 0xFFFFFFFF)
        for slot, name in sorted(self.case.get("preload", {}).items()):
            self.load(int(slot), name, preload=True)
        self.wait(START_WAIT_NS)
        self.read(SDRAM_STATUS_ADDRESS, 1, 1)
        for slot in sorted(self.slots):
            self.check_configuration(slot)

        for step in self.case["steps"]:
            self.run_step(step)
        if self.pending_error:
            raise CaseError("a line error is pending at the end of the stimulus")
        for record in self.records:
            self.decide(record)
        return self.records
