#!/usr/bin/env python3
# Planted bug table

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))

TABLE = "tests/planted/table.tsv"
COLUMNS = ["id", "kind", "file", "line", "operator", "original", "mutated", "check", "note"]
KINDS = ["rtl", "constraints", "flow"]
RTL_FOLDERS = ["rtl/lane", "rtl/accum", "rtl/drain", "rtl/seq", "rtl/link", "rtl/sdram", "rtl/video", "rtl/convert", "rtl/host", "rtl/top"]
RTL_SUFFIXES = (".sv", ".svh", ".v")
LPF = "constraints/straiten.lpf"
FLOW_MAKEFILE = "mk/flow.mk"

DEFAULT_CASE = "point_linear_n5"
CASE_BY_FILE = {
    "rtl/link/link_monitor.sv": "link_stop_midset",
    "rtl/accum/accum_clear.sv": "core_reset_midset",
    "rtl/sdram/sdram_arbiter.sv": "host_dma_slots",
}
CHECK_BY_KIND = {"constraints": "pincheck+check_flow", "flow": "check_flow"}
TIMEOUTS = {"testbench": 3600, "pincheck": 300, "check_flow": 300}

# Note words that change how a row runs
EQUIVALENT_MARK = "equivalent:"
BUILD_MARK = "caught by the build"
CAUGHT = ("caught", "build")

RELATIONAL = {"==": "!=", "!=": "==", "<": ">=", ">": "<=", "<=": ">", ">=": "<"}
LOGICAL = {"&&": "||", "||": "&&"}
ARITHMETIC = {"+": "-", "-": "+"}
IO_STANDARDS = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}
DEVICE_CHANGES = [("--speed 8", "--speed 6"), ("--85k", "--45k"), ("--package CABGA381", "--package CABGA256")]
ALLOW_FAIL = "--timing-allow-fail"

