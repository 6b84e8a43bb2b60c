set stage_input $::env(BUILD_DIR)/3_pdn.odb
source flow/scripts/open.tcl
set block [ord::get_db_block]

# scan enable
set scan_en [[$block findBTerm scan_en] getNet]

# Each flop is replaced by its scan twin under the same name, with the same
# D, CLK and QN nets. SI stays open until the chains are stitched by
# placement.
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr replaced
}
puts "scan flops: $replaced"
global_connect

write_db $::env(BUILD_DIR)/4_scan.odb
