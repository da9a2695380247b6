#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

MACROS = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x64.sv"]


def yosys(top, files, output, extra=""):
    script = output + ".ys"
    with open(script, "w") as handle:
        handle.write(f"read_slang {extra}--top {top} {' '.join(files)}\n"
                     f"hierarchy -check -top {top}\nproc\nbwmuxmap\nopt_clean\n"
                     f"write_verilog -noattr {output}\n")
    result = subprocess.run(["yosys", "-q", "-l", output + ".log", "-s", script],
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=3600)
    if result.returncode != 0 or not os.path.getsize(output):
        sys.exit(f"elaborate: yosys failed on {top}, see {output}.log")


def stub(lane_verilog, path):
    """Port list of the elaborated lane, as an empty module."""
    text = open(lane_verilog).read()
    match = re.search(r"^module det_lane\(.*?\);\n(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit("elaborate: no det_lane module in the lane's elaboration")
    header = match.group(0).split("\n", 1)[0]
    ports = [line for line in match.group(1).splitlines() if re.match(r"  (input|output)\b", line)]
    with open(path, "w") as handle:
        handle.write(header + "\n" + "\n".join(ports) + "\nendmodule\n")


def main():
    level, output = sys.argv[1], sys.argv[2]
    files = json.load(open(f"designs/{level}.json"))["files"]
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    if level != "det_top":
        yosys(level, MACROS + files, output)
        return

    lane_files = json.load(open("designs/det_lane.json"))["files"]
    lane_output = output + ".lane.v"
    yosys("det_lane", MACROS + lane_files, lane_output)
    stub(lane_output, output + ".stub.sv")
    top_files = [name for name in files if name not in lane_files or name.startswith("rtl/common/")]
    yosys("det_top", top_files + [output + ".stub.sv"], output + ".top.v", "--empty-blackboxes ")
    with open(output, "w") as handle:
        for part in (output + ".top.v", lane_output):
            handle.write(open(part).read())


if __name__ == "__main__":
    main()
