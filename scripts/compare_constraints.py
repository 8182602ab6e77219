import argparse
import sys
from collections import Counter
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read(run, mode, corner):
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"compare_constraints: {path} is missing")
    constraints = Counter()
    references = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sdc":
            # a port budget's reference pin follows each layout's mean clock arrival, which is listed apart
            if "-reference_pin" in fields:
                at = fields.index("-reference_pin")
                fields[at + 1] = "pins:(mean arrival)"
            constraints["\t".join(fields[1:])] += 1
        elif fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]))
    if not constraints or not references:
        sys.exit(f"compare_constraints: {path} holds no resolved constraints or no reference pins")
    return constraints, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="sign-off output folder, such as the hierarchical top's")
    parser.add_argument("second", help="sign-off output folder, such as the flat layout's")
    args = parser.parse_args()

    differences = 0
    for mode in MODES:
        for corner in CORNERS:
            first, first_references = read(args.first, mode, corner)
            second, second_references = read(args.second, mode, corner)
            only_first = first - second
            only_second = second - first
            differences += sum(only_first.values()) + sum(only_second.values())
            print(f"{mode} {corner}: {sum(first.values())} and {sum(second.values())} resolved constraints, "
                  f"{sum(only_first.values())} only in the first, {sum(only_second.values())} only in the second")
            for line in list(only_first)[:5]:
                print(f"  only in the first:  {line}")
            for line in list(only_second)[:5]:
                print(f"  only in the second: {line}")
            for clock in sorted(set(first_references) | set(second_references)):
                pin_first, arrival_first = first_references.get(clock, ("none", float("nan")))
                pin_second, arrival_second = second_references.get(clock, ("none", float("nan")))
                print(f"  {clock}: mean arrival {arrival_first * 1000:.1f} ps at {pin_first}, "
                      f"{arrival_second * 1000:.1f} ps at {pin_second}, "
                      f"{(arrival_second - arrival_first) * 1000:+.1f} ps")
    if differences:
        print(f"FAIL: {differences} resolved constraints differ")
        sys.exit(1)
    print("PASS: every resolved constraint matches the same objects in both runs")


if __name__ == "__main__":
    main()
