#!/usr/bin/env python3
# ------------------------------------------------------------
# rtl_variant.py: design file for an edited copy of the RTL
# ------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with edits into a work folder and write its design file")
    parser.add_argument("--design", default="design.json", help="design file of the tree")
    parser.add_argument("--work", required=True, help="folder of the copies and the new design file")
    parser.add_argument("--edit", nargs=3, action="append", required=True, metavar=("FILE", "OLD", "NEW"),
                        help="replace OLD, which must occur exactly once in FILE, by NEW")
    arguments = parser.parse_args()

    # A design file left from an earlier variant must never be read
    work = Path(arguments.work)
    output = work / "design.json"
    (ROOT / output).unlink(missing_ok=True)

    design_path = ROOT / arguments.design
    try:
        design = json.loads(design_path.read_text())
        files = design["files"]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the RTL files of {arguments.design}: {error}")

    # Edits by file, in the order given
    edited = {}
    for name, old, new in arguments.edit:
        if files.count(name) != 1:
            return fail(f"{name} is listed {files.count(name)} times in {arguments.design}, expected once")
        if old == new:
            return fail(f"{name}: the edit leaves the text as it is")
        if name not in edited:
            try:
                edited[name] = (ROOT / name).read_text()
            except OSError as error:
                return fail(f"cannot read {name}: {error}")
        count = edited[name].count(old)
        if count != 1:
            return fail(f"{name}: {old!r} occurs {count} times, expected exactly once")
        edited[name] = edited[name].replace(old, new)
        print(f"{name}: {old!r} -> {new!r}")

    # Copies keep their path below the work folder
    for name, text in edited.items():
        copy = work / name
        (ROOT / copy).parent.mkdir(parents=True, exist_ok=True)
        (ROOT / copy).write_text(text)
    design["files"] = [str(work / name) if name in edited else name for name in files]

    (ROOT / output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design file {output}, {len(edited)} of {len(files)} RTL files edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())
