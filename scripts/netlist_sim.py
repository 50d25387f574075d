#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
os.chdir(ROOT)

LANES = 8
CHAINS = 8
LEVEL_NAMES = ["top"] + ["lane%d" % lane for lane in range(LANES)]


def env(name, default):
    value = os.environ.get(name, "")
    return value if value else default


class Failure(Exception):
    pass


# NETLIST READER
# Enough of structural Verilog for the netlists that write_verilog gives:
# port and wire declarations, assigns of single bits, and instances with named
# connections, concatenations and bit selects.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("word", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def read_netlist(path):
    tokens = tokenize(open(path).read())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure("%s: unexpected end of file" % path)
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise Failure("%s: expected '%s', found '%s' near token %d" % (path, expected, token[1], position))
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def read_range():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def bits_of(module, kind, text):
        if kind == "const":
            value = text.split("'")[1]
            width = int(text.split("'")[0])
            if value[0] not in "bB":
                raise Failure("%s: constant %s is not binary" % (path, text))
            digits = value[1:].replace("_", "").rjust(width, "0")
            return ["1'b" + digit for digit in digits[-width:]]
        if peek() == "[":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (text, index) for index in range(high, low + step, step)]
            take("]")
            return ["%s[%d]" % (text, high)]
        if kind == "word" and text in module.width:
            high, low = module.width[text]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (text, index) for index in range(high, low + step, step)]
        return [text]

    def read_expression(module):
        kind, text = take()
        if text == "{" and kind == "sym":
            bits = []
            while True:
                bits += read_expression(module)
                separator = take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Failure("%s: bad concatenation near token %d" % (path, position))
        if kind not in ("word", "id", "const"):
            raise Failure("%s: unexpected '%s' in a connection near token %d" % (path, text, position))
        return bits_of(module, kind, text)

    while position < len(tokens):
        kind, text = take()
        if text != "module":
            raise Failure("%s: expected a module, found '%s'" % (path, text))
        module = Module(take()[1])
        if peek() == "(":
            take("(")
            while peek() != ")":
                kind, text = take()
                if kind in ("word", "id"):
                    module.ports.append(text)
            take(")")
        take(";")
        while peek() != "endmodule":
            kind, text = take()
            if text in ("input", "output", "inout", "wire"):
                bus = read_range() if peek() == "[" else None
                while True:
                    name = take()[1]
                    if text != "wire":
                        module.direction[name] = text
                    if bus:
                        module.width[name] = bus
                    if take()[1] == ";":
                        break
            elif text == "assign":
                left = read_expression(module)
                take("=")
                right = read_expression(module)
                take(";")
                if len(left) != len(right):
                    raise Failure("%s: assign of %d bits from %d" % (path, len(left), len(right)))
                module.assigns += list(zip(left, right))
            elif kind in ("word", "id"):
                instance = Instance(text, take()[1])
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = [] if peek() == ")" else read_expression(module)
                    take(")")
                    instance.pins[pin] = bits
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
            else:
                raise Failure("%s: cannot read '%s' in module %s near token %d" % (path, text, module.name, position))
        take("endmodule")
        modules[module.name] = module
    return modules


# CONNECTIVITY
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^D[HL]Lx")


class Level:
    def __init__(self, module, macro_outputs):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        for instance in module.instances:
            outputs = macro_outputs.get(instance.master, OUTPUT_PINS)
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    net = self.net(bit)
                    entry = (instance, pin, len(bits) - 1 - index)
                    if pin in outputs:
                        self.driver[net] = entry
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.port_net = {}
        for port, direction in module.direction.items():
            if port in module.width:
                high, low = module.width[port]
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
            else:
                bits = [port]
            for bit in bits:
                self.port_net[bit] = self.net(bit)
        self.output_ports = {}
        for bit, net in self.port_net.items():
            if module.direction.get(bit.split("[")[0]) == "output":
                self.output_ports.setdefault(net, []).append(bit)

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        a = self.net(left)
        b = self.net(right)
        if a != b:
            self.parent[a] = b

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 else None


# Everything reached from a net through buffers and inverters.
def forward(level, net, targets):
    found = []
    seen = {net}
    queue = [(net, 0)]
    while queue:
        current, parity = queue.pop()
        for port in level.output_ports.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for instance, pin, _ in level.loads.get(current, []):
            master = instance.master
            if BUFFER.match(master) or INVERTER.match(master):
                if pin != "A":
                    continue
                following = level.pin_net(instance, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, parity ^ (1 if INVERTER.match(master) else 0)))
            else:
                target = targets(instance, pin)
                if target:
                    found.append((target, instance, parity))
    return found


# The first driver that is not a buffer or inverter, and the inversions on the way.
def backward(level, net):
    parity = 0
    for _ in range(1000):
        if net in level.port_net.values() and net not in level.driver:
            ports = [bit for bit, port_net in level.port_net.items() if port_net == net]
            return "port " + ports[0], parity
        entry = level.driver.get(net)
        if entry is None:
            return "undriven " + net, parity
        instance, pin, _ = entry
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            parity ^= 1 if INVERTER.match(instance.master) else 0
            net = level.pin_net(instance, "A")
            continue
        return "%s/%s" % (instance.name, pin), parity
    return "loop at " + net, parity