DECLARATION_WORDS = {
    "input", "output", "inout", "logic", "wire", "reg", "bit", "byte", "int", "integer", "shortint", "longint",
    "genvar", "parameter", "localparam", "typedef", "module", "endmodule", "package", "endpackage", "import",
    "export", "function", "endfunction", "task", "endtask", "interface", "endinterface", "modport", "struct",
    "union", "enum", "const", "var", "automatic", "static", "real", "time", "string", "defparam", "specparam",
    "signed", "unsigned",
}
STATEMENT_WORDS = {
    "assign", "if", "else", "case", "casez", "casex", "endcase", "begin", "end", "for", "while", "return",
    "unique", "unique0", "priority", "default", "always", "always_ff", "always_comb", "always_latch", "generate",
    "endgenerate", "posedge", "negedge", "or", "and", "not", "inside", "repeat", "forever", "break", "continue",
}
RESETTING_WORDS = {"begin", "end", "else", "endcase", "generate", "endgenerate", "default"}
NOT_DESIGN = re.compile(r"\$(display|error|fatal|warning|info|finish|stop|write|monitor|strobe)\b"
                        r"|\b(assert|assume|cover|property|sequence|initial|final)\b")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<based>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<unbased>'[01xXzZ](?!\w))
  | (?P<number>\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][\w$]*|\$[A-Za-z_]\w*|`\w+)
  | (?P<op><<<=|>>>=|===|!==|==\?|!=\?|<<=|>>=|<<<|>>>|<->|->|<<|>>|<=|>=|==|!=|&&|\|\||\+\+|--
           |\+=|-=|\*=|/=|%=|&=|\|=|\^=|\+:|-:|\*\*|::|.)
""", re.VERBOSE)
SIZED_DECIMAL = re.compile(r"^(\d[\d_]*)?(\s*'[sS]?[dD]\s*)([0-9_]+)$")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


class TableError(Exception):
    pass


class SeededChoice:
    """Counter-mode SHA-256, so a seed draws the same rows on every Python version."""

    def __init__(self, seed):
        self.seed = seed
        self.count = 0

    def below(self, limit):
        digest = hashlib.sha256(f"straiten planted {self.seed} {self.count}".encode()).hexdigest()
        self.count += 1
        return int(digest, 16) % limit


# Table file

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t").replace("\r", "\\r").replace("\n", "\\n")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: {"t": "\t", "r": "\r", "n": "\n"}.get(m.group(1), m.group(1)), text)


def read_table(path):
    if not os.path.isfile(path):
        return []
    rows = []
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        return []
    if lines[0].split("\t") != COLUMNS:
        raise TableError(f"{path}:1: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: unparsed row with {len(fields)} fields")
        row = dict(zip(COLUMNS, (unescape(field) for field in fields)))
        if row["kind"] not in KINDS or not row["line"].isdigit():
            raise TableError(f"{path}:{number}: unparsed row {row['id']}")
        rows.append(row)
    return rows


def append_rows(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    new_file = not os.path.isfile(path) or os.path.getsize(path) == 0
    with open(path, "a", newline="") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(escape(str(row[column])) for column in COLUMNS) + "\n")


# RTL candidates

def blank_non_code(lines):
    blanked = []
    in_block = False
    for line in lines:
        chars = list(line)
        i = 0
        while i < len(line):
            if in_block:
                end = line.find("*/", i)
                stop = len(line) if end < 0 else end + 2
                chars[i:stop] = " " * (stop - i)
                in_block = end < 0
                i = stop
            elif line.startswith("//", i):
                chars[i:] = " " * (len(line) - i)
                break
            elif line.startswith("/*", i):
                in_block = True
            elif line[i] == '"':
                end = i + 1
                while end < len(line) and line[end] != '"':
                    end += 2 if line[end] == "\\" else 1
                end = min(end + 1, len(line))
                chars[i:end] = " " * (end - i)
                i = end
            else:
                i += 1
        blanked.append("".join(chars))
    return blanked


def tokens_of(code):
    tokens = []
    for match in TOKEN.finditer(code):
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
    return tokens


def is_declaration(code):
    words = re.findall(r"[A-Za-z_]\w*", code)
    if not words:
        return False
    if words[0] in DECLARATION_WORDS:
        return True
    user_type = re.match(r"^\s*[A-Za-z_]\w*(::\w+)?\s+(signed\s+|unsigned\s+)?(\[[^\]]*\]\s*)*"
                         r"[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)*(=|;|,|$)", code)
    return bool(user_type) and words[0] not in STATEMENT_WORDS


def is_operand(token):
    if token is None:
        return False
    kind, text = token[0], token[1]
    if kind in ("number", "based", "unbased"):
        return True
    if kind == "name":
        return text not in STATEMENT_WORDS and text not in DECLARATION_WORDS
    return text in (")", "]", "}")


def rtl_sites(lines):
    """Yield (line number, sites) for every line, a site being (operator, start, end, replacement)."""
    blanked = blank_non_code(lines)
    depth = 0
    assigned = False
    ternary = 0
    directive_depth = 0
    typedef_depth = None

    for number, code in enumerate(blanked, start=1):
        stripped = code.strip()

        # Skip directives, typedefs, declarations and simulation-only lines
        excluded = False
        if stripped.startswith("`"):
            word = re.match(r"`(\w+)", stripped).group(1)
            if word in ("ifdef", "ifndef"):
                directive_depth += 1
            elif word == "endif":
                directive_depth = max(0, directive_depth - 1)
            excluded = True
        if directive_depth > 0 or is_declaration(code) or NOT_DESIGN.search(code):
            excluded = True
        if typedef_depth is None and re.search(r"\btypedef\b", code):
            typedef_depth = 0
        if typedef_depth is not None:
            excluded = True
            typedef_depth += code.count("{") - code.count("}")
            if typedef_depth <= 0 and ";" in code:
                typedef_depth = None

        # Walk the tokens, tracking statements across lines
        sites = []
        tokens = tokens_of(code)
        previous = None
        for index, token in enumerate(tokens):
            kind, text, start, end = token
            following = code[end:end + 1]
            if kind == "name" and text in RESETTING_WORDS:
                assigned, ternary = False, 0
            elif kind == "name" and text == "return":
                assigned = True
            elif text in ("(", "[", "{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
                if depth < 0:
                    depth, assigned, ternary = 0, False, 0
            elif text == ";" and depth == 0:
                assigned, ternary = False, 0
            elif text == "?" and depth == 0:
                ternary += 1
            elif text == ":" and depth == 0:
                if ternary:
                    ternary -= 1
                else:
                    assigned = False

            if not excluded:
                if text in RELATIONAL and (text != "<=" or depth > 0 or assigned):
                    sites.append(("relational flip", start, end, RELATIONAL[text]))
                elif text in LOGICAL:
                    sites.append(("logical swap", start, end, LOGICAL[text]))
                elif text in ARITHMETIC and is_operand(previous):
                    sites.append(("arithmetic swap", start, end, ARITHMETIC[text]))
                elif kind == "based" and re.fullmatch(r"1'[bB][01]", text):
                    sites.append(("bit inversion", start, end, text[:-1] + ("1" if text[-1] == "0" else "0")))
                elif kind == "number" and "." not in text and following != "'" and \
                        (previous is None or previous[1] != "#"):
                    sites.append(("constant increment", start, end, str(int(text.replace("_", "")) + 1)))
                elif kind == "based":
                    decimal = SIZED_DECIMAL.match(text)
                    if decimal:
                        size = int(decimal.group(1).replace("_", "")) if decimal.group(1) else None
                        value = int(decimal.group(3).replace("_", "")) + 1
                        if size is None or value < 2 ** size:
                            replacement = (decimal.group(1) or "") + decimal.group(2) + str(value)
                            sites.append(("constant increment", start, end, replacement))

            if text in ("=", "<=", "+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>=", "<<<=", ">>>=") \
                    and depth == 0:
                assigned = True
            previous = token
        yield number, sites


# Constraint and flow candidates

def lpf_sites(lines):
    import pinplan
    balls = pinplan.load_database(pinplan.DATABASE)

    # Find the balls in use, with the negative legs of differential ports
    located = {}
    differential = set()
    for line in lines:
        locate = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', line)
        if locate:
            located[locate.group(1)] = locate.group(2)
        iobuf = re.match(r'\s*IOBUF\s+PORT\s+"([^"]+)".*IO_TYPE=LVDS\b', line)
        if iobuf:
            differential.add(iobuf.group(1))
    used = set(located.values())
    for port in differential:
        if located.get(port) in balls:
            complement = pinplan.complement_of(located[port], balls)
            if complement:
                used.add(complement)

    # List the sites of every line
    for number, line in enumerate(lines, start=1):
        sites = []
        frequency = re.match(r'(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHz)', line)
        if frequency:
            halved = float(frequency.group(2)) / 2
            sites.append(("frequency lowered", frequency.start(2), frequency.end(2), f"{halved:g}"))
        iobuf = re.match(r'\s*IOBUF\s+PORT\s+"[^"]+".*?IO_TYPE=(LVCMOS33|LVCMOS25|LVDS)\b', line)
        if iobuf:
            sites.append(("I/O standard changed", iobuf.start(1), iobuf.end(1), IO_STANDARDS[iobuf.group(1)]))
        locate = re.match(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', line)
        if locate and locate.group(1) in balls:
            bank = balls[locate.group(1)]["bank"]
            free = sorted((ball for ball, info in balls.items() if info["bank"] == bank and ball not in used),
                          key=lambda ball: (re.sub(r"\d", "", ball), int(re.sub(r"\D", "", ball) or 0)))
            for ball in free:
                sites.append(("site moved", locate.start(1), locate.end(1), ball))
        yield number, sites


def make_logical_lines(lines):
    groups = []
    current = []
    for number, line in enumerate(lines, start=1):
        current.append(number)
        if not line.endswith("\\"):
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


def top_level_references(value):
    names = []
    level = 0
    i = 0
    while i < len(value):
        if value.startswith("$(", i):
            match = re.match(r"\$\(([A-Za-z_]\w*)\)", value[i:])
            if match and level == 0:
                names.append(match.group(1))
                i += match.end()
                continue
            level += 1
            i += 2
            continue
        if value[i] == ")" and level > 0:
            level -= 1
        i += 1
    return names


def flow_sites(lines):
    groups = make_logical_lines(lines)
    assignments = {}
    recipes = []
    for group in groups:
        text = " ".join(lines[n - 1].rstrip("\\") for n in group)
        if lines[group[0] - 1].startswith("\t"):
            command = text.strip().lstrip("@-+")
            tool = re.match(r"(nextpnr-ecp5|yosys)\s", command)
            if tool:
                recipes.append((tool.group(1), group, text))
            continue
        assignment = re.match(r"^([A-Za-z_]\w*)\s*(:=|\?=|=)\s*(.*)$", text)
        if assignment:
            assignments[assignment.group(1)] = (group, assignment.group(3).strip())

    # Follow the variables that each tool's commands use
    option_lines = {}
    for tool, group, text in recipes:
        for number in group:
            option_lines[number] = tool
        pending = top_level_references(text)
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen or name not in assignments:
                continue
            seen.add(name)
            group_of_name, value = assignments[name]
            if value.startswith("$(shell") or value.startswith("$(call"):
                continue
            if re.search(r"--\w|synth_ecp5|read_slang|read_verilog", value):
                for number in group_of_name:
                    option_lines.setdefault(number, tool)
            pending += top_level_references(value)

    for number, line in enumerate(lines, start=1):
        sites = []
        tool = option_lines.get(number)
        if tool is not None:
            for old, new in DEVICE_CHANGES:
                for match in re.finditer(re.escape(old) + r"(?![\w-])", line):
                    sites.append(("device option changed", match.start(), match.end(), new))
        if tool == "nextpnr-ecp5":
            command = line.find("nextpnr-ecp5 ")
            if command >= 0:
                position = command + len("nextpnr-ecp5 ")
                sites.append(("allow-fail option added", position, position, ALLOW_FAIL + " "))
            elif line.startswith("\t"):
                position = len(line) - len(line.lstrip())
                sites.append(("allow-fail option added", position, position, ALLOW_FAIL + " "))
            else:
                position = len(line.rstrip("\\").rstrip())
                sites.append(("allow-fail option added", position, position, " " + ALLOW_FAIL))
        yield number, sites


# Draw

def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().split("\n")


def population(root, kinds, under):
    candidates = []
    if "rtl" in kinds:
        folders = under or RTL_FOLDERS
        for folder in folders:
            if folder.rstrip("/") not in RTL_FOLDERS:
                raise TableError(f"{folder} is not one of the RTL folders {', '.join(RTL_FOLDERS)}")
        for folder in sorted(folder.rstrip("/") for folder in folders):
            path = os.path.join(root, folder)
            if not os.path.isdir(path):
                continue
            for name in sorted(os.listdir(path)):
                if name.endswith(RTL_SUFFIXES):
                    relative = f"{folder}/{name}"
                    lines = read_lines(os.path.join(root, relative))
                    for number, sites in rtl_sites(lines):
                        if sites:
                            candidates.append(("rtl", relative, number, lines[number - 1], sites))
    if "constraints" in kinds:
        lines = read_lines(os.path.join(root, LPF))
        for number, sites in lpf_sites(lines):
            if sites:
                candidates.append(("constraints", LPF, number, lines[number - 1], sites))
    if "flow" in kinds:
        lines = read_lines(os.path.join(root, FLOW_MAKEFILE))
        for number, sites in flow_sites(lines):
            if sites:
                candidates.append(("flow", FLOW_MAKEFILE, number, lines[number - 1], sites))
    return candidates


def check_for(kind, path):
    if kind == "rtl":
        return f"testbench:{CASE_BY_FILE.get(path, DEFAULT_CASE)}"
    return CHECK_BY_KIND[kind]


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"P\d+", row["id"])]
    return max(numbers, default=0) + 1


