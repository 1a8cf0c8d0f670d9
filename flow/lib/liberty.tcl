# ----------------------------------------------------------------------
# liberty.tcl                Edits of written timing models
# ----------------------------------------------------------------------

# Give every data input of a written timing model a max_transition of
# limit_ps. The model's arcs are scalars taken with an ideal edge at each
# input, so the parent must keep the edges there short: without a limit,
# the top left a 762 ps edge on one input of slice 3, and the hold
# buffer behind that pin took 331 ps where the model counted none. Clock
# inputs get no limit here, and the parent's SDC sets none. Only flat
# timing over both levels judges their edge.
proc liberty_input_slew {lib_file limit_ps} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(\n( *)direction : input;)(?!\n *clock : true;)} $text "\\1\n\\2max_transition : $limit_ps;" text]
  if {!$count} {
    error "liberty_input_slew: no data input in $lib_file"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
  puts "liberty_input_slew: max_transition $limit_ps ps on $count data inputs of [file tail $lib_file]"
}
