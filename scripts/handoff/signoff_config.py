#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# signoff_config.py -- modes, corners and power plan from sign-off's TOML
# ------------------------------------------------------------------------------
import re
import sys
import tomllib
from pathlib import Path


def merge(merged, config):
    for key, value in config.items():
        if isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        elif isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def expand(text, variables):
    """A path with entries of [vars] put in for $name."""
    def value(match):
        if match.group(1) not in variables:
            sys.exit(f"{text}: ${match.group(1)} is not in [vars]")
        return variables[match.group(1)]
    return re.sub(r"\$(\w+)", value, text)


def load(path):
    """The configuration with its included files, lists added up."""
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        merged = merge(merged, load(expand(name, config.get("vars", {}))))
    return merge(merged, config)


def corners(config):
    names = []
    for corner in config.get("corner", []):
        if corner["name"] not in names:
            names.append(corner["name"])
    return names


def main():
    config = load(sys.argv[1])
    query = sys.argv[2]
    modes = config["mode"]
    if query == "runs":
        print(" ".join(f"{mode['name']}_{corner}" for mode in modes
                       for corner in mode.get("corners", corners(config))))
    elif query == "modes":
        print(" ".join(mode["name"] for mode in modes))
    elif query == "sdc":
        print(" ".join(next(mode for mode in modes if mode["name"] == sys.argv[3])["sdc"]))
    elif query == "macro-mw":
        print(" ".join(f"{name} {value}" for name, value in config["power"]["macro_mw"].items()))
    elif query == "ir-limit":
        print(config["limits"]["ir_drop_pct"])
    else:
        sys.exit(f"unknown query {query}")


if __name__ == "__main__":
    main()
