#!/usr/bin/env python3
"""Scale a layer RC table so that the global-route estimate matches extraction.

    python3 flow/setup/fit_grt_rc.py --estimate EST.spef --extracted FINAL.spef \
        --layer-rc IN.tcl --run runs/NAME [--out flow/setup/layer_rc.tcl]
    python3 flow/setup/fit_grt_rc.py --estimate EST.spef --extracted FINAL.spef \
        --geometry EST.tsv --classes [--limit-fanout 8,16 --limit-span 25,50] --report-only
    python3 flow/setup/fit_grt_rc.py --estimate EST.spef --extracted FINAL.spef \
        --geometry EST.tsv --layer-rc PER_MICRON.tcl --run runs/NAME --per-layer \
        --limit-fanout 16 --limit-span 100 [--capacitance layer|common] [--out flow/setup/layer_rc.tcl]

EST.spef is written by flow/setup/grt_spef.tcl: the parasitics that
estimate_parasitics -global_routing builds on a run's global-route database with IN.tcl,
the table that run used. FINAL.spef is OpenRCX's extraction of the same run's final
database. Nets are compared where both files give the same driver and the same sinks.

flow/setup/fit_layer_rc.tcl fits each layer's R and C per micron on the detailed route's
lengths, and there it is right to about 1% in resistance. What it cannot see is the shape
of the estimate's tree: the detailed route reaches a sink along a longer path than the
global route's Steiner tree, and the global route's gcell-centred pins make short nets
longer. Two factors carry that into the table:

  resistance: sum over sinks of the extracted driver-to-sink resistance, over the same sum
              in the estimate (sinks whose estimated path is at least MIN_PATH kohm)
  capacitance: sum over nets of extracted total capacitance (coupling included), over the
              same sum in the estimate

Both multiply every routing layer's R and C and the -signal wire RC. Via resistance and
the -clock wire RC, which the clock tree stage uses, are written unchanged. Any file that
cannot be read, a unit that is not known, or too few matched nets stops the fit without
writing.

With --classes the same two ratios are printed by fanout, by span (half-perimeter of the
pins) and by the layer that carries most of a net's guide length, from the net geometry
that grt_spef.tcl writes under GEOMETRY_OUT, together with each class's total resistance
(every resistor of its nets, vias and the estimate's pin segments included), which does not
depend on the shape of the tree. --limit-fanout and --limit-span repeat the class ratios on
the nets within each pair of limits and count the signal nets beyond them. Nets that cannot
be compared are counted by reason.

--per-layer writes the table for a flow that buffers every net beyond one fanout and one
span limit, and fits only the nets within them. PER_MICRON.tcl is the table of
fit_layer_rc.tcl, and EST.spef must have been written with it. A table that this script
wrote is refused. Each net counts for the layer of most guide length, and each layer's
driver-to-sink ratio is found as above. The layers within TOLERANCE of the common ratio of
such layers share that ratio, found by dropping the farthest layer until the rest agree.
A layer outside it keeps its own ratio. A layer with fewer than MIN_LAYER_SINKS sinks
keeps its per-micron resistance, as do layers without sinks. The -signal wire RC takes the
common ratio on its resistances. Capacitance is not scaled, because per-micron C agrees
with extraction on nets of 25 um and longer, and the short nets that read high do so from
the estimate's gcell-centred pins, which a per-layer factor does not follow.

--capacitance layer also scales each layer's capacitance, by the same rule on the net
capacitance of the nets within the limits, counted for their layer of most guide length. A
layer needs MIN_LAYER_NETS nets. The -signal wire capacitance takes the common ratio.
--capacitance common scales every layer and the -signal wire capacitance by the net
capacitance ratio of all nets within the limits. Either is for a block whose worst paths
run through short nets and through wire over the macros, where the estimate's capacitance
reads high although the per-micron values agree with extraction on the average long net.
"""
import argparse
import collections
import heapq
import math
import os
import re
import sys

MIN_PATH = 0.2  # kohm
MIN_NETS = 1000
MIN_CLASS = 100
MIN_LAYER_SINKS = 1000
MIN_LAYER_NETS = 1000
TOLERANCE = 0.05
MAX_ONE_SIDED = 0.02

FANOUT_CLASSES = [("1", 1, 1), ("2-4", 2, 4), ("5-16", 5, 16), ("17-64", 17, 64), (">64", 65, math.inf)]
SPAN_CLASSES = [("<10", 0.0, 10.0), ("10-25", 10.0, 25.0), ("25-50", 25.0, 50.0), ("50-100", 50.0, 100.0),
                (">100", 100.0, math.inf)]