def draw(args):
    table = os.path.abspath(args.table)
    rows = read_table(table)
    kinds = [args.kind] if args.kind else KINDS
    print(f"draw: seed {args.seed}, {args.count} rows from {', '.join(kinds)}"
          + (f" under {', '.join(args.under)}" if args.under else "")
          + (f" in {', '.join(args.file)}" if args.file else ""))

    # Build the candidate population, leaving out lines already in the table
    taken = {(row["file"], row["original"]) for row in rows}
    candidates = [c for c in population(REPOSITORY, kinds, args.under) if (c[1], c[3]) not in taken]
    if args.file:
        candidates = [c for c in candidates if c[1] in args.file]
        if not candidates:
            raise TableError(f"no candidate lines in {', '.join(args.file)}")
    print(f"draw: {len(candidates)} candidate lines, {len(rows)} rows already in {os.path.relpath(table)}")
    if len(candidates) < args.count:
        raise TableError(f"only {len(candidates)} candidate lines for {args.count} rows")

    # Pick lines, then an operator, then a site
    choice = SeededChoice(args.seed)
    identifier = next_id(rows)
    drawn = []
    for _ in range(args.count):
        kind, path, number, text, sites = candidates.pop(choice.below(len(candidates)))
        operators = sorted({site[0] for site in sites})
        operator = operators[choice.below(len(operators))]
        matching = [site for site in sites if site[0] == operator]
        _, start, end, replacement = matching[choice.below(len(matching))]
        drawn.append({
            "id": f"P{identifier:03d}", "kind": kind, "file": path, "line": number, "operator": operator,
            "original": text, "mutated": text[:start] + replacement + text[end:],
            "check": check_for(kind, path), "note": f"seed {args.seed}",
        })
        identifier += 1

    # Append to the table
    append_rows(table, drawn)
    for row in drawn:
        print(f"draw: {row['id']} {row['kind']} {row['file']}:{row['line']} {row['operator']}")
        print(f"draw:     - {row['original'].strip()}")
        print(f"draw:     + {row['mutated'].strip()}")
    print(f"draw: appended {len(drawn)} rows to {os.path.relpath(table)}")
    return 0


