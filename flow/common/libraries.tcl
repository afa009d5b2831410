# Kit libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {LVT RVT}
if {[info exists ::env(VT_FLAVOURS)] && $::env(VT_FLAVOURS) ne ""} {
  set vt_flavours $::env(VT_FLAVOURS)
}
set vt_tags {LVT L RVT R SLVT SL}

# read the LEF views unless a database brings them
if {$read_views} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
}

# Read Liberty at each timing corner, SS alone unless a stage names more, LVT first as in
# synthesis. The kit has two SIMPLE files at FF; the one of 2021 is the one that sign-off reads.
if {![info exists corners]} {
  set corners {SS}
}
set libdir $platform/lib/NLDM
set library_files {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# The kit's memory views do not mark their cells as macros, so the layout tool would count the
# memories' clock pins among the registers whose mean clock arrival the port budgets count from,
# which sign-off, reading the abstracts, leaves out. Read copies that carry is_macro_cell.
file mkdir build/kit
set memory_views {}
foreach memory $memories {
  set file [open $libdir/$memory.lib]
  set text [read $file]
  close $file
  set at [string first "\ncell($memory)" $text]
  if {$at < 0} {
    error "libraries: no cell $memory in $libdir/$memory.lib"
  }
  set line_end [string first "\n" $text [expr {$at + 1}]]
  set text [string replace $text $line_end $line_end "\n  is_macro_cell : true;\n"]
  set copy build/kit/$memory.lib
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  dict set memory_views $memory $copy
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$scene $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $library_files $group]
    }
  }
  foreach memory $memories {
    read_liberty {*}$scene [dict get $memory_views $memory]
  }
}

# Read the hardened partitions of a level that lists blocks: the abstract unless a database brings
# it, and a timing view for each corner, each written in a session of its own.
if {[info exists blocks]} {
  foreach view $blocks {
    set view_dir build/$view/views
    if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
      set view_dir $::env(BLOCK_VIEWS)
    }
    if {$read_views} {
      read_lef $view_dir/$view.lef
    }
    foreach corner $corners {
      set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      read_liberty {*}$scene $view_dir/${view}_$corner.lib
    }
  }
}

# bar what synthesis bars, so that repairs keep to the same cells
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
