#!/usr/bin/env python3
# Probed copy of the four-state testbench

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the four-state testbench with probes")
    parser.add_argument('source')
    parser.add_argument('copy')
    parser.add_argument('--dump', help="value change file to write")
    parser.add_argument('--scope', action='append', default=[], help="instance under dut dumped whole")
    parser.add_argument('--netlist', help="top netlist whose SRAMs get a start value")
    parser.add_argument('--sram-start', help="random:SEED, 0 or 1")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    end = text.rfind('endmodule')
    if end < 0 or 'out_tvalid === 1\'b1' not in text:
        sys.exit(f"probe: {args.source} is not the four-state testbench")
    probes = []

    # Log every result with its data
    probes += [
        "  int probe_results = 0;",
        "",
        "  always @(negedge clk) begin",
        "    if (checking && out_tvalid === 1'b1) begin",
        "      $display(\"fourstate: result %0d data %h at %0t\", probe_results, out_tdata, $realtime);",
        "      probe_results++;",
        "    end",
        "  end",
        "",
    ]

    # Dump the top level and the named instances
    if args.dump:
        probes += ["  initial begin", f"    $dumpfile(\"{args.dump}\");", "    $dumpvars(1, fourstate_tb.dut);"]
        probes += [f"    $dumpvars(0, fourstate_tb.dut.{scope});" for scope in args.scope]
        probes += ["  end", ""]

    # Give every SRAM word a start value, as a real SRAM has after power-up
    if args.sram_start:
        if not args.netlist:
            sys.exit("probe: --sram-start needs --netlist")
        netlist = Path(args.netlist).read_text()
        srams = re.findall(r"^\s*RM_IHPSG13_1P_\w+\s+(\\\S+|\w+)\s*\(", netlist, re.M)
        if not srams:
            sys.exit(f"probe: no SRAM instance in {args.netlist}")
        match = re.fullmatch(r"random:(\d+)|([01])", args.sram_start)
        if not match:
            sys.exit(f"probe: --sram-start {args.sram_start} is not random:SEED, 0 or 1")
        value = "{$urandom, $urandom}" if match.group(1) else ("'1" if match.group(2) == '1' else "'0")
        probes += ["  initial begin"]
        if match.group(1):
            probes += [f"    void'($urandom({match.group(1)}));"]
        for name in srams:
            memory = f"dut.{name} .i_SRAM_1P_behavioral_bm_bist.memory"
            probes += [f"    foreach ({memory}[word]) {memory}[word] = {value};"]
        probes += [f"    $display(\"fourstate: {len(srams)} SRAMs start from {args.sram_start}\");", "  end", ""]

    Path(args.copy).write_text(text[:end] + "\n".join(probes) + "\nendmodule\n")
    print(f"probe: {args.copy} written")


if __name__ == '__main__':
    main()
