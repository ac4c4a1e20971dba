#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
CLOCK_OUTPUTS = {"dac_clk"}                # the forwarded core clock
MACRO_CLOCK = re.compile(r"CLK")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
PAD_RING = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
DRIVE = re.compile(r"^(sg13g2_[a-z0-9]+?)_(\d+)$")
NO_RESIZE = {"sg13g2_fill", "sg13g2_decap"}
# A scan flop has the drive of the plain flop that synthesis chose.
SCAN_EQUIVALENT = {"sg13g2_sdfrbpq": "sg13g2_dfrbpq", "sg13g2_sdfrbp": "sg13g2_dfrbp"}
INSTANCE_LINE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+\\?(\S+)\s*\(")
YOSYS_TYPE = re.compile(r"\$_([A-Z]+)_([A-Z0-9]+)_")
ENABLE_TYPES = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}
SYNC_RESET_TYPES = {"SDFF", "SDFFE", "SDFFCE"}
RTL_REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                 "$dffsr", "$dffsre", "$dlatch", "$adlatch"}

METHOD = """METHOD

Power is OpenSTA's instance power at the typical corner (1.20 V, 25 C) on
sign-off's parasitics, port loads and libraries. The peak window uses
sign-off's own activity, and its total must agree with sign-off's power_mw
within 1%.

The clock network is every cell in the fan-in of a register, latch or SRAM
clock pin and of the dac_clk pad, traced back through all inputs except a
clock gate's enable and a clock mux's select, with the tree's dummy loads and
dangling leaf buffers. Its row adds the clock-pin internal power of every
register. That part is each register's internal power in a second
evaluation in which every register pin except the clock holds zero activity
at its own duty. The rest of the registers' power is the sequential row.

A cell whose name, or for a register the name of its Q net, begins with
u_core.<instance> belongs to that instance. Every other cell belongs to the
unit of the endpoints (registers, SRAMs, clock network cells) that its output
reaches through the fewest cells. Cells whose nearest endpoints lie in two
or more units are in the shared row, and cells that reach only an output pad
are in the port logic row.

Register kinds come from the yosys cell type kept in each flop's name
($_DFFE_PN0P_ and so on). The RTL's own registers are listed from yosys
(read_slang, proc, memory, opt, opt_dff), and the netlist's flops are matched
to them by name. An enable flop counts as idle when its Q does not
toggle in the window. This overstates what a clock gate can stop, because a
register that loads its own value again also looks idle, and a gate saves
only the clock pins of the idle flops (idle_clock_pins_mw) and part of the
leaf tree. Unheld registers have neither a reset nor a load enable and reach
their idle value only by being clocked.

Downsizing replaces each listed cell by the smallest drive of the same
function with replace_cell and sums the power again with the same activity
and wire parasitics. It ignores timing and the slews of the new cells.

A multiplier's cone is the set of cells in the fan-in of its product
register's D pins, back to registers, SRAM outputs and ports, so it includes
the adder or shift that feeds the register. The depth unit's pm and gain
registers each hold both lanes under one name.

The CW window comes from the bench's SAIF. Verilator writes each net once,
under one of its names, so every entry is mapped to its net through the
layout's connectivity, and every pin of the net takes its density and duty.
"""

# Product registers of every multiplier, as named in the flat netlist
MULTIPLIERS = [
    ("interpolator", "polyphase_interp.sv", r"^u_core\.u_interp\.g_lane\[\d+\]\.g_tap\[\d+\]\.product\["),
    ("log interpolation", "log_interp.sv", r"^u_core\.u_log[01]\.slope_step\["),
    ("phase to amplitude", "phase_to_amp.sv", r"^u_core\.u_p2a[01]\.interpolated\["),
    ("depth", "mod_depth.sv", r"^u_core\.u_depth\.(g_lane\[\d+\]\.fm_(low|high)|pm\[\d+\]|gain\[\d+\])\["),
    ("output stage", "output_stage.sv", r"^u_core\.u_output\.g_lane\[\d+\]\.(scaled|modulated)\["),
]

# Pins that must take their activity from the window, as a share of all pins
MIN_ANNOTATED = 0.99
# Agreement with sign-off's power_mw in its own window
MAX_DEVIATION = 0.01


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return watts * 1e3


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")


