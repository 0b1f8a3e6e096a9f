import argparse
import re
import sys

from scan_shift import ScanError, read_listing


# span of the instance's SI connection in the text
def scan_input(text, name):
    start = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not start:
        raise ScanError(f"instance {name} is not in the netlist")
    end = text.index(");", start.end())
    connection = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not connection:
        raise ScanError(f"instance {name} has no SI connection")
    return connection.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--kind", choices=("cut", "swap"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = read_listing(arguments.listing)[arguments.chain]["flops"]
    position = arguments.position
    if not 0 < position < len(flops) - 2:
        raise ScanError(f"position {position} is outside chain {arguments.chain}")

    # cut: the flop's scan input is tied low
    # swap: the flop and the next one change places, so the chain keeps its length and parity
    edits = {}
    if arguments.kind == "cut":
        edits[flops[position]] = "1'b0"
    else:
        first, second, after = flops[position:position + 3]
        nets = {name: text[slice(*scan_input(text, name))] for name in (first, second, after)}
        edits = {second: nets[first], first: nets[after], after: nets[second]}
    for name, net in sorted(edits.items(), key=lambda item: -scan_input(text, item[0])[0]):
        begin, end = scan_input(text, name)
        text = text[:begin] + net + text[end:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.out}: chain {arguments.chain}, {arguments.kind} at flop {position} ({flops[position]})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"probe: {error}", file=sys.stderr)
        sys.exit(2)
