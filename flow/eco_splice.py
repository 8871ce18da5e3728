#!/usr/bin/env python3
"""Functional patch between a placed database's netlist and a new synthesis.

Usage: eco_splice.py DB_NETLIST NEW_NETLIST OUT_FOLDER LIBERTY...

Both netlists are simulated on the same random values at every register,
macro output and input port, so a net of the new netlist and a net of the
database with equal values on every pattern are taken to have the same
function. Each changed endpoint is rebuilt from the new netlist backwards
until a net is reached whose function the database already has.
"""

import gzip
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 512              # 32,768 patterns
MAX_ROUNDS = 6
INVERTER = "INVx1_ASAP7_75t_R"
AND_GATE = "AND2x2_ASAP7_75t_R"
OR_GATE = "OR2x2_ASAP7_75t_R"
MUX_GATE = "AO22x1_ASAP7_75t_R"
OVERRIDE_DEPTH = 6
COUNTER_EXAMPLES = []
SEED = 1250
ECO_PREFIX = "eco_"


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression):
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "ZEROS", text)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", text)) - {"ONES", "ZEROS"})
    code = compile(text.strip(), expression, "eval")
    return names, code


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs, instances, assigns = [], [], [], []
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [name.strip() for name in declaration.group(5).split(",") if name.strip()]
            for name in names:
                name = name.rstrip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    widths[name] = (high, low)
                    bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)] if high >= low else \
                           [f"{name}[{index}]" for index in range(high, low + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    inputs += bits
                elif kind == "output":
                    outputs += bits
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise SystemExit(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = cell.group(1), cell.group(2).strip(), cell.group(3)
        if name.startswith("\\"):
            name = database_name(name[1:])
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2)
        instances.append((master, name, pins))
    return inputs, outputs, instances, assigns, widths


def net_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concat(expression[1:-1]):
            bits += net_bits(part, widths)
        return bits
    constant = re.match(r"(\d+)'b([01xz]+)$", expression)
    if constant:
        return ["CONST" + bit for bit in constant.group(2)]
    if expression.startswith("\\"):
        return [database_name(expression[1:].strip())]
    name = expression
    select = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if select and select.group(1) in widths:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{select.group(1)}[{index}]" for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def database_name(name):
    # The database keeps the brackets of an escaped name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def split_concat(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Design:
    def __init__(self, path, cells):
        inputs, outputs, instances, assigns, widths = read_netlist(path)
        self.inputs, self.outputs = inputs, outputs
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for master, name, pins in instances:
            connections = {}
            for pin, expression in pins.items():
                bits = net_bits(expression, widths)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = bit
            self.instances[name] = (master, connections)
        for left, right in assigns:
            for target, source in zip(net_bits(left, widths), net_bits(right, widths)):
                self.alias[target] = source
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                net = self.resolve(net)
                connections[pin] = net
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        base = pin.split("[")[0]
        if cell is None:
            return base in MACRO_OUTPUTS
        return cell["pins"].get(base, ("input", None))[0] == "output"

    def sequential(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]


MACRO_OUTPUTS = {"rd_out", "rdata_out"}


# SIMULATION
# Half the words are uniform. In the other half every cut point takes a
# probability of 1/16, 1/4, 3/4 or 15/16 for each word, so that wide
# compares and rare enables also switch in some patterns.
def random_words(key, rng_seed):
    generator = np.random.default_rng((hash_string(key) + 7919 * rng_seed) % (2 ** 32))
    def word():
        return generator.integers(0, 2 ** 64, size=WORDS, dtype=np.uint64, endpoint=False)
    uniform = word()
    draws = [word() for _ in range(4)]
    sparse4 = draws[0] & draws[1]
    sparse16 = sparse4 & draws[2] & draws[3]
    dense4 = draws[0] | draws[1]
    dense16 = dense4 | draws[2] | draws[3]
    choice = generator.integers(0, 4, size=WORDS)
    biased = np.choose(choice, [sparse16, sparse4, dense4, dense16])
    half = WORDS // 2
    words = np.concatenate([uniform[:half], biased[half:]])
    for index, values in enumerate(COUNTER_EXAMPLES):
        if key in values:
            bit = np.uint64(1)
            words[index] = (words[index] & ~bit) | (bit if values[key] else np.uint64(0))
    return words


def hash_string(text):
    value = 2166136261
    for character in text.encode():
        value = ((value ^ character) * 16777619) % (2 ** 32)
    return value


def simulate(design, functions, rng_seed):
    ones = np.full(WORDS, np.uint64(2 ** 64 - 1), dtype=np.uint64)
    zeros = np.zeros(WORDS, dtype=np.uint64)
    value = {"CONST0": zeros, "CONST1": ones, "CONSTx": zeros, "CONSTz": zeros}
    for port in design.inputs:
        value[port] = random_words("port:" + port, rng_seed)
    pending = []
    for name, (master, connections) in design.instances.items():
        if design.sequential(master):
            stored = random_words("reg:" + register_name(name), rng_seed)
            for pin, net in connections.items():
                if not design.is_output(master, pin):
                    continue
                if pin == "QN":
                    value[net] = ~stored
                elif pin == "Q":
                    value[net] = stored
                else:
                    value[net] = random_words(f"out:{register_name(name)}:{pin}", rng_seed)
        else:
            pending.append(name)
    # Topological evaluation of the combinational gates
    waiting = defaultdict(list)
    count = {}
    ready = []
    for name in pending:
        master, connections = design.instances[name]
        inputs = [net for pin, net in connections.items() if not design.is_output(master, pin)]
        missing = [net for net in inputs if net not in value]
        count[name] = len(missing)
        for net in missing:
            waiting[net].append(name)
        if not missing:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, connections = design.instances[name]
        scope = {"ONES": ones, "ZEROS": zeros}
        for pin, net in connections.items():
            if not design.is_output(master, pin):
                scope[pin] = value.get(net, zeros)
        for pin, net in connections.items():
            if not design.is_output(master, pin):
                continue
            names, code = functions[(master, pin)]
            for variable in names:
                scope.setdefault(variable, zeros)
            result = eval(code, {}, scope)
            if isinstance(result, int):
                result = ones if result else zeros
            value[net] = result
            for follower in waiting.pop(net, []):
                count[follower] -= 1
                if count[follower] == 0:
                    ready.append(follower)
    if done != len(pending):
        stuck = [name for name in pending if count[name] > 0][:5]
        raise SystemExit(f"combinational loop or undriven input near {stuck}")
    return value


# PROOF
# Each design is cut at its registers, clock gates and macros into one
# combinational module with the same inputs and outputs, and ABC compares the
# two output by output (a multi-output miter, swept by FRAIG). An output whose
# miter bit is not reduced to zero counts as different.
def endpoints(design):
    points = {}
    for name, (master, connections) in design.instances.items():
        if not design.sequential(master):
            continue
        base = register_name(name)
        for pin, net in connections.items():
            if design.is_output(master, pin) or pin in ("CLK", "clk", "GCLK", "SI", "SE", "rclk", "wclk"):
                continue
            points[f"{base}/{pin}"] = net
    for port in design.outputs:
        if not port.startswith("scan_out"):
            points[f"port/{port}"] = design.resolve(port)
    return points


def sources(design):
    points = {}
    for port in design.inputs:
        points[f"port/{port}"] = port
    for name, (master, connections) in design.instances.items():
        if not design.sequential(master):
            continue
        base = register_name(name)
        for pin, net in connections.items():
            if design.is_output(master, pin):
                points[f"{base}/{pin}"] = net
    return points


def write_cut(design, path, inputs, outputs):
    """inputs: list of source keys; outputs: list of endpoint keys."""
    source_net = sources(design)
    end_net = endpoints(design)
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    lines = []
    ports = [f"i{index:06d}" for index in range(len(inputs))] + [f"o{index:06d}" for index in range(len(outputs))]
    lines.append(f"module cut({', '.join(ports)});")
    for index in range(len(inputs)):
        lines.append(f"  input i{index:06d};")
    for index in range(len(outputs)):
        lines.append(f"  output o{index:06d};")
    body = []
    for index, key in enumerate(inputs):
        net = source_net.get(key)
        if net is None:
            continue
        # The input is the stored bit, so QN is its inverse
        register, pin = key.rsplit("/", 1)
        if pin == "QN":
            body.append(f"  assign {wire(net)} = ~i{index:06d};")
        else:
            body.append(f"  assign {wire(net)} = i{index:06d};")
    for index, key in enumerate(outputs):
        net = end_net.get(key)
        if net is None or net.startswith("CONST"):
            value = "1'b1" if net == "CONST1" else "1'b0"
            body.append(f"  assign o{index:06d} = {value};")
        else:
            body.append(f"  assign o{index:06d} = {wire(net)};")
    count = 0
    for name, (master, connections) in design.instances.items():
        if design.sequential(master):
            continue
        count += 1
        pins = []
        for pin, net in connections.items():
            if net.startswith("CONST"):
                pins.append(f".{pin}(1'b{net[-1] if net[-1] in '01' else '0'})")
            else:
                pins.append(f".{pin}({wire(net)})")
        body.append(f"  {master} g{count} ({', '.join(pins)});")
    for net, alias in names.items():
        lines.append(f"  wire {alias};")
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(database, new, folder, tag, liberty, say):
    """Returns the endpoint keys whose function differs or is not proved."""
    inputs = sorted(set(sources(database)) | set(sources(new)))
    common = sorted(set(endpoints(database)) & set(endpoints(new)))
    import subprocess
    write_cut(database, f"{folder}/{tag}_gate.v", inputs, common)
    write_cut(new, f"{folder}/{tag}_gold.v", inputs, common)
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty if "SEQ" not in path)
    for side in ("gate", "gold"):
        script = (f"{reads} read_verilog {folder}/{tag}_{side}.v; hierarchy -top cut; flatten; "
                  f"opt_clean; aigmap; write_aiger -symbols {folder}/{tag}_{side}.aig")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            raise SystemExit(f"yosys failed on the {side} model: {result.stderr[-2000:]}")
    command = (f"miter -m {folder}/{tag}_gold.aig {folder}/{tag}_gate.aig; fraig -C 100000; "
               f"write_blif {folder}/{tag}_miter.blif")
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"abc failed: {result.stdout[-2000:]}")
    with open(f"{tag}_abc.log" if False else f"{folder}/{tag}_abc.log", "w") as handle:
        handle.write(result.stdout)
    text = open(f"{folder}/{tag}_miter.blif").read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    if len(outputs) != len(common):
        raise SystemExit(f"miter has {len(outputs)} outputs for {len(common)} endpoints")
    constant_zero = set()
    for block in re.finditer(r"^\.names ([^\n]*)\n((?:[^.\n][^\n]*\n)*)", text, re.M):
        signals = block.group(1).split()
        if len(signals) == 1 and block.group(2).strip() in ("", "0"):
            constant_zero.add(signals[0])
    different = [common[index] for index, name in enumerate(outputs) if name not in constant_zero]
    say(f"proof {tag}: {len(common)} endpoints, {len(common) - len(different)} equal, {len(different)} different or not proved")
    return different


