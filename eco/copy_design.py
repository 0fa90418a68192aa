#!/usr/bin/env python3
# =============================================================================
# copy_design.py
# Design description of the patched copy, from the root
# =============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the patched copy's design description with paths from the project root.")
    parser.add_argument("source", help="the copy's own design.json")
    parser.add_argument("prefix", help="the copy's folder from the project root, ending in /")
    parser.add_argument("output", help="design description to write")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        design = json.load(stream)

    def moved(paths):
        return [arguments.prefix + path for path in paths]

    # RTL, bench and model come from the copy. The specification and the
    # flow stay the project's own.
    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = arguments.prefix + design["model"]

    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])

    # The bench runs from the project root, so each run names the copy's
    # cases.
    cases = arguments.prefix + "tests/cases/"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    if len(bench["plusargs"]) > 12:
        sys.exit(f"copy_design: {len(bench['plusargs'])} bench runs, more than 12")

    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
