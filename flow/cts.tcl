source flow/config.tcl
open_stage place

set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.1
set shift_hold_margin 0.05
set setup_margin 0.0
source_hook cts

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. Skew is bounded, or the
# builder spends it on timing. A level's settings may name the tree's cells
# (cts_buffers) and the cell that drives each cluster of sinks
# (cts_leaf_buffer); otherwise the builder picks them from the library.
set tree_cells {}
if {[info exists cts_buffers]} {
    lappend tree_cells -buf_list $cts_buffers
}
if {[info exists cts_leaf_buffer]} {
    lappend tree_cells -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$tree_cells
set_propagated_clock [all_clocks]

# EARLY MACRO CLOCKS
# The tree builder gives each SRAM clock pin a leaf buffer of its own at the
# depth of the registers, but the SRAM's clock pin comes later than theirs
# (by up to 0.09 ns at the fast corner), so every SRAM input needs that much
# more hold delay. For the clock pins that a level lists in early_clock_pins
# (instance and pin patterns), the leaf buffer is fed from one level further
# up the tree. It still drives the SRAM alone, so the clock edge there stays
# as sharp. The SRAM's read paths gain the same time, and its input paths,
# which have nanoseconds to spare, lose it.
proc clock_driver {net} {
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
            return [$pin getInst]
        }
    }
    return ""
}

proc clock_loads {net} {
    set loads 0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] eq "INPUT"} {
            incr loads
        }
    }
    return $loads
}

if {[info exists early_clock_pins]} {
    set early_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            foreach {inst_pattern pin_pattern} $early_clock_pins {
                if {[string match $inst_pattern [$inst getName]] && [string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend early_pins $iterm
                }
            }
        }
    }
    foreach iterm $early_pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set leaf [clock_driver [$iterm getNet]]
        if {$leaf eq "" || [clock_loads [$iterm getNet]] != 1 || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
            error "cts: $name has no leaf buffer of its own"
        }
        set leaf_input [$leaf findITerm A]
        set upper [clock_driver [$leaf_input getNet]]
        if {$upper eq "" || ![string match sg13g2_buf_* [[$upper getMaster] getName]]} {
            error "cts: the leaf buffer of $name is not driven by a tree buffer"
        }
        set upper_net [[$upper findITerm A] getNet]

        # A full net sends the leaf buffer one more level up.
        while {[clock_loads $upper_net] >= $cts_cluster_size} {
            set upper [clock_driver $upper_net]
            if {$upper eq "" || ![string match sg13g2_buf_* [[$upper getMaster] getName]]} {
                error "cts: [$upper_net getName] has no room for the leaf buffer of $name"
            }
            set upper_net [[$upper findITerm A] getNet]
        }
        $leaf_input disconnect
        $leaf_input connect $upper_net
        puts "cts: [$leaf getName] of $name moves up to [$upper_net getName]"
    }
}

# A clock of a few registers can be left without a tree; one buffer mends it.
foreach clock [all_clocks] {
    foreach source [lmap pin [get_property $clock sources] { get_full_name $pin }] {
        set net [get_nets -of_objects [get_ports $source]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] > 1} {
            insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name ${source}_root -net_name ${source}_root
        }
    }
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, so that port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc(func)
estimate_parasitics -placement
apply_block_budgets

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_shift_hold $shift_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts
report_clock_skew
save_stage cts
