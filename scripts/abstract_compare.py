#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_compare.py
# Hand-off views against the flat design, as a table
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Figures that each kind of session must give, each with a setup and a hold value
SECTIONS = {
    "flat":     ["as_read", "worst", "top_registers", "into", "out_of", "exchange", "handoff_sdc"],
    "abstract": ["as_read", "worst", "top_registers", "into", "out_of", "exchange"],
    "top_view": ["worst"],
}
COMPARED = {
    "abstract": ["top_registers", "into", "out_of", "exchange"],
    "top_view": [],
}
CHECKS = ("setup", "hold")


class FigureError(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' cannot be read as a slack")


def read_figures(path, kind, mode, corner):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    figures = {}
    references = {}
    header = {}
    for count, line in enumerate(open(path), 1):
        fields = line.split()
        where = f"{path}:{count}"
        if not fields:
            continue
        if fields[0] in ("kind", "mode", "corner") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] in ("reference", "handoff_reference") and len(fields) == 5:
            references[(fields[0], fields[1])] = (number(fields[2], where), number(fields[3], where), fields[4])
        elif len(fields) == 3 and fields[1] in CHECKS:
            figures[(fields[0], fields[1])] = number(fields[2], where)
        else:
            raise FigureError(f"{where}: line '{line.strip()}' cannot be read")
    expected = {"kind": kind, "mode": mode, "corner": corner}
    if header != expected:
        raise FigureError(f"{path}: header {header} is not {expected}")
    for section in SECTIONS[kind]:
        for check in CHECKS:
            if (section, check) not in figures:
                raise FigureError(f"{path}: section '{section} {check}' is missing")
    kinds = {"flat": ("reference", "handoff_reference"), "abstract": ("reference",), "top_view": ()}[kind]
    for section in kinds:
        for clock in ("clk", "ring_clk"):
            if (section, clock) not in references:
                raise FigureError(f"{path}: section '{section} {clock}' is missing")
    if not any(name.startswith("port:") for name, _ in figures):
        raise FigureError(f"{path}: no port section")
    return figures, references


def verdict(view, flat, tolerance):
    """Difference of the view's slack from the flat one, and whether it lies beyond the tolerance."""
    if view is None and flat is None:
        return "", "both untimed", False
    if view is None:
        return "", "missing in view", True
    if flat is None:
        return "", "only in view", False
    difference = view - flat
    if difference > tolerance:
        return f"{difference:+.1f}", "optimistic", True
    if difference < -tolerance:
        return f"{difference:+.1f}", "pessimistic", False
    return f"{difference:+.1f}", "agrees", False


def show(value):
    return "none" if value is None else f"{value:.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def flat_summary(directory, mode, corner, check):
    """Worst slack of the sign-off flat timing's summary for one mode, corner and check."""
    path = os.path.join(directory, f"{mode}_{corner}.summary")
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    for line in open(path):
        fields = line.split()
        if fields[:3] == [mode, corner, check] and len(fields) > 4 and fields[3] == "wns":
            return number(fields[4], path)
    raise FigureError(f"{path}: no {check} line of {mode} at {corner}")