C_UNITS = {"FF": 1.0, "PF": 1000.0}
R_UNITS = {"OHM": 0.001, "KOHM": 1.0}


def fail(message):
    sys.stderr.write("fit_grt_rc: %s\n" % message)
    sys.exit(1)


def value(field, path, number):
    try:
        result = float(field)
    except ValueError:
        result = math.nan
    if not math.isfinite(result):
        fail("%s:%d: not a number: %s" % (path, number, field))
    return result


def read_spef(path):
    """Nets as {name: (driver, sinks, total C in fF, adjacency in kohm)}."""
    if not os.path.isfile(path):
        fail("no file %s" % path)
    names = {}
    nets = {}
    section = None
    c_scale = r_scale = None
    net = None

    def name(token):
        if ":" in token:
            head, pin = token.split(":", 1)
            return names.get(head, head).replace("\\", "") + ":" + pin
        return names.get(token, token).replace("\\", "")

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "*C_UNIT":
                c_scale = C_UNITS.get(fields[2]) if fields[1] == "1" else None
                if c_scale is None:
                    fail("%s:%d: capacitance unit %s not known" % (path, number, " ".join(fields[1:])))
                continue
            if word == "*R_UNIT":
                r_scale = R_UNITS.get(fields[2]) if fields[1] == "1" else None
                if r_scale is None:
                    fail("%s:%d: resistance unit %s not known" % (path, number, " ".join(fields[1:])))
                continue
            if word == "*NAME_MAP":
                section = "map"
                continue
            if word == "*D_NET":
                if c_scale is None or r_scale is None:
                    fail("%s: no *C_UNIT or *R_UNIT before the first net" % path)
                if net is not None:
                    fail("%s:%d: net begins before the last one ended" % (path, number))
                if len(fields) != 3:
                    fail("%s:%d: net not read: %s" % (path, number, line.strip()))
                net = {"driver": None, "sinks": [], "total": value(fields[2], path, number) * c_scale,
                       "resistance": 0.0, "adjacent": collections.defaultdict(list)}
                nets[name(fields[1])] = net
                section = None
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                section = None
            if word in ("*CONN", "*CAP", "*RES"):
                section = word
                continue
            if word == "*END":
                net = None
                section = None
                continue
            if net is None or section is None:
                continue
            if section == "*CONN":
                if word not in ("*I", "*P") or len(fields) < 3:
                    fail("%s:%d: connection not read: %s" % (path, number, line.strip()))
                drives = (fields[2] == "O") if word == "*I" else (fields[2] == "I")
                if drives:
                    net["driver"] = name(fields[1])
                else:
                    net["sinks"].append(name(fields[1]))
            elif section == "*RES":
                if len(fields) != 4:
                    fail("%s:%d: resistor not read: %s" % (path, number, line.strip()))
                a, b = name(fields[1]), name(fields[2])
                resistor = value(fields[3], path, number) * r_scale
                net["resistance"] += resistor
                net["adjacent"][a].append((b, resistor))
                net["adjacent"][b].append((a, resistor))
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    fail("%s:%d: capacitor not read: %s" % (path, number, line.strip()))
                value(fields[-1], path, number)
    if net is not None:
        fail("%s: ends inside a net, the file is cut short" % path)
    if not nets:
        fail("%s: no net read" % path)
    return nets


def path_resistance(net):
    """Driver-to-sink resistance along the least-resistance path of each sink."""
    start = net["driver"]
    if start is None:
        return {}
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        for other, value in net["adjacent"][node]:
            if here + value < distance.get(other, float("inf")):
                distance[other] = here + value
                heapq.heappush(queue, (here + value, other))
    return {sink: distance.get(sink) for sink in net["sinks"]}


def scale_table(text, resistance, capacitance, layer_resistance=None, layer_capacitance=None):
    lines = []
    counts = collections.Counter()
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        match = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", line)
        if match:
            factor = resistance if layer_resistance is None else layer_resistance[match.group(1)]
            c_factor = capacitance if layer_capacitance is None else layer_capacitance[match.group(1)]
            lines.append("set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" % (
                match.group(1), float(match.group(2)) * factor, float(match.group(3)) * c_factor))
            counts["layer"] += 1
            continue
        if re.match(r"^set_layer_rc -via \S+ -resistance \S+$", line):
            lines.append(line)
            counts["via"] += 1
            continue
        match = re.match(r"^set_wire_rc -(signal|clock)((?: -[hv]_(?:resistance|capacitance) \S+){4})$", line)
        if match:
            if match.group(1) == "signal":
                def scaled(found):
                    factor = resistance if found.group(2) == "resistance" else capacitance
                    return "-%s_%s %.4e" % (found.group(1), found.group(2), float(found.group(3)) * factor)
                line = "set_wire_rc -signal" + re.sub(r"-([hv])_(resistance|capacitance) (\S+)", scaled,
                                                       match.group(2))
            lines.append(line)
            counts[match.group(1)] += 1
            continue
        if line.strip():
            fail("layer RC line not read: %s" % line)
    if counts["layer"] == 0 or counts["signal"] != 1 or counts["clock"] != 1:
        fail("layer RC table incomplete: %s" % dict(counts))
    return lines


