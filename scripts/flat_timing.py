#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT_DIR = Path(__file__).resolve().parent
# Sign-off holds each level's port registers within 5% of the period (30 ps at least) of that
# level's mean arrival, and the port budgets give that skew to both sides of a boundary. Two
# registers on either side of a partition pin may therefore differ by twice as much.
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0


class CheckError(Exception):
    pass


# SPEF READING

SPEF_UNITS = ("DIVIDER", "DELIMITER", "BUS_DELIMITER", "T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT")


class SpefNet:
    def __init__(self, name):
        self.name = name
        self.conn = []      # (kind, node, rest of the line)
        self.caps = []      # (nodes, value)
        self.res = []       # (node, node, value)

    def owns(self, node, pins):
        return node in pins or node.rsplit(":", 1)[0] == self.name


class Spef:
    """Header, name map and the nets that a filter keeps, read in one pass."""

    def __init__(self, path, keep):
        self.path = Path(path)
        self.header = {}
        self.names = {}
        self.nets = {}
        if not self.path.is_file():
            raise CheckError(f"missing SPEF {path}")
        with open(self.path) as handle:
            self._read(handle, keep)
        for key in SPEF_UNITS:
            if key not in self.header:
                raise CheckError(f"{path}: no *{key} line")

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        if head not in self.names:
            raise CheckError(f"{self.path}: {head} is not in the name map")
        return self.names[head] + colon + tail

    def _read(self, handle, keep):
        section = "header"
        block = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if block is not None:
                block.append(words)
                if words[0] == "*END":
                    net = self._net(block, number)
                    if keep(net):
                        self.nets[net.name] = net
                    block = None
                continue
            key = words[0]
            if key == "*D_NET":
                block = [words]
                section = "nets"
            elif key == "*R_NET":
                raise CheckError(f"{self.path}:{number}: reduced nets are not read")
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = "other"
            elif section == "map" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                self.names[key] = words[1]
            elif section == "header" and key.startswith("*"):
                self.header[key[1:]] = " ".join(words[1:])
        if block is not None:
            raise CheckError(f"{self.path}: last net has no *END")

    def _net(self, block, number):
        head = block[0]
        if len(head) != 3:
            raise CheckError(f"{self.path}:{number}: unparsed net header {' '.join(head)}")
        net = SpefNet(self.resolve(head[1]))
        part = None
        for words in block[1:-1]:
            if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                part = words[0]
            elif part == "*INDUC":
                continue
            elif part == "*CONN" and words[0] in ("*P", "*I"):
                net.conn.append((words[0], self.resolve(words[1]), words[2:]))
            elif part == "*CAP" and len(words) in (3, 4):
                net.caps.append(([self.resolve(word) for word in words[1:-1]], float(words[-1])))
            elif part == "*RES" and len(words) == 4:
                net.res.append((self.resolve(words[1]), self.resolve(words[2]), float(words[3])))
            else:
                raise CheckError(f"{self.path}: net {net.name}: unparsed line {' '.join(words)}")
        return net


# BOUNDARY NETS

def spef_header(design, command, units):
    return ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""',
            f'*PROGRAM "scripts/flat_timing.py {command}"', '*VERSION ""',
            '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"'] + [f"*{key} {units[key]}" for key in SPEF_UNITS] + [""]


def port_nets(spef):
    found = {}
    for net in spef.nets.values():
        ports = [node for kind, node, _ in net.conn if kind == "*P"]
        if len(ports) > 1:
            raise CheckError(f"{spef.path}: net {net.name} reaches ports {', '.join(ports)}, which is not stitched")
        if ports:
            found[ports[0]] = net
    return found


def node_id(node):
    name, _, index = node.rpartition(":")
    return int(index) if index.isdigit() else 0


