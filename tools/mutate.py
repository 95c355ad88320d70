#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, or run every row.

draw: pick a random line of FILE where one of the fixed operators applies and
append a row to tests/mutations.tsv. run: for each row, copy the checkout
without its build folder, plant the fault and require CHECK (one or more make
targets) to fail on the copy.
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

TABLE = Path("tests/mutations.tsv")
HEADER = "id\tfile\tline\toperator\tcheck\tstatus\toriginal"

# fixed operator list: name, pattern, replacement
OPERATORS = [
    ("equal-to-unequal", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("unequal-to-equal", re.compile(r"!=(?!=)"), "=="),
    ("and-to-or", re.compile(r"&&"), "||"),
    ("or-to-and", re.compile(r"\|\|"), "&&"),
    ("plus-to-minus", re.compile(r"(?<=\w|\)|\]) \+ (?=\w|\()"), " - "),
    ("greater-to-greater-equal", re.compile(r"(?<=\s)>(?=\s)"), ">="),
    ("literal-low-bit", re.compile(r"\b(\d+)'([hdb])([0-9a-fA-F_]+)\b"), None),
    ("lpf-frequency-half", re.compile(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz"), None),
    ("table-net-frequency-half", re.compile(r"\(\"NET\", (\"[^\"]+\"), ([0-9.]+)\)"), None),
    ("lpf-io-type", re.compile(r"IO_TYPE=LVDS\b"), "IO_TYPE=LVCMOS25"),
]


def flip_literal(match):
    width, base, digits = match.group(1), match.group(2), match.group(3).replace("_", "")
    value = int(digits, {"h": 16, "d": 10, "b": 2}[base]) ^ 1
    text = {"h": f"{value:x}", "d": f"{value}", "b": f"{value:b}"}[base]
    return f"{width}'{base}{text}"


def half_frequency(match):
    return f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:.3f} MHz"


def half_table_frequency(match):
    return f"(\"NET\", {match.group(1)}, {float(match.group(2)) / 2})"


def apply(operator, line):
    name, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    if name == "literal-low-bit":
        return pattern.sub(flip_literal, line, count=1)
    if name == "lpf-frequency-half":
        return pattern.sub(half_frequency, line, count=1)
    if name == "table-net-frequency-half":
        return pattern.sub(half_table_frequency, line, count=1)
    return pattern.sub(replacement, line, count=1)


def code_part(line):
    return line.split("//", 1)[0] if not line.lstrip().startswith("#") else ""


def applicable(path, line, operator=None):
    if path.endswith(".lpf"):
        names = ["lpf-frequency-half", "lpf-io-type"]
    else:
        names = [op[0] for op in OPERATORS if not op[0].startswith("lpf")]
        line = code_part(line)
    if operator:
        names = [name for name in names if name == operator]
    return [name for name in names
            if next(op for op in OPERATORS if op[0] == name)[1].search(line)]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, text in enumerate(TABLE.read_text().splitlines()[1:], start=2):
        fields = text.split("\t")
        if len(fields) != 7:
            sys.exit(f"mutate.py: {TABLE}:{number}: expected 7 fields")
        rows.append(dict(zip(HEADER.split("\t"), fields)))
    return rows


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    lines = Path(arguments.file).read_text().splitlines()
    candidates = [(number, applicable(arguments.file, text, arguments.operator))
                  for number, text in enumerate(lines, start=1)]
    candidates = [(number, names) for number, names in candidates if names]
    if not candidates:
        sys.exit(f"mutate.py: no line of {arguments.file} takes {arguments.operator or 'an operator'}")
    number, names = generator.choice(candidates)
    operator = generator.choice(names)
    identifier = max([int(row["id"]) for row in rows], default=0) + 1
    row = [str(identifier), arguments.file, str(number), operator, arguments.check,
           "open", lines[number - 1].strip()]
    text = TABLE.read_text() if TABLE.exists() else HEADER + "\n"
    TABLE.write_text(text + "\t".join(row) + "\n")
    print("\t".join(row))


def copy_checkout(destination):
    inside = Path(destination).resolve()
    for entry in Path.cwd().iterdir():
        if entry.name in (".git", "build") or inside.is_relative_to(entry.resolve()):
            continue
        if entry.is_dir() and not entry.is_symlink():
            shutil.copytree(entry, Path(destination) / entry.name, symlinks=True)
        else:
            shutil.copy2(entry, Path(destination) / entry.name, follow_symlinks=False)


def run(arguments):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("mutate.py: the table needs at least three rows")
    caught = survived = 0
    for row in rows:
        with tempfile.TemporaryDirectory(prefix=f"mutant{row['id']}-", dir=arguments.work) as copy:
            copy_checkout(copy)
            target = Path(copy) / row["file"]
            lines = target.read_text().splitlines(keepends=True)
            # the row's line may have moved; take the nearest line with its text
            matches = [number for number, text in enumerate(lines) if text.strip() == row["original"]]
            if not matches:
                print(f"mutant {row['id']}: line {row['line']} of {row['file']} is gone")
                survived += 1
                continue
            index = min(matches, key=lambda number: abs(number + 1 - int(row["line"])))
            mutated = apply(row["operator"], lines[index])
            if mutated == lines[index]:
                print(f"mutant {row['id']}: operator {row['operator']} does not apply")
                survived += 1
                continue
            lines[index] = mutated
            target.write_text("".join(lines))
            result = subprocess.run(["timeout", "1200", "make", "-C", copy] + row["check"].split(),
                                    capture_output=True, text=True)
            expected_survivor = row["status"] == "equivalent"
            if result.returncode != 0 and not expected_survivor:
                print(f"mutant {row['id']}: caught by {row['check']} ({row['operator']} "
                      f"at {row['file']}:{row['line']})")
                caught += 1
            elif result.returncode == 0 and expected_survivor:
                print(f"mutant {row['id']}: equivalent, survives as listed")
                caught += 1
            else:
                print(f"mutant {row['id']}: SURVIVED {row['check']} ({row['operator']} "
                      f"at {row['file']}:{row['line']}: {mutated.strip()})")
                survived += 1
    print(f"{caught} passed, {survived} failed")
    return 1 if survived else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--operator", help="draw only among lines that this operator applies to")
    running = commands.add_parser("run")
    running.add_argument("--work", default=os.path.join(os.environ.get("BUILD", "build"), "mutants"))
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
