#!/usr/bin/env python3
"""Write each SRAM's [[timing.macro_pin]] reason in signoff/hull_eq.toml from a sign-off run's slew reports."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
ROW = re.compile(r"^(u_\w+)\.u_macro/((?:addr|wmask)\d\[\d+\])\s+([0-9.]+)\s+([0-9.]+)\s+")


def read_slews(run, corner):
    report = run / "timing" / "func" / corner / "max_slew.rpt"
    if not report.is_file():
        sys.exit(f"{report} is missing")
    slews = {}
    for line in report.read_text().splitlines():
        match = ROW.match(line)
        if match:
            slews[(match[1], match[2])] = float(match[4])
    if not slews:
        sys.exit(f"{report} lists no SRAM address or mask pin")
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off output folder, such as build/signoff/full")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/hull_eq.toml")
    parser.add_argument("--label", required=True, help="run named in each reason, such as 'run 6'")
    arguments = parser.parse_args()

    slews = {label: read_slews(arguments.run, corner) for label, corner in CORNERS}
    text = arguments.config.read_text()
    entries = re.split(r"(?=^\[\[timing\.macro_pin\]\]\n)", text, flags=re.M)
    written = 0
    for index, entry in enumerate(entries):
        if not entry.startswith("[[timing.macro_pin]]"):
            continue
        pins = re.findall(r'"(u_\w+)\.u_macro/((?:addr|wmask)\d\[\d+\])"', entry)
        if not pins:
            continue
        missing = [f"{sram}/{pin}" for sram, pin in pins if any((sram, pin) not in slews[label] for label, _ in CORNERS)]
        if missing:
            sys.exit(f"no slew in the reports for {', '.join(missing[:5])}")
        parts = []
        for label, _ in CORNERS:
            values = [slews[label][pin] for pin in pins]
            parts.append(f"{min(values):.3f} to {max(values):.3f} ns at {label}")
        worst = max(pins, key=lambda pin: slews["ss"][pin])[1]
        reason = (f"Each pin is driven by a clkinv_16 fixed beside it, and measures {parts[0]}, {parts[1]} and {parts[2]} "
                  f"(worst {worst}) in {arguments.label}, against the kit's 0.04 ns.")
        entries[index] = re.sub(r'^reason = ".*"$', f'reason = "{reason}"', entry, count=1, flags=re.M)
        written += 1
    if written != 6:
        sys.exit(f"expected six SRAM entries, found {written}")
    arguments.config.write_text("".join(entries))
    print(f"{arguments.config}: {written} reasons written from {arguments.run}")


if __name__ == "__main__":
    main()
