# Stimulus and expected-results readers

import re
from dataclasses import dataclass, field

from spec_arithmetic import STRIPES, Configuration, signed

CONFIGURATION_BASES = {0x2000: 0, 0x4000: 1}
SOFTWARE_RESET = 0x0008
LINK_RESET, CORE_RESET, SDRAM_RESET = 0x1, 0x2, 0x4
TYPE_BMODE, TYPE_PA = 0x01, 0x02
SAMPLE_DIGITS = 1280
LINE_COLUMNS = 85
PA_LINES = 128

HEX = r"[0-9a-fA-F]+"
COMMAND_PATTERNS = {
    "W": re.compile(rf"^W ({HEX}) ({HEX})$"),
    "R": re.compile(rf"^R ({HEX}) ({HEX}) ({HEX})$"),
    "L": re.compile(rf"^L ({HEX}) ({HEX}) ({HEX}) ({HEX}) ({HEX}) ([0-9a-fA-F]*)$"),
    "X": re.compile(r"^X (crc|code|disparity|slip|slip_idle|skew|control|short|cut|restart|no_end|long [0-9]+)$"),
    "I": re.compile(r"^I ([0-9]+)$"),
    "T": re.compile(r"^T ([0-9]+)$"),
    "S": re.compile(r"^S ([0-9]+)$"),
    "D": re.compile(rf"^D ({HEX}) ({HEX}) ([0-9]+) (\S+)$"),
    "Y": re.compile(r"^Y$"),
    "Q": re.compile(r"^Q (usb|sdram) ([0-9]+)$"),
    "B": re.compile(r"^B ([0-9]+)$"),
    "U": re.compile(r"^U ([0-9]+) ([0-9]+)$"),
    "G": re.compile(r"^G ([0-9]+) ([0-9]+) ([0-9]+)$"),
    "K": re.compile(r"^K$"),
    "A": re.compile(r"^A ([0-9]+)$"),
    "J": re.compile(r"^J ([0-9]+)$"),
    "H": re.compile(rf"^H ({HEX}(?: {HEX}){{0,3}})$"),
    "E": re.compile(r"^E (-?[0-9]+) ([0-9]+) ([-+0]{8})$"),
    "C": re.compile(r"^C ([0-9]+) ([0-9]+)$"),
}
EXPECT_PATTERNS = {
    "F": re.compile(rf"^F ({HEX}) (\S+)(?: {HEX} {HEX} {HEX})?$"),
    "N": re.compile(rf"^N ({HEX})$"),
    "P": re.compile(rf"^P ({HEX}) (good|bad) (\S+)$"),
    "O": re.compile(rf"^O ({HEX}) (\S+) (must|may)(?: (restart))?$"),
    "B": re.compile(r"^B ([0-5]) ([0-9]+)$"),
    "H": re.compile(r"^H ([0-9.]+)$"),
    "W": re.compile(r"^W ([0-5]) ([0-9]+)$"),
    "C": re.compile(r"^C ([0-9]+)$"),
}


class FormatError(ValueError):
    pass


@dataclass
class Command:
    line_number: int
    name: str
    values: tuple


@dataclass
class LinkLine:
    position: int
    line_type: int
    slot: int
    number: int
    k: int
    tag: int
    samples: bytes
    error: str = ""


def parse_stimulus(text):
    commands = []
    for line_number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        pattern = COMMAND_PATTERNS.get(line[:1])
        match = pattern.match(line) if pattern else None
        if not match:
            raise FormatError(f"stim.txt line {line_number}: cannot parse {line[:60]!r}")
        name = line[0]
        if name in "WRL":
            numbers = match.groups()[:5] if name == "L" else match.groups()
            values = tuple(int(value, 16) for value in numbers)
        else:
            values = match.groups()
        if name == "L":
            digits = match.group(6)
            if len(digits) != SAMPLE_DIGITS:
                raise FormatError(f"stim.txt line {line_number}: {len(digits)} sample digits")
            values = values + (bytes.fromhex(digits),)
        commands.append(Command(line_number, name, values))
    return commands


