#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from xcheck import cut_port


MASTER = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)
UDP = re.compile(r"^\s*(altos_\w+)\s*\(([^;]*)\);", re.M)

HELPERS = """\
module xcheck_proof_dff (output reg q, input clk, input d);
  always @(posedge clk) q <= d;
endmodule

module xcheck_proof_latch (output reg q, input enable, input d);
  always @* if (enable) q = d;
endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = $anyseq;
endmodule
"""


# The function part of each RVT model is kept as the kit writes it. Its flop and latch
# primitives become plain flops and latches, and the delayed copies of the pins, which the
# timing checks would drive, become the pins themselves.
def cell_library(netlists, cells, path):
    models = {}
    for model in sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v"))):
        for name, header, body in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule",
                                             open(model).read(), re.M | re.S):
            models[name] = (header, body.split("// Timing")[0])
    used = set()
    for netlist in netlists:
        used.update(MASTER.findall(open(netlist).read()))
    missing = sorted(f"{name}_ASAP7_75t_{flavour}" for name, flavour in used if name not in models)
    if missing:
        sys.exit(f"FAIL no RVT model for {', '.join(missing)}")

    with open(path, "w") as handle:
        handle.write(HELPERS)
        for name, flavour in sorted(used):
            header, body = models[name]
            body = re.sub(r"^\s*reg\s+notifier\s*;\s*$", "", body, flags=re.M)
            delayed = sorted(set(re.findall(r"\bdelayed_([A-Za-z0-9]+)\b(?!__)", body)))
            lines = []
            for udp, connections in UDP.findall(body):
                pins = [pin.strip() for pin in connections.split(",")]
                if udp == "altos_dff_err":
                    continue
                if udp == "altos_dff":
                    lines.append(f"  xcheck_proof_dff {pins[0]}_flop (.q({pins[0]}), .clk({pins[2]}), .d({pins[3]}));")
                elif udp == "altos_latch":
                    lines.append(f"  xcheck_proof_latch {pins[0]}_latch (.q({pins[0]}), .enable({pins[2]}), .d({pins[3]}));")
                else:
                    sys.exit(f"FAIL {name}_ASAP7_75t_R uses {udp}, which the proof does not model")
            body = UDP.sub("", body)
            handle.write(f"\nmodule {name}_ASAP7_75t_{flavour} ({header.strip()});\n{body.rstrip()}\n")
            for pin in delayed:
                handle.write(f"  assign delayed_{pin} = {pin};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")
    return len(used)


# Unknown samples of the simulation are settled by the proof. Any other failure of the
# simulation stands, and so does a failed proof.
UNKNOWN = [re.compile(pattern) for pattern in (
    r"^XCHECK FAIL [0-9.]+ ns, after reset: \w+ = [01xz]*[xz][01xz]*$",
    r"^XCHECK FAIL tile_up is [xz] at the end, not 1$",
    r"^XCHECK FAIL \d+ unknown control outputs$")]


