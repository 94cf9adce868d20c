#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
SCRIPT = Path(__file__).resolve().parent / "ir_top.tcl"
BLOCK_NOTE = re.compile(r"each (\S+) counts with the (\S+) mW of its own run")
LOAD_NAME = re.compile(r"^(.*)_(VDD|VSS)_load_\d+$")
SOLVER_TOTAL = re.compile(r"^Total power\s*:\s*(\S+)\s*W", re.M)


class CheckError(Exception):
    pass


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what} {path}")
    return path


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise CheckError(f"unparsed {what} '{text}'")
    if not math.isfinite(value):
        raise CheckError(f"unparsed {what} '{text}'")
    return value


def read_toml(path, what):
    try:
        return tomllib.loads(existing(path, what).read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"unparsed {what} {path} ({error})")


def cell_powers(path):
    """Watts of every instance in the sign-off run's power table."""
    watts = {}
    with existing(path, "power table").open(newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        if not rows.fieldnames or not {"instance", "total_w"} <= set(rows.fieldnames):
            raise CheckError(f"unparsed power table {path}: no instance and total_w columns")
        for row in rows:
            watts[row["instance"]] = number(row["total_w"], f"power of {row['instance']}")
    if not watts:
        raise CheckError(f"unparsed power table {path}: no rows")
    return watts


def block_powers(path):
    """Each hardened block's watts and the total, as the top's sign-off power check counted them."""
    try:
        report = json.loads(existing(path, "sign-off report").read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"unparsed sign-off report {path} ({error})")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise CheckError(f"{path} has no power check")
    blocks = {}
    for note in power.get("notes", []):
        match = BLOCK_NOTE.search(str(note))
        if match:
            blocks[match.group(1)] = number(match.group(2), f"power of {match.group(1)}") / 1000
    total = power.get("figures", {}).get("power_mw", {}).get("value")
    return report.get("name"), blocks, number(total, "power_mw") / 1000


def bump_points(path):
    sources = read_toml(path, "configuration").get("power", {}).get("sources", {})
    points = []
    for rail in RAILS:
        items = sources.get(rail)
        if not items:
            raise CheckError(f"{path} has no power.sources.{rail}")
        for item in items:
            if not isinstance(item, list) or len(item) != 3:
                raise CheckError(f"unparsed bump point {item!r} of {rail}")
            points.append((rail, str(item[0]), number(item[1], "bump x"), number(item[2], "bump y")))
    return points


def supply_volts(path):
    with gzip.open(existing(path, "Liberty file"), "rt") if str(path).endswith(".gz") else open(path) as liberty:
        match = re.search(r"nom_voltage\s*:\s*([^;\s]+)", liberty.read())
    if not match:
        raise CheckError(f"{path} has no nom_voltage")
    return number(match.group(1), "nom_voltage")


def start(stage, work, log, settings):
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as out:
        return subprocess.Popen(command, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                env={**os.environ, "IR_TOP_STAGE": stage, **settings})


def finish(process, timeout, log, stage):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"{stage}: openroad timed out after {timeout} s ({log})")
    text = Path(log).read_text(errors="replace")
    if code != 0 or "IR TOP STAGE DONE" not in text:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        raise CheckError(f"{stage}: openroad stopped with exit {code}, '{last[0]}' ({log})")
    return text


