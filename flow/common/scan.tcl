# Scan flop swap

source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin of the same size and threshold, keeping its name and nets.
# The twins (SDFH, SDFL) put out QN alone, as the flops that synthesis maps to, so data keep
# their polarity, and a chain through QN and SI inverts at each stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x\d_} $master]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master -> edge size library]} {
    if {[regexp {^(DFF|DH|DL)} $master]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$library]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

source flow/common/supplies.tcl
source flow/common/save.tcl
