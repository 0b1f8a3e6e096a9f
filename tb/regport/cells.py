import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL", "R")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)


def cell_types(netlists):
    types = set()
    for path in netlists:
        text = pathlib.Path(path).read_text()
        types.update(match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS)
    return types


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--stubbed", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # kit models
    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        sys.exit(f"cells: expected 5 RVT TT model files in {args.kit}, found {len(sources)}")
    bases = {}
    primitives = {}
    for source in sources:
        text = source.read_text()
        for match in MODULE.finditer(text):
            bases.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    # cells of the netlist
    wanted = {}
    missing = []
    for name in sorted(cell_types(args.netlist)):
        if name in args.stubbed:
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", name)
        if match and match.group(1) in bases:
            wanted[name] = (match.group(1), match.group(2))
        else:
            missing.append(name)
    if missing:
        sys.exit("cells: no model for " + " ".join(missing))

    # Each flavour gets a renamed copy of the RVT model at a 1 ps precision, because the kit rounds to 10 ps.
    lines = ["`timescale 1ns/1ps"]
    for name in sorted(primitives):
        lines.append(primitives[name])
    for name, (base, flavour) in sorted(wanted.items()):
        model = bases[base]
        model = re.sub(rf"^module\s+{base}_ASAP7_75t_R\b", f"module {name}", model, count=1, flags=re.M)
        lines.append("`celldefine\n" + model + "\n`endcelldefine")
    pathlib.Path(args.out).write_text("\n\n".join(lines) + "\n")
    flavours = sorted({flavour for _, flavour in wanted.values()}, key=FLAVOURS.index)
    print(f"cells: {len(wanted)} cell models ({' '.join(flavours)}) and {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
