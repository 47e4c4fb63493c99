#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["L", "R", "SL"]
CHAINS = 16


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        start = re.fullmatch(r"scan_in\[(\d+)\]", words[0])
        end = re.fullmatch(r"scan_out\[(\d+)\]", words[-1])
        if not start or not end or start.group(1) != end.group(1) or len(words) < 3:
            sys.exit(f"scan_shift: cannot parse chain line starting {' '.join(words[:2])}")
        chains[int(start.group(1))] = words[1:-1]
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    return chains


# The kit ships one threshold in its models, so the others are renamed copies.
# Primitives are shared by every file and kept once, and the clock gate comes from our own model.
def write_cells(cell_dir, out):
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    module = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.S | re.M)
    text = []
    primitives = {}
    for name in CELL_FILES:
        source = (Path(cell_dir) / name).read_text()
        for match in primitive.finditer(source):
            primitives.setdefault(match.group(0).split()[1], match.group(0))
        source = primitive.sub("", source)
        for vt in THRESHOLDS:
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source)
            body = module.sub(lambda m: "" if m.group(1) == "ICGx1_ASAP7_75t_R" else m.group(0), body)
            text.append(f"// {name}, threshold {vt}\n{body}")
    Path(out).write_text("\n".join(list(primitives.values()) + text))


def write_table(chains, out):
    lengths = ", ".join(str(len(chains[c])) for c in range(CHAINS))
    Path(out).write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")


# Rewires the scan input of one flop in the middle of a chain to the scan input of the flop before
# it, so the chain loses one stage and its parity.
def break_chain(netlist, chains, chain, out):
    flops = chains[chain]
    victim = flops[len(flops) // 2]
    before = flops[len(flops) // 2 - 1]
    text = Path(netlist).read_text()

    def si_net(instance):
        pattern = re.compile(r"\\" + re.escape(instance) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"scan_shift: instance {instance} not found in {netlist}")
        pin = re.search(r"\.SI\(([^)]*)\)", match.group(1))
        return match, pin

    before_match, before_pin = si_net(before)
    victim_match, victim_pin = si_net(victim)
    start = victim_match.start(1) + victim_pin.start(1)
    end = victim_match.start(1) + victim_pin.end(1)
    Path(out).write_text(text[:start] + before_pin.group(1) + text[end:])
    print(f"scan_shift: chain {chain} broken at {victim}, SI now {before_pin.group(1).strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--models", required=True, help="our macro and clock gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    write_cells(args.cells, out / "cells.v")
    write_table(chains, out / "chains.svh")

    netlist = Path(args.netlist).resolve()
    if args.break_chain is not None:
        netlist = out / "broken.v"
        break_chain(args.netlist, chains, args.break_chain, netlist)

    files = [str((out / "cells.v").resolve())]
    files += sorted(str(model.resolve()) for model in Path(args.models).glob("*.sv"))
    files += [str(netlist), str(Path(args.bench).resolve())]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(files) + "\n")
    for chain in range(CHAINS):
        print(f"scan_shift: chain {chain:2d} {len(chains[chain])} flops")


if __name__ == "__main__":
    main()
