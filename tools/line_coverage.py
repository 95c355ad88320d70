#!/usr/bin/env python3
"""Line coverage of the RTL from verilator_coverage info files, against a threshold."""

import argparse
import os
import re
import sys
from pathlib import Path


PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final|function|task)\b")


class CoverageError(Exception):
    pass


def read_info(path):
    """Hit counts by source file and line. Every line must parse."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: missing")
    files = {}
    current = None
    with open(path, encoding="utf-8") as info:
        for number, raw in enumerate(info, 1):
            line = raw.rstrip("\n")
            tag, _, value = line.partition(":")
            if line == "end_of_record":
                if current is None:
                    raise CoverageError(f"{path}:{number}: end_of_record outside a record")
                current = None
            elif tag == "SF" and value:
                if current is not None:
                    raise CoverageError(f"{path}:{number}: SF inside a record")
                current = files.setdefault(os.path.normpath(value), {})
            elif tag == "DA":
                fields = value.split(",")
                if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CoverageError(f"{path}:{number}: unparsed line: {line}")
                source_line = int(fields[0])
                current[source_line] = current.get(source_line, 0) + int(fields[1])
            elif tag in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                pass
            else:
                raise CoverageError(f"{path}:{number}: unparsed line: {line}")
    if current is not None:
        raise CoverageError(f"{path}: last record not closed")
    if not files:
        raise CoverageError(f"{path}: no source file recorded")
    return files


def check_dat(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CoverageError(f"{path}: coverage file missing or empty")
    with open(path, encoding="utf-8", errors="replace") as dat:
        if not dat.readline().startswith("# SystemC::Coverage"):
            raise CoverageError(f"{path}: not a Verilator coverage file")


def under(path, root):
    return root == "." or path.startswith(root + os.sep)


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def ranges(numbers):
    spans = []
    for n in sorted(numbers):
        if spans and n == spans[-1][1] + 1:
            spans[-1][1] = n
        else:
            spans.append([n, n])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--info", required=True, help="merged info file")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=INFO",
                        help="info file of one run, to show what each run adds")
    parser.add_argument("--dat", nargs="+", required=True, help="coverage files that were merged")
    parser.add_argument("--root", default="rtl", help="RTL folder; every other source is left out")
    parser.add_argument("--threshold", type=float, required=True, help="least total line coverage in percent")
    parser.add_argument("--uncovered", help="write the unexecuted lines of every RTL file here")
    args = parser.parse_args()

    try:
        for dat in args.dat:
            check_dat(dat)
        merged = read_info(args.info)
        runs = []
        for item in args.run:
            name, _, path = item.partition("=")
            if not path:
                raise CoverageError(f"--run {item}: expected NAME=INFO")
            runs.append((name, read_info(path)))
    except CoverageError as error:
        print(f"coverage: FAILED, {error}")
        return 1

    # RTL files only
    root = os.path.normpath(args.root)
    rtl = {path: lines for path, lines in merged.items() if under(path, root)}
    if not rtl:
        print(f"coverage: FAILED, no file under {root}/ in {args.info}")
        return 1

    # Verilator puts line points only in procedural code, so a file of
    # instances and continuous assignments has none and is listed apart. A file
    # with procedural code and no points was not elaborated by any run.
    failed = False
    structural = []
    for path in sorted(str(p) for p in Path(root).rglob("*.v")):
        if path in rtl:
            continue
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(encoding="utf-8"), flags=re.S)
        if PROCEDURAL.search(text):
            print(f"coverage: FAILED, {path} has procedural code but no coverage data (not elaborated by any run)")
            failed = True
        else:
            structural.append(path)

    # Per file
    rows = []
    for path in sorted(rtl):
        lines = rtl[path]
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((path, hit, len(lines)))
    print(f"{'file':40} {'lines':>6} {'hit':>6} {'cover':>7}")
    for path, hit, total in rows:
        print(f"{path:40} {total:6} {hit:6} {percent(hit, total):6.1f}%")

    # Per unit, the folder under the root
    units = {}
    for path, hit, total in rows:
        unit = Path(path).relative_to(root).parts[0]
        unit_hit, unit_total = units.get(unit, (0, 0))
        units[unit] = (unit_hit + hit, unit_total + total)
    print()
    print(f"{'unit':40} {'lines':>6} {'hit':>6} {'cover':>7}")
    for unit, (hit, total) in sorted(units.items()):
        print(f"{unit:40} {total:6} {hit:6} {percent(hit, total):6.1f}%")

    # Lowest files
    print()
    print("lowest ten files:")
    for path, hit, total in sorted(rows, key=lambda row: (percent(row[1], row[2]), row[0]))[:10]:
        missed = [n for n, count in rtl[path].items() if count == 0]
        print(f"  {path}: {percent(hit, total):.1f}%, lines {ranges(missed)}")

    # What each run adds
    for name, info in runs:
        alone = {path: lines for path, lines in info.items() if under(path, root)}
        hit = sum(1 for lines in alone.values() for count in lines.values() if count > 0)
        only = sum(1 for path, lines in alone.items() for n, count in lines.items()
                   if count > 0 and all(other.get(path, {}).get(n, 0) == 0 for other_name, other in runs
                                        if other_name != name))
        print(f"run {name}: {hit} lines hit, {only} of them by no other run")

    # Unexecuted lines with their text
    if args.uncovered:
        with open(args.uncovered, "w", encoding="utf-8") as out:
            for path in sorted(rtl):
                missed = sorted(n for n, count in rtl[path].items() if count == 0)
                if not missed:
                    continue
                out.write(f"== {path}\n")
                try:
                    source = Path(path).read_text(encoding="utf-8").splitlines()
                except OSError:
                    source = []
                for n in missed:
                    text = source[n - 1].rstrip() if 0 < n <= len(source) else ""
                    out.write(f"{n:5}: {text}\n")

    if structural:
        print()
        print("without line points (instances and continuous assignments only):")
        for path in structural:
            print(f"  {path}")

    hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    print()
    print(f"total over {root}/: {hit} of {total} lines, {percent(hit, total):.2f}% (threshold {args.threshold:g}%)")
    if total == 0 or percent(hit, total) < args.threshold:
        print(f"coverage: FAILED, {percent(hit, total):.2f}% is below {args.threshold:g}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
