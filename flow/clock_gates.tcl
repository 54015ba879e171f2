# Clock gates moved to the SLVT cell of their size, as the clock trees' buffers
proc clock_gates_slvt {} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICG\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
      set master [$db findMaster ${base}_ASAP7_75t_SL]
      if {$master eq "NULL"} {
        error "no SLVT cell for [$inst getName]"
      }
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock gates moved to SLVT: $count"
}
