"""A layout with a share of its cells moved, on which the placement share check must fail"""

import argparse
import re
import sys
from pathlib import Path

FILL = ("FILLER", "DECAP")
FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF to start from")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--every", type=int, default=16, help="move every this many placed cells")
    parser.add_argument("--step", type=int, default=216, help="distance moved in x, in DEF units")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"no COMPONENTS section in {arguments.source}")
    place = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)", re.M)

    # Move every few placed cells, and turn every tenth of those over in place
    count = 0
    moved = 0
    flipped = 0

    def change(match):
        nonlocal count, moved, flipped
        if match.group(3).startswith(FILL):
            return match.group(0)
        count += 1
        if count % arguments.every:
            return match.group(0)
        x = int(match.group(4))
        orientation = match.group(7)
        if (count // arguments.every) % 10 == 0 and orientation in FLIPPED:
            flipped += 1
            orientation = FLIPPED[orientation]
        else:
            moved += 1
            x += arguments.step
        return f"{match.group(1)}{x} {match.group(5)}{match.group(6)}{orientation}"

    body = place.sub(change, section.group(1))
    Path(arguments.output).write_text(text[:section.start(1)] + body + text[section.end(1):])
    print(f"moved {moved} and turned over {flipped} of {count} placed cells in {arguments.output}")


if __name__ == "__main__":
    main()
