yosys -import
source flow/settings.tcl
file mkdir $stage_dir

# LIBRARIES
# Yosys reads each flavour's groups; the macros stay black boxes.
set libs [corner_libs SS]
foreach lib $libs {
    read_liberty -lib $lib
}
set seq_lib [lindex [lsearch -all -inline $libs *SEQ_[lindex $vt_flavours 0]_*] 0]
set logic_libs [lsearch -all -inline -not $libs *fake*]

# READ
read_slang {*}$::env(RTL_FILES) --top $top --keep-hierarchy --no-implicit-memories
hierarchy -check -top $top
# Assertions are for simulation only
chformal -remove

# UNITS
# The units of the top keep their hierarchy until the netlist is written,
# so that cells are counted per unit; everything inside them is flattened.
setattr -mod -set keep_hierarchy 1 $top/c:* %M
flatten
# Adders get a Han-Carlson carry tree, since Yosys's own carry unit is a
# ripple chain that ABC keeps.
synth -top $top -nofsm -noabc -extra-map +/choices/han-carlson.v
opt_clean -purge

# FLOPS
# Every flop becomes a DFFHQN, which has a scan twin; named after its output.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflegalize -cell {$_DFF_P_} 01
set dff_args {}
foreach pattern $dont_use {
    lappend dff_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dff_args
opt_clean

# LOGIC
# Own script, without the retiming steps of the default delay script. dc2
# keeps the logic levels (-l): its rewriting otherwise turned the FMA's
# prefix adder into a chain of 26 gates, 1,082 ps at SS once routed.
set abc_script $stage_dir/abc.script
set script [open $abc_script w]
puts $script "strash; &get -n; &fraig -x; &put; scorr; dc2 -l; strash; &get -n; &dch -f; &nf -D $abc_delay_ps; &put; buffer -p; upsize -D $abc_delay_ps; dnsize -D $abc_delay_ps; stime -p"
close $script
set constraints $stage_dir/abc.constr
set constr [open $constraints w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
set abc_args {}
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
    lappend abc_args -dont_use $pattern
}
abc -script $abc_script -constr $constraints {*}$abc_args
opt_clean -purge

# TIES AND BUFFERS
set tag [dict get $vt_tags [lindex $vt_flavours 0]]
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

# CELLS PER MODULE
set stat_args {}
foreach lib $libs {
    lappend stat_args -liberty $lib
}
tee -o $stage_dir/synth_stat.txt stat -top $top {*}$stat_args

# NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $stage_dir/synth_flat_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $stage_dir/1_synth.v
