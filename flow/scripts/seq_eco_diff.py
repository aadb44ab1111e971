#!/usr/bin/env python3
# Functional difference for a sequencer ECO
#
# Run: seq_eco_diff.py --base 6_final.v --patched 1_2_yosys.v --out PATCH.tcl --work DIR
#
# The base is the routed base's netlist, the patched one the patched RTL's
# synthesis. The patch is written as Tcl lists that
# flow/scripts/seq_eco.tcl applies to the routed database.

import argparse
import collections
import heapq
import json
import re
import sys

CELL_NAME = re.compile(r"^(.+?)x(?:\d+(?:p\d+)?|p\d+)f?_ASAP7_75t_(?:R|L|SL|SRAM)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4", "CKBUF"}
INVERTERS = {"INV", "CKINVDC", "INVD"}
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d+$|^MAJ")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
PIN_NAME = re.compile(r"^([A-Z]+)(\d*)$")


def family(cell_type):
    match = CELL_NAME.match(cell_type)
    return match.group(1) if match else cell_type


def register_name(cell_name):
    # Yosys appends the register kind ($_DFFE_PP_ and so on), which may
    # differ between the two netlists when an enable changes
    return cell_name.split("$")[0]


def is_register(kind):
    return kind.startswith("DFF") or kind.startswith("SDF")


def is_cut(kind, cell_type):
    return (is_register(kind) or kind in ("ICG", "DLL", "DHL", "TIELO", "TIEHI")
            or cell_type.startswith("fakeram"))


def gate_shape(kind, input_keys):
    # Input keys in an order that pin swaps of like pins do not change
    if SYMMETRIC.match(kind):
        return tuple(sorted(input_keys.values()))
    groups = collections.defaultdict(list)
    for pin, key in input_keys.items():
        match = PIN_NAME.match(pin)
        if match and match.group(2):
            groups[match.group(1)].append(key)
        else:
            groups[pin].append(key)
    if AND_OR.match(kind):
        # An AND-OR cell is an OR of AND groups (or the reverse), and a
        # single pin is a group of one
        return tuple(sorted(tuple(sorted(group)) for group in groups.values()))
    return tuple((name, tuple(sorted(groups[name]))) for name in sorted(groups))


def symmetric_classes(kind, pins):
    # Pins that a gate's function lets swap, one list per class
    if SYMMETRIC.match(kind):
        return [sorted(pins)]
    groups = collections.defaultdict(list)
    singles = []
    for pin in pins:
        match = PIN_NAME.match(pin)
        if match and match.group(2):
            groups[match.group(1)].append(pin)
        else:
            singles.append(pin)
    classes = [sorted(group) for group in groups.values()]
    if AND_OR.match(kind) and singles:
        classes.append(sorted(singles))
    else:
        classes.extend([pin] for pin in sorted(singles))
    return classes


def flat_json(verilog, json_path):
    # Flatten a netlist with Yosys, the kit's cells as black boxes
    import glob
    import os
    import subprocess
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    libraries = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    libraries = [path for path in libraries if "SRAM" not in path and "DFFHQN" not in path]
    libraries += [os.path.join(platform, "lib/NLDM", name) for name in ("fakeram_256x64.lib", "fakeram7_64x28.lib")]
    commands = "".join(f"read_liberty -lib {path}; " for path in libraries)
    commands += (f"read_verilog {verilog}; hierarchy -top mme_seq; setattr -mod -unset keep_hierarchy *; "
                 f"flatten -separator /; write_json {json_path}")
    subprocess.run(["yosys", "-q", "-p", commands], check=True)


def cell_functions(types):
    # Output functions of the kit's combinational cells, from Liberty
    import glob
    import gzip
    import os
    wanted = set(types)
    functions = {}
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    for path in sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]+)"', line)
                if match and pin is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def truth_table(expression, inputs):
    # Rows of the inputs for which the expression is true
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    rows = []
    for row in range(1 << len(inputs)):
        values = {pin: -1 if (row >> index) & 1 else 0 for index, pin in enumerate(inputs)}
        if eval(re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"values['{m.group(1)}']", text)) & 1:
            rows.append("".join("1" if (row >> index) & 1 else "0" for index in range(len(inputs))))
    return rows


