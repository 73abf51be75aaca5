#!/usr/bin/env python3
"""Write a sign-off configuration that measures power and static IR on another window.

A locked limits file fixes the [power] window (from_ns, to_ns), and signoff refuses to set a key
again in an including file. This script writes, under --out, a copy of the configuration and of
the limits file that it includes, with the window's lines changed:

  idle   from the run's start to FIGURE traffic_start_ns (power-on and ring programming)
  whole  the whole workload run (no window)

The copies are for --only power,ir runs: their name differs, so they are no sign-off of the design.
Exits 1 if the configuration does not include one limits file, or the limits file does not set
from_ns and to_ns once each under [power].
"""
import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"window_config: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--window", required=True, choices=["idle", "whole"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = pathlib.Path(args.config)
    text = config.read_text()
    includes = re.findall(r'^include = "([^"]+)"$', text, re.M)
    if len(includes) != 1:
        fail(f"{config}: expected one include line, found {len(includes)}")
    limits_path = pathlib.Path(includes[0])
    limits = limits_path.read_text()

    lines = limits.split("\n")
    section = None
    found = {"from_ns": [], "to_ns": []}
    for number, line in enumerate(lines):
        header = re.match(r"^\[([^\]]+)\]\s*$", line)
        if header:
            section = header.group(1)
            continue
        key = re.match(r"^(from_ns|to_ns)\s*=", line)
        if key and section == "power":
            found[key.group(1)].append(number)
    for key, numbers in found.items():
        if len(numbers) != 1:
            fail(f"{limits_path}: expected {key} once under [power], found {len(numbers)}")

    drop = {found["from_ns"][0]}
    if args.window == "whole":
        drop.add(found["to_ns"][0])
    else:
        lines[found["to_ns"][0]] = 'to_ns = "traffic_start_ns"'
    note = f"# written by scripts/window_config.py from {limits_path}: power window '{args.window}'"
    new_limits = "\n".join([note] + [line for number, line in enumerate(lines) if number not in drop])

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stem = config.stem
    limits_out = out / f"{stem}_{args.window}.limits.toml"
    config_out = out / f"{stem}_{args.window}.toml"
    limits_out.write_text(new_limits)

    preamble = re.split(r"^\[", text, maxsplit=1, flags=re.M)[0]
    name = re.findall(r'^name = "([^"]+)"$', preamble, re.M)
    new_text = text.replace(f'include = "{includes[0]}"', f'include = "{limits_out}"', 1)
    if name:
        new_text = new_text.replace(f'name = "{name[0]}"', f'name = "{name[0]}_{args.window}"', 1)
    else:
        new_text = new_text.replace(f'include = "{limits_out}"',
                                    f'include = "{limits_out}"\nname = "{stem}_{args.window}"', 1)
    config_out.write_text(f"# written by scripts/window_config.py from {config}\n" + new_text)
    print(config_out)


if __name__ == "__main__":
    main()
