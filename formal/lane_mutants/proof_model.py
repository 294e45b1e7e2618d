#!/usr/bin/env python3
# ============================================================================
# proof_model.py : miters and taint model for the lane mutant proofs
# ============================================================================

import argparse
import re
import sys

PROOF_TOP = "proof_top"


def fail(message):
    sys.exit("proof_model.py: " + message)


def read(path):
    with open(path) as source:
        return source.read()


# ----------------------------------------------------------------------------
# RTL as the proofs model it
# ----------------------------------------------------------------------------
# Each clock gate becomes an enable on clk, which is what the ICG does with an
# enable that settles before the rising edge. Assertions are dropped, because
# the mutants are drawn from a netlist that has none.
GATE = re.compile(r"\n[ \t]*clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\(([^\n]*)\),\s*"
                  r"\.test_enable\s*\(test_enable\),\s*\.gclk\s*\((\w+)\)\s*\);\n")
ASSERTION = re.compile(r"\n[ \t]*\w+\s*:\s*assert property \(.*?\);\n", re.S)


def enables(text, module=None):
    gates = GATE.findall(text)
    if not gates:
        fail("no clock gate found")
    for _, enable, gated_clock in gates:
        before = "always_ff @(posedge %s) begin" % gated_clock
        if before not in text:
            fail("no register on " + gated_clock)
        text = text.replace(before, "always_ff @(posedge clk) if ((%s) || test_enable) begin" % enable)
        text = re.sub(r"\n[ \t]*logic\s+%s;\n" % gated_clock, "\n", text)
    text = GATE.sub("\n", text)
    text = ASSERTION.sub("\n", text)
    if "clock_gate" in text or re.search(r"posedge\s+(?!clk\b)|\bassert\s+property\b", text):
        fail("a clock gate or an assertion is left")
    if module:
        text = re.sub(r"^module\s+\w+", "module " + module, text, count=1, flags=re.M)
    return text


def ports(text):
    start = re.search(r"^module\s", text, re.M).start()
    header = text[start:text.index(");", start)]
    return re.findall(r"(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)", header)


def instance(module, name, connections, parameters=""):
    lines = ["  %s %s%s (" % (module, parameters, name)]
    lines.append(",\n".join("    .%-14s (%s)" % pair for pair in connections))
    lines.append("  );")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Lane miter
# ----------------------------------------------------------------------------
# Two lane copies share every input. Every output is compared in every cycle,
# except the one named by --qualify, which is compared only while the gold
# copy's valid qualifies it.
QUALIFIERS = {
    "ofs_intra": "(gold_ofs_valid && (gold_ofs_intra != mutant_ofs_intra))",
    "upd_word": " | ".join("(gold_upd_valid[%d] && (gold_upd_word[%d] != mutant_upd_word[%d]))"
                           % (corner, corner, corner) for corner in range(4)),
}


def lane_miter(args):
    gold = read(args.gold)
    mutant = read(args.mutant)
    if gold == mutant:
        fail("the mutant lane equals the gold lane")
    signals = ports(gold)
    inputs = [(width, name) for direction, width, name in signals if direction == "input"]
    outputs = [(width, name) for direction, width, name in signals if direction == "output"]
    if args.qualify and args.qualify not in [name for _, name in outputs]:
        fail("no output " + args.qualify)

    lines = [enables(gold, "lane_gold"), enables(mutant, "lane_mutant")]
    lines.append("module %s\n  import rc_pkg::*;\n(" % PROOF_TOP)
    lines.append(",\n".join("  input  logic %s%s" % (width, name) for width, name in inputs) + ",")
    lines.append("  output logic bad\n);\n")
    for width, name in outputs:
        lines.append("  logic %sgold_%s, mutant_%s;" % (width, name, name))
    lines.append("")
    for copy in ("gold", "mutant"):
        connections = [(name, name if direction == "input" else "%s_%s" % (copy, name))
                       for direction, _, name in signals]
        lines.append(instance("lane_" + copy, "u_" + copy, connections) + "\n")

    terms = []
    for _, name in outputs:
        if name == args.qualify:
            terms.append(QUALIFIERS[name])
        else:
            terms.append("(gold_%s != mutant_%s)" % (name, name))
    lines.append("  assign bad = " + "\n             | ".join(terms) + ";\n")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Crossbar miter
