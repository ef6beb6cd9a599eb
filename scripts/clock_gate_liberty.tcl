# OpenSTA drops the kit's ICG arc from CLK to GCLK that has no when
# condition once a constant makes one of the conditioned arcs beside it
# true, and that arc is the only one with a rising edge. With SE held at 1
# no register behind a gate is then clocked. This copy of a Liberty file
# leaves out the conditions of those arcs, so all three stay, as they do
# while ENA and SE are free.
proc clock_gate_liberty {path folder} {
  set source [open $path]
  set text [read $source]
  close $source

  # cells in turn, the ICG cells line by line
  set starts [lmap range [regexp -all -inline -indices -line {^\s*cell\s*\(} $text] { lindex $range 0 }]
  lappend starts [string length $text]
  set copy_text [string range $text 0 [expr {[lindex $starts 0] - 1}]]
  set gates 0
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set cell [string range $text $start [expr {$end - 1}]]
    if {![regexp {^\s*cell\s*\(\s*"?ICG} $cell]} {
      append copy_text $cell
      continue
    }
    incr gates
    set in_output 0
    set in_arc 0
    set kept {}
    foreach line [split $cell \n] {
      if {[regexp {^\s*pin\s*\(\s*"?(\w+)} $line -> pin]} {
        set in_output [expr {$pin eq "GCLK"}]
        set in_arc 0
      } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set in_arc $in_output
      } elseif {[regexp {^\s*internal_power\s*\(} $line]} {
        set in_arc 0
      }
      if {$in_arc && [regexp {^\s*(when|sdf_cond)\s*:} $line]} continue
      lappend kept $line
    }
    append copy_text [join $kept \n]
  }

  file mkdir $folder
  set file $folder/[file rootname [file tail $path]]_gates_[pid].lib
  set copy [open $file w]
  puts -nonewline $copy $copy_text
  close $copy
  return [list $file $gates]
}
