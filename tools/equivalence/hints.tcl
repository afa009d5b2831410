# Synthesis with its stages kept as proof hints

# Run the flow's own synthesis script with the same settings, so that the netlist is the flow's,
# and keep the stages of every synthesize call.
lassign $argv level out stages threads
set argv [list $level $out $threads]
rename synthesize flow_synthesize
proc synthesize {args} {
  global stages
  flow_synthesize {*}$args -stages $stages
}
source tools/synth.tcl
