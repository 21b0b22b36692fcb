#!/usr/bin/env python3
# SRAM accesses and pin toggles against the schedule and the Liberty

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_data import fail, need, read_figures, read_instances, say

SRAMS = 14
ROW_BUFFERS = 4

# Row-buffer words per slot: three 96-bit chunks make 1.5 words of 192 bits
WORDS_PER_SLOT = 1.5
WORD_TOLERANCE = 0.01

MACROS = {32: "RM_IHPSG13_1P_1024x32_c2_bm_bist", 64: "RM_IHPSG13_1P_1024x64_c2_bm_bist"}

PROBE = re.compile(r"^(SRAMPROBE|RBPROBE|ROWPROBE) (\S+) (.*)$")


def read_probes(path):
    need(path)
    probes = defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            if not line.startswith(("SRAMPROBE", "RBPROBE", "ROWPROBE")):
                continue
            match = PROBE.match(line.strip())
            if not match:
                fail(f"cannot parse probe line '{line.strip()}'")
            values = {}
            for field in match.group(3).split():
                key, _, value = field.partition("=")
                try:
                    values[key] = float(value)
                except ValueError:
                    fail(f"cannot parse '{field}' in '{line.strip()}'")
            name = match.group(2).replace("hussar_mgm_tb.dut.", "")
            name = re.sub(r"\.u_(pin|row_buffer|first_row)_probe$", "", name)
            probes[match.group(1)][name] = values
    if len(probes["SRAMPROBE"]) != SRAMS or len(probes["RBPROBE"]) != ROW_BUFFERS or len(probes["ROWPROBE"]) != 1:
        fail(f"expected {SRAMS} SRAM, {ROW_BUFFERS} row-buffer and 1 row probes in {path}, found "
             f"{len(probes['SRAMPROBE'])}, {len(probes['RBPROBE'])} and {len(probes['ROWPROBE'])}")
    say(f"{sum(len(group) for group in probes.values())} probe lines from {path}")
    return probes


def group_text(text, opening):
    start = text.find(opening)
    if start < 0:
        fail(f"no '{opening}' in the Liberty")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail(f"unbalanced group '{opening}' in the Liberty")


POWER_GROUP = re.compile(r'internal_power\s*\(\s*\)\s*\{\s*(?:when\s*:\s*"([^"]*)"\s*;)?\s*'
                         r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)\s*;\s*\}\s*'
                         r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)\s*;\s*\}')


def pin_energies(text, opening):
    energies = {}
    for when, rise, fall in POWER_GROUP.findall(group_text(text, opening)):
        energies[re.sub(r"\s+", "", when)] = (float(rise) * 1e-12, float(fall) * 1e-12)
    if not energies:
        fail(f"no internal power under '{opening}'")
    return energies


def read_liberty(path, bits):
    need(path)
    with open(path) as stream:
        text = stream.read()
    if "1e-12 * J/toggle" not in text:
        fail(f"{path}: internal power is not given in pJ per toggle")
    clock = pin_energies(text, "pin(A_CLK)")
    address = pin_energies(text, "pin(A_ADDR[9:0])")
    data = pin_energies(text, f"pin(A_DIN[{bits - 1}:0])")
    try:
        energies = {"read": clock["A_MEN&!A_WEN&A_REN"][0], "write": clock["A_MEN&A_WEN&!A_REN"][0],
                    "address_on": sum(address["A_MEN"]) / 2, "address_off": sum(address["!A_MEN"]) / 2,
                    "data_on": sum(data["A_MEN"]) / 2, "data_off": sum(data["!A_MEN"]) / 2,
                    "clock_idle": clock["!A_MEN&!A_WEN&!A_REN"][0]}
    except KeyError as error:
        fail(f"{path}: no internal power for state {error}")
    say(f"{os.path.basename(path)}: read {1e12 * energies['read']:.1f} pJ, write {1e12 * energies['write']:.1f} pJ, "
        f"address toggle {1e12 * energies['address_on']:.4f} pJ enabled and {1e12 * energies['address_off']:.4f} pJ "
        f"not, write-data toggle {1e12 * energies['data_on']:.4f} pJ enabled and {1e12 * energies['data_off']:.4f} pJ not, "
        f"clock edge with the macro off {1e12 * energies['clock_idle']:.3f} pJ")
    return energies


