# gatesyn script: synth.tcl once more, keeping its inner stages as eqcheck hints
# (gatesyn tools/eqcheck_stages.tcl HINTS_DIR [name=value ..] [rtl files ..])

set hints_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# -stages adds files and leaves the netlist as it is, so this run writes the
# same netlist as make synth.
rename synthesize synthesize_as_scripted
proc synthesize {args} {
  synthesize_as_scripted {*}$args -stages $::hints_dir
}

source [file join [file dirname [info script]] synth.tcl]
write_hints $hints_dir
