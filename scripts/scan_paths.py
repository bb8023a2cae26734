#!/usr/bin/env python3
"""Structural proof for the functional mode's scan-port exceptions.

The functional SDCs hold scan_en at 0 by case analysis and set
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to   [get_ports scan_out*]
Those exceptions are true when, in a final netlist:
  1. every scan_in port reaches, through buffers and inverters only, nothing
     but scan flops' SI pins and blocks' scan_in pins;
  2. every scan flop's SE pin is driven, through buffers only, from the
     scan_en port, so that with scan_en at 0 each flop takes D, never SI;
  3. every scan_out port is driven, through buffers and inverters only, by a
     scan flop's QN or a block's scan_out pin, whose value the Interface
     document defines only while scan_en is 1.
A block's own scan_in and scan_out ports are checked in its own netlist, so
the top is proved with the bank's final netlist beside it.

Usage: scan_paths.py NETLIST [NETLIST ...]
Each netlist is the flow's final.v (one module each). Exits 1 with the first
failures listed, and 0 with a line per module when every rule holds.
"""
import re
import sys

BUFFER = re.compile(r"^((BUFx\w+|HB\dxp\d+)_ASAP7_75t_(L|SL|R)|<assign>)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
CELL = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def bits(expr, widths):
    """Net bits of a connection: a name, a bit, a slice or a concatenation."""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith("{"):
        out = []
        for part in split_top(expr[1:-1]):
            out += bits(part, widths)
        return out
    m = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+)\]$", expr)
    if m:
        return [f"{m.group(1)}[{m.group(2)}]"]
    m = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", expr)
    if m:
        hi, lo = int(m.group(2)), int(m.group(3))
        step = -1 if hi >= lo else 1
        return [f"{m.group(1)}[{i}]" for i in range(hi, lo + step, step)]
    if re.match(r"^\d+'[bhd]", expr):
        return ["<const>"]
    name = expr
    if name in widths:
        hi, lo = widths[name]
        step = -1 if hi >= lo else 1
        return [f"{name}[{i}]" for i in range(hi, lo + step, step)]
    return [name]


def split_top(text):
    parts, depth, cur = [], 0, ""
    for ch in text:
        if ch == "{":
            depth += 1
        elif ch == "}":
            depth -= 1
        if ch == "," and depth == 0:
            parts.append(cur)
            cur = ""
        else:
            cur += ch
    if cur.strip():
        parts.append(cur)
    return parts


def parse(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    m = re.search(r"\bmodule\s+(\w+)", text)
    if not m:
        raise SystemExit(f"scan_paths: no module in {path}")
    module = m.group(1)
    body = text[m.end():text.index("endmodule", m.end())]
    widths, ports = {}, {"input": [], "output": []}
    cells = []
    for st in [s.strip() for s in body.split(";")]:
        if not st or st.startswith("("):
            continue
        d = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", st, re.S)
        if d:
            for name in [n.strip() for n in d.group(5).split(",") if n.strip()]:
                if d.group(2):
                    widths[name] = (int(d.group(3)), int(d.group(4)))
                if d.group(1) in ports:
                    ports[d.group(1)].append(name)
            continue
        a = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", st, re.S)
        if a:
            # An assignment joins two nets, and counts as a buffer here.
            cells.append(("<assign>", f"<assign {len(cells)}>", f".A({a.group(2)}), .Y({a.group(1)})"))
            continue
        c = CELL.match(st + ";")
        if not c:
            raise SystemExit(f"scan_paths: {path}: unparsed statement: {st[:80]}")
        cells.append(c.groups())
    insts, sinks, driver = {}, {}, {}
    for cell, inst, conns in cells:
        pins = {}
        for pm in PIN.finditer(conns.strip()):
            pins[pm.group(1)] = bits(pm.group(2), widths)
            for net in pins[pm.group(1)]:
                key = (cell, inst, pm.group(1))
                if is_output(cell, pm.group(1)):
                    driver[net] = key
                else:
                    sinks.setdefault(net, []).append(key)
        insts[inst] = (cell, pins)
    expand = lambda names: [b for n in names for b in bits(n, widths)]
    return module, expand(ports["input"]), expand(ports["output"]), insts, sinks, driver


def is_output(cell, pin):
    if is_library_cell(cell) or cell == "<assign>":
        return pin in OUTPUTS
    # A block's or macro's pins: only its scan pins matter to this check.
    return pin.startswith("scan_out") or pin.startswith("rd_out")


def is_library_cell(cell):
    return re.search(r"_ASAP7_75t_(L|SL|R)$", cell) is not None


def check(path):
    module, inputs, outputs, insts, sinks, driver = parse(path)
    failures = []
    scan_in = [b for b in inputs if b.startswith("scan_in")]
    scan_out = [b for b in outputs if b.startswith("scan_out")]
    if not scan_in or not scan_out or "scan_en" not in inputs:
        failures.append(f"{module}: no scan_in, scan_out or scan_en port")
    repeater = lambda cell: BUFFER.match(cell) or INVERTER.match(cell)

    # 1. scan_in ports reach only SI pins and blocks' scan_in pins
    reached = 0
    for port in scan_in:
        todo, seen = [port], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                failures.append(f"{module}: {port} reaches the output port {net}")
            for cell, inst, pin in sinks.get(net, []):
                if repeater(cell):
                    todo += insts[inst][1]["Y"]
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    reached += 1
                elif not is_library_cell(cell) and pin.startswith("scan_in"):
                    reached += 1
                else:
                    failures.append(f"{module}: {port} reaches {cell} {inst} pin {pin}")

    # 2. every SE pin is driven through buffers from scan_en
    flops = 0
    for inst, (cell, pins) in insts.items():
        if not SCAN_FLOP.match(cell):
            continue
        flops += 1
        net, hops = pins["SE"][0], 0
        while net != "scan_en":
            d = driver.get(net)
            if d is None or not BUFFER.match(d[0]) or hops > 64:
                failures.append(f"{module}: SE of {inst} is driven by {d[1] if d else 'nothing'}, "
                                "not from scan_en through buffers")
                break
            net, hops = insts[d[1]][1]["A"][0], hops + 1

    # 3. scan_out ports are driven by scan flops' QN or blocks' scan_out pins
    for port in scan_out:
        net, hops = port, 0
        while True:
            d = driver.get(net)
            if d is None:
                failures.append(f"{module}: {port} has no driver")
                break
            cell, inst, pin = d
            if repeater(cell) and hops < 64:
                net, hops = insts[inst][1]["A"][0], hops + 1
            elif (SCAN_FLOP.match(cell) and pin == "QN") or \
                    (not is_library_cell(cell) and pin.startswith("scan_out")):
                break
            else:
                failures.append(f"{module}: {port} is driven by {cell} {inst} pin {pin}")
                break
    return module, len(scan_in), reached, flops, len(scan_out), failures


def main(paths):
    if not paths:
        raise SystemExit(__doc__)
    status = 0
    for path in paths:
        module, n_in, reached, flops, n_out, failures = check(path)
        if failures:
            status = 1
            for f in failures[:20]:
                print(f"FAIL {f}")
            if len(failures) > 20:
                print(f"FAIL {module}: and {len(failures) - 20} more")
        else:
            print(f"PASS {module}: {n_in} scan_in ports reach only {reached} SI and block scan_in pins; "
                  f"{flops} SE pins driven from scan_en through buffers; {n_out} scan_out ports driven by chain ends")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
