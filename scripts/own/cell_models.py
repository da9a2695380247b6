#!/usr/bin/env python3
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
SOURCES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
           "SIMPLE_RVT_TT_201020")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
GATES = ("and", "or", "not", "buf")
UNKNOWN = 2
RISE_FROM_UNKNOWN = """primitive rise_from_unknown (risen, clock);
  output risen;
  reg risen;
  input clock;
  initial risen = 1'b0;
  table
    (x1) : ? : 1;
    (01) : ? : -;
    (10) : ? : -;
    (0x) : ? : -;
    (1x) : ? : -;
    (x0) : ? : -;
  endtable
endprimitive"""


class Cell:
    def __init__(self, name, ports, outputs, inputs, notifier, statements):
        self.name = name
        self.ports = ports
        self.outputs = outputs
        self.inputs = inputs
        self.notifier = notifier
        self.statements = statements     # (primitive, output, [inputs])


def parse(text):
    """Cells of one kit file, with the function part of each; timing checks and their gates are left out."""
    cells = []
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        name, ports, body = match.group(1), [p.strip() for p in match.group(2).split(",")], match.group(3)
        outputs = [p for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M) for p in line.replace(" ", "").split(",")]
        inputs = [p for line in re.findall(r"^\s*input\s+([^;]+);", body, re.M) for p in line.replace(" ", "").split(",")]
        function = body.split("// Function", 1)[1].split("// Timing", 1)[0] if "// Function" in body else ""
        statements = []
        for primitive, arguments in re.findall(r"^\s*(\w+)\s*\(([^;]*)\);", function, re.M):
            # the delayed copies of the inputs only serve timing checks
            nets = [re.sub(r"^delayed_", "", a.strip()) for a in arguments.split(",")]
            statements.append((primitive, nets[0], nets[1:]))
        cells.append(Cell(name, ports, outputs, inputs, re.search(r"^\s*reg\s+notifier;", body, re.M) is not None,
                          statements))
    return cells


def evaluate(primitive, values):
    if primitive in ("and", "nand"):
        value = 0 if 0 in values else 1 if all(v == 1 for v in values) else UNKNOWN
    elif primitive in ("or", "nor"):
        value = 1 if 1 in values else 0 if all(v == 0 for v in values) else UNKNOWN
    elif primitive in ("xor", "xnor"):
        value = UNKNOWN if UNKNOWN in values else sum(values) % 2
    else:
        value = values[0]
    if primitive in ("nand", "nor", "xnor", "not"):
        value = value if value == UNKNOWN else 1 - value
    return value


def cone(net, drivers):
    """Gates behind a net, in evaluation order, and the nets they start from."""
    order, leaves = [], []

    def visit(name):
        if name in drivers and drivers[name] not in order:
            for source in drivers[name][2]:
                visit(source)
            order.append(drivers[name])
        elif name not in drivers and name not in leaves:
            leaves.append(name)
    visit(net)
    return order, leaves


def table(gates, leaves, net):
    """Output of the gates for every combination of 0, 1 and x at the leaves, the first leaf most significant."""
    values = []
    for index in range(3 ** len(leaves)):
        level = {}
        for position, leaf in enumerate(reversed(leaves)):
            level[leaf] = index // 3 ** position % 3
        for primitive, output, inputs in gates:
            level[output] = evaluate(primitive, [level[i] for i in inputs])
        values.append(level[net])
    return values


def rows(values, width, prefix=""):
    """Table rows with 0 or 1 at the output, the first input most significant; no row gives x."""
    if all(v == values[0] for v in values):
        return [] if values[0] == UNKNOWN else [(prefix + "?" * width, values[0])]
    third = len(values) // 3
    low, high, unknown = values[:third], values[third:2 * third], values[2 * third:]
    if low == high == unknown:
        return rows(low, width - 1, prefix + "?")
    if low == high:
        return rows(low, width - 1, prefix + "b") + rows(unknown, width - 1, prefix + "x")
    return rows(low, width - 1, prefix + "0") + rows(high, width - 1, prefix + "1") + rows(unknown, width - 1, prefix + "x")


def primitive_text(name, values, count):
    inputs = [f"i{k}" for k in range(count)]
    lines = [f"primitive {name} (y, {', '.join(inputs)});", "  output y;", f"  input {', '.join(inputs)};", "  table"]
    lines += [f"    {' '.join(pattern)} : {value};" for pattern, value in rows(values, count)]
    lines += ["  endtable", "endprimitive"]
    return "\n".join(lines)


