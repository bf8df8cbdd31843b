#!/usr/bin/env python3
# usage: reset_stages.py RTL_FOLDER MACRO_MODELS_FOLDER WORK_FOLDER
import json
import subprocess
import sys
from collections import deque
from pathlib import Path

SYNCHRONIZERS = ["u_core_reset_sync", "u_reg_reset_sync"]
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28", "fakeram7_256x32", "fakeregfile_128x64"]
REGISTER_INPUTS = {"$dff": ["D"], "$aldff": ["D", "AD", "ALOAD"], "$adff": ["D", "ARST"]}


def netlist(rtl, macros, work):
    work.mkdir(parents=True, exist_ok=True)
    sources = sorted(str(path) for path in rtl.glob("*.sv")) + sorted(str(path) for path in macros.glob("*.sv"))
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = (f"read_slang --top mrt {blackboxes} {' '.join(sources)}; hierarchy -top mrt; proc; flatten; "
              f"memory; opt_clean; write_json {work}/reset_stages.json")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "reset_stages.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("FAIL reset_stages: yosys could not read the RTL in " + str(rtl))
    return json.loads((work / "reset_stages.json").read_text())["modules"]["mrt"]


def main():
    rtl, macros, work = (Path(argument) for argument in sys.argv[1:4])
    module = netlist(rtl, macros, work)
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    # loads of every bit
    loads = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((cell_name, port))
    outputs = {bit: name for name, port in module["ports"].items() if port["direction"] == "output"
               for bit in port["bits"]}

    failures = []
    stages = 0
    for synchronizer in SYNCHRONIZERS:
        start_name = f"{synchronizer}.reset_out_n"
        clock_name = f"{synchronizer}.clk"
        if start_name not in module["netnames"] or clock_name not in module["netnames"]:
            sys.exit(f"FAIL reset_stages: {start_name} or {clock_name} is not in the netlist")
        start = module["netnames"][start_name]["bits"][0]
        clock = module["netnames"][clock_name]["bits"][0]

        # forward through logic, stopping at registers, macros and output ports
        # The synchronizer's output falls between edges, so a register that reads it may enter reset one edge
        # before its neighbours. Only the first stage of a reset pipeline on the same clock may read it.
        seen = {start}
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            if bit in outputs:
                failures.append(f"output {outputs[bit]} reads {start_name} between edges")
            for cell_name, port in loads.get(bit, []):
                cell = module["cells"][cell_name]
                kind = cell["type"]
                if kind in REGISTER_INPUTS:
                    register_bits = cell["connections"]["Q"]
                    register = names.get(register_bits[0], cell_name)
                    direct = (kind == "$dff" and port == "D" and bit == start
                              and cell["connections"]["CLK"][0] == clock)
                    if direct:
                        stages += 1
                    else:
                        failures.append(f"register {register} ({port}) reads {start_name} between edges")
                elif kind in MACROS or kind.startswith("$mem"):
                    failures.append(f"{kind} {cell_name} ({port}) reads {start_name} between edges")
                else:
                    for out_port, bits in cell["connections"].items():
                        if cell["port_directions"].get(out_port) == "output":
                            for out_bit in bits:
                                if isinstance(out_bit, int) and out_bit not in seen:
                                    seen.add(out_bit)
                                    queue.append(out_bit)

    for failure in sorted(set(failures)):
        print(f"FAIL reset_stages: {failure}")
    if stages == 0:
        failures.append("no reset stage found")
        print("FAIL reset_stages: no register takes a synchronizer's output as a reset stage")
    if failures:
        print(f"reset_stages: FAIL, {len(set(failures))} loads read a synchronizer's output between edges")
        sys.exit(1)
    print(f"reset_stages: PASS, the synchronizers' outputs reach only the first stages of {stages} reset pipelines")


if __name__ == "__main__":
    main()
