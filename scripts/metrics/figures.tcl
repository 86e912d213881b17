set ::metric_failures {}

# One line a figure: FIGURE name value unit limit PASS|FAIL [remark]. A
# figure that could not be measured is printed as n/a and fails.
proc figure {name value unit limit passed {remark ""}} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [string trimright "FIGURE $name $value $unit $limit $verdict $remark"]
  if {!$passed} { lappend ::metric_failures $name }
}

proc unmeasured {name unit limit reason} {
  figure $name n/a $unit $limit 0 "($reason)"
}

proc note {text} {
  puts "NOTE $text"
}

proc at_most {name value unit limit {remark ""}} {
  figure $name [format %.1f $value] $unit "<=$limit" [expr {$value <= $limit}] $remark
}

proc below {name value unit limit {remark ""}} {
  figure $name [format %.1f $value] $unit "<$limit" [expr {$value < $limit}] $remark
}

proc within {name value unit low high {remark ""}} {
  figure $name [format %.2f $value] $unit "$low..$high" [expr {$value >= $low && $value <= $high}] $remark
}

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

# The verdict line, and the exit status for make.
proc finish {title} {
  if {[llength $::metric_failures]} {
    set names [lsort -unique $::metric_failures]
    set shown [join [lrange $names 0 5] {, }]
    if {[llength $names] > 6} { append shown ", ..." }
    puts "$title FAIL ([llength $names]: $shown)"
    exit 1
  }
  puts "$title PASS"
  exit 0
}

# Runs the body, and turns any error into a failed verdict.
proc guarded {title body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "ERROR $message"
    lappend ::metric_failures "not measured"
  }
  finish $title
}

# Planned windows are judged on their own line and leave the verdict alone.
set ::plan_failures {}
set ::plans 0

proc plan {name value unit limit passed {remark ""}} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [string trimright "PLAN $name $value $unit $limit $verdict $remark"]
  incr ::plans
  if {!$passed} { lappend ::plan_failures $name }
}

# The clock plan's figures: {sram {SS ps FF ps} partition {SS ps FF ps}}.
proc read_clock_plan {} {
  set path [file normalize [file join $::env(PROJECT_DIR) constraints clock_plan.csv]]
  if {![file exists $path]} { error "clock plan $path not found" }
  set plan {}
  set stream [open $path]
  gets $stream header
  if {$header ne "kind,sink,reference,ss_ps,ff_ps"} { error "clock plan header: $header" }
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] kind sink reference ss ff
    if {![string is double -strict $ss] || ![string is double -strict $ff]} {
      error "clock plan line: $line"
    }
    dict set plan $kind [dict create SS $ss FF $ff]
  }
  close $stream
  foreach kind {sram partition} {
    if {![dict exists $plan $kind]} { error "clock plan has no $kind row" }
  }
  return $plan
}
