#!/usr/bin/env python3
"""Design description of a patched source copy, with its paths from the project root."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, from the project root")
    arguments = parser.parse_args()

    path = os.path.join(arguments.copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(files):
        return [os.path.join(arguments.copy, name) for name in files]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = os.path.join(arguments.copy, design["model"])
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key])
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
        if not os.path.exists(name):
            raise SystemExit(f"eco design: {name} is missing")

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
