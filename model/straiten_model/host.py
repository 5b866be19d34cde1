# Host DMA, overlay and memory traffic expectations

from dataclasses import dataclass, field

import numpy as np

from .fixed import SAMPLES, angle_detail, compound_frame

CINE_SLOTS = 481
CINE_SLOT_BYTES = 122_880
RAW_BASE = 59_105_280
RAW_SLOTS = 88
RAW_SLOT_BYTES = 81_920
HEADER_BASE = 66_682_880
HEADER_BYTES = 32
FIRST_RAW_HEADER = 481
TYPE_CINE = 1
TYPE_RAW = 2
STATUS_GOOD = 1

DMA_STATUS_ADDRESS = 0x0010
DMA_REFUSED_ADDRESS = 0x0014
DMA_ERROR_BIT = 1 << 31
VIDEO_CONTROL_ADDRESS = 0x0500
COLOR_INDEX_ADDRESS = 0x0510
COLOR_ENTRY_ADDRESS = 0x0514
LINES_DROPPED_ADDRESS = 0x0120
LINES_DROPPED_FULL_ADDRESS = 0x0124
SOFTWARE_RESET_CYCLES = 64
OSCILLATOR_NS = 40
DMA_FOLDER = "dma"

# A conversion takes at most 5 ms, half the PA frame period at 100 frames a second. A converter that is busy
# when a frame is published finishes its current conversion first, so an overlay is due within twice that.
CONVERSION_LIMIT_NS = 5_000_000
# Reading 81,920 bytes and writing 122,880 bytes takes 51,200 SDRAM cycles (409.6 us) even with every cycle
# a data cycle, so a reset this soon after the raw publish falls inside the conversion.
CONVERSION_FLOOR_NS = 409_600
RAW_PUBLISH_LIMIT_NS = 100_000
PUBLISH_JITTER_NS = 50_000

# Peak figures of each SDRAM port, from the SDRAM budget and the video timing
VIDEO_BYTES_PER_SECOND = 60 * 640 * 384
VIDEO_FRAME_NS = 16_666_667
VIDEO_SHARE = 0.8

# Worst wait of each port from ready to its first data word, in SDRAM cycles, from the specification's SDRAM
# budget. A case may give its own with "wait_bounds".
PORT_WAIT_BOUNDS = {0: 175, 1: 398, 2: 3845, 3: 5020, 4: 9124, 5: 4600}

HOST_STEPS = ("dma", "dma_stream", "dma_wait", "dma_status", "force_reset", "video_overlay", "check_drops")


class HostError(ValueError):
    pass


@dataclass
class DmaRead:
    name: str
    kind: str
    number: int
    part: str
    address: int
    words: int
    slot: int
    issued_ns: int


@dataclass
class HostState:
    reads: list = field(default_factory=list)
    completed: int = 0
    errors: int = 0
    last_error: bool = False
    completed_known: bool = True
    pending: int = 0
    stream_words: int = 0
    stream_rate: float = 0.0
    forced: list = field(default_factory=list)
    video_from_ns: int = None


def state(builder):
    if not hasattr(builder, "host"):
        builder.host = HostState()
    return builder.host


# slot positions, valid while no core reset has moved the rings

def core_reset_before(builder, time_ns):
    return any(domain == "core" and at <= time_ns for at, domain in builder.resets)


def cine_slot(builder, record, final=False):
    """Ring position of a set: every set published before it has taken one slot."""
    before = [other for other in builder.records[:builder.records.index(record)]
              if other.kind == "set" and (other.outcome == "published" if final else other.state == "complete")]
    return len(before) % CINE_SLOTS


def raw_slot(builder, record):
    before = [other for other in builder.records[:builder.records.index(record)]
              if other.kind == "pa" and other.first_ns is not None]
    return len(before) % RAW_SLOTS


def find_record(builder, kind, number):
    for record in builder.records:
        if record.kind == kind and record.number == number:
            return record
    raise HostError(f"no {kind} {number} before the DMA step")


def header_address(kind, slot):
    index = slot if kind == "set" else FIRST_RAW_HEADER + slot
    return HEADER_BASE + HEADER_BYTES * index