def main():
    db_path, new_path, out_folder = sys.argv[1:4]
    liberty = sys.argv[4:]
    cells = read_liberty(liberty)
    functions = {}
    for master, cell in cells.items():
        if cell["sequential"]:
            continue
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function is not None:
                functions[(master, pin)] = compile_function(function)

    database = Design(db_path, cells)
    new = Design(new_path, cells)
    log = open(f"{out_folder}/splice.log", "w")

    def say(text):
        print(text)
        log.write(text + "\n")
        log.flush()

    # ENDPOINTS
    db_registers = {}
    for name, (master, connections) in database.instances.items():
        if database.sequential(master):
            db_registers[register_name(name)] = name
    new_registers = {register_name(name): name for name, (master, _) in new.instances.items() if new.sequential(master)}
    added = sorted(name for base, name in new_registers.items() if base not in db_registers)
    removed = sorted(name for base, name in db_registers.items() if base not in new_registers)
    new_points = endpoints(new)
    changed = []
    for key in prove(database, new, out_folder, "start", liberty, say):
        base, pin = key.rsplit("/", 1)
        if base == "port":
            say(f"output {pin} changed")
            continue
        changed.append((db_registers[base], pin, new_points[key]))
    say(f"changed endpoints {len(changed)}, new registers {len(added)}, registers gone {len(removed)}")
    for item in removed:
        say(f"gone {item}")

    # A net that depends on a new register is never matched, so that a rare
    # difference that the patterns miss cannot be taken for an equal net.
    fresh = set()
    for name in added:
        master, connections = new.instances[name]
        for pin, net in connections.items():
            if new.is_output(master, pin):
                fresh.add(net)
    for gate in topological(new):
        master, connections = new.instances[gate]
        if any(net in fresh for pin, net in connections.items() if not new.is_output(master, pin)):
            for pin, net in connections.items():
                if new.is_output(master, pin):
                    fresh.add(net)

    # ROUNDS
    # A net matched by its values alone can still differ in a case that no
    # pattern hit. The proof then names the endpoint, ABC gives a pattern for
    # it, and the next round simulates that pattern too.
    for round_number in range(1, MAX_ROUNDS + 1):
        value_db = simulate(database, functions, 0)
        value_new = simulate(new, functions, 0)
        commands = splice(database, new, value_db, value_new, fresh, changed, added)
        gates = sum(1 for line in commands if line.startswith("cell "))
        overrides = [line for line in commands if line.startswith("# overrides")][0].split()[-1]
        say(f"round {round_number}: {len(COUNTER_EXAMPLES)} counterexamples, gates copied {gates}, flops added {len(added)}, endpoints by override {overrides}")
        spliced = apply_splice(database, commands)
        different = prove(spliced, new, out_folder, f"round{round_number}", liberty, say)
        if not different:
            break
        for key in different:
            say(f"not equal after the splice: {key}")
            COUNTER_EXAMPLES.append(counterexample(spliced, new, out_folder, key, liberty))
    else:
        log.close()
        raise SystemExit("the spliced database still differs from the new netlist")

    with open(f"{out_folder}/splice.txt", "w") as handle:
        handle.write("\n".join(commands) + "\n")
    for db_name, pin, net in changed:
        say(f"changed {db_name}/{pin}")
    for name in added:
        say(f"added {name}")
    say(f"spliced netlist equal to the new netlist at all {len(endpoints(new))} endpoints")
    log.close()


