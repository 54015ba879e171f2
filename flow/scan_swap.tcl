# Scan flops: every plain flop becomes its scan twin, with SE on scan_en and SI left for stitching
source [file join [file dirname [info script]] settings.tcl]
set result $::env(FLOW_RESULT)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

read_db $::env(FLOW_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in [$block getName]"
}

# Swap
# The twin has two more pins, so the database can't swap masters in place: each flop is rebuilt
# under its own name on the same nets, for the register-by-register checks. The kit's SDFH has no Q,
# so the chains invert from flop to flop.
set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {plain scan} $scan_swap {
    if {![string match "${plain}_*" $master_name]} continue
    set twin [$db findMaster [string map [list $plain $scan] $master_name]]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
}
global_connect

# Every register must now be a scan flop, but for the listed exemptions; a hardened block brings
# its own chains
set exempt_left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    set exempt 0
    foreach pattern $scan_exempt {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {$exempt} {
      lappend exempt_left "[$inst getName] ([$master getName])"
    } else {
      lappend plain_left "[$inst getName] ([$master getName])"
    }
  }
}

set summary [open [file join $report_dir scan_swap.txt] w]
puts $summary "swapped $swapped"
puts $summary "exempt [llength $exempt_left]"
foreach item $exempt_left {
  puts $summary "  $item"
}
puts $summary "left [llength $plain_left]"
foreach item $plain_left {
  puts $summary "  $item"
}
close $summary
if {[llength $plain_left]} {
  error "[llength $plain_left] registers have no scan twin, see [file join $report_dir scan_swap.txt]"
}

write_db $result.odb
write_def $result.def