# Run

def repository_files():
    result = subprocess.run(["git", "-C", REPOSITORY, "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, timeout=60)
    if result.returncode != 0:
        raise TableError(f"git ls-files failed: {result.stderr.decode(errors='replace').strip()}")
    names = [name for name in result.stdout.decode().split("\0") if name]
    return [name for name in names if os.path.isfile(os.path.join(REPOSITORY, name))]


def copy_tree(files, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(REPOSITORY, name), target)


def run_command(command, cwd, timeout, log_path):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or b""
        output = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        output += f"\ntime-out after {timeout} s\n"
        code = None
    with open(log_path, "w") as handle:
        handle.write("# " + " ".join(command) + "\n" + output)
    return code, output, time.monotonic() - start


def run_check(token, copy, cases_dir):
    """Return (outcome, detail); outcome is pass, fail, no-build or error."""
    build = os.path.join(copy, "build")
    os.makedirs(build, exist_ok=True)
    name, _, case = token.partition(":")
    log_path = os.path.join(build, f"{name}.log")

    if name == "testbench":
        command = ["make", "--no-print-directory", f"BUILD={build}", "sim-ci", f"SIM_CI_CASES={case}",
                   "SIM_CASE_DEPS=", f"SIM_CASES_DIR={cases_dir}"]
        code, output, seconds = run_command(command, copy, TIMEOUTS[name], log_path)
        if code is None:
            return "error", f"time-out after {TIMEOUTS[name]} s, log {log_path}"
        if not os.path.isfile(os.path.join(build, "sim", "verilator", "Vstraiten_tb")):
            return "no-build", f"testbench does not build, log {log_path}"
        summary = re.findall(r"^(\d+) passed, (\d+) failed", output, re.MULTILINE)
        if not summary:
            return "error", f"no summary from the case runner, log {log_path}"
        passed, failed = (int(value) for value in summary[-1])
        if failed and code != 0:
            reason = re.findall(rf"^\[{re.escape(case)}\] FAIL.*$", output, re.MULTILINE)
            return "fail", (reason[-1] if reason else f"{case} failed") + f" ({seconds:.0f} s)"
        if passed and not failed and code == 0:
            return "pass", f"{case} passed ({seconds:.0f} s)"
        return "error", f"runner exit code {code} with {passed} passed, {failed} failed, log {log_path}"

    if name == "pincheck":
        command = ["make", "--no-print-directory", f"BUILD={build}", "pincheck"]
        code, output, seconds = run_command(command, copy, TIMEOUTS[name], log_path)
        if code == 0:
            return "pass", "pin plan and LPF agree"
        found = re.findall(r"^pinplan: (?:error: .*|\S+ differs from the plan)$|^FAIL .*$", output, re.MULTILINE)
        if code is not None and found:
            return "fail", found[0]
        return "error", f"make pincheck exit code {code} without a pinplan finding, log {log_path}"

    if name == "check_flow":
        command = [sys.executable, "scripts/check_flow.py"]
        code, output, seconds = run_command(command, copy, TIMEOUTS[name], log_path)
        summary = re.findall(r"^check_flow: (\d+) passed, (\d+) failed$", output, re.MULTILINE)
        if code == 0 and summary and summary[-1][1] == "0":
            return "pass", "flow settings and clocks match the targets"
        if code == 1 and summary and summary[-1][1] != "0":
            found = re.findall(r"^check_flow: (?:  |error: )(.*)$", output, re.MULTILINE)
            return "fail", found[0].strip() if found else "check_flow failed"
        return "error", f"check_flow exit code {code} without a summary, log {log_path}"

    return "error", f"unknown check {token}"


def prepare_cases(copy, rows):
    cases = sorted({token.split(":", 1)[1] for row in rows
                    for token in row["check"].split("+") if token.startswith("testbench:")})
    build = os.path.join(copy, "build")
    for case in cases:
        say(f"baseline: building case {case} with the reference model")
        code, output, _ = run_command(["make", "--no-print-directory", f"BUILD={build}",
                                       f"{build}/cases/{case}/expect.txt"], copy, 1800,
                                      os.path.join(copy, f"case-{case}.log"))
        if code != 0:
            say(f"baseline: case {case} could not be built, log {os.path.join(copy, f'case-{case}.log')}")
    return os.path.join(build, "cases")


def judge(row, outcomes):
    kinds = [outcome for outcome, _ in outcomes.values()]
    details = "; ".join(f"{token}: {detail}" for token, (_, detail) in outcomes.items())
    if "fail" in kinds:
        return "caught", "; ".join(f"{token}: {detail}" for token, (outcome, detail) in outcomes.items()
                                   if outcome == "fail")
    if "no-build" in kinds:
        if BUILD_MARK in row["note"]:
            return "build", "does not build, and its note says it is " + BUILD_MARK
        return "no-build", "does not build: retire the row, or note that it is " + BUILD_MARK
    if "error" in kinds:
        return "no-result", "check gave no result: " + details
    return "survived", "not caught: " + details


def run_row(row, files, work, cases_dir, baseline):
    identifier = row["id"]
    copy = os.path.join(work, identifier)
    for token in row["check"].split("+"):
        if baseline.get(token, ("error", ""))[0] != "pass":
            return "baseline", f"{token} fails on the unmutated copy: {baseline.get(token, ('', 'not run'))[1]}"

    # Copy the repository and check the line
    say(f"[{identifier}] copy into {copy}")
    copy_tree(files, copy)
    path = os.path.join(copy, row["file"])
    if not os.path.isfile(path):
        return "gone", f"line gone: row must be retired ({row['file']} does not exist)"
    lines = read_lines(path)
    number = int(row["line"])
    if number > len(lines) or lines[number - 1] != row["original"]:
        return "gone", f"line gone: row must be retired ({row['file']}:{number} no longer reads as the table says)"

    # Plant the bug
    lines[number - 1] = row["mutated"]
    with open(path, "w", newline="") as handle:
        handle.write("\n".join(lines))
    say(f"[{identifier}] planted {row['operator']} at {row['file']}:{number}")

    # Run every check of the row
    outcomes = {}
    for token in row["check"].split("+"):
        say(f"[{identifier}] running {token}")
        outcomes[token] = run_check(token, copy, cases_dir)
        say(f"[{identifier}] {token}: {outcomes[token][0]}, {outcomes[token][1]}")
    return judge(row, outcomes)


def run(args):
    table = os.path.abspath(args.table)
    if not os.path.isfile(table):
        raise TableError(f"table {table} not found")
    rows = read_table(table)
    if args.ids:
        unknown = set(args.ids) - {row["id"] for row in rows}
        if unknown:
            raise TableError(f"no such rows: {', '.join(sorted(unknown))}")
        rows = [row for row in rows if row["id"] in args.ids]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"run: {len(rows)} rows of {os.path.relpath(table)}, work folder {work}, {args.jobs} at a time")

    # Set aside rows shown to be equivalent
    live = [row for row in rows if EQUIVALENT_MARK not in row["note"]]
    for row in rows:
        if row not in live:
            print(f"[{row['id']}] equivalent, listed and not run: {row['note']}")
    results = {}
    if not args.ids:
        others = [row for row in live if row["kind"] in ("constraints", "flow")]
        if len(live) < 3 or not others:
            results["table"] = ("rule", f"table has {len(live)} live rows and {len(others)} in constraints or flow, "
                                       "needs at least three with one in constraints or flow")
            print(f"run: FAIL {results['table'][1]}")

    # Run every check once on an unmutated copy
    # A row counts as caught only if its check passes here, so a check that is
    # already failing can never catch a planted bug.
    files = repository_files()
    baseline_copy = os.path.join(work, "baseline")
    print(f"baseline: copying {len(files)} files into {baseline_copy}")
    copy_tree(files, baseline_copy)
    cases_dir = prepare_cases(baseline_copy, live)
    baseline = {}
    for token in sorted({token for row in live for token in row["check"].split("+")}):
        say(f"baseline: running {token}")
        baseline[token] = run_check(token, baseline_copy, cases_dir)
        say(f"baseline: {token}: {baseline[token][0]}, {baseline[token][1]}")

    # Run the rows
    def task(row):
        start = time.monotonic()
        try:
            status, reason = run_row(row, files, work, cases_dir, baseline)
        except (OSError, TableError) as error:
            status, reason = "no-result", f"could not run: {error}"
        verdict = "PASS" if status in CAUGHT else "FAIL"
        say(f"[{row['id']}] {verdict} in {time.monotonic() - start:.0f} s: {reason}")
        return row["id"], (status, reason)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for identifier, result in pool.map(task, live):
            results[identifier] = result

    # Print the summary
    print()
    print(f"{'row':<6} {'kind':<12} {'operator':<24} {'place':<32} result")
    for row in live:
        status, reason = results[row["id"]]
        place = f"{row['file']}:{row['line']}"
        verdict = "PASS" if status in CAUGHT else "FAIL"
        print(f"{row['id']:<6} {row['kind']:<12} {row['operator']:<24} {place:<32} {verdict}  {reason}")
    retire = [row["id"] for row in live if results[row["id"]][0] in ("gone", "no-build")]
    if retire:
        print(f"rows to retire: {', '.join(retire)}")
    built = [row["id"] for row in live if results[row["id"]][0] == "build"]
    if built:
        print(f"rows caught only because they do not build: {', '.join(built)}")
    passed = sum(1 for status, _ in results.values() if status in CAUGHT)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(
        description="Draw planted bugs into the table, or run the table: each row is planted in its own copy of "
                    "the repository and passes only if its check fails. A row whose note contains "
                    f"'{EQUIVALENT_MARK}' is listed and not run, and a row whose note contains '{BUILD_MARK}' "
                    "counts a failed testbench build as caught.")
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--table", default=os.path.join(REPOSITORY, TABLE))
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", parents=[common], help="append rows drawn with a seed")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--kind", choices=KINDS, help="draw from one population only")
    draw_parser.add_argument("--under", action="append", default=[],
                             help="restrict RTL rows to these folders, for example rtl/lane")
    draw_parser.add_argument("--file", action="append", default=[],
                             help="restrict RTL rows to these files, for example rtl/accum/accum_clear.sv")

    run_parser = commands.add_parser("run", parents=[common], help="plant every row in a copy and run its check")
    run_parser.add_argument("--ids", nargs="*", default=[])
    run_parser.add_argument("--jobs", type=int, default=1)
    run_parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "planted"))
    args = parser.parse_args()

    try:
        return draw(args) if args.command == "draw" else run(args)
    except TableError as error:
        print(f"{args.command}: error: {error}")
        if args.command == "run":
            print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
