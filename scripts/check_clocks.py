#!/usr/bin/env python3
# =============================================================================
# check_clocks.py   Clock slew, skew and insertion of the final layout
# =============================================================================

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import time

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

SLEW_LIMIT  = 0.75
SLEW_AIM    = 0.50
SKEW_LIMIT  = 0.25
BALANCE_MAX = 50
SKEW_CLOCK  = "clk_core"
SKEW_VIEW   = ("ss_100C_1v60", "func")
CORNERS     = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES       = ["func", "shift"]
MACRO_CELL  = "sky130_sram_"
KINDS       = [("macro", r"sky130_sram_"), ("gate", r"__s?dlclkp_"), ("mux", r"__mux"), ("register", r"__[se]?df"),
               ("buffer", r"__(clk)?(buf|inv)"), ("diode", r"__diode_")]
TIME_OUT    = 1800
HERE        = pathlib.Path(__file__).resolve().parent


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            self.failures.append(text)

    def note(self, text):
        print("note  " + text, flush=True)


def number(text):
    value = float(text)
    if not math.isfinite(value) or abs(value) > 1e6:
        raise ValueError(f"no finite value: {text}")
    return value


def read_view(path):
    """Header fields and tree pins of one report; raises ValueError on any line it can't read."""
    view = {"clocks": {}, "pins": [], "unannotated": [], "end": False}
    for line_number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t") if line.startswith("pin\t") else line.split()
        try:
            if fields[0] == "pin" and len(fields) == 9:
                _, name, cell, direction, net, clocks, slew, sink, late = fields
                view["pins"].append({
                    "name": name, "cell": cell, "direction": direction, "net": net,
                    "clocks": clocks.split(","), "slew": number(slew), "sink": sink,
                    "late": number(late) if sink != "-" else None,
                })
            elif fields[0] == "view" and len(fields) == 3:
                view["view"] = (fields[1], fields[2])
            elif fields[0] in ("netlist", "spef", "sdc", "liberty") and len(fields) == 2:
                view[fields[0]] = fields[1]
            elif fields[0] == "clock" and len(fields) == 8 and fields[2] == "period" and fields[4] == "rise":
                view["clocks"][fields[1]] = {"period": number(fields[3]), "rise": number(fields[5]),
                                             "propagated": fields[7] == "1"}
            elif fields[0] in ("macros", "sinks", "registers", "pins_read") and len(fields) == 2:
                view[fields[0]] = int(fields[1])
            elif fields[0] == "unannotated" and len(fields) == 2:
                view["unannotated"].append(fields[1])
            elif fields == ["end"]:
                view["end"] = True
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            raise ValueError(f"{path}:{line_number}: {error}: {line[:120]}")
    for key in ("view", "macros", "sinks", "registers", "pins_read"):
        if key not in view:
            raise ValueError(f"{path}: no '{key}' line")
    if not view["end"]:
        raise ValueError(f"{path}: report ends early")
    return view


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

def run_view(arguments, corner, mode, folder):
    report = folder / f"{corner}_{mode}.rpt"
    log = folder / f"{corner}_{mode}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CELL_LIBERTY=str(pathlib.Path(arguments.cell_liberty_dir) / f"sky130_fd_sc_hd__{corner}.lib"),
                       MACRO_LIBERTY=" ".join(arguments.macro_liberty),
                       NETLIST=arguments.netlist, SPEF=arguments.spef.replace("{corner}", corner), TOP=arguments.top,
                       SDC=str(pathlib.Path(arguments.sdc_dir) / f"{arguments.sdc_stem}_{mode}.sdc"),
                       REPORT=str(report), CORNER=corner, MODE=mode)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(HERE / "clock_checks.tcl")]
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_OUT).returncode
    except subprocess.TimeoutExpired:
        status = "a time-out"
    except OSError as error:
        status = str(error)
    errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")] if log.exists() else []
    return report, status, errors, time.time() - start


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_limits(arguments, report):
    for mode in arguments.modes:
        path = pathlib.Path(arguments.sdc_dir) / f"{arguments.sdc_stem}_{mode}.sdc"
        text = path.read_text() if path.exists() else ""
        limits = [float(value) for value in re.findall(r"^\s*set_max_transition\s+([\d.]+)\s+-clock_path", text, re.M)]
        report.check(limits == [SLEW_LIMIT], f"{path.name} limits clock-path transition to "
                     f"{', '.join(map(str, limits)) or 'nothing'} ns (specification {SLEW_LIMIT} ns)")


