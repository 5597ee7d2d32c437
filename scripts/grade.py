#!/usr/bin/env python3
# ============================================================================
# grade.py : the speed grade's HIGH period and design descriptions
# ============================================================================
"""Speed grades of Yambol-DFI, read from constraints/grade.tcl.

The grade table in constraints/grade.tcl is the one setting of a grade. This
script reads it for the scripts that are not Tcl, and generates a grade's
design descriptions from the ones in use:

    grade.py period 8800                 HIGH period in ps (909)
    grade.py period-ns 8800              the same in ns, as the bench takes it
    grade.py period-ns --bench 8800      the period that the bench's clocks
                                         run at for the grade, in ns (0.908)
    grade.py design 8800 IN OUT          IN with the HIGH clocks at the grade
    grade.py design --bench 8800 IN OUT  the same at the period that the
                                         bench's clocks run at (908 ps)
    grade.py check                       the committed descriptions equal
                                         freshly generated ones

A design description's HIGH clocks are those whose period is the default
grade's HIGH period: dfi_clk_h and phy_clk_h0 to phy_clk_h3 at the top, and
dfi_clk and phy_clk at the partition, whose clock ports are timed at the
HIGH period. Their period and target move to the grade's period; nothing
else changes, and the bench takes the first clock's period as it runs.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADE_TCL = ROOT / "constraints" / "grade.tcl"
DEFAULT_GRADE = "8000"

# Generated descriptions: (grade, source, output, bench period)
GENERATED = [
    ("8800", "design.json", "designs/dfi_gearbox_8800.json", False),
    ("8800", "designs/dfi_subchannel.json", "designs/dfi_subchannel_8800.json", False),
    ("8800", "design.json", "designs/dfi_gearbox_8800_bench.json", True),
    ("8800", "designs/dfi_subchannel.json", "designs/dfi_subchannel_8800_bench.json", True),
]


def grade_table(path=GRADE_TCL):
    """Grade to HIGH period in ps, from the Tcl array of grade.tcl."""
    text = Path(path).read_text()
    match = re.search(r"array\s+set\s+::grade_period_h\s*\{([^}]*)\}", text)
    if not match:
        raise SystemExit(f"FAIL grade: no ::grade_period_h table in {path}")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise SystemExit(f"FAIL grade: the table in {path} is not grade and period pairs")
    table = {}
    for grade, period in zip(words[0::2], words[1::2]):
        if not re.fullmatch(r"\d+", grade) or not re.fullmatch(r"\d+", period):
            raise SystemExit(f"FAIL grade: '{grade} {period}' in {path} does not parse")
        table[grade] = int(period)
    if DEFAULT_GRADE not in table:
        raise SystemExit(f"FAIL grade: no default grade {DEFAULT_GRADE} in {path}")
    return table


def period_ps(grade, table=None):
    table = table or grade_table()
    if grade not in table:
        raise SystemExit(f"FAIL grade: unknown grade {grade} (known: {', '.join(sorted(table))})")
    return table[grade]


def bench_period_ps(grade, table=None):
    """The HIGH period that the bench's clocks run at for GRADE.

    The bench toggles each clock every period / 2 whole ps, so a period of
    an odd number of ps runs one ps short (909 gives 908), while its checker
    counts the period that it was given."""
    return 2 * (period_ps(grade, table) // 2)


def grade_design(source, grade, table=None, bench=False):
    """The design description of SOURCE with its HIGH clocks at GRADE, or
    with BENCH at the period that the bench's clocks run at for GRADE."""
    table = table or grade_table()
    default_ns = period_ps(DEFAULT_GRADE, table) / 1000.0
    grade_ps = bench_period_ps(grade, table) if bench else period_ps(grade, table)
    grade_ns = round(grade_ps / 1000.0, 6)
    design = json.loads(Path(source).read_text())
    changed = 0
    for clock in design["clocks"]:
        if clock["period_ns"] == default_ns:
            clock["period_ns"] = grade_ns
            if clock.get("target_ns") == default_ns:
                clock["target_ns"] = grade_ns
            changed += 1
    if not changed:
        raise SystemExit(f"FAIL grade: {source} has no clock at the HIGH period {default_ns} ns")
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("period", "period-ns"):
        one = sub.add_parser(name)
        one.add_argument("--bench", action="store_true",
                         help="the period that the bench's clocks run at")
        one.add_argument("grade")
    design = sub.add_parser("design")
    design.add_argument("--bench", action="store_true",
                        help="the HIGH clocks at the period the bench's clocks run at")
    design.add_argument("grade")
    design.add_argument("source")
    design.add_argument("output")
    check = sub.add_parser("check")
    check.add_argument("--root", default=str(ROOT))
    args = parser.parse_args()

    if args.command in ("period", "period-ns"):
        period = bench_period_ps(args.grade) if args.bench else period_ps(args.grade)
        print(period if args.command == "period" else f"{period / 1000.0:g}")
    elif args.command == "design":
        Path(args.output).write_text(grade_design(args.source, args.grade, bench=args.bench))
        print(f"wrote {args.output} (generated by scripts/grade.py from {args.source})")
    else:
        root = Path(args.root)
        table = grade_table(root / "constraints" / "grade.tcl")
        failed = 0
        for grade, source, output, bench in GENERATED:
            expected = grade_design(root / source, grade, table, bench)
            path = root / output
            if not path.exists():
                print(f"FAIL grade/{output}: missing (make grade-designs)")
                failed += 1
            elif path.read_text() != expected:
                print(f"FAIL grade/{output}: differs from {source} at DDR5-{grade} (make grade-designs)")
                failed += 1
            else:
                period = bench_period_ps(grade, table) if bench else period_ps(grade, table)
                print(f"PASS grade/{output}: {source} at DDR5-{grade}, "
                      f"HIGH period {period} ps{' (the bench clocks of the grade)' if bench else ''}")
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
