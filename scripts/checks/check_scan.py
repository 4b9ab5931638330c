#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

from openroad_run import (BUILD, CHECKS, PLATFORM, REPO, CheckError, latest_database, run_openroad,
                          say)

CHECK = "check-scan"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
CHAINS = {"adf_slice": [0, 1], "baboon_adf": list(range(20))}
SLICE_COUNT = 8
FLAVOURS = ("R", "L", "SL")
PATTERN_HEAD = "00110101"
PATTERN_BITS = 96
SHIFT_PERIOD_NS = 10
# Scan flops have QN only. Buffers pass the chain, inverters invert it.
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^INV")


# Cell models

def split_items(text, keyword):
    pattern = re.compile(rf"^\s*{keyword}\s+(\w+)\b.*?^\s*end{keyword}\b", re.M | re.S)
    return [(match.group(1), match.group(0)) for match in pattern.finditer(text)]


def build_cell_models(folder):
    """Write every platform cell in each flavour into one model file."""
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise CheckError("no cell models under the platform's verilog/stdcell")
    primitives = {}
    modules = {}
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for name, body in split_items(text, "primitive"):
            primitives.setdefault(name, body)
        for name, body in split_items(text, "module"):
            modules.setdefault(name, body)

    # Give flops a clock-to-output delay. Gated clocks reach their flops a
    # few deltas after the root clock, and without a delay a flop behind a
    # gate would already see the new value of the stage before it.
    output_buffer = re.compile(r"^(\s*buf\s*)\((\s*QN?\s*,)", re.M)
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for name, body in modules.items():
        if re.match(r"^(DFF|SDF|DHL|DLL)", name):
            body = output_buffer.sub(r"\1#0.02 (\2", body)
        for flavour in FLAVOURS:
            lines.append("`celldefine")
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            lines.append("`endcelldefine")
    path = os.path.join(folder, "asap7_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, {name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                  for name in modules for flavour in FLAVOURS}


def lef_directions():
    """Pin directions of every cell, from the platform LEFs."""
    directions = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).upper() if direction else "INOUT"
    return directions


# Netlist reading

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand_bus(declaration):
    match = re.match(r"^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.+)$", declaration)
    if not match:
        return [clean(name) for name in declaration.split(",")]
    high, low = int(match.group(1)), int(match.group(2))
    names = [clean(name) for name in match.group(3).split(",")]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\\?\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
        if not modules:
            raise CheckError(f"no module in {path}")
        self.modules = {clean(name): (ports, body) for name, ports, body in modules}
        self.path = path

    def load(self, top):
        if top not in self.modules:
            raise CheckError(f"module {top} not in {os.path.basename(self.path)}")
        port_text, body = self.modules[top]
        self.top = top
        self.port_order = [clean(name) for name in port_text.split(",") if name.strip()]
        self.ports = {}
        self.port_width = {}
        self.instances = {}
        self.alias = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                declaration = statement[len(keyword):]
                bits = expand_bus(declaration)
                for bit in bits:
                    self.ports[bit] = keyword
                match = re.match(r"^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(\S+)", declaration)
                if match:
                    self.port_width[clean(match.group(3))] = (int(match.group(1)), int(match.group(2)))
                else:
                    self.port_width[clean(declaration)] = None
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
                if not match:
                    raise CheckError(f"unparsed statement: {statement[:100]}")
                self.alias[clean(match.group(1))] = clean(match.group(2))
            else:
                match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not match:
                    raise CheckError(f"unparsed statement: {statement[:100]}")
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", match.group(3)):
                    value = pin.group(2)
                    if value.startswith("{") and value.endswith("}"):
                        bits = [clean(bit) for bit in value[1:-1].split(",")]
                        for position, bit in enumerate(reversed(bits)):
                            pins[f"{pin.group(1)}[{position}]"] = bit
                    elif value:
                        pins[pin.group(1)] = clean(value)
                self.instances[clean(match.group(2))] = (match.group(1), pins)
        if not self.ports:
            raise CheckError(f"module {top} declares no port")

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# Chain tracing

def net_loads(netlist, directions):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "INPUT":
                loads.setdefault(netlist.root(net), []).append((name, cell, pin))
    return loads


