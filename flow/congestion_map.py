# Congestion map from the global router's report
import collections
import re
import sys

report, def_file = sys.argv[1], sys.argv[2]
bin_um = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0

# Read the die size from the DEF header
with open(def_file) as handle:
    header = handle.read(20000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header).groups()]

# Sum the tracks over the reserve by direction and by bin
text = open(report).read()
entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
                     r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
if len(entries) != text.count("violation type:"):
    sys.exit(f"congestion_map: {text.count('violation type:') - len(entries)} entries of {report} not read")
edges = collections.Counter()
tracks = collections.Counter()
bins = collections.Counter()
for direction, excess, x1, y1, x2, y2 in entries:
    edges[direction] += 1
    tracks[direction] += int(excess)
    column = int((float(x1) + float(x2)) / 2 // bin_um)
    row = int((float(y1) + float(y2)) / 2 // bin_um)
    bins[(column, row)] += int(excess)
print(f"{report}: {len(entries)} edges; " +
      "; ".join(f"{name.lower()} {edges[name]} edges, {tracks[name]} tracks" for name in sorted(edges)))

# Print the map, north at the top
columns = int((die[2] - die[0]) // bin_um) + 1
rows = int((die[3] - die[1]) // bin_um) + 1
for row in reversed(range(rows)):
    cells = "".join(f"{bins[(column, row)]:3d}" if bins[(column, row)] else "  ." for column in range(columns))
    print(f"{row * bin_um:5.0f} {cells}")
