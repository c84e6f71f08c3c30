import re
import sys
from pathlib import Path

ENGINES = 4
ENGINE_CHAINS = 8
ENGINE_RING_CHAIN = 7
SPINE_CHAINS = range(32, 36)
SPINE_RING_CHAIN = 35
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Hold repair puts HB cells on the shift paths. The kit models them as plain
# buffers, so they are walked through like BUF cells.
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


def fail(message):
    sys.exit(f"scan: fail, {message}")


if len(sys.argv) != 6:
    fail("unit_chains.py takes UNIT_CHAINS UNIT_NETLIST ENGINE_CHAINS ENGINE_NETLIST OUTPUT")
unit_chain_file, unit_netlist_file, engine_chain_file, engine_netlist_file, output = sys.argv[1:6]


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


for path in (unit_chain_file, unit_netlist_file, engine_chain_file, engine_netlist_file):
    if not Path(path).is_file():
        fail(f"no {path}")


def read_chains(path, chains, ring_chain, header):
    flops = {chain: [] for chain in chains}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != header:
        fail(f"{path} has no header line")
    extra = r" [01]" if "inverted" in header else ""
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"(\d+) (\d+) (\S+) (clk|ring_clk)" + extra, line.strip())
        if not match:
            fail(f"{path}:{number} not understood: {line}")
        chain, position, flop, clock = int(match[1]), int(match[2]), match[3], match[4]
        if chain not in flops:
            fail(f"{path}:{number} names chain {chain}")
        if position != len(flops[chain]):
            fail(f"{path}:{number} puts position {position} after {len(flops[chain])} flops")
        if clock != ("ring_clk" if chain == ring_chain else "clk"):
            fail(f"{path}:{number} puts chain {chain} on {clock}")
        flops[chain].append(plain(flop))
    for chain, names in flops.items():
        if not names:
            fail(f"chain {chain} is empty in {path}")
    return flops


# chain files
unit_flops = read_chains(unit_chain_file, SPINE_CHAINS, SPINE_RING_CHAIN, ["chain", "position", "flop", "clock"])
engine_flops = read_chains(engine_chain_file, range(ENGINE_CHAINS), ENGINE_RING_CHAIN,
                           ["chain", "position", "flop", "clock", "inverted"])


class Netlist:
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?:,|\s*$)", re.S)
    port_pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)

    def __init__(self, path, module):
        self.path = path
        text = Path(path).read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if modules != [module]:
            fail(f"{path} defines {', '.join(modules) or 'no module'}, not {module} alone")
        self.ports = {}
        for direction, msb, lsb, name in self.port_pattern.findall(text):
            bits = [name] if not msb else [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)]
            self.ports[name] = (direction, bits)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in self.instance_pattern.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in self.pin_pattern.findall(body):
                if net.startswith("{"):
                    pins[pin] = [plain(bit) for bit in net.strip("{}").split(",")]
                else:
                    pins[pin] = [plain(net)]
            self.cells[name] = (cell, pins)
        for direction, bits in self.ports.values():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit, 0)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, 0))

    def connect(self, block_ports):
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    if cell in block_ports:
                        if pin not in block_ports[cell] or len(block_ports[cell][pin][1]) != len(nets):
                            fail(f"{cell} {name} pin {pin} does not match the {cell} netlist")
                        is_output = block_ports[cell][pin][0] == "output"
                    else:
                        is_output = pin in OUTPUT_PINS
                    if is_output:
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))

    def scan_flops(self):
        return sum(1 for cell, _ in self.cells.values() if cell.startswith("SDFH"))

    def trace_out(self, port):
        net = port
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"{port} runs into a loop at net {net} in {self.path}")
            seen.add(net)
            if net not in self.driver:
                fail(f"{port} has no driver in {self.path}")
            name, pin, bit = self.driver[net]
            if name == "port":
                fail(f"{port} is driven by the input port {net} in {self.path}")
            cell, pins = self.cells[name]
            if cell.startswith(INVERTERS):
                inverters += 1
            elif not cell.startswith(BUFFERS):
                return name, cell, pin, bit, inverters
            net = pins["A"][0]

    def trace_in(self, port):
        net = port
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"{port} runs into a loop at net {net} in {self.path}")
            seen.add(net)
            loads = self.loads.get(net, [])
            if len(loads) != 1:
                targets = ", ".join(f"{name}.{pin}" for name, pin, _ in loads) or "nothing"
                fail(f"{port} reaches {targets} at net {net} in {self.path}")
            name, pin, bit = loads[0]
            if name == "port":
                fail(f"{port} runs through to the output port {net} in {self.path}")
            cell, pins = self.cells[name]
            if cell.startswith(INVERTERS) and pin == "A":
                inverters += 1
            elif not (cell.startswith(BUFFERS) and pin == "A"):
                return name, cell, pin, bit, inverters
            net = pins["Y"][0]