def data_range(kind, slot):
    if kind == "set":
        return CINE_SLOT_BYTES * slot, CINE_SLOT_BYTES // 4
    return RAW_BASE + RAW_SLOT_BYTES * slot, RAW_SLOT_BYTES // 4


# stimulus

def queue_read(builder, kind, number, part, count=1):
    host = state(builder)
    record = find_record(builder, kind, number)
    if record.state != "complete":
        raise HostError(f"the DMA step reads {kind} {number}, which is not complete")
    if core_reset_before(builder, builder.time_ns):
        raise HostError("a DMA step after a core reset cannot know the ring positions")

    # wait until the frame is surely published, as host software waits for the publish register
    builder.wait(record.latest_ns + 10_000 - builder.time_ns)
    slot = cine_slot(builder, record) if kind == "set" else raw_slot(builder, record)
    if part == "header":
        address, words = header_address(kind, slot), HEADER_BYTES // 4
    else:
        address, words = data_range(kind, slot)
    name = f"{DMA_FOLDER}/{'cine' if kind == 'set' else 'raw'}_{number:04x}_{part}.hex"
    builder.emit(f"D {address:08x} {words:x} {count} {name}")
    host.reads.append(DmaRead(name, kind, number, part, address, words, slot, builder.time_ns))
    host.pending += count
    return words


def wait_reads(builder):
    host = state(builder)
    builder.emit("Y")
    if host.pending:
        host.last_error = False
    host.completed += host.pending
    host.pending = 0


def status_read(builder):
    host = state(builder)
    value = (host.completed & 0xFFFF) | (min(host.errors, 255) << 16) | (DMA_ERROR_BIT if host.last_error else 0)
    mask = 0xFFFF_0000 | (0xFFFF if host.completed_known else 0)
    builder.read(DMA_STATUS_ADDRESS, value, mask)
    builder.read(DMA_REFUSED_ADDRESS, 0, 0xFFFF_FFFF)


def force_reset(builder, domain, after_us):
    host = state(builder)
    if domain not in ("sdram", "usb"):
        raise HostError(f"a forced reset acts on the sdram or usb domain, not {domain!r}")
    builder.wait(after_us * 1000)
    builder.emit(f"# forced reset of the {domain} domain")
    builder.emit(f"Q {domain} {SOFTWARE_RESET_CYCLES * OSCILLATOR_NS}")
    at = builder.time_ns
    host.forced.append((at, domain))
    if domain == "sdram":
        builder.resets.append((at, domain))
        builder.abort_both(f"sdram reset at {at / 1000:.1f} us")
        if host.pending:
            host.errors += 1
            host.last_error = True
            host.completed_known = False
            host.pending -= 1
    else:
        # the usb domain holds the DMA status, and the read in progress is lost
        host.completed = 0
        host.errors = 0
        host.last_error = False
        host.completed_known = True
        host.pending = max(0, host.pending - 1)


def video_overlay(builder):
    # Import video here, because it imports the sequence module, which imports this one
    from .video import default_color_table

    host = state(builder)
    builder.emit("# colour table and overlay enable")
    builder.write(COLOR_INDEX_ADDRESS, 0)
    for entry in default_color_table():
        builder.write(COLOR_ENTRY_ADDRESS, int(entry))
    builder.write(VIDEO_CONTROL_ADDRESS, 0x3)
    host.video_from_ns = builder.time_ns


def run_step(builder, step):
    host = state(builder)
    if "dma" in step:
        kind = {"cine": "set", "raw": "pa"}.get(step["dma"])
        if kind is None:
            raise HostError(f"a DMA step reads a cine or a raw slot, not {step['dma']!r}")
        number = int(step["number"])
        builder.emit(f"# DMA read of the {step['dma']} slot of {number:04x}: header, data, header")
        for part in ("header", "data", "header"):
            queue_read(builder, kind, number, part)
        wait_reads(builder)
        status_read(builder)
    elif "dma_stream" in step:
        spec = step["dma_stream"]
        kind = {"cine": "set", "raw": "pa"}[spec.get("kind", "cine")]
        count = int(spec.get("reads", 1))
        words = queue_read(builder, kind, int(spec["number"]), "data", count)
        host.stream_words += words * count
        host.stream_rate = max(host.stream_rate, float(spec.get("min_mb_s", 0)))
    elif "dma_wait" in step:
        wait_reads(builder)
        status_read(builder)
    elif "dma_status" in step:
        status_read(builder)
    elif "force_reset" in step:
        force_reset(builder, step["force_reset"], float(step.get("after_us", 0)))
    elif "video_overlay" in step:
        video_overlay(builder)
    elif "check_drops" in step:
        builder.emit("# no line dropped")
        builder.read(LINES_DROPPED_ADDRESS, 0, 0xFFFF_FFFF)
        builder.read(LINES_DROPPED_FULL_ADDRESS, 0, 0xFFFF_FFFF)
    else:
        raise HostError(f"unknown host step {step}")


