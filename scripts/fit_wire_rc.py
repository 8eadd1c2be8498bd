#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extraction.

Reads a routed DEF and the SPEF extracted from the same layout, measures each
signal net's routed length on every routing layer and its via count from the
DEF, and fits

    C_net = sum_l c_l * length_l
    R_net = sum_l r_l * length_l + r_via * vias

by least squares over the nets at least --min-length um long, where C_net is
the net's total capacitance in the SPEF and R_net the sum of its resistors.
The flow's via model has no capacitance, so the vias' share of C_net is left
in the layers' values.
It writes the flow's LAYER_PARASITICS_FILE (flow/parasitics.tcl), with the
capacitance scaled per corner as sign-off scales it before timing.

It fails, writing nothing, on a missing or unreadable file, a DEF without a
NETS section, a SPEF unit it does not know, too few nets matched between the
two, a layer without positive values, or a fit whose median error on the nets
is over --max-error.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Cut resistances in ohm, as sign-off sets them before it extracts.
CUTS = [("Via1", 20.0), ("Via2", 20.0), ("Via3", 20.0), ("Via4", 20.0), ("TopVia1", 4.0), ("TopVia2", 2.2)]
CORNERS = [("slow", 1.12), ("typ", 1.0), ("fast", 0.88)]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def fail(msg):
    print(f"fit_wire_rc: FAIL: {msg}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    lengths, vias = {}, {}
    net = None
    in_nets = seen_nets = False
    with open(path) as f:
        for line in f:
            if line.startswith("NETS "):
                in_nets = seen_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            s = line.strip()
            if s.startswith("- "):
                net = s.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                vias[net] = 0
                continue
            m = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)", s)
            if not m or net is None:
                continue
            layer, rest = m.group(1), m.group(2)
            if "RECT" in rest or layer not in LAYERS:
                continue
            points = POINT.findall(rest)
            via = POINT.sub("", rest).strip().rstrip(";").strip()
            if len(points) >= 2:
                x0, y0 = int(points[0][0]), int(points[0][1])
                for x, y in points[1:]:
                    x1 = x0 if x == "*" else int(x)
                    y1 = y0 if y == "*" else int(y)
                    lengths[net][LAYERS.index(layer)] += abs(x1 - x0) + abs(y1 - y0)
                    x0, y0 = x1, y1
            if via:
                vias[net] += 1
    if not seen_nets or in_nets:
        fail(f"{path}: no complete NETS section")
    return lengths, vias


