import re
import sys
from pathlib import Path

CHAINS = 8
RING_CHAIN = 7

chain_file, netlist_file, output = sys.argv[1:4]


def fail(message):
    sys.exit(f"scan: fail, {message}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


for path in (chain_file, netlist_file):
    if not Path(path).is_file():
        fail(f"no {path}")

# chain file
flops = {chain: [] for chain in range(CHAINS)}
lines = Path(chain_file).read_text().splitlines()
if not lines or lines[0].split() != ["chain", "position", "flop", "clock", "inverted"]:
    fail(f"{chain_file} has no header line")
for number, line in enumerate(lines[1:], start=2):
    match = re.fullmatch(r"(\d+) (\d+) (\S+) (clk|ring_clk) ([01])", line.strip())
    if not match:
        fail(f"{chain_file}:{number} not understood: {line}")
    chain, position, flop, clock = int(match[1]), int(match[2]), match[3], match[4]
    if chain not in flops:
        fail(f"{chain_file}:{number} names chain {chain}")
    if position != len(flops[chain]):
        fail(f"{chain_file}:{number} puts position {position} after {len(flops[chain])} flops")
    if clock != ("ring_clk" if chain == RING_CHAIN else "clk"):
        fail(f"{chain_file}:{number} puts chain {chain} on {clock}")
    flops[chain].append(plain(flop))
for chain, names in flops.items():
    if not names:
        fail(f"chain {chain} is empty in {chain_file}")

# netlist instances and the cell that drives each net
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?:,|\s*$)", re.S)
cells = {}
driver = {}
for cell, name, body in instance_pattern.findall(Path(netlist_file).read_text()):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: plain(net) for pin, net in pin_pattern.findall(body)}
    cells[plain(name)] = (cell, pins)
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            driver[pins[pin]] = plain(name)

scan_flops = sum(1 for cell, _ in cells.values() if cell.startswith("SDFH"))
listed = sum(len(names) for names in flops.values())
print(f"scan: {scan_flops} scan flops in {netlist_file}, {listed} listed in {chain_file}")
if scan_flops != listed:
    fail(f"{scan_flops - listed:+d} scan flops against the chain file")

# Every SDFH stores the complement of its scan input. The polarity at scan_out
# is that of the flops together with the buffers and inverters between the last
# flop and the port.
settings = []
for chain, names in flops.items():
    net = f"scan_out[{chain}]"
    port_inverters = 0
    while True:
        if net not in driver:
            fail(f"scan_out[{chain}] has no driver in {netlist_file}")
        cell, pins = cells[driver[net]]
        if cell.startswith("SDFH"):
            break
        if cell.startswith("INV"):
            port_inverters += 1
        elif not cell.startswith("BUF"):
            fail(f"scan_out[{chain}] is driven through {cell} {driver[net]}")
        net = pins["A"]
    if driver[net] != names[-1]:
        fail(f"scan_out[{chain}] ends at {driver[net]}, the chain file at {names[-1]}")
    invert = (len(names) + port_inverters) % 2
    settings += [f"+length{chain}={len(names)}", f"+invert{chain}={invert}"]

Path(output).write_text("\n".join(settings) + "\n")