def stitch(top_spef, parts, out):
    """Write one net for each top net that reaches a partition pin, with the
    partition's own port net joined at that pin. Coupling capacitance is
    grounded at this net's node, as read_spef does by default."""
    instances = set(parts)
    top = Spef(top_spef, lambda net: any(
        kind == "*I" and node.rsplit(":", 1)[0] in instances for kind, node, _ in net.conn))
    units = {key: top.header[key] for key in SPEF_UNITS}
    inside = {}
    for instance, path in parts.items():
        if path not in inside:
            spef = Spef(path, lambda net: any(kind == "*P" for kind, _, _ in net.conn))
            for key, value in units.items():
                if spef.header[key] != value:
                    raise CheckError(f"{path}: *{key} {spef.header[key]} differs from the top's {value}")
            inside[path] = port_nets(spef)

    divider = units["DIVIDER"]
    joined = 0
    with open(out, "w") as handle:
        handle.write("\n".join(spef_header("flat", "stitch", units)) + "\n")

        for name in sorted(top.nets):
            net = top.nets[name]
            next_id = max([node_id(node) for node in _nodes(net)] + [0]) + 1
            rename = {}
            conn = []
            caps = []
            res = []
            sides = []
            for kind, node, rest in net.conn:
                instance, _, port = node.rpartition(":")
                if kind == "*I" and instance in instances:
                    rename[node] = f"{name}:{next_id}"
                    next_id += 1
                    sides.append((instance, port, rename[node]))
                else:
                    conn.append((kind, node, rest))
            _copy(net, rename, lambda node: node, caps, res)

            for instance, port, junction in sides:
                inner = inside[parts[instance]].get(port)
                if inner is None:
                    continue
                offset = next_id
                next_id += max([node_id(node) for node in _nodes(inner)] + [0]) + 1
                inner_rename = {}
                for kind, node, rest in inner.conn:
                    if kind == "*P":
                        inner_rename[node] = junction
                    else:
                        inner_rename[node] = f"{instance}{divider}{node}"
                        conn.append((kind, inner_rename[node], rest))

                def inner_node(node, inner=inner, offset=offset):
                    if node.rsplit(":", 1)[0] == inner.name:
                        return f"{name}:{offset + node_id(node)}"
                    return f"{instance}{divider}{node}"
                _copy(inner, inner_rename, inner_node, caps, res)
                joined += 1

            total = sum(value for _, value in caps)
            handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, node, rest in conn:
                handle.write(" ".join([kind, node] + _strip_coordinates(rest)) + "\n")
            handle.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                handle.write(f"{index} {node} {value:.6g}\n")
            handle.write("*RES\n")
            for index, (first, second, value) in enumerate(res, 1):
                handle.write(f"{index} {first} {second} {value:.6g}\n")
            handle.write("*END\n\n")
    return len(top.nets), joined


def _nodes(net):
    for _, node, _ in net.conn:
        yield node
    for nodes, _ in net.caps:
        yield from nodes
    for first, second, _ in net.res:
        yield first
        yield second


def _copy(net, rename, other, caps, res):
    def mapped(node):
        return rename[node] if node in rename else other(node)
    pins = {node for _, node, _ in net.conn}
    for nodes, value in net.caps:
        own = [node for node in nodes if net.owns(node, pins)]
        if not own:
            raise CheckError(f"net {net.name}: capacitance on {' '.join(nodes)} touches none of its nodes")
        caps.append((mapped(own[0]), value))
    for first, second, value in net.res:
        res.append((mapped(first), mapped(second), value))


def _strip_coordinates(rest):
    kept = []
    skip = 0
    for word in rest:
        if skip:
            skip -= 1
        elif word == "*C":
            skip = 2
        else:
            kept.append(word)
    return kept


# PASS-THROUGH TOP

