#!/usr/bin/env python3
"""Scale a layer RC table so that the global-route estimate matches extraction.

    python3 flow/setup/fit_grt_rc.py --estimate EST.spef --extracted FINAL.spef \
        --layer-rc IN.tcl --run runs/NAME [--out flow/setup/layer_rc.tcl]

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
"""
import argparse
import collections
import heapq
import os
import re
import sys

MIN_PATH = 0.2  # kohm
MIN_NETS = 1000

C_UNITS = {"FF": 1.0, "PF": 1000.0}
R_UNITS = {"OHM": 0.001, "KOHM": 1.0}


def fail(message):
    sys.stderr.write("fit_grt_rc: %s\n" % message)
    sys.exit(1)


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
                net = {"driver": None, "sinks": [], "total": float(fields[2]) * c_scale,
                       "adjacent": collections.defaultdict(list)}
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
                value = float(fields[3]) * r_scale
                net["adjacent"][a].append((b, value))
                net["adjacent"][b].append((a, value))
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


def scale_table(text, resistance, capacitance):
    lines = []
    counts = collections.Counter()
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        match = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", line)
        if match:
            lines.append("set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" % (
                match.group(1), float(match.group(2)) * resistance, float(match.group(3)) * capacitance))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "layer_rc.tcl"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layer_rc):
        fail("no file %s" % arguments.layer_rc)
    with open(arguments.layer_rc) as stream:
        table = stream.read()
    estimate = read_spef(arguments.estimate)
    extracted = read_spef(arguments.extracted)

    matched = 0
    path_estimate = path_extracted = 0.0
    total_estimate = total_extracted = 0.0
    sinks = 0
    for name, net in estimate.items():
        other = extracted.get(name)
        if other is None or net["driver"] is None or other["driver"] != net["driver"]:
            continue
        if sorted(other["sinks"]) != sorted(net["sinks"]) or not net["sinks"]:
            continue
        matched += 1
        total_estimate += net["total"]
        total_extracted += other["total"]
        near = path_resistance(net)
        far = path_resistance(other)
        for sink in net["sinks"]:
            if near.get(sink) is None or far.get(sink) is None:
                fail("net %s: sink %s not connected to its driver" % (name, sink))
            if near[sink] >= MIN_PATH:
                path_estimate += near[sink]
                path_extracted += far[sink]
                sinks += 1
    if matched < MIN_NETS or sinks < MIN_NETS or total_estimate <= 0 or path_estimate <= 0:
        fail("only %d matched nets and %d sinks" % (matched, sinks))
    resistance = path_extracted / path_estimate
    capacitance = total_extracted / total_estimate

    lines = scale_table(table, resistance, capacitance)
    with open(arguments.out + ".tmp", "w") as stream:
        stream.write("# generated by flow/setup/fit_grt_rc.py from the table of run %s, scaled to its\n"
                     "# global-route estimate against OpenRCX extraction of its final database\n" % arguments.run)
        stream.write("# %d nets and %d sinks matched; driver-to-sink resistance x%.4f, net capacitance x%.4f;\n"
                     "# via resistance and -clock wire RC unchanged\n" % (matched, sinks, resistance, capacitance))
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
        matched, sinks, resistance, capacitance, arguments.out))


if __name__ == "__main__":
    main()