def read_geometry(path):
    """Nets as {name: type, fanout, half-perimeter, reach and main layer} from grt_spef.tcl."""
    if not os.path.isfile(path):
        fail("no file %s" % path)
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        layers = [field[:-3] for field in header[5:]]
        if header[:5] != ["net", "type", "fanout", "hpwl_um", "reach_um"] or not layers \
                or not all(re.match(r"^M\d+_um$", field) for field in header[5:]):
            fail("%s:1: header not read: %s" % (path, " ".join(header)))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or fields[1] not in ("SIGNAL", "CLOCK") or not fields[2].isdigit():
                fail("%s:%d: net not read: %s" % (path, number, line.strip()))
            # odb escapes the brackets of some names, and the SPEF names are read without escapes
            name = fields[0].replace("\\", "")
            if name in nets:
                fail("%s:%d: net %s given twice" % (path, number, name))
            hpwl = value(fields[3], path, number)
            reach = None if fields[4] == "-" else value(fields[4], path, number)
            lengths = [value(field, path, number) for field in fields[5:]]
            if min([hpwl] + lengths) < 0 or (reach is not None and reach < 0):
                fail("%s:%d: negative length: %s" % (path, number, line.strip()))
            longest = max(lengths)
            total = sum(lengths)
            nets[name] = {"type": fields[1], "fanout": int(fields[2]), "hpwl": hpwl, "reach": reach,
                          "layer": layers[lengths.index(longest)] if longest > 0 else "local",
                          "on_layer": longest, "length": total}
    if not nets:
        fail("%s: no net read" % path)
    return layers, nets


def compare(estimate, extracted):
    """Nets with the same driver and sinks in both files, and the others counted by reason."""
    matched = []
    skipped = collections.Counter()
    for name, net in estimate.items():
        other = extracted.get(name)
        if other is None:
            skipped["estimated, not extracted"] += 1
            continue
        if net["driver"] is None:
            skipped["no driver in the estimate"] += 1
            continue
        if other["driver"] != net["driver"]:
            skipped["another driver in the extraction"] += 1
            continue
        if not net["sinks"]:
            skipped["no sink"] += 1
            continue
        if sorted(other["sinks"]) != sorted(net["sinks"]):
            skipped["other sinks in the extraction"] += 1
            continue
        record = {"name": name, "fanout": len(net["sinks"]), "sinks": 0,
                  "c_estimate": net["total"], "c_extracted": other["total"],
                  "r_estimate": 0.0, "r_extracted": 0.0,
                  "total_estimate": net["resistance"], "total_extracted": other["resistance"]}
        near = path_resistance(net)
        far = path_resistance(other)
        for sink in net["sinks"]:
            if near.get(sink) is None or far.get(sink) is None:
                fail("net %s: sink %s not connected to its driver" % (name, sink))
            if near[sink] >= MIN_PATH:
                record["r_estimate"] += near[sink]
                record["r_extracted"] += far[sink]
                record["sinks"] += 1
        matched.append(record)
    skipped["extracted, not estimated"] = sum(1 for name in extracted if name not in estimate)
    return matched, skipped


def fanout_class(fanout):
    return next(label for label, low, high in FANOUT_CLASSES if low <= fanout <= high)


def span_class(hpwl):
    return next(label for label, low, high in SPAN_CLASSES if low <= hpwl < high)


def ratios(records):
    nets = len(records)
    sinks = sum(record["sinks"] for record in records)
    sums = {key: sum(record[key] for record in records) for key in
            ("r_estimate", "r_extracted", "c_estimate", "c_extracted", "total_estimate", "total_extracted")}

    def ratio(top, bottom, count):
        return sums[top] / sums[bottom] if count >= 1 and sums[bottom] > 0 else None

    return {"nets": nets, "sinks": sinks,
            "r": ratio("r_extracted", "r_estimate", sinks),
            "c": ratio("c_extracted", "c_estimate", nets),
            "total": ratio("total_extracted", "total_estimate", nets),
            "total_estimate": sums["total_estimate"], "total_extracted": sums["total_extracted"]}


