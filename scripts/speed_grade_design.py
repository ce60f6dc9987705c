#!/usr/bin/env python3
"""Design description of a speed grade: the patched design's, with the core clock at the grade's
period and every bench run at that period."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="build/eco/src/design.json", help="the patched design's description")
parser.add_argument("--period-ns", required=True, help="core_clk period in ns, written as given")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
parser.add_argument("--out", required=True, help="description to write")
arguments = parser.parse_args()

period = float(arguments.period_ns)
if not 0.1 < period < 10.0:
    sys.exit("speed grade design: a core period of %s ns is out of range" % arguments.period_ns)
if not os.path.isfile(arguments.sdc):
    sys.exit("speed grade design: %s is missing" % arguments.sdc)
with open(arguments.design) as source:
    design = json.load(source)

clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1:
    sys.exit("speed grade design: %s names core_clk %d times" % (arguments.design, len(clocks)))
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

# Every run of the bench gets the period; a run that sets one already is refused, since two
# would leave the simulator to pick one.
runs = []
for run in design["bench"]["plusargs"]:
    if "+period_ns=" in run:
        sys.exit("speed grade design: the bench run '%s' sets its own period" % run)
    runs.append("%s +period_ns=%s" % (run, arguments.period_ns))
design["bench"]["plusargs"] = runs
design["flow"]["sdc"] = [arguments.sdc]

os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print("speed grade design: %d bench runs at core_clk %s ns in %s" % (len(runs), arguments.period_ns, arguments.out))
