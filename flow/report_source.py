# Source lines for the hand-off reports

import argparse
import hashlib
import json
import os
import subprocess
import sys


def git(folder, *words):
    result = subprocess.run(["git", "-C", folder, *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def checkout_of(path):
    # Take the checkout that holds the file, or else this one, which then only ran the report.
    folder = os.path.dirname(os.path.realpath(path))
    commit = git(folder, "describe", "--always", "--dirty", "--abbrev=7")
    if commit:
        return commit, git(folder, "rev-parse", "--show-toplevel"), "holds it"
    return git(".", "describe", "--always", "--dirty", "--abbrev=7"), os.getcwd(), "ran the report; the file lies outside it"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(prog="report_source.py", description="source lines of the hand-off reports")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    options = parser.parse_args()

    for path in (options.layout, os.path.join(options.signoff, "report.json")):
        if not os.path.isfile(path):
            print(f"report source: ERROR: {path} is missing", file=sys.stderr)
            return 2
    with open(os.path.join(options.signoff, "report.json")) as stream:
        signoff = json.load(stream)
    signed = [value for key, value in signoff.get("inputs", {}).items() if key.endswith(".def")]
    digest = sha256(options.layout)
    if not signed:
        match = "the sign-off run lists no DEF"
    elif digest in signed:
        match = "the DEF that the sign-off run read"
    else:
        match = "NOT the DEF that the sign-off run read"

    commit, top, role = checkout_of(options.layout)
    # The run's report names no commit, so name one only where its folder lies in a checkout.
    run_folder = os.path.dirname(os.path.realpath(os.path.join(options.signoff, "report.json")))
    run_commit = git(run_folder, "describe", "--always", "--dirty", "--abbrev=7")
    run_text = f"commit {run_commit} ({git(run_folder, 'rev-parse', '--show-toplevel')})" if run_commit \
        else "outside any checkout, commit not recorded"
    print(f"layout       {os.path.abspath(options.layout)}")
    print(f"             sha256 {digest}, {match}")
    print(f"commit       {commit} ({top}, which {role})")
    print(f"sign-off run {os.path.abspath(options.signoff)}, verdict {signoff.get('verdict', 'none')}, "
          f"{run_text}")

    # Refuse a DEF that the run did not read, because the reports would mix two layouts.
    if digest not in signed:
        print(f"report source: ERROR: {options.layout} is {match}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