def worst_pin(path, rail, volts):
    """The instance pin furthest from its rail's supply, from the solver's voltage file."""
    worst = None
    with existing(path, "voltage file").open(newline="") as table:
        for row in csv.DictReader(table):
            drop = volts - number(row["Voltage"], "voltage") if rail == "VDD" else number(row["Voltage"], "voltage")
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise CheckError(f"{rail}: empty voltage file {path}")
    drop, instance, x, y = worst
    match = LOAD_NAME.match(instance)
    return drop, f"{match.group(1) if match else instance} ({float(x):.1f}, {float(y):.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed top database")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the top's sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--liberty", required=True, help="typical-corner Liberty file, for the supply")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--step", type=float, default=2.7, help="load pitch along a partition pin, um")
    parser.add_argument("--scale", nargs=2, action="append", default=[], metavar=("INSTANCE", "FACTOR"),
                        help="multiply one instance's power")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad session")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    result = work / "drops.json"
    result.unlink(missing_ok=True)
    failures = []
    rails = {}
    try:
        limit = number(read_toml(args.limits, "limits file").get("limits", {}).get("ir_drop_pct"), "ir_drop_pct")
        volts = supply_volts(args.liberty)
        cells = cell_powers(args.power)
        level, blocks, reported = block_powers(args.report)
        points = bump_points(args.config)
        existing(args.rc, "resistance file")
        database = existing(args.db, "database").resolve()
        scale = {name: number(factor, f"scale of {name}") for name, factor in args.scale}
        unknown = set(scale) - set(cells)
        if unknown:
            raise CheckError(f"no instance {' '.join(sorted(unknown))} to scale")

        with open(work / "sources.txt", "w") as out:
            out.writelines(f"{rail} {layer} {x} {y}\n" for rail, layer, x, y in points)

        # LOADS
        loads = work / "loads.odb"
        listing = work / "loads.txt"
        process = start("loads", work, work / "loads.log", {
            "IR_TOP_DB": str(database), "IR_TOP_OUT": str(loads), "IR_TOP_LOADS": str(listing),
            "IR_TOP_STEP": str(args.step)})
        finish(process, args.timeout, work / "loads.log", "loads")

        # POWER TABLE
        # Each partition's power goes evenly to its own loads on each rail, and
        # the partition itself draws nothing.
        partitions = {}
        for line in existing(listing, "load list").read_text().splitlines():
            rail, instance, master, count = line.split()
            partitions.setdefault(instance, {"master": master})[rail] = int(count)
        expected = 0.0
        with open(work / "powers.tsv", "w") as out:
            for name, watts in cells.items():
                if name in partitions:
                    continue
                watts *= scale.get(name, 1.0)
                expected += watts
                out.write(f"{name}\t*\t{watts!r}\n")
            for name, loads_of in partitions.items():
                if loads_of["master"] not in blocks:
                    raise CheckError(f"{args.report} gives no power for {name} ({loads_of['master']})")
                watts = blocks[loads_of["master"]] * scale.get(name, 1.0)
                expected += watts
                out.write(f"{name}\t*\t0.0\n")
                for rail in RAILS:
                    if not loads_of.get(rail):
                        raise CheckError(f"{name} has no loads on {rail}")
                    for index in range(1, loads_of[rail] + 1):
                        out.write(f"{name}_{rail}_load_{index}\t{rail}\t{watts / loads_of[rail]!r}\n")
                spread = " and ".join(f"{loads_of[rail]} {rail}" for rail in RAILS)
                print(f"{name:10} {watts * 1e3:8.2f} mW over {spread} loads")
        counted = sum(cells.values()) + sum(blocks[part["master"]] for part in partitions.values())
        if abs(counted - reported) > 1e-3 * reported:
            raise CheckError(f"power table and partitions give {counted * 1e3:.2f} mW, "
                             f"the report {reported * 1e3:.2f} mW")

        # SOLVE
        running = {}
        for rail in RAILS:
            running[rail] = start("solve", work, work / f"{rail}.log", {
                "IR_TOP_DB": str(loads), "IR_TOP_NET": rail, "IR_TOP_VOLTS": str(volts),
                "IR_TOP_RC": str(Path(args.rc).resolve()), "IR_TOP_POWERS": str(work / "powers.tsv"),
                "IR_TOP_SOURCES": str(work / "sources.txt"), "IR_TOP_VOLTAGES": str(work / f"{rail}.voltage.csv")})
        for rail, process in running.items():
            try:
                text = finish(process, args.timeout, work / f"{rail}.log", rail)
                match = SOLVER_TOTAL.search(text)
                drawn = number(match and match.group(1), f"total power in {work / f'{rail}.log'}")
                if abs(drawn - expected) > 0.01 * expected:
                    raise CheckError(f"{rail}: the solver drew {drawn * 1e3:.1f} mW of {expected * 1e3:.1f} mW")
                # Every current is drawn at an instance pin, so the worst node is a pin.
                drop, where = worst_pin(work / f"{rail}.voltage.csv", rail, volts)
                rails[rail] = {"drop_pct": round(100 * drop / volts, 4), "drop_mv": round(1e3 * drop, 2), "at": where}
            except CheckError as error:
                failures.append(str(error))
    except CheckError as error:
        failures.append(str(error))

    for rail, figure in rails.items():
        print(f"{rail:4} {figure['drop_pct']:6.2f} % {figure['drop_mv']:7.2f} mV at {figure['at']:30} "
              f"limit {limit:.2f} %")
        if figure["drop_pct"] > limit:
            failures.append(f"{rail}: {figure['drop_pct']:.2f}% over {limit:.2f}%")
    if len(rails) == len(RAILS):
        result.write_text(json.dumps({"name": level, "database": str(args.db), "limit_pct": limit,
                                      "volts": volts, "rails": rails}, indent=1) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print("IR TOP " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
