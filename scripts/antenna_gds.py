#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# antenna_gds.py : antenna ratios measured on the GDS, macros' own metal and
#                  gates included, counting a diffusion only from the layers
#                  at which it joins the net
# ------------------------------------------------------------------------------
# The sign-off's antenna check runs check_antennas on the database, which
# sees of an SRAM only what its LEF abstract states. The kit's KLayout
# antenna deck measures the GDS, but takes any diffusion on a net (a driver
# or a diode) as protecting the gate at every layer, though a diffusion
# joined only through Metal5 is not on the net while the lower layers are
# etched. This check runs a run-time copy of the kit's deck with three
# edits: the net's diffusion is measured at each layer's own connectivity and
# that layer's ratio counts only where none has joined, and the 'with diode'
# flag is never set, so that the limit without a diode (Ant.b, 200) applies
# to every cumulative ratio. The copy is written to the output folder and
# never committed.
#
# A metal item (Ant.b/Ant.e) fails when its cumulative ratio exceeds
# --max-ratio (220, the margin that this measurement is allowed over the
# limit of 200); items from 200 to 220 are listed as standing. Any other
# category fails on any item. A missing tool, deck edit, report or value, a
# crash or a time-out fails.
#
# Usage: antenna_gds.py --gds FILE --top CELL --out DIR [--threads N]
#                       [--timeout S] [--max-ratio R] [--limit L]
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

EDITS = [
    # (what, pattern, replacement): each must apply at least once
    ("diode flag never set", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diffusion measured per layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("layer ratio zero where a diffusion has joined", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(msg):
    print(f"antenna_gds: FAIL: {msg}")
    sys.exit(1)


def write_deck(out_dir):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit antenna deck at {kit_deck}")
    text = open(kit_deck).read()
    for what, pattern, repl in EDITS:
        text, n = re.subn(pattern, repl, text)
        if n == 0:
            fail(f"deck edit '{what}' found nothing to edit in {kit_deck}")
    text, n = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if n == 0:
        fail("deck edit 'script_dir' found nothing to edit")
    deck = os.path.join(out_dir, "strict_antenna.drc")
    with open(deck, "w") as f:
        f.write(text)
    return deck


def parse_values(item):
    values = {}
    polygon = None
    for v in item.iter("value"):
        t = (v.text or "").strip()
        m = re.match(r"\[#(\w+)\] float: (\S+)$", t)
        if m:
            values[m.group(1)] = float(m.group(2))
        elif t.startswith("polygon: "):
            polygon = t[len("polygon: "):]
    return values, polygon


def centre(polygon):
    if not polygon:
        return "?"
    pts = [tuple(map(float, p.split(","))) for p in polygon.strip("()").split(";")]
    xs = [p[0] for p in pts]
    ys = [p[1] for p in pts]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


def judge(report, max_ratio, limit):
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as e:
        fail(f"report {report} does not parse: {e}")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    failing, standing, lines = 0, 0, []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values, polygon = parse_values(item)
        m = re.match(r"Ant\.[be]_(\w+)$", category)
        if m:
            key = CUMULATIVE.get(m.group(1))
            if key is None or key not in values:
                fail(f"item of {category} in {cell} without its ratio {key}")
            ratio = values[key]
            if ratio > max_ratio:
                failing += 1
                verdict = "fails"
            else:
                standing += 1
                verdict = "stands"
            lines.append(f"  {verdict}: {category} ratio {ratio:.1f} (limit {limit:g}, "
                         f"up to {max_ratio:g} may stand), gate in {cell} at {centre(polygon)}")
        else:
            failing += 1
            lines.append(f"  fails: {category}, gate in {cell} at {centre(polygon)}")
    return failing, standing, lines


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--gds", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--threads", type=int, default=4)
    ap.add_argument("--timeout", type=int, default=3 * 3600)
    ap.add_argument("--max-ratio", type=float, default=220.0)
    ap.add_argument("--limit", type=float, default=200.0)
    args = ap.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    report = os.path.join(args.out, f"{args.top}.lyrdb")
    log = os.path.join(args.out, f"{args.top}.log")
    if os.path.exists(report):
        os.remove(report)
    cmd = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
           "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
           "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}.deck"]
    print("antenna_gds: " + " ".join(cmd), flush=True)
    try:
        with open(log, "w") as f:
            rc = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except FileNotFoundError:
        fail("klayout not found")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish within {args.timeout} s")
    if rc != 0:
        fail(f"klayout ended with {rc} (log {log})")
    failing, standing, lines = judge(report, args.max_ratio, args.limit)
    summary = [f"antenna_gds: {args.gds} ({args.top}): {failing} failing, {standing} standing"] + lines
    with open(os.path.join(args.out, f"{args.top}_summary.txt"), "w") as f:
        f.write("\n".join(summary) + "\n")
    print("\n".join(summary[:60]))
    if failing:
        fail(f"{failing} antenna items over the limit in {args.top}")
    print(f"antenna_gds: PASS {args.top}")


if __name__ == "__main__":
    main()