# netlists
engine = Netlist(engine_netlist_file, "fme_engine")
engine.connect({})
unit = Netlist(unit_netlist_file, "fme_unit")
unit.connect({"fme_engine": engine.ports})

engine_instances = sorted(name for name, (cell, _) in unit.cells.items() if cell == "fme_engine")
expected_instances = [f"u_engine{index}" for index in range(ENGINES)]
if engine_instances != expected_instances:
    fail(f"{unit_netlist_file} has fme_engine instances {', '.join(engine_instances) or 'none'}")

for netlist, flops, chain_file in ((unit, unit_flops, unit_chain_file), (engine, engine_flops, engine_chain_file)):
    scan_flops = netlist.scan_flops()
    listed = sum(len(names) for names in flops.values())
    print(f"scan: {scan_flops} scan flops in {netlist.path}, {listed} listed in {chain_file}")
    if scan_flops != listed:
        fail(f"{scan_flops - listed:+d} scan flops in {netlist.path} against {chain_file}")


def chain_ends(netlist, names, scan_in, scan_out):
    name, cell, pin, _, in_inverters = netlist.trace_in(scan_in)
    if not (cell.startswith("SDFH") and pin == "SI"):
        fail(f"{scan_in} reaches {cell} {name} pin {pin} in {netlist.path}")
    if name != names[0]:
        fail(f"{scan_in} starts at {name}, the chain file at {names[0]}")
    name, cell, pin, _, out_inverters = netlist.trace_out(scan_out)
    if not (cell.startswith("SDFH") and pin == "QN"):
        fail(f"{scan_out} is driven through {cell} {name} in {netlist.path}")
    if name != names[-1]:
        fail(f"{scan_out} ends at {name}, the chain file at {names[-1]}")
    return in_inverters + out_inverters


# Every SDFH stores the complement of its scan input, so the polarity at a
# scan_out port is the parity of the chain length combined with every inverter
# between the scan_in port and the first flop and between the last flop and
# scan_out, at both levels.
engine_inverters = {}
for chain, names in engine_flops.items():
    engine_inverters[chain] = chain_ends(engine, names, f"scan_in[{chain}]", f"scan_out[{chain}]")

settings = []
for chain in range(ENGINES * ENGINE_CHAINS):
    instance = f"u_engine{chain // ENGINE_CHAINS}"
    engine_chain = chain % ENGINE_CHAINS
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"

    name, cell, pin, bit, in_inverters = unit.trace_in(scan_in)
    if (name, pin, bit) != (instance, "scan_in", engine_chain):
        fail(f"{scan_in} reaches {cell} {name} pin {pin}[{bit}], not {instance} scan_in[{engine_chain}]")
    name, cell, pin, bit, out_inverters = unit.trace_out(scan_out)
    if (name, pin, bit) != (instance, "scan_out", engine_chain):
        fail(f"{scan_out} is driven by {cell} {name} pin {pin}[{bit}], not {instance} scan_out[{engine_chain}]")

    length = len(engine_flops[engine_chain])
    invert = (length + in_inverters + out_inverters + engine_inverters[engine_chain]) % 2
    settings += [f"+length{chain}={length}", f"+invert{chain}={invert}"]

for chain, names in unit_flops.items():
    inverters = chain_ends(unit, names, f"scan_in[{chain}]", f"scan_out[{chain}]")
    invert = (len(names) + inverters) % 2
    settings += [f"+length{chain}={len(names)}", f"+invert{chain}={invert}"]

Path(output).write_text("\n".join(settings) + "\n")