def check_slew(view, corner, mode, report, figures):
    pins = view["pins"]
    sinks = [pin for pin in pins if pin["sink"] != "-"]
    reached = {clock: sum(1 for pin in sinks if pin["sink"] == clock) for clock in view["clocks"]}
    report.check(view["pins_read"] == len(pins) and len(pins) > 0 and len(pins) >= view["sinks"] and len(sinks) == view["sinks"]
                 and view["sinks"] == view["registers"] and all(reached.values()),
                 f"clock tree {corner} {mode}: {len(pins)} pins read, {len(sinks)} of {view['sinks']} sinks among them, "
                 f"{view['registers']} register and macro clock pins in the design "
                 f"({', '.join(f'{clock} {count}' for clock, count in reached.items()) or 'no clock'})")
    unpropagated = [name for name, clock in view["clocks"].items() if not clock["propagated"]]
    report.check(bool(view["clocks"]) and not unpropagated,
                 f"clocks {corner} {mode}: {', '.join(view['clocks']) or 'none'} defined, "
                 f"{'all propagated' if not unpropagated else 'ideal: ' + ', '.join(unpropagated)}")
    report.check(not view["unannotated"], f"clock nets {corner} {mode}: {len(view['unannotated'])} tree pins on nets without full parasitics"
                 f"{': ' + ', '.join(view['unannotated'][:3]) if view['unannotated'] else ''}")
    if not pins:
        return
    worst = max(pins, key=lambda pin: pin["slew"])
    over = [pin for pin in pins if pin["slew"] > SLEW_LIMIT]
    report.check(not over, f"clock slew {corner} {mode}: worst {worst['slew']:.3f} ns at {worst['name']} (net {worst['net']}), "
                 f"{len(over)} of {len(pins)} pins over {SLEW_LIMIT} ns")
    kinds = {}
    for pin in pins:
        kind = next((name for name, pattern in KINDS if re.search(pattern, pin["cell"])), "other")
        kinds[kind] = kinds.get(kind, 0) + 1
    # The tree's own aims at the slow corner: slew under the limit less the
    # gap seen between the flow's and sign-off's extractions, and a balance
    # stage of a few buffers only
    if (corner, mode) == SKEW_VIEW:
        report.check(worst["slew"] <= SLEW_AIM, f"clock slew aim {corner} {mode}: worst {worst['slew']:.3f} ns "
                     f"at {worst['name']} (aim {SLEW_AIM} ns)")
        balance = {pin["name"].rsplit("/", 1)[0] for pin in pins if re.match(r"clock_delay_\d+_\d+/", pin["name"])}
        report.check(len(balance) <= BALANCE_MAX, f"clock balance {corner} {mode}: {len(balance)} buffers "
                     f"(at most {BALANCE_MAX})")
    figures["slew"].append((corner, mode, len(pins), len(sinks), worst["slew"], len(over), worst["name"]))
    figures["kinds"].append((corner, mode, kinds))


# Skew and insertion compare the late arrivals of every sink, derate included,
# so that the early-late spread of the derate is not counted as skew.
def check_skew(view, corner, mode, report, figures, judge):
    for clock, info in sorted(view["clocks"].items(), key=lambda item: item[0] != SKEW_CLOCK):
        sinks = [pin for pin in view["pins"] if pin["sink"] == clock]
        if not sinks:
            report.check(False, f"{clock} skew {corner} {mode}: no sink read")
            continue
        late = [(pin["late"] - info["rise"], pin) for pin in sinks]
        earliest = min(late, key=lambda item: item[0])
        latest = max(late, key=lambda item: item[0])
        mean = sum(arrival for arrival, _ in late) / len(late)
        skew = latest[0] - earliest[0]
        macros = sum(1 for pin in sinks if pin["cell"].startswith(MACRO_CELL))
        text = (f"{clock} skew {corner} {mode}: {skew:.3f} ns over {len(sinks)} sinks ({macros} SRAM clock pins), "
                f"earliest {earliest[0]:.3f} ns at {earliest[1]['name']}, latest {latest[0]:.3f} ns at {latest[1]['name']}")
        if clock == SKEW_CLOCK and judge:
            report.check(macros == 2 * view["macros"] and view["macros"] > 0,
                         f"{clock} sinks {corner} {mode}: {macros} SRAM clock pins of {view['macros']} macros")
            report.check(skew <= SKEW_LIMIT, f"{text} (limit {SKEW_LIMIT} ns)")
        else:
            report.note(text)
        report.note(f"{clock} insertion {corner} {mode}: latest {latest[0]:.3f} ns, mean {mean:.3f} ns")
        figures["skew"].append((clock, corner, mode, len(sinks), macros, earliest[0], latest[0], mean, skew))


