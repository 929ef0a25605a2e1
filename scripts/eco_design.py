# ------------------------------------------------------------
# eco_design.py: design file of the patched source copy
# ------------------------------------------------------------
"""Writes the design file of a patched copy of the sources, with every
path of the copy's own design file led by the copy's folder, so that the
sign-off reads the copy from the project's root. The runs keep their
plusargs, and with them their names, which the power check names."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--unpatched", action="append", default=[], metavar="FILE",
                        help="take this RTL file from the project's root, as released before the patch")
    arguments = parser.parse_args()

    copy = Path(arguments.copy)
    design_file = copy / "design.json"
    try:
        design = json.loads(design_file.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {design_file}: {error}", file=sys.stderr)
        return 1

    def moved(name):
        path = copy / name
        if not path.exists():
            raise SystemExit(f"FAIL {design_file} names {name}, which the copy lacks")
        return str(path)

    design["files"] = [name if name in arguments.unpatched else moved(name) for name in design["files"]]
    for name in arguments.unpatched:
        if name not in design["files"]:
            raise SystemExit(f"FAIL {design_file} lists no RTL file {name}")
    design["inc"] = [moved(name) for name in design["inc"]]
    design["model"] = moved(design["model"])

    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    if str(copy / "tests" / "cases") not in bench["data"]:
        raise SystemExit(f"FAIL the bench data of {design_file} do not hold tests/cases")

    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
