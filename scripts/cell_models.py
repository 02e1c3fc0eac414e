#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Simulation models of the kit's cells from Liberty
# ============================================================================

import argparse
import gzip
import re
import subprocess
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty cell bodies
def cells(text):
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def gate_pin(body, attribute):
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        following = body[match.end():match.end() + 400]
        if re.search(attribute + r"\s*:\s*true", following.split("pin (")[0]):
            return match.group(1)
    return None


# Clock gates are modelled here because read_liberty leaves out statetable
# cells, which is how the kit describes them. The latch is open while the
# clock is low (latch_posedge_precontrol).
def clock_gate_models(paths):
    models = []
    for path in paths:
        for name, body in cells(read_text(path)):
            if not re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", body):
                continue
            clock = gate_pin(body, "clock_gate_clock_pin")
            enable = gate_pin(body, "clock_gate_enable_pin")
            test = gate_pin(body, "clock_gate_test_pin")
            gated = gate_pin(body, "clock_gate_out_pin")
            if None in (clock, enable, test, gated):
                sys.exit(f"cell_models: clock gate {name} lacks a clock, enable, test or output pin")
            models.append(f"""
module {name} ({clock}, {enable}, {test}, {gated});
  input {clock};
  input {enable};
  input {test};
  output {gated};
  reg open;
  always @*
    if (!{clock})
      open = {enable} | {test};
  assign {gated} = {clock} & open;
endmodule
""")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-gates-only", action="store_true")
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Combinational cells and flops
    if not arguments.clock_gates_only:
        commands = [f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty]
        commands.append(f"write_verilog -noattr {arguments.output}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)])
        if result.returncode != 0:
            sys.exit("cell_models: yosys failed")
        mode = "a"
    else:
        mode = "w"

    gates = clock_gate_models(arguments.liberty)
    if not gates:
        sys.exit("cell_models: no clock gate found in the Liberty files")
    with open(arguments.output, mode) as handle:
        handle.write("".join(gates))
    print(f"cell_models: {arguments.output} with {len(gates)} clock gates")


if __name__ == "__main__":
    main()
