# ---------------------------------------------------------------------------
# drop_spef_net.py : SPEF copy with one loaded net taken out
# ---------------------------------------------------------------------------
"""Copies a SPEF without the first net that has a driver and an input pin,
and prints that net's name and its driver's pin."""
import sys


def main(source, target):
    names = {}
    with open(source) as spef:
        lines = spef.readlines()

    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.startswith("*"):
                if line.strip():
                    break
                continue
            key, _, value = line.strip().partition(" ")
            if not value:
                break
            names[key] = value

    def real(token):
        index, _, pin = token.partition(":")
        return names.get(index, index) + (":" + pin if pin else "")

    start = end = None
    driver = None
    i = 0
    while i < len(lines):
        if lines[i].startswith("*D_NET"):
            j = i
            directions = set()
            candidate = None
            while not lines[j].startswith("*END"):
                fields = lines[j].split()
                if fields and fields[0] == "*I" and len(fields) >= 3:
                    directions.add(fields[2])
                    if fields[2] == "O":
                        candidate = fields[1]
                j += 1
            if {"I", "O"} <= directions:
                start, end, driver = i, j, candidate
                break
            i = j
        i += 1
    if start is None:
        sys.exit(f"drop_spef_net: no net with a driver and a load in {source}")

    net = real(lines[start].split()[1])
    with open(target, "w") as out:
        out.writelines(lines[:start] + lines[end + 1:])
    print(f"{net} {real(driver).replace(':', '/')}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
