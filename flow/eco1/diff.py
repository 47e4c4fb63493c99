"""Changed endpoints between two synthesized netlists, and cut copies of both for the proof of the rest."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import FLOP, GATE, MACRO, Netlist, Simulator, read_liberty  # noqa: E402


def cut_netlist(netlist, path, inputs, outputs, buffer_cell):
    """The logic between leaves and endpoints, each leaf and endpoint on a port of its own."""
    with open(path, "w") as out:
        ports = ["\\%s " % p for p in netlist.inputs] + list(inputs.values()) + list(outputs.values())
        ports += ["\\%s " % p for p in netlist.outputs if not p.startswith("scan_out")]
        out.write("module cut (%s);\n" % ", ".join(ports))
        for port in netlist.inputs:
            out.write("  input \\%s ;\n" % port)
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                out.write("  output \\%s ;\n" % port)
        for name in inputs.values():
            out.write("  input %s;\n" % name)
        for name in outputs.values():
            out.write("  output %s;\n" % name)
        nets = set()
        for inst, (cell, pins) in netlist.insts.items():
            nets.update(pins.values())
        for net in sorted(nets - set(netlist.inputs) - set(netlist.outputs)):
            if not net.startswith("1'"):
                out.write("  wire \\%s ;\n" % net)
        count = 0
        for inst, (cell, pins) in netlist.insts.items():
            if FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell):
                continue
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if any(net.startswith("scan_out") for net in pins.values()):
                continue
            connections = ", ".join(".%s(%s)" % (pin, net if net.startswith("1'") else "\\%s " % net)
                                    for pin, net in pins.items())
            out.write("  %s \\%s  (%s);\n" % (cell, inst, connections))
        for key, port in inputs.items():
            net = netlist.leaf_nets.get(key)
            if net is not None:
                out.write("  %s cut_in_%d (.A(%s), .Y(\\%s ));\n" % (buffer_cell, count, port, net))
                count += 1
        for key, port in outputs.items():
            net = netlist.point_nets[key]
            source = net if net.startswith("1'") else "\\%s " % net
            out.write("  %s cut_out_%d (.A(%s), .Y(%s));\n" % (buffer_cell, count, source, port))
            count += 1
        out.write("endmodule\n")


def leaf_nets(netlist):
    found = {}
    for name, (cell, pins) in netlist.insts.items():
        if FLOP.match(cell) or GATE.match(cell) or MACRO.match(cell):
            for pin, net in pins.items():
                if netlist.pin_is_output(cell, pin):
                    found[netlist.leaf_key(net)] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    parser.add_argument("--cache", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", default="", help="points that an earlier proof found unequal")
    parser.add_argument("--proof", default="", help="report of that proof, whose differing ports join --extra")
    args = parser.parse_args()

    # A point that the proof found unequal is changed, whatever the simulation said.
    if args.proof:
        report = json.load(open(args.proof))
        earlier = json.load(open(os.path.join(args.out, "points.json")))
        found = set()
        for reason in report.get("reasons", []):
            if reason.get("code") != "points-left":
                raise SystemExit("proof stopped for another reason: %s" % reason.get("detail"))
            for item in reason.get("objects", []):
                verdict, port = item.split()
                if verdict != "differs":
                    raise SystemExit("proof left %s undecided" % port)
                found.add(earlier["ports"][port])
        if len(found) < report["reasons"][0]["objects_count"]:
            raise SystemExit("proof report lists fewer points than it counts")
        with open(args.extra, "a") as handle:
            handle.write("".join(point + "\n" for point in sorted(found)))

    paths = [line.strip() for line in open(args.libraries) if line.strip() and "fakeram" not in line]
    library = read_liberty(paths, args.cache)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    functions = {}
    old_sim = Simulator(old, functions)
    new_sim = Simulator(new, functions)

    # POINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    old.point_nets = old_points
    new.point_nets = new_points
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    extra = set()
    if args.extra and os.path.exists(args.extra):
        extra = {line.strip() for line in open(args.extra) if line.strip()}
    changed = []
    same = []
    for point in sorted(set(old_points) & set(new_points)):
        old_net, new_net = old_points[point], new_points[point]
        if old_net is None or new_net is None:
            if old_net != new_net:
                changed.append(point)
            continue
        if point in extra or old_sim.value(old_net) != new_sim.value(new_net):
            changed.append(point)
        else:
            same.append(point)

    # CUT NETLISTS
    old.leaf_nets = leaf_nets(old)
    new.leaf_nets = leaf_nets(new)
    keys = sorted(set(old.leaf_nets) | set(new.leaf_nets))
    inputs = {key: "leaf_%d" % i for i, key in enumerate(keys)}
    outputs = {point: "point_%d" % i for i, point in enumerate(same)}
    os.makedirs(args.out, exist_ok=True)
    cut_netlist(old, os.path.join(args.out, "old_cut.v"), inputs, outputs, "BUFx2_ASAP7_75t_L")
    cut_netlist(new, os.path.join(args.out, "new_cut.v"), inputs, outputs, "BUFx2_ASAP7_75t_L")

    result = {"added": added, "removed": removed, "changed": changed, "same": len(same),
              "ports": {port: point for point, port in outputs.items()},
              "leaves": {port: key for key, port in inputs.items()}}
    with open(os.path.join(args.out, "points.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    kinds = {}
    for point in changed:
        kinds[point.split(":")[0]] = kinds.get(point.split(":")[0], 0) + 1
    print("points: %d compared, %d equal by simulation, %d changed %s, %d added, %d removed"
          % (len(same) + len(changed), len(same), len(changed), kinds, len(added), len(removed)))
    for point in changed + ["added " + p for p in added] + ["removed " + p for p in removed]:
        print("  " + point)


if __name__ == "__main__":
    main()
