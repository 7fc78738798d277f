#!/usr/bin/env python3
# ============================================================================
# signoff_modes.py  the modes that a sign-off configuration times
# ============================================================================
# Prints one line for each mode of the configuration and of the files that it
# includes, in their order: the mode's name, its constraints file and its
# variables as NAME=VALUE words. The own timing checks run once for each
# line, so a configuration without modes, or a mode whose constraints they
# cannot read as one file, is an error.
#
# usage: signoff_modes.py CONFIG.toml

import sys
import tomllib


def modes(path, seen):
    if path in seen:
        sys.exit(f"{path} is included twice")
    seen.add(path)
    with open(path, "rb") as file:
        config = tomllib.load(file)
    found = []
    for include in config.get("include", []):
        found += modes(include, seen)
    found += config.get("mode", [])
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_modes.py CONFIG.toml")
    found = modes(sys.argv[1], set())
    if not found:
        sys.exit(f"{sys.argv[1]} times no mode")
    names = [mode["name"] for mode in found]
    if len(set(names)) != len(names):
        sys.exit(f"{sys.argv[1]} names a mode twice: {' '.join(names)}")
    for mode in found:
        sdc = mode.get("sdc", [])
        if len(sdc) != 1:
            sys.exit(f"mode {mode['name']} has {len(sdc)} constraint files, and the checks read one")
        words = [f"{name}={value}" for name, value in mode.get("vars", {}).items()]
        if any(" " in word for word in words):
            sys.exit(f"mode {mode['name']} has a variable with a space")
        print(" ".join([mode["name"], sdc[0]] + words))


if __name__ == "__main__":
    main()
