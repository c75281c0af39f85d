#!/usr/bin/env python3
"""SRAM access energy against sign-off's power, for one level."""

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

import power_breakdown

MACRO = re.compile(r"^RM_IHPSG13_\w+?_(\d+x\d+)_")
COUNT_COLUMNS = ["instance", "kind", "cycles", "enabled", "reads", "writes", "read_and_write",
                 "bist_enabled", "bist_reads", "bist_writes", "bist_read_and_write"]

# Clock pin states of the kit's single-port SRAMs, by their enable, write and
# read pins, on the functional port (A_CLK) and on the BIST port (A_BIST_CLK)
STATES = {
    "read": {"A_MEN", "!A_WEN", "A_REN"},
    "write": {"A_MEN", "A_WEN", "!A_REN"},
    "read_and_write": {"A_MEN", "A_WEN", "A_REN"},
    "enabled_idle": {"A_MEN", "!A_WEN", "!A_REN"},
}
BIST_STATES = {f"bist_{state}": {pin.replace("A_", "A_BIST_") for pin in pins} for state, pins in STATES.items()}
PORT_CLOCKS = {"A_CLK": STATES, "A_BIST_CLK": BIST_STATES}


def fail(message):
    print(f"sram_energy: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# Report the instance reader's failures under this script's name
power_breakdown.fail = fail


def read_report(folder, symbols):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for figure in ("power_mw", "leakage_power_mw", "workload_ns") + (("bench_symbol_cycles",) if symbols else ()):
        if figure not in figures:
            fail(f"{path}: no figure {figure}")

    # A run of the power check alone has no timing figures: take the period
    # that the power check signed the workload off at
    if "period_ns" not in figures:
        text = check_item(report, "power", "period/clk") or ""
        match = re.search(r"signs it off at ([0-9.]+) ns", text)
        if not match:
            fail(f"{path}: no figure period_ns, and the power check names no period")
        figures["period_ns"] = float(match.group(1))
    return report


def check_item(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    return None


# The bench instance whose activity sign-off used for this level: the one that
# the bench check found, or, where that check did not run, the design's bench
# top and instance, which sign-off names it by
def bench_scope(report, folder):
    text = check_item(report, "bench", "dut") or ""
    match = re.search(r"must stand (?:once, )?as (\S+?); found: (.*)", text)
    if match:
        named = match.group(1)
        for found in re.split(r",\s*", match.group(2).strip()):
            if found == named or found.endswith("." + named):
                return found
    designs = [path for path in report.get("inputs", {}) if re.fullmatch(r"designs/[^/]+\.json", path)]
    if len(designs) == 1 and Path(designs[0]).is_file():
        bench = json.loads(Path(designs[0]).read_text()).get("bench") or {}
        if bench.get("top"):
            return f"{bench['top']}.{bench.get('instance', 'dut')}"
    fail(f"{folder}/report.json: the bench check names no instance for the level, give --scope")


def power_corner(report, folder):
    text = check_item(report, "power", "total")
    match = re.search(r"corner (\S+)", text or "")
    if not match:
        fail(f"{folder}/report.json: the power check names no corner")
    return match.group(1)


# The window of sign-off's power, from and to in ns, or None for the whole run
def power_window(report):
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.search(r"activity is counted from ([-0-9.e+]+) to ([-0-9.e+]+) ns", note)
        if match:
            return float(match.group(1)), float(match.group(2))
    return None


def read_counts(path):
    if not path.is_file():
        fail(f"no counts table {path}, run make sram-counts")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path}: empty")
    head = lines[0].split("\t")
    missing = [column for column in COUNT_COLUMNS if column not in head]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    rows = {}
    windows = set()
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(head, line.split("\t")))
        if len(fields) != len(head):
            fail(f"{path}:{number}: {len(fields)} fields for {len(head)} columns")
        try:
            row = {column: int(fields[column]) for column in COUNT_COLUMNS[2:]}
        except ValueError:
            fail(f"{path}:{number}: unparsed count")
        row["kind"] = fields["kind"]
        rows[fields["instance"]] = row
        windows.add((fields.get("from_ns", "-"), fields.get("to_ns", "-")))
    if not rows:
        fail(f"{path}: no SRAM rows")
    cycles = {row["cycles"] for row in rows.values()}
    if len(cycles) != 1 or 0 in cycles:
        fail(f"{path}: cycles per row differ or are zero: {sorted(cycles)}")
    if len(windows) != 1:
        fail(f"{path}: the rows give different windows: {sorted(windows)}")
    window = windows.pop()
    if window == ("-", "-"):
        return rows, None
    try:
        return rows, (float(window[0]), float(window[1]))
    except ValueError:
        fail(f"{path}: unparsed window {window}")


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail("unbalanced braces in a Liberty group")