def main():
    parser = argparse.ArgumentParser(description="Compares the timing of the hand-off views with the flat design")
    parser.add_argument("--figures", required=True, help="folder of the KIND_MODE_CORNER.figures files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps of optimism taken as agreement")
    parser.add_argument("--sdc-tolerance", type=float, default=1.0,
                        help="ps of optimism of the hand-off constraints taken as agreement")
    parser.add_argument("--flat-summaries", help="folder of the flat timing summaries, which must agree")
    parser.add_argument("--flat-summary-corners", nargs="+", default=[],
                        help="corners of the flat timing summaries; the other corners have none to agree with")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.flat_summaries) != bool(args.flat_summary_corners):
        parser.error("--flat-summaries and --flat-summary-corners go together")
    stray = [corner for corner in args.flat_summary_corners if corner not in args.corners]
    if stray:
        parser.error(f"flat summary corners {', '.join(stray)} are not among the compared corners")

    summary_rows = []
    detail_rows = []
    reference_rows = []
    constraint_rows = []
    misses = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                data = {kind: read_figures(os.path.join(args.figures, f"{kind}_{mode}_{corner}.figures"),
                                           kind, mode, corner)
                        for kind in ("flat", "abstract", "top_view")}
                flat, flat_references = data["flat"]

                # The flat session must reproduce the sign-off flat timing of the same layouts
                if corner in args.flat_summary_corners:
                    for check in (("setup", "hold") if corner == "SS" else ("hold",)):
                        signed = flat_summary(args.flat_summaries, mode, corner, check)
                        if signed is None or flat[("as_read", check)] is None or \
                                abs(signed - flat[("as_read", check)]) > 0.1:
                            raise FigureError(f"flat {mode} {corner} {check}: {show(flat[('as_read', check)])} ps "
                                              f"here against {show(signed)} ps in the flat timing summary")

                abstract_references = data["abstract"][1]
                for clock in ("clk", "ring_clk"):
                    early, late, pin = flat_references[("reference", clock)]
                    own_early, own_late, own_pin = abstract_references[("reference", clock)]
                    handoff_early, handoff_late, handoff_pin = flat_references[("handoff_reference", clock)]
                    reference_rows.append((mode, corner, clock, f"{late:.1f}", f"{own_late:.1f}",
                                           f"{own_late - late:+.1f}", f"{handoff_late:.1f}",
                                           f"{handoff_late - late:+.1f}"))

                ports = sorted({name for name, _ in flat if name.startswith("port:")})

                # The hand-off constraints against the constraints as sign-off reads them, both
                # on the flat design
                missing = [prefix + name for name in ports for prefix in ("as_read_", "handoff_")
                           if (prefix + name, "setup") not in flat]
                if missing:
                    raise FigureError(f"flat_{mode}_{corner}: port sections missing: {', '.join(missing[:5])}")
                largest = {check: 0.0 for check in CHECKS}
                beyond = {check: 0 for check in CHECKS}
                for name in ["as_read"] + ports:
                    read = "as_read" if name == "as_read" else "as_read_" + name
                    own = "handoff_sdc" if name == "as_read" else "handoff_" + name
                    for check in CHECKS:
                        signed, handed = flat[(read, check)], flat[(own, check)]
                        difference, judgement, miss = verdict(handed, signed, args.sdc_tolerance)
                        label = "worst" if name == "as_read" else name.replace("port:", "port ")
                        detail_rows.append((mode, corner, "handoff_sdc", label, check, show(signed), show(handed),
                                            difference, judgement))
                        if miss:
                            beyond[check] += 1
                            misses.append(f"hand-off constraints {mode} {corner} {label} {check}: {judgement} "
                                          f"({show(handed)} against {show(signed)} ps)")
                        if difference:
                            largest[check] = max(largest[check], abs(float(difference)))
                for check in CHECKS:
                    constraint_rows.append((mode, corner, check, show(flat[("as_read", check)]),
                                            show(flat[("handoff_sdc", check)]), f"{largest[check]:.1f}",
                                            beyond[check]))
                for kind in ("abstract", "top_view"):
                    figures = data[kind][0]
                    missing = [name for name in ports if (name, "setup") not in figures]
                    if missing:
                        raise FigureError(f"{kind}_{mode}_{corner}: port sections missing: {', '.join(missing[:5])}")
                    worst = {check: 0.0 for check in CHECKS}
                    beyond = {check: 0 for check in CHECKS}
                    for name in COMPARED[kind] + ports:
                        for check in CHECKS:
                            view_value, flat_value = figures[(name, check)], flat[(name, check)]
                            difference, judgement, miss = verdict(view_value, flat_value, args.tolerance)
                            detail_rows.append((mode, corner, kind, name.replace("port:", "port "), check,
                                                show(flat_value), show(view_value), difference, judgement))
                            if miss:
                                beyond[check] += 1
                                misses.append(f"{kind} {mode} {corner} {name} {check}: {judgement} "
                                              f"({show(view_value)} against {show(flat_value)} ps)")
                            if difference:
                                worst[check] = max(worst[check], float(difference))
                    for check in CHECKS:
                        summary_rows.append((mode, corner, kind, check,
                                             show(flat[("worst", check)]), show(figures[("worst", check)]),
                                             f"{worst[check]:+.1f}", beyond[check]))
    except FigureError as error:
        print(f"abstract compare: {error}")
        sys.exit(1)

    unchecked = [corner for corner in args.corners if corner not in args.flat_summary_corners]
    lines = ["Accuracy of the hand-off views", "=" * 30, "",
             "Slacks in ps, the flat design against the top timed with the partition's views (abstract)",
             "and against the top's own view in a shell (top view). A positive difference is slack that",
             f"the view shows and the flat design does not; more than {args.tolerance:.1f} ps of it is optimistic.", ""]
    if args.flat_summary_corners:
        lines += [f"The flat sessions agree to 0.1 ps with the flat timing summaries at "
                  f"{', '.join(args.flat_summary_corners)}, which give setup at SS and hold at every corner.", ""]
    if unchecked:
        lines += [f"The flat sessions at {', '.join(unchecked)} have no flat timing summary to agree with.", ""]
    lines += ["Worst slack and largest optimism of each session:", ""]
    lines += rst_table(("Mode", "Corner", "View", "Check", "Flat worst", "View worst", "Largest difference",
                        "Optimistic"), summary_rows)
    lines += ["", "Late arrival at the register that the port delays count from, as each session reads the",
              "constraints, and at the register that the hand-off constraints name, in the flat design:", ""]
    lines += rst_table(("Mode", "Corner", "Clock", "Flat", "Abstract", "Difference", "Hand-off SDC",
                        "Difference"), reference_rows)
    lines += ["", "The flat design timed with the hand-off constraints against the constraints as sign-off",
              f"reads them. More than {args.sdc_tolerance:.1f} ps of optimism at any port fails:", ""]
    lines += rst_table(("Mode", "Corner", "Check", "Sign-off worst", "Hand-off worst", "Largest port difference",
                        "Optimistic"), constraint_rows)
    lines += ["", "Every compared figure:", ""]
    lines += rst_table(("Mode", "Corner", "View", "Figure", "Check", "Flat", "View", "Difference", "Verdict"),
                       detail_rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"abstract compare: {len(detail_rows)} figures compared, table in {args.out}")
    if args.flat_summary_corners:
        print(f"abstract compare: flat sessions at {' '.join(args.flat_summary_corners)} agree with the flat "
              f"timing summaries in {args.flat_summaries}")
    if unchecked:
        print(f"abstract compare: flat sessions at {' '.join(unchecked)} have no flat timing summary to agree with")
    if misses:
        for miss in misses:
            print(f"OPTIMISTIC  {miss}")
        print(f"abstract compare: {len(misses)} figures are optimistic beyond their tolerance")
        sys.exit(1)
    print("abstract compare: no view and no hand-off constraint is optimistic against the flat design")


if __name__ == "__main__":
    main()