def write_figures(path, figures, arguments):
    lines = [f"# Clock figures of {arguments.netlist} with {arguments.spef}",
             "", "corner         mode   pins   sinks  worst_slew_ns  over  worst_pin"]
    for corner, mode, pins, sinks, slew, over, name in figures["slew"]:
        lines.append(f"{corner:<14} {mode:<6} {pins:<6} {sinks:<6} {slew:<14.3f} {over:<5} {name}")
    lines += ["", "corner         mode   " + "  ".join(f"{name:<8}" for name, _ in KINDS + [("other", "")])]
    for corner, mode, kinds in figures["kinds"]:
        lines.append(f"{corner:<14} {mode:<6} " + "  ".join(f"{kinds.get(name, 0):<8}" for name, _ in KINDS + [("other", "")]))
    lines += ["", "clock     corner         mode   sinks  sram  earliest_ns  latest_ns  mean_ns  skew_ns"]
    for clock, corner, mode, sinks, macros, earliest, latest, mean, skew in figures["skew"]:
        lines.append(f"{clock:<9} {corner:<14} {mode:<6} {sinks:<6} {macros:<5} {earliest:<12.3f} {latest:<10.3f} {mean:<8.3f} {skew:.3f}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Clock-tree slew, sink skew and insertion at every corner and mode, skew judged at the slow corner.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="SPEF file; {corner} in the path stands for each corner's name")
    parser.add_argument("--top", default="yurt_dls")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--sdc-stem", help="name of the constraint files before _MODE.sdc; default the top's")
    parser.add_argument("--cell-liberty-dir", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    arguments.sdc_stem = arguments.sdc_stem or arguments.top

    folder = pathlib.Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    report = Report()
    figures = {"slew": [], "skew": [], "kinds": []}
    spefs = sorted({arguments.spef.replace("{corner}", corner) for corner in arguments.corners})
    inputs = [arguments.netlist] + spefs + arguments.macro_liberty
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    report.check(not missing, f"inputs present{': missing ' + ', '.join(missing) if missing else ''}")
    check_limits(arguments, report)

    for corner in arguments.corners:
        for mode in arguments.modes:
            path, status, errors, seconds = run_view(arguments, corner, mode, folder)
            print(f"      {corner} {mode}: timing session took {seconds:.0f} s", flush=True)
            try:
                view = read_view(path) if path.exists() else None
            except ValueError as error:
                report.check(False, f"clock report {corner} {mode} unreadable: {error}")
                continue
            if status != 0 or errors or view is None or view["view"] != (corner, mode):
                report.check(False, f"clock report {corner} {mode}: session ended with {status}, "
                             f"{errors[0] if errors else 'no error line'}, report {'missing' if view is None else 'present'}")
                continue
            check_slew(view, corner, mode, report, figures)
            check_skew(view, corner, mode, report, figures, (corner, mode) == SKEW_VIEW)

    if SKEW_VIEW[0] not in arguments.corners or SKEW_VIEW[1] not in arguments.modes:
        report.note(f"skew is judged only at {' '.join(SKEW_VIEW)}, which this run leaves out")
    write_figures(folder / "clock_figures.txt", figures, arguments)
    if report.failures:
        print(f"check_clocks: {len(report.failures)} checks failed")
        sys.exit(1)
    print("check_clocks: every check passed")


if __name__ == "__main__":
    main()
