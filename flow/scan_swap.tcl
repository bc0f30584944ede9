# ============================================================================
# scan_swap.tcl: stage 3, flops swapped for scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
stage_begin 3_scan_swap
open_stage [file join $build_dir 2_pdn.odb]

# Synchronizer wrappers, never on a chain
# Their flops have asynchronous resets and no scan twin anyway, and the names
# make sure of it.
set sync_patterns {*u_sync_* *u_rst_* *u_core_rst_seq*}

set block [ord::get_db_block]
set db [ord::get_db]

# Net of a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set scan_en_net [port_net scan_en]

# Swap each plain flop
set swapped 0
set skipped_sync 0
set kept {}
set insts [$block getInsts]
foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    set name [$inst getName]
    set is_sync 0
    foreach pattern $sync_patterns {
        if {[string match $pattern $name]} { set is_sync 1 }
    }
    if {$is_sync} {
        incr skipped_sync
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }
    # Same name, place, region and connections
    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    set temporary "${name}__scan"
    set new [odb::dbInst_create $block $scan_master $temporary]
    if {$new eq "NULL"} { error "could not create the scan flop for $name" }
    odb::dbInst_destroy $inst
    $new rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    # SI stays open until the chains are stitched after global placement.
    [$new findITerm SE] connect $scan_en_net
    if {$region ne "NULL"} {
        $region addInst $new
    }
    if {$status ne "NONE"} {
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
    }
    incr swapped
}
global_connect

# Summary
stage_note 3_scan_swap "flops swapped to SDFH: $swapped"
stage_note 3_scan_swap "flops left off the chains in synchronizer wrappers: $skipped_sync"
dict for {master count} $kept {
    stage_note 3_scan_swap "flops left as they are (no scan twin): $count $master"
}
stage_end 3_scan_swap
write_db [file join $build_dir 3_scan_swap.odb]