# expected results

def header_words(kind, record, sequence):
    """Expected header words and masks; the N and U fields of a raw header are not defined."""
    if kind == "set":
        tables = record.tables
        second = (tables.angles & 0xF) | ((record.slot & 1) << 8) | ((tables.lines & 0xFF) << 16)
        words = [STATUS_GOOD | (TYPE_CINE << 8), record.number & 0xFFFF, second, sequence, 0, 0, 0, 0]
        masks = [0xFFFF_FFFF] * 8
    else:
        words = [STATUS_GOOD | (TYPE_RAW << 8), record.number & 0xFFFF, (record.slot & 1) << 8, sequence, 0, 0, 0, 0]
        masks = [0xFFFF_FFFF, 0xFFFF_FFFF, 0x100] + [0xFFFF_FFFF] * 5
    return words, masks


def published(records, kind):
    return [record for record in records if record.kind == kind and record.outcome == "published"]


def write_references(builder, records, output_folder, frames):
    """Reference words of every DMA read, from the expected frames and headers."""
    host = state(builder)
    folder = output_folder / DMA_FOLDER
    folder.mkdir(parents=True, exist_ok=True)
    written = set()
    for read in host.reads:
        record = find_record(builder, read.kind, read.number)
        if record.outcome != "published":
            raise HostError(f"a DMA step reads {read.kind} {read.number}, which the case never publishes")
        slot = cine_slot(builder, record, final=True) if read.kind == "set" else raw_slot(builder, record)
        if slot != read.slot:
            raise HostError(f"{read.kind} {read.number} moved from slot {read.slot} to {slot} after the DMA step")
        if read.name in written:
            continue
        if read.part == "header":
            sequence = published(records, read.kind).index(record) + 1
            words, masks = header_words(read.kind, record, sequence)
        else:
            data = frames(record)
            words = np.frombuffer(np.ascontiguousarray(data, dtype=np.uint8).tobytes(), dtype="<u4").tolist()
            masks = None
        text = [f"{word:08x}" if masks is None or masks[i] == 0xFFFF_FFFF else f"{word:08x} {masks[i]:08x}"
                for i, word in enumerate(words)]
        (output_folder / read.name).write_text("\n".join(text) + "\n")
        written.add(read.name)
    return len(written)


def cut_by_core_reset(builder, good, index):
    """Whether a core-domain reset surely cuts the conversion of good[index], which then never publishes.

    A reset after the raw publish and before the shortest conversion ends cuts a conversion that started at once,
    and a reset after the longest conversion leaves the overlay published. Any other reset is refused.
    """
    record = good[index]
    published_ns = record.last_ns
    idle = index == 0 or published_ns - good[index - 1].last_ns > 2 * CONVERSION_LIMIT_NS
    for at, domain in builder.resets:
        if domain != "core" or at < published_ns:
            continue
        if idle and published_ns + RAW_PUBLISH_LIMIT_NS < at < published_ns + CONVERSION_FLOOR_NS:
            return True
        if at < published_ns + RAW_PUBLISH_LIMIT_NS + CONVERSION_LIMIT_NS:
            raise HostError(f"PA frame {record.number:04x}: core reset at {at / 1000:.1f} us may fall before, inside "
                            f"or after its conversion")
    return False


