#!/usr/bin/env python3
"""Voltage source files for the grid analysis, from the bump feed points of the sign-off configuration."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--layer", required=True, help="top supply layer, the only one a source may sit on")
    parser.add_argument("--size", type=float, required=True, help="side of each source square in um")
    parser.add_argument("--net", action="append", required=True, metavar="NET=VOLTS:FILE",
                        help="a supply net, its voltage and the file to write")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except OSError as error:
        sys.exit(f"cannot read {args.config}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        sys.exit(f"{args.config}: {error}")

    for entry in args.net:
        net, _, rest = entry.partition("=")
        volts, _, path = rest.partition(":")
        points = sources.get(net)
        if not points:
            sys.exit(f"{args.config}: no power.sources.{net}")
        lines = []
        for layer, x, y in points:
            if layer != args.layer:
                sys.exit(f"{args.config}: a {net} source sits on {layer}, the grid is fed on {args.layer} only")
            lines.append(f"{x:.3f}, {y:.3f}, {args.size:g}, {float(volts):g}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{net}: {len(lines)} sources at {float(volts):g} V on {args.layer} in {path}")


if __name__ == "__main__":
    main()
