#!/usr/bin/env python3
import argparse
import decimal
import os
import re
import shutil
import subprocess
import sys

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_release.py")


# BAD COPIES OF ONE RELEASE'S VIEWS
def copy_views(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in os.listdir(source):
        if name.endswith((".lef", ".lib")):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def rewrite(source, target, name, change):
    os.remove(os.path.join(target, name))
    with open(os.path.join(source, name)) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit("%s: the fault did not apply" % name)
    with open(os.path.join(target, name), "w") as handle:
        handle.write(changed)


def move_pin(text, pin, step):
    """Move the first rectangle of one pin along y by step um."""
    block = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S)
    if not block:
        return text
    rectangle = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x1, y1, x2, y2 = (decimal.Decimal(value) for value in rectangle.groups())
    moved = "RECT  %s %s %s %s ;" % (x1, y1 + step, x2, y2 + step)
    start = block.start() + rectangle.start()
    return text[:start] + moved + text[block.start() + rectangle.end():]


def move_arc(text, pin, kind, step):
    """Move every value of one pin's arc by step ns."""
    block = re.search(r'\n    pin\("%s"\) \{\n.*?\n    \}\n' % re.escape(pin), text, re.S)
    if not block:
        return text
    arc = re.search(r"timing_type : %s;.*?\n      \}\n" % kind, block.group(0), re.S)
    moved = re.sub(r'values\("([-0-9.]+)"\)', lambda match: 'values("%.5f")' % (float(match.group(1)) + step),
                   arc.group(0))
    start = block.start() + arc.start()
    return text[:start] + moved + text[start + len(arc.group(0)):]


def compare(name, views, target, expect_pass, messages):
    report = os.path.join(target, "release_comparison.txt")
    result = subprocess.run([sys.executable, COMPARE, "--old", views, "--new", target, "--report", report],
                            capture_output=True, text=True)
    log = os.path.join(target, "compare.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    text = result.stdout
    if os.path.exists(report):
        with open(report) as handle:
            text += handle.read()
    missed = [message for message in messages if message not in text]
    if (result.returncode == 0) != expect_pass or missed:
        print("%s: compare_release.py exited %d, not seen: %s, see %s"
              % (name, result.returncode, "; ".join(missed) or "none", log))
        return False
    for line in dict.fromkeys(line.strip() for line in text.splitlines()):
        if any(message in line for message in messages):
            print("  " + line)
    print("%s: compare_release.py %s as expected (exit %d)" % (name, "passed" if expect_pass else "failed",
                                                               result.returncode))
    return True


def main():
    parser = argparse.ArgumentParser(description="Require the release comparison to catch faults put into a copy.")
    parser.add_argument("--views", default="build/handoff", help="hand-off folder that the copies are made from")
    parser.add_argument("--work", default="build/release_views_bad")
    args = parser.parse_args()
    passed = True

    # SAME VIEWS
    target = os.path.join(args.work, "same")
    copy_views(args.views, target)
    passed &= compare("views against themselves", args.views, target, True, ["RESULT PASS"])

    # MOVED PIN
    # rx_valid's shape moves one met3 track (0.68 um) along the west edge, and nothing else changes.
    target = os.path.join(args.work, "moved_pin")
    copy_views(args.views, target)
    rewrite(args.views, target, "hull_eq.lef", lambda text: move_pin(text, "rx_valid", decimal.Decimal("0.68")))
    passed &= compare("rx_valid moved by 0.68 um", args.views, target, False,
                      ["FAIL: abstract pin rx_valid: port 1 shape", "RESULT FAIL"])

    # TRUNCATED VIEW
    target = os.path.join(args.work, "truncated_view")
    copy_views(args.views, target)
    rewrite(args.views, target, "hull_eq_tt_025C_1v80.lib", lambda text: text[:len(text) // 2])
    passed &= compare("tt view cut in half", args.views, target, False,
                      ["hull_eq_tt_025C_1v80.lib: ends inside a group", "RESULT FAIL"])

    # ABSTRACT WITHOUT PINS AND A MISSING VIEW
    target = os.path.join(args.work, "no_pins")
    copy_views(args.views, target)
    rewrite(args.views, target, "hull_eq.lef",
            lambda text: re.sub(r"^  PIN (\S+)\n.*?\n  END \1\n", "", text, flags=re.S | re.M))
    os.remove(os.path.join(target, "hull_eq_ss_100C_1v60.lib"))
    passed &= compare("abstract without pins, no ss view", args.views, target, False,
                      ["MACRO hull_eq has no pins", "hull_eq_ss_100C_1v60.lib is missing", "RESULT FAIL"])

    # MOVED ARC
    # A moved arc is listed with its size and does not fail the comparison.
    target = os.path.join(args.work, "moved_arc")
    copy_views(args.views, target)
    rewrite(args.views, target, "hull_eq_ff_n40C_1v95.lib", lambda text: move_arc(text, "rx_last", "hold_rising", 0.03))
    passed &= compare("rx_last hold moved by 30 ps at ff", args.views, target, True,
                      ["rx_last              clk        hold_rising                        ff_n40C_1v95     +0.03000",
                       "RESULT PASS"])

    print("RELEASE COMPARISON BAD INPUTS CAUGHT" if passed else "RELEASE COMPARISON BAD INPUTS MISSED")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
