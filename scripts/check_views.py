# Hand-off view read-back verdict

import argparse
import hashlib
import json
import os
import sys

import klayout.db as db

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tolerance-ps", type=float, required=True)
args = parser.parse_args()

failures = 0


def say(verdict, text):
    global failures
    if verdict == "FAIL":
        failures += 1
    print(f"[views] {verdict} {text}", flush=True)


def read_result(path):
    lines = []
    if not os.path.exists(path):
        say("FAIL", f"{os.path.basename(path)} was not written")
        return lines
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words:
                lines.append(words)
    return lines


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Take the sign-off figures only from a run on this same DEF
figures = {}
if not os.path.exists(args.report):
    say("FAIL", f"no sign-off report at {args.report}")
else:
    with open(args.report) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    judged = [digest for name, digest in report.get("inputs", {}).items()
              if os.path.basename(name) == os.path.basename(args.def_file)]
    if not judged:
        say("FAIL", f"the sign-off report names no {os.path.basename(args.def_file)}")
        figures = {}
    elif judged[0] != sha256(args.def_file):
        say("FAIL", f"the sign-off report judged another {os.path.basename(args.def_file)} than the views were written from")
        figures = {}
    else:
        print(f"[views] sign-off report {args.report} ({report.get('verdict')}) judged this DEF", flush=True)

# Abstract, models and netlist
abstract = read_result(os.path.join(args.results, "abstract.txt"))
lef_size = None
for words in abstract:
    if words[0] == "FAIL":
        say("FAIL", " ".join(words[1:]))
    elif words[0] == "lef_size":
        lef_size = (float(words[1]), float(words[2]))
    elif len(words) > 1 and words[1] == "pass":
        say("pass", " ".join(words[2:]))
    else:
        print(f"[views] {' '.join(words)}", flush=True)

# Layout: top cell, outline and a label on every port
ports = []
ports_file = os.path.join(args.results, "ports.txt")
if os.path.exists(ports_file):
    with open(ports_file) as stream:
        ports = [line.split()[0] for line in stream if line.strip()]
if not ports:
    say("FAIL", "no port list from the netlist to check the GDS against")
elif not os.path.exists(args.gds):
    say("FAIL", f"no GDS at {args.gds}")
else:
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(tops[0]) if len(tops) == 1 else None
    if top is None:
        say("FAIL", f"GDS has top cells {tops}, not one")
    else:
        box = top.dbbox()
        size = (round(box.width(), 3), round(box.height(), 3))
        labels = set()
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text_string.replace("\\", ""))
        unlabelled = [port for port in ports if port not in labels]
        if lef_size is None or abs(size[0] - lef_size[0]) > 0.001 or abs(size[1] - lef_size[1]) > 0.001:
            say("FAIL", f"GDS cell {top.name} is {size[0]} x {size[1]} um, the LEF {lef_size}")
        elif unlabelled:
            say("FAIL", f"GDS has no label on {len(unlabelled)} ports, such as {unlabelled[:5]}")
        else:
            say("pass", f"GDS cell {top.name}, {size[0]} x {size[1]} um, labels on all {len(ports)} ports")

# Constraints: read alone, held whole, and slack against sign-off
for mode in args.modes:
    for corner in args.corners:
        words_list = read_result(os.path.join(args.results, f"timing_{mode}_{corner}.txt"))
        values = {}
        for words in words_list:
            if words[0] == "FAIL":
                say("FAIL", " ".join(words[1:]))
            elif len(words) > 1 and words[1] == "pass":
                say("pass", f"{mode} {corner}: {' '.join(words[2:])}")
            else:
                values[words[0]] = words[1:]
        if values.get("unclocked_registers", ["0"])[0] != "0":
            print(f"[views] {mode} {corner}: {values['unclocked_registers'][0]} registers reached by no clock", flush=True)
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if f"{check}_ps" not in values:
                say("FAIL", f"{mode} {corner} {check}: the read-back gave no slack")
                continue
            if not figures:
                say("FAIL", f"{mode} {corner} {check}: no sign-off figures of this DEF to compare with")
                continue
            if key not in figures:
                say("FAIL", f"{mode} {corner} {check}: the sign-off report has no {key}")
                continue
            view = float(values[f"{check}_ps"][0])
            signoff = 1000.0 * float(figures[key])
            off = view - signoff
            verdict = "pass" if abs(off) <= args.tolerance_ps else "FAIL"
            say(verdict, f"{mode} {corner} {check} {view:+.1f} ps, sign-off {signoff:+.1f} ps, "
                         f"off {off:+.1f} ps (limit {args.tolerance_ps:g})")

if failures:
    print(f"[views] FAIL: {failures} findings", flush=True)
    sys.exit(1)
print("[views] PASS", flush=True)
