#!/usr/bin/env python3
# ============================================================================
# cell_share.py : hold-buffer area and SLVT share of each level
# ============================================================================
"""Hold-buffer area share and SLVT share of prx_top and prx_part.

Reads each level's final OpenROAD database. The shares count standard cells
only: macros, fill, decap and well taps are left out. A hold cell is an
instance that a hold repair of any mode inserted, counted by its inserting
step (HOLD_STEPS): the resizer's repair_timing -hold in the flow and in the
ECO rounds, whose cells are TIMING buffers named "hold" and a serial number,
and the ECO's test-mode hold step, whose delay buffers are named
eco_test_hold_<round>_<n>. Each step's count is checked against the lines
that the step writes to the flow logs. A buffer whose name holds "hold" but
fits no step, and a log line that reports hold cells in a form that no step
reads, fail the level, so that a new hold step cannot stay outside the share.

Runs under "openroad -python", and starts itself there when run by python3.
"""

import argparse
import collections
import glob
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7")
LOGS = os.path.join(ROOT, "build", "flow", "logs", "asap7")

HOLD_AREA_PCT_MAX = 10.0
SLVT_CELL_PCT_MAX = 35.0
PARTITION_COPIES  = 4

BUFFER_MASTER  = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
REPAIR_NAME    = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)")

# Steps that insert hold cells: name, instance name, whether the resizer
# marks its cells TIMING, and the log line that counts what it inserted
HOLD_STEPS = (
    ("repair_timing -hold", re.compile(r"^hold\d+$"), True,
     re.compile(r"RSZ-0032\]? Inserted (\d+) hold buffers")),
    ("ECO test-mode hold", re.compile(r"^eco_test_hold_\d+_\d+$"), False,
     re.compile(r"^Round \d+ test-mode hold buffers (\d+)$")),
)
HOLD_WORD      = re.compile(r"hold", re.IGNORECASE)
# A log line that reports inserted hold cells; each must be read by a step
# or be one of the detail lines below
HOLD_REPORT    = re.compile(r"(?i)(insert|add)\w*\s+\d+\s+.*hold|hold\s+(buffers|cells)\s+\d+\s*$"
                            r"|\d+\s+delay\s+(buffers|cells)\s*$")
HOLD_DETAIL    = re.compile(r"^ECO test hold: \S+ at -?[\d.]+ ps, (\d+) delay buffers$")
# The clock tree's delay buffers (delaybuf) balance insertion delay, not hold
NOT_HOLD       = re.compile(r"CTS-0036\]?\s+inserted \d+ delay buffers")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "BLOCK"}

failures = 0


def item(passed, level, name, value, limit, detail=""):
    global failures
    if not passed:
        failures += 1
    status = "PASS" if passed else "FAIL"
    print(f"{status:4}  {level:9} {name:28} {value:>10}  {limit:10} {detail}")


def note(level, text):
    print(f"NOTE  {level:9} {text}")


# ============================================================================
# Database
# ============================================================================

