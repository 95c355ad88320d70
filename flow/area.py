#!/usr/bin/env python3
"""Area per module from a yosys `stat -json` of a hierarchical synth_ecp5.

LUT4 equivalents count a CCU2C as 2 and a TRELLIS_DPR16X4 as 6. Modules are
listed with their instance count under the top and their share of the whole.
"""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: area.py STAT.json TOP")
with open(sys.argv[1]) as handle:
    stat = json.load(handle)
top = sys.argv[2]
modules = stat.get("modules")
if not modules:
    sys.exit("area.py: no modules in " + sys.argv[1])
names = {name.lstrip("\\"): name for name in modules}
if top not in names:
    sys.exit(f"area.py: top {top} not in the statistics")


def own(name):
    cells = modules[names[name]].get("num_cells_by_type", {})
    lut = cells.get("LUT4", 0)
    carry = cells.get("CCU2C", 0)
    ram = cells.get("TRELLIS_DPR16X4", 0)
    flops = sum(count for kind, count in cells.items() if kind.startswith("TRELLIS_FF"))
    ebr = cells.get("DP16KD", 0)
    children = {kind.lstrip("\\"): count for kind, count in cells.items() if kind.lstrip("\\") in names}
    return lut + 2 * carry + 6 * ram, flops, ebr, children


instances = {}


def walk(name, count):
    instances[name] = instances.get(name, 0) + count
    for child, number in own(name)[3].items():
        walk(child, count * number)


walk(top, 1)
total_lut = total_ff = total_ebr = 0
rows = []
for name, count in instances.items():
    lut, flops, ebr, _ = own(name)
    total_lut += lut * count
    total_ff += flops * count
    total_ebr += ebr * count
    rows.append((lut * count, name, count, lut, flops, ebr))

print(f"{'module':44s} {'count':>5s} {'LUT4 eq':>8s} {'FF':>6s} {'all LUT4 eq':>12s} {'all FF':>8s}")
for _, name, count, lut, flops, ebr in sorted(rows, reverse=True):
    short = name.replace("$paramod\\", "").replace("SECOND=s32'00000000000000000000000000000000", "SECOND=0")
    short = short.replace("SECOND=s32'00000000000000000000000000000001", "SECOND=1")
    print(f"{short:44s} {count:5d} {lut:8d} {flops:6d} {lut * count:12d} {flops * count:8d}")
print(f"{'total':44s} {'':5s} {'':8s} {'':6s} {total_lut:12d} {total_ff:8d}   EBR {total_ebr}")
if total_lut == 0:
    sys.exit("area.py: no logic counted")
