#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chain_fault.py : netlist copy with one scan flop broken
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402

KINDS = {
    "skip":   "the flop's SI is moved to its predecessor's SI net, so the chain loses it",
    "enable": "the flop's SE is tied low, so it loads its data input while shifting",
    "clock":  "the flop is clocked from another clock port",
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a level netlist with one scan flop broken.")
    parser.add_argument("level")
    parser.add_argument("chain", type=int)
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("output")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of the level, then of any hardened block in it (default: as scan_shift.py)")
    parser.add_argument("--clock", default="core_clk", help="clock port for the kind clock")
    options = parser.parse_args()

    # Netlists and the chain
    library = scan_shift.Library([scan_shift.liberty_models(), scan_shift.ICG_MODEL]
                                 + sorted((ROOT / "sim").glob("*.sv")))
    modules = {}
    text    = None
    for netlist in options.netlist or [scan_shift.level_netlist(options.level)]:
        found, content = scan_shift.read_netlist(netlist)
        modules.update(found)
        text = content if text is None else text
    tracer = scan_shift.Tracer(modules, library)
    members, _, _, _ = tracer.trace(options.level, f"scan_in[{options.chain}]", f"scan_out[{options.chain}]")

    # Victim in the level itself, halfway along its own part of the chain
    module    = modules[options.level]
    instances = {scan_shift.bare(name): instance for name, instance in module.instances.items()}
    positions = [position for position in range(1, len(members))
                 if members[position] in instances and members[position - 1] in instances]
    if not positions:
        sys.exit(f"chain {options.chain} has no two neighbouring flops in {options.level} itself")
    position = positions[len(positions) // 2]
    victim   = instances[members[position]]

    if options.kind == "skip":
        pin, old, new = "SI", victim.connections["SI"][0], instances[members[position - 1]].connections["SI"][0]
    elif options.kind == "enable":
        pin, old, new = "SE", victim.connections["SE"][0], "1'b0"
    else:
        pin, old, new = "CLK", victim.connections["CLK"][0], options.clock

    # Copy with the one connection changed
    end       = text.index(";", victim.start)
    statement = text[victim.start:end]
    pattern   = re.compile(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)")
    if len(pattern.findall(statement)) != 1:
        sys.exit(f"cannot find pin {pin} of {members[position]}")
    statement = pattern.sub(lambda match: f".{pin}({new} )", statement)
    Path(options.output).write_text(text[:victim.start] + statement + text[end:])
    print(f"{members[position]} (flop {position} of chain {options.chain}): {pin} moved from "
          f"{scan_shift.bare(old)} to {scan_shift.bare(new)}; {KINDS[options.kind]}")


if __name__ == "__main__":
    main()
