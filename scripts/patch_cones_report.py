import collections
import re
import sys

# The patch's new cells by the register inputs whose cones they sit in, read from its edits.
edits = sys.argv[1]
inputs = collections.defaultdict(list)
masters = {}
sinks = []
for line in open(edits):
    words = line.split(" ", 3)
    if words[0] == "patch_cell":
        masters[words[1]] = words[2].strip()
    elif words[0] == "patch_connect":
        match = re.match(r"\[patch_net (\S+)_[A-Z0-9]+\]", words[3])
        if match:
            inputs[words[1]].append(match.group(1))
    elif words[0] == "patch_rewire":
        match = re.match(r"patch_rewire \w+ \{(.*)\} \S+ (.*)$", line.strip())
        root = re.match(r"\[patch_net (\S+)_[A-Z0-9]+\]", match.group(2))
        sinks.append((match.group(1).replace("\\", "").split("$")[0], root.group(1) if root else None))

owners = collections.defaultdict(set)
for sink, root in sinks:
    stack = [root] if root else []
    while stack:
        cell = stack.pop()
        if sink in owners[cell]:
            continue
        owners[cell].add(sink)
        stack.extend(inputs[cell])

cones = collections.Counter()
for cell in masters:
    if not owners[cell]:
        sys.exit(f"patch_cones_report: {cell} feeds no patched register")
    units = sorted({re.sub(r"(\[\d+\])+$", "", sink) for sink in owners[cell]})
    cones[" and ".join(units)] += 1
print(f"new cells {len(masters)}, by the registers whose inputs they feed:")
for cone, count in cones.most_common():
    print(f"  {count:4d}  {cone}")
print(f"patched register inputs {len(sinks)}:")
for sink, _ in sinks:
    print(f"  {sink}")
