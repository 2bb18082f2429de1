import argparse
import os
import statistics
import subprocess
import sys

from signoff_report import layout_problems

# The timing plan charges a path between two registers the 0.22 ns setup uncertainty of the specification and
# nothing more for their clocks, so the spread of the register arrivals is held to that figure. Under the 5%
# on-chip variation a late launch and an early capture clock differ by up to a tenth of the insertion delay that
# they do not share, so an insertion of 2.2 ns costs such a path at most the same 0.22 ns.
MAX_SKEW_NS = 0.22
MAX_INSERTION_NS = 2.2
CLOCKS = ["clk", "pclk"]
ANNOTATION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "parasitic_annotation.tcl")

SESSION = r"""
foreach lef {@LEFS@} { read_lef $lef }
foreach lib {@LIBS@} { read_liberty $lib }
read_def @DEF@
read_sdc @SDC@
read_spef @SPEF@
set_propagated_clock [all_clocks]

# every loaded driver must have its parasitics, or the arrivals rest on a guess
source @ANNOTATION@
report_annotation clock

set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

# the rising edge of the clock at each register clock pin, early and late
foreach clock {@CLOCKS@} {
  if { [llength [get_clocks -quiet $clock]] != 1 } {
    puts "clock: missing $clock"
    continue
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [$pin instance]
    set name [get_full_name $pin]
    set kind register
    if { [dict exists $macros [string map {\\ {}} [get_full_name $cell]]] } {
      set kind macro
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $out] } {
        set kind source
      }
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) "
    set at [string first $head $text]
    set found 0
    if { $at >= 0 } {
      set line [lindex [split [string range $text [expr { $at + [string length $head] }] end] "\n"] 0]
      foreach { transition early late } [regsub -all {[:]} $line " "] {
        if { $early != "---" && $late != "---" } {
          puts "clock: $kind $clock [expr { $early - $edge }] [expr { $late - $edge }] $name"
          set found 1
          break
        }
      }
    }
    if { !$found } {
      puts "clock: $kind $clock none $name"
    }
  }
}

# worst hold into each memory's inputs
foreach name [lsort [dict keys $macros]] {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == input"]
  set paths {}
  if { [llength $pins] > 0 } {
    set paths [find_timing_paths -path_delay min -to $pins]
  }
  if { [llength $paths] == 0 } {
    puts "clock: hold $name none"
    continue
  }
  set path [lindex $paths 0]
  puts "clock: hold $name [get_property $path slack] [get_full_name [get_property $path endpoint]]"
}

# the core reset's release from its synchronizer: recovery, removal and the buffers in series to each pin
set release [get_pins -quiet u_core_reset.second_stage*/Q]
set resets [get_pins -quiet */RESET_B]
if { [llength $release] == 1 && [llength $resets] > 0 } {
  foreach { kind delay } { recovery max removal min } {
    set path [lindex [find_timing_paths -path_delay $delay -from $release -to $resets] 0]
    if { $path == "" } {
      puts "clock: reset $kind none"
    } else {
      set points [get_property $path points]
      set insertion [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
      puts "clock: reset $kind [get_property $path slack] $insertion [get_full_name [get_property $path endpoint]]"
    }
  }
  set depths {}
  set pending {}
  foreach iterm [[[sta::sta_to_db_pin $release] getNet] getITerms] {
    lappend pending $iterm 0
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending iterm level]
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "RESET_B" } {
      lappend depths $level
      continue
    }
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_mux2_* $master] } {
      set out [$inst findITerm X]
      if { $out != "NULL" && [$out getNet] != "NULL" } {
        foreach next [[$out getNet] getITerms] {
          lappend pending $next [expr { $level + ([string match sg13g2_buf_* $master] ? 1 : 0) }]
        }
      }
    }
  }
  if { [llength $depths] > 0 } {
    puts "clock: reset depth [llength $depths] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]"
  }
}
puts "clock: done"
"""