def text(number, form="%.3f"):
    return "-" if number is None else form % number


def spread(groups, key, count):
    """Largest over smallest ratio less one, over the classes with at least MIN_CLASS nets or sinks."""
    values = [group[key] for group in groups if group[count] >= MIN_CLASS and group[key] is not None]
    if len(values) < 2:
        return None
    return 100.0 * (max(values) / min(values) - 1.0)


def print_classes(title, labels, grouped, geometry=None):
    print()
    print(title)
    row = "  %-8s %7s %7s %9s %9s %9s"
    columns = ("class", "nets", "sinks", "R d2s", "C net", "R total")
    if geometry is not None:
        row += " %9s %9s"
        columns += ("guide um", "on layer")
    print(row % columns)
    groups = []
    for label in labels:
        records = grouped.get(label, [])
        if not records:
            continue
        group = ratios(records)
        groups.append(group)
        cells = (label, group["nets"], group["sinks"], text(group["r"]), text(group["c"]), text(group["total"]))
        if geometry is not None:
            length = sum(geometry[record["name"]]["length"] for record in records)
            on_layer = sum(geometry[record["name"]]["on_layer"] for record in records)
            cells += ("%.0f" % length, text(100.0 * on_layer / length if length > 0 else None, "%.1f%%"))
        print(row % cells)
    print("  spread over classes of at least %d: R d2s %s, C net %s" % (
        MIN_CLASS, text(spread(groups, "r", "sinks"), "%.1f%%"), text(spread(groups, "c", "nets"), "%.1f%%")))


def number_list(option, text_list):
    try:
        numbers = [float(item) for item in text_list.split(",")]
    except ValueError:
        fail("%s: not a list of numbers: %s" % (option, text_list))
    if not numbers or min(numbers) <= 0:
        fail("%s: limits must be positive: %s" % (option, text_list))
    return numbers


def print_limits(records, geometry, layers, fanouts, spans):
    layer_labels = ["local"] + layers
    span_labels = [label for label, low, high in SPAN_CLASSES]
    fanout_labels = [label for label, low, high in FANOUT_CLASSES]

    print()
    print("nets within a maximum fanout F and a maximum span L (half-perimeter, um)")
    tables = {"r": [], "c": [], "layer": []}
    for fanout in fanouts:
        for span in spans:
            kept = [record for record in records
                    if record["fanout"] <= fanout and geometry[record["name"]]["hpwl"] <= span]
            every = ratios(kept)
            by_fanout = collections.defaultdict(list)
            by_span = collections.defaultdict(list)
            by_layer = collections.defaultdict(list)
            for record in kept:
                by_fanout[fanout_class(record["fanout"])].append(record)
                by_span[span_class(geometry[record["name"]]["hpwl"])].append(record)
                by_layer[geometry[record["name"]]["layer"]].append(record)
            fanout_groups = [ratios(by_fanout[label]) for label in fanout_labels]
            span_groups = [ratios(by_span[label]) for label in span_labels]
            layer_groups = [ratios(by_layer[label]) for label in layer_labels]
            for key, count in (("r", "sinks"), ("c", "nets")):
                row = ["%g" % fanout, "%g" % span, str(every["nets"]), str(every["sinks"]), text(every[key])]
                row += [text(group[key]) if group[count] >= MIN_CLASS else "(%s)" % text(group[key])
                        for group in fanout_groups + span_groups]
                row.append(text(spread(fanout_groups + span_groups, key, count), "%.1f%%"))
                tables[key].append(row)
            tables["layer"].append(["%g" % fanout, "%g" % span]
                                   + ["%s/%s" % (text(group["r"], "%.2f"), text(group["c"], "%.2f"))
                                      if group["nets"] >= MIN_CLASS else "." for group in layer_groups]
                                   + [text(spread(layer_groups, "r", "sinks"), "%.1f%%"),
                                      text(spread(layer_groups, "c", "nets"), "%.1f%%")])
    header = ["F", "L", "nets", "sinks", "all"] + ["n" + label for label in fanout_labels] \
        + ["s" + label for label in span_labels] + ["spread"]
    for key, title in (("r", "driver-to-sink resistance"), ("c", "net capacitance")):
        print()
        print("%s, extracted over estimate, by fanout (n) and span (s) class; classes under %d in ()"
              % (title, MIN_CLASS))
        print_rows(header, tables[key])
    print()
    print("by main layer, R d2s / C net (classes under %d nets left as .)" % MIN_CLASS)
    print_rows(["F", "L"] + layer_labels + ["R spread", "C spread"], tables["layer"])

    # signal nets beyond each limit, over every net of the geometry
    signal = [net for net in geometry.values() if net["type"] == "SIGNAL"]
    clock = [net for net in geometry.values() if net["type"] == "CLOCK"]
    print()
    print("signal nets beyond each limit (%d signal nets; clock nets counted apart)" % len(signal))
    rows = []
    for fanout in fanouts:
        beyond = [net for net in signal if net["fanout"] > fanout]
        rows.append(["fanout > %g" % fanout, str(len(beyond)), str(sum(net["fanout"] for net in beyond)),
                     str(sum(math.ceil(net["fanout"] / fanout) for net in beyond)),
                     str(sum(1 for net in clock if net["fanout"] > fanout))])
    for span in spans:
        beyond = [net for net in signal if net["hpwl"] > span]
        reach = [net for net in signal if net["reach"] is not None and net["reach"] > span]
        rows.append(["span > %g" % span, str(len(beyond)), str(sum(net["fanout"] for net in beyond)),
                     str(sum(math.ceil(net["reach"] / span) - 1 for net in reach)),
                     str(sum(1 for net in clock if net["hpwl"] > span))])
        rows.append(["  reach > %g" % span, str(len(reach)), str(sum(net["fanout"] for net in reach)), "", ""])
    print_rows(["limit", "nets", "sinks", "buffers", "clock nets"], rows)
    print("  buffers: one per F sinks, and one per L of the farthest sink's Manhattan distance (reach)")
    print()
    print("signal nets beyond either limit")
    rows = []
    for fanout in fanouts:
        row = ["%g" % fanout]
        for span in spans:
            beyond = [net for net in signal if net["fanout"] > fanout or net["hpwl"] > span]
            row.append("%d/%d" % (len(beyond), sum(net["fanout"] for net in beyond)))
        rows.append(row)
    print_rows(["F \\ L nets/sinks"] + ["%g" % span for span in spans], rows)


