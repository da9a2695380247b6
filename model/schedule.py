"""Schedules the solver programs of model/solver.py.

Writes rtl/lane/det_schedule.sv (the program table) and
rtl/lane/det_recip_seed.sv (the reciprocal seed table).

Every MAC cell runs the same program on its own group-RE, one cycle behind
the previous cell.  The schedule gives, per program step, one MAC issue and
one load, and the register of every value.  Run from the repository root
as python3 model/schedule.py.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import solver  # noqa: E402

LEGAL_CELLS = (4, 5)
OVERLAPPED = ("pass_two", "apply")


class Conflict(Exception):
    pass


def overlaps(first, second, interval):
    """Closed step ranges that meet, also one initiation interval apart."""
    shifts = (0,) if interval is None else (-2, -1, 0, 1, 2)
    for shift in shifts:
        offset = 0 if interval is None else shift * interval
        if first[0] <= second[1] + offset and second[0] + offset <= first[1]:
            return True
    return False
MAC_LATENCY = 7
RECIP_LATENCY = 11
LOAD_LATENCY = 2
PIVOT_LIMIT = 7
REGISTERS = 34

# operand codes beyond the register file
CODE_ZERO = 48
CODE_ONE = 49
CODE_N0 = 50
CODE_RECIP = 56
RECIP_INDEX = {name: index for index, name in enumerate(solver.RECIPS)}

# load items of a resource-element slot
ITEM_H0 = 0
ITEM_H1 = 8
ITEM_Y = 16
ITEM_YB = 20
ITEM_SOFT = 24
ITEM_VARIANCE = 28
# pass one has no soft beats, so its third sample field takes their items
ITEM_YC = 24

# fixed registers
PINNED = {
    "z0": 0, "z1": 1, "rho0": 2, "rho1": 3, "zb0": 4, "zb1": 5, "zc0": 14, "zc1": 15,
}
for _index in range(8):
    PINNED["m%d%d" % (_index // 4, _index % 4)] = 6 + _index
INPUT_BASE = 16

PROGRAM_CODE = {"pass_two": 0, "tone": 1, "apply": 2}


def input_register(name):
    """Channel inputs sit in pairs, other TRP even, desired TRP odd."""
    i, layer = int(name[2]), int(name[3])
    pair = INPUT_BASE + 2 * (2 * i + layer)
    return pair if name.startswith("ho") else pair + 1


def loads_for(kind):
    """Load items and the value each one fills (for a group 0 cell)."""
    loads = []
    if kind in ("pass_two", "tone"):
        for k in range(8):
            i, layer = k // 2, k % 2
            loads.append((ITEM_H0 + k, "hg%d%d" % (i, layer)))
            loads.append((ITEM_H1 + k, "ho%d%d" % (i, layer)))
    if kind == "pass_two":
        for beat in range(4):
            layer = beat % 2
            loads.append((ITEM_SOFT + beat, "s%d" % layer))
            loads.append((ITEM_VARIANCE + beat, "v%d" % layer))
        for a in range(4):
            loads.append((ITEM_Y + a, "y%d" % a))
    if kind == "apply":
        for a in range(4):
            loads.append((ITEM_Y + a, "y%d" % a))
            loads.append((ITEM_YB + a, "yb%d" % a))
            loads.append((ITEM_YC + a, "yc%d" % a))
    return loads


class Schedule:
    def __init__(self, kind, cells):
        self.kind = kind
        self.cells = cells
        self.ops = solver.PROGRAMS[kind]()
        self.loads = loads_for(kind)
        self.live_in = set()
        if kind == "apply":
            self.live_in = set(solver.PROGRAM_OUTPUTS["tone"])
        self.interval = None
        if kind in OVERLAPPED:
            # back-to-back runs of one program overlap by the initiation
            # interval: a step then carries this run and the tail of the last
            interval = max(len(self.ops), len(self.loads))
            while True:
                try:
                    self._schedule(interval)
                    if self.length + cells + 1 < 2 * interval:
                        self._allocate(interval)
                        self.interval = interval
                        return
                except Conflict:
                    pass
                interval += 1
        self._schedule(None)
        self._allocate(None)

    def _priorities(self):
        consumers = {}
        for index, op in enumerate(self.ops):
            for source in op.sources():
                consumers.setdefault(source, []).append(index)
        height = [0] * len(self.ops)
        for index in range(len(self.ops) - 1, -1, -1):
            op = self.ops[index]
            result = op.dst if op.recip is None else op.recip
            latency = MAC_LATENCY if op.recip is None else RECIP_LATENCY
            best = 0
            for user in consumers.get(result, []):
                best = max(best, height[user])
            height[index] = best + latency
        # the pivot chain goes first, so that each pivot follows the previous
        # one as closely as the reciprocal latency allows
        producer = {}
        for index, op in enumerate(self.ops):
            producer[op.dst if op.recip is None else op.recip] = index
        chain = set()
        pending = [producer[name] for name in ("r0", "r1", "r2", "r3") if name in producer]
        while pending:
            index = pending.pop()
            if index in chain:
                continue
            chain.add(index)
            for source in self.ops[index].sources():
                if source in producer:
                    pending.append(producer[source])
        self.critical = max(height)
        for index in chain:
            height[index] += 1000
        value_height = {}
        for index, op in enumerate(self.ops):
            for source in op.sources():
                value_height[source] = max(value_height.get(source, 0), height[index])
        return height, value_height

    def _schedule(self, interval):
        height, value_height = self._priorities()
        ready = {name: 0 for name in solver.CONSTANTS}
        for name in self.live_in:
            ready[name] = 0
        # load order: most urgent value first; a value filled by two items
        # (one per group) is ready after both
        groups = {}
        for item, value in self.loads:
            if value[:2] in ("ho", "hg"):
                key = "h" + value[2:]
            else:
                key = value
            groups.setdefault(key, []).append((item, value))
        urgency = {key: max(value_height.get(value, 0) for _, value in members)
                   for key, members in groups.items()}
        pending = []
        for key in sorted(groups, key=lambda key: (-urgency[key], key[-1], key)):
            pending.extend(sorted(groups[key]))
        self.load_step = {}
        fill = {}
        for step, (item, value) in enumerate(pending):
            self.load_step[item] = step
            fill.setdefault(value, []).append(step)
        if interval is not None and len(pending) > interval:
            raise Conflict()
        for value, steps in fill.items():
            ready[value] = max(steps) + LOAD_LATENCY
        # a group 1 cell swaps the halves of each channel pair
        for k in range(8):
            names = ("ho%d%d" % (k // 2, k % 2), "hg%d%d" % (k // 2, k % 2))
            if all(name in ready for name in names):
                both = max(ready[name] for name in names)
                for name in names:
                    ready[name] = both
        self.load_last = len(pending) - 1

        self.issue = [None] * len(self.ops)
        recip_steps = []
        remaining = set(range(len(self.ops)))
        taken = set()
        step = 0

        def recip_clash(step):
            for other in recip_steps:
                distance = abs(step - other)
                if interval is not None:
                    distance %= interval
                    distance = min(distance, interval - distance)
                if distance < self.cells:
                    return True
            return False

        while remaining:
            if step > 4 * (len(self.ops) + 64):
                raise Conflict()
            candidates = []
            slot_free = interval is None or step % interval not in taken
            for index in remaining:
                op = self.ops[index]
                if not slot_free:
                    break
                if all(source in ready and ready[source] <= step for source in op.sources()):
                    if op.recip is not None and recip_clash(step):
                        continue
                    candidates.append(index)
            if candidates:
                if interval is not None:
                    taken.add(step % interval)
                chosen = max(candidates, key=lambda index: (height[index], -index))
                op = self.ops[chosen]
                self.issue[chosen] = step
                remaining.discard(chosen)
                if op.recip is None:
                    ready[op.dst] = step + MAC_LATENCY
                else:
                    ready[op.recip] = step + RECIP_LATENCY
                    recip_steps.append(step)
            step += 1
        self.ready = ready
        self.recip_steps = {self.ops[index].recip: self.issue[index]
                            for index in range(len(self.ops)) if self.ops[index].recip is not None}
        self.length = max(ready[name] for name in ready)

    def _allocate(self, interval):
        last_read = {}
        for index, op in enumerate(self.ops):
            for source in op.sources():
                last_read[source] = max(last_read.get(source, -1), self.issue[index])
        outputs = set(solver.PROGRAM_OUTPUTS[self.kind])
        intervals = []
        written = {}
        for item, value in self.loads:
            written[value] = min(written.get(value, 1 << 30), self.load_step[item])
        for index, op in enumerate(self.ops):
            if op.recip is None:
                written[op.dst] = self.issue[index] + MAC_LATENCY - 1
        # a channel pair shares its first write: either cell may load either half first
        for k in range(8):
            names = ["ho%d%d" % (k // 2, k % 2), "hg%d%d" % (k // 2, k % 2)]
            if all(name in written for name in names):
                first = min(written[name] for name in names)
                for name in names:
                    written[name] = first
        self.register = {}
        busy = {}
        for value in self.live_in:
            if value in PINNED:
                self.register[value] = PINNED[value]
                busy.setdefault(PINNED[value], []).append((-(1 << 20), 1 << 20))
        # results are captured MAC_CELLS + 1 steps after the program ends
        capture = self.length + self.cells + 1
        for value, start in written.items():
            if value in outputs:
                end = capture if interval is not None else (1 << 30)
            else:
                end = last_read.get(value, start)
            if interval is not None and end - start >= interval:
                raise Conflict()
            intervals.append((start, end, value))
        fixed = []
        free = []
        for start, end, value in intervals:
            if value in PINNED:
                fixed.append((start, end, value, PINNED[value]))
            elif value[:2] in ("ho", "hg"):
                fixed.append((start, end, value, input_register(value)))
            else:
                free.append((start, end, value))
        for start, end, value, register in fixed:
            self.register[value] = register
            for other in busy.get(register, []):
                if overlaps((start, end), other, interval):
                    raise Conflict()
            busy.setdefault(register, []).append((start, end))

        def fits(register, start, end):
            for other in busy.get(register, []):
                if overlaps((start, end), other, interval):
                    return False
            return True

        for start, end, value in sorted(free):
            for register in range(REGISTERS):
                if fits(register, start, end):
                    self.register[value] = register
                    busy.setdefault(register, []).append((start, end))
                    break
            else:
                raise Conflict()
        self.registers_used = 1 + max(r for r, spans in busy.items() if spans)

    def pivot_loops(self):
        """(previous pivot step, pivot step, whether it waited on the reciprocal)."""
        loops = []
        producer = {op.recip: index for index, op in enumerate(self.ops) if op.recip is not None}
        for k in range(1, 4):
            name = "r%d" % k
            if name not in producer:
                continue
            index = producer[name]
            previous = "r%d" % (k - 1)
            operands = [source for source in self.ops[index].sources() if source != previous]
            others = max(self.ready.get(source, 0) for source in operands)
            waited = self.ready[previous] >= others
            loops.append((self.issue[producer[previous]], self.issue[index], waited))
        return loops

    def code(self, name):
        if name == "zero":
            return CODE_ZERO
        if name == "one":
            return CODE_ONE
        if name == "n0":
            return CODE_N0
        if name in RECIP_INDEX:
            return CODE_RECIP + RECIP_INDEX[name]
        return self.register[name]

    def words(self):
        """Per step: (mac fields or None, load fields or None)."""
        steps = [[None, None] for _ in range(self.length)]
        for index, op in enumerate(self.ops):
            fields = {
                "a": self.code(op.a), "b": self.code(op.b), "c": self.code(op.c),
                "dst": 0 if op.recip is not None else self.register[op.dst],
                "write": op.recip is None, "conj": op.conj, "sub": op.sub, "real": op.real,
                "recip": op.recip is not None,
                "recip_index": RECIP_INDEX.get(op.recip, 0),
            }
            steps[self.issue[index]][0] = fields
        for item, value in self.loads:
            steps[self.load_step[item]][1] = {"item": item, "dst": self.register[value]}
        return steps


# INSTRUCTION WORD
# [0] mac, [6:1] a, [12:7] b, [18:13] c, [24:19] dst, [25] write, [26] conj,
# [27] sub, [28] real, [29] recip, [32:30] recip index, [33] load,
# [38:34] load item, [44:39] load destination
WORD_BITS = 45


def encode(step):
    mac, load = step
    word = 0
    if mac is not None:
        word |= 1
        word |= mac["a"] << 1
        word |= mac["b"] << 7
        word |= mac["c"] << 13
        word |= mac["dst"] << 19
        word |= int(mac["write"]) << 25
        word |= int(mac["conj"]) << 26
        word |= int(mac["sub"]) << 27
        word |= int(mac["real"]) << 28
        word |= int(mac["recip"]) << 29
        word |= mac["recip_index"] << 30
    if load is not None:
        word |= 1 << 33
        word |= load["item"] << 34
        word |= load["dst"] << 39
    return word


# operand sources of a MAC cell: registers, reciprocal registers, zero, one, n0
SOURCES = REGISTERS + len(solver.RECIPS) + 3


def source_index(code):
    if code < REGISTERS:
        return code
    if CODE_RECIP <= code < CODE_RECIP + len(solver.RECIPS):
        return REGISTERS + code - CODE_RECIP
    return REGISTERS + len(solver.RECIPS) + {CODE_ZERO: 0, CODE_ONE: 1, CODE_N0: 2}[code]


def port_sources(schedules):
    """Sources that each operand port reads in any program, as bit masks."""
    masks = {"a": 0, "b": 0, "c": 0}
    for sched in schedules.values():
        for mac, _ in sched.words():
            if mac is not None:
                for port in masks:
                    masks[port] |= 1 << source_index(mac[port])
    return masks


def write_targets(schedules):
    """Registers that loads and MAC results write in any program, as bit masks.

    A group 1 cell swaps the halves of each channel pair, so a channel load
    also reaches the other register of its pair.
    """
    loads = 0
    results = 0
    for sched in schedules.values():
        for mac, load in sched.words():
            if mac is not None and mac["write"]:
                results |= 1 << mac["dst"]
            if load is not None:
                loads |= 1 << load["dst"]
                if load["item"] < ITEM_Y:
                    loads |= 1 << (load["dst"] ^ 1)
    return loads, results


def emit(schedules):
    lines = []
    lines.append("// Generated by model/schedule.py from model/solver.py; do not edit.")
    lines.append("module det_schedule #(")
    lines.append("  parameter int MAC_CELLS = 4")
    lines.append(") (")
    lines.append("  input  logic [1:0]  program_select,")
    lines.append("  input  logic [7:0]  step,")
    lines.append("  input  logic        overlap,")
    lines.append("  output logic [%d:0] word," % (WORD_BITS - 1))
    lines.append("  output logic [7:0]  last_step,")
    lines.append("  output logic [7:0]  load_last,")
    lines.append("  output logic [7:0]  interval,")
    lines.append("  output logic [%d:0] sources_a," % (SOURCES - 1))
    lines.append("  output logic [%d:0] sources_b," % (SOURCES - 1))
    lines.append("  output logic [%d:0] sources_c," % (SOURCES - 1))
    lines.append("  output logic [%d:0] load_targets," % (REGISTERS - 1))
    lines.append("  output logic [%d:0] result_targets" % (REGISTERS - 1))
    lines.append(");")
    lines.append("")
    lines.append("  generate")
    for position, cells in enumerate(LEGAL_CELLS):
        keyword = "if" if position == 0 else "else if"
        lines.append("    %s (MAC_CELLS == %d) begin : g_cells%d" % (keyword, cells, cells))
        lines.append("")
        masks = port_sources(schedules[cells])
        lines.append("      // sources that each operand port ever reads")
        for port in "abc":
            lines.append("      assign sources_%s = %d'h%x;" % (port, SOURCES, masks[port]))
        loads, results = write_targets(schedules[cells])
        lines.append("      // registers that loads and results ever write")
        lines.append("      assign load_targets = %d'h%x;" % (REGISTERS, loads))
        lines.append("      assign result_targets = %d'h%x;" % (REGISTERS, results))
        lines.append("")
        lines.append("      always_comb begin")
        lines.append("        last_step = 8'd0;")
        lines.append("        load_last = 8'd0;")
        lines.append("        interval = 8'd0;")
        lines.append("        case (program_select)")
        for kind in ("pass_two", "tone", "apply"):
            sched = schedules[cells][kind]
            lines.append("          2'd%d: begin" % PROGRAM_CODE[kind])
            lines.append("            last_step = 8'd%d;" % (sched.length - 1))
            lines.append("            load_last = 8'd%d;" % sched.load_last)
            lines.append("            interval = 8'd%d;" % (sched.interval or 0))
            lines.append("          end")
        lines.append("          default: begin")
        lines.append("            last_step = 8'd0;")
        lines.append("            load_last = 8'd0;")
        lines.append("            interval = 8'd0;")
        lines.append("          end")
        lines.append("        endcase")
        lines.append("      end")
        lines.append("")
        lines.append("      always_comb begin")
        lines.append("        word = '0;")
        lines.append("        case ({program_select, step})")
        for kind in ("pass_two", "tone", "apply"):
            sched = schedules[cells][kind]
            for index, step in enumerate(sched.words()):
                value = encode(step)
                if value:
                    lines.append("          {2'd%d, 8'd%d}: word = %d'h%x;"
                                 % (PROGRAM_CODE[kind], index, WORD_BITS, value))
        lines.append("          default: word = '0;")
        lines.append("        endcase")
        lines.append("        // tail of the previous run, one initiation interval ahead")
        lines.append("        if (overlap) begin")
        lines.append("          case ({program_select, step})")
        for kind in OVERLAPPED:
            sched = schedules[cells][kind]
            words = sched.words()
            for index in range(len(words) - sched.interval):
                value = encode(words[index + sched.interval])
                if value:
                    lines.append("            {2'd%d, 8'd%d}: word = word | %d'h%x;"
                                 % (PROGRAM_CODE[kind], index, WORD_BITS, value))
        lines.append("            default: word = word;")
        lines.append("          endcase")
        lines.append("        end")
        lines.append("      end")
        lines.append("")
        lines.append("    end")
    lines.append("  endgenerate")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def emit_seed():
    lines = []
    lines.append("// Generated by model/schedule.py from model/solver.py; do not edit.")
    lines.append("module det_recip_seed (")
    lines.append("  input  logic [%d:0] index," % (solver.SEED_BITS - 1))
    lines.append("  output logic [%d:0] seed" % (solver.SEED_WIDTH - 1))
    lines.append(");")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (index)")
    for index, value in enumerate(solver.SEED):
        lines.append("      %d'd%d: seed = %d'd%d;" % (solver.SEED_BITS, index, solver.SEED_WIDTH, value))
    lines.append("      default: seed = '0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build_all():
    schedules = {}
    for cells in LEGAL_CELLS:
        schedules[cells] = {kind: Schedule(kind, cells) for kind in PROGRAM_CODE}
    return schedules


def main():
    schedules = build_all()
    for cells in LEGAL_CELLS:
        for kind, sched in schedules[cells].items():
            for earlier, later, waited in sched.pivot_loops():
                if waited and later - earlier > PIVOT_LIMIT:
                    raise SystemExit("%s: pivot loop of %d cycles" % (kind, later - earlier))
            print("MAC_CELLS=%d %-8s pivot issue steps %s" % (
                cells, kind, ", ".join("%d%s" % (later, "" if waited else "*")
                                       for _, later, waited in sched.pivot_loops())))
            print("MAC_CELLS=%d %-8s ops %3d steps %3d interval %3s critical path %3d loads %2d registers %2d"
                  % (cells, kind, len(sched.ops), sched.length, sched.interval, sched.critical,
                     len(sched.loads), sched.registers_used))
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    write_if_changed(os.path.join(root, "rtl", "lane", "det_schedule.sv"), emit(schedules))
    write_if_changed(os.path.join(root, "rtl", "lane", "det_recip_seed.sv"), emit_seed())


# An unchanged file keeps its date, so the flow does not synthesize the lane again
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
