# Run from the project root as: gatesyn tools/synth.tcl LEVEL THREADS
set ::env(FLOW_LEVEL) [lindex $argv 0]
source flow/config.tcl
set out_dir $build_dir/synth
file mkdir $out_dir

set_thread_count [lindex $argv 1]

# LIBRARIES
# The cells go first, since the first file sets the time unit; macros follow.
read_liberty $cell_lib(slow)
foreach lib $macro_libs(slow) {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
    read_lef -library $lef
}
set_dont_use [concat $dont_use_cells sg13g2_sdf*]
set_tie_cells -high $tie_high -low $tie_low -per_port

# REGISTERS
# Keep every register under its RTL name, even where constant or equal to
# another, so that the sign-off check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
foreach dir $include_dirs {
    read_rtl -include $dir
}
foreach define $rtl_defines {
    read_rtl -define $define
}
read_rtl -top $top $rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc(func)

# The instantiated clock gates stay, always-enabled ones too.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize
report_results
report_cell_usage

write_netlist $out_dir/synth.v
file copy -force $sdc(func) $out_dir/synth.sdc
