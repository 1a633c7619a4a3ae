# Register groups of the load path between the slices and the banks, and the slack of one leg.

# Seven legs from the slice request register (edge 0) to the slice return
# register (edge 7). A register group of one lane is picked by bit index,
# since the names carry the index and a suffix of the synthesis.
proc lane_cells {prefix name lane width} {
    set cells {}
    foreach cell [get_cells ${prefix}${name}*] {
        set full [get_full_name $cell]
        if {![regexp "^[string map {. \\.} $prefix$name]\\\[(\\d+)\\\]" $full -> index]} {
            continue
        }
        if {$index >= $lane * $width && $index < ($lane + 1) * $width} {
            lappend cells $cell
        }
    }
    return $cells
}

proc request_cells {slice} {
    get_cells u_slice$slice/u_ctrl.bank_req_*
}

proc return_cells {slice} {
    get_cells u_slice$slice/u_ctrl.rsp_*
}

proc xbar_in_cells {slice} {
    concat [lane_cells u_xbar. in_valid $slice 1] [lane_cells u_xbar. in_write $slice 1] \
        [lane_cells u_xbar. in_bank $slice 3] [lane_cells u_xbar. in_addr $slice 9] \
        [lane_cells u_xbar. in_wdata $slice 32]
}

proc select_cells {slice} {
    concat [lane_cells u_xbar. select_valid $slice 1] [lane_cells u_xbar. select_data $slice 32]
}

proc repeater_cells {slice} {
    concat [lane_cells u_xbar. srsp_valid $slice 1] [lane_cells u_xbar. srsp_rdata $slice 32]
}

proc bank_request_cells {bank} {
    get_cells u_bank$bank.request_*
}

proc sram_cells {bank} {
    get_cells u_bank$bank.u_sram
}

proc capture_cells {bank} {
    get_cells u_bank$bank.capture_*
}

proc leg_slack {scene delay from to} {
    if {![llength $from] || ![llength $to]} {
        return ""
    }
    set paths [find_timing_paths -from $from -to $to -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set legs {
    {0-1 request_cells slice xbar_in_cells slice}
    {1-2 xbar_in_cells slice bank_request_cells bank}
    {2-3 bank_request_cells bank sram_cells bank}
    {3-4 sram_cells bank capture_cells bank}
    {4-5 capture_cells bank select_cells slice}
    {5-6 select_cells slice repeater_cells slice}
    {6-7 repeater_cells slice return_cells slice}
}
