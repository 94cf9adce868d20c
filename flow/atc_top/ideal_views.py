#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def without_clock_tree_paths(text):
    kept = []
    position = 0
    dropped = 0
    for match in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = text[match.start():end + 1]
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group):
            kept.append(text[position:match.start()])
            position = end + 2 if text[end + 1:end + 2] == "\n" else end + 1
            dropped += 1
    kept.append(text[position:])
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", help="folder/name of each partition, as folder/atc_slice")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for view in args.views:
        name = os.path.basename(view)
        shutil.copy(view + ".lef", os.path.join(args.out, name + ".lef"))
        for corner in ("slow", "fast"):
            text, dropped = without_clock_tree_paths(open(f"{view}_{corner}.lib").read())
            with open(os.path.join(args.out, f"{name}_{corner}.lib"), "w") as lib:
                lib.write(text)
            print(f"{name}_{corner}.lib: {dropped} clock tree path arcs dropped")


if __name__ == "__main__":
    main()
