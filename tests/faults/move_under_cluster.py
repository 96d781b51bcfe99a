#!/usr/bin/env python3
# ==============================================================================
# move_under_cluster.py : planted fault, a start cell shifted inside a cluster
# ==============================================================================
import re
import sys


def main():
    path, cluster = sys.argv[1:3]
    text = open(path).read()
    body = text[text.index("\nCOMPONENTS") : text.index("END COMPONENTS")]
    place = re.compile(r"\n\s*- (\S+) (\S+) .*?\+ PLACED \( (\d+) (\d+) \)")
    spares = [(int(m.group(3)), int(m.group(4))) for m in place.finditer(body) if m.group(1).startswith(f"spare_{cluster}_")]
    if not spares:
        sys.exit(f"move_under_cluster: no cluster {cluster} in {path}")
    x = sum(point[0] for point in spares) / len(spares)
    y = sum(point[1] for point in spares) / len(spares)
    start_cells = [m for m in place.finditer(body) if not m.group(1).startswith("spare_")
                   and not m.group(2).startswith(("FILLER", "DECAP", "TAPCELL"))]
    nearest = min(start_cells, key=lambda m: abs(int(m.group(3)) - x) + abs(int(m.group(4)) - y))
    offset = text.index("\nCOMPONENTS") + nearest.start(3)
    moved = int(nearest.group(3)) + 540
    text = text[:offset] + str(moved) + text[offset + len(nearest.group(3)):]
    open(path, "w").write(text)
    print(f"moved {nearest.group(1)} by 0.54 um to x = {moved}, beside cluster {cluster}")


if __name__ == "__main__":
    main()
