# Stage start

set level $::env(LEVEL)
set stage $::env(STAGE)
set stage_dir $::env(STAGE_DIR)
source flow/$level/config.tcl

# options and steps of the layout tool's own, none unless the make include names a file of them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
} else {
  proc tool_options {command} {
    return {}
  }
  proc tool_step {point} {
  }
}

# read the libraries, the last stage's database and the functional constraints
set read_views 0
source flow/common/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc constraints/$design/func.sdc

# set wire values and routing layers
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "$stage: [llength [[ord::get_db_block] getInsts]] instances from $::env(STAGE_IN)"
