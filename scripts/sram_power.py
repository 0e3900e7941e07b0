import argparse
import csv
import sys

# BUDGETS
# Power of each SRAM instance in the sign-off power run, in watts.
BUDGETS = {
    "fakeram7_256x32": 2.0e-3,
    "fakeram7_64x28": 0.5e-3,
}


def fail(text):
    print(f"SRAM POWER FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold every SRAM instance of a sign-off power run to its budget.")
    parser.add_argument("--instances", required=True, help="the instances.tsv of the sign-off power run")
    parser.add_argument("--expect", type=int, required=True, help="number of SRAM instances in the design")
    args = parser.parse_args()

    try:
        with open(args.instances, newline="") as file:
            rows = list(csv.reader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances} does not start with the expected header")

    found = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 6:
            fail(f"line {number} has {len(row)} fields, not 6")
        if row[1] not in BUDGETS:
            continue
        try:
            total = float(row[5])
        except ValueError:
            fail(f"line {number} has no number in total_w: {row[5]!r}")
        found.append((row[0], row[1], total))

    if len(found) != args.expect:
        fail(f"{len(found)} SRAM instances in the report, {args.expect} expected")

    print(f"{'instance':40} {'cell':16} {'mW':>7} {'budget':>7}")
    over = 0
    for name, cell, total in sorted(found):
        budget = BUDGETS[cell]
        flag = "" if total <= budget else "  OVER"
        over += total > budget
        print(f"{name:40} {cell:16} {total * 1e3:7.3f} {budget * 1e3:7.3f}{flag}")
    if over:
        fail(f"{over} of {len(found)} SRAM instances over budget")
    print(f"SRAM POWER PASS: {len(found)} instances within budget")


if __name__ == "__main__":
    main()
