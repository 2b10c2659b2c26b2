#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_config.py: compare the ECO's sign-off entries with release 1.0's
# ----------------------------------------------------------------------------

import argparse
import sys
import tomllib


def flatten(value, path=""):
    if isinstance(value, dict):
        items = {}
        for key, item in value.items():
            items.update(flatten(item, f"{path}.{key}" if path else key))
        return items
    if isinstance(value, list) and any(isinstance(item, dict) for item in value):
        items = {}
        for index, item in enumerate(value):
            items.update(flatten(item, f"{path}[{index}]"))
        return items
    return {path: value}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="release 1.0's configuration")
    parser.add_argument("eco", help="the ECO's configuration, whose [vars] layout names its folder")
    parser.add_argument("--release-layout", default="final")
    args = parser.parse_args()

    try:
        with open(args.release, "rb") as handle:
            release = tomllib.load(handle)
        with open(args.eco, "rb") as handle:
            eco = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    # The ECO's files name the release's folder once its layout is put back
    layout = eco.pop("vars", {}).get("layout")
    if not layout:
        print(f"FAIL vars: {args.eco} sets no layout")
        sys.exit(1)
    for key, path in eco.get("files", {}).items():
        eco["files"][key] = path.replace("$layout", args.release_layout)

    release_items = flatten(release)
    eco_items = flatten(eco)
    differences = []
    for key in sorted(set(release_items) | set(eco_items)):
        if release_items.get(key) != eco_items.get(key):
            differences.append(f"FAIL {key}: {release_items.get(key)!r} in {args.release}, "
                               f"{eco_items.get(key)!r} in {args.eco}")
    for line in differences:
        print(line)
    if differences:
        sys.exit(1)
    print(f"PASS {len(release_items)} entries of {args.eco} equal {args.release}, with layout {layout} for {args.release_layout}")


if __name__ == "__main__":
    main()
