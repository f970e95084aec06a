import argparse
import pathlib
import re

parser = argparse.ArgumentParser(description="broken copies of two views, for the views check's failing case")
parser.add_argument("--views", type=pathlib.Path, required=True)
parser.add_argument("--output", type=pathlib.Path, required=True)
arguments = parser.parse_args()

# apb_clk's pin moved one M4 track north in the abstract
abstract = (arguments.views / "iwe.lef").read_text()
pin = re.search(r"\n  PIN apb_clk\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", abstract, re.S)
if pin is None:
    raise SystemExit("iwe.lef has no apb_clk pin")
moved = "RECT  {} {:.3f} {} {:.3f} ;".format(
    pin.group(1), float(pin.group(2)) + 0.048, pin.group(3), float(pin.group(4)) + 0.048)
start, end = pin.span(0)
shape = pin.group(0)
broken = abstract[:start] + shape[:shape.rindex("RECT")] + moved + abstract[end:]
(arguments.output / "iwe.lef").write_text(broken)

# the slow model's latest core_clk insertion 5 ps late
model = (arguments.views / "iwe_ss.lib").read_text()
late = re.search(r'pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)', model, re.S)
if late is None:
    raise SystemExit("iwe_ss.lib has no latest insertion on core_clk")
value_start, value_end = late.span(1)
model = model[:value_start] + "{:.5f}".format(float(late.group(1)) + 5.0) + model[value_end:]
(arguments.output / "iwe_ss.lib").write_text(model)