def print_rows(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + " ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


def print_report(matched, skipped, geometry_file, fanouts, spans):
    print()
    reasons = ", ".join("%s %d" % (reason, count) for reason, count in sorted(skipped.items()) if count)
    print("nets not compared: %s" % (reasons or "none"))
    print("ratios are extracted over estimate; R d2s over sinks whose estimate is at least %.1f kohm, "
          "R total over every resistor of the net" % MIN_PATH)
    by_fanout = collections.defaultdict(list)
    for record in matched:
        by_fanout[fanout_class(record["fanout"])].append(record)
    print_classes("by fanout", [label for label, low, high in FANOUT_CLASSES], by_fanout)
    if geometry_file is None:
        return

    path, layers, geometry = geometry_file
    missing = [record for record in matched if record["name"] not in geometry]
    differing = [record for record in matched if record["name"] in geometry
                 and geometry[record["name"]]["fanout"] != record["fanout"]]
    known = [record for record in matched if record["name"] in geometry
             and geometry[record["name"]]["fanout"] == record["fanout"]]
    print()
    print("geometry: %d nets read, %d compared nets placed in classes; no geometry %d, other fanout %d; "
          "%d geometry nets not compared" % (len(geometry), len(known), len(missing), len(differing),
                                             len(geometry) - len(known) - len(differing)))
    for record in (missing + differing)[:10]:
        print("  not placed: %s" % record["name"])
    if len(known) < MIN_NETS:
        fail("only %d compared nets found in %s" % (len(known), path))

    grouped = {"type": collections.defaultdict(list), "span": collections.defaultdict(list),
               "layer": collections.defaultdict(list)}
    for record in known:
        net = geometry[record["name"]]
        grouped["type"][net["type"]].append(record)
        grouped["span"][span_class(net["hpwl"])].append(record)
        grouped["layer"][net["layer"]].append(record)
    print_classes("by net type", ["SIGNAL", "CLOCK"], grouped["type"])
    print_classes("by span (half-perimeter of the pins, um)", [label for label, low, high in SPAN_CLASSES],
                  grouped["span"])
    print_classes("by main layer (most guide length; local: within one gcell)", ["local"] + layers,
                  grouped["layer"], geometry)
    if fanouts and spans:
        print_limits(known, geometry, layers, fanouts, spans)


def common_layers(fitted, groups, by_layer, key):
    """Drop the layer farthest from the common ratio until the rest are within tolerance."""
    common = list(fitted)
    while True:
        ratio = ratios([record for layer in common for record in by_layer[layer]])[key]
        farthest = max(common, key=lambda layer: abs(groups[layer][key] / ratio - 1.0))
        if abs(groups[farthest][key] / ratio - 1.0) <= TOLERANCE:
            return common, ratio
        common.remove(farthest)


def fit_capacitance(groups, by_layer, table_layers):
    """Capacitance factor of each table layer by net capacitance, and the lines that say how."""
    fitted = [layer for layer in table_layers if layer in groups and groups[layer]["nets"] >= MIN_LAYER_NETS]
    if not fitted:
        fail("no layer carries %d nets within the limits" % MIN_LAYER_NETS)
    common, ratio = common_layers(fitted, groups, by_layer, "c")
    factors = {}
    notes = ["net capacitance, extracted over estimate, by the layer of most guide length:"]
    for layer in table_layers:
        group = groups.get(layer)
        nets = group["nets"] if group else 0
        if layer in common:
            factors[layer] = ratio
            reason = "common, ratio %.3f on %d nets" % (group["c"], nets)
        elif layer in fitted:
            factors[layer] = group["c"]
            reason = "own, ratio %.3f on %d nets, %+.1f%% from the common ratio" % (
                group["c"], nets, 100.0 * (group["c"] / ratio - 1.0))
        elif nets > 0:
            factors[layer] = 1.0
            reason = "none, ratio %.3f on only %d nets" % (group["c"], nets)
        else:
            factors[layer] = 1.0
            reason = "none, no nets"
        notes.append("  %s x%.4f %s" % (layer, factors[layer], reason))
    notes.append("common ratio %.4f of %s, each within %g%% of it, also on the -signal wire capacitance" % (
        ratio, " ".join(common), 100.0 * TOLERANCE))
    return ratio, factors, notes


def fit_layers(matched, geometry, table_layers, fanout, span, capacitance=None):
    """Resistance factor of each table layer, and the lines that say how it was found."""
    for record in matched:
        net = geometry.get(record["name"])
        if net is None or net["fanout"] != record["fanout"]:
            fail("net %s: %s in the geometry" % (record["name"], "not" if net is None else "another fanout"))
    kept = [record for record in matched
            if record["fanout"] <= fanout and geometry[record["name"]]["hpwl"] <= span]
    every = ratios(kept)
    if every["nets"] < MIN_NETS or every["sinks"] < MIN_NETS:
        fail("only %d nets and %d sinks within fanout %g and span %g um" % (
            every["nets"], every["sinks"], fanout, span))

    by_layer = collections.defaultdict(list)
    for record in kept:
        by_layer[geometry[record["name"]]["layer"]].append(record)
    groups = {layer: ratios(records) for layer, records in by_layer.items()}
    for layer, group in groups.items():
        if layer != "local" and group["sinks"] > 0 and layer not in table_layers:
            fail("layer %s carries %d sinks but has no row in the table" % (layer, group["sinks"]))
    fitted = [layer for layer in table_layers if layer in groups and groups[layer]["sinks"] >= MIN_LAYER_SINKS]
    if not fitted:
        fail("no layer carries %d sinks within fanout %g and span %g um" % (MIN_LAYER_SINKS, fanout, span))
    common, ratio = common_layers(fitted, groups, by_layer, "r")

    def class_spread(records):
        by_class = collections.defaultdict(list)
        for record in records:
            by_class["n" + fanout_class(record["fanout"])].append(record)
            by_class["s" + span_class(geometry[record["name"]]["hpwl"])].append(record)
        return text(spread([ratios(group) for group in by_class.values()], "r", "sinks"), "%.1f%%")

    factors = {}
    notes = ["nets of fanout at most %g and span at most %g um: %d nets, %d sinks" % (
                 fanout, span, every["nets"], every["sinks"]),
             "driver-to-sink resistance, extracted over estimate, by the layer of most guide length:"]
    for layer in table_layers:
        group = groups.get(layer)
        sinks = group["sinks"] if group else 0
        if layer in common:
            factors[layer] = ratio
            reason = "common, ratio %.3f on %d sinks" % (group["r"], sinks)
        elif layer in fitted:
            factors[layer] = group["r"]
            reason = "own, ratio %.3f on %d sinks, %+.1f%% from the common ratio" % (
                group["r"], sinks, 100.0 * (group["r"] / ratio - 1.0))
        elif sinks > 0:
            factors[layer] = 1.0
            reason = "none, ratio %.3f on only %d sinks" % (group["r"], sinks)
        else:
            factors[layer] = 1.0
            reason = "none, no sinks"
        if layer in fitted:
            reason += ", class spread %s" % class_spread(by_layer[layer])
        notes.append("  %s x%.4f %s" % (layer, factors[layer], reason))
    notes.append("common ratio %.4f of %s, each within %g%% of it, also on the -signal wire resistance" % (
        ratio, " ".join(common), 100.0 * TOLERANCE))
    notes.append("class spread: largest over smallest ratio, less one, of the fanout and span classes "
                 "of %d sinks or more" % MIN_CLASS)
    notes.append("  all layers %s, common layers %s" % (
        class_spread(kept), class_spread([record for layer in common for record in by_layer[layer]])))
    by_span = collections.defaultdict(list)
    for record in kept:
        by_span[span_class(geometry[record["name"]]["hpwl"])].append(record)
    c_ratio = 1.0
    c_factors = None
    if capacitance == "layer":
        c_ratio, c_factors, c_notes = fit_capacitance(groups, by_layer, table_layers)
        notes += c_notes
        notes.append("net capacitance extracted over estimate %.3f on these nets before scaling" % every["c"])
    elif capacitance == "common":
        c_ratio = every["c"]
        c_factors = {layer: c_ratio for layer in table_layers}
        notes.append("capacitance of every layer and the -signal wire x%.4f, net capacitance extracted over estimate "
                     "on these nets" % c_ratio)
    else:
        notes.append("capacitance per micron and unscaled, net capacitance extracted over estimate %.3f on these nets"
                     % every["c"])
    notes.append("  by span in um %s" % ", ".join(
        "%s %.3f" % (label, ratios(by_span[label])["c"]) for label, low, high in SPAN_CLASSES if by_span[label]))
    notes.append("via resistance and -clock wire RC unchanged")
    return ratio, factors, c_ratio, c_factors, notes


def write_per_layer(arguments, table, matched, geometry, fanout, span):
    table_layers = re.findall(r"^set_layer_rc -layer (\S+) ", table, re.MULTILINE)
    common, factors, c_common, c_factors, notes = fit_layers(matched, geometry, table_layers, fanout, span,
                                                             arguments.capacitance)
    lines = scale_table(table, common, c_common, factors, c_factors)
    for note in notes:
        print("fit_grt_rc: %s" % note)
    if arguments.report_only:
        return

    with open(arguments.out + ".tmp", "w") as stream:
        stream.write("# generated by flow/setup/fit_grt_rc.py --per-layer%s from per-micron values, each layer's\n"
                     "# %s scaled to the global-route estimate of run %s against OpenRCX extraction\n"
                     "# of its routed database\n" % (
                         " --capacitance " + arguments.capacitance if arguments.capacitance else "",
                         "resistance and capacitance" if arguments.capacitance else "resistance", arguments.run))
        for note in notes:
            stream.write("# %s\n" % note)
        for line in table.splitlines():
            if line.startswith("# "):
                stream.write("# per-micron values: %s\n" % line[2:])
        stream.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".tmp", arguments.out)
    print("fit_grt_rc: wrote %s" % arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--layer-rc")
    parser.add_argument("--run")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "layer_rc.tcl"))
    parser.add_argument("--geometry", help="net geometry written by grt_spef.tcl under GEOMETRY_OUT")
    parser.add_argument("--classes", action="store_true", help="print the ratios by class")
    parser.add_argument("--limit-fanout", help="maximum fanouts to try, such as 8,16,32")
    parser.add_argument("--limit-span", help="maximum spans in um to try, such as 25,50,100")
    parser.add_argument("--report-only", action="store_true", help="write no table")
    parser.add_argument("--capacitance", choices=("layer", "common"),
                        help="with --per-layer, scale capacitance by each layer's net capacitance ratio under the "
                             "rule for resistance, or every layer by the ratio of all nets within the limits")
    parser.add_argument("--per-layer", action="store_true",
                        help="scale each layer of the per-micron table given as --layer-rc, on the nets within "
                             "one --limit-fanout and one --limit-span")
    arguments = parser.parse_args()
    if not arguments.report_only and (arguments.layer_rc is None or arguments.run is None):
        parser.error("--layer-rc and --run are needed unless --report-only is given")
    if (arguments.limit_fanout is None) != (arguments.limit_span is None):
        parser.error("--limit-fanout and --limit-span go together")
    if (arguments.limit_fanout or arguments.geometry) and not (arguments.classes or arguments.per_layer):
        parser.error("--geometry and the limits need --classes or --per-layer")
    if arguments.limit_fanout and not arguments.geometry:
        parser.error("the limits need --geometry")
    if arguments.per_layer and (arguments.limit_fanout is None or arguments.layer_rc is None):
        parser.error("--per-layer needs --layer-rc, --geometry, --limit-fanout and --limit-span")
    if arguments.capacitance and not arguments.per_layer:
        parser.error("--capacitance needs --per-layer")
    fanouts = number_list("--limit-fanout", arguments.limit_fanout) if arguments.limit_fanout else []
    spans = number_list("--limit-span", arguments.limit_span) if arguments.limit_span else []
    if arguments.per_layer and (len(fanouts) != 1 or len(spans) != 1):
        parser.error("--per-layer takes one fanout and one span limit")

    table = None
    if not arguments.report_only or arguments.per_layer:
        if not os.path.isfile(arguments.layer_rc):
            fail("no file %s" % arguments.layer_rc)
        with open(arguments.layer_rc) as stream:
            table = stream.read()
    if arguments.per_layer and any(line.startswith("# generated by flow/setup/fit_grt_rc.py")
                                   for line in table.splitlines()):
        fail("%s was scaled by this script; --per-layer needs a per-micron table" % arguments.layer_rc)
    geometry_file = None
    if arguments.geometry:
        geometry_file = (arguments.geometry,) + read_geometry(arguments.geometry)
    estimate = read_spef(arguments.estimate)
    extracted = read_spef(arguments.extracted)

    # A SPEF cut short between two nets still parses, so a large share of nets found in one
    # file only stops the comparison.
    matched, skipped = compare(estimate, extracted)
    for reason, nets in (("estimated, not extracted", estimate), ("extracted, not estimated", extracted)):
        if skipped[reason] > MAX_ONE_SIDED * len(nets):
            fail("%d of %d nets %s; is a file cut short?" % (skipped[reason], len(nets), reason))
    sinks = sum(record["sinks"] for record in matched)
    path_estimate = path_extracted = 0.0
    total_estimate = total_extracted = 0.0
    for record in matched:
        total_estimate += record["c_estimate"]
        total_extracted += record["c_extracted"]
        path_estimate += record["r_estimate"]
        path_extracted += record["r_extracted"]
    if len(matched) < MIN_NETS or sinks < MIN_NETS or total_estimate <= 0 or path_estimate <= 0:
        fail("only %d matched nets and %d sinks" % (len(matched), sinks))
    resistance = path_extracted / path_estimate
    capacitance = total_extracted / total_estimate

    if arguments.classes:
        print("fit_grt_rc: %d nets, %d sinks; resistance x%.4f, capacitance x%.4f" % (
            len(matched), sinks, resistance, capacitance))
        print_report(matched, skipped, geometry_file, fanouts, spans)
    else:
        print("fit_grt_rc: nets not compared: %s" % ", ".join(
            "%s %d" % (reason, count) for reason, count in sorted(skipped.items())))
    if arguments.per_layer:
        write_per_layer(arguments, table, matched, geometry_file[2], fanouts[0], spans[0])
        return
    if arguments.report_only:
        return

    lines = scale_table(table, resistance, capacitance)
    with open(arguments.out + ".tmp", "w") as stream:
        stream.write("# generated by flow/setup/fit_grt_rc.py from the table of run %s, scaled to its\n"
                     "# global-route estimate against OpenRCX extraction of its final database\n" % arguments.run)
        stream.write("# %d nets and %d sinks matched; driver-to-sink resistance x%.4f, net capacitance x%.4f;\n"
                     "# via resistance and -clock wire RC unchanged\n" % (len(matched), sinks, resistance, capacitance))
        for line in table.splitlines():
            if line.startswith("# per-micron values") or line.startswith("# scaled before"):
                stream.write(line + "\n")
            elif line.startswith("# fitted") or line.startswith("# ") and "nets; net capacitance" in line:
                stream.write("# per-micron values before scaling: %s\n" % line[2:])
            elif line.startswith("# generated by") or line.startswith("# ") and "sinks matched" in line:
                stream.write("# scaled before: %s\n" % line[2:])
        stream.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".tmp", arguments.out)
    print("fit_grt_rc: %d nets, %d sinks; resistance x%.4f, capacitance x%.4f; wrote %s" % (
        len(matched), sinks, resistance, capacitance, arguments.out))


if __name__ == "__main__":
    main()
