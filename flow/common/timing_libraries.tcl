# Liberty of one timing corner

# Read the kit's cells, the memories and, at the top, the partition's view at $corner, in the
# order and form that sign-off reads them. Set corner, memories and block_views (empty for the
# partition) before sourcing this file.
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_flavours {LVT RVT}
if {[info exists ::env(VT_FLAVOURS)] && $::env(VT_FLAVOURS) ne ""} {
  set vt_flavours $::env(VT_FLAVOURS)
}
set library_files {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

# Drop the condition on the clock gates' arcs in a run-time copy. With it, the timer passes no
# clock edge through a gate whose enable or test enable is held at 1, so the scan shift mode
# would leave every gated register untimed and out of the mean clock arrival.
file mkdir build/kit
set timing_libraries {}
foreach vt [lsort -decreasing $vt_flavours] {
  foreach {group date} $library_files {
    set file $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    if {$group eq "SEQ"} {
      set source [open $file]
      set text [read $source]
      close $source
      set count [regsub -all -line {^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
      if {$count == 0} {
        error "timing libraries: no clock gate condition in $file"
      }
      set file build/kit/[file tail $file]
      set copy [open $file.[pid] w]
      puts -nonewline $copy $text
      close $copy
      file rename -force $file.[pid] $file
    }
    lappend timing_libraries $file
  }
}
foreach view $block_views {
  lappend timing_libraries $view
}
foreach memory $memories {
  lappend timing_libraries $libdir/$memory.lib
}

foreach file $timing_libraries {
  if {![file readable $file]} {
    error "timing libraries: $file is missing"
  }
  read_liberty $file
}
