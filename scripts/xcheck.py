#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys


FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL)\b")


# The kit's Verilog models exist for the RVT cells only. Each LVT or SLVT master of the netlist
# gets a module of its own name around the RVT model, which is read where the kit installs it.
def flavour_models(netlists, model_files, path):
    ports = {}
    for model in model_files:
        text = open(model).read()
        for name, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)^endmodule", text, re.M | re.S):
            header = body[:body.index(";")]
            declared = re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M)
            ports[name] = ([word.strip() for word in header.rstrip(")").split(",") if word.strip()], declared)
    used = set()
    for netlist in netlists:
        used.update(FLAVOUR.findall(open(netlist).read()))
    missing = sorted(f"{name}_ASAP7_75t_{flavour}" for name, flavour in used if name not in ports)
    if missing:
        sys.exit(f"FAIL no RVT model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for name, flavour in sorted(used):
            names, declared = ports[name]
            handle.write(f"module {name}_ASAP7_75t_{flavour} ({', '.join(names)});\n")
            for direction, signals in declared:
                handle.write(f"  {direction} {signals};\n")
            connections = ", ".join(f".{port}({port})" for port in names)
            handle.write(f"  {name}_ASAP7_75t_R model ({connections});\nendmodule\n")
    return len(used)


# Every connection to the port's net inside the module goes to a new net that nothing drives.
def cut_port(netlist, module, port, path):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"FAIL no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    body, count = re.subn(rf"(\.\w+\s*\(\s*){re.escape(port)}(\s*\))", r"\1xcheck_cut\2", text[start.end():end])
    if not count:
        sys.exit(f"FAIL nothing in {module} connects to {port}")
    with open(path, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print(f"{count} connections to {port} in {module} cut")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench", default="tests/xcheck/dmu_xcheck_tb.sv")
    parser.add_argument("--model", action="append", default=["tests/xcheck/cells.v", "tests/scan/fakeram_256x64.v"])
    parser.add_argument("--patch", help="applied to a copy of the RTL in the work folder")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlists, read instead of the RTL")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
    parser.add_argument("--sram", default="tb/fakeram_256x64_model.sv")
    parser.add_argument("--top", default="dmu_xcheck_tb", help="the bench's module")
    parser.add_argument("--design", default="dmu_top")
    parser.add_argument("--cut", help="MODULE:PORT, a port whose net is cut in a copy of the first netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    rtl = args.rtl
    if args.patch:
        rtl = os.path.join(args.work, "rtl")
        shutil.rmtree(rtl, ignore_errors=True)
        shutil.copytree(args.rtl, rtl)
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", args.work, "-i", os.path.abspath(args.patch)],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            sys.exit(f"{result.stderr}\nFAIL {args.patch} does not apply to {args.rtl}")

    defines = []
    if args.netlist:
        for path in args.netlist + [args.sram, args.bench]:
            if not os.path.exists(path):
                sys.exit(f"FAIL {path} is missing")
        models = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*_RVT_*.v")))
        if len(models) < 5:
            sys.exit(f"FAIL the kit's cell models are not under {args.cells}")
        netlists = list(args.netlist)
        if args.cut:
            module, port = args.cut.split(":")
            netlists[0] = os.path.join(args.work, "cut_" + os.path.basename(netlists[0]))
            cut_port(args.netlist[0], module, port, netlists[0])
        wrappers = os.path.join(args.work, "flavours.v")
        print(f"{flavour_models(netlists, models, wrappers)} LVT and SLVT masters mapped to the kit's RVT models")
        sources = models + [wrappers] + netlists + [args.sram]
        defines = ["-DXCHECK_NETLIST"]
        rtl = ", ".join(args.netlist)
    else:
        package = os.path.join(rtl, "dmu_pkg.sv")
        sources = [package] + sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if path != package) + args.model
        for path in sources + [args.bench]:
            if not os.path.exists(path):
                sys.exit(f"FAIL {path} is missing")

    # Icarus has no concurrent assertions, so only the ones it supports are kept.
    binary = os.path.join(args.work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", *defines, "-s", args.top, "-o", binary] + sources + [args.bench]
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        sys.exit("FAIL iverilog is not installed")
    # The kit's models give a line for each edge path with ifnone, which Icarus does not time.
    messages = [line for line in build.stderr.splitlines()
                if "constant selects in always_*" not in line and "ifnone with an edge-sensitive path" not in line]
    if messages:
        print("\n".join(messages))
    if build.returncode != 0:
        sys.exit(f"FAIL iverilog returned {build.returncode}")

    try:
        simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL the simulation ran out of its {args.timeout} s")
    output = simulation.stdout + simulation.stderr
    with open(os.path.join(args.work, "xcheck.log"), "w") as handle:
        handle.write(output)
    print(output.strip())
    lines = output.splitlines()
    passed = simulation.returncode == 0 and "XCHECK PASS" in lines and not any(line.startswith("XCHECK FAIL") for line in lines)
    print(f"{'PASS' if passed else 'FAIL'} X check of {args.design} from {rtl}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
