#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import os
import re
import subprocess
import sys

SESSION_SCRIPT = "scripts/flat_timing.tcl"

NETLIST_WRITER = """
read_db $::env(FLAT_DB)
write_verilog $::env(FLAT_NETLIST)
if {$::env(FLAT_ESTIMATE) ne ""} {
  source flow/scripts/platform.tcl
  source flow/opa_top.cfg.tcl
  read_design_file designs/opa_slice.json
  suppress_message STA 1212
  foreach path [kit_lib_files $design(vt) slow $design(macros)] {
    read_liberty $path
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)
}
"""

RESULT = re.compile(
    r"^flat_timing: (\S+) (\S+): RESULT setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+) hold_tns_ps (\S+) parasitics (\S+)$"
)


def fail(message):
    print(f"flat_timing: {message}", flush=True)
    print("flat_timing: FAIL", flush=True)
    sys.exit(1)


def write_netlist(database, netlist, estimate, timeout):
    if not os.path.isfile(database):
        fail(f"missing database {database}")
    script = os.path.join(os.path.dirname(netlist), "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_WRITER)
    environment = dict(os.environ, FLAT_DB=database, FLAT_NETLIST=netlist, FLAT_ESTIMATE=estimate or "",
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"writing {netlist} took more than {timeout} s")
    if result.returncode != 0 or not os.path.isfile(netlist) or (estimate and not os.path.isfile(estimate)):
        print(result.stdout + result.stderr, flush=True)
        fail(f"could not write {netlist} from {database}")
    print(f"flat_timing: wrote {netlist} from {database}", flush=True)
    if estimate:
        print(f"flat_timing: wrote {estimate}, parasitics estimated from the placement", flush=True)


# Name each corner as the sign-off runs name their parasitics
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def corner_path(pattern, corner):
    return pattern.replace("{corner}", corner).replace("{signoff_corner}", SIGNOFF_CORNERS[corner])


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold timing of opa_top with its slices, one session per mode and corner")
    parser.add_argument("--top-netlist", help="the top's netlist, with the slices as module references")
    parser.add_argument("--slice-netlist", help="the slice's netlist")
    parser.add_argument("--top-db", help="write the top's netlist from this database instead")
    parser.add_argument("--slice-db", help="write the slice's netlist from this database instead")
    parser.add_argument("--top-spef", help="the top's parasitics, {corner} standing for the corner's name and {signoff_corner} for its sign-off name (SS, FF)")
    parser.add_argument("--slice-spef", help="the slice's parasitics, read once for each instance")
    parser.add_argument("--estimate-parasitics", action="store_true", help="estimate each level's parasitics from its placed database")
    parser.add_argument("--no-parasitics", action="store_true", help="time without parasitics, to try the mechanics on placed netlists")
    parser.add_argument("--ideal-clocks", action="store_true", help="keep the clocks ideal, for netlists without a clock tree")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", default="build/own_checks/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    given_spef = bool(args.top_spef or args.slice_spef)
    if args.no_parasitics + args.estimate_parasitics + given_spef != 1:
        fail("give the parasitics of both levels, --estimate-parasitics or --no-parasitics")
    if args.estimate_parasitics and not (args.top_db and args.slice_db):
        fail("--estimate-parasitics needs the databases of both levels")

    # Settle the netlists and parasitics
    netlists = {}
    spefs = {"top": args.top_spef, "slice": args.slice_spef}
    for level, netlist, database in (("top", args.top_netlist, args.top_db), ("slice", args.slice_netlist, args.slice_db)):
        if bool(netlist) == bool(database):
            fail(f"give the {level} level a netlist or a database")
        if database:
            netlist = os.path.join(args.out, f"opa_{level}.v")
            estimate = os.path.join(args.out, f"opa_{level}_estimate.spef") if args.estimate_parasitics else None
            write_netlist(database, netlist, estimate, args.timeout)
            if estimate:
                spefs[level] = estimate
        elif not os.path.isfile(netlist):
            fail(f"missing netlist {netlist}")
        netlists[level] = netlist
    if given_spef and not (args.top_spef and args.slice_spef):
        fail("give the parasitics of both levels")
    if args.no_parasitics:
        print("flat_timing: PARASITICS NOT READ in any session: the figures below rest on pin loads alone", flush=True)
    if args.estimate_parasitics:
        print("flat_timing: PARASITICS ESTIMATED from the placement, one set for every corner, not extracted", flush=True)

    # Run one session per mode and corner
    results = []
    failed = []
    for mode in args.modes:
        sdc = f"flow/opa_top.{mode}.sdc"
        for corner in args.corners:
            inherited = {key: value for key, value in os.environ.items() if not key.startswith("FLAT_")}
            environment = dict(inherited,
                               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc, FLAT_OUT=args.out,
                               FLAT_TOP_NETLIST=netlists["top"], FLAT_SLICE_NETLIST=netlists["slice"])
            if args.ideal_clocks:
                environment["FLAT_IDEAL_CLOCKS"] = "1"
            if not args.no_parasitics:
                environment["FLAT_TOP_SPEF"] = corner_path(spefs["top"], corner)
                environment["FLAT_SLICE_SPEF"] = corner_path(spefs["slice"], corner)
            log_path = os.path.join(args.out, f"{mode}_{corner}.log")
            print(f"flat_timing: session {mode} {corner}", flush=True)
            command = ["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", SESSION_SCRIPT]
            try:
                result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
                lines = (result.stdout + result.stderr).splitlines()
                code = result.returncode
            except FileNotFoundError:
                fail("sta is not installed")
            except subprocess.TimeoutExpired:
                lines = [f"flat_timing: {mode} {corner}: timed out after {args.timeout} s"]
                code = -1
            with open(log_path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            for line in lines:
                if line.startswith("flat_timing:") or line.startswith("Error"):
                    print(f"  {line}", flush=True)

            # Judge the session by its own lines, never by the exit code alone
            found = [RESULT.match(line) for line in lines]
            found = [match for match in found if match]
            passed = code == 0 and f"flat_timing: {mode} {corner}: SESSION PASS" in lines and len(found) == 1
            if found:
                results.append(found[0].groups())
            if not passed:
                failed.append(f"{mode} {corner}")

    # Summarize
    kind = "none" if args.no_parasitics else "estimated" if args.estimate_parasitics else "extracted"
    if results:
        print("flat_timing: mode   corner  setup WNS  setup TNS   hold WNS   hold TNS (ps)  parasitics", flush=True)
        for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, _ in results:
            print(f"flat_timing: {mode:6} {corner:6} {float(setup_wns):10.1f} {float(setup_tns):10.1f} "
                  f"{float(hold_wns):10.1f} {float(hold_tns):10.1f}      {kind}", flush=True)
    if args.no_parasitics or args.estimate_parasitics or args.ideal_clocks:
        print("flat_timing: parasitics not extracted or clocks ideal, so these figures are no sign-off result", flush=True)
    if failed:
        fail(f"{len(failed)} of {len(args.modes) * len(args.corners)} sessions failed: {', '.join(failed)}")
    print("flat_timing: PASS", flush=True)


if __name__ == "__main__":
    main()
