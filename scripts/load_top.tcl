# INPUTS
# The final netlists and extracted parasitics that the sign-off runs of
# both levels wrote, and for a top on the views the partition's timing
# views. The calling script sets check, the word its verdicts start with,
# and analysis, flat or view.
set top_run $::env(TOP_RUN)
set partition_run $::env(PARTITION_RUN)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ntg_top.$mode.sdc"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/port_engine"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set inputs [list $top_run/layout/final.v $top_run/parasitics/$corner.spef $sdc]
switch $analysis {
    flat {
        lappend inputs $partition_run/layout/final.v $partition_run/parasitics/$corner.spef
    }
    view {
        lappend inputs $views/port_engine_$corner.lib
    }
    default {
        puts "$check FAIL $mode $corner: unknown analysis $analysis"
        exit 1
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "$check FAIL $mode $corner: missing $file"
        exit 1
    }
}

# VIEWS
switch -glob $corner {
    slow_* {
        set ::SIGNOFF_ROLE slow
        read_liberty build/grade/sg13g2_stdcell_$corner.lib
        foreach macro $srams {
            read_liberty build/grade/${macro}_$corner.lib
        }
    }
    fast_* {
        set ::SIGNOFF_ROLE fast
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
        foreach macro $srams {
            read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
        }
    }
    default {
        puts "$check FAIL $mode $corner: no views for this corner"
        exit 1
    }
}
if {$analysis eq "view"} {
    read_liberty $views/port_engine_$corner.lib
}

# NETLISTS AND PARASITICS
if {$analysis eq "flat"} {
    read_verilog $partition_run/layout/final.v
}
read_verilog $top_run/layout/final.v
link_design ntg_top
set partitions [get_cells -filter "ref_name == port_engine" *]
if {[llength $partitions] != 4} {
    puts "$check FAIL $mode $corner: [llength $partitions] port_engine instances, not 4"
    exit 1
}
# Coupling capacitance is kept as it is read. Grounded while reading, a
# partition's coupling between two of its port nets was lost, because the
# other net's node is not found across the hierarchy (0.13 of 0.37 pF on
# u_port0/stat_event[12], run signoff-6).
read_spef -keep_capacitive_coupling $top_run/parasitics/$corner.spef
if {$analysis eq "flat"} {
    foreach partition $partitions {
        read_spef -keep_capacitive_coupling -path [get_full_name $partition] $partition_run/parasitics/$corner.spef
    }
}

# Port budgets count from the registers' mean clock arrival, which the SDC
# measures only when the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
