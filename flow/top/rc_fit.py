#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_fit.py  capacitance per micron by layer, estimate against extraction
# ----------------------------------------------------------------------------
"""Reads the net CSV of rc_compare.tcl and prints, for signal and clock nets
apart, the summed wire capacitance under the global-route estimate and under
extraction, by net length, and a least-squares fit of capacitance per micron
on each routing layer from the nets' guide lengths. A layer's ratio is the
factor by which extraction exceeds the estimate there. Resistance is left
out: the helpers that write the CSV give the estimate's as zero.

With --timing, it also reads the timing file of rc_compare.tcl and prints,
for the endpoints that miss setup or hold under extraction, their slack
under the estimate and the change, and for the pins whose slew passes
--slew-limit under extraction, their slew under the estimate.
"""
import argparse
import sys

import numpy as np

BANDS = ((0, 20), (20, 50), (50, 100), (100, 200), (200, None))


def read(path):
    layers, routing, rows = None, None, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("# stack:"):
                tokens = line.split(":", 1)[1].split()
                layers = [token.split("(")[0] for token in tokens]
                routing = [i for i, token in enumerate(tokens) if token.endswith("(routing)")]
                continue
            fields = line.strip().split(",")
            if layers is None or len(fields) != 6 + len(layers):
                sys.exit(f"rc_fit: {path}:{number}: line not understood")
            grt_cap, rcx_cap = float(fields[3]), float(fields[5])
            lengths = [float(fields[6 + i]) for i in routing]
            rows.append((fields[1].strip(), grt_cap, rcx_cap, lengths))
    if not rows:
        sys.exit(f"rc_fit: {path}: no nets")
    return [layers[i] for i in routing], rows


def read_timing(path):
    ends, slews = {"grt": {}, "rcx": {}}, {"grt": {}, "rcx": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) == 5 and fields[0] == "E" and fields[1] in ends:
                ends[fields[1]][fields[2]] = (float(fields[3]), float(fields[4]))
            elif len(fields) == 4 and fields[0] == "S" and fields[1] in slews:
                slews[fields[1]][fields[2]] = float(fields[3])
            else:
                sys.exit(f"rc_fit: {path}:{number}: line not understood")
    for table in (ends, slews):
        if not table["grt"] or table["grt"].keys() != table["rcx"].keys():
            sys.exit(f"rc_fit: {path}: the two parasitics do not cover the same pins")
    return ends, slews


def timing(path, slew_limit):
    ends, slews = read_timing(path)
    for index, check in enumerate(("setup", "hold")):
        change = np.array([ends["rcx"][pin][index] - ends["grt"][pin][index] for pin in ends["rcx"]
                           if abs(ends["rcx"][pin][index]) < 1e20 and abs(ends["grt"][pin][index]) < 1e20])
        print(f"{check}: {len(change)} timed endpoints, change {change.mean():+.1f} ps on average, "
              f"standard deviation {change.std():.1f} ps")
        missed = [pin for pin, slack in ends["rcx"].items() if slack[index] < 0]
        if not missed:
            print(f"{check}: no endpoint misses under extraction")
            continue
        before = np.array([ends["grt"][pin][index] for pin in missed])
        after = np.array([ends["rcx"][pin][index] for pin in missed])
        print(f"{check}: {len(missed)} endpoints miss under extraction, worst {after.min():.1f} ps; "
              f"under the estimate {before.min():.1f} to {before.max():.1f} ps, "
              f"{(before < 0).sum()} of them missing; change {(after - before).mean():+.1f} ps on average, "
              f"{(after - before).min():+.1f} at worst")
    over = [pin for pin, slew in slews["rcx"].items() if slew > slew_limit]
    if over:
        before = np.array([slews["grt"][pin] for pin in over])
        after = np.array([slews["rcx"][pin] for pin in over])
        print(f"slew: {len(over)} pins over {slew_limit:.0f} ps under extraction, "
              f"{(before > slew_limit).sum()} under the estimate; estimate {before.min():.0f} to "
              f"{before.max():.0f} ps, extracted over estimated x{(after / before).mean():.2f} on average")
    else:
        print(f"slew: no pin over {slew_limit:.0f} ps under extraction")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv")
    parser.add_argument("--timing")
    parser.add_argument("--slew-limit", type=float, default=320.0)
    args = parser.parse_args()
    if args.timing:
        timing(args.timing, args.slew_limit)
    names, rows = read(args.csv)
    for kind in ("signal", "clock"):
        nets = [row for row in rows if row[0] == kind and row[1] > 0 and row[2] > 0]
        if not nets:
            sys.exit(f"rc_fit: no {kind} nets with capacitance")
        length = np.array([row[3] for row in nets])
        grt = np.array([row[1] for row in nets])
        rcx = np.array([row[2] for row in nets])
        total = length.sum(axis=1)
        print(f"{kind}: {len(nets)} nets, {total.sum():.0f} um of guides, "
              f"capacitance {grt.sum() * 1e12:.2f} pF estimated, {rcx.sum() * 1e12:.2f} pF extracted "
              f"(x{rcx.sum() / grt.sum():.3f})")
        for low, high in BANDS:
            mask = (total >= low) & ((total < high) if high else True)
            if mask.any():
                label = f"{low}-{high} um" if high else f"{low} um and more"
                print(f"  {label:>16}: {mask.sum():6d} nets  x{rcx[mask].sum() / grt[mask].sum():.3f}")
        used = [j for j in range(length.shape[1]) if length[:, j].sum() > 0]
        fit_grt = np.linalg.lstsq(length[:, used], grt, rcond=None)[0]
        fit_rcx = np.linalg.lstsq(length[:, used], rcx, rcond=None)[0]
        for k, j in enumerate(used):
            print(f"  {names[j]:>4} {length[:, j].sum():9.0f} um  "
                  f"{fit_grt[k] * 1e15:.4f} fF/um estimated, {fit_rcx[k] * 1e15:.4f} extracted "
                  f"(x{fit_rcx[k] / fit_grt[k]:.3f})")


if __name__ == "__main__":
    main()
