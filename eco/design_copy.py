#!/usr/bin/env python3
"""Point a design description at the patched copy of the sources."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of the patched copy")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        moved_path = os.path.join(args.copy, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f"{moved_path} is missing from the patched copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
