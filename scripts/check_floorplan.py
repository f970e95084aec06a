import argparse
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser(description="hold a placed iwe database to its floorplan and scan targets")
parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
parser.add_argument("--placed", required=True, help="database after placement")
parser.add_argument("--settings", nargs="+", default=["flow/config.mk", "flow/floorplan.mk"])
parser.add_argument("--signoff", default="signoff/iwe.toml")
parser.add_argument("--chains", action="store_true", help="require the scan chains to be stitched")
parser.add_argument("--global-placement", action="store_true",
                    help="the placed database is not legalized yet, and the halos are not judged")
arguments = parser.parse_args()

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL = 14.0
HALO = 2.0
MACRO_GAP = 2.0
COLUMN_MACROS = ("u_staging_", "u_read_queue_")
WEST_STRIP = 20.0
BUMP_PITCH = 40.0
BUMP_PAD = 12.0
FEED_STEP = 0.5
STRAP_SHARE = {"M6": 0.20, "M7": 0.25}
CHAINS = 16
CHAIN_BALANCE = 0.05

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL")


floorplan_db, floorplan = load(arguments.floorplan)
placed_db, placed = load(arguments.placed)
dbu = placed.getDefUnits()
die = box_um(placed.getDieArea())
core = box_um(placed.getCoreArea())
macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]

# utilization at the floorplan
cell_area = 0.0
macro_area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if is_physical_only(master):
        continue
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = (cell_area + macro_area) / core_area
check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{utilization:.1%} of the core at the floorplan (cells {cell_area:,.0f} um2, macros {macro_area:,.0f} um2), "
      f"target {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}")
width = die[2] - die[0]
height = die[3] - die[1]
check("outline", abs(width / height - 2.0) < 0.02, f"die {width:.3f} x {height:.3f} um, ratio {width / height:.3f}")

# macros
check("macro count", len(macros) == 13, f"{len(macros)} macros")
boxes = {inst.getName(): box_um(inst.getBBox()) for inst in macros}
outside = [name for name, box in boxes.items()
           if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
check("macros inside", not outside, ", ".join(outside) or "every macro lies inside the core")
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MY")]
check("macro orientation", not turned, ", ".join(turned) or "R0 or MY only")
loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
check("macros fixed", not loose, ", ".join(loose) or "every macro is fixed")

# Macros stand flush with the north edge, within one M4 track, or stacked one gap under one that
# does, except the register files of the staging and the READ queue. Each of those is centred on a
# bump column, in the span between two rows of sites, so that it lies between a VDD and a VSS site.
centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
columns = [centre[0] + BUMP_PITCH * i for i in range(-10, 11) if die[0] <= centre[0] + BUMP_PITCH * i <= die[2]]
rows = [centre[1] + BUMP_PITCH * j for j in range(-10, 11) if die[1] <= centre[1] + BUMP_PITCH * j <= die[3]]
north = {name for name, box in boxes.items() if core[3] - box[3] <= 0.048}
for _ in boxes:
    north |= {name for name, box in boxes.items()
              if any(abs(boxes[above][1] - box[3] - MACRO_GAP) < 0.05 and box[0] < boxes[above][2] and boxes[above][0] < box[2]
                     for above in north)}
misplaced = []
for inst in macros:
    box = boxes[inst.getName()]
    if any(part in inst.getName() for part in COLUMN_MACROS):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        on_column = any(abs(x - column) < 0.1 for column in columns)
        in_span = any(low < box[1] and box[3] < low + BUMP_PITCH and abs(y - low - BUMP_PITCH / 2) < 0.1
                      for low in rows)
        if not (on_column and in_span):
            misplaced.append(f"{inst.getName()} centred at ({x:.2f}, {y:.2f})")
    elif inst.getName() not in north:
        misplaced.append(f"{inst.getName()} top at {box[3]:.3f}, north edge {core[3]:.3f}")
    elif box[0] < WEST_STRIP - 1e-3:
        misplaced.append(f"{inst.getName()} in the west strip")
check("macro rows", not misplaced,
      "; ".join(misplaced) or "north macros flush north or stacked, staging and READ queue register files "
      "centred on bump columns between two rows of sites")


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])