def read_spef(path):
    cap, res, names = {}, {}, {}
    c_unit = r_unit = None
    net = section = None
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                p = line.split()
                scale = {"PF": 1e-12, "FF": 1e-15}.get(p[2].upper())
                if scale is None:
                    fail(f"{path}: unknown capacitance unit '{line.strip()}'")
                c_unit = float(p[1]) * scale
            elif line.startswith("*R_UNIT"):
                p = line.split()
                scale = {"OHM": 1.0, "KOHM": 1e3}.get(p[2].upper())
                if scale is None:
                    fail(f"{path}: unknown resistance unit '{line.strip()}'")
                r_unit = float(p[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                p = line.split()
                net = p[1]
                cap[net] = float(p[2])
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif section == "map" and line.startswith("*"):
                p = line.split()
                if len(p) < 2:
                    section = None
                    continue
                names[p[0]] = p[1].replace("\\", "").replace("|", "/")
            elif section == "res" and net is not None and line.strip():
                res[net] += float(line.split()[3])
    if c_unit is None or r_unit is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT line")
    if not cap:
        fail(f"{path}: no *D_NET")
    out = {}
    for key in cap:
        out[names.get(key, key)] = (cap[key] * c_unit, res[key] * r_unit)
    return out


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--spef", required=True, help="an extraction at nominal capacitance (*C_UNIT 1 PF)")
    ap.add_argument("--source", required=True, help="the run named in the written file")
    ap.add_argument("--out", required=True)
    ap.add_argument("--min-length", type=float, default=100.0, help="um; nets where the wire carries a real share of the delay")
    ap.add_argument("--min-nets", type=int, default=1000)
    ap.add_argument("--max-error", type=float, default=0.2)
    args = ap.parse_args()

    try:
        lengths, vias = read_def(args.def_file)
        spef = read_spef(args.spef)
    except (OSError, ValueError, IndexError) as e:
        fail(str(e))

    rows, caps, ress = [], [], []
    for net, (c, r) in spef.items():
        if net not in lengths:
            continue
        um = [v / 1000.0 for v in lengths[net]]
        if sum(um) < args.min_length:
            continue
        rows.append(um + [vias[net]])
        caps.append(c)
        ress.append(r)
    if len(rows) < args.min_nets:
        fail(f"{len(rows)} nets matched between the DEF and the SPEF, fewer than {args.min_nets}")
    x = np.array(rows)
    c_fit = np.linalg.lstsq(x[:, : len(LAYERS)], np.array(caps), rcond=None)[0]
    r_fit = np.linalg.lstsq(x, np.array(ress), rcond=None)[0]
    total = x[:, : len(LAYERS)].sum(0)
    err_c = float(np.median(abs(x[:, : len(LAYERS)] @ c_fit - caps) / np.array(caps)))
    err_r = float(np.median(abs(x @ r_fit - ress) / np.maximum(np.array(ress), 1e-3)))
    print(f"nets fitted: {len(rows)}")
    for i, layer in enumerate(LAYERS):
        print(f"{layer}: {total[i] / 1000:9.1f} mm  C {c_fit[i] * 1e15:.4f} fF/um  R {r_fit[i]:.4f} ohm/um")
    print(f"via: {int(x[:, -1].sum())} cuts  R {r_fit[-1]:.2f} ohm")
    print(f"median error: C {err_c:.3f}  R {err_r:.3f}")
    if err_c > args.max_error or err_r > args.max_error:
        fail(f"median error over {args.max_error}")

    # Layers with little routing borrow the values of the nearest layer fitted.
    fitted = [i for i in range(len(LAYERS)) if total[i] > 0.01 * total.sum()]
    if not fitted:
        fail("no layer carries routing")
    values = []
    for i in range(len(LAYERS)):
        j = i if i in fitted else min(fitted, key=lambda k: abs(k - i))
        if c_fit[j] <= 0 or r_fit[j] <= 0:
            fail(f"{LAYERS[j]}: fitted values not positive (C {c_fit[j]:.3g}, R {r_fit[j]:.3g})")
        values.append((LAYERS[i], r_fit[j], c_fit[j], j != i))
    length = total.sum()
    via_count = x[:, -1].sum()
    mean_c = float(c_fit @ total) / length
    mean_r = (float(r_fit[: len(LAYERS)] @ total) + r_fit[-1] * via_count) / length

    # Liberty units: kohm and pF.
    with open(args.out, "w") as f:
        f.write("# Wire parasitics for the flow's estimates (LAYER_PARASITICS_FILE).\n")
        f.write(f"# Generated by scripts/fit_wire_rc.py from {args.source}; do not edit.\n")
        f.write(f"# Fit over {len(rows)} nets, median error C {err_c:.3f}, R {err_r:.3f}.\n")
        f.write("# Capacitance scaled per corner as sign-off scales it; resistance as extracted.\n")
        f.write("# Units: kohm and pF per micron. A session sets the corners it has defined.\n")
        names = " ".join(c for c, _ in CORNERS)
        f.write(f"set parasitics_corners {{}}\nforeach c {{{names}}} {{\n")
        f.write("  if {$c in [sta::scenes]} { lappend parasitics_corners $c }\n}\n")
        f.write(f"if {{![llength $parasitics_corners]}} {{\n")
        f.write(f"  error \"parasitics.tcl: none of the corners {names} is defined\"\n}}\n")
        for corner, scale in CORNERS:
            f.write(f"if {{\"{corner}\" in $parasitics_corners}} {{\n")
            for layer, r, c, borrowed in values:
                note = "  ;# too little routing, values of the nearest layer" if borrowed else ""
                f.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r / 1e3:.4e} "
                        f"-capacitance {c * 1e12 * scale:.4e}{note}\n")
            for via, ohms in CUTS:
                f.write(f"set_layer_rc -corner {corner} -via {via} -resistance {ohms / 1e3:.4e}\n")
            for kind in ("signal", "clock"):
                f.write(f"set_wire_rc -corner {corner} -{kind} -resistance {mean_r / 1e3:.4e} "
                        f"-capacitance {mean_c * 1e12 * scale:.4e}\n")
            f.write("}\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
