#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_config.py: compare an ECO's sign-off entries with a release's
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
    parser.add_argument("--skip", action="append", default=[], help="a table left out of the comparison")
    parser.add_argument("--rename", action="append", default=[],
                        help="OLD=NEW: a file of the ECO that stands for one of the release")
    args = parser.parse_args()

    try:
        with open(args.release, "rb") as handle:
            release = tomllib.load(handle)
        with open(args.eco, "rb") as handle:
            eco = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    # The ECO's files name the release's folder once its layout is put back.
    # A configuration that sets no layout includes the one that does.
    layout = eco.pop("vars", {}).get("layout")
    if not layout and ("vars" in release or "files" in eco):
        print(f"FAIL vars: {args.eco} sets no layout")
        sys.exit(1)
    for key, path in eco.get("files", {}).items():
        eco["files"][key] = path.replace("$layout", args.release_layout)
    for name in args.skip:
        release.pop(name, None)
        eco.pop(name, None)
    renames = dict(rename.split("=", 1) for rename in args.rename)
    if "include" in eco:
        included = eco["include"] if isinstance(eco["include"], list) else [eco["include"]]
        eco["include"] = [renames.get(path, path) for path in included]
        if not isinstance(release.get("include"), list):
            eco["include"] = eco["include"][0] if len(eco["include"]) == 1 else eco["include"]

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
    skipped = f", {', '.join(args.skip)} left out" if args.skip else ""
    laid_out = f", with layout {layout} for {args.release_layout}" if layout else ""
    print(f"PASS {len(release_items)} entries of {args.eco} equal {args.release}{laid_out}{skipped}")


if __name__ == "__main__":
    main()