def follow_buffers(netlist, loads, net):
    """Loads reached from a net through buffers and inverters, with the inversions on the way."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found.append((current, None, None, None, inversions))
        for name, cell, pin in loads.get(current, []):
            if (PASS_CELL.match(cell) or INVERT_CELL.match(cell)) and pin == "A":
                output = netlist.instances[name][1].get("Y")
                if output:
                    stack.append((netlist.root(output), inversions + (1 if INVERT_CELL.match(cell) else 0)))
            else:
                found.append((current, name, cell, pin, inversions))
    return found


def trace_slice_ports(netlist, directions, slice_cell="adf_slice", count=SLICE_COUNT):
    """Top scan ports 2k and 2k+1 pass straight to and from u_slicek."""
    loads = net_loads(netlist, directions)
    for index in range(2 * count):
        instance = f"u_slice{index // 2}"
        bit = index % 2
        if instance not in netlist.instances or netlist.instances[instance][0] != slice_cell:
            raise CheckError(f"no slice instance {instance}")

        # scan_in[index] to the slice's scan_in pin
        reached = [item for item in follow_buffers(netlist, loads, netlist.root(f"scan_in[{index}]"))
                   if item[2] == slice_cell]
        if [(item[1], item[3], item[4] % 2) for item in reached] != [(instance, f"scan_in[{bit}]", 0)]:
            found = ", ".join(f"{item[1]}/{item[3]}" for item in reached) or "nothing"
            raise CheckError(f"scan_in[{index}] reaches {found}, not {instance}/scan_in[{bit}] without inversion")

        # the slice's scan_out pin to scan_out[index]
        output = netlist.instances[instance][1].get(f"scan_out[{bit}]")
        if not output:
            raise CheckError(f"{instance}/scan_out[{bit}] is not connected")
        nets = [item for item in follow_buffers(netlist, loads, netlist.root(output))
                if item[1] is None and item[0] == netlist.root(f"scan_out[{index}]")]
        if len(nets) != 1 or nets[0][4] % 2:
            raise CheckError(f"{instance}/scan_out[{bit}] does not reach scan_out[{index}] without inversion")


def trace_through_slices(slice_chains, indices):
    """Top chain 2k+b runs through slice chain b of u_slicek, with no flop of the top on the way."""
    chains = {}
    for index in indices:
        flops, parity = slice_chains[index % 2]
        chains[index] = ([f"u_slice{index // 2}/{name}" for name in flops], parity)
    return chains


def trace_chains(netlist, directions, indices):
    loads = net_loads(netlist, directions)
    port_of = {}
    for port, direction in netlist.ports.items():
        if direction == "output" and port.startswith("scan_out["):
            port_of.setdefault(netlist.root(port), []).append(port)

    def links(net):
        """Scan flops and output ports reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            current, inversions, through = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of.get(current, []):
                found.append(("port", port, inversions, through))
            for name, cell, pin in loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions, through))
                elif (PASS_CELL.match(cell) or INVERT_CELL.match(cell)) and pin == "A":
                    output = netlist.instances[name][1].get("Y")
                    if output:
                        step = 1 if INVERT_CELL.match(cell) else 0
                        stack.append((netlist.root(output), inversions + step, through + [name]))
        return found

    chains = {}
    for index in indices:
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if netlist.ports.get(start) != "input" or netlist.ports.get(end) != "output":
            raise CheckError(f"chain {index}: ports {start} or {end} missing")
        flops = []
        inversions = 0
        net = netlist.root(start)
        visited = set()
        while True:
            found = [item for item in links(net) if not (item[0] == "port" and item[1] == start)]
            where = flops[-1] if flops else start
            if not found:
                raise CheckError(f"chain {index} is broken after {where} ({len(flops)} flops)")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise CheckError(f"chain {index} forks after {where}: {names}")
            kind, name, steps, _ = found[0]
            inversions += steps
            if kind == "port":
                if name != end:
                    raise CheckError(f"chain {index} ends on {name}, not {end}")
                break
            if name in visited:
                raise CheckError(f"chain {index} loops at {name}")
            visited.add(name)
            flops.append(name)
            inversions += 1
            output = netlist.instances[name][1].get("QN")
            if not output:
                raise CheckError(f"chain {index}: {name} has no QN connection")
            net = netlist.root(output)
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains[index] = (flops, inversions % 2)
    return chains


