# Simulation runner for the check scripts

import os
import re
import shlex
import subprocess

PASSED, FAILED, NOT_RUN = 0, 1, 2


def run(template, files, top, work, plusargs=(), seed=1, timeout=1800, log_name="sim.log"):
    """Run one simulation and return (status, result line, log path).

    The command comes from the make fragment of the tools, with {files},
    {top} and {seed} in it; plusargs are appended.
    """
    os.makedirs(work, exist_ok=True)
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as out:
        for path in files:
            if not os.path.isfile(path):
                return NOT_RUN, f"missing input {path}", None
            out.write(os.path.abspath(path) + "\n")
    command = shlex.split(template.format(files=file_list, top=top, seed=seed)) + list(plusargs)
    log_path = os.path.abspath(os.path.join(work, log_name))
    print(f"  simulating {top} in {work}")
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return NOT_RUN, f"simulation ran past {timeout} s", log_path
    except OSError as error:
        return NOT_RUN, f"simulator did not start: {error}", log_path
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(top + ": "):
            print("  " + line)
    results = [line for line in lines if re.match(r"RESULT (PASS|FAIL) ", line)]
    if len(results) != 1:
        tail = "\n".join("    " + line for line in lines[-15:])
        print(f"  no result line in the simulation log; its last lines:\n{tail}")
        return NOT_RUN, "no result line", log_path
    result = results[0]
    if result.startswith("RESULT PASS") and process.returncode == 0:
        return PASSED, result, log_path
    if result.startswith("RESULT FAIL"):
        return FAILED, result, log_path
    return NOT_RUN, f"{result} but the simulator exited with {process.returncode}", log_path
