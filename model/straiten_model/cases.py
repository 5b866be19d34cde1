# Case generator

import argparse
import hashlib
import json
import shutil
import sys
import time
from pathlib import Path

import numpy as np

from . import host
from .fixed import SAMPLES, WIDTH, angle_detail, compound_frame
from .sequence import RESET_BITS, STRIP_LIMIT_NS, CaseBuilder, CaseError
from .video import PIXEL_RESET_NS, RESET_SETTINGS, VideoCaseBuilder, overlay_frame, upscale

HEX_BYTES = np.array([f"{value:02x}\n".encode() for value in range(256)], dtype=object)
FRAME_FOLDER = "frames"
PA_FOLDER = "pa"
GREY_FOLDER = "grey"
OVERLAY_FOLDER = "video_overlay"


def hex_lines(data):
    return b"".join(HEX_BYTES[np.asarray(data, dtype=np.uint8).ravel()])


class FrameStore:
    """Writes each distinct frame once, named after the first set or PA frame that carries it."""

    def __init__(self, output_folder):
        self.output_folder = output_folder
        self.names = {}

    def add(self, folder, stem, data):
        digest = hashlib.sha256(data.tobytes()).hexdigest()
        if digest not in self.names:
            name = f"{folder}/{stem}.hex"
            (self.output_folder / folder).mkdir(parents=True, exist_ok=True)
            (self.output_folder / name).write_bytes(hex_lines(data))
            self.names[digest] = name
        return self.names[digest]


# Resets that the testbench starts itself in mid-traffic, with an access on every port in the first cycle after
# them. The usb domain has no software reset, so the testbench forces its reset as the reset controller would.
FIRST_CYCLE_DOMAINS = tuple(RESET_BITS) + ("usb",)
CLEAR_AFTER_CORE_RESET_NS = 20_000
TRAINING_AFTER_LINK_RESET_NS = 50_000
# The testbench holds the stimulus back until the line it lines up with the release can be queued.
FIRST_CYCLE_HOLD_NS = {"link": 2_700, "core": 600}
BLOCK_WIDTH = 12
BLOCKS = WIDTH // BLOCK_WIDTH


class FirstCycleCaseBuilder(CaseBuilder):
    """Adds the step {"reset": d, "access": "first-cycle"} to the timeline."""

    def __init__(self, case, report=print):
        super().__init__(case, report=report)
        self.new_set_after_ns = 0

    def run_step(self, step):
        if "reset" in step and "access" in step:
            if step["access"] != "first-cycle":
                raise CaseError(f"unknown reset access {step['access']!r}")
            self.first_cycle_reset(step["reset"])
        else:
            super().run_step(step)

    def first_cycle_reset(self, domain):
        if domain not in FIRST_CYCLE_DOMAINS:
            raise CaseError(f"unknown reset domain {domain!r}")
        self.emit(f"# reset of the {domain} domain in mid-traffic, with accesses in the first cycle after it")
        self.emit(f"Z {domain}")
        at = self.time_ns
        self.time_ns += FIRST_CYCLE_HOLD_NS.get(domain, 0)

        # a link reset drops lines until training ends, and a core or SDRAM reset ends the set and PA frame
        if domain == "link":
            self.link_down("link reset in mid-traffic")
            self.new_set_after_ns = at + TRAINING_AFTER_LINK_RESET_NS
        elif domain in ("core", "sdram"):
            if domain == "core" and self.open_pa is not None:
                self.open_pa.header = False
            self.resets.append((at, domain))
            self.abort_both(f"{domain} reset at {at / 1000:.1f} us")
            if domain == "core":
                self.new_set_after_ns = at + CLEAR_AFTER_CORE_RESET_NS

    def start_set(self, slot):
        # refuse a set that would start while training or the bank clear can still drop its first line
        record = super().start_set(slot)
        if record.start_ns < self.new_set_after_ns:
            raise CaseError(f"set {record.number} starts at {record.start_ns / 1000:.1f} us, before the engine takes "
                            f"lines again at {self.new_set_after_ns / 1000:.1f} us")
        return record


class StimulusCaseBuilder(FirstCycleCaseBuilder, VideoCaseBuilder):
    """Case timeline with the first-cycle reset steps and the video steps."""

    def first_cycle_reset(self, domain):
        # restart the video timing estimate as a plain reset step does
        at = self.time_ns
        super().first_cycle_reset(domain)
        if domain == "pixel":
            self.timing_starts.append(at + PIXEL_RESET_NS)
        elif domain == "core":
            self.settings = dict(RESET_SETTINGS)
            self.settings_writes.append((at, dict(self.settings)))