def overlay_entries(builder, records, store, folder):
    """O entries: every good raw frame whose overlay must or may be published, in order."""
    from .video import overlay_frame  # imported here for the same reason as above

    # leave out the frames that the converter refuses, which get no overlay and keep it busy for a few cycles only
    overlays = {record.number: overlay_frame(record.samples, record.tables)
                for record in published(records, "pa") if record.tables is not None}
    good = [record for record in published(records, "pa") if overlays.get(record.number) is not None]
    resets = [at for at, domain in builder.resets if domain == "sdram"]
    good = [record for index, record in enumerate(good) if not cut_by_core_reset(builder, good, index)]
    entries = []
    for index, record in enumerate(good):
        published_ns = record.last_ns
        idle = (index == 0 or published_ns - good[index - 1].last_ns > 2 * CONVERSION_LIMIT_NS
                or any(good[index - 1].last_ns < at < published_ns for at, domain in builder.resets if domain == "core"))
        last = index == len(good) - 1 or good[index + 1].last_ns - published_ns > CONVERSION_LIMIT_NS
        rule = "must" if idle or last else "may"
        name = store.add(folder, f"overlay_{record.number:04x}", overlays[record.number])
        restart = any(published_ns + RAW_PUBLISH_LIMIT_NS < at < published_ns + CONVERSION_FLOOR_NS for at in resets)
        entries.append(f"O {record.number:04x} {name} {rule}" + (" restart" if restart else ""))

    # a frame that follows the previous one this closely is surely published while some conversion runs
    busy = sum(1 for earlier, later in zip(good, good[1:])
               if later.last_ns - earlier.last_ns < CONVERSION_FLOOR_NS - PUBLISH_JITTER_NS)
    if busy:
        entries.append(f"C {busy}")
    return entries


def converter_read_bytes(tables):
    """Bytes of one raw frame that the converter must read: every sample that a valid overlay pixel interpolates.

    This is less than the raw slot when fewer than 128 PA rays reach the grid, as in a short aperture.
    """
    from .video import pa_tables  # imported here for the same reason as above

    pa = pa_tables(tables)
    detail = angle_detail(pa, 0, np.zeros((1, pa.lines, SAMPLES), dtype=np.uint8))
    right = detail["strip"]
    left = right - 1
    samples = [ray * SAMPLES + (depth >> 16) + step for ray, depth in ((left, detail["r_left"]), (right, detail["r_right"]))
               for step in (0, 1)]
    return int(np.unique(np.concatenate(samples)).size)


def traffic_entries(builder, records, entries):
    """B entries (bytes each port must move), the H entry (host rate) and the W entries (wait bounds) of a
    full-traffic case."""
    host = state(builder)
    sets = published(records, "set")
    frames = published(records, "pa")
    overlays = [entry for entry in entries if entry.endswith("must") or " must " in entry]
    must = [int(entry.split()[1], 16) for entry in overlays]
    minimum = {
        1: len(frames) * RAW_SLOT_BYTES,
        2: len(sets) * CINE_SLOT_BYTES,
        3: sum(converter_read_bytes(record.tables) for record in frames if record.number in must),
        4: len(overlays) * CINE_SLOT_BYTES,
        5: host.stream_words * 4,
    }
    if host.video_from_ns is not None and sets:
        start = max(host.video_from_ns, sets[0].latest_ns) + VIDEO_FRAME_NS
        minimum[0] = int(VIDEO_SHARE * VIDEO_BYTES_PER_SECOND * max(0, builder.time_ns - start) / 1e9)
    lines = [f"B {port} {minimum[port]}" for port in sorted(minimum)]
    if host.stream_rate:
        lines.append(f"H {host.stream_rate:g}")

    # Add the wait bound of every port
    bounds = dict(PORT_WAIT_BOUNDS)
    bounds.update({int(port): int(cycles) for port, cycles in builder.case.get("wait_bounds", {}).items()})
    lines += [f"W {port} {bounds[port]}" for port in sorted(bounds)]
    return lines


def expected_entries(builder, records, store, output_folder):
    """Overlay, DMA and traffic entries of expect.txt, for the cases that ask for them."""
    case = builder.case
    entries = []
    if case.get("converter"):
        entries += overlay_entries(builder, records, store, "overlay")
    if hasattr(builder, "host"):
        cache = {}

        def frames(record):
            key = (record.kind, record.number)
            if key not in cache:
                cache[key] = compound_frame(record.tables, record.samples) if record.kind == "set" else record.samples
            return cache[key]

        write_references(builder, records, output_folder, frames)
    if case.get("traffic"):
        entries += traffic_entries(builder, records, entries)
    return entries
