# ============================================================================
# view_margin.py : lane timing model checked arc by arc, then margined
# ============================================================================
# loads  MODEL                          first load of each output's arcs
# feeds  MODEL                          outputs with a combinational arc and its input
# apply  MODEL ARCS GUARD OUT REPORT    corrected and margined model
#
# The model writer's tables are compared with the path search of its own
# session (ARCS, one line an arc: pin kind early rise|fall ps) at the
# tables' first index. A table that gives the top a better slack than the
# search is shifted whole by the difference. Every constraint, clock-to-
# output and combinational arc then gets GUARD ps against the top: setup
# and hold constraints and late delays rise, early delays fall. Early
# delays are the groups with an sdf_cond.

import math
import re
import sys

CHECKS = ("setup_rising", "hold_rising")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def fail(message):
    sys.exit("view_margin: FAIL, " + message)


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", match.group(2))
        indices = [[float(x) for x in index.split(",")]
                   for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        found[match.group(1)] = list(zip(variables, indices))
    return found


def block_end(text, start):
    depth = 1
    position = start
    while depth:
        if position >= len(text):
            fail("unbalanced braces after offset %d" % start)
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return position


# Every clock arc and combinational arc as (pin, kind, early, rise|fall,
# template, span of its values string)
def clock_arcs(text):
    arcs = []
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        end = block_end(text, pin.end())
        for timing in re.finditer(r"\n      timing\(\) \{", text[pin.end():end]):
            start = pin.end() + timing.end()
            stop = block_end(text, start)
            group = text[start:stop]
            related = re.search(r'related_pin : "([^"]+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if not related or not kind:
                continue
            if kind.group(1) == "combinational":
                kind_name = "combinational/" + related.group(1)
            elif related.group(1) == "clk" and kind.group(1) in CHECKS + ("rising_edge",):
                kind_name = kind.group(1)
            else:
                continue
            early = "sdf_cond" in group
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\(", group):
                if table.group(1) not in TABLES:
                    continue
                values_start = start + table.end()
                values_end = text.index(");", values_start)
                edge = "rise" if "rise" in table.group(1) else "fall"
                arcs.append((pin.group(1), kind_name, early, edge, table.group(2),
                             (values_start, values_end)))
    return arcs


def feeds(text):
    return sorted({(pin, kind.split("/", 1)[1]) for pin, kind, early, edge, template, span in clock_arcs(text)
                   if kind.startswith("combinational/")})


def first_loads(text):
    shapes = templates(text)
    loads = {}
    for pin, kind, early, edge, template, span in clock_arcs(text):
        if kind in CHECKS:
            continue
        axes = dict(shapes[template])
        if "total_output_net_capacitance" not in axes:
            fail("%s %s arc without a load axis" % (pin, kind))
        loads.setdefault(pin, axes["total_output_net_capacitance"][0])
    return loads


def shifted(values, delta):
    def move(match):
        number = ("%.2f" % (float(match.group(0)) + delta)).rstrip("0").rstrip(".")
        return "0" if number == "-0" else number
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", move, values)


def apply(model_file, arcs_file, guard, out_file, report_file):
    text = open(model_file).read()
    shapes = templates(text)
    measured = {}
    for number, line in enumerate(open(arcs_file), 1):
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("0", "1") or fields[3] not in ("rise", "fall"):
            fail("%s line %d unparsed: %s" % (arcs_file, number, line.strip()))
        if fields[4] != "none":
            measured[(fields[0], fields[1], fields[2] == "1", fields[3])] = float(fields[4])

    arcs = clock_arcs(text)
    if not arcs:
        fail("no arcs in " + model_file)
    edits = []
    rows = []
    unmeasured = []
    for pin, kind, early, edge, template, (start, end) in arcs:
        axes = shapes.get(template)
        if not axes or len(axes) != 2 or not axes[0][0].endswith("transition") or axes[0][1][0] != 0 \
                or (kind in CHECKS and axes[1][1][0] != 0):
            fail("%s %s table %s does not start at slews of 0" % (pin, kind, template))
        values = text[start:end]
        first = float(re.search(r"-?\d+(?:\.\d+)?", values).group(0))
        search = measured.get((pin, kind, early, edge))
        # Setup, hold and late delay tables fall short of the search when
        # optimistic, early delay tables exceed it
        sign = -1 if (kind not in CHECKS and early) else 1
        if search is None:
            unmeasured.append("%s %s %s" % (pin, kind, edge))
            correction = 0.0
        else:
            correction = max(0.0, sign * (search - first))
        delta = sign * (correction + guard)
        edits.append((start, end, shifted(values, delta)))
        rows.append((correction, pin, kind, "early" if early else "late", edge, first, search))

    # Only an arc that no path reaches may go unmeasured
    if len(unmeasured) > len(arcs) // 100:
        fail("%d of %d arcs unmeasured, first %s" % (len(unmeasured), len(arcs), unmeasured[0]))

    for start, end, values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]
    corrected = [row for row in rows if row[0] > 0.005]
    note = ("/*\n * Arcs checked against the path search at the first index: %d of %d "
            "corrected by up to %.2f ps.\n * Guard band of %g ps on every constraint, "
            "clock-to-output and feedthrough arc.\n */\n" % (len(corrected), len(rows),
                                             max([row[0] for row in rows]), guard))
    with open(out_file, "w") as out:
        out.write(note + text)

    with open(report_file, "w") as report:
        report.write("%-18s %-13s %-5s %-4s %9s %9s %10s\n"
                     % ("pin", "arc", "group", "edge", "table", "search", "correction"))
        for correction, pin, kind, group, edge, first, search in sorted(rows, key=lambda row: -row[0])[:40]:
            report.write("%-18s %-13s %-5s %-4s %9.2f %9s %10.2f\n"
                         % (pin, kind, group, edge, first,
                            "none" if search is None else "%.2f" % search, correction))
        report.write("unmeasured: %s\n" % (", ".join(unmeasured) if unmeasured else "none"))
    print("view_margin: PASS, %d of %d arcs corrected by up to %.2f ps, guard band %g ps, "
          "%d unmeasured" % (len(corrected), len(rows), max([row[0] for row in rows]), guard,
                             len(unmeasured)))


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "loads":
        for pin, load in sorted(first_loads(open(sys.argv[2]).read()).items()):
            print("{%s} %g" % (pin, load))
    elif len(sys.argv) == 3 and sys.argv[1] == "feeds":
        for pin, related in feeds(open(sys.argv[2]).read()):
            print("{%s} {%s}" % (pin, related))
    elif len(sys.argv) == 7 and sys.argv[1] == "apply":
        guard = float(sys.argv[4])
        if not math.isfinite(guard) or guard < 0:
            fail("guard band %s" % sys.argv[4])
        apply(sys.argv[2], sys.argv[3], guard, sys.argv[5], sys.argv[6])
    else:
        fail("usage: view_margin.py loads|feeds MODEL | apply MODEL ARCS GUARD OUT REPORT")