# ----------------------------------------------------------------------------
# Two crossbar copies share every input, except that the second sees a free
# upd_word wherever upd_valid is low, or in every cycle with --every-cycle.
# Every output is compared in every cycle.
def crossbar_miter(args):
    text = enables(read(args.crossbar))
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    signals = ports(text)
    outputs = [(width, name) for direction, width, name in signals if direction == "output"]

    lines = [text, "module %s #(\n  parameter int LANES = %d\n) (" % (PROOF_TOP, args.lanes)]
    declarations = ["  input  logic %s%s" % (width, name) for direction, width, name in signals
                    if direction == "input"]
    declarations.append("  input  logic [LANES-1:0][3:0][6:0] free_upd_word")
    lines.append(",\n".join(declarations) + ",")
    lines.append("  output logic bad\n);\n")
    lines.append("  logic [LANES-1:0][3:0][6:0] seen_upd_word;\n")
    lines.append("  always_comb begin")
    lines.append("    for (int l = 0; l < LANES; l++)")
    lines.append("      for (int c = 0; c < 4; c++)")
    if args.every_cycle:
        lines.append("        seen_upd_word[l][c] = free_upd_word[l][c];")
    else:
        lines.append("        seen_upd_word[l][c] = upd_valid[l][c] ? upd_word[l][c] : free_upd_word[l][c];")
    lines.append("  end\n")
    for copy in ("gold", "free"):
        for width, name in outputs:
            lines.append("  logic %s%s_%s;" % (width, copy, name))
    lines.append("")
    for copy in ("gold", "free"):
        connections = []
        for direction, _, name in signals:
            if direction == "output":
                connections.append((name, "%s_%s" % (copy, name)))
            elif name == "upd_word" and copy == "free":
                connections.append((name, "seen_upd_word"))
            else:
                connections.append((name, name))
        lines.append(instance(module, "u_" + copy, connections, "#(.LANES(LANES)) ") + "\n")
    terms = ["(gold_%s != free_%s)" % (name, name) for _, name in outputs]
    lines.append("  assign bad = " + "\n             | ".join(terms) + ";\n")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Offset unit with taint bits
# ----------------------------------------------------------------------------
# ofs_intra is read only into the sum stage. A stage's taint bit is set when
# the stage loads in a cycle with ofs_valid low and moves down the path with
# the data, and bad rises when a valid stage holds tainted data.
TAINT = """    logic sum_taint;
    logic normal_taint;
    logic difference_taint;

    always_ff @(posedge clk) if ((%s) || test_enable) begin
      sum_taint        <= !ofs_valid[lane];
      normal_taint     <= sum_taint;
      difference_taint <= normal_taint;
    end

    assign path_bad[lane] = (sum_valid && sum_taint) || (normal_valid && normal_taint)
                          || (difference_valid && difference_taint);

"""


def offset_taint(args):
    source = read(args.unit)
    gate = GATE.findall(source)
    if len(gate) != 1 or gate[0][0] != "u_path_gate":
        fail("expected the path gate alone in the offset unit")
    text = enables(source)
    module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    signals = ports(text)

    # path_bad port, then the taint bits beside the stages
    text, count = re.subn(r"(output\s+logic\s+busy)\s*\n\);",
                          r"\1,\n  output logic [LANES-1:0] path_bad\n);", text)
    anchor = "    logic [20:0] scaled;\n"
    if count != 1 or text.count(anchor) != 1:
        fail("offset unit anchors not found")
    text = text.replace(anchor, TAINT % gate[0][1] + anchor)

    lines = [text, "module %s #(\n  parameter int LANES = %d\n) (" % (PROOF_TOP, args.lanes)]
    lines.append(",\n".join("  input  logic %s%s" % (width, name) for direction, width, name in signals
                            if direction == "input") + ",")
    lines.append("  output logic bad\n);\n")
    lines.append("  logic [LANES-1:0] path_bad;\n")
    connections = [(name, name if direction == "input" else "") for direction, _, name in signals]
    connections.append(("path_bad", "path_bad"))
    lines.append(instance(module, "u_unit", connections, "#(.LANES(LANES)) ") + "\n")
    lines.append("  assign bad = |path_bad;\n")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    lane = kinds.add_parser("lane")
    lane.add_argument("--qualify", choices=sorted(QUALIFIERS))
    lane.add_argument("gold")
    lane.add_argument("mutant")
    crossbar = kinds.add_parser("crossbar")
    crossbar.add_argument("--lanes", type=int, required=True)
    crossbar.add_argument("--every-cycle", action="store_true")
    crossbar.add_argument("crossbar")
    taint = kinds.add_parser("taint")
    taint.add_argument("--lanes", type=int, required=True)
    taint.add_argument("unit")
    args = parser.parse_args()

    build = {"lane": lane_miter, "crossbar": crossbar_miter, "taint": offset_taint}[args.kind]
    sys.stdout.write(build(args))


if __name__ == "__main__":
    main()