def main():
    parser = argparse.ArgumentParser(description="Check the SRAM accesses of the workload and price its pin toggles.")
    parser.add_argument("--log", required=True, help="log of tests/power/sram_pins.sh")
    parser.add_argument("--run", required=True, help="sign-off power run of the top, for the window and the macros")
    arguments = parser.parse_args()

    probes = read_probes(arguments.log)
    figures = read_figures(os.path.join(arguments.run, "report.json"))
    window = figures.get("workload_ns")
    if not window:
        fail("report.json has no workload_ns")
    window *= 1e-9
    rows = {row["instance"]: row for row in read_instances(os.path.join(arguments.run, "power", "instances.tsv"))}
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    liberty = {bits: read_liberty(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                                               f"{macro}_typ_1p20V_25C.lib"), bits)
               for bits, macro in MACROS.items()}
    failures = []

    # Check the row buffers against the schedule
    row = next(iter(probes["ROWPROBE"].values()))
    print(f"\nrow buffers ({int(row['slots'])} compute slots, {int(row['first_row_slots'])} in first rows)")
    print(f"{'row buffer':<14}{'slots':>7}{'reads':>7}{'writes':>7}{'reads/slot':>11}{'writes/slot':>12}"
          f"{'never used':>11}{'first-row':>10}{'spill loads':>12}{'direct':>8}")
    for name, values in sorted(probes["RBPROBE"].items()):
        slots = values["slots"]
        srams = [probe for sram, probe in probes["SRAMPROBE"].items() if sram.startswith(name + ".")]
        if len(srams) != 3:
            fail(f"{name} has {len(srams)} SRAM probes, not 3")
        reads = {probe["reads"] for probe in srams}
        writes = {probe["writes"] for probe in srams}
        if max(reads) - min(reads) > 1 or max(writes) - min(writes) > 1:
            failures.append(f"{name}: its three macros see different accesses")
        read_count, write_count = max(reads), max(writes)
        first_row_words = row["first_row_chunks"] / 2
        print(f"{name:<14}{int(slots):>7}{int(read_count):>7}{int(write_count):>7}{read_count / slots:>11.4f}"
              f"{write_count / slots:>12.4f}{int(values['words_never_popped']):>11}{first_row_words:>10.0f}"
              f"{int(values['spill_loads']):>12}{int(values['low_loads']):>8}")
        for label, count in (("reads", read_count), ("writes", write_count)):
            if abs(count / slots - WORDS_PER_SLOT) > WORD_TOLERANCE:
                failures.append(f"{name}: {count / slots:.4f} {label} per slot, the schedule needs {WORDS_PER_SLOT}")
        if values["captures"] != values["reads"]:
            failures.append(f"{name}: {int(values['captures'])} captures for {int(values['reads'])} reads")

    # Price the pins of each macro
    print(f"\n{'SRAM':<30}{'reads':>7}{'writes':>7}{'addr tog':>9}{'idle':>7}{'din tog':>9}{'idle':>6}"
          f"{'Liberty mW':>11}{'idle uW':>8}{'sign-off mW':>12}")
    total_estimate = total_idle = total_signoff = 0.0
    for name, values in sorted(probes["SRAMPROBE"].items()):
        energies = liberty[int(values["bits"])]
        instance = f"{name}.u_macro"
        if instance not in rows:
            fail(f"{instance} is not in the power table")
        energy = (values["reads"] * energies["read"] + values["writes"] * energies["write"] +
                  (values["address_toggles"] - values["address_idle"]) * energies["address_on"] +
                  values["address_idle"] * energies["address_off"] +
                  (values["data_toggles"] - values["data_idle"]) * energies["data_on"] +
                  values["data_idle"] * energies["data_off"])
        idle = values["address_idle"] * energies["address_off"] + values["data_idle"] * energies["data_off"]
        estimate, idle_power, signoff = energy / window, idle / window, rows[instance]["total"]
        total_estimate += estimate
        total_idle += idle_power
        total_signoff += signoff
        print(f"{name:<30}{int(values['reads']):>7}{int(values['writes']):>7}{int(values['address_toggles']):>9}"
              f"{int(values['address_idle']):>7}{int(values['data_toggles']):>9}{int(values['data_idle']):>6}"
              f"{1e3 * estimate:>11.3f}{1e6 * idle_power:>8.2f}{1e3 * signoff:>12.3f}")
        if values["control_idle_high"]:
            failures.append(f"{name}: write or read enable high without the macro enable in "
                            f"{int(values['control_idle_high'])} cycles")
    print(f"{'total':<30}{'':>52}{1e3 * total_estimate:>11.3f}{1e6 * total_idle:>8.2f}{1e3 * total_signoff:>12.3f}")
    print(f"window {1e9 * window:.0f} ns (sign-off's workload_ns); Liberty mW is accesses and toggles times the "
          f"typical Liberty's energies")

    # Price the reads and writes that the first rows waste
    words = row["first_row_chunks"] / 2
    wasted = words * ROW_BUFFERS * 3 * (liberty[64]["read"] + liberty[64]["write"]) / window
    print(f"first-row fills: {words:.0f} words a row buffer; skipping their reads and the last rows' writes "
          f"saves {1e3 * wasted:.2f} mW at Liberty energies in this workload")

    if failures:
        for failure in failures:
            print(f"sram_pins: FAIL: {failure}")
        sys.exit(1)
    say("PASS, accesses match the schedule")


if __name__ == "__main__":
    main()
