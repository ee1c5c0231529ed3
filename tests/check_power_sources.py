"""Holds the [power] sources of the sign-off configuration to the taps that the power-grid stage wrote.

Usage: check_power_sources.py CONFIG.toml POWER_SOURCES.toml
Exits 1 when a rail's taps differ or either file lacks a rail, and prints one line per rail.
"""
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        found = tomllib.load(handle).get("power", {}).get("sources", {})
    return {rail: [[layer, round(x, 3), round(y, 3)] for layer, x, y in taps] for rail, taps in found.items()}


def main(config, written):
    wanted, built = sources(config), sources(written)
    failures = 0
    for rail in ("VDD", "VDD_SW", "VSS"):
        same = rail in wanted and rail in built and wanted[rail] == built[rail]
        print(f"{'PASS' if same else 'FAIL'} {rail}: configuration {wanted.get(rail)} grid {built.get(rail)}")
        failures += not same
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
