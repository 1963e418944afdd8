# Proof of one netlist against the RTL reference with eqcheck, run by tclsh

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so every path is
# resolved and has to lie at least one folder below the real build folder.
proc real {path} {
    set path [file normalize $path]
    while {[file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

proc below {path} {
    global work
    if {![file exists $path]} {
        puts "equivalence: no result, $path is missing"
        exit 2
    }
    set path [real $path]
    if {![string match $work/*/* $path]} {
        puts "equivalence: no result, $path is not in a folder below $work"
        exit 2
    }
    return [string range $path [string length $work/] end]
}

set work [real $::env(EQ_WORK)]
set folder [file normalize $::env(EQ_FOLDER)]
set budget $::env(EQ_BUDGET)

# libraries as for synthesis
set libraries [list [real $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]]
foreach lib [lsort [glob $::env(MACRO_VIEWS)/*.lib]] {
    lappend libraries [real $lib]
}

# job
set reference [below $::env(EQ_REFERENCE)]
set netlist [below $::env(EQ_NETLIST)]
set held [lmap pair $::env(EQ_HELD) {string map {= ": "} $pair}]
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$reference', '$reference.boxes'\]"
puts $job "  - \['$netlist', '$reference.boxes'\]"
puts $job "verilog_design1_top: 'foreshore_pbr'"
puts $job "verilog_design2_top: 'foreshore_pbr'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['[join $::env(EQ_CLOCKS) {', '}]'\]"
puts $job "control_rule: off"
puts $job "constants: {[join $held {, }]}"
puts $job "hints: \['[below $::env(EQ_HINTS)]'\]"
puts $job "budget_wall_s: $budget"
puts $job "threads: $::env(THREADS)"
puts $job "report_json: '[below $folder]/report.json'"
puts $job "log_file: '[below $folder]/check.log'"
close $job

# The outer time-out only catches a run that overstays its own budget.
cd $work
set start [clock seconds]
set status 0
if {[catch {exec timeout [expr {$budget + 120}] eqcheck --config [below $folder/job.yaml] >& $folder/check.out}]} {
    lassign $::errorCode kind pid code
    set status [expr {$kind eq "CHILDSTATUS" ? $code : 5}]
}
set seconds [expr {[clock seconds] - $start}]

# Only exit 0 passes. A real difference can also end as no answer (2).
set verdicts {
    0 pass 1 differs 2 {no answer} 3 {netlist refused} 4 {job, library or reference refused} 5 {could not run}
    124 {time-out}
}
set verdict [expr {[dict exists $verdicts $status] ? [dict get $verdicts $status] : "no result"}]
puts "equivalence: $verdict (exit $status), $::env(EQ_SOURCE) against the RTL in $seconds s on $::env(THREADS) threads"
if {$status != 0} {
    set out [open $folder/check.out]
    foreach line [split [read $out] "\n"] {
        if {[string match *Verdict:* $line]} {
            puts $line
        }
    }
    close $out
    exit 1
}
