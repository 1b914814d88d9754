#!/usr/bin/env python3
"""Sign-off run behind a level's hand-off: verdict, and SDC files by mode."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the level's sign-off configuration, signoff/LEVEL.toml")
    parser.add_argument("report", help="report.json of the sign-off run whose parasitics are handed off")
    parser.add_argument("files", nargs="+", help="routed database and GDS of the level")
    arguments = parser.parse_args()

    def fail(message):
        sys.exit(f"FAIL {message}")

    try:
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {arguments.config}: {error}")
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the sign-off record {arguments.report}: {error}")

    # Database and GDS, by content, because the run may have read them elsewhere
    read = set(inputs.values())
    for path in arguments.files:
        if sha256(path) not in read:
            fail(f"the sign-off run of {arguments.report} read another {Path(path).suffix} than {path}, "
                 f"so its parasitics do not belong to this layout: run signoff on it first")

    # Modes, with each SDC as the run read it. A path may name an entry of [vars].
    variables = config.get("vars", {})

    def expand(text):
        path = re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), text)
        if "$" in path:
            fail(f"{text} in {arguments.config} names a variable that [vars] does not set")
        return path

    modes = config.get("mode")
    if not modes:
        fail(f"{arguments.config} lists no [[mode]]")
    for mode in modes:
        files = [expand(path) for path in mode.get("sdc", [])]
        if not files:
            fail(f"mode {mode.get('name')} of {arguments.config} lists no SDC")
        for path in files:
            if not Path(path).is_file():
                fail(f"no file {path} (mode {mode['name']})")
            if path not in inputs:
                fail(f"the sign-off run of {arguments.report} did not read {path}")
            if inputs[path] != sha256(path):
                fail(f"{path} has changed since the sign-off run of {arguments.report}")
        print("mode", mode["name"], *files)
    print("verdict", verdict)


if __name__ == "__main__":
    main()
