import sys

# SPEF total capacitance of the clock tree's nets, which the tree builder names clknet_*
for path in sys.argv[1:]:
    names = {}
    count = 0
    capacitance = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*") and line[1:2].isdigit() and not line.startswith("*D_NET"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                if "clknet" in names.get(key, key):
                    count += 1
                    capacitance += float(total)
    print(f"{path}: {count} clock tree nets, {capacitance:.3f} pF")