def session(args, corner, libs, spef, work):
    script = SESSION
    for key, value in (("@LEFS@", " ".join(os.path.abspath(lef) for lef in args.lef)),
                       ("@LIBS@", " ".join(os.path.abspath(lib) for lib in libs)),
                       ("@DEF@", os.path.abspath(args.def_file)), ("@SDC@", os.path.abspath(args.sdc)),
                       ("@SPEF@", os.path.abspath(spef)), ("@CLOCKS@", " ".join(args.clock)),
                       ("@ANNOTATION@", ANNOTATION)):
        script = script.replace(key, value)
    tcl = os.path.join(work, f"clock_tree_{corner}.tcl")
    with open(tcl, "w") as f:
        f.write(script)
    log = open(os.path.join(work, f"clock_tree_{corner}.log"), "w")
    threads = max(1, args.threads // 2)
    command = [args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(threads), tcl]
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True), log.name


def judge(corner, log, clocks, problems):
    """per clock: register latencies (early, late) and macro latencies, from one corner's session"""
    with open(log) as f:
        lines = [line.rstrip("\n") for line in f if line.startswith("clock: ")]
    if "clock: done" not in lines:
        problems.append(f"{corner}: the timing session ended early, see {log}")
        return {}
    registers = {clock: {} for clock in clocks}
    macros = {clock: {} for clock in clocks}
    unannotated = []
    holds = {}
    resets = {}
    unloaded = None
    annotation = set()
    for line in lines:
        fields = line.split()
        if line == "clock: done":
            continue
        if fields[1] == "annotation":
            annotation.add(" ".join(fields[2:-1]))
            if int(fields[-1]) != 0:
                problems.append(f"{corner}: {fields[-1]} {' '.join(fields[2:-1])} drivers in the parasitics")
        elif fields[1] == "unannotated":
            unannotated.append(fields[2])
        elif fields[1] == "unloaded":
            unloaded = int(fields[2])
        elif fields[1] == "hold" and len(fields) in (4, 5):
            if fields[3] == "none":
                problems.append(f"{corner}: no hold path into memory {fields[2]}")
            else:
                holds[fields[2]] = (float(fields[3]), fields[4])
        elif fields[1] == "reset" and fields[2] in ("recovery", "removal") and len(fields) in (4, 6):
            if fields[3] == "none":
                problems.append(f"{corner}: no {fields[2]} path from the core reset synchronizer")
            else:
                resets[fields[2]] = (float(fields[3]), fields[5], float(fields[4]))
        elif fields[1] == "reset" and fields[2] == "depth" and len(fields) == 6:
            resets["depth"] = (int(fields[3]), int(fields[4]), int(fields[5]))
        elif fields[1] == "missing":
            problems.append(f"{corner}: the constraints define no clock {fields[2]}")
        elif fields[1] in ("register", "macro", "source") and len(fields) in (5, 6):
            kind, clock, name = fields[1], fields[2], fields[-1]
            if fields[3] == "none":
                problems.append(f"{corner}: no {clock} arrival at {name}")
                continue
            early, late = float(fields[3]), float(fields[4])
            if kind == "register":
                registers[clock][name] = (early, late)
            elif kind == "macro":
                macros[clock][name] = (early, late)
        else:
            problems.append(f"{corner}: unread line in {log}: {line}")
    if annotation != {"unannotated", "partially unannotated"}:
        problems.append(f"{corner}: the parasitic annotation report was not read, see {log}")
    for driver in unannotated[:5]:
        problems.append(f"{corner}: no complete parasitics on {driver}")
    if unloaded is None:
        problems.append(f"{corner}: the count of drivers without loads was not read, see {log}")
    elif unloaded:
        print(f"clock_tree: {corner}: {unloaded} drivers without loads have no parasitics, and are left out")
    seen = {}
    for clock in clocks:
        if not registers[clock]:
            problems.append(f"{corner}: no register is clocked by {clock}")
        for name in registers[clock]:
            if name in seen:
                problems.append(f"{corner}: {name} is clocked by both {seen[name]} and {clock}")
            seen[name] = clock
    if not holds:
        problems.append(f"{corner}: no memory input hold was read, see {log}")
    if set(resets) != {"recovery", "removal", "depth"}:
        problems.append(f"{corner}: the core reset's release was not read, see {log}")
    return {"registers": registers, "macros": macros, "holds": holds, "resets": resets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-lib", nargs="+", required=True)
    parser.add_argument("--fast-lib", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--signoff-report", default="", help="report of the sign-off run that wrote the parasitics")
    parser.add_argument("--clock", nargs="+", default=CLOCKS)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_NS)
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION_NS)
    parser.add_argument("--threads", type=int, default=8, help="for both corners, which run side by side")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    problems = []
    inputs = [args.def_file, args.sdc, args.slow_spef, args.fast_spef, *args.lef, *args.slow_lib, *args.fast_lib]
    for path in inputs:
        if not os.path.isfile(path):
            problems.append(f"missing file {path}")
    if args.signoff_report and not problems:
        problems += layout_problems(args.signoff_report, args.def_file)
    if problems:
        for problem in problems:
            print(f"clock_tree: {problem}")
        print("clock_tree: FAIL, the timing sessions cannot start")
        sys.exit(1)

    os.makedirs(args.work, exist_ok=True)
    corners = {"slow": (args.slow_lib, args.slow_spef), "fast": (args.fast_lib, args.fast_spef)}
    runs = {corner: session(args, corner, libs, spef, args.work) for corner, (libs, spef) in corners.items()}
    results = {}
    for corner, (process, log) in runs.items():
        status = process.wait()
        if status != 0:
            problems.append(f"{corner}: the timing session exited with {status}, see {log}")
            continue
        results[corner] = judge(corner, log, args.clock, problems)

    print(f"{'corner':<6} {'clock':<6} {'registers':>9} {'insertion ns':>12} {'skew ns':>8} "
          f"{'earliest ns':>11} {'latest ns':>9}  latest register")
    for corner, result in results.items():
        for clock in args.clock:
            registers = result.get("registers", {}).get(clock)
            if not registers:
                continue
            arrival = {name: (early + late) / 2 for name, (early, late) in registers.items()}
            insertion = statistics.fmean(arrival.values())
            first = min(arrival, key=arrival.get)
            last = max(arrival, key=arrival.get)
            skew = arrival[last] - arrival[first]
            print(f"{corner:<6} {clock:<6} {len(arrival):>9} {insertion:>12.3f} {skew:>8.3f} "
                  f"{arrival[first]:>11.3f} {arrival[last]:>9.3f}  {last}")
            if skew > args.max_skew:
                problems.append(f"{corner} {clock}: skew {skew:.3f} ns over {args.max_skew:g} ns, "
                                f"from {first} to {last}")
            if insertion > args.max_insertion:
                problems.append(f"{corner} {clock}: insertion {insertion:.3f} ns over {args.max_insertion:g} ns")
            for name, (early, late) in sorted(result["macros"][clock].items()):
                print(f"{corner:<6} {clock:<6} memory {name}: {(early + late) / 2:.3f} ns, "
                      f"{insertion - (early + late) / 2:.3f} ns ahead of the register mean")

    for corner, result in results.items():
        for name, (slack, pin) in sorted(result.get("holds", {}).items()):
            print(f"{corner:<6} hold into memory {name}: {slack:.3f} ns at {pin}")
        resets = result.get("resets", {})
        if "depth" in resets:
            pins, low, high = resets["depth"]
            print(f"{corner:<6} core reset: {pins} RESET_B pins, {low} to {high} buffers after the test mux")
        for kind in ("recovery", "removal"):
            if kind in resets:
                slack, pin, insertion = resets[kind]
                print(f"{corner:<6} core reset {kind}: {slack:.3f} ns at {pin}, {insertion:.3f} ns from the "
                      f"synchronizer's output")

    for problem in problems:
        print(f"clock_tree: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"clock_tree: {verdict}, skew at most {args.max_skew:g} ns and insertion at most "
          f"{args.max_insertion:g} ns for {' '.join(args.clock)} at the slow and fast corners, in {args.def_file} "
          f"with {args.slow_spef} and {args.fast_spef}")
    sys.exit(1 if problems else 0)


main()
