#!/usr/bin/env python3
"""Content hash of one flow stage's inputs, so that make reruns a stage only when they change."""

import argparse
import hashlib
import os
import re
import shlex
import sys

import yaml

# Project variables that the flow's own list does not know
PROJECT_STAGES = {
    "CORNERS": ["All stages"],
    "SLOW_LIB_FILES": ["All stages"],
    "FAST_LIB_FILES": ["All stages"],
    "SCAN_DOMAINS": ["place"],
    "SCAN_PARTITIONS": ["place"],
    "SCAN_ASYNC_PORTS": ["place", "cts"],
    "OIT_SDC": ["cts"],
    "OIT_SIGNOFF_SDC": ["All stages"],
    "OIT_SCAN_PORT_BUFFER": ["cts"],
    "OIT_SCAN_OUTPUT_BUFFER": ["cts"],
    "OIT_RESET_PORT_DELAY": ["cts"],
    "OIT_SETUP_MARGIN": ["cts"],
    "OIT_CLOCK_REACH": ["cts"],
    "OIT_CLOCK_SPLIT": ["cts"],
    "OIT_PORT_SKEW": ["cts"],
    "OIT_ROUTE_REPAIR_DESIGN": ["route"],
    "OIT_ROUTE_SETUP_MARGIN": ["route"],
    "OIT_ROUTE_HOLD_MARGIN": ["route"],
    "OIT_HOLD_TCL": ["cts", "route"],
    "OIT_HOLD_SETUP_MARGIN": ["cts", "route"],
    # The floorplan's repair is setup only, so the hold margin acts from the clock tree on
    "HOLD_SLACK_MARGIN": ["cts", "grt"],
}

# Build locations and file listings of the results folder change with every run
IGNORED = re.compile(
    r"^(WORK_HOME|LOG_DIR|OBJECTS_DIR|REPORTS_DIR|RESULTS_DIR|RESULTS_\w+|"
    r"SDC_FILE_CLOCK_PERIOD|GDS_FINAL_FILE|GDS_MERGED_FILE|YOSYS_DEPENDENCIES|"
    r"DESIGN_CONFIG|DESIGN_DIR|FLOW_HOME|TIME_\w+|OPENROAD_IS_VALID|YOSYS_IS_VALID)$"
)


def read_variables(path):
    variables = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^export (\w+)="(.*)"$', line.rstrip("\n"))
            if match:
                variables[match.group(1)] = match.group(2)
    return variables


def stages_of(name, catalogue):
    if name in PROJECT_STAGES:
        return PROJECT_STAGES[name]
    if name not in catalogue:
        return []
    entry = catalogue[name] or {}
    return entry.get("stages") or ["All stages"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variables", help="vars.sh written by the flow's 'make vars'")
    parser.add_argument("stage", help="synth, floorplan, place, cts, grt, route or final")
    parser.add_argument("--previous", help="stamp of the stage before this one")
    parser.add_argument("--list", action="store_true", help="print what is hashed")
    arguments = parser.parse_args()

    catalogue_path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(catalogue_path) as handle:
        catalogue = yaml.safe_load(handle)

    variables = read_variables(arguments.variables)
    digest = hashlib.sha256()
    if arguments.previous:
        with open(arguments.previous, "rb") as handle:
            digest.update(handle.read())

    for name in sorted(variables):
        if IGNORED.match(name):
            continue
        stages = stages_of(name, catalogue)
        if arguments.stage not in stages and "All stages" not in stages:
            continue
        value = variables[name]
        digest.update(f"{name}={value}\n".encode())
        if arguments.list:
            print(f"{name}={value}", file=sys.stderr)
        try:
            tokens = shlex.split(value)
        except ValueError:
            tokens = value.split()
        for token in tokens:
            token = os.path.expandvars(token)
            if os.path.isabs(token) and os.path.isfile(token):
                with open(token, "rb") as handle:
                    digest.update(hashlib.sha256(handle.read()).digest())
                if arguments.list:
                    print(f"  file {token}", file=sys.stderr)

    print(digest.hexdigest())


if __name__ == "__main__":
    main()
