"""Violating endpoints of scripts/worst_paths.tcl grouped by start and end register, worst first."""
import collections
import re
import sys


def group_name(pin):
    name = re.sub(r"\[\d+\]", "[]", pin)
    name = re.sub(r"^_\d+_", "_N_", name)
    if "u_macro" not in name:
        name = re.sub(r"/\w+$", "", name)
    return name


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: path_groups.py ENDPOINTS.tsv [GROUPS]")
    groups = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(sys.argv[1]) as table:
        for line in table:
            slack, start, end = line.rstrip("\n").split("\t")
            entry = groups[f"{group_name(start)} -> {group_name(end)}"]
            entry[0] += 1
            entry[1] = min(entry[1], float(slack))
            rows += 1
    print(f"{rows} violating endpoints")
    print(f"{'worst ps':>9} {'count':>6}  start -> end")
    shown = int(sys.argv[2]) if len(sys.argv) == 3 else 40
    for key, (count, worst) in sorted(groups.items(), key=lambda item: item[1][1])[:shown]:
        print(f"{worst:9.1f} {count:6d}  {key}")


if __name__ == "__main__":
    main()
