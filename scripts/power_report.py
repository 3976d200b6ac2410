#!/usr/bin/env python3
# ============================================================
# power_report.py  Logic power of the final layout by cause
# ============================================================

import argparse
import collections
import fnmatch
import gc
import json
import os
import re
import sys

CLOCK_PORTS = ("core_clk", "cfg_clk", "rx_clk", "tx_clk")

REPORT_FIGURES = (
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
)
CLASS_FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOLERANCE = 0.01

STANDARD_CELL_PREFIX = "sky130_fd_sc_hd__"
SRAM_PREFIX = "sky130_sram_"
CELL_OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
REGISTER_ENABLE_PINS = ("DE",)
MACRO_CLOCK_PINS = ("clk0", "clk1")

PHYSICAL_BASE = re.compile(r"(fill|tapvpwrvgnd|tap|decap|diode|fakediode|lpflow_decapkapwr)$")
PINLESS_BASE = re.compile(r"(fill|tapvpwrvgnd|tap|decap|lpflow_decapkapwr)$")
FLOP_BASE = re.compile(r"(sed|sd|ed|d)f[a-z]+$")
LATCH_BASE = re.compile(r"dl[xr][a-z]+$")
GATE_BASE = re.compile(r"s?dlclkp$")
BUFFER_BASE = re.compile(
    r"(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probec?_p)$"
)
INVERTER_BASE = re.compile(r"(bufinv|clkinv|clkinvlp|inv)$")
REGISTER_KINDS = ("flop", "latch", "gate", "macro")

# ============================================================
# Units, first match wins
# ============================================================

UNITS = (
    ("input and sync detection", ("u_rx_if", "u_slot_timer", "u_sync_detect")),
    ("trellis decoder", ("u_trellis_dec",)),
    ("deinterleaver", ("u_deinterleave",)),
    ("RS decoder", ("u_rs_dec",)),
    ("re-interleaver and regenerator", ("u_interleave", "u_regen", "u_tx_if")),
    ("canceller lanes", ()),
    ("canceller control", ()),
    ("reference delay", ("u_ref_delay",)),
    ("registers", ("u_regs",)),
    ("FIFOs and synchronizers", ("u_rx_fifo", "u_clean_fifo", "u_tx_fifo")),
)
CLOCK_UNIT = "clock tree"
SCAN_UNIT = "scan and spares"
PORT_UNIT = "port buffers"
OTHER_UNIT = "other"
PHYSICAL_UNIT = "physical"
UNIT_ORDER = [unit for unit, _ in UNITS] + [CLOCK_UNIT, SCAN_UNIT, PORT_UNIT, OTHER_UNIT, PHYSICAL_UNIT]
UNIT_BY_TOP = {top: unit for unit, tops in UNITS for top in tops}
SYNC_UNIT = "FIFOs and synchronizers"

SCAN_NAME = re.compile("|".join(fnmatch.translate(pattern) for pattern in ("scan_en_*", "scan_lockup*", "spare_*")))
RESET_TREE_NAME = re.compile("|".join(fnmatch.translate(pattern) for pattern in ("u_*_reset_tree*", "*_rst_n_tree*")))
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+$")

CLASSES = ("clock network", "sequential", "combinational")


class InputError(Exception):
    pass


def fail(message):
    print(f"power_report: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================
# Instance power rows
# ============================================================

INSTANCE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    with open(path, encoding="utf-8") as stream:
        lines = stream.read().split("\n")
    if lines[0].rstrip("\r") != INSTANCE_HEADER:
        raise InputError(f"{path}:1: header is not '{INSTANCE_HEADER}'")
    if lines[-1] == "":
        lines.pop()
    rows = {}
    zero = (0.0, 0.0, 0.0, 0.0)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t", 2)
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: unparsed line: {line[:100]}")
        name, cell, figures = fields
        # Nine rows in ten are fill and tap cells at exactly zero, which are
        # taken without number parsing.
        if figures == "0.0\t0.0\t0.0\t0.0":
            internal, switching, leakage, total = zero
        else:
            try:
                internal, switching, leakage, total = map(float, figures.split("\t"))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line[:100]}")
            # Written so that nan and inf fail as well.
            if not (-1.0 < total < 1.0 and abs(total - internal - switching - leakage) <= 1e-6 * abs(total) + 1e-15):
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts, or over 1 W: {line[:100]}")
        if not name or not cell:
            raise InputError(f"{path}:{number}: unparsed line: {line[:100]}")
        if name in rows:
            raise InputError(f"{path}:{number}: instance {name} appears twice")
        rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


# ============================================================
# Switching activity
# ============================================================

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def unescape(name):
    if "\\" not in name:
        return name
    return name.replace("\\\\", "\0").replace("\\", "").replace("\0", "\\")