def functional_classes(netlists, work, functions):
    # Merge functionally equal nets of several netlists by SAT sweeping
    # Each netlist is (prefix, driver, cells). The nets of all of them are
    # outputs of one combinational network whose inputs are the cut points
    # (registers, ports, macros, gates), and ABC's fraig merges the equal
    # ones. Returns {(prefix, bit): class}, where class ^ 1 is the inverse.
    import os
    import subprocess
    lines = [".model classes"]
    inputs = set()
    outputs = []
    body = []
    cut_names = {}

    def signal(prefix, bit, driver, cells):
        if not isinstance(bit, int) and not str(bit).startswith("new:"):
            return "const1" if bit == "1" else "const0"
        source = driver.get(bit)
        if source is None:
            name = f"undriven_{prefix}_{len(cut_names)}"
            inputs.add(name)
            return name
        if source[0] == "port":
            return cut_input(("port", source[1]))
        name, pin = source[1], source[2]
        cell = cells[name]
        if cell["kind"] in ("TIELO", "TIEHI"):
            return "const0" if cell["kind"] == "TIELO" else "const1"
        if is_cut(cell["kind"], cell["type"]):
            label = register_name(name) if is_register(cell["kind"]) else name
            return cut_input(("register" if is_register(cell["kind"]) else cell["kind"], label, pin))
        return f"{prefix}_{bit}".replace(":", "_")

    def cut_input(key):
        name = cut_names.get(key)
        if name is None:
            name = f"cut_{len(cut_names)}"
            cut_names[key] = name
            inputs.add(name)
        return name

    for prefix, driver, cells in netlists:
        for name, cell in cells.items():
            if cell["kind"] in ("TIELO", "TIEHI") or is_cut(cell["kind"], cell["type"]):
                continue
            pins = [pin for pin in cell["pins"] if pin not in cell["outputs"]]
            for out_pin in cell["outputs"]:
                bit = cell["pins"][out_pin]
                if bit is None or (not isinstance(bit, int) and not str(bit).startswith("new:")):
                    continue
                expression = functions.get(cell["type"], {}).get(out_pin)
                if expression is None:
                    sys.exit(f"seq_eco_diff: no Liberty function for {cell['type']}/{out_pin}")
                used = [pin for pin in pins if re.search(rf"\b{pin}\b", expression)]
                out_name = f"{prefix}_{bit}".replace(":", "_")
                body.append(".names " + " ".join(signal(prefix, cell["pins"][pin], driver, cells) for pin in used) + " " + out_name)
                body.extend(f"{row} 1" for row in truth_table(expression, used))
                outputs.append(out_name)
    lines.append(".inputs " + " ".join(sorted(inputs)))
    lines.append(".outputs " + " ".join(outputs))
    lines.append(".names const0")
    lines.append(".names const1\n1")
    lines.extend(body)
    lines.append(".end")
    source = os.path.join(work, "classes_in.blif")
    result = os.path.join(work, "classes_out.blif")
    with open(source, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    subprocess.run(["yosys-abc", "-q", f"read_blif {source}; strash; fraig; write_blif {result}"],
                   check=True, stdout=subprocess.DEVNULL)

    # Read each output's node and phase
    # A buffer or inverter block names an output after another signal, and
    # a block with two inputs is an AND node of its own.
    links = {}
    with open(result) as stream:
        text = stream.read().replace("\\\n", " ")
    for block in re.split(r"\n(?=\.)", text):
        block_lines = block.strip().split("\n")
        head = block_lines[0].split()
        if not head or head[0] != ".names":
            continue
        target = head[-1]
        if len(head) == 2:
            links[target] = ("const", 1 if len(block_lines) > 1 and block_lines[1].strip() == "1" else 0)
        elif len(head) == 3:
            links[target] = (head[1], 0 if block_lines[1].split()[0] == "1" else 1)
    cut_of = {name: key for key, name in cut_names.items()}
    classes = {}
    for target in outputs:
        node, phase = target, 0
        seen = 0
        while node in links and seen < 1000:
            source, flip = links[node]
            node, phase = source, phase ^ flip
            seen += 1
            if source == "const":
                break
        if node == "const" or node == "const0":
            classes[target] = ("constant", str(phase))
        elif node == "const1":
            classes[target] = ("constant", str(1 - phase))
        elif node in cut_of:
            classes[target] = ("node", cut_of[node], phase)
        else:
            classes[target] = ("node", node, phase)
    return classes


class Keys:
    # Shared numbering of structural keys across both netlists
    def __init__(self):
        self.table = {}

    def get(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
        return number


class Netlist:
    def __init__(self, path, keys):
        self.keys = keys
        with open(path) as stream:
            module = json.load(stream)["modules"]["mme_seq"]
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.loads[bit].append(("port", label))
                    self.port_bits[label] = bit
        for name, cell in module["cells"].items():
            pins = {}
            outputs = []
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input")
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[label] = bit
                    if direction == "output":
                        outputs.append(label)
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, label)
                    elif isinstance(bit, int):
                        self.loads[bit].append((name, label))
            self.cells[name] = {"type": cell["type"], "kind": family(cell["type"]),
                                "pins": pins, "outputs": outputs}
        self.key_of = {}
        self.level_of = {}

    def cell_kind(self, name):
        return self.cells[name]["kind"]

    def is_buffer_bit(self, bit):
        source = self.driver.get(bit)
        return source is not None and source[0] == "cell" and self.cell_kind(source[1]) in BUFFERS

    def root(self, bit):
        # Follow buffers up to the net's real driver
        while isinstance(bit, int) and self.is_buffer_bit(bit):
            bit = self.cells[self.driver[bit][1]]["pins"]["A"]
        return bit

    def leaf_loads(self, bit):
        # Loads behind buffers, as (cell, pin) or ("port", name)
        leaves = []
        stack = [bit]
        while stack:
            current = stack.pop()
            for load in self.loads.get(current, []):
                if load[0] != "port" and self.cell_kind(load[0]) in BUFFERS:
                    # A clock tree's dummy loads have no output
                    for pin in self.cells[load[0]]["outputs"]:
                        stack.append(self.cells[load[0]]["pins"][pin])
                else:
                    leaves.append(load)
        return leaves

    def key(self, bit):
        # Structural key of a net, numbered in the shared table
        if not isinstance(bit, int):
            return self.keys.get(("constant", bit))
        if bit in self.key_of:
            return self.key_of[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.key_of:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.key_of[current] = self.keys.get(("undriven", id(self), current))
                self.level_of[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                self.key_of[current] = self.keys.get(("port", source[1]))
                self.level_of[current] = 0
                stack.pop()
                continue
            _, name, out_pin = source
            cell = self.cells[name]
            kind = cell["kind"]
            if kind == "TIELO" or kind == "TIEHI":
                self.key_of[current] = self.keys.get(("constant", "0" if kind == "TIELO" else "1"))
                self.level_of[current] = 0
                stack.pop()
                continue
            if is_cut(kind, cell["type"]):
                label = register_name(name) if is_register(kind) else name
                self.key_of[current] = self.keys.get(("cut", kind if not is_register(kind) else "register", label, out_pin))
                self.level_of[current] = 0
                stack.pop()
                continue
            inputs = {pin: bit_in for pin, bit_in in cell["pins"].items() if pin not in cell["outputs"]}
            pending = [b for b in inputs.values() if isinstance(b, int) and b not in self.key_of]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            input_keys = {pin: self.key(b) if not isinstance(b, int) else self.key_of[b] for pin, b in inputs.items()}
            level = max([self.level_of.get(b, 0) for b in inputs.values() if isinstance(b, int)] + [0])
            if kind in BUFFERS:
                self.key_of[current] = input_keys["A"]
                self.level_of[current] = level
                continue
            if kind in INVERTERS:
                inner = self.keys_inverse.get(input_keys["A"])
                if inner is not None:
                    self.key_of[current] = inner
                else:
                    number = self.keys.get(("INV", input_keys["A"]))
                    self.keys_inverse[number] = input_keys["A"]
                    self.key_of[current] = number
                self.level_of[current] = level + 1
                continue
            shape = gate_shape(kind, input_keys)
            self.key_of[current] = self.keys.get((kind, out_pin, shape))
            self.level_of[current] = level + 1
        return self.key_of[bit]

    def use_classes(self, prefix, classes):
        # Key every net by its functional class in place of its structure
        for bit in list(self.driver):
            self.key(bit)
        for bit, source in self.driver.items():
            if source[0] == "port":
                number = self.keys.get(("node", ("port", source[1]), 0))
            else:
                cell = self.cells[source[1]]
                kind = cell["kind"]
                if kind in ("TIELO", "TIEHI"):
                    number = self.keys.get(("constant", "0" if kind == "TIELO" else "1"))
                elif is_cut(kind, cell["type"]):
                    label = register_name(source[1]) if is_register(kind) else source[1]
                    number = self.keys.get(("node", ("register" if is_register(kind) else kind, label, source[2]), 0))
                else:
                    number = self.keys.get(classes[f"{prefix}_{bit}"])
            self.key_of[bit] = number

    def endpoints(self):
        # Register data, gate enables, macro inputs and output ports
        points = {}
        for name, cell in self.cells.items():
            kind = cell["kind"]
            if is_register(kind):
                points[("data", register_name(name))] = (name, "D")
            elif kind == "ICG":
                points[("enable", self.gated_registers(cell["pins"]["GCLK"]))] = (name, "ENA")
            elif cell["type"].startswith("fakeram"):
                for pin in cell["pins"]:
                    if pin not in cell["outputs"] and not pin.startswith("clk"):
                        points[("macro", name, pin)] = (name, pin)
        # Scan outputs are stitched after synthesis
        for label in self.port_bits:
            if not label.startswith("scan_"):
                points[("port", label)] = ("port", label)
        return points

    def gated_registers(self, bit):
        registers = []
        for load in self.leaf_loads(bit):
            if load[0] != "port" and is_register(self.cell_kind(load[0])):
                registers.append(register_name(load[0]))
        return min(registers) if registers else f"unloaded gate {bit}"

    def pin_bit(self, point):
        if point[0] == "port":
            return self.port_bits[point[1]]
        return self.cells[point[0]]["pins"][point[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_share")
    parser.add_argument("--work", default=".")
    args = parser.parse_args()

    # Read both netlists with one key table
    keys = Keys()
    keys_inverse = {}
    import os
    print("seq_eco_diff: flattening the base and the patched netlist (Yosys)", flush=True)
    base_json = os.path.join(args.work, "eco_base.json")
    patched_json = os.path.join(args.work, "eco_patched.json")
    flat_json(args.base, base_json)
    flat_json(args.patched, patched_json)
    base = Netlist(base_json, keys)
    patched = Netlist(patched_json, keys)
    base.keys_inverse = keys_inverse
    patched.keys_inverse = keys_inverse

    # Class every net of both by function
    types = {cell["type"] for netlist in (base, patched) for cell in netlist.cells.values()}
    functions = cell_functions(types)
    print(f"seq_eco_diff: sweeping both netlists for equal nets (ABC fraig)", flush=True)
    classes = functional_classes([("b", base.driver, base.cells), ("p", patched.driver, patched.cells)],
                                 args.work, functions)
    base.use_classes("b", classes)
    patched.use_classes("p", classes)

    # Compare register sets
    base_registers = {register_name(n) for n, c in base.cells.items() if is_register(c["kind"]) and not n.startswith("spare_")}
    patched_registers = {register_name(n) for n, c in patched.cells.items() if is_register(c["kind"])}
    added_registers = sorted(patched_registers - base_registers)
    removed_registers = sorted(base_registers - patched_registers)
    print(f"seq_eco_diff: {len(patched_registers)} registers, {len(added_registers)} added, {len(removed_registers)} removed")
    if added_registers or removed_registers:
        print("seq_eco_diff: added " + " ".join(added_registers[:20]))
        print("seq_eco_diff: removed " + " ".join(removed_registers[:20]))
        sys.exit("seq_eco_diff: the change adds or removes registers, which this script does not place")

    # Number every base net by its structure
    available = {}
    for bit, source in list(base.driver.items()):
        if source[0] == "cell" and source[1].startswith("spare_"):
            continue
        root = base.root(bit)
        if isinstance(root, int) and root == bit:
            available.setdefault(base.key(bit), bit)

    # Find the endpoints whose function changed
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    missing = [p for p in patched_points if p not in base_points]
    if missing:
        sys.exit(f"seq_eco_diff: {len(missing)} endpoints of the patched netlist have no base twin, first {missing[:5]}")
    changed = []
    for point, patched_pin in patched_points.items():
        base_pin = base_points[point]
        if base.key(base.pin_bit(base_pin)) != patched.key(patched.pin_bit(patched_pin)):
            changed.append(point)
    by_kind = collections.Counter(point[0] for point in changed)
    print(f"seq_eco_diff: {len(changed)} of {len(patched_points)} endpoints changed: " +
          ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())), flush=True)

    # Requests: base leaf pins that must carry a patched net's function
    requests = collections.defaultdict(dict)
    queued = set()
    heap = []
    demands = collections.defaultdict(int)

    def request(base_root, leaf, patched_root):
        requests[base_root][leaf] = patched_root
        if base_root not in queued:
            queued.add(base_root)
            base.key(base_root) if isinstance(base_root, int) else None
            heapq.heappush(heap, (-base.level_of.get(base_root, 0), str(base_root), base_root))

    for point in changed:
        base_pin = base_points[point]
        patched_bit = patched.root(patched.pin_bit(patched_points[point]))
        request(base.root(base.pin_bit(base_pin)), base_pin, patched_bit)

    # Net references for the Tcl side
    def reference(bit):
        if not isinstance(bit, int):
            return ["constant", bit]
        if isinstance(bit, str) and bit.startswith("new:"):
            return ["new", bit[4:]]
        source = base.driver[bit]
        if source[0] == "port":
            return ["port", source[1]]
        return ["driver", source[1], source[2]]

    new_cells = []
    serial = iter(range(1000000))
    connects = []
    drives = []
    modified = set()
    built = {}

    def lookup(patched_bit):
        number = patched.key(patched_bit)
        bit = available.get(number)
        if bit is not None and bit not in modified:
            return bit
        return None

    def implement(patched_bit):
        # Base net or new logic for a patched net
        patched_bit = patched.root(patched_bit)
        if patched_bit in built:
            return built[patched_bit]
        found = lookup(patched_bit)
        if found is not None:
            demands[found] += 1
            return ["existing", found]
        source = patched.driver.get(patched_bit)
        if source is None or source[0] != "cell" or is_cut(patched.cell_kind(source[1]), patched.cells[source[1]]["type"]):
            sys.exit(f"seq_eco_diff: patched net {patched_bit} ({source}) has no base twin and is no gate output")
        cell = patched.cells[source[1]]
        number = next(serial)
        name = f"{args.prefix}_{number}"
        net = f"{args.prefix}_net_{number}"
        built[patched_bit] = ["new", net]
        connections = {}
        for pin, bit in cell["pins"].items():
            if pin in cell["outputs"]:
                continue
            connections[pin] = implement(bit)
        new_cells.append({"name": name, "master": cell["type"], "output": source[2], "net": net,
                          "inputs": connections, "origin": source[1]})
        return ["new", net]

    def net_reference(target):
        if target[0] == "new":
            return ["new", target[1]]
        return reference(target[1])

    # Walk back from the changed endpoints, latest nets first
    reused = 0
    replaced = 0
    rewired = 0
    while heap:
        _, _, base_root = heapq.heappop(heap)
        wanted = requests[base_root]
        old_key = base.key(base_root) if isinstance(base_root, int) else None
        pending = {leaf: p for leaf, p in wanted.items() if patched.key(p) != old_key}
        if not pending:
            continue
        leaves = base.leaf_loads(base_root) if isinstance(base_root, int) else []
        targets = set(pending.values())
        source = base.driver.get(base_root) if isinstance(base_root, int) else None
        whole = (len(targets) == 1 and len(pending) == len(leaves) and demands[base_root] == 0
                 and source is not None and source[0] == "cell"
                 and not is_cut(base.cell_kind(source[1]), base.cells[source[1]]["type"]))
        if whole:
            patched_bit = next(iter(targets))
            base_cell = base.cells[source[1]]
            patched_source = patched.driver.get(patched_bit)
            found = lookup(patched_bit)
            if found is None and patched_source and patched_source[0] == "cell" \
                    and patched.cell_kind(patched_source[1]) == base_cell["kind"] \
                    and patched_source[2] == source[2]:
                # Keep the base gate and ask for its inputs
                patched_cell = patched.cells[patched_source[1]]
                modified.add(base_root)
                reused += 1
                inputs = [pin for pin in base_cell["pins"] if pin not in base_cell["outputs"]]
                for group in symmetric_classes(base_cell["kind"], inputs):
                    base_free = list(group)
                    patched_free = [pin for pin in group if pin in patched_cell["pins"]]
                    pairs = []
                    for pin in list(patched_free):
                        wanted_key = patched.key(patched.root(patched_cell["pins"][pin]))
                        for base_pin in base_free:
                            if base.key(base.root(base_cell["pins"][base_pin])) == wanted_key:
                                pairs.append((base_pin, pin))
                                base_free.remove(base_pin)
                                patched_free.remove(pin)
                                break
                    pairs.extend(zip(base_free, patched_free))
                    for base_pin, pin in pairs:
                        request(base.root(base_cell["pins"][base_pin]), (source[1], base_pin),
                                patched.root(patched_cell["pins"][pin]))
                continue
            if found is None:
                # Drive the base net from new logic in place of its gate
                modified.add(base_root)
                replaced += 1
                cell = patched.cells[patched_source[1]]
                name = f"{args.prefix}_{next(serial)}"
                built[patched_bit] = ["existing", base_root]
                connections = {pin: implement(bit) for pin, bit in cell["pins"].items() if pin not in cell["outputs"]}
                new_cells.append({"name": name, "master": cell["type"], "output": patched_source[2],
                                  "net": None, "inputs": connections, "origin": patched_source[1]})
                drives.append({"cell": name, "pin": patched_source[2], "net": reference(base_root),
                               "old": [source[1], source[2]]})
                continue
        # Move each requested pin to its own source
        for leaf, patched_bit in pending.items():
            if leaf[0] == "port":
                sys.exit(f"seq_eco_diff: output port {leaf[1]} changes its driver, which this script does not do")
            target = implement(patched_bit)
            connects.append({"cell": leaf[0], "pin": leaf[1], "net": net_reference(target)})
            rewired += 1

    print(f"seq_eco_diff: {len(new_cells)} new gates, {reused} base gates kept with new inputs, "
          f"{replaced} base nets driven anew, {rewired} pins moved", flush=True)

    # Check the result: every endpoint of the edited base must match
    print("seq_eco_diff: checking the edited base against the patched netlist (ABC fraig)", flush=True)
    edited_driver, edited_cells = apply_patch(base, new_cells, connects, drives)
    check = functional_classes([("e", edited_driver, edited_cells), ("p", patched.driver, patched.cells)],
                               args.work, functions)
    mismatched = 0
    for point, patched_pin in patched_points.items():
        base_pin = base_points[point]
        edited_bit = base.port_bits[base_pin[1]] if base_pin[0] == "port" else edited_cells[base_pin[0]]["pins"][base_pin[1]]
        if net_class("e", edited_bit, edited_driver, edited_cells, check) != \
                net_class("p", patched.pin_bit(patched_pin), patched.driver, patched.cells, check):
            mismatched += 1
            if mismatched <= 10:
                print(f"seq_eco_diff: endpoint {point} differs after the patch")
    if mismatched:
        sys.exit(f"seq_eco_diff: {mismatched} endpoints differ from the patched netlist after the patch")
    print(f"seq_eco_diff: every one of {len(patched_points)} endpoints matches the patched netlist")

    # Write the patch for the Tcl side
    def tcl(value):
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.fullmatch(r"[A-Za-z0-9_./:\[\]$-]+", text) and "[" not in text and "$" not in text:
            return text
        return "{" + text + "}"

    with open(args.out, "w") as stream:
        stream.write("# Sequencer ECO patch\n")
        stream.write("set eco_cells [list \\\n")
        for cell in new_cells:
            inputs = []
            for pin, target in cell["inputs"].items():
                inputs.append([pin, net_reference(target)])
            stream.write("  " + tcl([cell["name"], cell["master"], cell["output"], cell["net"] or "",
                                     inputs, cell["origin"]]) + " \\\n")
        stream.write("]\n")
        stream.write("set eco_drives [list \\\n")
        for drive in drives:
            stream.write("  " + tcl([drive["cell"], drive["pin"], drive["net"], drive["old"]]) + " \\\n")
        stream.write("]\n")
        stream.write("set eco_connects [list \\\n")
        for connect in connects:
            stream.write("  " + tcl([connect["cell"], connect["pin"], connect["net"]]) + " \\\n")
        stream.write("]\n")
    print(f"seq_eco_diff: wrote {args.out}")


def net_class(prefix, bit, driver, cells, classes):
    # Functional class of one net, as functional_classes numbers it
    if not isinstance(bit, int) and not str(bit).startswith("new:"):
        return ("constant", str(bit))
    source = driver.get(bit)
    if source is None:
        return ("undriven", prefix, bit)
    if source[0] == "port":
        return ("node", ("port", source[1]), 0)
    cell = cells[source[1]]
    kind = cell["kind"]
    if kind in ("TIELO", "TIEHI"):
        return ("constant", "0" if kind == "TIELO" else "1")
    if is_cut(kind, cell["type"]):
        label = register_name(source[1]) if is_register(kind) else source[1]
        return ("node", ("register" if is_register(kind) else kind, label, source[2]), 0)
    return classes[f"{prefix}_{bit}".replace(":", "_")]


def apply_patch(base, new_cells, connects, drives):
    # The base's connections with the patch applied
    driver = dict(base.driver)
    cells = {name: {"type": cell["type"], "kind": cell["kind"], "pins": dict(cell["pins"]),
                    "outputs": cell["outputs"]} for name, cell in base.cells.items()}
    new_bits = {}

    def bit_of(target):
        if target[0] == "new":
            return new_bits.setdefault(target[1], f"new:{target[1]}")
        return resolve(target, base)

    for drive in drives:
        old_cell, old_pin = drive["old"]
        old_bit = cells[old_cell]["pins"][old_pin]
        cells[old_cell]["pins"][old_pin] = f"new:dead_{old_cell}_{old_pin}"
        driver[f"new:dead_{old_cell}_{old_pin}"] = ("cell", old_cell, old_pin)
    for cell in new_cells:
        pins = {pin: (bit_of(target) if target[0] == "new" else target[1]) if isinstance(target, list) else target
                for pin, target in cell["inputs"].items()}
        cells[cell["name"]] = {"type": cell["master"], "kind": family(cell["master"]), "pins": pins,
                               "outputs": [cell["output"]]}
        if cell["net"]:
            out_bit = bit_of(["new", cell["net"]])
            cells[cell["name"]]["pins"][cell["output"]] = out_bit
            driver[out_bit] = ("cell", cell["name"], cell["output"])
    for drive in drives:
        bit = resolve(drive["net"], base)
        cells[drive["cell"]]["pins"][drive["pin"]] = bit
        driver[bit] = ("cell", drive["cell"], drive["pin"])
    for connect in connects:
        target = connect["net"]
        cells[connect["cell"]]["pins"][connect["pin"]] = bit_of(target)
    return driver, cells


def drive_bit(drive, base):
    return resolve(drive["net"], base)


def resolve(reference, base):
    if reference[0] == "constant":
        return reference[1]
    if reference[0] == "port":
        for bit, source in base.driver.items():
            if source == ("port", reference[1]):
                return bit
    for bit, source in base.driver.items():
        if source == ("cell", reference[1], reference[2]):
            return bit
    raise KeyError(reference)


if __name__ == "__main__":
    main()
