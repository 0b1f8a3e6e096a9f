import argparse
import pathlib
import re
import sys

LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
VERILOG_PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?\s*$", re.M)


def lef_ports(path):
    text = pathlib.Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\w+)", text, re.M).group(1)
    widths = {}
    directions = {}
    for match in LEF_PIN.finditer(text):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        use = re.search(r"USE\s+(\w+)", match.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        name, _, bit = match.group(1).partition("[")
        widths[name] = max(widths.get(name, 0), int(bit.rstrip("]")) + 1 if bit else 0)
        directions[name] = direction.group(1).lower()
    return macro, [(directions[name], widths[name], name) for name in widths]


def verilog_ports(path, module):
    text = pathlib.Path(path).read_text()
    header = re.search(rf"^module\s+{module}\b.*?\);", text, re.M | re.S).group(0)
    ports = []
    for direction, high, low, name in VERILOG_PORT.findall(header):
        if high and int(low) != 0:
            sys.exit(f"stubs: {module}.{name} does not start at bit 0")
        ports.append((direction, int(high) + 1 if high else 0, name))
    return ports


# Every output is tied to 0, since these blocks take no part in the register port.
def stub(module, ports):
    lines = [f"module {module} ("]
    declarations = []
    for direction, width, name in ports:
        bus = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} wire {bus}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  assign {name} = {max(width, 1)}'b0;")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--verilog", nargs="*", default=[], help="FILE:MODULE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = []
    for path in args.lef:
        macro, ports = lef_ports(path)
        modules.append((macro, ports))
    for item in args.verilog:
        path, module = item.rsplit(":", 1)
        modules.append((module, verilog_ports(path, module)))

    for module, ports in modules:
        if not ports or any(direction not in ("input", "output") for direction, _, _ in ports):
            sys.exit(f"stubs: unreadable port list of {module}")
        if not any(direction == "output" for direction, _, _ in ports):
            sys.exit(f"stubs: {module} has no output")
    text = "`timescale 1ns/1ps\n\n" + "\n\n".join(stub(module, ports) for module, ports in modules) + "\n"
    pathlib.Path(args.out).write_text(text)
    for module, ports in modules:
        print(f"stubs: {module} with {len(ports)} ports")


if __name__ == "__main__":
    main()
