"""Splices the wiring of a metal-only change into the patched DEF.

Usage: splice.py PATCHED_DEF ROUTED_DEF ROUTE_LIST LAYERS OUT_DEF

ROUTED_DEF comes from the routing session, where every other net was special. A net listed as full takes its
wiring from that session (or none, where only its driver is left); a branch net keeps its wiring and gains the
session's. Every other line of the patched
DEF is written unchanged. The wiring taken may use only the metal layers named in LAYERS (such as M1-M4) and the
vias between them. The rerouted nets are counted here.
"""
import re
import sys


def net_entries(path):
    """Returns the lines of the file and, for each net of its NETS section, the range of lines it spans."""
    with open(path) as def_file:
        lines = def_file.readlines()
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r"- (\S+)", text)
            if not match:
                sys.exit(f"{path}:{index + 1}: unparsed net line: {text}")
            name = match.group(1)
            start = index
        if text.endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    if not inside or start is not None:
        sys.exit(f"{path}: no complete NETS section")
    return lines, entries


def routing(lines, span):
    """Splits a net entry into its head and its routing statements (without ROUTED or NEW)."""
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    text = text[:-1].rstrip()
    head, found, wiring = text.partition("+ ROUTED ")
    if not found:
        return head.rstrip(), []
    return head.rstrip(), [part.strip() for part in wiring.split(" NEW ")]


def layer_numbers(spec):
    match = re.fullmatch(r"M(\d+)-M(\d+)", spec)
    if not match:
        sys.exit(f"layers {spec}: expected such as M1-M4")
    return int(match.group(1)), int(match.group(2))


def check_layers(net, statements, low, high):
    for statement in statements:
        match = re.match(r"M(\d+) ", statement)
        if not match:
            sys.exit(f"{net}: unparsed wiring: {statement}")
        layer = int(match.group(1))
        names = [token for token in statement.split() if token.startswith("VIA")]
        vias = [re.match(r"VIA(\d)(\d)(_|$)", name) for name in names]
        if not all(vias):
            sys.exit(f"{net}: unknown via in {statement}")
        vias = [(via.group(1), via.group(2)) for via in vias]
        # a via to the lowest routing layer starts on the layer below it
        if not low - 1 <= layer <= high or any(not (low - 1 <= int(a) and int(b) <= high) for a, b in vias):
            sys.exit(f"{net}: wiring outside M{low - 1} to M{high}: {statement}")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    patched_path, routed_path, list_path, layers, out_path = sys.argv[1:]
    low, high = layer_numbers(layers)
    patched, patched_nets = net_entries(patched_path)
    routed, routed_nets = net_entries(routed_path)

    changes = {}
    with open(list_path) as route_list:
        for line in route_list:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("full", "branch") or len(fields) < 2:
                sys.exit(f"{list_path}: unparsed line: {line.strip()}")
            changes[fields[1]] = fields[0]

    replaced = {}
    counts = {"full": 0, "branch": 0, "unwired": 0}
    for net, kind in changes.items():
        if net not in patched_nets or net not in routed_nets:
            sys.exit(f"{net}: not in both DEF files")
        head, old = routing(patched, patched_nets[net])
        new = routing(routed, routed_nets[net])[1]
        # a net that the change leaves with its driver alone loses its wiring
        if kind == "full" and not new and len(re.findall(r"\( \S+ \S+ \)", head)) < 2:
            if old:
                sys.exit(f"{net}: listed as full but still wired in the patched DEF")
            replaced[patched_nets[net][0]] = (patched_nets[net][1], f"    {head} ;\n")
            counts["unwired"] += 1
            continue
        if not new:
            sys.exit(f"{net}: the routing session left it without wiring")
        check_layers(net, new, low, high)
        if kind == "full" and old:
            sys.exit(f"{net}: listed as full but still wired in the patched DEF")
        if kind == "branch" and not old:
            sys.exit(f"{net}: listed as a branch but not wired in the patched DEF")
        statements = old + new
        text = f"    {head}\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n"
        replaced[patched_nets[net][0]] = (patched_nets[net][1], text)
        counts[kind] += 1

    with open(out_path, "w") as out:
        index = 0
        while index < len(patched):
            if index in replaced:
                end, text = replaced[index]
                out.write(text)
                index = end
            else:
                out.write(patched[index])
                index += 1
    print(f"splice: {counts['full'] + counts['branch'] + counts['unwired']} nets rerouted, {counts['full']} wired anew, "
          f"{counts['branch']} with a branch added, all on M{low}-M{high}, and {counts['unwired']} left with its driver "
          f"alone and no wiring")


main()