def splice(database, new, value_db, value_new, fresh, changed, added):
    by_value = {}
    for net, words in value_db.items():
        if net.startswith("CONST"):
            continue
        key = words.tobytes()
        current = by_value.get(key)
        if current is None or preference(database, net) < preference(database, current):
            by_value[key] = net

    commands = []
    copies = {}
    counter = [0]

    def copy(net):
        net = new.resolve(net)
        if net in copies:
            return copies[net]
        if net.startswith("CONST"):
            raise SystemExit(f"constant {net} in a spliced cone")
        words = value_new[net]
        constant = not words.any() or not (~words).any()
        if net not in fresh and not constant:
            match = by_value.get(words.tobytes())
            if match is not None:
                copies[net] = match
                return match
            inverse = by_value.get((~words).tobytes())
            if inverse is not None:
                counter[0] += 1
                instance = f"{ECO_PREFIX}{counter[0]}"
                output = f"{ECO_PREFIX}net_{counter[0]}"
                copies[net] = output
                commands.append(f"cell {instance} {INVERTER}")
                commands.append(f"net {output}")
                commands.append(f"pin {instance} Y {output}")
                commands.append(f"pin {instance} A {inverse}")
                return output
        if net not in new.driver:
            raise SystemExit(f"net {net} has no driver in the new netlist")
        gate, out_pin = new.driver[net]
        master, connections = new.instances[gate]
        if new.sequential(master):
            raise SystemExit(f"register {gate} of the new netlist has no match for {net}")
        counter[0] += 1
        instance = f"{ECO_PREFIX}{counter[0]}"
        output = f"{ECO_PREFIX}net_{counter[0]}"
        copies[net] = output
        commands.append(f"cell {instance} {master}")
        commands.append(f"net {output}")
        commands.append(f"pin {instance} {out_pin} {output}")
        for pin, source in connections.items():
            if new.is_output(master, pin):
                continue
            commands.append(f"pin {instance} {pin} {copy(source)}")
        return output

    for index, name in enumerate(added):
        master, connections = new.instances[name]
        commands.append(f"flop {name} {master}")
        for pin, net in connections.items():
            if new.is_output(master, pin):
                output = f"{ECO_PREFIX}flop_net_{index}"
                copies[new.resolve(net)] = output
                commands.append(f"net {output}")
                commands.append(f"pin {name} {pin} {output}")
    for name in added:
        master, connections = new.instances[name]
        for pin, net in connections.items():
            if new.is_output(master, pin):
                continue
            if pin == "CLK":
                commands.append(f"clock {name} {clock_source(new, net)}")
                continue
            commands.append(f"pin {name} {pin} {copy(net)}")
    def gate(master, pins, output_pin="Y"):
        counter[0] += 1
        instance = f"{ECO_PREFIX}{counter[0]}"
        output = f"{ECO_PREFIX}net_{counter[0]}"
        commands.append(f"cell {instance} {master}")
        commands.append(f"net {output}")
        commands.append(f"pin {instance} {output_pin} {output}")
        for pin, source in pins.items():
            commands.append(f"pin {instance} {pin} {source}")
        return output

    overrides = 0
    for db_name, pin, net in changed:
        db_master, db_connections = database.instances[db_name]
        old_net = db_connections[pin]
        override = find_override(new, net, value_new, value_db[old_net],
                                 value_db.get(db_connections.get("QN")))
        commands.append(f"disconnect {db_name} {pin}")
        if override is None:
            commands.append(f"pin {db_name} {pin} {copy(net)}")
            continue
        overrides += 1
        condition, inverted, hold = override
        condition = copy(condition)
        if inverted:
            condition = gate(INVERTER, {"A": condition})
        if hold == "zero":
            keep = gate(INVERTER, {"A": condition})
            result = gate(AND_GATE, {"A": old_net, "B": keep})
        elif hold == "one":
            result = gate(OR_GATE, {"A": old_net, "B": condition})
        else:
            keep = gate(INVERTER, {"A": condition})
            stored = gate(INVERTER, {"A": db_connections["QN"]})
            result = gate(MUX_GATE, {"A1": condition, "A2": stored, "B1": keep, "B2": old_net})
        commands.append(f"pin {db_name} {pin} {result}")
    commands.append(f"# overrides {overrides}")
    return commands


