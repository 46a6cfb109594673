"""Write design.json with the paths of the RTL, model and bench pointing into a patched copy."""

import argparse
import json
import sys

COPIED = ("rtl", "model", "tb", "tests")


def moved(path, copy):
    return f"{copy}/{path}" if path.split("/")[0] in COPIED else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the checkout")
    parser.add_argument("copy", help="folder that holds the patched copy")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    for key in ("files", "inc"):
        design[key] = [moved(path, args.copy) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path, args.copy) for path in design["bench"][key]]
    design["model"] = moved(design["model"], args.copy)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
