# ============================================================================
# reset_data.py    Reset outputs taken as data in other domains
# ============================================================================

# A(R), the flops of reset R, are the flops whose asynchronous set, clear
# or load pin is reached through combinational cells from the port R or
# from the output of a flop already in A(R), repeated to a fixed point.
# The sources of R are the port R and the outputs of the flops of A(R).
#
# The domain of a flop or latch is the clock port reached by tracing its
# clock pin back through combinational cells, clock gates (CLK to GCLK)
# and latches of clock gates. A clock reaching no port or several is an
# error.
#
# Every flop, latch, memory port and clock gate outside A(R) and outside
# the domain of R is examined. The combinational cone of each of its
# inputs other than the clock, cut at flop outputs, ports and blackbox
# outputs, must contain no source of R. The first flop of a synchronizer
# is exempt: its D input is a source net through wires or buffers alone,
# and no other input of the flop sees a source.
#
# Exit status 0 is a pass, 1 a violation and 2 a check that could not run.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

# Flops and latches: clock pin, asynchronous pins, data pins. D, AD, SET,
# CLR and Q are one bit per flop, the other pins are shared by the word.
FLOPS = {
    "$dff":      ("CLK", (), ("D",)),
    "$dffe":     ("CLK", (), ("D", "EN")),
    "$adff":     ("CLK", ("ARST",), ("D",)),
    "$adffe":    ("CLK", ("ARST",), ("D", "EN")),
    "$sdff":     ("CLK", (), ("D", "SRST")),
    "$sdffe":    ("CLK", (), ("D", "SRST", "EN")),
    "$sdffce":   ("CLK", (), ("D", "SRST", "EN")),
    "$dffsr":    ("CLK", ("SET", "CLR"), ("D",)),
    "$dffsre":   ("CLK", ("SET", "CLR"), ("D", "EN")),
    "$aldff":    ("CLK", ("ALOAD",), ("D", "AD")),
    "$aldffe":   ("CLK", ("ALOAD",), ("D", "AD", "EN")),
    "$dlatch":   ("EN", (), ("D",)),
    "$adlatch":  ("EN", ("ARST",), ("D",)),
    "$dlatchsr": ("EN", ("SET", "CLR"), ("D",)),
    "$sr":       (None, ("SET", "CLR"), ()),
}

FINE_FLOPS = [
    (r"\$_DFF_[NP]_", ("C", (), ("D",))),
    (r"\$_DFF_[NP][NP][01]_", ("C", ("R",), ("D",))),
    (r"\$_DFFE_[NP][NP]_", ("C", (), ("D", "E"))),
    (r"\$_DFFE_[NP][NP][01][NP]_", ("C", ("R",), ("D", "E"))),
    (r"\$_DFFSR_[NP][NP][NP]_", ("C", ("S", "R"), ("D",))),
    (r"\$_DFFSRE_[NP][NP][NP][NP]_", ("C", ("S", "R"), ("D", "E"))),
    (r"\$_SDFF_[NP][NP][01]_", ("C", (), ("D", "R"))),
    (r"\$_SDFFC?E_[NP][NP][01][NP]_", ("C", (), ("D", "R", "E"))),
    (r"\$_ALDFF_[NP][NP]_", ("C", ("L",), ("D", "AD"))),
    (r"\$_ALDFFE_[NP][NP][NP]_", ("C", ("L",), ("D", "AD", "E"))),
    (r"\$_DLATCH_[NP]_", ("E", (), ("D",))),
    (r"\$_DLATCH_[NP][NP][01]_", ("E", ("R",), ("D",))),
    (r"\$_DLATCHSR_[NP][NP][NP]_", ("E", ("S", "R"), ("D",))),
    (r"\$_SR_[NP][NP]_", (None, ("S", "R"), ())),
]

PER_FLOP_PINS = {"D", "AD", "SET", "CLR"}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}

BUFFERS = {"$pos", "$buf", "$_BUF_"}

COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor",
    "$reduce_bool", "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$alu", "$lcu", "$fa", "$macc", "$macc_v2", "$lut", "$sop",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$tribuf",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_",
    "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_MUX4_",
    "$_MUX8_", "$_MUX16_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
    "$_TBUF_",
}

# cells with no hardware behind them
NO_HARDWARE = {
    "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print",
    "$meminit", "$meminit_v2", "$scopeinfo", "$specify2", "$specify3",
    "$specrule",
}