# OVERRIDES
# Where the new next state equals the old one except under one condition,
# and under it is 0, 1 or the register's own value, the old cone is kept
# whole and one gate at the register overrides it. Only the condition is
# copied, so release 1.1's sized paths into the register stay as they were.
def find_override(new, net, value_new, old_words, own_qn):
    difference = value_new[net] ^ old_words
    if not difference.any():
        return None
    holds = [("zero", np.zeros_like(old_words)), ("one", ~np.zeros_like(old_words))]
    if own_qn is not None:
        holds.append(("own", ~own_qn))
    seen = set()
    frontier = [net]
    for depth in range(OVERRIDE_DEPTH):
        following = []
        for candidate in frontier:
            driver = new.driver.get(candidate)
            if driver is None:
                continue
            master, connections = new.instances[driver[0]]
            if new.sequential(master):
                continue
            for pin, source in connections.items():
                if new.is_output(master, pin) or source in seen or source.startswith("CONST"):
                    continue
                seen.add(source)
                following.append(source)
                words = value_new[source]
                for inverted, condition in ((False, words), (True, ~words)):
                    if (difference & ~condition).any():
                        continue
                    for hold, hold_words in holds:
                        if not ((value_new[net] ^ hold_words) & condition).any():
                            return source, inverted, hold
        frontier = following
    return None


