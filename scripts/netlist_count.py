import os
import re
import sys
from collections import Counter

netlist = os.environ["NETLIST"]
top = os.environ.get("TOP", "wbm_engine")
label = os.environ.get("BANKS", "")
if not os.path.isfile(netlist):
    sys.exit(f"netlist count: no netlist {netlist}")

# module bodies of the gate netlist, and the cells that each instantiates
modules = {}
current = None
for line in open(netlist):
    match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
    if match:
        current = modules.setdefault(match.group(1), Counter())
        continue
    if re.match(r"\s*endmodule", line):
        current = None
        continue
    match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
    if current is not None and match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
        current[(match.group(1), match.group(2))] += 1

if top not in modules:
    sys.exit(f"netlist count: no module {top}")


def flatten(name):
    total = Counter()
    for (cell, instance), count in modules[name].items():
        if cell in modules:
            for leaf, leaf_count in flatten(cell).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    return total


# cells of each unit: the submodule instances of the top, by the unit's own
# name with generate indices dropped, and the top's own cells
if os.environ.get("UNITS") == "1":
    units = Counter()
    unit_flops = Counter()
    for (cell, instance), count in modules[top].items():
        if cell in modules:
            unit = re.sub(r"\\?\[[0-9]+\]", "", instance.lstrip("\\")).split(".")[-1]
            leaves = flatten(cell)
        else:
            unit = "(" + top + ")"
            leaves = Counter({cell: 1})
        units[unit] += sum(leaves.values()) * count
        unit_flops[unit] += sum(n for leaf, n in leaves.items() if re.match(r"(DFF|SDF)", leaf)) * count
    print(f"{'unit':24} {'cells':>8} {'flops':>8}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:24} {count:8} {unit_flops[unit]:8}")
    print(f"{'total':24} {sum(units.values()):8} {sum(unit_flops.values()):8}")
    sys.exit(0)

cells = flatten(top)
memories = sum(count for cell, count in cells.items() if cell.startswith("fakeram"))
flops = sum(count for cell, count in cells.items() if re.match(r"(DFF|SDF)", cell))
total = sum(cells.values())
if total == 0:
    sys.exit("netlist count: no cells")
print(f"BANKS={label}: {total} cells, {flops} flops, {memories} memories")