def read_chain_list(path):
    """Chains as the flow wrote them: 'chain N COUNT' blocks, or one Tcl list a line."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    lists = []
    current = None
    for line in lines:
        if not line.strip():
            continue
        header = re.match(r"^chain\s+(\d+)\s+(\d+)\s*$", line)
        if header:
            current = []
            lists.append(current)
        elif line.startswith((" ", "\t")) and current is not None:
            current.append(clean(line).replace("\\", ""))
        elif line.lstrip().startswith("{"):
            lists.append([name.replace("\\", "") for name in re.findall(r"\{([^}]*)\}", line)])
            current = None
        else:
            raise CheckError(f"unparsed line in {os.path.basename(path)}: {line[:80]}")
    return lists


def compare_chain_list(chains, lists):
    for index, (flops, _) in chains.items():
        names = [name.replace("\\", "") for name in flops]
        match = [entry for entry in lists if entry and entry[0] == names[0]]
        if not match:
            raise CheckError(f"chain {index}: no chain of the flow's list starts at {names[0]}")
        if match[0] != names:
            for position, (listed, traced) in enumerate(zip(match[0], names)):
                if listed != traced:
                    raise CheckError(f"chain {index}: stage {position} is {traced} in the netlist, "
                                     f"{listed} in the flow's list")
            raise CheckError(f"chain {index}: {len(names)} flops in the netlist, {len(match[0])} listed")


# Shift simulation

def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def is_input(netlist, name, width):
    return netlist.ports.get(name if width is None else f"{name}[{width[1]}]") == "input"


def write_bench(netlist, chains, path, seed):
    generator = random.Random(seed)
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + PATTERN_BITS
    half = SHIFT_PERIOD_NS / 2
    clocks = [name for name, width in netlist.port_width.items()
              if name.endswith("_clk") and width is None and is_input(netlist, name, width)]
    if not clocks:
        raise CheckError("no clock port (*_clk) to shift with")
    if "scan_en" not in netlist.ports:
        raise CheckError("no scan_en port")

    # ports
    lines = ["`timescale 1ns/10ps", "", "module scan_tb;", ""]
    for name, width in netlist.port_width.items():
        kind = "reg" if is_input(netlist, name, width) else "wire"
        vector = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {kind} {vector}{verilog_name(name)};")
    lines.append("")
    connections = ",\n".join(f"    .{verilog_name(name)}({verilog_name(name)})" for name in netlist.port_order)
    lines += [f"  {verilog_name(netlist.top)} dut (", connections, "  );", ""]

    # patterns, each starting with 0011 0101
    lines += ["  integer cycle;", "  integer errors;"]
    for index in chains:
        pattern = PATTERN_HEAD + "".join(generator.choice("01") for _ in range(cycles - len(PATTERN_HEAD)))
        lines.append(f"  reg [0:{cycles - 1}] pattern_{index} = {cycles}'b{pattern};")
        lines.append(f"  integer mismatches_{index};")

    # hold every input at 0 but scan_en
    lines += ["", "  initial begin"]
    for name, width in netlist.port_width.items():
        if is_input(netlist, name, width):
            lines.append(f"    {verilog_name(name)} = 0;")
    lines += ["    scan_en = 1'b1;", "    errors = 0;"]
    for index in chains:
        lines += [f"    mismatches_{index} = 0;", f"    scan_in[{index}] = pattern_{index}[0];"]

    # shift, then compare each output with the bit that entered its chain a
    # chain length earlier
    lines += [f"    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin", f"      #{half};"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines.append("      #1;")
    for index, (flops, parity) in chains.items():
        length = len(flops)
        expected = f"(pattern_{index}[cycle - {length}] ^ 1'b{parity})"
        lines += [
            f"      if (cycle >= {length} && scan_out[{index}] !== {expected}) begin",
            f"        if (mismatches_{index} < 5)",
            f"          $display(\"scan: chain {index} cycle %0d: scan_out %b, expected %b\", cycle, "
            f"scan_out[{index}], {expected});",
            f"        mismatches_{index} = mismatches_{index} + 1;",
            "      end",
            f"      scan_in[{index}] = pattern_{index}[cycle];",
        ]
    lines.append("    end")

    # report
    for index, (flops, parity) in chains.items():
        compared = cycles - len(flops)
        lines += [f"    $display(\"scan: chain {index}: {len(flops)} flops, {'inverting' if parity else 'non-inverting'}, "
                  f"%0d of {compared} bits wrong\", mismatches_{index});",
                  f"    errors = errors + mismatches_{index};"]
    lines += ["    if (errors == 0)", "      $display(\"SCAN PASS\");", "    else",
              "      $display(\"SCAN FAIL\");", "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def stub_modules(netlist, known):
    """Empty modules for physical cells, which have no model and connect nothing."""
    stubs = []
    for cell in sorted({cell for cell, _ in netlist.instances.values()} - known):
        if any(pins for name, pins in netlist.instances.values() if name == cell):
            raise CheckError(f"no simulation model for {cell}, which connects signals")
        stubs.append(f"module {cell} ();\nendmodule")
    return stubs


def simulate(level, netlist_path, top, chains, models, folder, timeout, seed, extra):
    bench = os.path.join(folder, f"{level}_tb.v")
    netlist = Netlist(netlist_path)
    netlist.load(top)
    cycles = write_bench(netlist, chains, bench, seed)
    image = os.path.join(folder, f"{level}.vvp")
    command = ["iverilog", "-g2005-sv", "-o", image, "-s", "scan_tb", bench, netlist_path] + models + extra
    say(CHECK, f"{level}: compiling the shift bench ({cycles} cycles)")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {timeout} s")
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and "ifnone with an edge-sensitive path" not in line]
    for line in problems[:20]:
        say(CHECK, f"{level}: iverilog: {line}")
    if result.returncode != 0 or problems:
        raise CheckError(f"iverilog failed on the {level} netlist")
    say(CHECK, f"{level}: shifting")
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"shift simulation timed out after {timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{level}.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith("scan"):
            print(f"  {line}", flush=True)
    verdicts = [line for line in output.splitlines() if line.startswith("SCAN ")]
    if result.returncode != 0 or verdicts != ["SCAN PASS"]:
        raise CheckError(f"{level}: shift simulation did not pass")


# Levels

def level_netlist(level, source, folder):
    """The netlist of a database, written beside the bench, or the netlist given."""
    if source.endswith(".odb"):
        netlist_path = os.path.join(folder, f"{level}.v")
        say(CHECK, f"{level}: writing the netlist of {os.path.relpath(source, REPO)}")
        output = run_openroad(os.path.join(CHECKS, "write_netlist.tcl"),
                              {"CHECK_DB": source, "CHECK_NETLIST": netlist_path},
                              os.path.join(folder, f"{level}_write.log"))
        renamed = [line.split()[1] for line in output if line.startswith("RENAMED ")]
        if not renamed or not any(line.startswith("NETLIST written") for line in output):
            raise CheckError("the netlist writer did not finish")
        if renamed[0] != "0":
            say(CHECK, f"{level}: {renamed[0]} instance(s) share a name with a net, renamed *_cell in the copy")
    else:
        netlist_path = source
        say(CHECK, f"{level}: reading {os.path.relpath(source, REPO)}")
    return netlist_path


def check_level(level, netlist_path, top, chain_list, models, known, directions, arguments, slice_netlist):
    folder = os.path.join(BUILD, "scan")
    os.makedirs(folder, exist_ok=True)
    netlist = Netlist(netlist_path)
    netlist.load(top)
    indices = arguments.chains if arguments.chains else CHAINS.get(level, [])
    if not indices:
        raise CheckError(f"{level}: no chain index given")

    # trace the level's own chains and compare them with the flow's list
    through = [index for index in indices if slice_netlist and index < 2 * SLICE_COUNT]
    chains = trace_chains(netlist, directions, [index for index in indices if index not in through])
    if slice_netlist:
        trace_slice_ports(netlist, directions)
        say(CHECK, f"{level}: scan_in[15:0] and scan_out[15:0] pass to and from the slices, 2k and 2k+1 at u_slicek")
    for index, (flops, parity) in chains.items():
        say(CHECK, f"{level}: chain {index}: {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                   f"{'inverting' if parity else 'non-inverting'}")
    if chain_list:
        if not os.path.isfile(chain_list):
            raise CheckError(f"missing chain list {chain_list}")
        compare_chain_list(chains, read_chain_list(chain_list))
        say(CHECK, f"{level}: chains agree with {os.path.relpath(chain_list, REPO)}")

    # follow the chains that run through the slices
    slices = None
    if slice_netlist:
        slices = Netlist(slice_netlist)
        slices.load("adf_slice")
    if through:
        slice_chains = trace_chains(slices, directions, [0, 1])
        for bit, (flops, parity) in slice_chains.items():
            say(CHECK, f"{level}: slice chain {bit} in {os.path.relpath(slice_netlist, REPO)}: {len(flops)} flops, "
                       f"{'inverting' if parity else 'non-inverting'}")
        chains.update(trace_through_slices(slice_chains, through))
        say(CHECK, f"{level}: chains {through[0]} to {through[-1]} are shifted through the slice netlist in "
                   f"each copy")

    # shift a pattern through every chain
    stubs = set(stub_modules(netlist, known | set(netlist.modules)))
    if slices:
        stubs |= set(stub_modules(slices, known | set(slices.modules) | set(netlist.modules)))
    stub_path = os.path.join(folder, f"{level}_stubs.v")
    with open(stub_path, "w") as handle:
        handle.write("\n".join(sorted(stubs)) + "\n")
    extra = []
    if slices and os.path.abspath(slice_netlist) != os.path.abspath(netlist_path):
        extra = [slice_netlist]
    simulate(level, netlist_path, top, dict(sorted(chains.items())), models + [stub_path], folder,
             arguments.timeout, arguments.seed, extra)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["adf_slice", "baboon_adf", "both"], default="both")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=ODB")
    parser.add_argument("--netlist", help="a netlist to judge in place of a database")
    parser.add_argument("--top", help="top module of --netlist")
    parser.add_argument("--slice-netlist", help="the slice netlist for the copies in --netlist")
    parser.add_argument("--chain-list", help="the flow's chain list (default: scan_chains.txt beside the database)")
    parser.add_argument("--chains", type=int, nargs="+", help="chain indices (default: the level's)")
    parser.add_argument("--require-top", action="store_true")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()

    folder = os.path.join(BUILD, "scan")
    os.makedirs(folder, exist_ok=True)
    failed = []
    try:
        cell_model, known = build_cell_models(folder)
        directions = lef_directions()
    except CheckError as error:
        say(CHECK, str(error))
        say(CHECK, "FAIL")
        return 1
    sram_models = [os.path.join(REPO, "sim", "fakeram_256x64.v"), os.path.join(REPO, "sim", "fakeram_256x128.v")]
    known |= {"fakeram_256x64", "fakeram_256x128"}

    jobs = []
    if arguments.netlist:
        if not arguments.top:
            parser.error("--netlist needs --top")
        jobs.append((arguments.top, os.path.abspath(arguments.netlist), arguments.top, arguments.chain_list))
        slice_source = arguments.slice_netlist
    else:
        given = dict(item.split("=", 1) for item in arguments.db)
        levels = ["adf_slice", "baboon_adf"] if arguments.level == "both" else [arguments.level]
        for level in levels:
            source = given.get(level) or latest_database(level, STAGES)
            if source is None:
                if level == "baboon_adf" and not arguments.require_top:
                    say(CHECK, f"{level}: no placed database yet, not judged")
                    continue
                say(CHECK, f"{level}: no placed database (3_place.odb or later)")
                failed.append(level)
                continue
            source = os.path.abspath(source)
            chain_list = arguments.chain_list or os.path.join(os.path.dirname(source), "scan_chains.txt")
            jobs.append((level, source, level, chain_list))
        slice_source = given.get("adf_slice") or latest_database("adf_slice", STAGES)

    netlists = {}
    for level, source, top, chain_list in jobs:
        try:
            # Each slice copy at the top is simulated by the slice's own
            # netlist, so that the top's chains 0 to 15 shift through it.
            slice_netlist = None
            if level == "baboon_adf" or arguments.slice_netlist:
                if "adf_slice" not in netlists:
                    if slice_source is None:
                        raise CheckError("no slice database (3_place.odb or later) to simulate the slices with")
                    netlists["adf_slice"] = level_netlist("adf_slice", os.path.abspath(slice_source), folder)
                slice_netlist = netlists["adf_slice"]
                slice_ports = Netlist(slice_netlist)
                slice_ports.load("adf_slice")
                directions["adf_slice"] = {pin: direction.upper() for pin, direction in slice_ports.ports.items()}
                known.add("adf_slice")

            if level not in netlists:
                netlists[level] = level_netlist(level, source, folder)
            check_level(level, netlists[level], top, chain_list, sram_models + [cell_model], known, directions,
                        arguments, slice_netlist)
            say(CHECK, f"{level}: pass")
        except CheckError as error:
            say(CHECK, f"{level}: {error}")
            say(CHECK, f"{level}: FAIL")
            failed.append(level)

    if failed:
        say(CHECK, f"FAIL ({', '.join(failed)})")
        return 1
    if not jobs:
        say(CHECK, "FAIL (nothing to judge)")
        return 1
    say(CHECK, f"PASS ({', '.join(level for level, _, _, _ in jobs)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