def judge(path, design, proved):
    if not os.path.exists(path):
        print(f"FAIL X check of {design}: no simulation log {path}")
        return False
    lines = open(path).read().splitlines()
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    others = [line for line in failures if not any(pattern.match(line) for pattern in UNKNOWN)]
    completed = any(re.match(r"^XCHECK \d+ core cycles checked after reset$", line) for line in lines)
    simulated = "XCHECK PASS" in lines and not failures
    if not completed or others:
        print(f"FAIL X check of {design}: the simulation failed other than by unknown outputs")
        return False
    if not proved:
        print(f"FAIL X check of {design}: the proof failed")
        return False
    if simulated:
        print(f"PASS X check of {design}: simulation and proof")
    else:
        print(f"PASS X check of {design}: the simulation's unknown outputs are settled by the proof")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--harness", default="tests/xcheck/dmu_tile_xcheck_proof.sv")
    parser.add_argument("--top", default="dmu_tile_xcheck_proof")
    parser.add_argument("--design", default="dmu_tile")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--reset-cycles", type=int, default=20)
    parser.add_argument("--watch-cycles", type=int, default=100)
    parser.add_argument("--cut", help="MODULE:PORT, a port whose net is cut in a copy of the netlist")
    parser.add_argument("--engine", default="abc bmc3")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--simulation", help="log of the X check's simulation of the same netlist, judged with the proof")
    args = parser.parse_args()

    for path in (args.netlist, args.harness):
        if not os.path.exists(path):
            sys.exit(f"FAIL {path} is missing")
    if len(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*_RVT_*.v"))) < 5:
        sys.exit(f"FAIL the kit's cell models are not under {args.cells}")
    if not shutil.which("sby"):
        sys.exit("FAIL sby is not installed")
    os.makedirs(args.work, exist_ok=True)

    netlist = os.path.abspath(args.netlist)
    if args.cut:
        module, port = args.cut.split(":")
        netlist = os.path.join(os.path.abspath(args.work), "cut_" + os.path.basename(args.netlist))
        cut_port(args.netlist, module, port, netlist)
    library = os.path.join(os.path.abspath(args.work), "proof_cells.v")
    print(f"{cell_library([netlist], args.cells, library)} masters read from the kit's RVT models")

    # Two steps make one core_clk cycle. The bench samples at the falling edges after the
    # release of reset, the last one a step before its final rising edge.
    depth = 2 * (args.reset_cycles + args.watch_cycles)
    task = os.path.join(os.path.abspath(args.work), "proof.sby")
    with open(task, "w") as handle:
        handle.write(f"""[options]
mode bmc
depth {depth}
multiclock on
vcd off

[engines]
{args.engine}

[script]
read_verilog {os.path.basename(library)}
read_verilog {os.path.basename(netlist)}
read_verilog -sv -formal {os.path.basename(args.harness)}
chparam -set RESET_CYCLES {args.reset_cycles} -set WATCH_CYCLES {args.watch_cycles} {args.top}
prep -top {args.top}
flatten
setundef -undriven -anyseq
setundef -anyseq
opt_clean

[files]
{library}
{netlist}
{os.path.abspath(args.harness)}
""")

    # A proof that is not decided within its time fails.
    folder = os.path.join(os.path.abspath(args.work), "proof")
    command = ["sby", "-f", "-d", folder, task]
    run = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = run.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGTERM)
        run.communicate()
        sys.exit(f"FAIL the proof of {args.design} was not decided in {args.timeout} s")
    with open(os.path.join(args.work, "proof.log"), "w") as handle:
        handle.write(output)
    print("\n".join(line for line in output.splitlines() if "summary:" in line or "ERROR" in line))

    # The engine names the first output that fails, in the order of the model's map.
    engine_log = os.path.join(folder, "engine_0", "logfile.txt")
    engine = open(engine_log).read() if os.path.exists(engine_log) else ""
    status = re.search(r"DONE \((\w+), rc=(\d+)\)", output)
    passed = (run.returncode == 0 and status is not None and status.group(1) == "PASS"
              and f"No output asserted in {depth} frames" in engine)
    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", engine)
    if failed:
        asserts = json.load(open(os.path.join(folder, "model", "design_aiger.ywa")))["asserts"]
        name = asserts[int(failed.group(1))][-1].lstrip("\\")
        step = int(failed.group(2))
        print(f"FAIL {name} at step {step}, sample {step // 2 - args.reset_cycles + 1} after reset")
    elif not passed:
        print(f"FAIL the proof was not decided in {depth} steps")
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} proof that the control outputs of {args.design} do not depend on its unreset state, "
          f"{args.watch_cycles} cycles after {args.reset_cycles} of reset, from {args.netlist}"
          + (f" with {args.cut} cut" if args.cut else ""))
    if args.simulation:
        passed = judge(args.simulation, args.design, passed)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
