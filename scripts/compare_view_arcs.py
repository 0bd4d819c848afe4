#!/usr/bin/env python3
"""Judge the block's timing views against flat timing, net by net at an instance's
edge, as scripts/view_arcs.tcl writes the slacks.

Usage: compare_view_arcs.py [--tolerance PS] SETUP_VIEWS HOLD_VIEWS FLAT CORNER
Setup slack is read from the session on the setup views, hold slack from the
session on the hold views, both from the flat session. A positive difference is
slack that the views show and flat timing does not. The comparison fails (exit 1)
when any net's difference exceeds the tolerance, when a net is timed flat but not
on the views, on a missing file, an unparsed line, or nets that one side has and
another lacks.
"""
import argparse
import statistics
import sys

# The clock pins carry every path of the block when flat, and only the
# interface arcs in a view, so they are left out.
CLOCK_PINS = {"clk", "axi_clk"}


def fail(message):
    print(f"view_arcs: FAIL {message}")
    sys.exit(1)


def read(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            inst, port, pin, direction, setup, hold = fields
            if direction not in ("input", "output"):
                fail(f"{path}:{number}: unparsed direction")

            def value(text):
                if text == "INF":
                    return None
                return float(text)
            try:
                rows[(inst, port)] = (pin, direction, value(setup), value(hold))
            except ValueError:
                fail(f"{path}:{number}: unparsed slack")
    if not rows:
        fail(f"{path} holds no net")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("setup_views")
    parser.add_argument("hold_views")
    parser.add_argument("flat")
    parser.add_argument("corner")
    options = parser.parse_args()
    sides = {"setup": read(options.setup_views), "hold": read(options.hold_views)}
    flat = read(options.flat)
    corner = options.corner
    for check, views in sides.items():
        if set(views) != set(flat):
            fail(f"{corner} {check}: {len(set(views) ^ set(flat))} nets on one side only")

    # The top's driver of a block input has direction output, the top's load of a block output input.
    optimistic = 0
    for check, index in (("setup", 2), ("hold", 3)):
        views = sides[check]
        for direction, side in (("output", "input"), ("input", "output")):
            diffs = []
            for key, row in sorted(views.items()):
                if row[1] != direction or key[1] in CLOCK_PINS:
                    continue
                view_slack, flat_slack = row[index], flat[key][index]
                name = key[0] + "/" + key[1]
                if view_slack is None and flat_slack is None:
                    continue
                if view_slack is None:
                    print(f"view_arcs: {corner} {check} {side} {name}: untimed on the views, "
                          f"flat {flat_slack:.1f} ps")
                    optimistic += 1
                    continue
                if flat_slack is None:
                    print(f"view_arcs: {corner} {check} {side} {name}: timed on the views only "
                          f"({view_slack:.1f} ps)")
                    continue
                diffs.append((view_slack - flat_slack, name, view_slack, flat_slack))
            if not diffs:
                fail(f"{corner} {check} {side}: no net timed on both sides")
            values = [d[0] for d in diffs]
            worst = max(diffs)
            over = [d for d in diffs if d[0] > options.tolerance]
            optimistic += len(over)
            print(f"view_arcs: {corner} {check} {side}: {len(diffs)} nets, views minus flat "
                  f"median {statistics.median(values):+.1f} ps, min {min(values):+.1f}, "
                  f"worst {worst[0]:+.1f} ps at {worst[1]} (views {worst[2]:.1f}, flat {worst[3]:.1f}), "
                  f"{len(over)} over {options.tolerance:g} ps")
            for diff, name, view_slack, flat_slack in sorted(over, reverse=True)[:5]:
                print(f"view_arcs:   optimistic {diff:+.1f} ps at {name} (views {view_slack:.1f}, "
                      f"flat {flat_slack:.1f})")
    if optimistic:
        fail(f"{corner}: {optimistic} nets where the views are optimistic by over {options.tolerance:g} ps")
    print(f"view_arcs: {corner} no net optimistic by over {options.tolerance:g} ps")


if __name__ == "__main__":
    main()
