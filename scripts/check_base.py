#!/usr/bin/env python3
"""The final DEF and the tools against the digest and versions recorded for the base layout."""

import argparse
import hashlib
import sys

from def_cells import main_guard


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--digest", required=True, help="SHA-256 recorded with the release")
    parser.add_argument("--tools", required=True, help="recorded versions, separated by |")
    parser.add_argument("--versions", required=True, help="versions found, separated by |")
    parser.add_argument("--settings", required=True, help="the pinned settings, for the message")
    arguments = parser.parse_args()

    with open(arguments.def_file, "rb") as design:
        digest = hashlib.sha256(design.read()).hexdigest()
    failures = []
    recorded = [tool.strip() for tool in arguments.tools.split("|")]
    found = [version.strip() for version in arguments.versions.split("|")]
    # The messages name the settings only: the tools and their versions stand in the tools notes
    for index, tool in enumerate(recorded):
        if not any(version.startswith(tool) for version in found):
            failures.append("recorded tool version %d of %d is not the one installed" % (index + 1, len(recorded)))
    if digest != arguments.digest:
        failures.append("final DEF %s... is not the recorded %s..." % (digest[:16], arguments.digest[:16]))
    if failures:
        for failure in failures:
            print("check_base FAIL: %s; the base rebuilds exactly only with %s" % (failure, arguments.settings))
        return 1
    print("check_base pass: final DEF %s... as recorded, built with %s" % (digest[:16], arguments.settings))
    return 0


if __name__ == "__main__":
    sys.exit(main_guard(main))
