source flow/common.tcl
set start [clock milliseconds]
load_stage 3_pdn

# scan flop swap
# each DFFHQNxN becomes SDFHxN under the same name, in the same fence.
# until the chains are stitched after the first placement, SI takes the
# flop's own QN, a local loop that the stitching cuts.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} $master_name -> drive suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# every register must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    puts "not a scan flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers have no scan twin"
}

save_stage 4_scan
stage_time 4_scan $start
