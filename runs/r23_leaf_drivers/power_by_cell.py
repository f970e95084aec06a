import collections
import sys


def power_by_cell(path):
    totals = collections.defaultdict(lambda: [0, 0.0])
    tree = [0.0, 0.0]
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            kind = cell if cell.startswith("fake") else cell.split("_")[0]
            if name.startswith(("clkbuf", "clkload", "delaybuf")):
                kind = "clock tree " + kind
                tree[0] += float(internal) * 1e3
                tree[1] += float(switching) * 1e3
            totals[kind][0] += 1
            totals[kind][1] += float(total) * 1e3
    print(f"{path}: clock tree internal {tree[0]:.4f} mW, switching {tree[1]:.4f} mW")
    return totals


before = power_by_cell(sys.argv[1])
after = power_by_cell(sys.argv[2])
changes = sorted((after[kind][1] - before[kind][1], kind) for kind in set(before) | set(after))
print(f"{'cell':28} {'count':>7} {'mW':>9} {'count':>7} {'mW':>9} {'change':>9}")
for change, kind in changes:
    if abs(change) >= 0.005:
        print(f"{kind:28} {before[kind][0]:7d} {before[kind][1]:9.4f} {after[kind][0]:7d} {after[kind][1]:9.4f} {change:+9.4f}")
print(f"{'all cells':28} {'':7} {sum(v[1] for v in before.values()):9.4f} {'':7} "
      f"{sum(v[1] for v in after.values()):9.4f}")
