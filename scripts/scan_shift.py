#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift testbench from a netlist
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# Clock to QN of every flop in the shift model, in ns. The kit models have
# no delay, so a flop behind a clock gate would otherwise see its
# neighbour's new value on the same edge.
CLOCK_TO_OUTPUT = 0.01


class Failure(Exception):
    pass


def base_name(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else cell


# ----------------------------------------------------------------------------
# Verilog reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S,
)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        yield token


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_port_lists(paths):
    """Module name -> {port: direction} for cell and macro models."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            ports = {}
            for declaration in re.finditer(
                r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|,\s*(?:input|output|inout)\b)", body
            ):
                direction = declaration.group(1)
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                names = re.sub(r"\b(logic|wire|reg|signed)\b", " ", names)
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    ports[port] = direction
            modules[name] = ports
    return modules


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.text = text
        self.modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(self.modules) != 1:
            raise Failure(f"{path} holds {len(self.modules)} modules, a flat netlist has one")
        self.top = plain(self.modules[0])
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.alias = {}
        self.parse(list(tokens(text)))

    def parse(self, words):
        position = 0
        count = len(words)

        def expression(start):
            # One net, one constant or a concatenation, up to the closing paren
            nets = []
            index = start
            depth = 0
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                elif word == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif word in "{},":
                    pass
                elif index + 3 < count and words[index + 1] == "[" and words[index + 3] == "]":
                    nets.append(f"{plain(word)}[{words[index + 2]}]")
                    index += 3
                elif "'" in word:
                    nets.append("'" + word)
                else:
                    nets.append(plain(word))
                index += 1
            return nets, index

        while position < count and words[position] != "module":
            position += 1
        while words[position] != ";":
            position += 1
        position += 1

        while position < count:
            word = words[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                end = words.index(";", position)
                body = words[position + 1 : end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                if word != "wire":
                    for name in body:
                        if name == ",":
                            continue
                        name = plain(name)
                        self.port_order.append(name)
                        self.ports[name] = (word, width)
                position = end + 1
                continue
            if word == "assign":
                end = words.index(";", position)
                equal = words.index("=", position)
                left, _ = expression_slice(words, position + 1, equal)
                right, _ = expression_slice(words, equal + 1, end)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position = end + 1
                continue
            cell = plain(word)
            name = plain(words[position + 1])
            if words[position + 2] != "(":
                raise Failure(f"cannot read the statement at {cell} {name}")
            pins = {}
            index = position + 3
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != "." or words[index + 2] != "(":
                    raise Failure(f"cannot read the pins of {name}")
                pin = words[index + 1]
                nets, index = expression(index + 3)
                pins[pin] = nets
                index += 1
            self.instances[name] = (cell, pins)
            position = index + 2

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def expression_slice(words, start, end):
    nets = []
    index = start
    while index < end:
        word = words[index]
        if word in "{},":
            index += 1
        elif index + 3 < end and words[index + 1] == "[" and words[index + 3] == "]":
            nets.append(f"{plain(word)}[{words[index + 2]}]")
            index += 4
        else:
            nets.append("'" + word if "'" in word else plain(word))
            index += 1
    return nets, index


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------


class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}
        self.missing = set()
        for name, (cell, pins) in netlist.instances.items():
            model = self.model_of(cell)
            if model is None:
                if pins:
                    self.missing.add(cell)
                continue
            for pin, nets in pins.items():
                if model.get(pin) == "output" and len(nets) == 1:
                    net = netlist.resolve(nets[0])
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        if self.missing:
            raise Failure("no model for " + ", ".join(sorted(self.missing)))

    def model_of(self, cell):
        if cell in self.models:
            return self.models[cell]
        match = FLAVOUR.match(cell)
        if match:
            return self.models.get(f"{match.group(1)}_ASAP7_75t_R")
        return None

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return self.netlist.resolve(nets[0]) if len(nets) == 1 else None

    def single_input(self, instance):
        cell, pins = self.netlist.instances[instance]
        model = self.model_of(cell)
        inputs = [pin for pin in pins if model.get(pin) == "input"]
        return inputs[0] if len(inputs) == 1 else None


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------


def trace_chain(graph, index):
    """Walk from scan_out[k] back along SI pins to scan_in[k]."""
    netlist = graph.netlist
    net = netlist.resolve(f"scan_out[{index}]")
    target = netlist.resolve(f"scan_in[{index}]")
    flops = []
    inversions = 0
    members = set()
    while True:
        if net == target:
            break
        if net.startswith("'"):
            raise Failure(f"chain {index} is tied to the constant {net[1:]}")
        if net not in graph.driver:
            raise Failure(f"chain {index} stops at net {net}, which has no driver")
        instance, _ = graph.driver[net]
        cell = base_name(netlist.instances[instance][0])
        if SCAN_FLOP.match(cell):
            if instance in members:
                raise Failure(f"chain {index} loops at {instance}")
            members.add(instance)
            flops.append(instance)
            inversions += 1
            net = graph.pin_net(instance, "SI")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = graph.pin_net(instance, graph.single_input(instance))
        else:
            raise Failure(f"chain {index} passes through {cell} {instance}")
        if net is None:
            raise Failure(f"chain {index} has an open pin at {instance}")
    flops.reverse()
    return flops, inversions % 2


def clock_root(graph, net, memory):
    """Clock gates and single-input cells back to a port or a root cell."""
    path = []
    while net not in memory:
        path.append(net)
        if net not in graph.driver:
            root = f"port {net}"
            break
        instance, _ = graph.driver[net]
        cell = base_name(graph.netlist.instances[instance][0])
        if CLOCK_GATE.match(cell):
            net = graph.pin_net(instance, "CLK")
        elif graph.single_input(instance):
            net = graph.pin_net(instance, graph.single_input(instance))
        else:
            root = instance
            break
        if net is None:
            root = f"open clock at {instance}"
            break
    else:
        root = memory[net]
    for visited in path:
        memory[visited] = root
    return root


# ----------------------------------------------------------------------------
# Shift model
# ----------------------------------------------------------------------------


def shift_cone(graph, flops, outputs):
    """Cells that reach an SI, SE or CLK pin or a scan output in shift."""
    netlist = graph.netlist
    pending = [netlist.resolve(f"scan_out[{bit}]") for bit in outputs]
    keep = set(flops)
    for name in flops:
        for pin in ("SI", "SE", "CLK"):
            net = graph.pin_net(name, pin)
            if net is not None:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in graph.driver:
            continue
        seen.add(net)
        instance, _ = graph.driver[net]
        if instance in keep:
            continue
        cell, pins = netlist.instances[instance]

        # A flop of another simulation is left out, so its output is X. That
        # can only turn a pass into a failure, never the other way round.
        if SCAN_FLOP.match(base_name(cell)):
            continue
        keep.add(instance)
        model = graph.model_of(cell)
        for pin, nets in pins.items():
            if model.get(pin) == "input":
                pending.extend(netlist.resolve(item) for item in nets)
    return keep


def write_netlist(netlist, graph, keep, path):
    flops = set()
    stubs = set()

    # D pins outside the cone are left undriven, so a flop that captures D
    # in place of SI shows X at its scan output
    def rewrite(match):
        indent, cell, gap, name = match.group(1), match.group(2), match.group(3), match.group(4)
        if cell == "module":
            return match.group(0)
        if plain(name) not in keep:
            return ""
        base = base_name(cell)
        if SCAN_FLOP.match(base):
            flops.add(base)
            cell = f"{base}_shift"
        elif FLAVOUR.match(cell):
            cell = f"{base}_ASAP7_75t_R"
            if cell not in graph.models:
                stubs.add(cell)
        return f"{indent}{cell}{gap}{name}{match.group(5)}"

    text = re.sub(r"^(\s*)(\w+)(\s+)(\S+)(\s*\(.*?\);\n)", rewrite, netlist.text, flags=re.M | re.S)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write(text)
    return flops, stubs


def write_cells(graph, flops, stubs, path):
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for base in sorted(flops):
            kit_name = f"{base}_ASAP7_75t_R"
            ports = graph.models[kit_name]
            outputs = [port for port, direction in ports.items() if direction == "output"]
            inputs = [port for port, direction in ports.items() if direction == "input"]
            handle.write(f"module {base}_shift ({', '.join(outputs + inputs)});\n")
            handle.write(f"  output {', '.join(outputs)};\n")
            handle.write(f"  input  {', '.join(inputs)};\n")
            for port in outputs:
                handle.write(f"  wire   model_{port};\n")
            connections = [f".{port}(model_{port})" for port in outputs]
            connections += [f".{port}({port})" for port in inputs]
            handle.write(f"  {kit_name} model ({', '.join(connections)});\n")
            for port in outputs:
                handle.write(f"  assign #{CLOCK_TO_OUTPUT} {port} = model_{port};\n")
            handle.write("endmodule\n\n")
        # Physical-only cells (taps, fill) have no model and no pins
        for name in sorted(stubs):
            handle.write(f"module {name};\nendmodule\n\n")


def write_testbench(netlist, chains, active, margin, path):
    width = len(chains)
    longest = max(length for length, _ in chains)
    window = longest + margin
    cycles = 3 * window
    held = {"scan_en": 1, "test_mode": 1}
    lines = []
    lines.append("`timescale 1ns/10ps\n")
    lines.append("module scan_shift_tb;\n")
    lines.append(f"  localparam CHAINS = {width};")
    lines.append(f"  localparam WINDOW = {window};")
    lines.append(f"  localparam CYCLES = {cycles};\n")
    connections = []
    for name in netlist.port_order:
        direction, bits = netlist.ports[name]
        vector = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {netlist.top} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );\n")
    lines.append("  integer length [0:CHAINS-1];")
    lines.append("  reg     parity [0:CHAINS-1];")
    lines.append("  reg     active [0:CHAINS-1];")
    lines.append("  reg     history [0:CHAINS*CYCLES-1];")
    lines.append("  reg     [31:0] lfsr [0:CHAINS-1];")
    lines.append("  integer errors [0:CHAINS-1];")
    lines.append("  integer checked [0:CHAINS-1];")
    lines.append("  integer chain, cycle, slot, total_errors, total_checked;")
    lines.append("  reg     value, expected;\n")
    lines.append("  initial begin")
    for index, (length, parity) in enumerate(chains):
        lines.append(f"    length[{index}] = {length}; parity[{index}] = 1'b{parity}; "
                     f"active[{index}] = 1'b{int(index in active)};")
    lines.append("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("      lfsr[chain]    = 32'h1234_5678 ^ (chain * 32'h0101_0101) ^ 32'h8000_0000;")
    lines.append("      errors[chain]  = 0;")
    lines.append("      checked[chain] = 0;")
    lines.append("    end")
    lines.append("    scan_clk = 1'b0;")
    lines.append("    #5;\n")
    lines.append("    // Pattern one random, pattern two in pairs, then a random flush")
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};")
    lines.append("        if (cycle >= WINDOW && cycle < 2 * WINDOW)")
    lines.append("          value = ((cycle + chain) >> 1) & 1;")
    lines.append("        else")
    lines.append("          value = lfsr[chain][0];")
    lines.append("        scan_in[chain] = value;")
    lines.append("        history[chain * CYCLES + cycle] = value;")
    lines.append("      end")
    lines.append("      #5 scan_clk = 1'b1;")
    lines.append("      #4;")
    lines.append("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    lines.append("        slot = cycle - length[chain] + 1;")
    lines.append("        if (active[chain] && slot >= 0 && slot < 2 * WINDOW) begin")
    lines.append("          expected = history[chain * CYCLES + slot] ^ parity[chain];")
    lines.append("          checked[chain] = checked[chain] + 1;")
    lines.append("          if (scan_out[chain] !== expected) begin")
    lines.append("            if (errors[chain] < 4)")
    lines.append('              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);')
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      #1 scan_clk = 1'b0;")
    lines.append("      if (cycle % 1000 == 999)")
    lines.append("      begin")
    lines.append('        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);')
    lines.append("        $fflush;")
    lines.append("      end")
    lines.append("    end\n")
    lines.append("    total_errors  = 0;")
    lines.append("    total_checked = 0;")
    lines.append("    for (chain = 0; chain < CHAINS; chain = chain + 1) if (active[chain]) begin")
    lines.append('      $display("scan_shift: chain %0d length %0d checked %0d errors %0d", chain, length[chain], checked[chain], errors[chain]);')
    lines.append("      total_errors  = total_errors + errors[chain];")
    lines.append("      total_checked = total_checked + checked[chain];")
    lines.append("      if (checked[chain] < 2 * length[chain])")
    lines.append("        total_errors = total_errors + 1;")
    lines.append("    end")
    lines.append("    if (total_errors == 0)")
    lines.append(f'      $display("scan_shift: SIM PASS {len(active)} chains, %0d bits checked", total_checked);')
    lines.append("    else")
    lines.append('      $display("scan_shift: SIM FAIL %0d errors in %0d bits", total_errors, total_checked);')
    lines.append("    $finish;")
    lines.append("  end\n")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="trace scan chains and write the shift testbench")
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--groups", type=int, default=1, help="simulations that share the chains")
    arguments = parser.parse_args()

    kit_paths = [os.path.join(arguments.kit, name) for name in KIT_FILES]
    for path in kit_paths + arguments.model + [arguments.netlist]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    models = read_port_lists(kit_paths + arguments.model)

    netlist = Netlist(arguments.netlist)
    for port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise Failure(f"{netlist.top} has no port {port}")
    bits = netlist.ports["scan_out"][1]
    if bits is None or netlist.ports["scan_in"][1] != bits:
        raise Failure("scan_in and scan_out must be vectors of one width")
    width = abs(bits[0] - bits[1]) + 1

    graph = Graph(netlist, models)

    # Flops
    scan_flops = set()
    other = []
    for name, (cell, _) in netlist.instances.items():
        base = base_name(cell)
        if SCAN_FLOP.match(base):
            scan_flops.add(name)
        elif OTHER_SEQUENTIAL.match(base):
            other.append(name)
    if other:
        raise Failure(f"{len(other)} flops are no scan flops, for example {other[0]}")

    # Chains
    chains = []
    members = []
    chained = set()
    memory = {}
    report = []
    for index in range(width):
        flops, parity = trace_chain(graph, index)
        if not flops:
            raise Failure(f"chain {index} holds no flop")
        overlap = chained.intersection(flops)
        if overlap:
            raise Failure(f"chain {index} shares {sorted(overlap)[0]} with another chain")
        chained.update(flops)
        roots = {clock_root(graph, graph.pin_net(flop, "CLK"), memory) for flop in flops}
        if len(roots) != 1:
            raise Failure(f"chain {index} mixes clock roots {sorted(roots)}")
        chains.append((len(flops), parity))
        members.append(flops)
        root = roots.pop()
        report.append((index, len(flops), parity, root, flops[0], flops[-1]))
        print(f"scan_shift: chain {index} {len(flops)} flops, parity {parity}, clock root {root}, "
              f"head {flops[0]}, tail {flops[-1]}")
    loose = scan_flops - chained
    if loose:
        raise Failure(f"{len(loose)} scan flops are on no chain, for example {sorted(loose)[0]}")

    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
        for index, length, parity, root, head, tail in report:
            handle.write(f"{index} {length} {parity} {root} {head} {tail}\n")
    # Chains shared out by length, one folder per simulation
    groups = [[] for _ in range(max(1, min(arguments.groups, width)))]
    for index in sorted(range(width), key=lambda chain: -chains[chain][0]):
        min(groups, key=lambda group: sum(chains[chain][0] for chain in group)).append(index)
    for number, group in enumerate(groups):
        folder = os.path.join(arguments.work, f"group{number}")
        os.makedirs(folder, exist_ok=True)
        flops_of_group = [flop for chain in group for flop in members[chain]]
        keep = shift_cone(graph, flops_of_group, group)
        print(f"scan_shift: group {number} chains {sorted(group)}, "
              f"{len(keep)} of {len(netlist.instances)} cells reach their scan pins")
        flops, stubs = write_netlist(netlist, graph, keep, os.path.join(folder, "shift_netlist.v"))
        write_cells(graph, flops, stubs, os.path.join(folder, "shift_cells.v"))
        cycles = write_testbench(netlist, chains, set(group), arguments.margin,
                                 os.path.join(folder, "shift_tb.v"))
    print(f"scan_shift: {len(chained)} scan flops on {width} chains, {cycles} shift cycles")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"scan_shift: FAIL {failure}")
        sys.exit(1)