# CHAIN TRACE
def trace_chains(level, name):
    flops = [instance for instance in level.module.instances if SCAN_FLOP.match(instance.master)]
    heads = {}
    for instance in level.module.instances:
        match = re.search(r"g_chain\[(\d+)\]\.u_scan_head\.u_cell$", instance.name)
        if match:
            heads[int(match.group(1))] = instance
    if sorted(heads) != list(range(CHAINS)):
        raise Failure("%s: chain head buffers found for chains %s, expected 0 to %d" % (name, sorted(heads), CHAINS - 1))

    def target(instance, pin):
        if SCAN_FLOP.match(instance.master) and pin == "SI":
            return "flop"
        if LATCH.match(instance.master) and pin == "D" and instance.name.startswith("scan_lockup"):
            return "lockup"
        return None

    chains = []
    placed = {}
    problems = []
    for chain in range(CHAINS):
        net = level.pin_net(heads[chain], "Y")
        members = []
        links = []
        lockups = []
        parity = 0
        tail_parity = None
        while tail_parity is None:
            if net is None:
                problems.append("%s chain %d: an element has no output net after %d flops" % (name, chain, len(members)))
                break
            found = forward(level, net, target)
            if len(found) != 1:
                where = "%s at position %d" % (members[-1].name, len(members) - 1) if members else heads[chain].name
                if not found:
                    problems.append("%s chain %d: broken after %s, no scan input or scan_out reached" % (name, chain, where))
                else:
                    reached = ", ".join("%s %s" % (kind, item if isinstance(item, str) else item.name)
                                        for kind, item, _ in found[:4])
                    problems.append("%s chain %d: branches after %s to %s" % (name, chain, where, reached))
                break
            kind, item, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if item != "scan_out[%d]" % chain:
                    problems.append("%s chain %d: ends on %s" % (name, chain, item))
                    break
                tail_parity = parity
            elif kind == "lockup":
                lockups.append((len(members), item.name))
                net = level.pin_net(item, "Q")
            else:
                if item.name in placed:
                    problems.append("%s chain %d: reaches %s again, already in chain %d" % (name, chain, item.name, placed[item.name]))
                    break
                placed[item.name] = chain
                members.append(item)
                links.append(parity)
                parity = 0
                net = level.pin_net(item, "QN")
        chains.append({"chain": chain, "flops": members, "links": links, "tail_parity": tail_parity, "lockups": lockups})

    unchained = [flop.name for flop in flops if flop.name not in placed]
    if unchained:
        problems.append("%s: %d scan flops are in no chain, first %s" % (name, len(unchained), ", ".join(unchained[:3])))
    if problems:
        raise Failure("; ".join(problems))

    # Every SE pin must hang on one source without inversion.
    sources = {}
    for flop in flops:
        net = level.pin_net(flop, "SE")
        source = backward(level, net) if net else ("open", 0)
        sources.setdefault(source, 0)
        sources[source] += 1
    return chains, sources


def plain_flops(level):
    return sorted(instance.name for instance in level.module.instances
                  if PLAIN_FLOP.match(instance.master) and not SCAN_FLOP.match(instance.master))


# EXCLUSIONS
# Names are compared without the backslashes that Tcl writes before brackets.
def clean(name):
    return name.replace("\\", "")


def lane_exclusions(flops, patterns_path, swap_report):
    problems = []
    patterns = []
    if not os.path.isfile(patterns_path):
        return ["exclusion list %s is missing" % patterns_path], []
    for line in open(patterns_path):
        fields = line.split(None, 1)
        if fields:
            patterns.append(fields[0])
    for flop in flops:
        if not any(fnmatch.fnmatchcase(clean(flop), clean(pattern).replace("[", "[[]")) for pattern in patterns):
            problems.append("lane register %s is out of the chains but matches no exclusion pattern" % flop)
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(clean(flop), clean(pattern).replace("[", "[[]")) for flop in flops):
            problems.append("lane exclusion pattern %s matches no register outside the chains" % pattern)
    if not os.path.isfile(swap_report):
        problems.append("lane swap report %s is missing" % swap_report)
        return problems, patterns
    kept = set(clean(line.split()[1]) for line in open(swap_report) if line.startswith("kept "))
    if kept != set(clean(flop) for flop in flops):
        missing = sorted(kept - set(clean(flop) for flop in flops))
        extra = sorted(set(clean(flop) for flop in flops) - kept)
        problems.append("lane registers out of the chains differ from %s: %d only in the report %s, %d only in the netlist %s"
                        % (swap_report, len(missing), missing[:3], len(extra), extra[:3]))
    return problems, patterns


