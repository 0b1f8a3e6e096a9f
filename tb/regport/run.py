import argparse
import pathlib
import re
import subprocess
import sys
import time

POINT = re.compile(r"^point d=(-?\d+) ps: (pass|FAIL), (.*)$")
REFERENCE = re.compile(r"^reference: ID read acknowledged at rising edge (\d+) after reg_req")
DONE = re.compile(r"^done: (\d+) points run, (\d+) failed")

# Bits 16 to 20 of scan_out are driven by assigns, and the wires from their drivers cannot be annotated.
# vvp reports each of them three times and the SDF reader once.
EXPECTED = [
    ("wire into an assigned scan_out bit", re.compile(r"VPI error: Could not insert intermodpath!")),
    ("wire into an assigned scan_out bit", re.compile(r"^\s*port1 = Y, port1_has_index = 0")),
    ("wire into an assigned scan_out bit", re.compile(r"^\s*port2 = scan_out, port2_has_index = 1, port2_bit_index = (16|17|18|19|20)$")),
    ("wire into an assigned scan_out bit", re.compile(r"SDF ERROR: \S+: Could not find intermodpath!")),
]
EXPECTED_COUNTS = {"wire into an assigned scan_out bit": 20}


def ranges(values):
    spans = []
    for value in sorted(values):
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in spans)


def annotation_messages(text):
    counts = {}
    unexpected = []
    for line in text.splitlines():
        if not re.search(r"SDF|VPI|[Ee]rror|[Ww]arning|WARNING|^\s*port[12] = ", line):
            continue
        if line.startswith("sdf: annotation done"):
            continue
        for label, pattern in EXPECTED:
            if pattern.search(line):
                counts[label] = counts.get(label, 0) + 1
                break
        else:
            unexpected.append(line)
    return counts, unexpected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--first", type=int, default=-100)
    parser.add_argument("--last", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    points = list(range(args.first, args.last + 1))
    jobs = max(1, min(args.jobs, 8, len(points)))
    size = -(-len(points) // jobs)
    chunks = [points[index:index + size] for index in range(0, len(points), size)]

    # simulations
    start = time.monotonic()
    runs = []
    for index, chunk in enumerate(chunks):
        log = out / f"part{index}.log"
        command = ["timeout", str(args.timeout), "vvp", "-n", args.bench, "-sdf-warn", f"+sdf={args.sdf}",
                   f"+first={chunk[0]}", f"+last={chunk[-1]}"]
        stream = open(log, "w")
        runs.append((chunk, log, subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT), stream))
    for _, _, process, stream in runs:
        process.wait()
        stream.close()
    wall = time.monotonic() - start

    # results
    problems = []
    results = {}
    references = set()
    counts = {}
    for chunk, log, process, _ in runs:
        text = log.read_text(errors="replace")
        if process.returncode != 0:
            problems.append(f"{log.name}: vvp exit status {process.returncode}")
        part_counts, unexpected = annotation_messages(text)
        for label, count in part_counts.items():
            counts[label] = counts.get(label, 0) + count
        for line in unexpected[:5]:
            problems.append(f"{log.name}: unexpected annotation message: {line.strip()}")
        if len(unexpected) > 5:
            problems.append(f"{log.name}: {len(unexpected) - 5} more unexpected annotation messages")
        for label, limit in EXPECTED_COUNTS.items():
            if part_counts.get(label, 0) > limit:
                problems.append(f"{log.name}: {part_counts[label]} messages of {label}, expected at most {limit}")
        reference = [match.group(1) for match in map(REFERENCE.match, text.splitlines()) if match]
        if len(reference) != 1:
            problems.append(f"{log.name}: no reference access")
        references.update(reference)
        done = [match for match in map(DONE.match, text.splitlines()) if match]
        if len(done) != 1:
            problems.append(f"{log.name}: the sweep did not finish")
        for line in text.splitlines():
            match = POINT.match(line)
            if match:
                d = int(match.group(1))
                if d in results or d not in chunk:
                    problems.append(f"{log.name}: point d={d} ps reported out of place")
                results[d] = (match.group(2), match.group(3), line)
    if len(references) > 1:
        problems.append(f"the reference acknowledge edge differs between parts: {sorted(references)}")

    # report
    missing = [d for d in points if d not in results]
    failed = [d for d in points if d in results and results[d][0] == "FAIL"]
    lines = []
    for d in failed:
        lines.append(results[d][2])
    outcomes = {}
    for d, (verdict, detail, _) in results.items():
        key = re.sub(r"[-\d.]+ ns", "N ns", detail.split(", word")[0])
        outcomes.setdefault((verdict, key), []).append(d)
    words = {}
    for d in failed:
        match = re.search(r"word (0x[0-9a-f]{8})", results[d][1])
        if match:
            words.setdefault(match.group(1), []).append(d)
    lines.append("")
    lines.append(f"reference acknowledge: rising edge {', '.join(sorted(references)) or 'none'} after reg_req")
    for (verdict, key), values in sorted(outcomes.items(), key=lambda item: min(item[1])):
        lines.append(f"{verdict} {key}: d = {ranges(values)} ps ({len(values)} points)")
    for word, values in sorted(words.items()):
        lines.append(f"wrong word {word}: d = {ranges(values)} ps")
    for label, count in sorted(counts.items()):
        lines.append(f"annotation messages accepted ({label}): {count}")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    if missing:
        lines.append(f"FAIL: {len(missing)} points did not run: d = {ranges(missing)} ps")
    lines.append(f"wall time: {wall:.0f} s with {len(chunks)} processes")
    verdict = "FAIL" if failed or missing or problems else "PASS"
    lines.append(f"regport: {verdict}, {len(results)} of {len(points)} points run, {len(failed)} failed, "
                 f"{len(problems)} other problems")
    report = "\n".join(lines)
    (out / "result.txt").write_text(report + "\n")
    print(report)
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
