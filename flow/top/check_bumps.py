import sys
import tomllib

config_path, bumps_path = sys.argv[1:3]
with open(config_path, "rb") as config_file:
    sources = tomllib.load(config_file).get("power", {}).get("sources", {})
configured = {(net, layer, round(x, 1), round(y, 1)) for net, points in sources.items() for layer, x, y in points}

placed = set()
with open(bumps_path) as bumps_file:
    for number, line in enumerate(bumps_file, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{bumps_path}:{number}: cannot read '{line.strip()}'")
        net, layer, x, y = fields
        placed.add((net, layer, round(float(x), 1), round(float(y), 1)))

if not placed:
    sys.exit(f"{bumps_path} lists no bump")
missing = sorted(configured - placed)
extra = sorted(placed - configured)
for net, layer, x, y in missing:
    print(f"{config_path}: source {net} {layer} ({x}, {y}) lies on no strap of the floorplan")
for net, layer, x, y in extra:
    print(f"{bumps_path}: bump {net} {layer} ({x}, {y}) is not a source in {config_path}")
if missing or extra:
    sys.exit(1)
print(f"bumps: {len(placed)} sources match the floorplan")