def read_activity(path):
    activity = {}
    depth = 0
    trailer = False
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if depth == 0:
                match = ACTIVITY_LINE.match(text)
                if match:
                    if trailer:
                        raise InputError(f"{path}:{number}: activity after the loop that applies it")
                    try:
                        rate, duty = float(match.group(2)), float(match.group(3))
                    except ValueError:
                        raise InputError(f"{path}:{number}: unparsed line: {text[:100]}")
                    if not (0.0 <= rate < 1e12 and 0.0 <= duty <= 1.0):
                        raise InputError(f"{path}:{number}: rate or duty out of range: {text[:100]}")
                    activity[unescape(match.group(1))] = (rate, duty)
                    continue
                if not text or text.startswith("#"):
                    continue
                # The file closes with the Tcl loop that hands the array to the
                # power tool. It is skipped by brace depth, and a missing loop
                # means the file was cut short.
                if not text.startswith("foreach "):
                    raise InputError(f"{path}:{number}: unparsed line: {text[:100]}")
                trailer = True
            depth += text.count("{") - text.count("}")
            if depth < 0:
                raise InputError(f"{path}:{number}: unbalanced braces")
    if depth != 0:
        raise InputError(f"{path}: ends inside a braced block (truncated?)")
    if not trailer:
        raise InputError(f"{path}: no closing foreach loop (truncated?)")
    return activity


# ============================================================
# Structural netlist
# ============================================================

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\(\*.*?\*\)"
    r"|[()\[\]{}:;,.=#]"
    r"|\S",
    re.S,
)
COMMENT_PREFIXES = ("//", "/*", "(*")
NAME_START = re.compile(r"\\|[A-Za-z_]")


class Netlist:
    def __init__(self):
        self.top = None
        self.port_direction = {}
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = {}


