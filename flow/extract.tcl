# Parasitics of a routed level, extracted by OpenROAD with the kit's rules,
# as EXTRACT_OUT.spef (nominal) and one file for each timing corner.
source flow/config.tcl
set def_file $::env(EXTRACT_DEF)
set out $::env(EXTRACT_OUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $def_file

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
file mkdir [file dirname $out]
write_spef $out.spef

# CORNERS
# The kit's rules hold one model. The fast corner is timed with minimum RC
# and the slow one with maximum RC, which the sign-off takes as the nominal
# capacitance scaled by 0.88 and 1.12.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $out.spef]
    set spef [open ${out}_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
            set line "*C_UNIT $scale PF"
            incr scaled
        }
        puts $spef $line
    }
    close $in
    close $spef
    if {$scaled != 1} {
        error "extract: $scaled C_UNIT lines of 1 PF in $out.spef, expected one"
    }
}
puts "extract: wrote $out.spef, ${out}_slow.spef and ${out}_fast.spef"