def top_exclusions(level, flops, swap_log):
    problems = []
    clock_net = level.port_net.get("clk")
    for flop in flops:
        instance = next(item for item in level.module.instances if item.name == flop)
        source, parity = backward(level, level.pin_net(instance, "CLK"))
        free_running = source == "port clk" and parity == 0
        first_stage = re.search(r"sync.*\.stage1", clean(flop)) is not None
        # The sum gate's enable register feeds only ENA pins, which test_mode overrides.
        sum_enable = clean(flop).startswith("sum_gate_enable")
        if not (free_running or first_stage or sum_enable or clean(flop).startswith("u_scan_lfsr.")):
            problems.append("top register %s is out of the chains but is neither on the free-running clk (%s), "
                            "a synchronizer's first stage, the sum gate's enable nor in the scan LFSR" % (flop, source))
    for instance in level.module.instances:
        if SCAN_FLOP.match(instance.master):
            source, parity = backward(level, level.pin_net(instance, "CLK"))
            if source == "port clk":
                problems.append("top scan flop %s runs on the free-running clk" % instance.name)
    if not os.path.isfile(swap_log):
        problems.append("top swap log %s is missing" % swap_log)
        return problems
    kept = []
    listing = False
    for line in open(swap_log):
        if re.match(r"swapped \d+ flops, kept \d+ out of the chains", line):
            listing = True
            kept = []
        elif listing and line.startswith("  "):
            kept.append(clean(line.strip()))
        elif listing:
            listing = False
    # The tree stage copies the sum gate's enable register beside each gate
    # copy (sum_gate_enable_r<region>, with _apart or _together after it for
    # the copies of the lane results and of the select), after the swap log
    # was written.
    copies = [flop for flop in flops if re.fullmatch(r"sum_gate_enable_r\d+(_apart|_together)?", clean(flop))]
    if copies and not any(name.startswith("sum_gate_enable$") or name == "sum_gate_enable" for name in kept):
        problems.append("top has copies of sum_gate_enable but the swap log %s keeps no such register" % swap_log)
    swapped_out = set(clean(flop) for flop in flops if flop not in copies)
    if not kept:
        problems.append("top swap log %s lists no kept registers" % swap_log)
    elif set(kept) != swapped_out:
        missing = sorted(set(kept) - swapped_out)
        extra = sorted(swapped_out - set(kept))
        problems.append("top registers out of the chains differ from %s: %d only in the log %s, %d only in the netlist %s"
                        % (swap_log, len(missing), missing[:3], len(extra), extra[:3]))
    for required in ("u_clock_control.pause_count", "u_clock_control.capture_left", "u_clock_control.scan_phase",
                     "u_clock_control.scan_enable", "u_clock_control.scan_fill_enable", "sum_gate_enable",
                     "u_core_reset_sync.", "u_scan_lfsr."):
        if not any(clean(flop).startswith(required) for flop in flops):
            problems.append("top has no register %s* outside the chains" % required)
    return problems


def stitch_report(chains, path):
    """The lane's stitching report gives each chain's length and tail."""
    problems = []
    if not os.path.isfile(path):
        return ["stitching report %s is missing" % path]
    rows = {}
    for line in open(path):
        match = re.match(r"chain (\d+)\s+flops (\d+)\s+head (\S+)\s+tail (\S+)", line)
        if match:
            rows[int(match.group(1))] = (int(match.group(2)), clean(match.group(3)), clean(match.group(4)))
    if sorted(rows) != list(range(CHAINS)):
        return ["stitching report %s lists chains %s" % (path, sorted(rows))]
    for chain in chains:
        length, _, tail = rows[chain["chain"]]
        if length != len(chain["flops"]):
            problems.append("chain %d has %d flops in the netlist and %d in %s" % (chain["chain"], len(chain["flops"]), length, path))
        elif tail != clean(chain["flops"][-1].name):
            problems.append("chain %d ends on %s in the netlist and on %s in %s" % (chain["chain"], chain["flops"][-1].name, tail, path))
    return problems


def chain_order(chains, path, level_name):
    """An optional chain list: one line 'chain C position P flop NAME' per flop."""
    problems = []
    expected = {}
    for line in open(path):
        match = re.match(r"chain (\d+) position (\d+) flop (\S+)", line)
        if match:
            expected.setdefault(int(match.group(1)), {})[int(match.group(2))] = clean(match.group(3))
    for chain in chains:
        listed = expected.get(chain["chain"], {})
        names = [clean(flop.name) for flop in chain["flops"]]
        if len(listed) != len(names):
            problems.append("%s chain %d has %d flops, the chain list %s has %d" % (level_name, chain["chain"], len(names), path, len(listed)))
            continue
        for position, name in enumerate(names):
            if listed.get(position) != name:
                problems.append("%s chain %d position %d is %s in the netlist and %s in %s"
                                % (level_name, chain["chain"], position, name, listed.get(position), path))
                break
    return problems


def write_chain_list(chains, path):
    with open(path, "w") as handle:
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                handle.write("chain %d position %d flop %s\n" % (chain["chain"], position, clean(flop.name)))


# CELL MODELS
def split_modules(path):
    text = open(path).read()
    return {match.group(1): match.group(0) for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, flags=re.S | re.M)}