close = [f"{a} and {b} {gap(boxes[a], boxes[b]):.3f} um" for i, a in enumerate(boxes) for b in list(boxes)[i + 1:]
         if gap(boxes[a], boxes[b]) < MACRO_GAP - 0.05]
check("macro spacing", not close, ", ".join(close) or f"every pair of macros at least {MACRO_GAP} um apart")

overlapping = [f"{a} and {b}" for i, a in enumerate(boxes) for b in list(boxes)[i + 1:] if overlap(boxes[a], boxes[b])]
check("macro overlaps", not overlapping, ", ".join(overlapping) or "none")


# The pin edge (west in R0, east in MY) faces a channel of at least 14 um or open core.
def pin_side(inst):
    box = boxes[inst.getName()]
    if inst.getOrient() == "R0":
        return (box[0] - CHANNEL + 1e-3, box[1], box[0], box[3])
    return (box[2], box[1], box[2] + CHANNEL - 1e-3, box[3])


blocked = [f"{inst.getName()} faces {other}" for inst in macros for other, box in boxes.items()
           if other != inst.getName() and overlap(pin_side(inst), box)]
check("pin channels", not blocked, ", ".join(blocked) or "every pin edge faces 14 um or more of logic")

# No standard cell inside a macro's halo, and soft blockages at the channel mouths. Global placement
# still leaves cells inside the macros, which legalization moves out, so halos are judged only on a
# legalized database.
if arguments.global_placement:
    print("NOTE macro halos: not judged, because the cells are not legalized before detailed placement")
else:
    halos = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()]
    intruders = [inst.getName() for inst in placed.getInsts()
                 if not inst.getMaster().isBlock() and any(overlap(box_um(inst.getBBox()), halo) for halo in halos)]
    check("macro halos", not intruders,
          f"{len(intruders)} cells within {HALO} um of a macro, e.g. {intruders[:3]}" if intruders
          else f"no cell within {HALO} um of a macro")
soft = [box_um(blockage.getBBox()) for blockage in placed.getBlockages() if blockage.isSoft()]
spans = {}
for a in macros:
    for b in macros:
        left, right = boxes[a.getName()], boxes[b.getName()]
        if a.getOrient() == "MY" and b.getOrient() == "R0" and abs(right[0] - left[2] - CHANNEL) < 0.01 \
                and left[1] < right[3] and right[1] < left[3]:
            key = (round(left[2], 3), round(right[0], 3))
            low, high = spans.get(key, (max(left[1], right[1]), min(left[3], right[3])))
            spans[key] = (min(low, max(left[1], right[1])), max(high, min(left[3], right[3])))
channels = [(west, low, east, high) for (west, east), (low, high) in spans.items()]
unguarded = [f"x {c[0]:.1f} to {c[2]:.1f}" for c in channels
             if not any(s[0] <= c[0] + 0.01 and s[2] >= c[2] - 0.01 and s[1] <= c[1] <= s[3] for s in soft)]
check("channel mouths", channels and not unguarded,
      f"{len(channels)} channels, unguarded: {', '.join(unguarded)}" if unguarded or not channels
      else f"{len(channels)} channels, each with a soft blockage at its south mouth")


# pins
def bus(name):
    bits = []
    for bterm in placed.getBTerms():
        match = re.fullmatch(rf"{name}\[(\d+)\]", bterm.getName())
        if match:
            bits.append((int(match.group(1)), bterm.getName()))
    return [name for _, name in sorted(bits)]