def cell_base(cell):
    if cell.startswith(STANDARD_CELL_PREFIX):
        return re.sub(r"_\d+$", "", cell[len(STANDARD_CELL_PREFIX):])
    return cell


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8") as stream:
            self.text = stream.read()
        self.tokens = TOKEN.findall(self.text)
        if any(prefix in self.text for prefix in COMMENT_PREFIXES):
            self.tokens = [token for token in self.tokens if not token.startswith(COMMENT_PREFIXES)]
        # Empty tokens mark the end, so the parser can look a few ahead.
        self.tokens += [""] * 8
        self.position = 0
        self.buses = {}

    def error(self, message):
        # Token positions are only needed on failure, so they are found again here.
        wanted = min(self.position, len(self.tokens) - 9)
        count = -1
        line = "?"
        for match in TOKEN.finditer(self.text):
            if match.group().startswith(COMMENT_PREFIXES):
                continue
            count += 1
            if count == wanted:
                line = self.text.count("\n", 0, match.start()) + 1
                break
        raise InputError(f"{self.path}:{line}: {message}")

    def take(self):
        token = self.tokens[self.position]
        if not token:
            self.error("unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        if self.tokens[self.position] != wanted:
            self.error(f"expected '{wanted}', found '{self.tokens[self.position]}'")
        self.position += 1

    def identifier(self):
        token = self.tokens[self.position]
        if not NAME_START.match(token):
            self.error(f"expected a name, found '{token}'")
        self.position += 1
        return token[1:] if token[0] == "\\" else token

    def number(self):
        token = self.tokens[self.position]
        if not token.isdigit():
            self.error(f"expected a number, found '{token}'")
        self.position += 1
        return int(token)

    def range(self):
        self.expect("[")
        high = self.number()
        low = high
        if self.tokens[self.position] == ":":
            self.position += 1
            low = self.number()
        self.expect("]")
        return high, low

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.tokens[self.position]
        if token == "{":
            self.position += 1
            nets = []
            while True:
                nets.extend(self.expression())
                token = self.take()
                if token == "}":
                    return nets
                if token != ",":
                    self.position -= 1
                    self.error(f"expected ',' or '}}', found '{token}'")
        if token[:1].isdigit():
            self.position += 1
            width = int(token.split("'")[0]) if "'" in token else 32
            return [None] * width
        name = self.identifier()
        if self.tokens[self.position] == "[":
            return self.bits(name, *self.range())
        if name in self.buses:
            return self.bits(name, *self.buses[name])
        return [name]

    def declaration(self, netlist, direction):
        if self.tokens[self.position] in ("wire", "reg"):
            self.position += 1
        span = self.range() if self.tokens[self.position] == "[" else None
        while True:
            name = self.identifier()
            if span:
                self.buses[name] = span
            if direction:
                for bit in self.bits(name, *span) if span else [name]:
                    netlist.port_direction[bit] = direction
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.error(f"expected ',' or ';', found '{token}'")

    def instance(self, netlist, cell):
        tokens = self.tokens
        buses = self.buses
        if tokens[self.position] == "#":
            self.error(f"parameters on {cell} are not expected in a flat netlist")
        name = self.identifier()
        if name in netlist.cell:
            self.error(f"instance {name} appears twice")
        self.expect("(")
        pins = {}
        at = self.position
        if tokens[at] != ")":
            while True:
                if not tokens[at]:
                    self.position = at
                    self.error("unexpected end of file")
                if tokens[at] != "." or tokens[at + 2] != "(":
                    self.position = at
                    self.error(f"instance {name}: expected a named pin connection, found '{tokens[at]}'")
                pin = tokens[at + 1]
                if pin[0] == "\\":
                    pin = pin[1:]
                net = tokens[at + 3]
                # plain net name, the common case
                if tokens[at + 4] == ")" and NAME_START.match(net):
                    if net[0] == "\\":
                        net = net[1:]
                    if net in buses:
                        nets = self.bits(net, *buses[net])
                    else:
                        pins[pin] = net
                        nets = None
                    at += 5
                elif net == ")":
                    nets = []
                    at += 4
                else:
                    self.position = at + 3
                    nets = self.expression()
                    self.expect(")")
                    at = self.position
                if nets is not None:
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, bit in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = bit
                if tokens[at] == ",":
                    at += 1
                    continue
                break
        self.position = at
        self.expect(")")
        self.expect(";")
        netlist.cell[name] = cell
        netlist.pins[name] = pins

    def read(self):
        netlist = Netlist()
        self.expect("module")
        netlist.top = self.identifier()
        if self.tokens[self.position] == "(":
            while self.take() != ")":
                pass
        self.expect(";")
        while True:
            token = self.tokens[self.position]
            if token == "endmodule":
                self.position += 1
                break
            if token in ("input", "output", "inout"):
                self.position += 1
                self.declaration(netlist, token)
            elif token in ("wire", "tri", "supply0", "supply1"):
                self.position += 1
                self.declaration(netlist, None)
            elif token in ("assign", "module", "always", "initial", "reg", "parameter", "localparam"):
                self.error(f"'{token}' is not expected in a flat cell netlist")
            elif not token:
                self.error("no endmodule")
            else:
                cell = self.identifier()
                self.instance(netlist, cell)
        if self.tokens[self.position]:
            self.error("text after endmodule (only one flat module is read)")
        return netlist


def read_netlist(path):
    netlist = VerilogReader(path).read()

    for port, direction in netlist.port_direction.items():
        if direction in ("input", "inout"):
            netlist.driver[port] = (None, port)
        if direction in ("output", "inout"):
            netlist.loads[port].append((None, port))

    for name, pins in netlist.pins.items():
        cell = netlist.cell[name]
        sram = cell.startswith(SRAM_PREFIX)
        if not sram and not cell.startswith(STANDARD_CELL_PREFIX):
            raise InputError(f"{path}: {name} is a {cell}, neither a sky130_fd_sc_hd cell nor an SRAM macro")
        outputs = []
        for pin, net in pins.items():
            if net is None:
                continue
            if pin.startswith("dout") if sram else pin in CELL_OUTPUT_PINS:
                if net in netlist.driver:
                    other = netlist.driver[net][0] or "a port"
                    raise InputError(f"{path}: net {net} is driven by {other} and {name}")
                netlist.driver[net] = (name, pin)
                outputs.append(net)
            else:
                netlist.loads[net].append((name, pin))
        netlist.outputs[name] = outputs
    return netlist


# ============================================================
# Sign-off figures
# ============================================================

def read_report(path):
    try:
        with open(path, encoding="utf-8") as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no 'figures' object")
    missing = [key for key in REPORT_FIGURES
               if isinstance(figures.get(key), bool) or not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: figures missing or not numbers: {', '.join(missing)}")
    return {key: float(figures[key]) for key in REPORT_FIGURES}


# ============================================================
# Naming
# ============================================================

YOSYS_SUFFIX = re.compile(r"\$.*$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
INNER_INDEX = re.compile(r"\[\d+\]")
CLONE_SUFFIX = re.compile(r"_clone_\d+$")


def register_group(name):
    # Generate indices (lanes, rows) are folded as well, so that the twelve
    # canceller lanes count as one register rather than twelve small ones.
    return INNER_INDEX.sub("[*]", TRAILING_INDEX.sub("", YOSYS_SUFFIX.sub("", name)))


def unit_by_name(name):
    top = name.split(".", 1)[0]
    if top in UNIT_BY_TOP:
        return UNIT_BY_TOP[top]
    if top == "u_canceller":
        return "canceller lanes" if name.startswith("u_canceller.g_lane") else "canceller control"
    if top.startswith("u_") and top.endswith(("_reset", "_sync")):
        return SYNC_UNIT
    if RESET_TREE_NAME.match(top):
        return SYNC_UNIT
    return None


# ============================================================
# Analysis
# ============================================================

class Design:
    def __init__(self, rows, activity, netlist, figures, sram_figures, core_hz, paths):
        self.rows = rows
        self.activity = activity
        self.netlist = netlist
        self.figures = figures
        self.sram_figures = sram_figures
        self.core_hz = core_hz
        self.paths = paths
        self.logic = figures["power_mw"] - figures["macro_power_mw"]
        self.kind = {}
        self.unit = {}
        self.category = {}
        self.walk_target = {}
        self.clock_cells = set()
        self.clock_root = {}
        self.clock_gate = {}
        self.sinks = []
        self.physical = [0, 0.0, 0.0, 0.0, 0.0]
        self.sums = [0.0, 0.0, 0.0, 0.0, 0.0]

    def power(self, name):
        return self.rows[name][4] * 1e3

    # cell kinds and row matching

    def classify(self):
        paths = self.paths
        kinds = {}
        pinless = set()
        for cell in set(self.netlist.cell.values()) | {row[0] for row in self.rows.values()}:
            base = cell_base(cell)
            if cell.startswith(SRAM_PREFIX):
                kinds[cell] = "macro"
            elif not cell.startswith(STANDARD_CELL_PREFIX):
                raise InputError(f"cell {cell} is neither a sky130_fd_sc_hd cell nor an SRAM macro")
            elif PHYSICAL_BASE.match(base):
                kinds[cell] = "physical"
                if PINLESS_BASE.match(base):
                    pinless.add(cell)
            elif GATE_BASE.match(base):
                kinds[cell] = "gate"
            elif FLOP_BASE.match(base):
                kinds[cell] = "flop"
            elif LATCH_BASE.match(base):
                kinds[cell] = "latch"
            elif BUFFER_BASE.match(base):
                kinds[cell] = "inverter" if INVERTER_BASE.match(base) else "buffer"
            else:
                kinds[cell] = "logic"

        netlist_cell = self.netlist.cell
        kind_of = self.kind
        physical = self.physical
        sums = self.sums
        for name, row in self.rows.items():
            cell, internal, switching, leakage, total = row
            kind = kinds[cell]
            sums[0] += internal
            sums[1] += switching
            sums[2] += leakage
            if kind == "macro":
                sums[4] += total
            else:
                sums[3] += total
            if kind == "physical":
                physical[0] += 1
                physical[1] += internal
                physical[2] += switching
                physical[3] += leakage
                physical[4] += total
                # Fill and tap cells have no pins, so the netlist writer leaves them out.
                if cell in pinless and name not in netlist_cell:
                    continue
            known = netlist_cell.get(name)
            if known != cell:
                if known is None:
                    raise InputError(f"{paths.instances}: instance {name} ({cell}) is not in {paths.netlist}")
                raise InputError(f"instance {name} is {cell} in {paths.instances} but {known} in {paths.netlist}")
            kind_of[name] = kind
        for name, cell in netlist_cell.items():
            if name not in kind_of:
                raise InputError(f"instance {name} ({cell}) of {paths.netlist} has no row in {paths.instances}")
        physical[1:] = [value * 1e3 for value in physical[1:]]
        sums[:] = [value * 1e3 for value in sums]

    def pin_activity(self, name, pin, what):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise InputError(f"no activity for {what} pin {key}")
        return self.activity[key]

    def check_activity(self):
        for name, kind in self.kind.items():
            pins = self.netlist.pins[name]
            if kind in ("flop", "latch"):
                for pin in REGISTER_CLOCK_PINS:
                    if pins.get(pin) is not None:
                        self.pin_activity(name, pin, "clock")
                for pin in REGISTER_ENABLE_PINS:
                    if pins.get(pin) is not None:
                        self.pin_activity(name, pin, "enable")
            elif kind == "gate":
                self.pin_activity(name, "CLK", "clock")
                self.pin_activity(name, "GATE", "enable")

    def check_totals(self):
        figures = self.figures
        internal, switching, leakage, logic, macro_rows = self.sums
        configured = 0.0
        for name, kind in self.kind.items():
            if kind == "macro":
                cell = self.rows[name][0]
                if cell not in self.sram_figures:
                    raise InputError(f"SRAM {name} is a {cell}, which has no configured figure")
                configured += self.sram_figures[cell]
        checks = (
            ("rows outside the SRAMs", logic, "power_mw - macro_power_mw", self.logic),
            ("internal power of every row", internal, "internal_power_mw", figures["internal_power_mw"]),
            ("switching power of every row", switching, "switching_power_mw", figures["switching_power_mw"]),
            ("leakage power of every row", leakage, "leakage_power_mw", figures["leakage_power_mw"]),
            ("SRAM rows and configured figures", macro_rows + configured, "macro_power_mw", figures["macro_power_mw"]),
        )
        for what, found, key, expected in checks:
            if abs(found - expected) > TOLERANCE * abs(expected) + 1e-9:
                raise InputError(
                    f"{what} in {self.paths.instances} give {found:.4f} mW, but {key} "
                    f"in {self.paths.report} is {expected:.4f} mW (over 1% apart)"
                )

    # clock network

    def trace_clocks(self):
        netlist = self.netlist
        source = {}

        def resolve(start):
            chain = []
            seen = set()
            net = start
            while True:
                if net is None:
                    result = (None, None)
                    break
                if net in source:
                    result = source[net]
                    break
                if net in seen:
                    raise InputError(f"clock net {net} lies on a loop of buffers")
                seen.add(net)
                driver = netlist.driver.get(net)
                name, pin = driver if driver else (None, None)
                kind = self.kind.get(name)
                if kind in ("buffer", "inverter"):
                    chain.append((net, name, False))
                    net = netlist.pins[name].get("A")
                elif kind == "gate" and pin == "GCLK":
                    chain.append((net, name, True))
                    net = netlist.pins[name].get("CLK")
                else:
                    port = pin if driver and name is None and pin in CLOCK_PORTS else None
                    result = (port, None)
                    source[net] = result
                    break
            root, gate = result
            for chained_net, name, is_gate in reversed(chain):
                if is_gate:
                    gate = name
                source[chained_net] = (root, gate)
                if root:
                    self.clock_cells.add(name)
            return root, gate

        for name, kind in self.kind.items():
            pins = netlist.pins[name]
            if kind in ("flop", "latch"):
                clock_pins = [pin for pin in REGISTER_CLOCK_PINS if pin in pins]
            elif kind == "gate":
                clock_pins = ["CLK"]
            elif kind == "macro":
                clock_pins = [pin for pin in MACRO_CLOCK_PINS if pin in pins]
            else:
                continue
            for pin in clock_pins:
                root, gate = resolve(pins.get(pin))
                self.sinks.append((name, pin, root, gate))
                if kind != "gate":
                    self.clock_root[name] = root
                    self.clock_gate[name] = gate

    # unit placement

    def walk(self, start):
        netlist = self.netlist
        kinds = self.kind
        seen = {start}
        queue = collections.deque([start])
        port = False
        while queue:
            name = queue.popleft()
            for net in netlist.outputs[name]:
                for load, _ in netlist.loads.get(net, ()):
                    if load is None:
                        port = True
                        continue
                    if load in seen:
                        continue
                    seen.add(load)
                    kind = kinds[load]
                    if kind in REGISTER_KINDS:
                        return load
                    if kind != "physical":
                        queue.append(load)
        return "port" if port else None

    def place(self):
        for name, kind in self.kind.items():
            if kind == "physical":
                self.unit[name] = PHYSICAL_UNIT
                self.category[name] = "physical"
                continue
            if kind == "macro":
                self.unit[name] = unit_by_name(name) or OTHER_UNIT
                self.category[name] = "macro"
                continue
            if name in self.clock_cells:
                self.category[name] = "clock network"
            elif kind in ("flop", "latch"):
                self.category[name] = "sequential"
            else:
                self.category[name] = "combinational"
            unit = unit_by_name(name)
            if unit is None and name in self.clock_cells:
                unit = CLOCK_UNIT
            if unit is None and SCAN_NAME.match(name):
                unit = SCAN_UNIT
            if unit is None and PORT_BUFFER_NAME.match(name):
                unit = PORT_UNIT
            if unit is None and kind in REGISTER_KINDS:
                unit = OTHER_UNIT
            self.unit[name] = unit

        for name in self.kind:
            if self.unit[name] is not None:
                continue
            target = self.walk(name)
            self.walk_target[name] = target
            if target is None:
                self.unit[name] = OTHER_UNIT
            elif target == "port":
                self.unit[name] = PORT_UNIT
            else:
                self.unit[name] = self.unit[target]

    def analyse(self):
        self.classify()
        self.check_totals()
        self.check_activity()
        self.trace_clocks()
        self.place()

    # net helpers

    def enable_source(self, net):
        inverted = False
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] is None or self.kind[driver[0]] not in ("buffer", "inverter"):
                return net, inverted
            if self.kind[driver[0]] == "inverter":
                inverted = not inverted
            net = self.netlist.pins[driver[0]].get("A")
        return net, inverted

    def real_driver(self, net):
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] is None or self.kind[driver[0]] not in ("buffer", "inverter"):
                return driver
            net = self.netlist.pins[driver[0]].get("A")
        return None

    def buffered_copies(self, net):
        nets = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            for load, _ in self.netlist.loads.get(current, ()):
                if load is not None and self.kind[load] in ("buffer", "inverter"):
                    for output in self.netlist.outputs[load]:
                        if output not in nets:
                            nets.add(output)
                            queue.append(output)
        return nets

    def input_nets(self, name):
        outputs = self.netlist.outputs[name]
        return {net for net in self.netlist.pins[name].values() if net is not None and net not in outputs}

    def logic_driver(self, net):
        driver = self.real_driver(net) if net is not None else None
        if driver and driver[0] is not None and self.kind[driver[0]] == "logic":
            return driver[0]
        return None

    def feedback(self, name, output):
        # Synthesis often splits an enable mux into two cells (nand2 of Q and
        # the enable into an o21ai), so a second level is searched as well.
        pins = self.netlist.pins[name]
        first = self.logic_driver(pins.get("D"))
        if first is None or pins.get(output) is None:
            return None, []
        own = self.buffered_copies(pins[output])
        inputs = self.input_nets(first)
        if inputs & own:
            return "mux", [first]
        for net in sorted(inputs):
            second = self.logic_driver(net)
            if second is not None and self.input_nets(second) & own:
                return "2-level", [first, second]
        return None, []


# ============================================================
# Tables
# ============================================================

class Table:
    def __init__(self, key, title, header, numeric=None, limit=None):
        self.key = key
        self.title = title
        self.header = header
        self.numeric = numeric if numeric is not None else [False] + [True] * (len(header) - 1)
        self.limit = limit
        self.body = []
        self.footer = []

    def add(self, *cells):
        self.body.append([cell if isinstance(cell, str) else format_number(cell) for cell in cells])

    def total(self, *cells):
        self.footer.append([cell if isinstance(cell, str) else format_number(cell) for cell in cells])

    def text(self):
        body = self.body
        if self.limit is not None and len(body) > self.limit:
            hidden = len(body) - self.limit
            body = body[:self.limit] + [[f"({hidden} more, all listed with --tsv)"] + [""] * (len(self.header) - 1)]
        shown = [self.header] + body + self.footer
        widths = [max(len(row[column]) for row in shown) for column in range(len(self.header))]
        rule = "  ".join("-" * width for width in widths)

        def line(cells):
            parts = [cell.rjust(width) if numeric else cell.ljust(width)
                     for cell, width, numeric in zip(cells, widths, self.numeric)]
            return "  ".join(parts).rstrip()

        lines = [self.title, line(self.header), rule] + [line(row) for row in body]
        if self.footer:
            lines += [rule] + [line(row) for row in self.footer]
        return "\n".join(lines)

    def write_tsv(self, directory, index):
        path = os.path.join(directory, f"{index:02d}_{self.key}.tsv")
        with open(path, "w", encoding="utf-8") as stream:
            for row in [self.header] + self.body + self.footer:
                stream.write("\t".join(cell.strip() for cell in row) + "\n")


def format_number(value, digits=3):
    if isinstance(value, int):
        return str(value)
    # Adding zero after rounding turns -0.0 into 0.0.
    return f"{round(value, digits) + 0.0:.{digits}f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def percent(part, whole, digits=1):
    return format_number(100.0 * part / whole, digits) if whole else "-"


def totals_tables(design):
    figures = design.figures
    macros = [name for name, kind in design.kind.items() if kind == "macro"]
    configured = sum(design.sram_figures[design.rows[name][0]] for name in macros)
    liberty = sum(design.power(name) for name in macros)
    logic_rows = design.physical[4] + sum(
        design.power(name) for name, kind in design.kind.items() if kind not in ("macro", "physical"))

    totals = Table("totals", "Totals from report.json and the instance rows",
                   ["figure", "mW", "source"], [False, True, False])
    totals.add("power_mw", figures["power_mw"], "report.json")
    totals.add("macro_power_mw", figures["macro_power_mw"], "report.json")
    totals.add("  SRAM configured figures", configured, f"{len(macros)} macros at the per-macro options")
    totals.add("  SRAM Liberty rows", liberty, "instance rows of the SRAMs (typical view)")
    totals.add("P_logic", design.logic, "power_mw - macro_power_mw")
    totals.add("  rows outside the SRAMs", logic_rows,
               f"{percent(logic_rows - design.logic, design.logic, 3)} % from P_logic")

    by_cell = collections.defaultdict(list)
    for name in macros:
        by_cell[design.rows[name][0]].append(name)
    srams = Table("srams", "SRAM power per macro type (mW)",
                  ["macro", "count", "configured each", "configured", "Liberty rows", "total"])
    for cell in sorted(by_cell):
        names = by_cell[cell]
        rows = sum(design.power(name) for name in names)
        each = design.sram_figures[cell]
        srams.add(cell, len(names), each, each * len(names), rows, each * len(names) + rows)
    srams.total("all", len(macros), "", configured, liberty, configured + liberty)
    return [totals, srams]


def unit_tables(design):
    figures = design.figures
    by_class = collections.defaultdict(float)
    by_part = collections.defaultdict(float)
    counts = collections.Counter()
    for name, category in design.category.items():
        if category in ("macro", "physical"):
            continue
        unit = design.unit[name]
        row = design.rows[name]
        by_class[unit, category] += row[4] * 1e3
        for index in range(1, 4):
            by_part[unit, index] += row[index] * 1e3
        counts[unit] += 1
    counts[PHYSICAL_UNIT] = design.physical[0]
    by_class[PHYSICAL_UNIT, "combinational"] = design.physical[4]
    for index in range(1, 4):
        by_part[PHYSICAL_UNIT, index] = design.physical[index]

    classes = Table("units", "P_logic by unit and class (mW); physical cells are counted as combinational",
                    ["unit", "cells", *CLASSES, "total", "% P_logic"])
    for unit in UNIT_ORDER:
        values = [by_class[unit, category] for category in CLASSES]
        classes.add(unit, counts[unit], *values, sum(values), percent(sum(values), design.logic))
    sums = [sum(by_class[unit, category] for unit in UNIT_ORDER) for category in CLASSES]
    classes.total("all", sum(counts.values()), *sums, sum(sums), percent(sum(sums), design.logic))

    parts = Table("components", "P_logic by unit and power component",
                  ["unit", "internal mW", "switching mW", "leakage uW", "total mW"])
    for unit in UNIT_ORDER:
        values = [by_part[unit, index] for index in range(1, 4)]
        parts.add(unit, values[0], values[1], values[2] * 1e3, sum(values))
    part_sums = [sum(by_part[unit, index] for unit in UNIT_ORDER) for index in range(1, 4)]
    parts.total("all", part_sums[0], part_sums[1], part_sums[2] * 1e3, sum(part_sums))

    compare = Table("classes", "Class totals beside report.json (the two may define the classes differently)",
                    ["class", "this report mW", "report.json mW", "difference mW"])
    for category, value, key in zip(CLASSES, sums, CLASS_FIGURES):
        compare.add(category, value, figures[key], value - figures[key])
    reference = sum(figures[key] for key in CLASS_FIGURES)
    compare.total("all", sum(sums), reference, sum(sums) - reference)
    return [classes, parts, compare]


def gating_tables(design):
    netlist = design.netlist
    by_root = collections.Counter()
    behind = collections.defaultdict(list)
    for name, pin, root, gate in design.sinks:
        kind = design.kind[name]
        if kind == "gate":
            continue
        key = (root or "none", {"flop": "flop", "latch": "latch", "macro": "SRAM"}[kind])
        by_root[key + ("pins",)] += 1
        if gate:
            by_root[key + ("gated",)] += 1
            if kind == "flop":
                behind[gate].append(name)

    pins = Table("clock_pins", "Register clock pins by clock, and how many sit behind a clock gate "
                 "(clock 'none' means tied, not reached from a clock port)",
                 ["clock", "register", "pins", "gated", "ungated", "% gated"])
    for clock in (*CLOCK_PORTS, "none"):
        for register in ("flop", "latch", "SRAM"):
            count = by_root[clock, register, "pins"]
            if count:
                gated = by_root[clock, register, "gated"]
                pins.add(clock, register, count, gated, count - gated, percent(gated, count))
    for register in ("flop", "latch", "SRAM"):
        count = sum(by_root[clock, register, "pins"] for clock in (*CLOCK_PORTS, "none"))
        gated = sum(by_root[clock, register, "gated"] for clock in (*CLOCK_PORTS, "none"))
        if count:
            pins.total("all", register, count, gated, count - gated, percent(gated, count))

    # A group is one gate and its clones. Repair buffers split the GATE net,
    # so the clones are matched on the net ahead of those buffers.
    groups = collections.defaultdict(list)
    for name, kind in design.kind.items():
        if kind == "gate":
            enable = design.enable_source(netlist.pins[name].get("GATE"))
            groups[CLONE_SUFFIX.sub("", name), enable].append(name)

    gates = Table("clock_gates", "Clock gate groups (a gate and its clones on one enable), by flops behind them",
                  ["gate", "cells", "GATE nets", "flops", "GATE duty %", "flops mW", "gates mW"])
    records = []
    for (base, _), names in groups.items():
        flops = [flop for gate in names for flop in behind.get(gate, ())]
        duties = [design.pin_activity(gate, "GATE", "enable")[1] for gate in names]
        nets = {netlist.pins[gate].get("GATE") for gate in names}
        flop_power = sum(design.power(flop) for flop in flops)
        gate_power = sum(design.power(gate) for gate in names)
        records.append((len(flops), base, len(names), len(nets), sum(duties) / len(duties), flop_power, gate_power))
    records.sort(key=lambda record: (-record[0], natural(record[1])))
    for count, base, cells, nets, duty, flop_power, gate_power in records:
        gates.add(base, cells, nets, count, f"{100.0 * duty:.1f}", flop_power, gate_power)
    gates.total(f"all ({len(records)} groups)", sum(record[2] for record in records), "",
                sum(record[0] for record in records), "",
                sum(record[5] for record in records), sum(record[6] for record in records))
    return [pins, gates]


def idle_flop_tables(design, top):
    threshold = design.core_hz / 8.0
    groups = collections.defaultdict(lambda: {"flops": 0, "share": 0.0, "mux": 0, "2-level": 0,
                                              "power": 0.0, "feedback": 0.0})
    counted = set()
    for name, kind in design.kind.items():
        if kind != "flop" or design.clock_root.get(name) != "core_clk" or design.clock_gate.get(name):
            continue
        output = "Q" if "Q" in design.netlist.pins[name] else "Q_N"
        rate = design.pin_activity(name, output, "output")[0]
        if rate >= threshold:
            continue
        group = groups[register_group(name)]
        group["flops"] += 1
        group["share"] += rate / design.core_hz
        group["power"] += design.power(name)
        shape, cells = design.feedback(name, output)
        if shape:
            group[shape] += 1
        for cell in cells:
            if cell not in counted:
                counted.add(cell)
                group["feedback"] += design.power(cell)

    def describe(count, flops):
        if count == flops:
            return "yes"
        return f"{count} of {flops}" if count else "no"

    table = Table("idle_flops",
                  f"Ungated core_clk flops whose Q toggles in under 1 of 8 cycles "
                  f"(Q below {threshold:.3g} transitions/s), by register",
                  ["register", "flops", "Q toggle %", "enable mux", "2-level", "flops mW", "feedback mW"], limit=top)
    for group, entry in sorted(groups.items(), key=lambda item: (-item[1]["power"], natural(item[0]))):
        table.add(group, entry["flops"], f"{100.0 * entry['share'] / entry['flops']:.2f}",
                  describe(entry["mux"], entry["flops"]), entry["2-level"], entry["power"], entry["feedback"])
    flops = sum(entry["flops"] for entry in groups.values())
    share = sum(entry["share"] for entry in groups.values())
    muxes = sum(entry["mux"] for entry in groups.values())
    levels = sum(entry["2-level"] for entry in groups.values())
    power = sum(entry["power"] for entry in groups.values())
    feedback = sum(entry["feedback"] for entry in groups.values())
    table.total(f"all ({len(groups)} registers)", flops, f"{100.0 * share / max(flops, 1):.2f}",
                describe(muxes, flops), levels, power, feedback)
    table.total("% of P_logic", "", "", "", "", percent(power, design.logic), percent(feedback, design.logic))
    table.total("flops and feedback cells", "", "", "", "", power + feedback,
                f"{percent(power + feedback, design.logic)} %")
    return [table]


def cause_tables(design, top):
    own = collections.defaultdict(float)
    attributed = collections.defaultdict(float)
    for name, kind in design.kind.items():
        if kind in ("flop", "latch"):
            own[register_group(name)] += design.power(name)
    for name, target in design.walk_target.items():
        if target not in (None, "port"):
            attributed[register_group(target)] += design.power(name)
    totals = {group: own[group] + attributed[group] for group in set(own) | set(attributed)}
    ordered = sorted(totals, key=lambda group: (-totals[group], group))[:top]
    table = Table("causes", f"Largest {len(ordered)} registers: own power plus the logic the forward walk gives them",
                  ["register", "own mW", "logic mW", "total mW", "% P_logic"])
    for group in ordered:
        table.add(group, own[group], attributed[group], totals[group], percent(totals[group], design.logic))
    shown = sum(totals[group] for group in ordered)
    table.total(f"top {len(ordered)}", sum(own[group] for group in ordered),
                sum(attributed[group] for group in ordered), shown, percent(shown, design.logic))
    return [table]


# ============================================================
# Command line
# ============================================================

def main():
    parser = argparse.ArgumentParser(description="Break the sign-off logic power down by unit, class and cause.")
    parser.add_argument("--instances", required=True, help="instances.tsv of the power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the power check")
    parser.add_argument("--netlist", required=True, help="flat final netlist")
    parser.add_argument("--report", required=True, help="report.json of the sign-off command")
    parser.add_argument("--top", type=int, default=15, help="rows of the register tables (default 15)")
    parser.add_argument("--tsv", help="directory for one TSV file per table")
    parser.add_argument("--core-mhz", type=float, default=80.0, help="core_clk frequency (default 80)")
    parser.add_argument("--sram-32x512-mw", type=float, default=4.0, help="added to each 32x512 SRAM")
    parser.add_argument("--sram-32x256-mw", type=float, default=4.0, help="added to each 32x256 SRAM")
    parser.add_argument("--sram-8x1024-mw", type=float, default=2.0, help="added to each 8x1024 SRAM")
    args = parser.parse_args()

    # The design is held in millions of small objects without cycles, and the
    # collector would scan them over and over while they are read.
    gc.disable()

    if args.top < 1:
        fail("--top must be at least 1")
    if args.core_mhz <= 0:
        fail("--core-mhz must be positive")

    sram_figures = {
        "sky130_sram_2kbyte_1rw1r_32x512_8": args.sram_32x512_mw,
        "sky130_sram_1kbyte_1rw1r_32x256_8": args.sram_32x256_mw,
        "sky130_sram_1kbyte_1rw1r_8x1024_8": args.sram_8x1024_mw,
    }

    try:
        rows = read_instances(args.instances)
        activity = read_activity(args.activity)
        netlist = read_netlist(args.netlist)
        figures = read_report(args.report)
        design = Design(rows, activity, netlist, figures, sram_figures, args.core_mhz * 1e6, args)
        design.analyse()
        tables = (totals_tables(design) + unit_tables(design) + gating_tables(design)
                  + idle_flop_tables(design, args.top) + cause_tables(design, args.top))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read input: {error}")
    except InputError as error:
        fail(str(error))

    print("\n\n".join(table.text() for table in tables))

    if args.tsv:
        try:
            os.makedirs(args.tsv, exist_ok=True)
            for index, table in enumerate(tables, 1):
                table.write_tsv(args.tsv, index)
        except OSError as error:
            fail(f"cannot write TSV files: {error}")


if __name__ == "__main__":
    main()