def link_lines(commands):
    """Every L command in order, with the error that a preceding X command puts on it."""
    lines = []
    pending = ""
    for command in commands:
        if command.name == "X":
            if pending:
                raise FormatError(f"stim.txt line {command.line_number}: two X commands for one line")
            pending = command.values[0]
        elif command.name == "L":
            line_type, slot, number, k, tag, samples = command.values
            lines.append(LinkLine(command.line_number, line_type, slot, number, k, tag, samples, pending))
            pending = ""
        elif pending:
            raise FormatError(f"stim.txt line {command.line_number}: X is not followed by a line")
    if pending:
        raise FormatError("stim.txt ends after an X command")
    return lines


def idle_runs(commands):
    """Idle columns after each line, grouped into runs of lines that follow each other directly."""
    runs, run = [], []
    line_pending = False
    for command in commands:
        if command.name == "X":
            continue
        if command.name == "L":
            if line_pending:
                run.append(0)
            line_pending = True
        elif command.name == "I" and line_pending:
            run.append(int(command.values[0]))
            line_pending = False
        else:
            if run:
                runs.append(run)
            run, line_pending = [], False
    if run:
        runs.append(run)
    return runs


@dataclass
class RegisterFile:
    words: dict = field(default_factory=dict)
    committed: dict = field(default_factory=dict)

    def write(self, address, data):
        self.words[address] = data
        for base, slot in CONFIGURATION_BASES.items():
            if address == base + 0x00C and data & 1:
                self.committed[slot] = self.configuration(base)

    def configuration(self, base):
        """Tables of one configuration, decoded from its register words as the register map lays them out."""
        def word(offset):
            return self.words[base + offset]

        angles, lines = word(0x000) & 0xF, (word(0x000) >> 8) & 0xFF
        rays = [base + 0x1000 + 16 * u for u in range(lines)]
        for row in rays:
            for offset in (0x0, 0x4):
                value = self.words[row + offset]
                if signed(value, 32) != signed(value, 20):
                    raise FormatError(f"register {row + offset:04x}: {value:08x} is not a sign-extended s11.8")
        return Configuration(
            angles=angles, lines=lines, pitch=word(0x004) & 0xFFFF, gain=word(0x008) & 0xFFFF,
            cos=[signed(word(0x040 + 8 * a), 16) for a in range(angles)],
            sin=[signed(word(0x040 + 8 * a) >> 16, 16) for a in range(angles)],
            weight=[word(0x044 + 8 * a) & 0x1FF for a in range(angles)],
            origin_x=[signed(self.words[row], 32) for row in rays],
            origin_z=[signed(self.words[row + 0x4], 32) for row in rays],
            direction_x=[signed(self.words[row + 0x8], 16) for row in rays],
            direction_z=[signed(self.words[row + 0x8] >> 16, 16) for row in rays],
            taper=[self.words[row + 0xC] & 0x1FF for row in rays],
            release=[word(0x100 + 4 * s) & 0xFF for s in range(STRIPES)],
            pa_first=word(0x010) & 0xFF, pa_pitch=word(0x014) & 0xFFFF)


def parse_expect(text):
    entries = []
    for line_number, line in enumerate(text.splitlines(), 1):
        pattern = EXPECT_PATTERNS.get(line[:1])
        match = pattern.match(line) if pattern else None
        if not match:
            raise FormatError(f"expect.txt line {line_number}: cannot parse {line[:60]!r}")
        entries.append((line[0], int(match.group(1), 16)) + match.groups()[1:])
    return entries


def read_hex_bytes(path, count):
    lines = path.read_text().splitlines()
    if len(lines) != count:
        raise FormatError(f"{path.name}: {len(lines)} lines, expected {count}")
    if any(not re.fullmatch(r"[0-9a-fA-F]{2}", line) for line in lines):
        raise FormatError(f"{path.name}: a line is not one hexadecimal byte")
    return bytes(int(line, 16) for line in lines)