def counterexample(gate_design, gold_design, folder, key, liberty):
    """Input values under which one endpoint differs, as simulation keys."""
    import subprocess
    inputs = sorted(set(sources(gate_design)) | set(sources(gold_design)))
    tag = "cex"
    write_cut(gate_design, f"{folder}/{tag}_gate.v", inputs, [key])
    write_cut(gold_design, f"{folder}/{tag}_gold.v", inputs, [key])
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty if "SEQ" not in path)
    for side in ("gate", "gold"):
        script = (f"{reads} read_verilog {folder}/{tag}_{side}.v; hierarchy -top cut; flatten; "
                  f"opt_clean -purge; aigmap; write_aiger -symbols {folder}/{tag}_{side}.aig")
        subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True)
    result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/{tag}_gold.aig {folder}/{tag}_gate.aig"],
                            capture_output=True, text=True)
    line = re.search(r"^INPUT: (.*?)\.  OUTPUT", result.stdout, re.M)
    if "NOT EQUIVALENT" not in result.stdout or not line:
        raise SystemExit(f"no counterexample for {key}: {result.stdout[-800:]}")
    values = {}
    for name, bit in re.findall(r"(i\d{6}) = 1'h([01])", line.group(1)):
        source = inputs[int(name[1:])]
        base, pin = source.rsplit("/", 1)
        if base == "port":
            values["port:" + pin] = int(bit)
        elif pin in ("Q", "QN"):
            values["reg:" + base] = int(bit)
        else:
            values[f"out:{base}:{pin}"] = int(bit)
    return values


