"""Design descriptions of the patched copy.

Usage: designs.py sources DESIGN...
       designs.py write COPY DESIGN...

'sources' prints the files that the designs name for their RTL, bench, specification and model, one a line. The
flow's settings and constraints are those of main and stay where they are.
The bench's data folders are left out, because the copy makes them with their generator. 'write' writes
COPY/designs/NAME.json for each DESIGN, with those paths moved under COPY and still relative to the project's root,
and fails if a moved path does not exist in the copy.
"""
import json
import os
import sys


def moved(design, move):
    """Returns a copy of the design with move() applied to each of its paths."""
    result = json.loads(json.dumps(design))
    for key in ("files", "inc", "verilog"):
        if result.get(key):
            result[key] = [move(path) for path in result[key]]
    for key in ("spec", "model"):
        if result.get(key):
            result[key] = move(result[key])
    bench = result.get("bench") or {}
    for key in ("files", "inc", "data"):
        if bench.get(key):
            bench[key] = [move(path) for path in bench[key]]
    return result


def read(path):
    try:
        with open(path) as design_file:
            return json.load(design_file)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")


def sources(paths):
    named = set()
    data = set()
    for path in paths:
        design = read(path)
        moved(design, lambda name: named.add(name) or name)
        data.update((design.get("bench") or {}).get("data") or [])
    for path in sorted(named - data):
        if not os.path.isfile(path):
            sys.exit(f"{path}: named by a design but not a file")
        print(path)


def write(copy, paths):
    root = os.path.relpath(copy)
    if root.startswith(".."):
        sys.exit(f"{copy}: the copy must lie inside the project")
    os.makedirs(os.path.join(copy, "designs"), exist_ok=True)
    for path in paths:
        missing = []

        def move(name):
            target = os.path.join(root, name)
            if not os.path.exists(target):
                missing.append(target)
            return target

        design = moved(read(path), move)
        if missing:
            sys.exit(f"{path}: not in the copy: {' '.join(missing)}")
        with open(os.path.join(copy, "designs", os.path.basename(path)), "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")


if len(sys.argv) > 2 and sys.argv[1] == "sources":
    sources(sys.argv[2:])
elif len(sys.argv) > 3 and sys.argv[1] == "write":
    write(sys.argv[2], sys.argv[3:])
else:
    sys.exit(__doc__)