def read_level(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron() ** 2

    figures = collections.Counter()
    hold_masters = collections.Counter()
    hold_steps = collections.Counter()
    stray_hold = []
    timing_buffers = collections.Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in PHYSICAL_TYPES or master.isBlock():
            continue
        name = instance.getName()
        master_name = master.getName()
        area = master.getWidth() * master.getHeight() / scale
        figures["cells"] += 1
        figures["area"] += area
        if master_name.endswith("_SL"):
            figures["slvt_cells"] += 1
            figures["slvt_area"] += area
        is_buffer = bool(BUFFER_MASTER.match(master_name))
        is_timing = instance.getSourceType() == "TIMING"
        step = next((step for step in HOLD_STEPS if step[1].match(name)), None)
        if step is not None:
            if is_buffer and (is_timing or not step[2]):
                figures["hold_cells"] += 1
                figures["hold_area"] += area
                hold_masters[master_name] += 1
                hold_steps[step[0]] += 1
            else:
                stray_hold.append(f"{name} ({master_name}, {instance.getSourceType()})")
        elif is_buffer and HOLD_WORD.search(name):
            stray_hold.append(f"{name} ({master_name}, no hold step)")
        elif is_buffer and is_timing:
            match = REPAIR_NAME.match(name)
            timing_buffers[match.group(1) if match else "other"] += 1
    return figures, hold_masters, hold_steps, stray_hold, timing_buffers


def logged_hold_cells(folders):
    """Cells that each hold step logged, the detail lines' total, and the
    lines that report hold cells in a form that nothing reads."""
    totals = collections.Counter()
    detail = 0
    unread = []
    logs = sorted(path for folder in folders for path in glob.glob(os.path.join(folder, "*.log")))
    for path in logs:
        with open(path, errors="replace") as stream:
            for line in stream:
                line = line.strip()
                read = False
                for step in HOLD_STEPS:
                    match = step[3].search(line)
                    if match:
                        totals[step[0]] += int(match.group(1))
                        read = True
                match = HOLD_DETAIL.match(line)
                if match:
                    detail += int(match.group(1))
                    read = True
                if not read and HOLD_REPORT.search(line) and not NOT_HOLD.search(line):
                    unread.append(f"{os.path.basename(path)}: {line}")
    return totals, detail, unread, len(logs)


# ============================================================================
# Judgement
# ============================================================================

def judge(level, odb_path, log_folder):
    if not os.path.isfile(odb_path):
        item(False, level, "database", "-", "-", f"{odb_path} is missing")
        return None
    note(level, f"database {odb_path}")
    try:
        figures, hold_masters, hold_steps, stray_hold, timing_buffers = read_level(odb_path)
    except Exception as error:  # an unreadable database fails the level
        item(False, level, "database", "-", "-", str(error))
        return None
    if figures["cells"] == 0:
        item(False, level, "standard cells", "0", "> 0", "no standard cells in the database")
        return None

    # Hold-cell rule
    item(not stray_hold, level, "hold cells fit a hold step", str(len(stray_hold)), "0 others",
         f"such as {stray_hold[0]}" if stray_hold else "")
    missing = [folder for folder in log_folder or [] if not os.path.isdir(folder)]
    if log_folder is None:
        note(level, "no flow logs given, so the hold counts are not compared with the logs")
    elif missing:
        item(False, level, "hold count against logs", "-", "-", f"{missing[0]} is missing")
    else:
        logged, detail, unread, logs = logged_hold_cells(log_folder)
        item(not unread, level, "hold log lines read", str(len(unread)), "0 unread",
             f"such as {unread[0]}" if unread else f"over {logs} logs")
        test_step = HOLD_STEPS[1][0]
        item(detail == logged[test_step], level, "test-mode hold lines agree", str(detail),
             f"= {logged[test_step]}", "per-pin delay buffers against the rounds' totals")
        for step, _, _, _ in HOLD_STEPS:
            found = hold_steps[step]
            # Fewer cells than logged may mean removed by a later repair, or
            # cells that the name rule missed; either way the share is not
            # proven. More can stand: an ECO round's hold repair placed 27 hold
            # cells more than its RSZ-0032 line counts (R30), and counting them
            # only raises the share.
            item(found >= logged[step], level, f"{step} count", f"{found}", f">= {logged[step]}",
                 f"logged over {logs} logs")
            if found > logged[step]:
                note(level, f"{step}: {found - logged[step]} cells more than the logs count, "
                            "all taken into the share")
    masters = ", ".join(f"{name} {count}" for name, count in hold_masters.most_common())
    others = ", ".join(f"{name} {count}" for name, count in timing_buffers.most_common())
    steps = ", ".join(f"{step} {hold_steps[step]}" for step, _, _, _ in HOLD_STEPS)
    note(level, f"hold cells by step: {steps}")
    note(level, f"hold cells by cell: {masters or 'none'}")
    note(level, f"other repair buffers by name: {others or 'none'}")

    # Shares
    hold_pct = 100.0 * figures["hold_area"] / figures["area"]
    slvt_pct = 100.0 * figures["slvt_cells"] / figures["cells"]
    item(hold_pct < HOLD_AREA_PCT_MAX, level, "hold cell area", f"{hold_pct:.2f} %",
         f"< {HOLD_AREA_PCT_MAX:g} %",
         f"{figures['hold_cells']} cells, {figures['hold_area']:.1f} of {figures['area']:.1f} um2")
    item(slvt_pct <= SLVT_CELL_PCT_MAX, level, "SLVT cells", f"{slvt_pct:.2f} %",
         f"<= {SLVT_CELL_PCT_MAX:g} %",
         f"{figures['slvt_cells']} of {figures['cells']} cells, "
         f"{100.0 * figures['slvt_area'] / figures['area']:.1f} % of the area")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    # Both levels are judged on their ECO variants, the databases that are
    # signed off, whose hold buffers come from the base flow and the ECO rounds
    parser.add_argument("--top-odb", default=os.path.join(RESULTS, "prx_top", "eco", "6_final.odb"))
    parser.add_argument("--part-odb", default=os.path.join(RESULTS, "prx_part", "eco", "6_final.odb"))
    parser.add_argument("--top-logs", default=",".join(os.path.join(LOGS, "prx_top", variant)
                                                       for variant in ("base", "eco")),
                        help="flow log folders of prx_top, comma-separated; 'none' to skip the log count")
    parser.add_argument("--part-logs", default=",".join(os.path.join(LOGS, "prx_part", variant)
                                                        for variant in ("base", "eco")),
                        help="flow log folders of prx_part, comma-separated; 'none' to skip the log count")
    arguments = parser.parse_args()

    levels = {}
    for level, odb_path, logs in (("prx_part", arguments.part_odb, arguments.part_logs),
                                  ("prx_top", arguments.top_odb, arguments.top_logs)):
        levels[level] = judge(level, odb_path, None if logs == "none" else logs.split(","))

    # The die holds the top once and the partition four times
    if all(levels.values()):
        total = collections.Counter()
        for level, copies in (("prx_top", 1), ("prx_part", PARTITION_COPIES)):
            for key, value in levels[level].items():
                total[key] += copies * value
        note("die", f"hold cell area {100.0 * total['hold_area'] / total['area']:.2f} %, "
                    f"SLVT cells {100.0 * total['slvt_cells'] / total['cells']:.2f} % "
                    f"(top once, partition four times; not judged)")

    print(f"cell_share: {'FAIL' if failures else 'PASS'}, {failures} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    # openroad -python prints a traceback for SystemExit, so leave directly
    status = main()
    sys.stdout.flush()
    os._exit(status)