def module_ports(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise CheckError(f"{netlist}: no module {module}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", match.group(2), re.M)
    if not ports:
        raise CheckError(f"{netlist}: module {module} declares no ports")
    return ports


def wrap(netlist, module, instance, top, out_dir):
    """A top that only passes the partition's ports through, with a netlist
    and a SPEF whose nets have no wire, for trying the flow on one level."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    ports = module_ports(netlist, module)
    lines = [f"// written by scripts/flat_timing.py wrap from {module}",
             f"module {top} ({', '.join(name for *_, name in ports)});"]
    for direction, width, _, _, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {module} {instance} ({', '.join(f'.{name}({name})' for *_, name in ports)});")
    lines.append("endmodule")
    (out_dir / f"{top}.v").write_text("\n".join(lines) + "\n")

    units = {"DIVIDER": "/", "DELIMITER": ":", "BUS_DELIMITER": "[]", "T_UNIT": "1 NS", "C_UNIT": "1 PF",
             "R_UNIT": "1 OHM", "L_UNIT": "1 HENRY"}
    spef = spef_header(top, "wrap", units)
    for direction, width, high, low, name in ports:
        bits = [name] if not width else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        outer, inner = ("I", "O") if direction == "input" else ("O", "I")
        for bit in bits:
            spef += [f"*D_NET {bit} 0", "*CONN", f"*P {bit} {outer}", f"*I {instance}:{bit} {inner}",
                     "*CAP", f"1 {bit} 0", "*RES", f"1 {bit} {instance}:{bit} 0.001", "*END", ""]
    (out_dir / f"{top}.spef").write_text("\n".join(spef) + "\n")


# SESSIONS

def inputs(args):
    """Every file the run reads, once each, so that all missing ones are named at once."""
    files = {}

    def add(path, what):
        files.setdefault(path, [])
        if what not in files[path]:
            files[path].append(what)

    add(args.top[1], f"top netlist ({args.top[0]})")
    copies = {}
    for instance, module, netlist, spef in args.part:
        copies.setdefault((module, netlist, spef), []).append(instance)
    for (module, netlist, _), instances in copies.items():
        add(netlist, f"{module} netlist ({', '.join(instances)})")
    for corner, *libraries in args.liberty:
        add(args.top[2].format(corner=corner), f"top SPEF at {corner}")
        for (module, _, spef), instances in copies.items():
            add(spef.format(corner=corner), f"{module} SPEF at {corner} ({', '.join(instances)})")
        for library in libraries:
            add(library, f"Liberty at {corner}")
    for mode, sdc in args.mode:
        add(sdc, f"SDC of {mode}")
    return [(" and ".join(what), path) for path, what in files.items()]


def session(args, corner, libraries, mode, sdc, stitched):
    out = Path(args.work) / f"{corner}_{mode}"
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    (out / "boundary.tsv").unlink(missing_ok=True)
    parts = []
    for instance, module, _, spef in args.part:
        parts += [instance, module, str(Path(spef.format(corner=corner)).resolve())]
    netlists = sorted({str(Path(netlist).resolve()) for _, _, netlist, _ in args.part})
    env = dict(os.environ,
               FLAT_LIBERTY=" ".join(str(Path(library).resolve()) for library in libraries),
               FLAT_NETLISTS=" ".join(netlists + [str(Path(args.top[1]).resolve())]),
               FLAT_TOP=args.top[0], FLAT_PARTS=" ".join(parts),
               FLAT_TOP_SPEF=str(Path(args.top[2].format(corner=corner)).resolve()),
               FLAT_STITCHED_SPEF=str(stitched.resolve()), FLAT_SDC=str(Path(sdc).resolve()),
               FLAT_ROOT=str(Path.cwd()), FLAT_OUT=str(out.resolve()), FLAT_CORNER=corner, FLAT_MODE=mode)
    return corner, mode, out, run_sta("flat_timing.tcl", env, out, args.timeout)


def views_session(args, corner, libraries, mode, sdc):
    out = Path(args.work) / f"{corner}_{mode}"
    out.mkdir(parents=True, exist_ok=True)
    (out / "boundary.tsv").unlink(missing_ok=True)
    env = dict(os.environ,
               BOUNDARY_LIBERTY=" ".join(str(Path(library).resolve()) for library in libraries),
               BOUNDARY_NETLIST=str(Path(args.top[1]).resolve()), BOUNDARY_TOP=args.top[0],
               BOUNDARY_PARTS=" ".join(word for part in args.part for word in part),
               BOUNDARY_SPEF=str(Path(args.top[2].format(corner=corner)).resolve()),
               BOUNDARY_SDC=str(Path(sdc).resolve()), BOUNDARY_ROOT=str(Path.cwd()), BOUNDARY_OUT=str(out.resolve()))
    return corner, mode, out, run_sta("boundary_views.tcl", env, out, args.timeout)


def run_sta(script, env, out, timeout):
    command = ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT_DIR / script)]
    with open(out / "sta.log", "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return f"sta did not start ({error})"
    if status != 0:
        errors = [line for line in (out / "sta.log").read_text(errors="replace").splitlines()
                  if line.startswith("Error")]
        return f"sta exited with {status} ({errors[-1] if errors else 'no error line'})"
    return None


# JUDGEMENT

def read_summary(path):
    found = {"clocks": {}, "paths": [], "skew": {}, "unclocked": [], "boundary": {}}
    if not path.is_file():
        raise CheckError(f"no {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            key = words[0]
            if key == "session":
                found["session"] = words[1:]
            elif key == "clock":
                found["clocks"][words[1]] = float(words[2])
            elif key == "annotation":
                found["annotation"] = (int(words[1]), int(words[2]), words[3] if len(words) > 3 else "")
            elif key == "slack":
                found[words[1]] = (float(words[2]), float(words[3]), int(words[4]), int(words[5]))
            elif key == "path":
                found["paths"].append((words[1], float(words[2]), words[3], words[4]))
            elif key == "skew":
                count = int(words[3])
                figures = (count, *map(float, words[4:7]), *words[7:9]) if count else (0,)
                found["skew"][(words[1], words[2])] = figures
            elif key == "unclocked":
                found["unclocked"].append((words[1], words[2], int(words[3]), words[4]))
            elif key == "boundary":
                found["boundary"][words[1]] = (int(words[2]), int(words[3]))
            elif key == "done" and len(words) == 1:
                found["done"] = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line '{line}'")
    for key in ("session", "annotation", "setup", "hold", "done"):
        if key not in found:
            raise CheckError(f"{path}: no '{key}' line")
    return found


def judge(args, results):
    failures = []
    rows = []
    paths = []
    skews = []
    for corner, mode, out, problem in results:
        label = f"{corner} {mode}"
        if problem:
            failures.append(f"{label}: {problem}")
            continue
        try:
            summary = read_summary(out / "summary.txt")
        except CheckError as error:
            failures.append(f"{label}: {error}")
            continue
        if not (out / "boundary.tsv").is_file():
            failures.append(f"{label}: no {out / 'boundary.tsv'}")

        loaded, partial, examples = summary["annotation"]
        if loaded or partial:
            failures.append(f"{label}: {loaded} loaded drivers without parasitics and {partial} with "
                            f"part of their net (first: {examples})")
        for check in ("setup", "hold"):
            worst, total, failing, endpoints = summary[check]
            rows.append((corner, mode, check, worst, total, failing, endpoints))
            if not endpoints:
                failures.append(f"{label}: no {check} endpoint is timed")
            elif worst < 0 or failing:
                failures.append(f"{label}: {check} WNS {worst:.1f} ps, TNS {total:.1f} ps, "
                                f"{failing} failing endpoints")
        for check in ("setup", "hold"):
            paths += [(label, *path) for path in summary["paths"] if path[0] == check][:args.show]

        for instance, side, count, example in summary["unclocked"]:
            failures.append(f"{label}: {instance}: {count} port registers {side} have no clock arrival "
                            f"(first: {example})")
        if args.clock not in summary["clocks"]:
            failures.append(f"{label}: no clock {args.clock}")
            continue
        period = summary["clocks"][args.clock]
        limit = 2 * max(SKEW_SHARE * period, SKEW_FLOOR_PS)
        for instance, *_ in args.part:
            inside = summary["skew"].get((instance, "inside"))
            outside = summary["skew"].get((instance, "outside"))
            if not inside or not outside or not inside[0] or not outside[0]:
                pins = summary["boundary"].get(instance, (0, 0))
                failures.append(f"{label}: {instance}: no port registers found on "
                                f"{'the inside' if not inside or not inside[0] else 'the outside'} "
                                f"({pins[0]} input and {pins[1]} output pins traced)")
                skews.append((label, instance, inside, outside, None, limit))
                continue
            spread = max(inside[3], outside[3]) - min(inside[1], outside[1])
            skews.append((label, instance, inside, outside, spread, limit))
            if spread > limit:
                failures.append(f"{label}: {instance}: port registers spread {spread:.1f} ps, "
                                f"over {limit:.1f} ps")

    print(f"{'corner':6} {'mode':6} {'check':6} {'WNS (ps)':>9} {'TNS (ps)':>10} {'failing':>8} {'endpoints':>10}")
    for corner, mode, check, worst, total, failing, endpoints in rows:
        print(f"{corner:6} {mode:6} {check:6} {worst:9.2f} {total:10.2f} {failing:8} {endpoints:10}")
    if paths:
        print("\nworst paths (slack in ps, startpoint, endpoint)")
        for label, check, slack, start, end in paths:
            print(f"  {label:10} {check:5} {slack:8.2f}  {start} -> {end}")
    if skews:
        print("\nport registers, clock arrival in ps (count min/mean/max), inside and outside each partition")
        for label, instance, inside, outside, spread, limit in skews:
            shown = "n/a" if spread is None else f"{spread:6.1f}"
            print(f"  {label:10} {instance:9} inside {_arrivals(inside)}  outside {_arrivals(outside)}  "
                  f"spread {shown} (limit {limit:.1f})")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def _arrivals(figures):
    if not figures or not figures[0]:
        return f"{'none':>24}"
    return f"{figures[0]:5} {figures[1]:6.1f}/{figures[2]:6.1f}/{figures[3]:6.1f}"


def run(args):
    missing = [(what, path) for what, path in inputs(args) if not Path(path).is_file()]
    if missing:
        for what, path in missing:
            print(f"FAIL missing {what}: {path}")
        print("FLAT TIMING FAIL")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    stitched = {}
    for corner, *_ in args.liberty:
        top_spef = args.top[2].format(corner=corner)
        parts = {instance: spef.format(corner=corner) for instance, _, _, spef in args.part}
        stitched[corner] = work / f"{corner}_boundary.spef"
        try:
            nets, joined = stitch(top_spef, parts, stitched[corner])
        except CheckError as error:
            print(f"FAIL {corner}: {error}")
            print("FLAT TIMING FAIL")
            return 1
        print(f"{corner}: {nets} top nets reach a partition pin, {joined} joined to the partition's own net")

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, *libraries in args.liberty:
            for mode, sdc in args.mode:
                jobs.append(pool.submit(session, args, corner, libraries, mode, sdc, stitched[corner]))
        results = [job.result() for job in jobs]
    return judge(args, results)


def views(args):
    files = [(f"top netlist ({args.top[0]})", args.top[1])]
    for corner, *libraries in args.liberty:
        files.append((f"top SPEF at {corner}", args.top[2].format(corner=corner)))
        files += [(f"Liberty at {corner}", library) for library in libraries]
    files += [(f"SDC of {mode}", sdc) for mode, sdc in args.mode]
    missing = [(what, path) for what, path in files if not Path(path).is_file()]
    if missing:
        for what, path in missing:
            print(f"FAIL missing {what}: {path}")
        print("BOUNDARY VIEWS FAIL")
        return 1

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner, *libraries in args.liberty:
            for mode, sdc in args.mode:
                jobs.append(pool.submit(views_session, args, corner, libraries, mode, sdc))
        results = [job.result() for job in jobs]

    failures = []
    for corner, mode, out, problem in results:
        table = out / "boundary.tsv"
        if problem:
            failures.append(f"{corner} {mode}: {problem}")
        elif not table.is_file():
            failures.append(f"{corner} {mode}: no {table}")
        else:
            print(f"{corner} {mode}: {len(table.read_text().splitlines()) - 1} pins in {table}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("BOUNDARY VIEWS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("run")
    timing.add_argument("--top", nargs=3, required=True, metavar=("MODULE", "NETLIST", "SPEF"))
    timing.add_argument("--part", nargs=4, action="append", default=[],
                        metavar=("INSTANCE", "MODULE", "NETLIST", "SPEF"))
    timing.add_argument("--liberty", nargs="+", action="append", required=True, metavar="CORNER FILE")
    timing.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    timing.add_argument("--clock", default="core_clk")
    timing.add_argument("--work", required=True)
    timing.add_argument("--jobs", type=int, default=2)
    timing.add_argument("--timeout", type=int, default=3600)
    timing.add_argument("--show", type=int, default=3)

    boundary = commands.add_parser("views")
    boundary.add_argument("--top", nargs=3, required=True, metavar=("MODULE", "NETLIST", "SPEF"))
    boundary.add_argument("--part", nargs=2, action="append", required=True, metavar=("INSTANCE", "MODULE"))
    boundary.add_argument("--liberty", nargs="+", action="append", required=True, metavar="CORNER FILE")
    boundary.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    boundary.add_argument("--work", required=True)
    boundary.add_argument("--jobs", type=int, default=2)
    boundary.add_argument("--timeout", type=int, default=3600)

    wrapper = commands.add_parser("wrap")
    wrapper.add_argument("netlist")
    wrapper.add_argument("module")
    wrapper.add_argument("instance")
    wrapper.add_argument("top")
    wrapper.add_argument("out_dir")

    args = parser.parse_args()
    try:
        if args.command == "wrap":
            wrap(args.netlist, args.module, args.instance, args.top, args.out_dir)
            return 0
        if not args.part:
            raise CheckError("no partition given")
        if any(len(entry) < 2 for entry in args.liberty):
            raise CheckError("--liberty needs a corner and at least one file")
        return views(args) if args.command == "views" else run(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("BOUNDARY VIEWS FAIL" if args.command == "views" else "FLAT TIMING FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
