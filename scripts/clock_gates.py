#!/usr/bin/env python3
import argparse
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("netlist")
parser.add_argument("--expect-share", type=float)
parser.add_argument("--depth", type=int, default=1)
parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST")
parser.add_argument("--spares", default=r"^spare_\d+_", metavar="PATTERN",
                    help="instance names of spare cells, counted apart from the function's")
args = parser.parse_args()

# kit cell families
# Every sequential cell of the kit clocks on pin CLK. Cells without the kit's suffix are macros or partitions
# and are left out of the count.
kit_cell = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
clock_gate = re.compile(r"^ICG")
flop = re.compile(r"^(DFF|SDF|DHL|DLL)")
tree_cell = re.compile(r"^(BUF|HB|INV|CKINV)")
output_pins = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

token_pattern = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)


def fail(message):
    sys.exit(f"{args.level}: {message}")


try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")

# tokens
tokens = []
position = 0
line = 1
while position < len(text):
    match = token_pattern.match(text, position)
    if not match:
        fail(f"{args.netlist}:{line}: cannot parse: {text.splitlines()[line - 1].strip()}")
    kind = match.lastgroup
    value = match.group()
    if kind == "escaped":
        tokens.append(("name", value[1:], line))
    elif kind not in ("space", "comment"):
        tokens.append((kind, value, line))
    line += value.count("\n")
    position = match.end()
tokens.append(("end", "", line))