def format_table(header, rows):
    cells = [[str(field) for field in header]] + [[str(field) for field in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        fields = [row[0].ljust(widths[0])] + [row[i].rjust(widths[i]) for i in range(1, len(row))]
        lines.append("  ".join(fields).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise BreakdownError(f"missing or empty file {path}")


# NETLISTS

def read_masters(path):
    require(path)
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match:
                masters[plain(match.group(2))] = match.group(1)
    if not masters:
        raise BreakdownError(f"no cell instance found in {path}")
    return masters


def read_library(path):
    require(path)
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                names.add(match.group(1))
    return names


def family(master):
    match = DRIVE.match(master)
    if not match or match.group(1) in NO_RESIZE:
        return None, None
    return match.group(1), int(match.group(2))


def resize(arguments):
    final = read_masters(arguments.final)
    synthesized = read_masters(arguments.synthesized)
    library = read_library(arguments.liberty)
    smallest = {}
    for name in library:
        base, drive = family(name)
        if base and (base not in smallest or drive < smallest[base][1]):
            smallest[base] = (name, drive)
    rows = []
    counts = collections.Counter()
    for name in sorted(final):
        master = final[name]
        base, drive = family(master)
        if not base or base not in smallest:
            continue
        least = smallest[base][0]
        upsized = 0
        origin = synthesized.get(name, "")
        if not origin:
            counts["absent"] += 1
        else:
            origin_base, origin_drive = family(origin)
            if SCAN_EQUIVALENT.get(origin_base, origin_base) != SCAN_EQUIVALENT.get(base, base):
                counts["other function"] += 1
            else:
                counts["compared"] += 1
                if drive > origin_drive:
                    upsized = 1
                    counts["upsized"] += 1
        every = int(drive > smallest[base][1])
        rows.append((name, master, origin, least, upsized if least != master else 0, every))
    write_tsv(arguments.output, ["instance", "master", "synthesized", "smallest", "upsized", "every"], rows)
    added = sorted(set(final) - set(synthesized))
    write_tsv(arguments.output + ".added", ["instance", "master"], [(name, final[name]) for name in added])
    summary = ", ".join(f"{key} {counts[key]}" for key in ("compared", "upsized", "other function", "absent"))
    with open(arguments.output + ".summary", "w") as handle:
        handle.write(summary + "\n")
    print("resize: " + summary)
    if counts["compared"] == 0:
        raise BreakdownError(f"no instance of {arguments.final} matches {arguments.synthesized} by name and function")


# REGISTERS OF THE RTL

def rtl_registers(arguments):
    with open(arguments.design) as handle:
        folder = os.path.dirname(os.path.abspath(arguments.design))
        files = [os.path.join(folder, path) for path in json.load(handle)["files"]]
    script = " ".join(f"read_liberty -lib {path};" for path in arguments.liberty)
    script += (f" read_slang {' '.join(files)} --top {arguments.top}; hierarchy -top {arguments.top}; proc;"
               f" memory; opt; opt_dff; opt_clean; write_json {arguments.output}.json")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise BreakdownError("yosys failed: " + (result.stdout + result.stderr).strip().splitlines()[-1])
    with open(arguments.output + ".json") as handle:
        module = json.load(handle)["modules"][arguments.top]

    # read_slang flattens the design, so a register's bits carry the names of
    # every port they pass through. The name kept is the one inside an
    # instance of the module whose file holds the register.
    instance_of = collections.defaultdict(set)
    pattern = re.compile(r"^\s*([a-z_0-9]+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
    for path in files:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                instance_of[match.group(2)].add(match.group(1))
    names = collections.defaultdict(set)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].add(plain(name))
    rows = []
    for cell in module["cells"].values():
        if cell["type"] not in RTL_REGISTERS:
            continue
        bits = cell["connections"]["Q"]
        source = os.path.splitext(os.path.basename(cell["attributes"].get("src", "").split(":")[0]))[0]
        candidates = set.union(set(), *(names[bit] for bit in bits if bit in names))

        def inside(name):
            scopes = [part for part in name.split(".")[:-1] if part.startswith("u_")]
            return bool(scopes) and source in instance_of.get(scopes[-1], ())

        ranked = sorted(candidates, key=lambda name: (not inside(name), -name.count("."), len(name)))
        rows.append((re.sub(r"\[\d+\]$", "", ranked[0]) if ranked else "unnamed", cell["type"], len(bits)))
    merged = collections.Counter()
    for name, kind, width in rows:
        merged[(name, kind)] += width
    rows = [(name, kind, width) for (name, kind), width in merged.items()]
    if not rows:
        raise BreakdownError(f"yosys found no register in {arguments.design}")
    write_tsv(arguments.output, ["register", "type", "bits"], sorted(rows))


# CONNECTIVITY

class Netlist:
    def __init__(self, path):
        require(path)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.pin_net = {}
        self.port_net = {}
        self.terminals = collections.defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                net = plain(fields[0])
                for term in fields[1:]:
                    inst, pin, direction = term.rsplit("/", 2)
                    inst = plain(inst)
                    self.terminals[net].append((inst, pin))
                    if inst == "PORT":
                        self.port_net[plain(pin)] = net
                        if direction == "INPUT":
                            self.driver[net] = ("PORT", plain(pin))
                        else:
                            self.sinks[net].append(("PORT", plain(pin)))
                        continue
                    self.pin_net[(inst, pin)] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                        self.outputs[inst].append(net)
                    elif direction == "INPUT":
                        self.sinks[net].append((inst, pin))
                        self.inputs[inst].append((pin, net))
        if not self.pin_net:
            raise BreakdownError(f"no connection read from {path}")


# WINDOW ACTIVITY FROM THE BENCH

def bench_window(log_path, partial=False):
    require(log_path)
    figures = {}
    passed = False
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) ([-0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
    with open(log_path) as handle:
        errors = [line.strip() for line in handle if line.startswith("ERROR") or line.startswith("%Error")]
    if errors:
        raise BreakdownError(f"{log_path}: {errors[0]}")
    if not passed and not partial:
        raise BreakdownError(f"{log_path} has no BENCH PASS")
    for key in ("window_start_ns", "window_end_ns"):
        if key not in figures:
            raise BreakdownError(f"{log_path} gives no {key}")
    start, end = figures["window_start_ns"], figures["window_end_ns"]
    if not 0 <= start < end:
        raise BreakdownError(f"window from {start} to {end} ns is empty")
    return start, end


def saif_activity(arguments):
    start, end = bench_window(arguments.log, arguments.partial)
    netlist = Netlist(arguments.nets)
    require(arguments.saif)
    scale = None
    duration = None
    stack = []
    activity = {}
    conflicts = 0
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    with open(arguments.saif) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
                if not match:
                    raise BreakdownError(f"unparsed line in {arguments.saif}: {text}")
                scale = int(match.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[match.group(2)]
            elif text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(plain(text.split(None, 1)[1]))
            elif text == "(NET":
                stack.append("NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(") and stack and stack[-1] == "NET":
                match = entry.match(line)
                if not match:
                    raise BreakdownError(f"unparsed line in {arguments.saif}: {text}")
                scopes = stack[:-1]
                if scopes[:len(arguments.scope)] != arguments.scope:
                    continue
                depth = len(scopes) - len(arguments.scope)
                name = plain(match.group(1))
                if depth == 0:
                    net = netlist.port_net.get(name, name)
                elif depth == 1:
                    net = netlist.pin_net.get((scopes[-1], name))
                else:
                    net = None
                if net is None or (net not in netlist.driver and net not in netlist.sinks):
                    continue
                value = (int(match.group(4)), int(match.group(3)))
                if net in activity and activity[net] != value:
                    conflicts += 1
                activity[net] = value
    if scale is None or duration is None:
        raise BreakdownError(f"{arguments.saif} has no TIMESCALE or DURATION")
    # Verilator 5.046 counts DURATION and T0 from time zero, not from $dumpvars.
    # T1 and TC start at $dumpvars, so the window's own length divides them.
    window = (end - start) * 1e-9
    run_end = duration * scale
    if abs(run_end - end * 1e-9) > 1e-9:
        raise BreakdownError(f"the SAIF ends at {run_end * 1e9:.1f} ns, the window at {end:.1f} ns")
    nets = set(netlist.driver) | set(netlist.sinks)
    missing = len(nets - set(activity))
    print(f"saif: window {start:.1f} to {end:.1f} ns, {len(activity)} of {len(nets)} nets annotated, "
          f"{conflicts} conflicting aliases")
    if conflicts:
        raise BreakdownError(f"{conflicts} nets have aliases with different activity")
    if missing > (1 - MIN_ANNOTATED) * len(nets):
        raise BreakdownError(f"{missing} of {len(nets)} nets have no activity in {arguments.saif}")
    rows = []
    for net in sorted(activity):
        toggles, high = activity[net]
        rows.append((net, f"{toggles / window:.6g}", f"{min(1.0, high * scale / window):.6g}"))
    write_tsv(arguments.output, ["net", "density", "duty"], rows)


# ONE WINDOW OF THE TIMER

class Window:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        log = os.path.join(folder, "power.log")
        require(log)
        self.total = None
        self.downsized = {}
        self.origins = {}
        finished = False
        with open(log) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "TOTAL_W":
                    self.total = float(fields[1])
                elif fields[0] == "DOWNSIZED":
                    self.downsized[fields[1]] = (int(fields[2]), float(fields[3]), int(fields[4]))
                elif fields[0] == "ORIGIN":
                    self.origins[fields[1]] = int(fields[2])
                elif line.strip() == "POWER BREAKDOWN FINISHED":
                    finished = True
                elif fields[0].startswith("Error") or line.startswith("[ERROR"):
                    raise BreakdownError(f"{log}: {line.strip()}")
        if not finished or self.total is None:
            raise BreakdownError(f"{log} did not run to its end")
        pins = sum(self.origins.values())
        annotated = self.origins.get("user", 0)
        if pins == 0 or annotated < MIN_ANNOTATED * pins:
            raise BreakdownError(f"window {name}: {pins - annotated} of {pins} pins have no activity from the window")
        self.power = {}
        self.info = {}
        path = os.path.join(folder, "instances.tsv")
        require(path)
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for number, line in enumerate(handle, 2):
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                if len(fields) != len(header):
                    raise BreakdownError(f"{path} line {number} is short")
                try:
                    self.power[fields["instance"]] = [float(fields["internal_w"]), float(fields["switching_w"]),
                                                      float(fields["leakage_w"])]
                    density = float(fields["q_density"]) if fields["q_density"] else None
                except ValueError:
                    raise BreakdownError(f"{path} line {number} has a field that is not a number")
                self.info[fields["instance"]] = (fields["master"], float(fields["area_um2"]),
                                                 fields["register"] == "1", density)
        summed = sum(sum(value) for value in self.power.values())
        if abs(summed - self.total) > 1e-6 * self.total:
            raise BreakdownError(f"{path} sums to {summed} W, the timer to {self.total} W")
        self.clock_pin = {}
        path = os.path.join(folder, "clock_pins.tsv")
        require(path)
        with open(path) as handle:
            handle.readline()
            for line in handle:
                name, watts = line.rstrip("\n").split("\t")
                self.clock_pin[name] = float(watts)
        registers = [name for name, info in self.info.items() if info[2]]
        if len(self.clock_pin) != len(registers):
            raise BreakdownError(f"{path} lists {len(self.clock_pin)} registers, the layout has {len(registers)}")

    def of(self, names):
        parts = [0.0, 0.0, 0.0]
        for name in names:
            for i, value in enumerate(self.power[name]):
                parts[i] += value
        return parts

    def clock_part(self, names):
        return sum(self.clock_pin.get(name, 0.0) for name in names)


# ATTRIBUTION

def register_group(name, netlist):
    if "$_" in name:
        base = name.split("$_")[0]
    else:
        nets = netlist.outputs.get(name, [])
        base = nets[0] if nets else name
    return re.sub(r"\[\d+\]$", "", base)


def register_kind(name):
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("scan_lockup"):
        return "lockup latch"
    match = YOSYS_TYPE.search(name)
    if not match:
        return "unknown"
    kind, flags = match.groups()
    enable = kind in ENABLE_TYPES
    if kind in SYNC_RESET_TYPES or kind.startswith("DFFSR") or kind.startswith("ALDFF"):
        reset = True
    elif kind == "DFF":
        reset = len(flags) >= 3
    elif kind == "DFFE":
        reset = len(flags) >= 4
    else:
        reset = False
    return ("enable" if enable else "no enable") + (", reset" if reset else ", no reset")


def named_unit(name):
    match = re.match(r"^u_core\.([A-Za-z0-9_]+)", name)
    if not match:
        return None
    unit = match.group(1)
    return "reset synchronizers" if unit.endswith("_reset") else unit


class Design:
    def __init__(self, window, netlist):
        self.netlist = netlist
        self.info = window.info
        self.classes = {}
        self.registers = {name for name, info in self.info.items() if info[2]}
        for name, (master, _, register, _) in self.info.items():
            if PHYSICAL.match(master):
                self.classes[name] = "physical"
            elif PAD_RING.match(master):
                self.classes[name] = "pad"
            elif master.startswith("RM_IHPSG13"):
                self.classes[name] = "macro"
            elif register:
                self.classes[name] = "sequential"
            else:
                self.classes[name] = "combinational"
        self.clock_cells = self.find_clock_network()
        for name in self.clock_cells:
            self.classes[name] = "clock"
        self.units = self.assign_units()

    def find_clock_network(self):
        netlist = self.netlist
        pending = []
        for name, kind in self.classes.items():
            if kind == "sequential":
                pending += [net for pin, net in netlist.inputs[name] if pin in CLOCK_PINS]
            elif kind == "macro":
                pending += [net for pin, net in netlist.inputs[name] if MACRO_CLOCK.search(pin)]
        for port in CLOCK_OUTPUTS:
            net = netlist.port_net.get(port)
            if net is None:
                raise BreakdownError(f"port {port} is not in the connectivity")
            pads = {inst for inst, pin in netlist.terminals[net] if inst != "PORT"}
            for pad in pads:
                pending += [input_net for pin, input_net in netlist.inputs[pad]]
        clock = set()
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "PORT":
                continue
            inst = driver[0]
            if self.classes[inst] != "combinational":
                continue
            clock.add(inst)
            master = self.info[inst][0]
            for pin, input_net in netlist.inputs[inst]:
                if "gcp" in master and pin != "CLK":
                    continue
                if "mux" in master and pin.startswith("S"):
                    continue
                pending.append(input_net)
        if not clock:
            raise BreakdownError("no clock network cell found")

        # Dummy loads and leaf buffers that drive no register are reached
        # forward from the tree, through buffers and inverters only.
        pending = [net for inst in clock for net in netlist.outputs.get(inst, [])]
        while pending:
            net = pending.pop()
            for inst, pin in netlist.sinks.get(net, []):
                if inst == "PORT" or inst in clock or self.classes[inst] != "combinational":
                    continue
                if re.match(r"^sg13g2_(buf|inv)_", self.info[inst][0]):
                    clock.add(inst)
                    pending += netlist.outputs.get(inst, [])
        return clock

    def assign_units(self):
        netlist = self.netlist
        units = {}
        for name, kind in self.classes.items():
            if kind == "physical":
                units[name] = "fill, decap, antenna"
            elif kind == "pad":
                units[name] = "pads"
            elif kind == "clock":
                units[name] = "clock network"
            elif name.startswith("spare_"):
                units[name] = "spares"
            elif name.startswith("scan_lockup"):
                units[name] = "scan lockup"
            elif named_unit(name):
                units[name] = named_unit(name)
            elif kind in ("sequential", "macro"):
                outputs = [named_unit(net) for net in netlist.outputs.get(name, []) if named_unit(net)]
                if outputs:
                    units[name] = outputs[0]
        self.fixed = set(units)

        # Every other cell belongs to the unit of the endpoints that its output
        # reaches in the fewest cells. Output pads count as endpoints of their own.
        reach = {name: {unit} for name, unit in units.items() if self.classes[name] != "physical"}
        for name, kind in self.classes.items():
            if kind == "pad":
                reach[name] = {"port logic"}
        frontier = list(reach)
        visited = set(frontier)
        while frontier:
            found = {}
            for inst in frontier:
                for pin, net in netlist.inputs.get(inst, []):
                    driver = netlist.driver.get(net)
                    if not driver or driver[0] == "PORT":
                        continue
                    source = driver[0]
                    if source in visited and source not in found:
                        continue
                    found.setdefault(source, set()).update(reach[inst])
            for source, reached in found.items():
                reach[source] = reached
                visited.add(source)
            frontier = list(found)
        for name in self.classes:
            if name in units:
                continue
            reached = reach.get(name)
            if not reached:
                units[name] = "unreached"
            elif len(reached) == 1:
                units[name] = next(iter(reached))
            else:
                units[name] = "shared"
        return units

    def fan_in(self, starts):
        netlist = self.netlist
        cone = set()
        operands = set()
        pending = list(starts)
        while pending:
            net = pending.pop()
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "PORT":
                continue
            inst = driver[0]
            if self.classes[inst] != "combinational" or TIE.match(self.info[inst][0]):
                if self.classes[inst] in ("sequential", "macro"):
                    operands.add(inst)
                continue
            if inst in cone:
                continue
            cone.add(inst)
            pending += [input_net for pin, input_net in netlist.inputs[inst]]
        return cone, operands


# REPORT

def share(part, total):
    return f"{100.0 * part / total:.1f}" if total else "0.0"


def mw(value):
    return f"{round(milliwatts(value), 3) + 0.0:.3f}"


def class_table(design, window):
    names = collections.defaultdict(list)
    for name, kind in design.classes.items():
        names[kind].append(name)
    clock_pins = window.clock_part(design.registers)
    tree = window.of(names["clock"])
    registers = window.of(names["sequential"])
    rows = [
        ("clock network", [tree[0] + clock_pins, tree[1], tree[2]]),
        ("sequential", [registers[0] - clock_pins, registers[1], registers[2]]),
        ("combinational", window.of(names["combinational"])),
        ("SRAM macros", window.of(names["macro"])),
        ("pads", window.of(names["pad"])),
        ("fill, decap, antenna", window.of(names["physical"])),
    ]
    total = sum(sum(parts) for _, parts in rows)
    table = []
    for label, parts in rows:
        table.append([label, mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(sum(parts)), share(sum(parts), total)])
    sums = [sum(parts[i] for _, parts in rows) for i in range(3)]
    table.append(["total", mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(total), "100.0"])
    detail = (len(names["clock"]), tree, len(design.registers), clock_pins)
    return table, total, detail


def unit_table(design, window):
    members = collections.defaultdict(list)
    for name, unit in design.units.items():
        members[unit].append(name)
    total = window.total
    rows = []
    for unit, names in members.items():
        parts = window.of(names)
        flops = sum(1 for name in names if name in design.registers)
        rows.append([unit, len(names), flops, mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(sum(parts)),
                     mw(window.clock_part(names)), share(sum(parts), total), sum(parts)])
    rows.sort(key=lambda row: -row[-1])
    return [row[:-1] for row in rows]


def register_tables(design, window):
    groups = collections.defaultdict(list)
    for name in design.registers:
        groups[register_group(name, design.netlist)].append(name)
    register_rows = []
    per_unit = collections.defaultdict(collections.Counter)
    power_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for group, names in sorted(groups.items()):
        unit = design.units[names[0]]
        kinds = collections.Counter(register_kind(name) for name in names)
        idle = [name for name in names if window.info[name][3] == 0.0]
        register_rows.append([group, unit, "; ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
                              len(names), len(idle), mw(sum(window.of(names))), mw(window.clock_part(names))])
        counts = per_unit[unit]
        watts = power_unit[unit]
        counts["flops"] += len(names)
        if kinds["no enable, no reset"]:
            counts["unheld registers"] += 1
        for name in names:
            kind = register_kind(name)
            quiet = window.info[name][3] == 0.0
            if kind.startswith("enable"):
                counts["enable"] += 1
                if quiet:
                    counts["idle enable"] += 1
                    watts["idle enable"] += sum(window.power[name])
                    watts["idle enable clock"] += window.clock_pin[name]
            elif kind.startswith("no enable") and quiet:
                counts["quiet without enable"] += 1
            if kind == "no enable, no reset":
                counts["unheld flops"] += 1
                watts["unheld"] += sum(window.power[name])
            if kind in ("unknown", "spare", "lockup latch"):
                counts["other"] += 1
    total = window.total
    unit_rows = []
    for unit in sorted(per_unit, key=lambda unit: (-power_unit[unit]["idle enable"], -power_unit[unit]["unheld"])):
        counts = per_unit[unit]
        watts = power_unit[unit]
        unit_rows.append([unit, counts["flops"], counts["enable"], counts["idle enable"],
                          mw(watts["idle enable"]), mw(watts["idle enable clock"]),
                          share(watts["idle enable"], total), counts["quiet without enable"],
                          counts["unheld registers"], counts["unheld flops"], mw(watts["unheld"]), counts["other"]])
    sums = ["total"]
    for index in range(1, 12):
        if index in (4, 5, 10):
            key = {4: "idle enable", 5: "idle enable clock", 10: "unheld"}[index]
            sums.append(mw(sum(power_unit[unit][key] for unit in per_unit)))
        elif index == 6:
            sums.append(share(sum(power_unit[unit]["idle enable"] for unit in per_unit), total))
        else:
            sums.append(sum(int(row[index]) for row in unit_rows))
    unit_rows.append(sums)
    return unit_rows, register_rows


def register_list(title, rows, keep):
    units = collections.defaultdict(list)
    for group, unit, kind, flops, idle, *_ in rows:
        count = keep(kind, int(flops), int(idle))
        if count:
            short = group[len("u_core."):] if group.startswith("u_core.") else group
            short = short[len(unit) + 1:] if short.startswith(unit + ".") else short
            units[unit].append(f"{short} ({count})")
    lines = [title]
    for unit in sorted(units):
        text = f"  {unit}: " + ", ".join(units[unit])
        while len(text) > 110:
            cut = text.rfind(", ", 0, 110)
            lines.append(text[:cut + 1])
            text = "      " + text[cut + 2:]
        lines.append(text)
    return "\n".join(lines)


def rtl_register_table(design, windows, path, register_rows, out):
    require(path)
    groups = collections.defaultdict(list)
    for name in design.registers:
        groups[register_group(name, design.netlist)].append(name)
    netlist_unheld = {row[0] for row in register_rows if "no enable, no reset" in row[2]}
    rows = []
    listing = collections.defaultdict(list)
    matched_unheld = set()
    with open(path) as handle:
        handle.readline()
        for line in handle:
            name, kind, bits = line.rstrip("\n").split("\t")
            enable = kind.endswith("e") and kind != "$dlatch"
            reset = kind.startswith(("$adff", "$sdff", "$aldff", "$dffsr", "$adlatch"))
            flops = [flop for group, members in groups.items()
                     if group == name or group.startswith(name + "[") or group.startswith(name + ".")
                     for flop in members]
            unit = named_unit(name) or "top"
            rows.append([name, unit, kind, bits, len(flops)] + [mw(sum(window.of(flops))) for window in windows])
            if not enable and not reset and not kind.endswith("latch"):
                listing[unit].append(f"{name.split('.', 2)[-1]} ({bits})")
                matched_unheld.update(group for group in netlist_unheld
                                      if group == name or group.startswith(name + "[") or group.startswith(name + "."))
    write_tsv(os.path.join(out, "rtl_registers.tsv"), ["register", "unit", "type", "bits", "netlist_flops"] +
              [f"{window.name}_mw" for window in windows], rows)
    count = sum(len(entries) for entries in listing.values())
    lines = [f"Unheld registers of the RTL, as yosys reads it after proc, memory, opt and opt_dff ({count} registers, bits)"]
    for unit in sorted(listing):
        text = f"  {unit}: " + ", ".join(listing[unit])
        while len(text) > 110:
            cut = text.rfind(", ", 0, 110)
            lines.append(text[:cut + 1])
            text = "      " + text[cut + 2:]
        lines.append(text)
    others = sorted(netlist_unheld - matched_unheld)
    lines.append(f"Unheld registers of the netlist that match no unheld register of the RTL by name: "
                 f"{len(others)}" + (f" ({', '.join(others[:8])}{' and more' if len(others) > 8 else ''})" if others else ""))
    return "\n".join(lines) + "\n"


def hold_tables(design, windows):
    netlist = design.netlist
    holds = sorted(name for name, (master, *_) in design.info.items()
                   if HOLD_MASTER.match(master) or (name.startswith("hold") and design.classes[name] == "combinational"))
    paths = collections.defaultdict(list)
    for name in holds:
        source = name
        while True:
            inputs = netlist.inputs.get(source, [])
            if len(inputs) != 1:
                break
            driver = netlist.driver.get(inputs[0][1])
            if not driver or driver[0] == "PORT":
                source = "port " + (driver[1] if driver else "none")
                break
            source = driver[0]
            if design.classes.get(source) != "combinational":
                break
        if source in design.registers:
            start = register_group(source, netlist)
        elif design.classes.get(source) == "pad":
            start = "input pad"
        elif source.startswith("port "):
            start = source
        else:
            start = f"logic of {design.units.get(source, 'unknown')}"
        ends = set()
        pending = list(netlist.outputs.get(name, []))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.sinks.get(net, []):
                if inst == "PORT":
                    ends.add("port " + pin)
                elif inst in design.registers or design.classes.get(inst) == "macro":
                    ends.add(register_group(inst, netlist) if inst in design.registers else inst)
                elif design.classes.get(inst) == "combinational":
                    pending += netlist.outputs.get(inst, [])
        end = ", ".join(sorted(ends)[:3]) + (f" and {len(ends) - 3} more" if len(ends) > 3 else "")
        paths[(start, end or "none")].append(name)
    summary = [["hold cells", len(holds), f"{sum(design.info[name][1] for name in holds):.1f}"] +
               [mw(sum(window.of(holds))) for window in windows]]
    rows = []
    for (start, end), names in sorted(paths.items(), key=lambda item: -len(item[1])):
        rows.append([start, end, len(names), f"{sum(design.info[name][1] for name in names):.1f}"] +
                    [mw(sum(window.of(names))) for window in windows])
    masters = collections.Counter(design.info[name][0] for name in holds)
    return summary, rows, masters


def resize_tables(design, windows, resize_path):
    require(resize_path)
    upsized = collections.defaultdict(list)
    with open(resize_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields["upsized"] == "1":
                upsized[(fields["synthesized"], fields["master"])].append(fields["instance"])
    rows = []
    for (origin, master), names in sorted(upsized.items(), key=lambda item: -len(item[1])):
        rows.append([origin, master, len(names), f"{sum(design.info[name][1] for name in names):.1f}"] +
                    [mw(sum(window.of(names))) for window in windows])
    bound = []
    for column, label in (("upsized", "upsized cells to the smallest drive"), ("every", "every cell to the smallest drive")):
        row = [label]
        for window in windows:
            if column not in window.downsized:
                raise BreakdownError(f"window {window.name} has no downsizing pass '{column}'")
            count, watts, kept = window.downsized[column]
            row += [count, kept, mw(watts), mw(window.total - watts), share(window.total - watts, window.total)]
        bound.append(row)
    return rows, bound


def multiplier_table(design, windows):
    rows = []
    detail = []
    for label, source, pattern in MULTIPLIERS:
        expression = re.compile(pattern)
        products = sorted(name for name in design.registers if expression.match(name))
        if not products:
            raise BreakdownError(f"no product register of the {label} matches {pattern}")
        starts = [net for name in products for pin, net in design.netlist.inputs[name] if pin == "D"]
        cone, operands = design.fan_in(starts)
        groups = {register_group(name, design.netlist) for name in products}
        operand_groups = sorted({register_group(name, design.netlist) if name in design.registers else name
                                 for name in operands})
        row = [label, source, len(groups), len(products), len(cone), f"{sum(design.info[name][1] for name in cone):.1f}"]
        for window in windows:
            parts = window.of(cone)
            row += [mw(parts[0]), mw(parts[1]), mw(sum(parts)), mw(sum(window.of(products)))]
        rows.append(row)
        for group in sorted(groups):
            detail.append([label, "product", group])
        for group in operand_groups:
            detail.append([label, "operand", group])
    return rows, detail


def signoff_figures(path):
    require(path)
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", report)
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
    missing = [key for key in keys if key not in figures]
    if missing:
        raise BreakdownError(f"{path} has no {', '.join(missing)}")
    return {key: float(figures[key]) for key in keys}


def report(arguments):
    windows = []
    for text in arguments.window:
        name, folder = text.split("=", 1)
        windows.append(Window(name, folder))
    netlist = Netlist(arguments.nets)
    design = Design(windows[0], netlist)
    for window in windows[1:]:
        if set(window.power) != set(design.info):
            raise BreakdownError(f"window {window.name} covers other instances than window {windows[0].name}")
    figures = signoff_figures(arguments.signoff_report)
    out = arguments.output
    os.makedirs(out, exist_ok=True)
    text = []
    failures = []
    names = [window.name for window in windows]

    # CLASSES AND UNITS
    for window in windows:
        table, total, (tree_cells, tree, flops, clock_pins) = class_table(design, window)
        header = ["class", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
        write_tsv(os.path.join(out, f"{window.name}_classes.tsv"), header, table)
        text.append(f"WINDOW {window.name}\n")
        text.append(f"Power by class, typical corner, {window.name} window\n")
        text.append(format_table(header, table))
        text.append(f"\nThe clock network row holds {tree_cells} clock tree cells ({mw(sum(tree))} mW) and the "
                    f"clock pins of {flops} registers ({mw(clock_pins)} mW of internal power).")
        if window.name == arguments.reference:
            deviation = (milliwatts(total) - figures["power_mw"]) / figures["power_mw"]
            text.append(f"Sign-off's power_mw is {figures['power_mw']:.3f} mW, and this breakdown sums to "
                        f"{milliwatts(total):.3f} mW ({100 * deviation:+.3f}%).")
            registers = sum(window.of(design.registers))
            text.append(f"Against sign-off's own groups, the clock tree cells give {mw(sum(tree))} mW (clock "
                        f"{figures['clock_power_mw']:.3f}) and the registers with their clock pins {mw(registers)} mW "
                        f"(sequential {figures['sequential_power_mw']:.3f}).")
            text.append("Sign-off's own groups: " + ", ".join(
                f"{key.replace('_power_mw', '')} {figures[key]:.3f}" for key in
                ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")) +
                " mW.")
            if abs(deviation) > MAX_DEVIATION:
                failures.append(f"window {window.name} sums to {milliwatts(total):.3f} mW, sign-off's power_mw "
                                f"is {figures['power_mw']:.3f} mW")
        table = unit_table(design, window)
        header = ["unit", "cells", "flops", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                  "flop_clock_pins_mw", "share_pct"]
        write_tsv(os.path.join(out, f"{window.name}_units.tsv"), header, table)
        text.append(f"\nPower by unit, {window.name} window\n")
        text.append(format_table(header, table))

        # IDLE AND UNHELD REGISTERS
        unit_rows, register_rows = register_tables(design, window)
        header = ["unit", "flops", "enable_flops", "idle_enable_flops", "idle_enable_mw", "idle_clock_pins_mw",
                  "idle_share_pct", "quiet_no_enable_flops", "unheld_registers", "unheld_flops", "unheld_mw",
                  "spare_lockup_unknown_flops"]
        write_tsv(os.path.join(out, f"{window.name}_idle_units.tsv"), header, unit_rows)
        write_tsv(os.path.join(out, f"{window.name}_registers.tsv"),
                  ["register", "unit", "kind", "flops", "idle_flops", "total_mw", "clock_pins_mw"], register_rows)
        text.append(f"\nRegisters with a load enable that is idle in the {window.name} window, and registers with "
                    f"neither reset nor load enable (unheld)\n")
        text.append(format_table(header, unit_rows))
        text.append("\n" + register_list(f"Enable registers with idle flops in the {window.name} window (idle flops)",
                                         register_rows, lambda kind, flops, idle: idle if "enable, " in kind and
                                         not kind.startswith("no enable") else 0))
        text.append("\n")

    text.append(rtl_register_table(design, windows, arguments.rtl_registers, register_rows, out))
    text.append(register_list("Unheld registers of the netlist, with neither reset nor load enable (flops)", register_rows,
                              lambda kind, flops, idle: sum(int(part.rsplit(" ", 1)[1]) for part in kind.split("; ")
                                                            if part.startswith("no enable, no reset"))))
    text.append("\n")

    # HOLD CELLS AND REPAIR
    summary, rows, masters = hold_tables(design, windows)
    header = ["start", "end", "cells", "area_um2"] + [f"{name}_mw" for name in names]
    write_tsv(os.path.join(out, "hold_cells.tsv"), header, rows)
    text.append("REPAIR\n")
    text.append("Hold delay cells (" + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")\n")
    text.append(format_table(["group", "cells", "area_um2"] + [f"{name}_mw" for name in names], summary))
    text.append("\nHold delay cells by the register or logic that drives their chain and the registers they reach\n")
    text.append(format_table(header, rows[:20]))
    if len(rows) > 20:
        text.append(f"({len(rows) - 20} more rows in hold_cells.tsv)")
    rows, bound = resize_tables(design, windows, arguments.resize)
    header = ["synthesized", "final", "cells", "area_um2"] + [f"{name}_mw" for name in names]
    write_tsv(os.path.join(out, "upsized_cells.tsv"), header, rows)
    require(arguments.resize + ".summary")
    with open(arguments.resize + ".summary") as handle:
        summary = handle.read().strip()
    text.append("\nCells that repair upsized, by synthesized and final master\n")
    text.append(f"Instances of the final netlist against the synthesized one by name: {summary}.")
    counts = dict(item.rsplit(" ", 1) for item in summary.split(", "))
    if int(counts["other function"]) > 0.1 * int(counts["compared"]):
        text.append("More names changed function than kept it, so the synthesized netlist is not this layout's "
                    "and the table below is not meaningful.")
    text.append(format_table(header, rows[:25]))
    if len(rows) > 25:
        text.append(f"({len(rows) - 25} more rows in upsized_cells.tsv)")
    require(arguments.resize + ".added")
    groups = collections.defaultdict(list)
    with open(arguments.resize + ".added") as handle:
        handle.readline()
        for line in handle:
            name = line.split("\t")[0]
            if name in design.info and design.classes[name] not in ("physical", "pad"):
                match = re.match(r"^[A-Za-z]+(_[a-z]+)*", name)
                if name.startswith("u_core."):
                    prefix = "named from the RTL"
                else:
                    prefix = match.group(0) if match else "numbered"
                groups[prefix].append(name)
    rows = []
    for prefix, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        rows.append([prefix, len(members), f"{sum(design.info[name][1] for name in members):.1f}"] +
                    [mw(sum(window.of(members))) for window in windows])
    added_header = ["name_prefix", "cells", "area_um2"] + [f"{name}_mw" for name in names]
    write_tsv(os.path.join(out, "added_cells.tsv"), added_header, rows)
    text.append("\nLogic cells of the layout that the synthesized netlist does not hold, by name prefix\n")
    text.append(format_table(added_header, rows))
    header = ["replacement"]
    for name in names:
        header += [f"{name}_cells", f"{name}_dont_touch", f"{name}_after_mw", f"{name}_saving_mw",
                   f"{name}_saving_pct"]
    write_tsv(os.path.join(out, "downsizing_bound.tsv"), header, bound)
    text.append("\nMost power that downsizing can give, ignoring timing\n")
    text.append(format_table(header, bound))

    # MULTIPLIERS
    rows, detail = multiplier_table(design, windows)
    header = ["group", "rtl", "product_registers", "product_flops", "cone_cells", "cone_area_um2"]
    for name in names:
        header += [f"{name}_internal_mw", f"{name}_switching_mw", f"{name}_cone_mw", f"{name}_product_flops_mw"]
    write_tsv(os.path.join(out, "multipliers.tsv"), header, rows)
    write_tsv(os.path.join(out, "multiplier_registers.tsv"), ["group", "role", "register"], detail)
    text.append("\nMULTIPLIERS\n")
    text.append(format_table(header, rows))
    text.append("")
    text.append(METHOD)

    with open(os.path.join(out, "power_breakdown.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if failures:
        raise BreakdownError("; ".join(failures))
    print("POWER BREAKDOWN PASS")


def compare(arguments):
    reference = Window("sign-off", arguments.reference)
    window = Window("saif", arguments.window)
    netlist = Netlist(arguments.nets)
    design = Design(reference, netlist)
    require(arguments.activity)
    require(arguments.net_activity)
    ours = {}
    with open(arguments.net_activity) as handle:
        handle.readline()
        for line in handle:
            net, density, duty = line.rstrip("\n").split("\t")
            ours[net] = float(density)
    start, end = bench_window(arguments.log, partial=True)
    toggle = 1e9 / (end - start)
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    compared = 0
    close = 0
    differences = {}
    with open(arguments.activity) as handle:
        for line in handle:
            match = entry.match(line.strip())
            if not match:
                continue
            inst, _, pin = plain(match.group(1)).rpartition(".")
            net = netlist.pin_net.get((inst, pin))
            if net is None or net not in ours:
                continue
            compared += 1
            theirs = float(match.group(2))
            if abs(ours[net] - theirs) <= max(0.01 * theirs, 1.5 * toggle):
                close += 1
            else:
                differences[net] = (theirs, ours[net])
    if compared == 0:
        raise BreakdownError(f"no pin of {arguments.activity} maps to a net of the SAIF window")
    rows = []
    tables = {}
    for source in (reference, window):
        table, _, _ = class_table(design, source)
        tables[source.name] = {row[0]: float(row[4]) for row in table}
    for label in tables["sign-off"]:
        first, second = tables["sign-off"][label], tables["saif"][label]
        change = f"{100 * (second - first) / first:+.2f}" if first else "n/a"
        rows.append([label, f"{first:.3f}", f"{second:.3f}", change])
    header = ["class", "signoff_activity_mw", "saif_activity_mw", "difference_pct"]
    write_tsv(arguments.output + ".tsv", header, rows)
    worst = sorted(differences.items(), key=lambda item: -abs(item[1][1] - item[1][0]))[:10]
    deviation = (window.total - reference.total) / reference.total
    text = [format_table(header, rows), "",
            f"{close} of {compared} pins have a toggle density within 1% or one toggle in the window "
            f"({toggle:.4g}/s) of sign-off's."]
    if worst:
        text.append("Largest differences (net, sign-off's density, ours, in transitions per second):")
        text += [f"  {net} {theirs:.4g} {mine:.4g}" for net, (theirs, mine) in worst]
    verdict = "PASS" if abs(deviation) <= MAX_DEVIATION else "FAIL"
    text.append(f"WORKLOAD CHECK {verdict}: {100 * deviation:+.3f}% against sign-off's activity")
    with open(arguments.output + ".txt", "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    if verdict == "FAIL":
        raise BreakdownError(f"the SAIF window's power is {100 * deviation:+.3f}% off sign-off's")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("resize")
    command.add_argument("--final", required=True)
    command.add_argument("--synthesized", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("saif")
    command.add_argument("--saif", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--scope", required=True, type=lambda text: text.split("/"))
    command.add_argument("--partial", action="store_true", help="the run stops at the window's end, before its verdict")
    command.add_argument("--output", required=True)
    command = commands.add_parser("report")
    command.add_argument("--window", action="append", required=True, help="NAME=FOLDER")
    command.add_argument("--reference", required=True, help="the window of sign-off's power")
    command.add_argument("--nets", required=True)
    command.add_argument("--resize", required=True)
    command.add_argument("--rtl-registers", required=True)
    command.add_argument("--signoff-report", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("rtl")
    command.add_argument("--design", required=True, help="design.json")
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", nargs="+", required=True, help="libraries of the kit cells and macros")
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--reference", required=True, help="window folder on sign-off's activity")
    command.add_argument("--window", required=True, help="window folder on the SAIF activity")
    command.add_argument("--activity", required=True, help="sign-off's activity Tcl")
    command.add_argument("--net-activity", required=True)
    command.add_argument("--log", required=True, help="log of the simulation that wrote the SAIF")
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True, help="path without extension")
    arguments = parser.parse_args()
    try:
        {"resize": resize, "saif": saif_activity, "report": report, "compare": compare, "rtl": rtl_registers}[arguments.command](arguments)
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