def written_blocks(record):
    """Blocks written by the strips of a cut set that completed before its last line had ended."""
    tables = record.tables
    angles = tables.angles
    cut_ns = record.line_ns[-1][1]
    zero = np.zeros((angles, tables.lines, SAMPLES), dtype=np.uint8)
    blocks = set()
    for angle in range(angles):
        detail = angle_detail(tables, angle, zero)
        done = [position for position in range(tables.lines)
                if position * angles + angle < record.received
                and record.line_ns[position * angles + angle][1] + STRIP_LIMIT_NS <= cut_ns]
        mask = np.isin(detail["strip"], done)
        blocks.update(np.unique((detail["pixel"][mask] % WIDTH) // BLOCK_WIDTH).tolist())
    return blocks


def check_dirty_blocks(builder, records, report=print):
    """Ask the testbench for the dirty blocks of an abort, after checking that a cut set writes them."""
    required = builder.case.get("dirty_blocks")
    if required is None:
        return
    required = int(required)
    if not 1 <= required <= BLOCKS:
        raise CaseError(f"dirty_blocks must lie between 1 and {BLOCKS}")
    most = 0
    for record in records:
        if record.kind != "set" or record.state != "aborted" or not record.received:
            continue
        count = len(written_blocks(record))
        report(f"  set {record.number:04x}: cut after {record.received} lines, its complete strips write {count} blocks")
        most = max(most, count)
    if most < required:
        raise CaseError(f"no cut set writes {required} blocks before its abort, at most {most}")
    builder.commands.insert(1, f"B {required}")


def clear_overlap_command(case):
    """Ask the testbench for an abort clear that overlaps the drain of an earlier set, or None."""
    overlap = case.get("clear_during_drain")
    if overlap is None or overlap is False:
        return None
    if overlap is not True:
        raise CaseError("clear_during_drain must be true or false")
    if not case.get("steps") or not any("error" in step or "until" in step for step in case["steps"]):
        raise CaseError("clear_during_drain needs a set that is cut or hit by a line error")
    return "K"


USB_STALL_ONE_IN = (1, 65536)
USB_STALL_LONGEST = (1, 4096)


def usb_stall_command(case):
    """Stall pattern of the testbench's USB FIFO bridge, or None to keep its own of 1 in 16 and 1 to 32 cycles."""
    stalls = case.get("usb_stalls")
    if stalls is None:
        return None
    if not isinstance(stalls, dict) or set(stalls) != {"start_one_in", "longest"}:
        raise CaseError("usb_stalls must give exactly start_one_in and longest")
    one_in, longest = stalls["start_one_in"], stalls["longest"]
    for name, value, (low, high) in (("start_one_in", one_in, USB_STALL_ONE_IN),
                                     ("longest", longest, USB_STALL_LONGEST)):
        if not isinstance(value, int) or isinstance(value, bool) or not low <= value <= high:
            raise CaseError(f"usb_stalls {name} must be a whole number from {low} to {high}")
    return f"U {one_in} {longest}"


FORWARD_PATHS = ("WR", "RT", "LT")


def forwarding_command(case):
    """Least operands that the bank groups must take from their WR, RT and LT stages, or None for no floor."""
    forwarding = case.get("forwarding")
    if forwarding is None:
        return None
    if not isinstance(forwarding, dict) or set(forwarding) != set(FORWARD_PATHS):
        raise CaseError("forwarding must give exactly WR, RT and LT")
    for path in FORWARD_PATHS:
        value = forwarding[path]
        if not isinstance(value, int) or isinstance(value, bool) or value < 0:
            raise CaseError(f"forwarding {path} must be a whole number of at least 0")
    return "G " + " ".join(str(forwarding[path]) for path in FORWARD_PATHS)


LINE_FIFO_WORDS = 1024


def flow_control_command(case):
    """Require link_fc_p high from its first rise and a line FIFO fill of at most the given words, or None."""
    flow = case.get("flow_control")
    if flow is None:
        return None
    if not isinstance(flow, dict) or set(flow) != {"fifo_words"}:
        raise CaseError("flow_control must give exactly fifo_words")
    return f"J {whole_number(flow['fifo_words'], 'flow_control fifo_words', 0, LINE_FIFO_WORDS)}"


LINK_DRIFT_PS = (-5000, 5000)
LINK_DRIFT_RAMP_US = (0, 100000)
LINK_CAPTURE_WINDOW_PS = (0, 1500)
LINK_DATA_JITTER_PS = (0, 500)


def whole_number(value, name, low, high):
    if not isinstance(value, int) or isinstance(value, bool) or not low <= value <= high:
        raise CaseError(f"{name} must be a whole number from {low} to {high}")
    return value


def link_commands(case):
    """Edge drift and capture window of the testbench's link model; neither changes the expected results."""
    commands = []
    eye = case.get("link_eye")
    if eye is not None:
        if not isinstance(eye, dict) or set(eye) != {"capture_window_ps", "data_jitter_ps"}:
            raise CaseError("link_eye must give exactly capture_window_ps and data_jitter_ps")
        window = whole_number(eye["capture_window_ps"], "link_eye capture_window_ps", *LINK_CAPTURE_WINDOW_PS)
        jitter = whole_number(eye["data_jitter_ps"], "link_eye data_jitter_ps", *LINK_DATA_JITTER_PS)
        commands.append(f"C {window} {jitter}")
    drift = case.get("link_drift")
    if drift is not None:
        if not isinstance(drift, dict) or set(drift) != {"ps", "ramp_us", "lanes"}:
            raise CaseError("link_drift must give exactly ps, ramp_us and lanes")
        final = whole_number(drift["ps"], "link_drift ps", *LINK_DRIFT_PS)
        ramp = whole_number(drift["ramp_us"], "link_drift ramp_us", *LINK_DRIFT_RAMP_US)
        lanes = drift["lanes"]
        if not isinstance(lanes, str) or len(lanes) != 8 or set(lanes) - set("+-0"):
            raise CaseError("link_drift lanes must be eight signs from +, - and 0, lane 0 first")
        commands.append(f"E {final} {ramp} {lanes}")
    return commands


def usb_availability(one_in, longest):
    """Fraction of usb_clk cycles with usb_txe_n low under a stall pattern."""
    return one_in / (one_in + (longest + 1) / 2)


def expected_entry(record, store):
    if record.kind == "set":
        if record.outcome != "published":
            return f"N {record.number:04x}", "never published"
        record.file = store.add(FRAME_FOLDER, f"set_{record.number:04x}", compound_frame(record.tables, record.samples))
        return (f"F {record.number:04x} {record.file} {record.tables.angles:x} {record.tables.lines:02x} {record.slot:x}",
                "published")

    if record.first_ns is None:
        return None, "never started"
    if not record.header:
        return None, "lost, header left open"
    if record.outcome != "published":
        return f"P {record.number:04x} bad -", "bad"
    record.file = store.add(PA_FOLDER, f"pa_{record.number:04x}", record.samples)
    return f"P {record.number:04x} good {record.file}", "good"


def build_case(case_path, output_folder, report=print):
    start = time.time()
    case = json.loads(Path(case_path).read_text())
    output_folder = Path(output_folder)
    output_folder.mkdir(parents=True, exist_ok=True)

    # clear the previous results first, so that a failed run leaves no expect.txt
    (output_folder / "expect.txt").unlink(missing_ok=True)
    for folder in (FRAME_FOLDER, PA_FOLDER, "overlay", host.DMA_FOLDER):
        shutil.rmtree(output_folder / folder, ignore_errors=True)
    report(f"case {case['name']}: building timeline")

    builder = StimulusCaseBuilder(case, report=report)
    records = builder.build()
    check_dirty_blocks(builder, records, report)
    overlap_command = clear_overlap_command(case)
    if overlap_command:
        builder.commands.insert(1, overlap_command)
        report("  an abort clear must overlap the drain of an earlier set")
    forward_command = forwarding_command(case)
    if forward_command:
        builder.commands.insert(1, forward_command)
        report(f"  forwarding floor: {forward_command[2:]} operands from WR, RT and LT")
    flow_command = flow_control_command(case)
    if flow_command:
        builder.commands.insert(1, flow_command)
        report(f"  link_fc_p must stay high, line FIFO fill at most {flow_command[2:]} words")
    stall_command = usb_stall_command(case)
    if stall_command:
        builder.commands.insert(1, stall_command)
        one_in, longest = case["usb_stalls"]["start_one_in"], case["usb_stalls"]["longest"]
        report(f"  USB stalls: 1 to {longest} cycles, starting with probability 1/{one_in}, "
               f"usb_txe_n low {100 * usb_availability(one_in, longest):.1f}% of the time")

    for position, command in enumerate(link_commands(case), 1):
        builder.commands.insert(position, command)
        report(f"  link model: {command}")

    # write the stimulus
    (output_folder / "stim.txt").write_text("\n".join(builder.commands) + "\n")
    lines = sum(1 for command in builder.commands if command.startswith("L "))
    report(f"  stim.txt: {len(builder.commands)} commands, {lines} lines, {builder.time_ns / 1e6:.3f} ms")

    # compute the expected frames
    store = FrameStore(output_folder)
    expect = []
    summary = []
    for record in records:
        entry, verdict = expected_entry(record, store)
        if entry:
            expect.append(entry)
        detail = f" ({record.reason})" if record.reason else ""
        report(f"  {record.kind} {record.number:04x} configuration {record.slot}: {verdict}{detail}")
        summary.append({"kind": record.kind, "number": record.number, "configuration": record.slot,
                        "outcome": verdict, "reason": record.reason, "file": record.file,
                        "first_line_ns": record.first_ns, "last_line_ns": record.last_ns})

    # overlays, DMA references and memory traffic
    try:
        expect += host.expected_entries(builder, records, store, output_folder)
    except host.HostError as error:
        raise CaseError(str(error)) from error

    (output_folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    (output_folder / "expect.txt").write_text("\n".join(expect) + "\n")
    report(f"  expect.txt: {len(expect)} entries, {len(store.names)} distinct files, {time.time() - start:.1f} s")
    write_video_expectations(builder, records, output_folder, report)
    return records


def write_video_expectations(builder, records, output_folder, report=print):
    """video.txt: upscaled images of every set and overlay that can be on screen, and what must be."""
    (output_folder / "video.txt").unlink(missing_ok=True)
    for folder in (GREY_FOLDER, OVERLAY_FOLDER):
        shutil.rmtree(output_folder / folder, ignore_errors=True)
    expected = builder.video_expectations()
    store = FrameStore(output_folder)
    entries = []

    # upscaled grey of each set that a vertical sync can pick
    frames_by_set = {record.number: record for record in records if record.kind == "set"}
    for number in expected["images"]:
        record = frames_by_set[number]
        grey = upscale(compound_frame(record.tables, record.samples))
        entries.append(f"grey {number:04x} {store.add(GREY_FOLDER, f'set_{number:04x}', grey)}")

    # upscaled overlay of each good PA frame, in case the converter takes it
    for record in records:
        if record.kind != "pa" or record.number not in expected["overlay_frames"]:
            continue
        slot = builder.slots.get(record.slot)
        if slot is None or not slot.valid:
            continue
        try:
            overlay = overlay_frame(record.samples, slot.tables)
        except ValueError as error:
            report(f"  PA frame {record.number:04x}: no overlay expected ({error})")
            continue
        if overlay is None:
            report(f"  PA frame {record.number:04x}: no overlay expected, the converter refuses it")
            continue
        overlay = upscale(overlay)
        entries.append(f"overlay {record.number:04x} {store.add(OVERLAY_FOLDER, f'pa_{record.number:04x}', overlay)}")

    entries += [f"shown {number:04x}" for number in expected["shown"]]
    entries += [f"shown_overlay {number:04x}" for number in expected["overlays_shown"]]
    entries.append(f"frames {expected['frames']}")
    (output_folder / "video.txt").write_text("\n".join(entries) + "\n")
    report(f"  video.txt: {len(expected['images'])} grey images, sets shown {expected['shown']}, "
           f"overlays shown {expected['overlays_shown']}, {expected['frames']} whole frames")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m straiten_model.cases",
                                     description="Build a case's stimulus and expected results.")
    parser.add_argument("--case", required=True, help="case description (JSON)")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args(argv)
    try:
        build_case(args.case, args.out, report=lambda text: print(text, flush=True))
    except KeyError as error:
        print(f"error: {args.case}: missing field {error}", file=sys.stderr)
        return 1
    except (CaseError, ValueError) as error:
        print(f"error: {args.case}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
