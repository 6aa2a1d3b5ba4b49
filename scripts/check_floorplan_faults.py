#!/usr/bin/env python3
"""Run the floorplan check on damaged copies of the routed tops, each of which must fail its own rule."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHECK = os.path.join(PROJECT_DIR, "scripts", "check_floorplan.py")
CONFIGS = {
    "fence_tracker": os.path.join(PROJECT_DIR, "flow", "fence_tracker", "config.mk"),
    "fence_tracker_rev2": os.path.join(PROJECT_DIR, "flow", "fence_tracker_rev2", "config.mk"),
}

# a y inside the ceded strip and the base revision's north tenth (DEF units)
STRIP_Y = 240000


class Unchanged(Exception):
    pass


def replace(text, pattern, replacement, count=1):
    # a damage that does not land exactly where it was meant to would leave the copy intact
    found = len(re.findall(pattern, text, re.M))
    if found != count:
        raise Unchanged("%r matched %d times, not %d" % (pattern[:60], found, count))
    return re.sub(pattern, replacement, text, flags=re.M)


def pin_place(name):
    return r"^(    - %s \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)" % re.escape(name)


def move_pin(name, y=None, dy=0):
    def damage(text):
        return replace(text, pin_place(name), lambda m: "%s%s %d" % (
            m.group(1), m.group(2), (int(m.group(3)) if y is None else y) + dy))
    return damage


def add_route(net, line):
    # the line goes in after the net's first routing statement
    def damage(text):
        return replace(text, r"^(    - %s \(.*\n(?:      .*\n)*?      \+ ROUTED .*)$" % re.escape(net),
                       lambda m: m.group(1) + "\n      " + line)
    return damage


def move_driver(port, y):
    def damage(text):
        driver = re.search(r"^    - %s \( PIN %s \) \( (\S+) " % (re.escape(port), re.escape(port)), text, re.M)
        if not driver:
            raise Unchanged("no driver of %s" % port)
        return replace(text, r"^(    - %s \S+ .*\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+" % re.escape(driver.group(1)),
                       lambda m: "%s%d" % (m.group(1), y))
    return damage


def move_component(name, dx):
    def damage(text):
        return replace(text, r"^(    - %s \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+)" % re.escape(name),
                       lambda m: "%s%d" % (m.group(1), int(m.group(2)) + dx))
    return damage


def set_die_top(top):
    def damage(text):
        return replace(text, r"^(DIEAREA \( 0 0 \) \( \d+ )\d+", lambda m: "%s%d" % (m.group(1), top))
    return damage


def drop_section(section):
    def damage(text):
        return replace(text, r"^%s \d+ ;\n(?:.*\n)*?END %s\n" % (section, section), "")
    return damage


def widen_corridor(text):
    # the blockages east of the corridor start 0.54 um further east on every layer
    starts = [int(x) for x in re.findall(r"^    - LAYER M1 RECT \( (\d+) ", text, re.M) if int(x) > 0]
    if len(starts) != 1:
        raise Unchanged("%d blockages east of the corridor on M1" % len(starts))
    return replace(text, r"(- LAYER M\d RECT \( )%d " % starts[0], lambda m: "%s%d " % (m.group(1), starts[0] + 540), 7)


def faults(text, level):
    link_x = int(re.search(pin_place("err_link"), text, re.M).group(2))
    if level == "fence_tracker_rev2":
        return [
            ("cell in the strip", move_driver("err_link", STRIP_Y), "no instance reaches above the north edge at"),
            ("wire above the edge", add_route("err_link", "NEW M5 ( %d 232524 ) ( * %d )" % (link_x, STRIP_Y)),
             "no signal wire or via reaches above the north edge"),
            ("via above the edge", add_route("err_link", "NEW M4 ( %d %d ) VIA45" % (link_x, STRIP_Y)),
             "no signal wire or via reaches above the north edge"),
            ("strap above the edge", add_route("VDD", "NEW M7 544 + SHAPE STRIPE ( 200016 230000 ) ( 200016 %d )" % STRIP_Y),
             "no supply strap or via reaches above the north edge"),
            ("pin in the strip", move_pin("desc_data[0]", y=STRIP_Y), "no pin shape reaches above the north edge"),
            ("west pin one track north", move_pin("desc_data[0]", dy=48),
             "every pin stands where the pin file puts it (desc_data[0] moved"),
            ("err_link off the north edge", move_pin("err_link", y=232000), "pin err_link is on the inside edge, planned north"),
            ("channel opened", move_component("u_slice2", 1296), "channel between u_epoch and u_slice2 is 12.10 um"),
            ("outline above the 90% line", set_die_top(234000),
             "the outline ends at 234.000 um, at or below the base revision's 90% line"),
            ("outline past the margin", set_die_top(233700), "the outline ends 1.23 um above the core (at most the margin"),
            ("no SPECIALNETS section", drop_section("SPECIALNETS"),
             "every route, strap and pin shape of the layout is read (no SPECIALNETS section)"),
            ("unreadable route", add_route("err_link", "NEW M5 ( %d 232524 ) VIRTUAL ( 1 2 )" % link_x),
             "every route, strap and pin shape of the layout is read (1 unread"),
        ]
    return [
        ("cell in the tenth", move_driver("err_link", STRIP_Y), "no cell in the north tenth"),
        ("wire beside the corridor", add_route("err_link", "NEW M3 ( 100008 235000 ) ( * %d )" % STRIP_Y),
         "no signal route in the north tenth outside the corridor"),
        ("other net in the corridor", add_route("desc_data[0]", "NEW M3 ( %d 235000 ) ( * %d )" % (link_x + 540, STRIP_Y)),
         "no net but the error outputs' is routed in the north tenth"),
        ("strap in the tenth", add_route("VDD", "NEW M7 544 + SHAPE STRIPE ( 200016 230000 ) ( 200016 %d )" % STRIP_Y),
         "no supply strap, via or pin in the north tenth"),
        ("pin in the tenth", move_pin("desc_data[0]", y=STRIP_Y), "no pin but the error outputs in the north tenth"),
        ("corridor widened", widen_corridor, "the blockages on M1 to M7 leave one corridor over the north tenth, at most 6.48 um wide"),
        ("no BLOCKAGES section", drop_section("BLOCKAGES"), "the blockages on M1 to M7 leave one corridor over the north tenth"),
    ]


def judge(case, lefs, keep):
    level, name, path, expected = case
    result = subprocess.run([sys.executable, CHECK, "--config", CONFIGS[level], "--def", path, "--lef"] + lefs,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(path[:-4] + ".log", "w") as handle:
        handle.write(result.stdout)
    if not keep:
        os.remove(path)
    failures = [line[6:] for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    if expected is None:
        good = result.returncode == 0 and not failures and re.search(r"^\w+: 0 failures$", result.stdout, re.M) is not None
    else:
        good = result.returncode != 0 and any(expected in line for line in failures)
    return good, result.returncode, failures, (result.stdout.splitlines() or [""])[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(PROJECT_DIR, "build"))
    parser.add_argument("--work", default=os.path.join(PROJECT_DIR, "build", "check_floorplan_faults"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # copies
    cases = []
    wrong = []
    for level in CONFIGS:
        text = open(os.path.join(args.source, level, "final.def")).read()
        intact = os.path.join(args.work, "%s_intact.def" % level)
        with open(intact, "w") as handle:
            handle.write(text)
        cases.append((level, "intact copy", intact, None))
        for number, (name, damage, expected) in enumerate(faults(text, level), 1):
            try:
                damaged = damage(text)
            except Unchanged as error:
                wrong.append("%s %s: not damaged, %s" % (level, name, error))
                continue
            path = os.path.join(args.work, "%s_%02d.def" % (level, number))
            with open(path, "w") as handle:
                handle.write(damaged)
            cases.append((level, name, path, expected))

    # checks
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: judge(case, args.lef, args.keep), cases))

    for (level, name, path, expected), (good, code, failures, last) in zip(cases, results):
        print("%s  %-18s %-28s %s, exit %d, %s" % ("pass" if good else "FAIL", level, name, os.path.basename(path), code, last))
        for line in [f for f in failures if expected and expected in f] or failures[:3]:
            print("      FAIL  %s" % line)
        if not good:
            wrong.append("%s %s" % (level, name))
            if expected:
                print("      no failure of: %s" % expected)
    for line in wrong:
        print("wrong  %s" % line)
    print("check_floorplan_faults: %d cases, %d wrong" % (len(cases), len(wrong)))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