def cell_library(masters, blank_masters, kit_folder, own_models, out_path):
    kit = {}
    kit_files = sorted(path for path in glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*_RVT_*.v")) if "_SEQ_" not in path)
    if not kit_files:
        raise Failure("no kit cell models under %s" % kit_folder)
    for path in kit_files:
        kit.update(split_modules(path))
    own = split_modules(own_models)
    written = []
    with open(out_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for master in sorted(masters):
            match = re.match(r"^(.*)_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                continue
            base = match.group(1) + "_ASAP7_75t_R"
            source = own.get(base) or kit.get(base)
            if source is None:
                if master in blank_masters:
                    handle.write("module %s;\nendmodule\n" % master)
                    written.append(master)
                    continue
                raise Failure("no simulation model for %s" % master)
            if "altos_" in source:
                raise Failure("the kit model of %s uses a table primitive, which needs a model in %s" % (base, own_models))
            source = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
            source = re.sub(r"^module\s+" + re.escape(base) + r"\b", "module " + master, source)
            handle.write(source + "\n")
            written.append(master)
    return written


# HARNESS TABLES
def sv_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def sv_path(prefix, name, pin):
    return "%s.%s.%s" % (prefix, sv_name(name), pin)


def write_tables(out_dir, entries, clocks, srams, enables, fills=None):
    flops = []
    links = []
    rows = []
    for entry in entries:
        chain = entry["trace"]
        rows.append((entry["level"], entry["port"], chain["chain"], len(flops), len(chain["flops"]),
                     entry["in_parity"], chain["tail_parity"] ^ entry["out_parity"]))
        for flop, link in zip(chain["flops"], chain["links"]):
            flops.append((entry["prefix"], flop.name))
            links.append(link)
    links_path = os.path.join(os.path.abspath(out_dir), "links.mem")
    with open(links_path, "w") as handle:
        handle.write("\n".join(str(link) for link in links) + "\n")

    def array(kind, name, values):
        return "  %s %s [CHAIN_COUNT] = '{%s};\n" % (kind, name, ", ".join(str(value) for value in values))

    with open(os.path.join(out_dir, "netsim_sizes.svh"), "w") as handle:
        handle.write("  localparam int CHAIN_COUNT = %d;\n" % len(rows))
        handle.write("  localparam int FLOP_COUNT  = %d;\n" % len(flops))
        handle.write("  localparam int MAX_LENGTH  = %d;\n" % max(row[4] for row in rows))
        handle.write("  localparam int SRAM_COUNT  = %d;\n\n" % len(srams))
        handle.write(array("int", "chain_level", [row[0] for row in rows]))
        handle.write(array("int", "chain_port", [row[1] for row in rows]))
        handle.write(array("int", "chain_bit", [row[2] for row in rows]))
        handle.write(array("int", "chain_first", [row[3] for row in rows]))
        handle.write(array("int", "chain_length", [row[4] for row in rows]))
        handle.write(array("bit", "chain_in_parity", [row[5] for row in rows]))
        handle.write(array("bit", "chain_out_parity", [row[6] for row in rows]))
        handle.write("  bit link_parity [FLOP_COUNT];\n\n")
        handle.write("  task automatic load_links();\n    $readmemb(\"%s\", link_parity);\n  endtask\n" % links_path)

    with open(os.path.join(out_dir, "netsim_probes.svh"), "w") as handle:
        handle.write("  wire [LEVELS-1:0] level_clock;\n")
        for index, path in enumerate(clocks):
            handle.write("  assign level_clock[%d] = %s;\n" % (index, path))
        handle.write("  wire [LEVELS-1:0] level_enable;\n")
        for index, path in enumerate(enables):
            handle.write("  assign level_enable[%d] = %s;\n" % (index, path))
        if fills:
            handle.write("  wire [LEVELS-1:0] level_fill;\n")
            for index, path in enumerate(fills):
                handle.write("  assign level_fill[%d] = %s;\n" % (index, path))
        for task, pin, target in (("sample_d", "D", "flop_d"), ("sample_qn", "QN", "flop_qn")):
            handle.write("\n  task automatic %s();\n" % task)
            for index, (prefix, name) in enumerate(flops):
                handle.write("    %s[%d] = %s;\n" % (target, index, sv_path(prefix, name, pin)))
            handle.write("  endtask\n")
        handle.write("\n  task automatic fill_srams();\n")
        for prefix, name in srams:
            memory = "%s.%s" % (prefix, sv_name(name))
            handle.write("    for (int row = 0; row < 128; row++) %s.mem[row] = {random_word(), random_word()};\n" % memory)
            handle.write("    %s.rdata_out = {random_word(), random_word()};\n" % memory)
        handle.write("  endtask\n")


# SIMULATORS
def run(command, log_path, timeout, cwd=ROOT):
    started = time.time()
    with open(log_path, "w") as log:
        log.write("$ " + shlex.join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except FileNotFoundError as error:
            status = "missing (%s)" % error
    return status, time.time() - started


# Port width and connection messages on the netlist or the cell models fail a
# run, because a simulator pads or drops such a connection and goes on. An
# output left open (the clock tree's load cells) is the one allowed.
def compile_messages(log_path, simulator, netlists):
    problems = []
    lines = open(log_path).read().splitlines()[1:]
    if simulator == "icarus":
        return ["compiler message: " + line for line in lines if line.strip()][:5]
    for line in lines:
        match = re.match(r"%(Warning|Error)-?(\w*): ([^:]+):\d+:\d+: (.*)", line)
        if not match or match.group(3) not in netlists:
            continue
        missing = re.match(r"Instance has missing pin: '(\w+)'", match.group(4))
        if match.group(2) == "PINMISSING" and missing and missing.group(1) in OUTPUT_PINS:
            continue
        problems.append("compiler message: " + line)
    return problems[:5]


def compile_and_run(args, simulator, out_dir, top, sources, includes, plusargs, label, netlists):
    threads = str(args.threads)
    compile_log = os.path.join(out_dir, "compile.log")
    if simulator == "icarus":
        binary = os.path.join(out_dir, "sim.vvp")
        command = ["iverilog", "-g2012", "-s", top, "-o", binary] + ["-I" + path for path in includes] + sources
        status, compile_seconds = run(command, compile_log, args.compile_timeout)
        if status != 0:
            raise Failure("%s: compile status %s, see %s" % (label, status, compile_log))
        simulate = ["vvp", "-n", binary] + plusargs
    else:
        folder = os.path.join(out_dir, "obj")
        command = ["verilator", "--binary", "--timing", "-j", threads, "--top-module", top, "-Mdir", folder,
                   "-O1", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-style",
                   "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
                   "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + ["-I" + path for path in includes] + sources
        status, compile_seconds = run(command, compile_log, args.compile_timeout)
        if status != 0:
            raise Failure("%s: compile status %s, see %s" % (label, status, compile_log))
        simulate = [os.path.join(folder, "V" + top)] + plusargs
    problems = compile_messages(compile_log, simulator, netlists)
    if problems:
        raise Failure("%s: %s" % (label, "; ".join(problems)))
    log_path = os.path.join(out_dir, "sim.log")
    status, run_seconds = run(simulate, log_path, args.timeout)
    if status == "timeout":
        raise Failure("%s: simulation timed out after %d s" % (label, args.timeout))
    return log_path, status, compile_seconds, run_seconds


def judge_harness(log_path, status, chain_count, minimum, window_minimum=None):
    """The harness's own lines decide; anything it did not say is a failure."""
    problems = []
    end = None
    compared = {}
    sampled = {}
    for line in open(log_path):
        line = line.rstrip("\n")
        if line.startswith("$ ") or not line.strip():
            continue
        if line.startswith("netsim: error "):
            problems.append(line[len("netsim: error "):])
        elif line.startswith("netsim: chain "):
            fields = dict(re.findall(r"(\w+)=(\S+)", line))
            compared[int(fields["index"])] = int(fields["compared"])
        elif line.startswith("netsim: window "):
            fields = dict(re.findall(r"(\w+)=(\S+)", line))
            sampled[int(fields["index"])] = int(fields["sampled"])
        elif line.startswith("netsim: end "):
            end = dict(re.findall(r"(\w+)=(\S+)", line))
        elif line.startswith("netsim: "):
            continue
        elif re.search(r"VCD info|^\S+\.sv:\d+: \$finish|^- \S+:\d+: Verilog \$finish|^- S i m u l a t i o n|^- Verilator", line):
            continue
        else:
            problems.append("unrecognised line: " + line[:200])
    if status != 0:
        problems.append("simulator exit status %s" % status)
    if end is None:
        problems.append("the harness did not reach its end")
    elif int(end.get("errors", "-1")) != 0:
        problems.append("the harness counted %s errors" % end.get("errors"))
    for index in range(chain_count):
        if compared.get(index, 0) < minimum[index]:
            problems.append("chain %d was compared in %d cycles, fewer than %d" % (index, compared.get(index, 0), minimum[index]))
        if window_minimum and sampled.get(index, 0) < window_minimum[index]:
            problems.append("chain %d was sampled at its earliest sample %d times, fewer than %d"
                            % (index, sampled.get(index, 0), window_minimum[index]))
    return problems, end


# NETLISTS
def netlist_from(source, out_dir, name, args):
    """A .v is used as it is; a database is written out with OpenROAD first."""
    if not os.path.isfile(source):
        raise Failure("netlist source %s is missing" % source)
    if source.endswith(".v"):
        return source
    if not source.endswith(".odb"):
        raise Failure("netlist source %s is neither .v nor .odb" % source)
    netlist = os.path.join(out_dir, name + ".v")
    script = os.path.join(out_dir, name + "_write.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (source, netlist))
    status, _ = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), script],
                    os.path.join(out_dir, name + "_write.log"), 600)
    if status != 0 or not os.path.isfile(netlist):
        raise Failure("writing %s from %s failed (%s), see %s_write.log" % (netlist, source, status, name))
    return netlist


def level_of(modules, name, path):
    if name not in modules:
        raise Failure("%s has no module %s" % (path, name))
    return modules[name]


def masters_of(modules):
    masters = set()
    blank = set()
    used = {}
    for module in modules:
        for instance in module.instances:
            if "VDD" in instance.pins or "VSS" in instance.pins:
                raise Failure("%s connects supply pins on %s; the netlist must be written without them" % (module.name, instance.name))
            masters.add(instance.master)
            used.setdefault(instance.master, []).append(bool(instance.pins))
    for master, connected in used.items():
        if not any(connected):
            blank.add(master)
    return masters, blank


def describe_chains(label, chains, sources, handle):
    for chain in chains:
        handle.write("%s chain %d: %d flops, %d lockup latches, head to tail inversions %d\n"
                     % (label, chain["chain"], len(chain["flops"]), len(chain["lockups"]),
                        (sum(chain["links"]) + len(chain["flops"]) + chain["tail_parity"]) % 2))
    for (source, parity), count in sorted(sources.items()):
        handle.write("%s SE pins: %d from %s%s\n" % (label, count, source, " inverted" if parity else ""))


# LANE SCAN
def scan_lane(args, out_dir, summary):
    lane_netlist = netlist_from(args.lane_netlist, out_dir, "willow_lane", args)
    modules = read_netlist(lane_netlist)
    lane = Level(level_of(modules, "willow_lane", lane_netlist), {})
    chains, sources = trace_chains(lane, "lane")
    problems = []
    if len(sources) != 1 or list(sources)[0] != ("port scan_en", 0):
        problems.append("lane SE pins are driven from %s, not the scan_en port alone" % sorted(sources))
    problems += stitch_report(chains, args.lane_chains)
    if args.lane_order:
        problems += chain_order(chains, args.lane_order, "lane")
    excluded = plain_flops(lane)
    exclusion_problems, _ = lane_exclusions(excluded, args.lane_exclusions, args.lane_swap_report)
    problems += exclusion_problems
    write_chain_list(chains, os.path.join(out_dir, "chains.txt"))
    with open(os.path.join(out_dir, "structure.txt"), "w") as handle:
        describe_chains("lane", chains, sources, handle)
        for flop in excluded:
            handle.write("lane excluded %s\n" % clean(flop))
    summary.append("netlist %s: %d chains of %s flops, %d registers out of the chains"
                   % (lane_netlist, len(chains), "/".join(str(len(chain["flops"])) for chain in chains), len(excluded)))
    for flop in excluded:
        summary.append("  excluded %s" % clean(flop))
    if problems:
        raise Failure("; ".join(problems))

    entries = [{"level": 0, "port": chain["chain"], "in_parity": 0, "out_parity": 0, "prefix": "dut", "trace": chain}
               for chain in chains]
    srams = [("dut", instance.name) for instance in lane.module.instances if instance.master == "fakeregfile_128x64"]
    write_tables(out_dir, entries, ["dut.clk"], srams, ["dut.scan_en"])
    masters, blank = masters_of([lane.module])
    cells = os.path.join(out_dir, "cells.v")
    cell_library(masters, blank, args.kit_verilog, "tb/scan/asap7_sequential.v", cells)

    sources_list = [cells, "sim/fakeregfile_128x64.sv", lane_netlist, "tb/scan/lane_scan_tb.sv"]
    log_path, status, compile_seconds, run_seconds = compile_and_run(
        args, args.simulator, out_dir, "lane_scan_tb", sources_list, [out_dir, "tb/scan"],
        ["+seed=%d" % args.seed, "+shift_period_ns=%s" % args.shift_period], "lane scan", [cells, lane_netlist])
    minimum = [2 * len(chain["flops"]) for chain in chains]
    problems, end = judge_harness(log_path, status, len(chains), minimum)
    summary.append("lane scan: compile %.0f s, simulation %.0f s with %s" % (compile_seconds, run_seconds, args.simulator))
    if end and "pulses" in end:
        summary.append("lane scan: %s shift pulses, %s compared tail bits, %s checked flop states, %s captured flops that changed"
                       % (end["pulses"], end["compared"], end["states"], end["captured_changes"]))
    if problems:
        raise Failure("; ".join(problems[:12]))


# TOP SCAN
def scan_top(args, out_dir, summary):
    top_netlist = netlist_from(args.top_netlist, out_dir, "willow_top", args)
    lane_netlist = netlist_from(args.lane_netlist, out_dir, "willow_lane", args)
    lane_modules = read_netlist(lane_netlist)
    lane_module = level_of(lane_modules, "willow_lane", lane_netlist)
    top_modules = read_netlist(top_netlist)
    if "willow_lane" in top_modules:
        raise Failure("%s defines willow_lane itself; the lanes must be black boxes" % top_netlist)
    lane_outputs = {port for port, direction in lane_module.direction.items() if direction == "output"}
    top = Level(level_of(top_modules, "willow_top", top_netlist), {"willow_lane": lane_outputs,
                                                                     "fakeregfile_128x64": {"rdata_out"}})
    lane = Level(lane_module, {})
    top_chains, top_sources = trace_chains(top, "top")
    lane_chains, lane_sources = trace_chains(lane, "lane")
    problems = []

    # LANE PORTS
    # Each lane's scan pins must reach the top's ports of its own chain
    # numbers through buffers only, and its clock and scan_en pins must come
    # from the spine gate of its lane and the clock control.
    lanes = {}
    for instance in top.module.instances:
        match = re.fullmatch(r"u_lane(\d)", instance.name)
        if instance.master == "willow_lane" and match:
            lanes[int(match.group(1))] = instance
    if sorted(lanes) != list(range(LANES)):
        raise Failure("top has lane instances %s" % sorted(lanes))
    in_parity = {}
    out_parity = {}
    for index, instance in lanes.items():
        for chain in range(CHAINS):
            port = CHAINS * (index + 1) + chain
            net = top.net(instance.pins["scan_in"][CHAINS - 1 - chain])
            source, parity = backward(top, net)
            if source != "port scan_in[%d]" % port:
                problems.append("u_lane%d scan_in[%d] comes from %s, not scan_in[%d]" % (index, chain, source, port))
            in_parity[(index, chain)] = parity
            net = top.net(instance.pins["scan_out"][CHAINS - 1 - chain])
            found = forward(top, net, lambda inst, pin: None)
            ports = [(item, parity) for kind, item, parity in found if kind == "port"]
            if len(ports) != 1 or ports[0][0] != "scan_out[%d]" % port:
                problems.append("u_lane%d scan_out[%d] reaches %s, not scan_out[%d] alone" % (index, chain, ports, port))
                out_parity[(index, chain)] = 0
            else:
                out_parity[(index, chain)] = ports[0][1]
        for pin in ("scan_en", "scan_fill", "clk"):
            source, parity = backward(top, top.net(instance.pins[pin][0]))
            summary.append("u_lane%d %s from %s%s" % (index, pin, source, " inverted" if parity else ""))
            if pin == "clk" and (parity or "g_lane_gate[%d]" % index not in source):
                problems.append("u_lane%d clk comes from %s%s, not its own spine gate" % (index, source, " inverted" if parity else ""))
    lane_se = set(backward(top, top.net(lanes[index].pins["scan_en"][0])) for index in lanes)
    if len(lane_se) != 1:
        problems.append("the lanes' scan_en pins come from different sources %s" % sorted(lane_se))
    lane_fill = set(backward(top, top.net(lanes[index].pins["scan_fill"][0])) for index in lanes)
    if len(lane_fill) != 1 or not list(lane_fill)[0][0].startswith("u_clock_control."):
        problems.append("the lanes' scan_fill pins come from %s, not one register of the clock control" % sorted(lane_fill))
    if len(top_sources) != 1 or set(top_sources) != lane_se:
        problems.append("top SE pins come from %s, the lanes' scan_en from %s" % (sorted(top_sources), sorted(lane_se)))
    if len(lane_sources) != 1 or list(lane_sources)[0] != ("port scan_en", 0):
        problems.append("lane SE pins are driven from %s, not the scan_en port alone" % sorted(lane_sources))
    if args.top_order:
        problems += chain_order(top_chains, args.top_order, "top")
    if args.lane_order:
        problems += chain_order(lane_chains, args.lane_order, "lane")
    problems += stitch_report(lane_chains, args.lane_chains)

    excluded_top = plain_flops(top)
    excluded_lane = plain_flops(lane)
    problems += top_exclusions(top, excluded_top, args.top_swap_log)
    lane_problems, _ = lane_exclusions(excluded_lane, args.lane_exclusions, args.lane_swap_report)
    problems += lane_problems
    write_chain_list(top_chains, os.path.join(out_dir, "chains_top.txt"))
    write_chain_list(lane_chains, os.path.join(out_dir, "chains_lane.txt"))
    with open(os.path.join(out_dir, "structure.txt"), "w") as handle:
        describe_chains("top", top_chains, top_sources, handle)
        describe_chains("lane", lane_chains, lane_sources, handle)
        for flop in excluded_top:
            handle.write("top excluded %s\n" % clean(flop))
        for flop in excluded_lane:
            handle.write("lane excluded %s (in every lane)\n" % clean(flop))
    summary.append("netlists %s and %s: top chains of %s flops, lane chains of %s flops"
                   % (top_netlist, lane_netlist, "/".join(str(len(chain["flops"])) for chain in top_chains),
                      "/".join(str(len(chain["flops"])) for chain in lane_chains)))
    summary.append("%d top registers and %d registers in each lane are out of the chains:" % (len(excluded_top), len(excluded_lane)))
    for flop in excluded_top:
        summary.append("  top  %s" % clean(flop))
    for flop in excluded_lane:
        summary.append("  lane %s" % clean(flop))
    if problems:
        raise Failure("; ".join(problems))

    # TABLES
    entries = [{"level": 0, "port": chain["chain"], "in_parity": 0, "out_parity": 0, "prefix": "dut", "trace": chain}
               for chain in top_chains]
    for index in range(LANES):
        for chain in lane_chains:
            entries.append({"level": index + 1, "port": CHAINS * (index + 1) + chain["chain"],
                            "in_parity": in_parity[(index, chain["chain"])],
                            "out_parity": out_parity[(index, chain["chain"])],
                            "prefix": "dut.u_lane%d" % index, "trace": chain})
    top_gate = [instance for instance in top.module.instances if instance.name == "u_clock_control.u_top_gate.u_cell"]
    if len(top_gate) != 1:
        raise Failure("top has no clock gate u_clock_control.u_top_gate.u_cell")
    clocks = [sv_path("dut", top_gate[0].name, "GCLK")] + ["dut.u_lane%d.clk" % index for index in range(LANES)]
    enables = ["dut.u_lane0.scan_en"] + ["dut.u_lane%d.scan_en" % index for index in range(LANES)]
    fills = ["dut.u_lane0.scan_fill"] + ["dut.u_lane%d.scan_fill" % index for index in range(LANES)]
    srams = [("dut.u_lane%d" % index, instance.name) for index in range(LANES)
             for instance in lane.module.instances if instance.master == "fakeregfile_128x64"]
    write_tables(out_dir, entries, clocks, srams, enables, fills)
    masters, blank = masters_of([top.module, lane.module])
    cells = os.path.join(out_dir, "cells.v")
    cell_library(masters, blank, args.kit_verilog, "tb/scan/asap7_sequential.v", cells)

    sources_list = [cells, "sim/fakeregfile_128x64.sv", lane_netlist, top_netlist, "tb/scan/top_scan_tb.sv"]
    log_path, status, compile_seconds, run_seconds = compile_and_run(
        args, args.simulator, out_dir, "top_scan_tb", sources_list, [out_dir, "tb/scan"], ["+seed=%d" % args.seed], "top scan",
        [cells, lane_netlist, top_netlist])
    minimum = [2 * len(entry["trace"]["flops"]) for entry in entries]
    problems, end = judge_harness(log_path, status, len(entries), minimum, minimum)
    summary.append("top scan: compile %.0f s, simulation %.0f s with %s" % (compile_seconds, run_seconds, args.simulator))
    if end and "cycles" in end:
        summary.append("top scan: %s core cycles, %s compared tail bits, %s tail bits at the earliest sample, "
                       "%s checked flop states, %s captured flops that changed"
                       % (end["cycles"], end["compared"], end.get("sampled", "no"), end["states"], end["captured_changes"]))
    if problems:
        raise Failure("; ".join(problems[:12]))


# BIST
def bist_lane(args, out_dir, summary):
    lane_netlist = netlist_from(args.lane_netlist, out_dir, "willow_lane", args)
    modules = read_netlist(lane_netlist)
    lane = level_of(modules, "willow_lane", lane_netlist)
    srams = [instance.name for instance in lane.instances if instance.master == "fakeregfile_128x64"]
    if len(srams) != 6:
        raise Failure("lane netlist has %d SRAMs, not 6" % len(srams))
    design = json.load(open(args.lane_design))
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if re.search(r"\+test=(bist|bist_fault)\b", plusargs)]
    if not runs:
        raise Failure("%s has no bist or bist_fault run" % args.lane_design)

    # A stuck bit in each SRAM that the bench's own runs leave out, so that
    # every fail flag is seen to work on the netlist.
    for sram in range(6):
        if not any("g_sram[%d]" % sram in plusargs for plusargs in runs):
            runs.append("+test=bist_fault +sram_stuck_path=g_sram[%d] +sram_stuck_bit=%d +fault_sram=%d"
                        % (sram, (11 * sram + 3) % 64, sram))
    masters, blank = masters_of([lane])
    cells = os.path.join(out_dir, "cells.v")
    cell_library(masters, blank, args.kit_verilog, "tb/scan/asap7_sequential.v", cells)
    package = [path for path in design["files"] if path.endswith("willow_pkg.sv")]
    sources_list = package + [cells, "sim/fakeregfile_128x64.sv", lane_netlist] + design["bench"]["files"]
    first = True
    problems = []
    for index, plusargs in enumerate(runs):
        run_dir = os.path.join(out_dir, "run%d" % index)
        os.makedirs(run_dir, exist_ok=True)
        extra = args.bist_plusargs.split() if args.bist_plusargs else []
        arguments = plusargs.split() + extra + ["+period_ns=0.889"]
        if first:
            log_path, status, compile_seconds, run_seconds = compile_and_run(
                args, "verilator", out_dir, design["bench"]["top"], sources_list, [], arguments, "lane bench",
                [cells, lane_netlist])
            shutil.move(log_path, os.path.join(run_dir, "sim.log"))
            binary = os.path.join(out_dir, "obj", "V" + design["bench"]["top"])
            summary.append("lane bench on the netlist: compile %.0f s with verilator" % compile_seconds)
            first = False
        else:
            status, run_seconds = run([binary] + arguments, os.path.join(run_dir, "sim.log"), args.timeout)
        log = open(os.path.join(run_dir, "sim.log")).read()
        verdict = "PASS" if status == 0 and "BENCH PASS" in log and "BENCH FAIL" not in log else "FAIL"
        summary.append("%s %s: %.0f s" % (verdict, " ".join(arguments), run_seconds))
        if verdict != "PASS":
            lines = [line for line in log.splitlines() if "BENCH" in line or "] " in line][:3]
            problems.append("%s (status %s): %s" % (" ".join(arguments), status, " | ".join(lines)))
    if problems:
        raise Failure("; ".join(problems))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan and BIST simulations of the final netlists")
    parser.add_argument("check", choices=["lane", "top", "bist"])
    parser.add_argument("--lane-netlist", default=env("NETSIM_LANE_NETLIST", "build/willow_lane/final.v"))
    parser.add_argument("--top-netlist", default=env("NETSIM_TOP_NETLIST", "build/willow_top/final.v"))
    parser.add_argument("--lane-chains", default=env("NETSIM_LANE_CHAINS", "build/willow_lane/reports/scan_chains.txt"))
    parser.add_argument("--lane-swap-report", default=env("NETSIM_LANE_SWAP", "build/willow_lane/reports/scan_swap.txt"))
    parser.add_argument("--lane-exclusions", default=env("NETSIM_LANE_EXCLUSIONS", "flow/willow_lane/scan_exclusions.txt"))
    parser.add_argument("--top-swap-log", default=env("NETSIM_TOP_SWAP_LOG", "build/willow_top/logs/6_scan_swap.log"))
    parser.add_argument("--lane-order", default=env("NETSIM_LANE_ORDER", ""))
    parser.add_argument("--top-order", default=env("NETSIM_TOP_ORDER", ""))
    parser.add_argument("--lane-design", default=env("NETSIM_LANE_DESIGN", "designs/willow_lane.json"))
    parser.add_argument("--kit-verilog", default=env("NETSIM_KIT_VERILOG",
                                                     os.path.join(env("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")))
    parser.add_argument("--simulator", default=env("NETSIM_SIMULATOR", "icarus"), choices=["icarus", "verilator"])
    parser.add_argument("--out", default="")
    parser.add_argument("--seed", type=int, default=int(env("NETSIM_SEED", "1")))
    parser.add_argument("--shift-period", default=env("NETSIM_SHIFT_PERIOD_NS", "3.556"))
    parser.add_argument("--bist-plusargs", default=env("NETSIM_BIST_PLUSARGS", ""))
    parser.add_argument("--threads", type=int, default=int(env("NETSIM_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=int(env("NETSIM_TIMEOUT", "3600")))
    parser.add_argument("--compile-timeout", type=int, default=int(env("NETSIM_COMPILE_TIMEOUT", "3600")))
    args = parser.parse_args()

    out_dir = args.out or os.path.join(env("NETSIM_BUILD", "build/netsim"), args.check)
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)
    summary = []
    started = time.time()
    verdict = "PASS"
    reason = ""
    try:
        {"lane": scan_lane, "top": scan_top, "bist": bist_lane}[args.check](args, out_dir, summary)
    except Failure as error:
        verdict = "FAIL"
        reason = str(error)
    except Exception as error:
        verdict = "FAIL"
        reason = "script error %s: %s" % (type(error).__name__, error)
    summary.append("%s netsim %s in %.0f s%s" % (verdict, args.check, time.time() - started, ": " + reason if reason else ""))
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
