# Release 1.2's top with the RTL of the patched copy (make eco-sources)
source flow/cle_top/settings.tcl

set eco_source_dir build/cle_top_eco/src
set rtl_files [concat [lsort [glob $eco_source_dir/rtl/common/*.v]] [lsort [glob $eco_source_dir/rtl/top/*.v]]]
set include_dirs [list $eco_source_dir/rtl]
