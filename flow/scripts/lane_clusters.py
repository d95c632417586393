# Lane clusters and the worst paths between them

import collections
import re
import sys

import numpy

# Bin size and share that make a cluster
# A lane's flops are binned at 50 um. Bins with at least three flops that
# touch form one cluster, and a cluster counts when it holds 5% of the lane.
bin_size = 50.0
bin_minimum = 3
cluster_share = 0.05


def fail(message):
    print(f"lane_clusters: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    lane = re.match(r"u_core\.u_mac_array\.g_lane\[(\d)\]\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) >= 3:
        return parts[1][2:]
    if len(parts) >= 2:
        return parts[0][2:]
    return "top"


# Read the dump of lane_paths.tcl
if len(sys.argv) not in (2, 3):
    fail("usage: lane_clusters.py DUMP [PATHS]")
path_count = int(sys.argv[2]) if len(sys.argv) == 3 else 400
sites = collections.defaultdict(list)
site_of = {}
paths = []
with open(sys.argv[1]) as dump:
    for line in dump:
        fields = line.split()
        if fields[0] == "cell":
            name, x, y = fields[1], float(fields[2]), float(fields[3])
            sites[unit_of(name)].append((x, y))
            site_of[name] = (x, y)
        elif fields[0] == "path":
            paths.append({"slack": float(fields[1]), "pins": []})
        elif fields[0] == "pin":
            paths[-1]["pins"].append((fields[1], float(fields[2]), float(fields[3])))
        else:
            fail(f"unparsed line: {line.strip()}")
paths = sorted(paths, key=lambda path: path["slack"])[:path_count]

# Keep the data part of each path, from the launching clock pin to the end
# The dump lists a path from its endpoint back to the clock source.
clock_pin = re.compile(r"/(CLK|A_CLK|B_CLK)$")
for path in paths:
    pins = path["pins"]
    launch = next((index for index, pin in enumerate(pins) if clock_pin.search(pin[0])), len(pins) - 1)
    path["pins"] = pins[launch::-1]
lanes = sorted(unit for unit in sites if unit.startswith("lane "))
if len(lanes) < 4 or not paths:
    fail(f"{len(lanes)} lanes and {len(paths)} paths in the dump")


# Find the clusters of one unit on the bin grid
def clusters_of(points):
    points = numpy.array(points)
    bins = collections.Counter((int(x // bin_size), int(y // bin_size)) for x, y in points)
    dense = {key for key, count in bins.items() if count >= bin_minimum}
    label = {}
    found = []
    for start in sorted(dense):
        if start in label:
            continue
        index = len(found)
        stack = [start]
        label[start] = index
        members = []
        while stack:
            column, row = stack.pop()
            members.append((column, row))
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in dense and neighbour not in label:
                        label[neighbour] = index
                        stack.append(neighbour)
        found.append(members)
    counted = []
    for index, members in enumerate(found):
        inside = numpy.array([(x, y) for x, y in points if label.get((int(x // bin_size), int(y // bin_size))) == index])
        if len(inside) >= cluster_share * len(points):
            counted.append((index, inside))
    counted.sort(key=lambda item: -len(item[1]))
    return label, counted


# Report each lane's clusters
print(f"lane_clusters: {sys.argv[1]}")
cluster_label = {}
for unit in lanes + ["response", "pivot", "mac_array"]:
    points = sites.get(unit, [])
    if not points:
        continue
    label, counted = clusters_of(points)
    spread = numpy.array(points)
    low = numpy.percentile(spread, 5, axis=0)
    high = numpy.percentile(spread, 95, axis=0)
    names = {index: chr(ord("a") + order) for order, (index, _) in enumerate(counted)}
    print(f"{unit:10s} {len(points):6d} named cells, 90% within x {low[0]:.0f} to {high[0]:.0f}, y {low[1]:.0f} to {high[1]:.0f} um, {len(counted)} clusters")
    for index, inside in counted:
        centre = inside.mean(axis=0)
        print(f"           cluster {unit}{names[index]}: {len(inside):6d} cells ({100.0 * len(inside) / len(points):4.1f}%), centre {centre[0]:.0f} {centre[1]:.0f} um")
    cluster_label[unit] = (label, names)


def cluster_at(unit, x, y):
    if unit not in cluster_label:
        return ""
    label, names = cluster_label[unit]
    index = label.get((int(x // bin_size), int(y // bin_size)))
    return names.get(index, "-")


# Group the worst paths by start and end unit
groups = collections.defaultdict(list)
for path in paths:
    pins = path["pins"]
    start_name, start_x, start_y = pins[0]
    end_name, end_x, end_y = pins[-1]
    start_unit = unit_of(start_name)
    end_unit = unit_of(end_name)
    length = sum(abs(b[1] - a[1]) + abs(b[2] - a[2]) for a, b in zip(pins, pins[1:]))
    path["length"] = length
    groups[(start_unit, end_unit)].append(path)
    if start_unit == end_unit and start_unit.startswith("lane "):
        start_cluster = cluster_at(start_unit, start_x, start_y)
        end_cluster = cluster_at(end_unit, end_x, end_y)
        path["clusters"] = f"{start_cluster}->{end_cluster}"

print(f"lane_clusters: {len(paths)} worst paths, slack {paths[0]['slack']:.3f} to {paths[-1]['slack']:.3f} ns")
print("   paths  worst ns  median um  max um  start -> end")
rows = sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1]))
for (start_unit, end_unit), members in rows:
    lengths = [path["length"] for path in members]
    print(f"  {len(members):6d}  {min(path['slack'] for path in members):8.3f}  {numpy.median(lengths):9.0f}  {max(lengths):6.0f}  {start_unit} -> {end_unit}")

# Sort each lane's own paths by the clusters at their ends
# A dash is a register outside every counted cluster.
print("lane-internal paths: same cluster, two clusters, one end outside a cluster (median wire um)")
for lane in lanes:
    members = groups.get((lane, lane), [])
    if not members:
        continue
    kinds = {"same": [], "two": [], "outside": []}
    for path in members:
        start_cluster, end_cluster = path["clusters"].split("->")
        if "-" in (start_cluster, end_cluster):
            kinds["outside"].append(path["length"])
        elif start_cluster == end_cluster:
            kinds["same"].append(path["length"])
        else:
            kinds["two"].append(path["length"])
    cells = [f"{len(lengths):3d} ({numpy.median(lengths) if lengths else 0:5.0f})" for lengths in kinds.values()]
    print(f"  {lane}: " + "  ".join(cells))
