source flow/settings.tcl

# NETLIST
foreach lef [kit_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $stage_dir/1_synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace does not handle this kit, and an SDFH has more pins than the
# DFFHQN, so each flop is rebuilt under its own name as the SDFH of its drive
# and flavour. SI takes the flop's own output until the chains are stitched
# after placement.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan flops: $swapped"

write_db $stage_dir/2_scan.odb
