import argparse
import os
import re
import subprocess
import sys

from signoff_report import layout_problems

ANNOTATION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "parasitic_annotation.tcl")
SCOPE = "u_accum"
# nine sums for each of the two frequencies
LOOPS = [f"u_f{frequency}_sum{index}.sum" for frequency in (0, 1) for index in range(9)]

SESSION = r"""
foreach lef {@LEFS@} { read_lef $lef }
foreach lib {@LIBS@} { read_liberty $lib }
read_def @DEF@
read_sdc @SDC@
if { "@SPEF@" != "" } {
  read_spef @SPEF@

  # every loaded driver must have its parasitics, or the loop delays rest on pin loads alone
  source @ANNOTATION@
  report_annotation loop
} else {
  source @SETRC@
  estimate_parasitics -placement
}
if { @PROPAGATED@ } {
  set_propagated_clock [all_clocks]
}

# registers of the scope, grouped by name without bit index and cell suffix
set groups [dict create]
set data [dict create]
foreach cell [get_cells -quiet {@SCOPE@.*}] {
  set d_pin ""
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    switch [get_property $pin lib_pin_name] {
      D { set d_pin $pin }
      CLK { set clocked 1 }
    }
  }
  if { $d_pin == "" || !$clocked } {
    continue
  }
  set name [string map {\\ {}} [get_full_name $cell]]
  regsub {(\[\d+\])*(\$.*)?$} [string range $name [string length "@SCOPE@."] end] {} base
  dict lappend groups $base $cell
  dict lappend data $base $d_pin
}

foreach base [lsort [dict keys $groups]] {
  set cells [dict get $groups $base]
  set pins [dict get $data $base]
  set paths [find_timing_paths -from $cells -to $pins -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "loop: $base [llength $cells] none"
    continue
  }
  set worst [lindex $paths 0]
  puts "loop: $base [llength $cells] [format %.3f [get_property $worst slack]]\
    [get_full_name [get_property $worst startpoint]]\
    [get_full_name [get_property $worst endpoint]]"
}
puts "loop: done"
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the corner to judge")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; without them, placement estimates")
    parser.add_argument("--signoff-report", default="", help="report of the sign-off run that wrote --spef")
    parser.add_argument("--setrc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/ihp-sg13g2/setRC.tcl"))
    parser.add_argument("--propagated", action="store_true", help="clocks are built: use their arrivals")
    parser.add_argument("--loop", nargs="+", default=LOOPS, help=f"register names under {SCOPE} that must loop")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # inputs
    problems = []
    inputs = [args.def_file, args.sdc, *args.lef, *args.lib] + ([args.spef] if args.spef else [args.setrc])
    for path in inputs:
        if not os.path.isfile(path):
            problems.append(f"missing file {path}")
    if args.signoff_report and not problems:
        problems += layout_problems(args.signoff_report, args.def_file)
    if problems:
        for problem in problems:
            print(f"loop_slack: {problem}")
        print("loop_slack: FAIL, the timing session cannot start")
        sys.exit(1)

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    script = SESSION
    for key, value in (("@LEFS@", " ".join(args.lef)), ("@LIBS@", " ".join(args.lib)),
                       ("@DEF@", os.path.abspath(args.def_file)), ("@SDC@", os.path.abspath(args.sdc)),
                       ("@SPEF@", os.path.abspath(args.spef) if args.spef else ""), ("@SETRC@", args.setrc),
                       ("@PROPAGATED@", "1" if args.propagated else "0"), ("@SCOPE@", SCOPE),
                       ("@ANNOTATION@", ANNOTATION)):
        script = script.replace(key, value)
    tcl = os.path.join(work, "loop_slack.tcl")
    with open(tcl, "w") as f:
        f.write(script)
    run = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), tcl],
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(os.path.join(work, "loop_slack.log"), "w") as f:
        f.write(output)
    if run.returncode != 0 or "loop: done" not in output:
        print(f"loop_slack: FAIL, the timing session ended early (exit {run.returncode}), see {work}/loop_slack.log")
        sys.exit(1)

    loops = {}
    annotation = {}
    unannotated = []
    unloaded = None
    for line in output.splitlines():
        a = re.match(r"loop: annotation (.+) (\d+)$", line)
        if a:
            annotation[a.group(1)] = int(a.group(2))
            continue
        if line.startswith("loop: unannotated "):
            unannotated.append(line.split(None, 2)[2])
            continue
        if line.startswith("loop: unloaded "):
            unloaded = int(line.split()[2])
            continue
        m = re.match(r"loop: (\S+) (\d+) (\S+)(?: (\S+) (\S+))?$", line)
        if m and m.group(3) != "none":
            loops[m.group(1)] = (int(m.group(2)), float(m.group(3)), m.group(4), m.group(5))

    failed = False
    if args.spef:
        if set(annotation) != {"unannotated", "partially unannotated"} or unloaded is None:
            print(f"loop_slack: the parasitic annotation report was not read, see {work}/loop_slack.log")
            failed = True
        for kind, count in sorted(annotation.items()):
            if count:
                print(f"loop_slack: {count} {kind} drivers with loads in {args.spef}")
                failed = True
        for driver in unannotated[:5]:
            print(f"loop_slack: no complete parasitics on {driver}")
        if unloaded:
            print(f"loop_slack: {unloaded} drivers without loads have no parasitics, and are left out")
    print(f"{'loop':<26} {'registers':>9} {'slack ns':>9}  worst path")
    for name in sorted(loops, key=lambda n: loops[n][1]):
        count, slack, start, end = loops[name]
        print(f"{SCOPE + '.' + name:<26} {count:>9} {slack:>9.3f}  {start} -> {end}")
        if slack < 0:
            failed = True
    for name in args.loop:
        if name not in loops:
            print(f"loop_slack: no feedback loop found through {SCOPE}.{name}")
            failed = True
    verdict = "FAIL" if failed else "PASS"
    worst = min((v[1] for v in loops.values()), default=float("nan"))
    parasitics = args.spef or "placement estimates"
    print(f"loop_slack: {verdict}, {len(loops)} loops in {SCOPE}, worst {worst:.3f} ns, in {args.def_file} "
          f"with {parasitics}")
    sys.exit(1 if failed else 0)


main()
