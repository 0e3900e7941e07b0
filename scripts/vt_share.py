import argparse
import re
import sys

# Cell instances of the kit's standard cells, by threshold flavour
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.M)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    print(f"VT SHARE FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells across the final netlists of every level.")
    parser.add_argument("netlists", nargs="+", help="PATH or PATH:COPIES, where COPIES counts a hardened block's instances")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    for entry in args.netlists:
        path, _, copies = entry.partition(":")
        copies = int(copies) if copies else 1
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = CELL.findall(text)
        if not found:
            fail(f"no standard cell in {path}")
        local = {name: 0 for name in FLAVOURS.values()}
        for _, flavour in found:
            local[FLAVOURS[flavour]] += 1
        for name, number in local.items():
            counts[name] += number * copies
        print(f"{path} x{copies}: " + ", ".join(f"{name} {number}" for name, number in local.items()))

    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    print(f"all levels: {total} cells, " + ", ".join(f"{name} {number}" for name, number in counts.items()))
    if share > args.limit:
        fail(f"SLVT {share:.1f}% of cells, over {args.limit:g}%")
    print(f"VT SHARE PASS: SLVT {share:.1f}% of cells (at most {args.limit:g}%)")


if __name__ == "__main__":
    main()
