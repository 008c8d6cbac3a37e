import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with single-line edits, each checked against the source.")
    parser.add_argument("source", type=Path)
    parser.add_argument("destination", type=Path)
    parser.add_argument("--expect", nargs=2, action="append", default=[], metavar=("LINE", "TEXT"),
                        help="line that must hold TEXT and is left as it is")
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("LINE", "OLD", "NEW"),
                        help="line in which OLD occurs once and is replaced by NEW")
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    errors = []

    def line_at(number):
        if not 1 <= number <= len(lines):
            errors.append(f"{args.source}:{number}: no such line")
            return None
        return lines[number - 1]

    for number, text in args.expect:
        line = line_at(int(number))
        if line is not None and text not in line:
            errors.append(f"{args.source}:{number}: expected '{text}', found '{line.strip()}'")

    edited = set()
    output = list(lines)
    for number, old, new in args.edit:
        line = line_at(int(number))
        if line is None:
            continue
        if line.count(old) != 1:
            errors.append(f"{args.source}:{number}: expected '{old}' once, found '{line.strip()}'")
            continue
        output[int(number) - 1] = line.replace(old, new)
        edited.add(int(number))

    # Only the edited lines may differ, and each of them must.
    changed = {index + 1 for index, (before, after) in enumerate(zip(lines, output)) if before != after}
    if not errors and changed != {int(number) for number, _, _ in args.edit}:
        errors.append(f"{args.source}: changed lines {sorted(changed)}, edits name {sorted(edited)}")

    if errors:
        for error in errors:
            print(f"derive: {error}", file=sys.stderr)
        return 1

    args.destination.parent.mkdir(parents=True, exist_ok=True)
    args.destination.write_text("".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