def structures(net, inputs):
    """Small gate networks that may compute a combinational output: one gate, or one gate over gates of the
    inputs grouped by their first letter (AO, AOI, OA and OAI cells)."""
    if len(inputs) == 1:
        yield [("buf", net, inputs)]
        yield [("not", net, inputs)]
        return
    for primitive in ("and", "or", "nand", "nor", "xor", "xnor"):
        yield [(primitive, net, inputs)]
    groups = {}
    for name in inputs:
        groups.setdefault(name[0], []).append(name)
    if 1 < len(groups) < len(inputs):
        for inner, outers in (("and", ("or", "nor")), ("or", ("and", "nand"))):
            for outer in outers:
                gates, terms = [], []
                for letter, members in groups.items():
                    if len(members) == 1:
                        terms.append(members[0])
                        continue
                    terms.append(f"{net}_{letter}")
                    gates.append((inner, terms[-1], members))
                yield gates + [(outer, net, terms)]


def model(cell, tables, primitives):
    """One module a cell, with the kit's values for 0, 1 and x at every output and the kit's state primitives."""
    drivers = {output: statement for statement in cell.statements if statement[0] in GATES
               for output in [statement[1]]}
    state = [s for s in cell.statements if s[0] not in GATES]

    # A rising flop's second primitive only serves a clock that rises from unknown, so it is left out and its
    # input held unknown, which halves the primitives that take every clock edge. Clocks here rise from unknown
    # only at a clock gate's output, which records it for the power-cycle check to fail on.
    recorders = {s[1] for s in state if s[0].endswith("_err") and s[2][0] == "CLK"}
    state = [(p, o, ["1'bx" if i in recorders else i for i in inputs]) for p, o, inputs in state if o not in recorders]
    sinks = list(cell.outputs) + [net for s in state for net in s[2] if net in drivers]
    body, wires = [], set()
    for net in dict.fromkeys(sinks):
        gates, leaves = cone(net, drivers)
        if len(gates) == 1 or any(leaf.startswith("1'b") for leaf in leaves):
            for primitive, output, inputs in gates:
                delay = " #(0.01)" if state and primitive == "buf" and output in ("Q", "QN") else ""
                body.append(f"  {primitive}{delay} ({output}, {', '.join(inputs)});")
                wires.update(inputs)
            continue
        values = tuple(table(gates, leaves, net))
        # Logic cells take the smallest gate network with exactly the kit's values for 0, 1 and x, which Icarus
        # runs faster than the kit's gates or a table primitive
        if not state:
            smallest = next((small for small in structures(net, leaves) if tuple(table(small, leaves, net)) == values),
                            None)
            if smallest:
                for primitive, output, inputs in smallest:
                    body.append(f"  {primitive} ({output}, {', '.join(inputs)});")
                    wires.update([output] + inputs)
                continue
        if values not in tables:
            tables[values] = f"{cell.name.split('_ASAP7')[0]}_{net}_table"
            primitives.append(primitive_text(tables[values], values, len(leaves)))
        body.append(f"  {tables[values]} ({net}, {', '.join(leaves)});")
        wires.update(leaves)
    for primitive, output, inputs in state:
        body.append(f"  {primitive} ({output}, {', '.join(inputs)});")
        wires.update([output] + inputs)
    if "GCLK" in cell.outputs:
        body.append("  rise_from_unknown (risen, GCLK);")
        wires.add("risen")
    internal = sorted(w for w in wires if w not in cell.ports and w != "notifier" and not w.startswith("1'b"))
    lines = [f"module {cell.name} ({', '.join(cell.ports)});"]
    if cell.outputs:
        lines.append(f"  output {', '.join(cell.outputs)};")
    if cell.inputs:
        lines.append(f"  input {', '.join(cell.inputs)};")
    if cell.notifier:
        lines.append("  reg notifier;")
    if internal:
        lines.append(f"  wire {', '.join(internal)};")
    return "\n".join(lines + body + ["endmodule"])


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("icarus", "kit"):
        sys.exit("usage: cell_models.py icarus|kit KIT_FOLDER OUTPUT")
    style, kit, output = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    state_primitives = {}
    cells = []
    texts = []
    for source in SOURCES:
        text = (kit / f"asap7sc7p5t_{source}.v").read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            state_primitives.setdefault(match.group(1), match.group(0))
        cells += parse(text)
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.M | re.S)
        # Flop and latch outputs change 10 ps after the clock, so that no data races a gated clock
        texts.append(re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", text))
    if not state_primitives or not cells:
        sys.exit(f"cell_models: nothing read from {kit}")

    # One copy of the cells a flavour, primitives once. The scan and reset checks keep the kit's own models,
    # and the power cycle takes the function-only ones.
    tables, primitives = {}, [RISE_FROM_UNKNOWN]
    if style == "kit":
        modules, primitives = texts, []
    else:
        modules = [model(cell, tables, primitives) for cell in cells]
    lines = [f"// Generated by scripts/own/cell_models.py from the kit's RVT models in {kit}.", "`timescale 1ns/10ps"]
    lines += list(state_primitives.values()) + primitives
    for flavour in FLAVOURS:
        for text in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        lines += [f"module {name}_ASAP7_75t_{flavour};\nendmodule" for name in PHYSICAL]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
