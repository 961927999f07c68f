# Shared helpers of the GDS scripts

import subprocess
import sys


def step(text):
    print(f"flow: {text}", flush=True)


def fail(text):
    print(f"flow: ERROR: {text}", flush=True)
    sys.exit(1)


def settings(flow_dir, names):
    """Values of Tcl variables from the flow's settings, each as a list of words."""
    script = f"source {flow_dir}/settings.tcl\n"
    script += "".join(f"puts [join ${name} \\t]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True)
    if result.returncode != 0:
        fail(f"cannot read {flow_dir}/settings.tcl: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines()]
