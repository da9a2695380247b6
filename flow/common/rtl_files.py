#!/usr/bin/env python3
import json
import os
import sys

SYNTHESIS_VIEWS = {
    "rtl/common/det_clock_gate.sv": "flow/common/det_clock_gate.v",
    "rtl/common/det_clamp.sv": "flow/common/det_clamp.v",
}


def main():
    design, root = sys.argv[1], sys.argv[2]
    with open(os.path.join(root, design)) as handle:
        files = json.load(handle)["files"]
    paths = [os.path.join(root, SYNTHESIS_VIEWS.get(name, name)) for name in files]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit("missing RTL: " + " ".join(missing))
    print(" ".join(paths))


if __name__ == "__main__":
    main()
