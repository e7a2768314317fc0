#!/usr/bin/env python3
"""Sign-off configuration for a trial layout: the project's own, with the trial's files and bump feed points."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the project's sign-off configuration")
    parser.add_argument("trial", help="the trial's build folder, holding final/sru.def and synth.v")
    args = parser.parse_args()

    # Point the files at the trial
    text = open(args.config).read()
    text = re.sub(r'^synth = ".*"$', f'synth = "{args.trial}/synth.v"', text, flags=re.M)
    text = re.sub(r'^def = ".*"$', f'def = "{args.trial}/final/sru.def"', text, flags=re.M)
    text = re.sub(r'^gds = ".*"$', f'gds = "{args.trial}/final/sru.gds"', text, flags=re.M)
    text = text.replace('"build/flow/macros/', f'"{args.trial}/macros/')

    # Feed the trial's own M9 straps
    sources = subprocess.run([sys.executable, "scripts/bump_sources.py", f"{args.trial}/final/sru.def"],
                             check=True, capture_output=True, text=True).stdout
    old = re.findall(r"^sources\.(?:VDD|VSS) = .*$", text, flags=re.M)
    if len(old) != 2:
        sys.exit("trial_config: the configuration has no sources.VDD and sources.VSS lines")
    new = [line for line in sources.splitlines() if line.startswith("sources.")]
    for before, after in zip(old, new):
        text = text.replace(before, after)
    sys.stdout.write(f"# Trial configuration written by scripts/trial_config.py for {args.trial}\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
