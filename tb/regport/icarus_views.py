import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^(\s*[A-Za-z_]\w*\s+)\\(\S+)(\s+\()", re.M)
PLAIN_DECLARATION = re.compile(r"^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s+\(", re.M)
SDF_INSTANCE = re.compile(r"\(INSTANCE ((?:\\.|[^\s\\)])+)\)")
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT ((?:\\.|\S)+) ((?:\\.|\S)+) ")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) (.*)\)$")
DELAY_VALUE = re.compile(r"\(([^()]*)\)")
UNESCAPE = re.compile(r"\\(.)")


def groups(lines):
    group = []
    depth = 0
    for line in lines:
        group.append(line)
        depth += line.count("(") - line.count(")")
        if depth <= 0:
            yield group
            group = []
            depth = 0
    if group:
        yield group


def split_pin(token):
    position = None
    index = 0
    while index < len(token):
        if token[index] == "\\":
            index += 2
            continue
        if token[index] == ".":
            position = index
        index += 1
    if position is None:
        return None, token
    return token[:position], token[position + 1:]


def worst_iopath(source, sink, entries):
    columns = []
    for values in entries:
        for index, value in enumerate(values):
            while len(columns) <= index:
                columns.append([])
            if value.strip():
                columns[index].append([float(part) for part in value.split(":") if part])
    text = []
    for column in columns:
        if column:
            text.append(f"({max(item[0] for item in column):.4f}::{max(item[-1] for item in column):.4f})")
        else:
            text.append("()")
    return f"    (IOPATH {source} {sink} {' '.join(text)})\n"


# TIMINGCHECK blocks and the stubbed macros' cells are dropped, and the COND entries of an arc give way to
# its unconditional IOPATH, or to their worst values where OpenSTA wrote none. Icarus has no timing checks,
# rejects some COND expressions and cannot match a bit of a bus port in an IOPATH.
def rewrite_cell(cell, stubbed, counts):
    celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', "".join(cell)).group(1)
    if celltype in stubbed:
        counts["stubbed macro cells"] += 1
        return []
    head = []
    plain_paths = {}
    conditional_paths = {}
    for group in groups(cell[1:-1]):
        first = group[0].strip()
        if first.startswith("(TIMINGCHECK"):
            counts["TIMINGCHECK blocks"] += 1
            continue
        if not first.startswith("(DELAY"):
            head.extend(group)
            continue
        for line in group:
            stripped = line.strip()
            match = IOPATH.match(stripped)
            if match and not stripped.endswith(")))"):
                plain_paths.setdefault((match.group(1), match.group(2)), []).append(line)
            elif stripped.startswith("(IOPATH"):
                match = IOPATH.match(stripped[:-1])
                key = (match.group(1), match.group(2))
                conditional_paths.setdefault(key, []).append(DELAY_VALUE.findall(match.group(3)))
                counts["COND entries"] += 1
    paths = [line for lines in plain_paths.values() for line in lines]
    for key, entries in conditional_paths.items():
        if key not in plain_paths:
            paths.append(worst_iopath(key[0], key[1], entries))
            counts["arcs given their worst COND value"] += 1
    lines = [cell[0]] + head
    if paths:
        lines += ["  (DELAY\n", "   (ABSOLUTE\n"] + paths + ["   )\n", "  )\n"]
    return lines + [cell[-1]]


def rewrite_cells(sdf, stubbed, counts):
    lines = sdf.splitlines(keepends=True)
    kept = []
    for group in groups(lines[1:-1]):
        if group[0].strip() == "(CELL" and "(INSTANCE)" not in "".join(group[:4]):
            kept.extend(rewrite_cell(group, stubbed, counts))
        else:
            kept.extend(group)
    return "".join(lines[:1] + kept + lines[-1:])


# Values are scaled to ns, the unit of the cell models, because Icarus ignores TIMESCALE.
def scale_to_ns(sdf, counts):
    match = re.search(r"^\s*\(TIMESCALE (1|10|100)\s*(ps|ns)\)", sdf, re.M)
    if not match:
        sys.exit("icarus views: no TIMESCALE of 1, 10 or 100 ps or ns in the SDF")
    scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)

    def scaled(group):
        return "(" + ":".join(f"{float(part) * scale:.6f}" if part else "" for part in group.group(1).split(":")) + ")"

    # Wires under half the 1 ps precision are left out. They round to 0 in the simulation, and every
    # INTERCONNECT costs Icarus a linear search of the flat top scope.
    lines = []
    for line in sdf.splitlines(keepends=True):
        if "(INTERCONNECT" in line:
            values = [float(value) for value in re.findall(r"-?[0-9.]+(?=[:)])", line.split(" (", 1)[1])]
            if max(values) * scale < 0.0005:
                counts["wires under 0.5 ps"] += 1
                continue
            counts["wires kept"] += 1
        if "(IOPATH" in line or "(INTERCONNECT" in line:
            line = re.sub(r"\(([-0-9.:]+)\)", scaled, line)
        lines.append(line)
    return re.sub(r"\(TIMESCALE [^)]*\)", "(TIMESCALE 1ns)", "".join(lines), count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    parser.add_argument("--stubbed", nargs="*", default=[])
    args = parser.parse_args()

    # instance names
    # Every escaped instance name becomes a plain identifier in the netlist and in the SDF, because Icarus
    # splits an SDF instance path at every dot, escaped or not, and cannot look up names with brackets.
    netlist = pathlib.Path(args.netlist).read_text()
    taken = set(PLAIN_DECLARATION.findall(netlist))
    renamed = {}

    def rename(match):
        name = re.sub(r"\W", "_", match.group(2))
        while name in taken:
            name += "_"
        taken.add(name)
        renamed[match.group(2)] = name
        return f"{match.group(1)}{name}{match.group(3)}"

    netlist = DECLARATION.sub(rename, netlist)
    pathlib.Path(args.out_netlist).write_text(netlist)

    # delays
    counts = dict.fromkeys(["COND entries", "arcs given their worst COND value", "TIMINGCHECK blocks",
                            "stubbed macro cells", "wires kept", "wires under 0.5 ps"], 0)
    sdf = pathlib.Path(args.sdf).read_text()
    sdf = rewrite_cells(sdf, set(args.stubbed), counts)
    sdf = scale_to_ns(sdf, counts)
    unknown = set()

    def instance(escaped):
        name = UNESCAPE.sub(r"\1", escaped)
        if name in renamed:
            return renamed[name]
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            unknown.add(name)
        return name

    def endpoint(token):
        owner, pin = split_pin(token)
        return pin if owner is None else f"{instance(owner)}.{pin}"

    sdf = SDF_INSTANCE.sub(lambda match: f"(INSTANCE {instance(match.group(1))})", sdf)
    sdf = SDF_INTERCONNECT.sub(lambda match: f"(INTERCONNECT {endpoint(match.group(1))} {endpoint(match.group(2))} ", sdf)
    if unknown:
        sys.exit(f"icarus views: {len(unknown)} SDF instances are not in the netlist, such as {sorted(unknown)[0]}")
    pathlib.Path(args.out_sdf).write_text(sdf)
    print(f"icarus views: {len(renamed)} escaped instance names made plain")
    print("icarus views: " + ", ".join(f"{count} {label}" for label, count in counts.items()))


if __name__ == "__main__":
    main()
