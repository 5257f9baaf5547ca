#!/usr/bin/env python3
"""Rewrite the supply sources of signoff/viperfish_wbm.toml from the bump plan.

Each rail's bumps stand on a 40 um grid. A bump pad is 16 um across and feeds
the M9 strap of its net under it along that length, so each bump becomes eight
points 2 um apart on the strap.
"""
import re
import sys

TOML = "signoff/viperfish_wbm.toml"
DIE_WIDTH = 1057.0
PAD = 16.0
STEP = 2.0

# strap centres of the top grid (flow/viperfish_wbm/pdn.tcl) under the first bump of each rail
RAILS = {
    "VDD": {"x": 5.58, "rows": [19.0, 59.0, 99.0]},
    "VSS": {"x": 23.08, "rows": [39.0, 79.0, 119.0]},
}
PITCH = 40.0


def points(rail):
    spec = RAILS[rail]
    offsets = [STEP * (k + 0.5) - PAD / 2 for k in range(int(PAD / STEP))]
    result = []
    for row in spec["rows"]:
        x = spec["x"]
        while x < DIE_WIDTH - 4.0:
            result.append([(round(x, 2), round(row + dy, 2)) for dy in offsets])
            x += PITCH
    return result


def block(rail):
    lines = [f"sources.{rail} = ["]
    for bump in points(rail):
        lines.append("  " + ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in bump) + ",")
    lines.append("]")
    return "\n".join(lines)


def main():
    text = open(TOML).read()
    for rail in RAILS:
        pattern = re.compile(rf"^sources\.{rail} = \[\n(?:.*\n)*?\]$", re.M)
        if not pattern.search(text):
            sys.exit(f"bump_sources: no sources.{rail} block in {TOML}")
        text = pattern.sub(block(rail), text, count=1)
    open(TOML, "w").write(text)


if __name__ == "__main__":
    main()
