import argparse
import glob
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="compare the flow figures of two builds of one design")
parser.add_argument("reference", help="results folder of the reference build")
parser.add_argument("build", help="results folder of the build to judge")
parser.add_argument("--stages", default="5_5_eco", help="log stem of the ECO stage, whose lines are compared")
arguments = parser.parse_args()

failures = []


def metrics(folder):
    figures = {}
    paths = sorted(glob.glob(os.path.join(folder, "logs", "*.json")))
    if not paths:
        sys.exit(f"compare_builds: no stage metrics in {folder}/logs")
    for path in paths:
        for key, value in json.load(open(path)).items():
            figures[f"{os.path.basename(path)} {key}"] = value
    return figures


reference = metrics(arguments.reference)
build = metrics(arguments.build)
for key in sorted(set(reference) | set(build)):
    if key not in reference or key not in build:
        failures.append(f"{key}: only in one build")
    elif reference[key] != build[key]:
        failures.append(f"{key}: {reference[key]} against {build[key]}")
print(f"stage metrics: {len(reference)} figures compared, {len([f for f in failures if ':' in f])} differ")


# The ECO stage writes no metrics, so its counts and slacks are compared from its log.
def eco_lines(folder):
    path = os.path.join(folder, "logs", f"{arguments.stages}.log")
    if not os.path.exists(path):
        sys.exit(f"compare_builds: no {path}")
    pattern = re.compile(r"^(eco: |worst slack|\[INFO RSZ-00(32|46|98)\])")
    return [line.rstrip() for line in open(path) if pattern.search(line)]


reference_eco = eco_lines(arguments.reference)
build_eco = eco_lines(arguments.build)
if not reference_eco:
    sys.exit("compare_builds: the reference ECO log has no lines to compare")
if reference_eco != build_eco:
    failures.append("ECO log lines differ")
print(f"ECO stage: {len(reference_eco)} lines compared, {'equal' if reference_eco == build_eco else 'different'}")


# The final netlist, placement and parasitics are compared by content, the SPEF's date aside.
def digest(path):
    if not os.path.exists(path):
        sys.exit(f"compare_builds: no {path}")
    content = hashlib.sha256()
    for line in open(path, "rb"):
        if not line.startswith(b"*DATE"):
            content.update(line)
    return content.hexdigest()


for name in ("6_final.v", "6_final.def", "6_final.spef"):
    equal = digest(os.path.join(arguments.reference, name)) == digest(os.path.join(arguments.build, name))
    print(f"{name}: {'equal' if equal else 'different'}")
    if not equal:
        failures.append(f"{name} differs")

for failure in failures:
    print(f"DIFFERS {failure}")
print("compare_builds: " + ("equal" if not failures else f"{len(failures)} differences"))
sys.exit(1 if failures else 0)