class NetlistReader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            expected = value or kind
            source = text.splitlines()[token[2] - 1].strip() if token[2] <= len(text.splitlines()) else ""
            fail(f"{args.netlist}:{token[2]}: expected {expected}, found '{token[1]}': {source}")
        self.index += 1
        return token

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "symbol":
            self.index += 1
            return True
        return False

    def expression(self):
        if self.accept("{"):
            bits = self.expression()
            while self.accept(","):
                bits += self.expression()
            self.take("symbol", "}")
            return bits
        if self.peek()[0] in ("constant", "number"):
            return ["constant " + self.take()[1]]
        name = self.take("name")[1]
        if self.accept("["):
            high = int(self.take("number")[1])
            low = high
            if self.accept(":"):
                low = int(self.take("number")[1])
            self.take("symbol", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# statements
reader = NetlistReader(tokens)
buses = {}
ports = {}
instances = []
aliases = []
modules = 0
while reader.peek()[0] != "end":
    keyword = reader.take("name")[1]
    if keyword == "module":
        modules += 1
        if modules > 1:
            fail(f"{args.netlist}: more than one module, the netlist is not flat")
        reader.take("name")
        reader.take("symbol", "(")
        if not reader.accept(")"):
            reader.take("name")
            while reader.accept(","):
                reader.take("name")
            reader.take("symbol", ")")
        reader.take("symbol", ";")
    elif keyword == "endmodule":
        continue
    elif keyword in ("input", "output", "inout", "wire"):
        bounds = None
        if reader.accept("["):
            high = int(reader.take("number")[1])
            reader.take("symbol", ":")
            low = int(reader.take("number")[1])
            reader.take("symbol", "]")
            bounds = (high, low)
        names = [reader.take("name")[1]]
        while reader.accept(","):
            names.append(reader.take("name")[1])
        reader.take("symbol", ";")
        for name in names:
            if bounds:
                buses[name] = bounds
            if keyword != "wire":
                ports[name] = keyword
    elif keyword == "assign":
        left = reader.expression()
        reader.take("symbol", "=")
        right = reader.expression()
        reader.take("symbol", ";")
        if len(left) != len(right):
            fail(f"{args.netlist}: assign of unequal widths near line {reader.peek()[2]}")
        aliases += list(zip(left, right))
    else:
        name = reader.take("name")[1]
        pins = {}
        reader.take("symbol", "(")
        if not reader.accept(")"):
            while True:
                reader.take("symbol", ".")
                pin = reader.take("name")[1]
                reader.take("symbol", "(")
                pins[pin] = [] if reader.peek()[1] == ")" else reader.expression()
                reader.take("symbol", ")")
                if not reader.accept(","):
                    break
            reader.take("symbol", ")")
        reader.take("symbol", ";")
        instances.append((keyword, name, pins))
if modules == 0:
    fail(f"{args.netlist}: no module")

# assigned nets are merged into one
merged = {}


def net_of(bit):
    while bit in merged:
        bit = merged[bit]
    return bit


for left, right in aliases:
    left, right = net_of(left), net_of(right)
    if left != right:
        merged[left] = right

# drivers of every net
drivers = defaultdict(list)
for name, direction in ports.items():
    if direction in ("input", "inout"):
        bits = [f"{name}[{bit}]" for bit in range(min(buses[name]), max(buses[name]) + 1)] if name in buses else [name]
        for bit in bits:
            drivers[net_of(bit)].append(("port", name, bit))
black_boxes = Counter()
for master, name, pins in instances:
    if not kit_cell.search(master):
        black_boxes[master] += 1
        continue
    for pin, bits in pins.items():
        if pin in output_pins:
            for bit in bits:
                if not bit.startswith("constant"):
                    drivers[net_of(bit)].append(("cell", master, f"{name}/{pin}"))

# clock source of a net, through buffers and inverters
# A net behind a clock gate resolves to that gate, any other net to its port or to the cell output that
# starts the tree.
cell_by_name = {name: (master, pins) for master, name, pins in instances}
sources = {}


def clock_source(net):
    path = []
    while net not in sources:
        path.append(net)
        found = drivers.get(net, [])
        if len(found) > 1:
            fail(f"net {net} has {len(found)} drivers")
        if not found:
            result = ("constant" if net.startswith("constant") else "undriven", net)
            break
        kind, master, where = found[0]
        if kind == "port":
            result = ("port", master)
            break
        instance, pin = where.rsplit("/", 1)
        if clock_gate.match(master) and pin == "GCLK":
            result = ("gate", instance)
            break
        if tree_cell.match(master) and pin == "Y":
            inputs = cell_by_name[instance][1].get("A", [])
            if len(inputs) != 1:
                fail(f"{instance} has no single input on pin A")
            net = net_of(inputs[0])
            if net in path:
                fail(f"clock loop through {instance}")
            continue
        result = ("cell", f"{where} ({master})")
        break
    else:
        result = sources[net]
    for visited in path:
        sources[visited] = result
    return result


# gates and flops
# Spare flops hang on spare gates whose enable is tied high, so they are counted apart and, in the judged
# share, as ungated.
spare = re.compile(args.spares)
spare_gates = {name for master, name, pins in instances
               if kit_cell.search(master) and clock_gate.match(master) and spare.search(name)}
spare_flops = Counter()
gates = {name: master for master, name, pins in instances
         if kit_cell.search(master) and clock_gate.match(master) and name not in spare_gates}
flops = Counter()
flops_per_gate = Counter({name: 0 for name in gates})
ungated = defaultdict(Counter)
gated = 0
for master, name, pins in instances:
    if not kit_cell.search(master) or not flop.match(master):
        continue
    if spare.search(name):
        spare_flops[master] += 1
        continue
    flops[master] += 1
    clock_bits = pins.get("CLK", [])
    if len(clock_bits) != 1:
        fail(f"flop {name} ({master}) has no single net on CLK")
    kind, where = clock_source(net_of(clock_bits[0]))
    if kind == "undriven":
        fail(f"clock pin of {name} is undriven (net {where})")
    if kind == "gate":
        gated += 1
        flops_per_gate[where] += 1
        continue
    parts = name.split(".")
    if len(parts) > args.depth:
        group = re.sub(r"\[\d+\]", "[*]", ".".join(parts[:args.depth])) + "."
    else:
        group = re.sub(r"(\[\d+\])+", "", name.split("$")[0])
    ungated[group][where] += 1

total = sum(flops.values())
if total == 0:
    fail(f"no flops in {args.netlist}")

# report
share = gated / total
spare_total = sum(spare_flops.values())
print(f"{args.level}: flops {total} ({', '.join(f'{master} {count}' for master, count in sorted(flops.items()))})")
print(f"{args.level}: spare flops {spare_total}, spare clock gates {len(spare_gates)}")
for master, count in sorted(black_boxes.items()):
    print(f"{args.level}: {master} {count} instances are black boxes, their registers are not counted")
print(f"{args.level}: clock gates {len(gates)} ({', '.join(f'{master} {count}' for master, count in sorted(Counter(gates.values()).items()))})")
print(f"{args.level}: gated flops {gated} of {total}, share {share:.3f}")
with_spares = gated / (total + spare_total)
print(f"{args.level}: with the spare flops as ungated, gated flops {gated} of {total + spare_total}, share {with_spares:.3f}")
if gates:
    counts = sorted(flops_per_gate.values())
    print(f"{args.level}: flops per gate min {counts[0]} median {statistics.median(counts):g} max {counts[-1]}")
    idle = sorted(name for name, count in flops_per_gate.items() if count == 0)
    if idle:
        print(f"{args.level}: gates without flops {len(idle)}: {' '.join(idle)}")
print(f"{args.level}: ungated flops by group (clock source)")
for group, by_source in sorted(ungated.items(), key=lambda item: -sum(item[1].values())):
    detail = ", ".join(f"{source} {count}" for source, count in by_source.most_common())
    print(f"  {group} {sum(by_source.values())} ({detail})")

# hardened blocks
# A block's own netlist is counted by this script, and its figures go in once for each instance.
judged = with_spares
if args.block:
    whole_gated = gated
    whole_total = total + spare_total
    for entry in args.block:
        master, _, netlist = entry.partition("=")
        if not netlist:
            fail(f"--block {entry}: expected MASTER=NETLIST")
        if master not in black_boxes:
            fail(f"--block {master}: no instance of it in {args.netlist}")
        result = subprocess.run([sys.executable, sys.argv[0], master, netlist], capture_output=True, text=True)
        found = re.search(rf"^{re.escape(master)}: with the spare flops as ungated, gated flops (\d+) of (\d+), share",
                          result.stdout, re.M)
        if result.returncode != 0 or not found:
            fail(f"--block {master}: no count from {netlist}: {result.stderr.strip() or result.stdout.strip()}")
        whole_gated += black_boxes[master] * int(found.group(1))
        whole_total += black_boxes[master] * int(found.group(2))
        print(f"{args.level}: {master} {black_boxes[master]} instances of {found.group(1)} gated flops of {found.group(2)}"
              " (spare flops counted as ungated)")
    judged = whole_gated / whole_total
    print(f"{args.level}: with its blocks and every spare flop as ungated, gated flops {whole_gated} of {whole_total}, "
          f"share {judged:.3f}")
if args.expect_share is not None and judged < args.expect_share:
    fail(f"gated share {judged:.3f} below {args.expect_share}")
