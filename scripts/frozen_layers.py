#!/usr/bin/env python3
"""The [frozen] layers of a metal-only sign-off configuration against the revision's top layer: every
metal layer above it and every via from it up must be frozen, and nothing else."""
import argparse
import re
import sys
import tomllib

TOP_METAL = 9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration")
    parser.add_argument("top_layer", help="the revision's top layer (M4)")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        frozen = set(tomllib.load(handle).get("frozen", {}).get("layers", []))
    match = re.fullmatch(r"M(\d)", args.top_layer)
    if not match:
        sys.exit(f"frozen_layers: {args.top_layer} is not a metal layer")
    top = int(match.group(1))
    wanted = {f"M{layer}" for layer in range(top + 1, TOP_METAL + 1)} | {f"V{layer}" for layer in range(top, TOP_METAL)}
    if frozen != wanted:
        print(f"frozen_layers: FAIL {args.config} freezes {' '.join(sorted(frozen)) or 'nothing'}, "
              f"but a revision up to M{top} must freeze {' '.join(sorted(wanted))}")
        return 1
    print(f"frozen_layers: {args.config} freezes every layer above M{top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
