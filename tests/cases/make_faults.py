"""Spoiled inputs on which the netlist and reset checks must fail"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def instance(text, name):
    """Span of one instance's connection list, found by its plain name"""
    plain = name.replace("\\", "")
    found = re.search(r"\s\\?" + re.escape(plain) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"no instance {name}")
    return found


def change_gate(arguments):
    """Turn the first two-input AND gate into an OR gate"""
    text = Path(arguments.netlist).read_text()
    found = re.search(r"^(\s*)AND2x2_ASAP7_75t_(L|SL)(\s+)(\S+)", text, re.M)
    if not found:
        sys.exit("no AND2x2 gate in the netlist")
    start, end = found.span(0)
    changed = f"{found.group(1)}OR2x2_ASAP7_75t_{found.group(2)}{found.group(3)}{found.group(4)}"
    Path(arguments.output).write_text(text[:start] + changed + text[end:])
    print(f"gate {found.group(4)} changed from AND2x2 to OR2x2")


def break_chain(arguments):
    """Feed one flop from the scan input of the flop before it"""
    text = Path(arguments.netlist).read_text()
    chain = [line.split(None, 2) for line in Path(arguments.chains).read_text().splitlines()]
    names = [name.strip() for index, position, name in chain if int(index) == arguments.chain]
    if len(names) < 3:
        sys.exit(f"chain {arguments.chain} is too short")
    middle = len(names) // 2
    before = instance(text, names[middle - 1])
    link = re.search(r"\.SI\(([^)]*)\)", before.group(1)).group(1)
    after = instance(text, names[middle])
    body = re.sub(r"\.SI\(([^)]*)\)", lambda match: f".SI({link})", after.group(1))
    Path(arguments.output).write_text(text[:after.start(1)] + body + text[after.end(1):])
    skipped = names[middle - 1].replace("\\", "")
    print(f"chain {arguments.chain} skips flop {middle - 1} of {len(names)}, {skipped}")


def unknown_reset(arguments):
    """Reset reg_ack to an unknown value in a copy of the RTL"""
    target = Path(arguments.output)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(arguments.rtl, target)
    source = target / "register_file.sv"
    text, count = re.subn(r"reg_ack <= 1'b0;", "reg_ack <= 1'bx;", source.read_text(), count=1)
    if count != 1:
        sys.exit(f"no reset of reg_ack in {source}")
    source.write_text(text)
    print(f"reg_ack resets to x in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)

    gate = kinds.add_parser("gate", help=change_gate.__doc__)
    gate.add_argument("netlist")
    gate.add_argument("output")
    gate.set_defaults(run=change_gate)

    chain = kinds.add_parser("chain", help=break_chain.__doc__)
    chain.add_argument("netlist")
    chain.add_argument("chains", help="chain list of the placement")
    chain.add_argument("output")
    chain.add_argument("--chain", type=int, default=0)
    chain.set_defaults(run=break_chain)

    reset = kinds.add_parser("reset", help=unknown_reset.__doc__)
    reset.add_argument("rtl")
    reset.add_argument("output")
    reset.set_defaults(run=unknown_reset)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
