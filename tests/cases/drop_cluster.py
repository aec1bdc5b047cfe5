"""A layout with one spare cluster taken out, on which the spare check must fail"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF to start from")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--cluster", default=None, help="the cluster's name prefix, such as spare_store0_c01; the first one found if left out")
    arguments = parser.parse_args()

    lines = Path(arguments.source).read_text().splitlines(keepends=True)
    prefix = arguments.cluster
    if prefix is None:
        for line in lines:
            match = re.match(r"\s+- (spare_[a-z0-9]+_c[0-9]+)_", line)
            if match:
                prefix = match.group(1)
                break
    if prefix is None:
        sys.exit("no spare cluster in the layout")

    # Drop the cluster's components, fix the count, and take its pins off the nets
    out = []
    dropped = 0
    section = None
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        if section == "COMPONENTS" and words[:1] == ["-"]:
            skipping = words[1].startswith(prefix + "_")
        if skipping:
            if line.rstrip().endswith(";"):
                dropped += 1
                skipping = False
            continue
        out.append(re.sub(r"\( " + re.escape(prefix) + r"_\S+ \S+ \)", "", line))
    text = "".join(out)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - dropped} ;", text, count=1, flags=re.M)
    Path(arguments.output).write_text(text)
    print(f"dropped {dropped} cells of {prefix}")


if __name__ == "__main__":
    main()
