import re
import sys

failed = 0
for path in sys.argv[1:]:
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        print(f"FAIL {path}: no log")
        failed += 1
        continue

    section = None
    ended = False
    for line in lines:
        marker = re.match(r"CHECK (SDC|SETUP) (BEGIN|END)", line)
        if marker:
            section = marker.group(1) if marker.group(2) == "BEGIN" else None
        elif section and re.search(r"WARNING|ERROR|Warning|Error", line):
            print(f"FAIL {path}: {line.strip()}")
            failed += 1
        elif line.startswith("CHECK FAIL"):
            print(f"FAIL {path}: {line[11:]}")
            failed += 1
        elif line.startswith("CHECK PASS"):
            print(f"PASS {path}: {line[11:]}")
        elif line == "CHECK END":
            ended = True
    if not ended:
        print(f"FAIL {path}: the check did not finish")
        failed += 1

print("LANE PLACEMENT CHECKS " + ("FAILED" if failed else "PASSED"))
sys.exit(1 if failed else 0)
