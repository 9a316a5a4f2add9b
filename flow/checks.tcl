# Checks on a placed stage: constraints of one mode, macros and supplies, or the grid
read_db $::env(RESULTS)/$::env(STAGE).odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set failures 0
proc fail {text} {
  puts "check: FAIL $text"
  incr ::failures
}

set block [ord::get_db_block]
set mode $::env(MODE)

# The grid is judged on the floorplan, where only taps and macros are placed, because
# cells off their rows after global placement would show as loose shapes.
if {$mode eq "grid"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
  if {$failures} {
    exit 1
  }
  puts "check: grid passed"
  exit 0
}

set constraints [file join [file dirname $::env(FLOW_DIR)] constraints $mode.sdc]

# every constraint matches something
with_output_to_variable messages {read_sdc $constraints}
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
    fail "$mode constraint: $line"
  }
}

# every endpoint is constrained
# The functional modes hold scan_en low, so a scan input may go untimed there. Shift stops the core
# clocks, so the core clock mux's own flops, which sit ahead of the root muxes, go untimed there.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  if {[regexp {^(.*)/([^/]+)$} $endpoint -> instance pin]} {
    set inst [$block findInst $instance]
    if {$mode ne "shift" && $pin eq "SI"} {
      continue
    }
    if {$mode eq "shift" && $inst ne "NULL" && [$inst findITerm CLK] ne "NULL"
        && [string match port:core_*_clk [scan_source [$inst findITerm CLK]]]} {
      continue
    }
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    fail "$mode unconstrained endpoint $endpoint"
  }
}
if {$unconstrained > 10} {
  fail "$mode has [expr {$unconstrained - 10}] more unconstrained endpoints"
}

# macros legal: placed and fixed, inside the core, kept orientation, no overlap
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other other_corners} $boxes {
    lassign $corners x0 y0 x1 y1
    lassign $other_corners u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name $corners
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

if {$failures} {
  puts "check: $mode, $failures failures"
  exit 1
}
puts "check: $mode passed"