# Energy per clock cycle of each clock pin state, in pJ, from the Liberty's internal_power groups
def read_liberty(kit, cell, corner):
    path = kit / f"{cell}_{corner}.lib"
    if not path.is_file():
        fail(f"no Liberty {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not capacitance or capacitance.group(1).lower() != "pf" or not voltage:
        fail(f"{path}: internal power is not in pF x V2 (pJ)")
    match = re.search(rf"\bcell\s*\(\s*{cell}\s*\)", text)
    if not match:
        fail(f"{path}: no cell {cell}")
    cell_text = block(text, match.start())
    if not re.search(r"\bpin\s*\(\s*A_CLK\s*\)", cell_text):
        fail(f"{path}: no pin A_CLK in {cell}")
    energies = {}
    for clock, states in PORT_CLOCKS.items():
        match = re.search(rf"\bpin\s*\(\s*{clock}\s*\)", cell_text)
        if not match:
            continue
        pin_text = block(cell_text, match.start())
        for match in re.finditer(r"\binternal_power\s*\(\s*\)", pin_text):
            group = block(pin_text, match.start())
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            if not when:
                continue
            literals = set(when.group(1).replace(" ", "").split("&"))
            energy = 0.0
            for edge in ("rise_power", "fall_power"):
                value = re.search(rf"{edge}\s*\(\s*\"?scalar\"?\s*\)\s*\{{\s*values\s*\(\s*\"?([-\d.eE+]+)", group)
                if value:
                    energy += float(value.group(1))
            for state, pins in states.items():
                if literals == pins:
                    energies[state] = energy
    for state in ("read", "write"):
        if state not in energies:
            fail(f"{path}: no A_CLK internal_power group for a {state} ({' & '.join(sorted(STATES[state]))})")
    return path, energies


# Energy per cycle of one SRAM's counted accesses on both ports, in pJ
def counted_energy(row, energies, name):
    states = {}
    for port in ("", "bist_"):
        both = row[f"{port}read_and_write"]
        states.update({f"{port}read": row[f"{port}reads"] - both, f"{port}write": row[f"{port}writes"] - both,
                       f"{port}read_and_write": both,
                       f"{port}enabled_idle": row[f"{port}enabled"] - row[f"{port}reads"] - row[f"{port}writes"] + both})
    total = 0.0
    for state, count in states.items():
        if count < 0:
            fail(f"{name}: inconsistent counts {row}")
        if count and state not in energies:
            fail(f"{name}: {count} cycles of state {state}, which the Liberty does not price")
        total += count * energies.get(state, 0.0)
    return total / row["cycles"]


# One level: sign-off's figures and its SRAMs' counted energy
def level(folder, counts, kit, period, scope, args):
    report = read_report(folder, args.symbols)
    figures = report["figures"]
    corner = power_corner(report, folder)
    if corner != args.corner:
        fail(f"{folder}: sign-off's power is at corner {corner}, not {args.corner}")
    scope = scope or bench_scope(report, folder)
    rows = power_breakdown.read_instances(folder / "power/instances.tsv")

    # Scale the dynamic part to the given period, since the activity is per cycle
    run_period = figures["period_ns"]
    scale = run_period / period

    # Counts and sign-off must take the same window, cycle for cycle
    window = power_window(report)
    if window or args.window:
        if not window or not args.window or any(abs(a - b) > period for a, b in zip(window, args.window)):
            fail(f"{folder}: sign-off's power window is {window or 'the whole run'}, "
                 f"the counts' {args.window or 'the run from the reset release'} (ns)")
        counted = next(iter(counts.values()))["cycles"]
        signed = figures["workload_ns"] / run_period
        if abs(counted - signed) > max(2.0, 0.001 * signed):
            fail(f"{folder}: sign-off's power window is {figures['workload_ns']:.1f} ns, {signed:.1f} cycles "
                 f"at {run_period} ns, and the counts' window has {counted} cycles")
    srams = []
    liberties = {}
    for name, row in sorted(rows.items()):
        match = MACRO.match(row["cell"])
        if not match:
            continue
        kind = match.group(1)
        if row["cell"] not in liberties:
            liberties[row["cell"]] = read_liberty(kit, row["cell"], corner)
        path, energies = liberties[row["cell"]]
        count_name = f"{scope}.{name}"
        if count_name not in counts:
            kinds = sorted({count["kind"] for count in counts.values()})
            fail(f"no count row for {count_name} ({kind}); the table has kinds {', '.join(kinds)}")
        count = counts[count_name]
        if count["kind"] != kind:
            fail(f"{count_name}: counted as {count['kind']}, placed as {row['cell']}")
        energy = counted_energy(count, energies, count_name)
        srams.append(dict(
            name=name, kind=kind, cell=row["cell"], count=count, energies=energies,
            signoff_mw=((row["internal"] + row["switching"]) * scale + row["leakage"]) * 1e3,
            energy_pj=energy, counted_mw=energy / period))
    if not srams:
        fail(f"{folder}/power/instances.tsv: no SRAM macro")

    table_mw = sum(((row["internal"] + row["switching"]) * scale + row["leakage"]) for row in rows.values()) * 1e3
    table_leakage_mw = sum(row["leakage"] for row in rows.values()) * 1e3
    result = dict(folder=str(folder), scope=scope, run_period_ns=run_period, period_ns=period,
                  symbol_cycles=figures.get("bench_symbol_cycles") if args.symbols else None,
                  workload_ns=figures["workload_ns"], srams=srams, own_mw=table_mw,
                  own_sram_mw=sum(sram["signoff_mw"] for sram in srams),
                  own_counted_mw=sum(sram["counted_mw"] for sram in srams), partitions=[])

    # Partitions, each copy counted with its own run's power as sign-off counts it
    partition_mw = 0.0
    for cell, partition in args.partitions.items():
        copies = sum(1 for row in rows.values() if row["cell"] == cell)
        if not copies:
            fail(f"no instance of partition {cell} in {folder}/power/instances.tsv")
        inner = partition["result"]
        if abs(inner["run_period_ns"] - run_period) > 1e-6:
            fail(f"partition {cell} was signed off at {inner['run_period_ns']} ns, the level at {run_period} ns")
        digest = hashlib.sha256((Path(inner["folder"]) / "report.json").read_bytes()).hexdigest()
        used = {path: value for path, value in report.get("inputs", {}).items() if path.endswith("report.json")}
        if not used:
            fail(f"{folder}/report.json lists no report of partition {cell} among its inputs")
        if digest not in used.values():
            fail(f"{inner['folder']}/report.json is not the partition run that {folder} counted ({', '.join(used)})")

        # Each copy's own banks, against sign-off's one named copy for all
        own_counts_mw = 0.0
        for instance in sorted(name for name, row in rows.items() if row["cell"] == cell):
            for sram in inner["srams"]:
                count_name = f"{scope}.{instance}.{sram['name']}"
                if count_name not in counts:
                    fail(f"no count row for {count_name} ({sram['kind']})")
                own_counts_mw += counted_energy(counts[count_name], sram["energies"], count_name) / period
        result["partitions"].append(dict(cell=cell, copies=copies, result=inner, own_counts_mw=own_counts_mw))
        partition_mw += copies * inner["power_mw"]

    # The table and the partitions must give sign-off's own figure
    rebuilt_run = (table_mw - table_leakage_mw) / scale + table_leakage_mw + \
        sum(p["copies"] * p["result"]["run_power_mw"] for p in result["partitions"])
    if abs(rebuilt_run - figures["power_mw"]) > args.tolerance * figures["power_mw"]:
        hint = "" if result["partitions"] else "; a hardened block needs --partition CELL=FOLDER"
        fail(f"{folder}: instance table and partitions give {rebuilt_run:.3f} mW, "
             f"sign-off's power_mw is {figures['power_mw']:.3f} mW{hint}")
    macro_mw = figures.get("macro_power_mw")
    own_run_sram = sum(
        (rows[s["name"]]["internal"] + rows[s["name"]]["switching"] + rows[s["name"]]["leakage"]) * 1e3 for s in srams)
    # Sign-off's macro figure holds every partition copy whole, beside the SRAMs
    macro_rebuilt = own_run_sram + sum(p["copies"] * p["result"]["run_power_mw"] for p in result["partitions"])
    if macro_mw is None:
        fail(f"{folder}/report.json: no figure macro_power_mw")
    if abs(macro_mw - macro_rebuilt) > 0.01 * macro_mw:
        fail(f"{folder}: SRAM instances and partitions give {macro_rebuilt:.3f} mW, "
             f"sign-off's macro_power_mw is {macro_mw:.3f} mW")
    if args.symbols and abs(run_period - period) < 1e-9 and "symbol_energy_nj" in figures:
        energy = figures["power_mw"] * figures["bench_symbol_cycles"] * run_period / 1000
        if abs(energy - figures["symbol_energy_nj"]) > 1e-3 * figures["symbol_energy_nj"]:
            fail(f"{folder}: symbol energy {energy:.3f} nJ against sign-off's {figures['symbol_energy_nj']:.3f} nJ")

    result["run_power_mw"] = figures["power_mw"]
    result["power_mw"] = table_mw + partition_mw
    result["sram_mw"] = result["own_sram_mw"] + sum(
        p["copies"] * p["result"]["sram_mw"] for p in result["partitions"])
    result["counted_mw"] = result["own_counted_mw"] + sum(
        p["copies"] * p["result"]["counted_mw"] for p in result["partitions"])
    result["with_counted_mw"] = result["power_mw"] - result["sram_mw"] + result["counted_mw"]
    result["liberties"] = {cell: str(path) for cell, (path, _energies) in liberties.items()}
    return result


def symbol_nj(power_mw, result):
    return power_mw * result["symbol_cycles"] * result["period_ns"] / 1000


def print_level(name, result):
    print(f"\n{name}: sign-off run {result['folder']} at {result['run_period_ns']} ns, "
          f"counts of {result['scope']}, period {result['period_ns']} ns")
    if abs(result["run_period_ns"] - result["period_ns"]) > 1e-9:
        print(f"  ESTIMATE: sign-off ran at {result['run_period_ns']} ns, so its dynamic power is scaled by "
              f"{result['run_period_ns']} / {result['period_ns']} and its leakage kept")
    print(f"  accesses per 1,000 cycles, on the functional port and on the BIST port")
    print(f"  {'SRAM':58s} {'kind':7s} {'enabled':>8s} {'reads':>7s} {'writes':>7s} {'BIST r':>7s} {'BIST w':>7s} "
          f"{'pJ/read':>8s} {'pJ/write':>9s} {'sign-off mW':>12s} {'counted mW':>11s}")
    for sram in result["srams"]:
        count = sram["count"]
        per_1000 = [1000 * count[key] / count["cycles"]
                    for key in ("enabled", "reads", "writes", "bist_reads", "bist_writes")]
        print(f"  {sram['name']:58s} {sram['kind']:7s} {per_1000[0]:8.2f} {per_1000[1]:7.2f} {per_1000[2]:7.2f} "
              f"{per_1000[3]:7.2f} {per_1000[4]:7.2f} "
              f"{sram['energies']['read']:8.2f} {sram['energies']['write']:9.2f} "
              f"{sram['signoff_mw']:12.3f} {sram['counted_mw']:11.3f}")
    blank = f"{'':7s} {'':8s} {'':7s} {'':7s} {'':7s} {'':7s} {'':8s} {'':9s}"
    kinds = sorted({sram["kind"] for sram in result["srams"]})
    for kind in kinds:
        members = [sram for sram in result["srams"] if sram["kind"] == kind]
        print(f"  {'own ' + kind + ', ' + str(len(members)) + ' instances':58s} {blank} "
              f"{sum(s['signoff_mw'] for s in members):12.3f} {sum(s['counted_mw'] for s in members):11.3f}")
    for partition in result["partitions"]:
        inner = partition["result"]
        print(f"  {partition['cell'] + ' x ' + str(partition['copies']) + ', each by its own run':58s} {blank} "
              f"{partition['copies'] * inner['sram_mw']:12.3f} {partition['copies'] * inner['counted_mw']:11.3f}")
    for partition in result["partitions"]:
        print(f"  {'  each copy by its own banks instead':58s} {blank} {'':12s} {partition['own_counts_mw']:11.3f}")
    print(f"  {'all SRAMs':58s} {blank} {result['sram_mw']:12.3f} {result['counted_mw']:11.3f}")

    power = result["power_mw"]
    with_counted = result["with_counted_mw"]
    print(f"\n  {'figure':48s} {'value':>10s}")
    print(f"  {'sign-off power (mW)':48s} {power:10.3f}")
    if result["partitions"]:
        print(f"  {'  of which the top level itself (mW)':48s} {result['own_mw']:10.3f}")
    print(f"  {'sign-off SRAM share (mW)':48s} {result['sram_mw']:10.3f}  ({result['sram_mw'] / power * 100:.1f}%)")
    print(f"  {'counted SRAM power (mW)':48s} {result['counted_mw']:10.3f}  "
          f"({result['counted_mw'] / result['sram_mw']:.2f} x sign-off's share)")
    print(f"  {'power with the counted SRAM energy (mW)':48s} {with_counted:10.3f}  "
          f"({(with_counted / power - 1) * 100:+.1f}%)")
    if result["symbol_cycles"] is None:
        print(f"  {'energy over the window, sign-off (nJ)':48s} {power * result['workload_ns'] / 1000:10.1f}")
        print(f"  {'energy over the window, counted SRAMs (nJ)':48s} {with_counted * result['workload_ns'] / 1000:10.1f}")
    else:
        print(f"  {'energy per data symbol, sign-off (nJ)':48s} {symbol_nj(power, result):10.1f}")
        print(f"  {'energy per data symbol, counted SRAMs (nJ)':48s} {symbol_nj(with_counted, result):10.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder of the level, with report.json and power/")
    parser.add_argument("--counts", type=Path, required=True, help="table of make sram-counts")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--scope", help="bench instance of the level in the counts table; "
                        "default: the one sign-off's bench check names")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=FOLDER",
                        help="a hardened block and its own sign-off output folder")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--no-symbols", dest="symbols", action="store_false",
                        help="a workload without data symbols, such as the memory test: "
                        "the energy over sign-off's power window instead of per symbol")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="allowed share between the instance table and sign-off's power_mw")
    parser.add_argument("--json", type=Path, help="also write the figures as JSON")
    args = parser.parse_args()

    if args.period <= 0:
        fail(f"period {args.period} ns")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set, so the SRAM Liberty cannot be found")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    if not kit.is_dir():
        fail(f"no SRAM Liberty folder {kit}")

    print(f"sram energy of {args.run} at {args.period} ns, counts from {args.counts}", flush=True)
    counts, args.window = read_counts(args.counts)
    cycles = next(iter(counts.values()))["cycles"]
    if args.window:
        print(f"counts: {len(counts)} SRAMs over {cycles} cycles, window {args.window[0]} to {args.window[1]} ns")
    else:
        print(f"counts: {len(counts)} SRAMs over {cycles} cycles")

    # Each partition first, as a level of its own
    partitions = {}
    for item in args.partition:
        if "=" not in item:
            fail(f"--partition {item}: expected CELL=FOLDER")
        cell, folder = item.split("=", 1)
        inner_args = argparse.Namespace(**vars(args))
        inner_args.partitions = {}
        partitions[cell] = dict(result=level(Path(folder), counts, kit, args.period, None, inner_args))
        print_level(f"partition {cell}", partitions[cell]["result"])
    args.partitions = partitions

    result = level(args.run, counts, kit, args.period, args.scope, args)
    print_level("level" if not partitions else "chip", result)
    liberties = dict(result["liberties"])
    for partition in partitions.values():
        liberties.update(partition["result"]["liberties"])
    print()
    for cell, path in sorted(liberties.items()):
        print(f"Liberty of {cell}: {path}")

    print("\ncounted SRAM power = sum over SRAMs and ports of (reads x E_read + writes x E_write) / cycles / period")
    print("  E_read, E_write: the A_CLK internal_power of the states A_MEN & !A_WEN & A_REN and A_MEN & A_WEN & !A_REN,")
    print("  and on the BIST port the A_BIST_CLK internal_power of the same states of A_BIST_MEN, A_BIST_WEN, A_BIST_REN")
    print("power with the counted SRAM energy = sign-off power - sign-off SRAM share + counted SRAM power")
    if args.symbols:
        print("energy per data symbol (nJ) = power (mW) x bench_symbol_cycles x period (ns) / 1000")
    else:
        print("energy over the window (nJ) = power (mW) x sign-off's workload_ns / 1000")
    if partitions:
        print("chip = the top's own instances + each partition copy at its own run's figure")

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(result, indent=1, default=str))
        print(f"figures in {args.json}")
    print("sram_energy: PASS")


if __name__ == "__main__":
    main()
