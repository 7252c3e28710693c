# ============================================================
# eco_design.py  Design description of the ECO revision
# ============================================================

import argparse
import json
import sys
from pathlib import Path


def moved(path, source):
    if path.startswith(("rtl/", "tests/cases")):
        return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.base.read_text())

    # RTL and cases come from the patched copy
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["data"] = [moved(path, args.source) for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={args.source}/tests/cases" for run in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
    if missing:
        print(f"eco_design: missing {missing[0]} and {len(missing) - 1} more", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