south_order = []
south_order += ["cmd_valid", "cmd_ready"] + bus("cmd_data")
south_order += ["host_req_valid", "host_req_ready"] + bus("host_req_data")
south_order += ["host_rsp_valid", "host_rsp_ready"] + bus("host_rsp_data")
south_order += ["tx_valid", "tx_credit"] + bus("tx_data") + bus("tx_side")
south_order += ["rx_valid", "rx_ready"] + bus("rx_data")

pins = {}
for bterm in placed.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [(box.getTechLayer().getName(), box_um(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pins[bterm.getName()] = shapes

wrong = []
south_x = []
for name, shapes in pins.items():
    if not shapes:
        wrong.append(f"{name} unplaced")
        continue
    layer, box = shapes[0]
    if name in south_order:
        if abs(box[1] - die[1]) > 1e-3 or layer not in ("M3", "M5"):
            wrong.append(f"{name} on {layer} at ({box[0]:.3f}, {box[1]:.3f})")
        south_x.append((south_order.index(name), (box[0] + box[2]) / 2, layer))
    elif abs(box[0] - die[0]) > 1e-3 or layer != "M4":
        wrong.append(f"{name} on {layer} at ({box[0]:.3f}, {box[1]:.3f})")
check("pin edges", not wrong,
      "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "") if wrong
      else f"{len(south_x)} pins south on M3 and M5, {len(pins) - len(south_x)} west on M4")
south_x.sort()
unordered = [south_order[i] for (i, x, _), (_, previous, _) in zip(south_x[1:], south_x) if x <= previous]
alternating = all(a[2] != b[2] for a, b in zip(south_x, south_x[1:]))
check("south pin order", len(south_x) == len(south_order) and not unordered and alternating,
      f"out of order: {unordered[:5]}" if unordered else
      "cmd, host_req, host_rsp, tx, rx from west to east, bit 0 westmost, layers alternating" if alternating
      else "neighbouring pins share a layer")

# routing layers
settings = {}
for path in arguments.settings:
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
routing = [layer.getName() for layer in placed.getTech().getLayers() if layer.getType() == "ROUTING"]
check("routing layers",
      settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7" and routing[-1] == "M7",
      f"flow M{settings.get('MIN_ROUTING_LAYER', '?')[1:]} to M{settings.get('MAX_ROUTING_LAYER', '?')[1:]}, "
      f"technology ends at {routing[-1]}")


# power grid
def straps(net_name, layer_name):
    net = placed.findNet(net_name)
    found = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == layer_name:
                found.append(box_um(sbox))
    return found


for layer_name, limit in STRAP_SHARE.items():
    layer = placed.getTech().findLayer(layer_name)
    vertical = layer.getDirection() == "VERTICAL"
    grid = placed.findTrackGrid(layer)
    tracks = [um(t) for t in (grid.getGridX() if vertical else grid.getGridY())]
    reach = um(layer.getSpacing()) + um(layer.getWidth()) / 2
    covered = set()
    for net in ("VDD", "VSS"):
        for box in straps(net, layer_name):
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            if (box[3] - box[1] if vertical else box[2] - box[0]) < 0.5 * (core[3] - core[1] if vertical else core[2] - core[0]):
                continue
            covered.update(i for i, t in enumerate(tracks) if low - reach < t < high + reach)
    share = len(covered) / len(tracks)
    check(f"{layer_name} strap share", share <= limit, f"{share:.1%} of {len(tracks)} tracks, limit {limit:.0%}")

m7 = {net: straps(net, "M7") for net in ("VDD", "VSS")}
sites = []
short = []
for i, x in enumerate(columns):
    for j, y in enumerate(rows):
        offset_i = round((x - centre[0]) / BUMP_PITCH)
        offset_j = round((y - centre[1]) / BUMP_PITCH)
        net = "VDD" if (offset_i + offset_j) % 2 == 0 else "VSS"
        under = [b for b in m7[net] if b[0] >= x - BUMP_PAD / 2 and b[2] <= x + BUMP_PAD / 2 and b[1] <= y <= b[3]]
        sites.append((net, x, y, under))
        if len(under) < 2:
            short.append(f"{net} ({x:.1f}, {y:.1f}) has {len(under)}")
check("bump straps", sites and not short,
      "; ".join(short) if short else f"{len(sites)} bump sites, each over two or more M7 straps of its net")

with open(arguments.signoff, "rb") as file:
    sources = tomllib.load(file).get("power", {}).get("sources", {})
# Each pad feeds its straps at a point every FEED_STEP along the length that it covers.
expected = set()
for net, x, y, under in sites:
    for b in under:
        low = max(b[1], y - BUMP_PAD / 2)
        high = min(b[3], y + BUMP_PAD / 2)
        for k in range(int((high - low) / FEED_STEP) + 1):
            expected.add((net, round((b[0] + b[2]) / 2, 3), round(low + k * FEED_STEP, 3)))
given = {(net, round(point[1], 3), round(point[2], 3)) for net, points in sources.items() for point in points
         if point[0] == "M7"}
check("power sources", given == expected,
      f"{len(given - expected)} in {arguments.signoff} off the straps, {len(expected - given)} straps under a bump not fed"
      if given != expected else f"{len(given)} points in {arguments.signoff} on the M7 straps under the bumps")


# scan
def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


flops = [inst for inst in placed.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
unscanned = [inst.getName() for inst in plain if not inst.getMaster().getName().startswith("DFFASRHQN")]
check("scan flops", scan and not unscanned,
      f"{len(unscanned)} plain flops besides the synchronizers, e.g. {unscanned[:3]}" if unscanned
      else f"{len(scan)} scan flops, {len(plain)} synchronizer flops left plain")
scan_enable = placed.findBTerm("scan_en").getNet()
loose_enable = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() is None]
check("scan enable", not loose_enable,
      f"{len(loose_enable)} scan flops with SE open" if loose_enable else "SE of every scan flop is driven from scan_en")

stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
if not stitched and not arguments.chains:
    print(f"NOTE chains: not stitched yet, SI open on all {len(scan)} scan flops")
else:
    lengths = []
    problems = []
    for chain in range(CHAINS):
        bterm = placed.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members = []
        seen = set()
        while net is not None:
            loads = [t for t in net.getITerms() if t.getMTerm().getName() == "SI"]
            buffers = [t for t in net.getITerms() if t.isInputSignal() and re.match(r"(BUF|HB)", t.getInst().getMaster().getName())]
            if loads:
                flop = loads[0].getInst()
                if flop.getName() in seen:
                    problems.append(f"chain {chain} loops at {flop.getName()}")
                    break
                seen.add(flop.getName())
                members.append(flop)
                net = flop.findITerm("QN").getNet()
            elif buffers:
                net = [t for t in buffers[0].getInst().getITerms() if t.isOutputSignal()][0].getNet()
            else:
                if not any(b.getName() == f"scan_out[{chain}]" for b in net.getBTerms()):
                    problems.append(f"chain {chain} ends at net {net.getName()}, not at scan_out[{chain}]")
                break
        domains = {clock_root(flop.findITerm("CLK")) for flop in members}
        expected_domain = "apb_clk" if chain == CHAINS - 1 else "core_clk"
        if domains != {expected_domain}:
            problems.append(f"chain {chain} clocked by {sorted(str(d) for d in domains)}")
        lengths.append(len(members))
    core_lengths = lengths[:CHAINS - 1]
    if core_lengths and max(core_lengths) > (1 + CHAIN_BALANCE) * min(core_lengths):
        problems.append(f"core chains {min(core_lengths)} to {max(core_lengths)} flops")
    if sum(lengths) != len(scan):
        problems.append(f"{sum(lengths)} flops on chains of {len(scan)}")
    check("chains", not problems, "; ".join(problems[:5]) if problems else f"{CHAINS} chains of {lengths} flops")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
