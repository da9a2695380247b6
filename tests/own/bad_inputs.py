#!/usr/bin/env python3
import re
import sys


def replace(text, pattern, replacement, kind):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count == 0:
        sys.exit(f"bad_inputs: nothing to change for {kind}")
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bad_inputs.py slvt|scan|reset|clamp|release INPUT OUTPUT")
    kind, source, output = sys.argv[1:4]
    text = open(source).read()
    if kind == "slvt":
        text = replace(text, r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", kind)
    elif kind == "scan":
        text = replace(text, r"(ICGx\d\w*_ASAP7_75t_\w+\s+\S+\s*\((?:[^;]*?))\.SE\([^)]*\)", r"\1.SE(1'b0)", kind)
    elif kind == "reset":
        # llr_valid flop without its reset
        flop = re.search(r"^\s*\\u_llr_reorder\.entry_valid \[0\] <= (\w+);", text, re.M)
        if not flop:
            sys.exit(f"bad_inputs: no llr_valid flop for {kind}")
        text = replace(text, rf"^(\s*assign {flop.group(1)} = )\w+ \? (\S+) : 1'h0;", r"\1\2;", kind)
    elif kind == "clamp":
        # every clamp of lane 4: the gates with the inverted enable, and the one that holds idle high
        text = replace(text, r"^(\s*assign \S+\s+= \\g_south\[4\]\.u_south_clamp\.\S+(?: \[\d+\])? )\s*&\s*\w+;",
                       r"\1;", kind)
        text = replace(text, r"^(\s*assign \\g_south\[4\]\.u_south_clamp\.idle_clamped\s+= \S+ )\s*\|\s*\\g_south\[4\]\.clamp_enable ;",
                       r"\1;", kind)
    elif kind == "release":
        # lane 5's llr_valid stays unknown after power-up, when its clamp no longer hides it
        text = replace(text, r"^\s*release dut\.u_lane5\.llr_valid;\n", "", kind)
    else:
        sys.exit(f"bad_inputs: unknown kind {kind}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
