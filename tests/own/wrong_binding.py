# Binding list with one row altered

import argparse
import csv
import re
import sys

# Spare kinds with two cells in a group, whose sibling can stand in for a wrong row
PAIRED = ("sdfh", "inv", "nand2", "nor2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=("spare", "revision"), required=True)
    parser.add_argument("binding")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.binding) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    header, body = rows[0], rows[1:]
    column = {name: index for index, name in enumerate(header)}
    bound = {row[column["instance"]] for row in body}
    expected = None

    # Name a different spare: the free sibling in the same group, or else a wrong net on the first pin
    if args.kind == "spare":
        spares = [row for row in body if row[column["kind"]] == "spare"]
        for row in spares:
            found = re.match(r"^(spare_\d+_([a-z0-9]+)_)([01])$", row[column["instance"]])
            if found and found.group(2) in PAIRED:
                sibling = found.group(1) + str(1 - int(found.group(3)))
                if sibling not in bound:
                    print(f"wrong-binding: {row[column['instance']]} replaced by {sibling}")
                    row[column["instance"]] = sibling
                    pin = row[column["connections"]].split()[0].split("=")[0]
                    expected = f"spare-cells: FAIL: {sibling}/{pin} is on "
                    break
        if expected is None and spares:
            row = spares[0]
            pairs = row[column["connections"]].split()
            pin, net = pairs[0].split("=", 1)
            other = next((pair.split("=", 1)[1] for pair in pairs[1:] if pair.split("=", 1)[1] != net), None)
            if other is None:
                print("wrong-binding: FAIL: the first spare row has one net only")
                sys.exit(1)
            pairs[0] = f"{pin}={other}"
            row[column["connections"]] = " ".join(pairs)
            print(f"wrong-binding: {row[column['instance']]}/{pin} given {other} in place of {net}")
            expected = f"spare-cells: FAIL: {row[column['instance']]}/{pin} is on {net}, the binding gives {other}"

    # Move the neighbouring bit in place of the bound one
    if args.kind == "revision":
        for row in body:
            if row[column["kind"]] != "revision":
                continue
            bit = int(re.match(r"^revision_bit_(\d+)$", row[column["gate"]]).group(1)) - 8
            wrong = bit ^ 1
            row[column["gate"]] = f"revision_bit_{wrong + 8}"
            row[column["instance"]] = f"revision_opposite_{wrong}"
            print(f"wrong-binding: revision row moved from bit {bit} to bit {wrong}")
            expected = f"revision-check: FAIL: bit {wrong}: revision_opposite_{wrong}"
            break

    if expected is None:
        print(f"wrong-binding: FAIL: {args.binding} has no {args.kind} row to alter")
        sys.exit(1)

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Wrong binding list for a failing run, written by tests/own/wrong_binding.py from {args.binding}\n")
        csv.writer(handle, lineterminator="\n").writerows([header] + body)
    with open(args.out + ".expect", "w") as handle:
        handle.write(expected + "\n")
    print(f"wrong-binding: wrote {args.out}, the check must print: {expected}")


main()