def topological(design):
    order, seen = [], set()
    driven = {}
    for name, (master, connections) in design.instances.items():
        if design.sequential(master):
            continue
        for pin, net in connections.items():
            if design.is_output(master, pin):
                driven[net] = name
    for start in driven.values():
        if start in seen:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                order.append(name)
                continue
            if name in seen:
                continue
            seen.add(name)
            stack.append((name, True))
            master, connections = design.instances[name]
            for pin, net in connections.items():
                if not design.is_output(master, pin) and net in driven and driven[net] not in seen:
                    stack.append((driven[net], False))
    return order


def apply_splice(design, commands):
    import copy as copy_module
    spliced = copy_module.copy(design)
    spliced.instances = {name: (master, dict(connections)) for name, (master, connections) in design.instances.items()}
    for line in commands:
        words = line.split()
        if words[0] in ("cell", "flop"):
            spliced.instances[words[1]] = (words[2], {})
        elif words[0] == "pin":
            spliced.instances[words[1]][1][words[2]] = words[3]
        elif words[0] == "disconnect":
            del spliced.instances[words[1]][1][words[2]]
    spliced.driver = {}
    for name, (master, connections) in spliced.instances.items():
        for pin, net in connections.items():
            if spliced.is_output(master, pin):
                spliced.driver[net] = (name, pin)
    return spliced


def preference(design, net):
    driver = design.driver.get(net)
    if driver is None:
        return (0, net)
    master = design.instances[driver[0]][0]
    if master.startswith(("BUF", "HB", "CKINV", "clkbuf")):
        return (2, net)
    return (1, net)


def clock_source(design, net):
    for _ in range(50):
        driver = design.driver.get(net)
        if driver is None:
            return f"port {net}"
        gate, pin = driver
        master, connections = design.instances[gate]
        if master.startswith("ICG"):
            return f"gate {gate}"
        inputs = [source for input_pin, source in connections.items() if not design.is_output(master, input_pin)]
        net = inputs[0]
    raise SystemExit(f"clock of {net} not traced")


if __name__ == "__main__":
    main()