# Library cells read as blackboxes: clock pin, gated clock outputs and
# data pins. The enable latch of a clock gate is a sink of its clock.
BLACKBOXES = {
    "ICGx2_ASAP7_75t_L": {"clock": "CLK", "gated": {"GCLK": "CLK"}, "data": ("ENA", "SE")},
}

BLACKBOX_VERILOG = """\
(* blackbox *)
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

problems = []


def problem(text):
    problems.append(text)
    print(f"ERROR: {text}")


def flop_spec(cell_type):
    if cell_type in FLOPS:
        return FLOPS[cell_type]
    for pattern, spec in FINE_FLOPS:
        if re.fullmatch(pattern, cell_type):
            return spec
    return None


def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if value and set(value) <= {"0", "1"} else 0


def is_net(bit):
    return isinstance(bit, int)


# ----------------------------------------------------------------------------
# Netlist from Yosys
# ----------------------------------------------------------------------------

def run_yosys(design_path, design, out_dir, timeout):
    root = os.path.dirname(os.path.abspath(design_path))
    top = design["top"]
    files = [os.path.join(root, name) for name in design["files"]]
    files += [os.path.join(root, "macros", f"{name}.v") for name in design.get("macros", [])]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        problem(f"source files missing: {' '.join(missing)}")
        return None
    if shutil.which("yosys") is None:
        problem("yosys is not on the PATH")
        return None

    blackbox_path = os.path.join(out_dir, "reset_data_cells.v")
    script_path = os.path.join(out_dir, "reset_data.ys")
    netlist_path = os.path.join(out_dir, "reset_data.json")
    log_path = os.path.join(out_dir, "yosys.log")
    with open(blackbox_path, "w") as file:
        file.write(BLACKBOX_VERILOG)

    # No pass here merges or removes flops, so every register keeps its name.
    commands = [
        f"read_verilog -lib {blackbox_path}",
        "read_slang " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist_path}",
    ]
    with open(script_path, "w") as file:
        file.write("\n".join(commands) + "\n")

    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        problem(f"yosys ran past {timeout} s (see {log_path})")
        return None
    if result.returncode != 0 or not os.path.isfile(netlist_path):
        with open(log_path, errors="replace") as file:
            errors = [line.rstrip() for line in file if "error" in line.lower()]
        for line in errors[:10]:
            print(f"  yosys: {line}")
        problem(f"yosys failed with status {result.returncode} (see {log_path})")
        return None
    return netlist_path


# ----------------------------------------------------------------------------
# Elements and arcs
# ----------------------------------------------------------------------------

class Element:
    def __init__(self, name, base, kind, clock, asynchronous, inputs, outputs, d_bit=None):
        self.name = name
        self.base = base
        self.kind = kind
        self.clock = clock
        self.asynchronous = [bit for bit in asynchronous if is_net(bit)]
        self.inputs = {pin: [bit for bit in bits if is_net(bit)] for pin, bits in inputs.items()}
        self.outputs = [bit for bit in outputs if is_net(bit)]
        self.d_bit = d_bit if is_net(d_bit) else None
        self.domain = None


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.elements = []
        self.driver = {}
        self.fanin = {}
        self.fanout = {}
        self.groups = 0
        self.buffer_input = {}
        self.gated = {}

        # the shortest readable name of each net
        self.whole_names = {}
        self.bit_names = {}
        for key in sorted(self.netnames, key=len, reverse=True):
            net = self.netnames[key]
            if net.get("hide_name"):
                continue
            self.whole_names[tuple(net["bits"])] = key
            for index, bit in enumerate(net["bits"]):
                self.bit_names[bit] = (key, index, len(net["bits"]))

        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.drive(bit, ("port", name))

        for name, cell in module["cells"].items():
            self.add_cell(name, cell)

        self.latch_gate = {bit: element.clock for element in self.elements
                           if element.kind == "latch" for bit in element.outputs}

    def drive(self, bit, source):
        if not is_net(bit):
            return
        if bit in self.driver:
            problem(f"net {self.bit_name(bit)} has two drivers, {self.driver[bit][1]} and {source[1]}")
            return
        self.driver[bit] = source

    def arc(self, outputs, inputs):
        outputs = tuple(bit for bit in outputs if is_net(bit))
        inputs = tuple(bit for bit in inputs if is_net(bit))
        if not outputs:
            return
        group = (self.groups, outputs)
        self.groups += 1
        for bit in inputs:
            self.fanout.setdefault(bit, []).append(group)
        for bit in outputs:
            self.fanin.setdefault(bit, []).extend(inputs)

    def register_name(self, cell_name, cell, out_pin):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        if not cell_name.startswith("$"):
            return cell_name.lstrip("\\")
        bits = cell["connections"].get(out_pin, [])
        if tuple(bits) in self.whole_names:
            return self.whole_names[tuple(bits)]
        if len(bits) == 1 and bits[0] in self.bit_names:
            return self.bit_name(bits[0])
        return cell_name

    def bit_label(self, base, index, width):
        if width == 1:
            return base
        net = self.netnames.get(base, {})
        offset = net.get("offset", 0)
        position = offset + (width - 1 - index if net.get("upto") else index)
        return f"{base}[{position}]"

    def bit_name(self, bit):
        if bit in self.bit_names:
            return self.bit_label(*self.bit_names[bit])
        return f"net {bit}"

    def add_cell(self, name, cell):
        cell_type = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        spec = flop_spec(cell_type)

        if spec is not None:
            clock_pin, async_pins, data_pins = spec
            out_bits = connections.get("Q", [])
            width = len(out_bits)
            base = self.register_name(name, cell, "Q")
            kind = "latch" if clock_pin in ("EN", "E") else "flop"
            clock = connections[clock_pin][0] if clock_pin else None
            for index in range(width):
                def pick(pin):
                    bits = connections.get(pin, [])
                    return bits[index:index + 1] if pin in PER_FLOP_PINS else bits
                asynchronous = [bit for pin in async_pins for bit in pick(pin)]
                inputs = {pin: pick(pin) for pin in data_pins}
                d_bit = connections["D"][index] if "D" in connections else None
                element = Element(self.bit_label(base, index, width), base, kind, clock,
                                  asynchronous, inputs, [out_bits[index]], d_bit)
                self.add_element(element)
            return

        if cell_type == "$memwr_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            if not number(cell["parameters"]["CLK_ENABLE"]):
                problem(f"memory {memory} has a write port without a clock")
                return
            element = Element(memory, memory, "memory port", connections["CLK"][0], [],
                              {pin: connections[pin] for pin in ("EN", "ADDR", "DATA")}, [])
            self.add_element(element)
            return

        if cell_type == "$memrd_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            if number(cell["parameters"]["CLK_ENABLE"]):
                element = Element(memory, memory, "memory port", connections["CLK"][0],
                                  connections.get("ARST", []),
                                  {pin: connections.get(pin, []) for pin in ("EN", "ADDR", "SRST")},
                                  connections["DATA"])
                self.add_element(element)
            else:
                # The contents are state, so an asynchronous read is a
                # combinational path from the address alone.
                for bit in connections["DATA"]:
                    self.drive(bit, ("comb", name))
                self.arc(connections["DATA"], connections["ADDR"] + connections["EN"])
            return

        if cell_type in BLACKBOXES:
            role = BLACKBOXES[cell_type]
            for pin, bits in connections.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drive(bit, ("blackbox", name))
            for out_pin, in_pin in role["gated"].items():
                for bit in connections.get(out_pin, []):
                    if is_net(bit):
                        self.gated[bit] = connections[in_pin][0]
            element = Element(name.lstrip("\\"), name.lstrip("\\"), "clock gate",
                              connections[role["clock"]][0], [],
                              {pin: connections.get(pin, []) for pin in role["data"]}, [])
            self.add_element(element)
            return

        if cell_type in NO_HARDWARE:
            if any(directions.get(pin) == "output" and any(is_net(bit) for bit in bits)
                   for pin, bits in connections.items()):
                problem(f"cell {name} of type {cell_type} drives a net")
            return

        if cell_type not in COMBINATIONAL:
            if cell_type.startswith("$") and ("ff" in cell_type.lower() or "mem" in cell_type
                                              or "latch" in cell_type.lower()):
                problem(f"cell {name} is a sequential type the check does not handle: {cell_type}")
            else:
                problem(f"cell {name} has an unknown type: {cell_type}")
            return

        outputs = [pin for pin in connections if directions.get(pin) == "output"]
        inputs = [pin for pin in connections if directions.get(pin) == "input"]
        if not outputs or len(outputs) + len(inputs) != len(connections):
            problem(f"cell {name} of type {cell_type} has pins without a direction")
            return
        for pin in outputs:
            for bit in connections[pin]:
                self.drive(bit, ("comb", name))
        self.add_arcs(cell, outputs, inputs)

    def add_arcs(self, cell, outputs, inputs):
        cell_type = cell["type"]
        connections = cell["connections"]
        parameters = cell.get("parameters", {})

        if cell_type in BITWISE or cell_type == "$tribuf":
            for index, out_bit in enumerate(connections["Y"]):
                bits = []
                for pin in inputs:
                    source = connections[pin]
                    if pin == "EN":
                        bits += source
                    elif index < len(source):
                        bits.append(source[index])
                    elif source and number(parameters.get(f"{pin}_SIGNED", 0)):
                        bits.append(source[-1])
                self.arc([out_bit], bits)
                if cell_type in BUFFERS and len(bits) == 1:
                    self.buffer_input[out_bit] = bits[0]
            return

        if cell_type in ("$mux", "$bwmux", "$pmux", "$bmux"):
            y = connections["Y"]
            a = connections["A"]
            s = connections["S"]
            width = len(y)
            for index, out_bit in enumerate(y):
                if cell_type == "$mux":
                    bits = [a[index], connections["B"][index]] + s
                elif cell_type == "$bwmux":
                    bits = [a[index], connections["B"][index], s[index]]
                elif cell_type == "$pmux":
                    b = connections["B"]
                    bits = [a[index]] + b[index::width] + s
                else:
                    bits = a[index::width] + s
                self.arc([out_bit], bits)
            return

        if cell_type == "$_BUF_":
            self.buffer_input[connections["Y"][0]] = connections["A"][0]

        self.arc([bit for pin in outputs for bit in connections[pin]],
                 [bit for pin in inputs for bit in connections[pin]])

    def add_element(self, element):
        self.elements.append(element)
        for bit in element.outputs:
            self.drive(bit, ("state", element.name))

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------

    def reach(self, start):
        seen = set(start)
        stack = list(start)
        groups = set()
        while stack:
            bit = stack.pop()
            for group_id, outputs in self.fanout.get(bit, ()):
                if group_id in groups:
                    continue
                groups.add(group_id)
                for out_bit in outputs:
                    if out_bit not in seen:
                        seen.add(out_bit)
                        stack.append(out_bit)
        return seen

    def clock_ports(self, bit):
        ports = set()
        seen = {bit}
        stack = [bit]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            following = []
            if source is None:
                continue
            if source[0] == "port":
                ports.add(source[1])
            elif source[0] == "comb":
                following = self.fanin.get(current, [])
            elif source[0] == "blackbox" and current in self.gated:
                following = [self.gated[current]]
            elif source[0] == "state" and current in self.latch_gate:
                following = [self.latch_gate[current]]
            for next_bit in following:
                if next_bit not in seen:
                    seen.add(next_bit)
                    stack.append(next_bit)
        return ports

    def through_buffers(self, bit):
        seen = set()
        while bit in self.buffer_input and bit not in seen:
            seen.add(bit)
            bit = self.buffer_input[bit]
        return bit


# ----------------------------------------------------------------------------
# Report helpers
# ----------------------------------------------------------------------------

def register_list(names):
    registers = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            registers.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            registers.setdefault(name, [])
    text = []
    for base in sorted(registers):
        bits = sorted(set(registers[base]), reverse=True)
        if not bits:
            text.append(base)
            continue
        ranges = []
        start = end = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == end - 1:
                end = bit
                continue
            ranges.append(f"{start}:{end}" if start != end else f"{start}")
            if bit is not None:
                start = end = bit
        text.append(f"{base}[{','.join(ranges)}]")
    return text


# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reset outputs taken as data in other domains")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT:CLOCK")
    parser.add_argument("--out", default=".")
    parser.add_argument("--netlist", help="check this Yosys JSON netlist instead of running Yosys")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    def give_up():
        print(f"FAIL reset_data: could not run, {len(problems)} problem(s), first: {problems[0]}")
        sys.exit(2)

    resets = []
    for pair in args.reset:
        if pair.count(":") != 1 or not all(pair.split(":")):
            problem(f"--reset {pair} is not PORT:CLOCK")
            continue
        resets.append(tuple(pair.split(":")))
    if not resets:
        problem("no reset given (--reset PORT:CLOCK)")
    if problems:
        give_up()

    try:
        with open(args.design) as file:
            design = json.load(file)
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        problem(f"design file {args.design} unreadable: {error}")
        give_up()

    os.makedirs(args.out, exist_ok=True)
    netlist_path = args.netlist or run_yosys(args.design, design, args.out, args.timeout)
    if netlist_path is None:
        give_up()

    try:
        with open(netlist_path) as file:
            modules = json.load(file)["modules"]
    except (OSError, ValueError, KeyError) as error:
        problem(f"netlist {netlist_path} unreadable: {error}")
        give_up()
    if top not in modules:
        problem(f"netlist has no module {top}")
        give_up()
    netlist = Netlist(modules[top])

    flops = [element for element in netlist.elements if element.kind in ("flop", "latch")]
    if not flops:
        problem("the netlist contains no flops")

    for port, clock in resets:
        for name, role in ((port, "reset"), (clock, "clock")):
            if name not in netlist.ports:
                problem(f"{role} port {name} is not a port of {top}")
            elif netlist.ports[name]["direction"] != "input":
                problem(f"{role} port {name} is not an input")

    # clock domains
    traced = {}
    for element in netlist.elements:
        if element.clock is None:
            continue
        if element.clock not in traced:
            traced[element.clock] = netlist.clock_ports(element.clock)
        ports = traced[element.clock]
        if len(ports) != 1:
            found = ", ".join(sorted(ports)) or "no port"
            problem(f"clock of {element.name} traces to {found}")
        else:
            element.domain = next(iter(ports))
    if problems:
        give_up()

    # flops of each reset
    results = []
    for port, clock in resets:
        port_bits = [bit for bit in netlist.ports[port]["bits"] if is_net(bit)]
        members = set()
        while True:
            sources = port_bits + [bit for index in members for bit in netlist.elements[index].outputs]
            reached = netlist.reach(sources)
            added = {index for index, element in enumerate(netlist.elements)
                     if index not in members and any(bit in reached for bit in element.asynchronous)}
            if not added:
                break
            members |= added
        if not members:
            problem(f"no flop is set or cleared asynchronously from {port}")
        results.append((port, clock, port_bits, members, reached))
    if problems:
        give_up()

    # sinks outside each reset's flops and domain
    verdicts = []
    violations_total = 0
    for port, clock, port_bits, members, reached in results:
        source_bits = set(port_bits)
        labels = {port: port_bits}
        for index in members:
            element = netlist.elements[index]
            source_bits.update(element.outputs)
            labels.setdefault(element.base, []).extend(element.outputs)
        reach_of = {label: netlist.reach(bits) for label, bits in labels.items()}

        member_names = [netlist.elements[index].name for index in members]
        print(f"{port}: domain {clock}, A({port}) holds {len(members)} flop(s): "
              + ", ".join(register_list(member_names)))

        examined = {}
        first_flops = []
        violations = {}
        for index, element in enumerate(netlist.elements):
            if index in members or element.domain == clock:
                continue
            examined[element.kind] = examined.get(element.kind, 0) + 1
            input_bits = [bit for bits in element.inputs.values() for bit in bits]
            taken = sorted(label for label, cone in reach_of.items()
                           if any(bit in cone for bit in input_bits))
            if not taken:
                continue
            if element.kind == "flop" and element.d_bit is not None:
                direct = netlist.through_buffers(element.d_bit) in source_bits
                others = [bit for pin, bits in element.inputs.items() if pin != "D" for bit in bits]
                if direct and not any(bit in reached for bit in others):
                    first_flops.append(element.name)
                    continue
            key = (element.base, element.domain)
            entry = violations.setdefault(key, {"names": [], "sources": set(), "kind": element.kind})
            entry["names"].append(element.name)
            entry["sources"].update(taken)

        print(f"{port}: examined " + ", ".join(f"{count} {kind}" + ("s" if count != 1 else "")
                                                for kind, count in sorted(examined.items()))
              + f" outside A({port}) and {clock}")
        print(f"{port}: {len(first_flops)} synchronizer first flop(s): "
              + (", ".join(register_list(first_flops)) or "none"))
        for (base, domain), entry in sorted(violations.items()):
            name = register_list(entry["names"])[0] if entry["kind"] in ("flop", "latch") else base
            print(f"VIOLATION {port}: {entry['kind']} {name} in {domain} takes "
                  + ", ".join(sorted(entry["sources"])))
        violations_total += len(violations)
        verdicts.append(f"{port} {sum(examined.values())} examined, A({port}) {len(members)}, "
                        f"{len(first_flops)} synchronizer first flops, {len(violations)} violations")

    verdict = "PASS" if violations_total == 0 else "FAIL"
    print(f"{verdict} reset_data: " + "; ".join(verdicts))
    sys.exit(0 if violations_total == 0 else 1)


# A crash must not read as a violation or a pass.
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL reset_data: could not run, {type(error).__name__}: {error}")
        sys.exit(2)
