#!/usr/bin/env python3
"""The 1.4 bench on a routed netlist of release 1.1's design, from a signoff gate simulation.

Reads report.json of a `signoff run ... --only lock,design,gatesim` whose final netlist is
release 1.3's routed one (release 1.1's design) and whose synthesis netlist is the
twice-patched one. Every run of design.json must pass on the synthesis netlist and fail on the
routed one, from every start, on the ID (revision 8'h02 where the bench expects 8'h03). Then
each run of the routed netlist is repeated from the command file that signoff leaves beside its
first start's log, with +revision=2 added: the runs that start a code 6 job must fail on it, and
the others must pass. One line a run and its verdict; the exit status is 1 when any differs.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True

OLD_ID = r"BENCH FAIL [a-z_,]+: ID reads 544a[0-9a-f]{2}02 "
# Each start of a run: three random ones and all ones
STARTS = "seed1, seed2, seed3, ones"
# With +revision=2: a code 6 job ends on its first beat, empty, where the model
# gives pairs; the data of an empty beat is undefined and shows the start's fill
NO_PAIR = r"BENCH FAIL [a-z_,]+: job [0-9]+ beat 0 of [0-9]+: got data [0-9a-fx]+ keep 0000 last 1,"
LOST = r"BENCH FAIL egress_half,any: [1-9][0-9]* lost, 0 duplicate and 0 unexpected pairs"
REVISION_2_FAILS = {"test=operators,filter": NO_PAIR, "test=random": NO_PAIR, "test=egress_half,any": LOST}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff-out", required=True, help="output folder of the signoff run")
parser.add_argument("--design", default="build/metal/src/design.json")
parser.add_argument("--out", required=True, help="folder of the repeated runs' logs")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each repeated run")
arguments = parser.parse_args()

failures = 0


def item(passed, name, text):
    global failures
    print("%s %-40s %s" % ("PASS" if passed else "FAIL", name, text))
    if not passed:
        failures += 1


def finish():
    print("%s any_fault_gates: %d failed" % ("PASS" if failures == 0 else "FAIL", failures))
    sys.exit(1 if failures else 0)


try:
    with open(os.path.join(arguments.signoff_out, "report.json")) as source:
        report = json.load(source)
    with open(arguments.design) as source:
        plusargs = json.load(source)["bench"]["plusargs"]
except (OSError, ValueError, KeyError) as error:
    item(False, "inputs", "not read: %s" % error)
    finish()

# Runs named as signoff names them
runs = [",".join(word.lstrip("+") for word in entry.split()) for entry in plusargs]
checks = report.get("checks", {})
for name in ("lock", "design"):
    status = checks.get(name, {}).get("status")
    item(status == "pass", name, "status %s" % status)
gatesim = checks.get("gatesim")
if not gatesim:
    item(False, "gatesim", "not in %s/report.json" % arguments.signoff_out)
    finish()
items = {entry["name"]: entry for entry in gatesim.get("items", [])}

# Sign-off's gate simulation
for run in runs:
    synth = items.pop("synth/" + run, None)
    item(synth is not None and synth["status"] == "pass", "synth/" + run,
         synth["text"] if synth else "no such item")
    final = items.pop("final/" + run, None)
    if final is None:
        item(False, "final/" + run, "no such item")
    elif final["status"] == "pass":
        item(False, "final/" + run, "passed, expected to fail from %s with /%s/" % (STARTS, OLD_ID))
    else:
        text = final["text"].split("; see ")[0]
        expected = re.match(r"fails from %s: %s" % (STARTS, OLD_ID), final["text"]) is not None
        item(expected, "final/" + run, ("fails as expected: " if expected else "") + text)
for name, entry in items.items():
    item(entry["status"] == "pass", name, entry["text"])


# The routed netlist's runs again with +revision=2
def repeat(run):
    command_file = os.path.join(arguments.signoff_out, "gatesim", "final", "run.%s.seed1.log.cmd" % run)
    log_path = os.path.join(arguments.out, "%s.revision2.log" % run)
    try:
        with open(command_file) as source:
            command = source.read().strip()
        with open(log_path, "w") as log:
            status = subprocess.run(["sh", "-c", command + " +revision=2"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except OSError as error:
        return run, None, "not run: %s" % error, log_path
    except subprocess.TimeoutExpired:
        return run, None, "time-out after %d s" % arguments.timeout, log_path
    with open(log_path) as log:
        return run, status, log.read(), log_path


os.makedirs(arguments.out, exist_ok=True)
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    results = list(pool.map(repeat, runs))
for run, status, log, log_path in results:
    name = "final/%s,revision=2" % run
    if status is None:
        item(False, name, "%s, log %s" % (log, log_path))
        continue
    fails = [line.strip() for line in log.splitlines() if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
    passed = status == 0 and not fails and re.search(r"^BENCH PASS$", log, re.M) is not None
    if run in REVISION_2_FAILS:
        match = [line for line in fails if re.search(REVISION_2_FAILS[run], line)]
        if passed:
            item(False, name, "passed, expected to fail with /%s/, log %s" % (REVISION_2_FAILS[run], log_path))
        elif match:
            item(True, name, "fails as expected: %s, log %s" % (match[0], log_path))
        else:
            item(False, name, "%s, expected /%s/, log %s" % (fails[0] if fails else "exit %s" % status,
                                                            REVISION_2_FAILS[run], log_path))
    else:
        item(passed, name, "%s, log %s" % ("BENCH PASS" if passed else fails[0] if fails else
                                           "exit %s without BENCH PASS" % status, log_path))
finish()
