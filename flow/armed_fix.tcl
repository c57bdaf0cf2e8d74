# ==============================================================================
# armed_fix.tcl
# Armed-flag fix connected on spare group cells
# ==============================================================================

# Sourced after load.tcl and spare_walk.tcl. Every object is found by query
# on the base's netlist. The connections are listed in ::armed_changes.

proc find_flop {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "${prefix}\$" [$inst getName]] == 0} { return $inst }
    }
    error "no flop $prefix"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin has no net" }
    return $net
}

proc driver_inst {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
    $driver getInst
}

# ------------------------------------------------------------------ nets of release 1.1
# The armed flop's next state is an inverter after an OA331 whose inputs are
# armed, accept and the synchronized reset in the first group, armed, the
# inverted reset and cfg_up in the second, and the request.
set armed_block [ord::get_db_block]
set armed [find_flop u_regport.armed]
set held  [find_flop u_cfg_reset.held]
set next_inverter [driver_inst [pin_net $armed D]]
set old_logic [driver_inst [pin_net $next_inverter A]]
if {[[$old_logic getMaster] getName] ne "OA331x1_ASAP7_75t_R"} { error "armed's logic is not the expected OA331" }
set armed_qn [pin_net $armed QN]
set reset    [pin_net $held QN]
set accept   [pin_net $old_logic A2]
set running  [pin_net $old_logic B2]
set request  [pin_net $old_logic C1]
if {[pin_net $old_logic A3] ne $reset} { error "A3 is not the synchronized reset" }
if {[pin_net [driver_inst $running] A] ne $reset} { error "B2 is not the inverted reset" }
if {[pin_net [driver_inst $request] A] ne [[$armed_block findBTerm rp_req] getNet]} { error "C1 is not the buffered rp_req" }

# ------------------------------------------------------------------ spares
set leaf [pin_net $armed CLK]
set group ""
foreach iterm [$leaf getITerms] {
    if {[regexp {^spare_([0-9]+)_flop0$} [[$iterm getInst] getName] -> group]} break
}
if {$group eq ""} { error "no spare flop0 on armed's leaf [$leaf getName]" }
proc spare {role} { [ord::get_db_block] findInst spare_${::group}_$role }
if {[pin_net [spare flop1] CLK] ne $leaf} { error "spare_${group}_flop1 is not on armed's leaf" }
set armed_roles {flop0 flop1 inv0 inv1 nor0 aoi oai}

# ------------------------------------------------------------------ connections
# The two spare flops hold the request of the two cycles before, flop1 as
# its complement. Their QN pins stay in the chain as well. The reset hold
# term becomes ~(both high) in place of cfg_up.
set armed_changes {}
proc rewire {role pin net} {
    set iterm [[spare $role] findITerm $pin]
    set old [$iterm getNet]
    lappend ::armed_changes [format "%-22s %-3s %-16s -> %s" spare_${::group}_$role $pin \
        [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
    $iterm disconnect
    $iterm connect $net
}
proc output_net {role name} {
    set iterm [[spare $role] findITerm [expr {[string match flop* $role] ? "QN" : "Y"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

foreach role $armed_roles {
    [spare $role] setDoNotTouch 0
}
set seen0_n [output_net flop0 fix_seen0_n]
set seen1   [output_net flop1 fix_seen1]
rewire flop0 D $request
rewire flop1 D $seen0_n
set seen1_n [output_net inv0 fix_seen1_n]
rewire inv0 A $seen1
set both [output_net nor0 fix_seen_both]
rewire nor0 A $seen0_n
rewire nor0 B $seen1_n
set hold_n [output_net aoi fix_hold_n]
rewire aoi A1 $reset
rewire aoi A2 $both
rewire aoi B1 $running
rewire aoi B2 $accept
set clear [output_net inv1 fix_clear]
rewire inv1 A $hold_n
set next [output_net oai fix_armed_next]
rewire oai A1 $request
rewire oai B1 $armed_qn
rewire oai B2 $clear

# The old next-state inverter keeps its input and loses its output net.
set old_next [pin_net $armed D]
[$armed findITerm D] disconnect
[$armed findITerm D] connect $next
lappend armed_changes [format "%-22s %-3s %-16s -> %s" [$armed getName] D [$old_next getName] [$next getName]]
[$next_inverter findITerm Y] disconnect
lappend armed_changes [format "%-22s %-3s %-16s -> %s" [$next_inverter getName] Y [$old_next getName] open]
set armed_old_next [$old_next getName]
odb::dbNet_destroy $old_next
