# ============================================================================
# check_ir_drop.tcl   Static IR drop in shift and functional modes
# ============================================================================

set script_dir  [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
source [file join $project_dir flow lib stage.tcl]
source [file join $project_dir flow lib query.tcl]
source [file join $project_dir flow lib extract.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "IR DROP FAIL: $message"
    exit 1
}

foreach name {BUILD_DIR IR_MODE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(IR_MODE)
if {$mode ni {shift func}} {
    fail "IR_MODE is $mode, not shift or func"
}
set stage     [setting STAGE 6_route]
set scale     [setting IR_SCALE [expr {$mode eq "func" ? 1.25 : 1.0}]]
set limit_pct [setting IR_LIMIT_PCT 2.0]
set config    [setting IR_CONFIG [file join $project_dir signoff gundi_evs.toml]]
set out_dir   [setting IR_OUT [file join $::env(BUILD_DIR) ir_$mode]]
file mkdir $out_dir

set table    [setting IR_POWER ""]
set activity [setting IR_ACTIVITY ""]
if {$mode eq "func"} {
    if {$table eq "" && $activity eq ""} {
        fail "functional mode needs IR_POWER (sign-off power table) or IR_ACTIVITY (workload activity)"
    }
    foreach path [list $table $activity] {
        if {$path ne "" && ![file exists $path]} {
            fail "no power input $path"
        }
    }
}

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
# Drop is judged at the typical corner, as in sign-off, with the cells'
# nominal supply from their Liberty.
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set cell_lib     [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib]
set libs [list $cell_lib \
    [file join $sram_dir RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib] \
    [file join $sram_dir RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib]]
foreach lib $libs {
    if {![file exists $lib]} {
        fail "no Liberty $lib"
    }
}

set channel [open $cell_lib]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
    fail "$cell_lib states no nom_voltage"
}

define_corners typ
foreach lib $libs {
    read_liberty -corner typ $lib
}

set database [stage_path $stage odb]
if {![file exists $database]} {
    fail "no database $database"
}
read_db $database

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints gundi_evs_$mode.sdc]

# Wire values come from the technology LEF and no set_layer_rc is given,
# so the grid is solved with the kit's own sheet resistances. The via
# resistances are set from the LEF as well, since a saved stage can carry
# the platform's tenth of them.
set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
if {[catch {restore_via_resistances $tech_lef} message]} {
    fail "via resistances: $message"
}
puts "via resistances from $tech_lef: $message"
set spef [setting SPEF ""]
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "no parasitics $spef"
    }
    read_spef -corner typ $spef
    puts "parasitics: $spef"
} else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock  -layer Metal4
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, no extracted SPEF given"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
set_power_activity -input -activity 0.0

if {$mode eq "shift"} {
    # All four groups shift. Every scan flop output and the scan inputs
    # toggle at 0.5 per shift clock cycle, and the logic behind them
    # follows by propagation. The functional clocks are stopped.
    set shift_clock [get_clocks shift_clk0]
    if {[llength $shift_clock] != 1} {
        fail "shift mode has no clock shift_clk0"
    }
    set scan_flops [get_cells * -filter "ref_name =~ sg13g2_sdf*"]
    set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
    if {![llength $scan_flops] || ![llength $scan_outputs]} {
        fail "no scan flops in $database"
    }
    set_power_activity -pins $scan_outputs -activity 0.5 -duty 0.5 -clock shift_clk0
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5 -clock shift_clk0
    set_case_analysis 0 [get_ports {sched_clk fabric_clk}]

    # The power engine propagates the divider outputs and the shift select
    # register as data, which prices the group trees at 2.5 times the shift
    # clock. Their drivers are set instead: two edges per shift cycle on
    # input A1 of each group clock mux, and a select held at 1.
    set mux_cells [get_cells *.u_mux_*.u_cell]
    if {[llength $mux_cells] != 8} {
        fail "expected 8 group clock muxes, found [llength $mux_cells]"
    }
    foreach cell $mux_cells {
        foreach {pin toggles duty} {A1 2.0 0.5 S 0.0 1.0} {
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                fail "[get_full_name $cell]/$pin has [llength $driver] drivers"
            }
            set_power_activity -pins $driver -activity $toggles -duty $duty -clock shift_clk0
        }
    }
    puts [format "activity: %d scan flops, %d outputs at 0.5 per %.1f ns shift cycle, %d group clock muxes" \
        [llength $scan_flops] [llength $scan_outputs] [get_property $shift_clock period] [llength $mux_cells]]
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------
# In functional mode every instance takes the workload's power times the
# scale, from the sign-off power table (IR_POWER) or else from the
# workload's activity file (IR_ACTIVITY, SAIF or VCD). The table names
# instances without the escapes that the database keeps.
proc set_scaled_power {inst power} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $::scale}] -corner typ
}

if {$mode eq "func"} {
    set listed 0
    set total  0.0
    set inst_of {}
    foreach inst [[block] getInsts] {
        dict set inst_of [inst_name $inst] $inst
    }
    if {$table ne ""} {
        set channel [open $table]
        set header [split [gets $channel] "\t"]
        set name_column  [lsearch -exact $header instance]
        set power_column [lsearch -exact $header total_w]
        if {$name_column < 0 || $power_column < 0} {
            close $channel
            fail "$table has no instance and total_w columns: $header"
        }
        set unknown 0
        while {[gets $channel line] >= 0} {
            set fields [split $line "\t"]
            set name  [lindex $fields $name_column]
            set power [lindex $fields $power_column]
            if {![string is double -strict $power]} {
                close $channel
                fail "$table: unparsed line '$line'"
            }
            if {![dict exists $inst_of $name]} {
                incr unknown
                continue
            }
            set_scaled_power [dict get $inst_of $name] $power
            set total [expr {$total + $power}]
            incr listed
        }
        close $channel
        if {$unknown > 0} {
            fail "$table lists $unknown instances that $database does not have"
        }
        puts "power: from $table"
    } else {
        set scope [setting IR_SCOPE ""]
        set scope_option [expr {$scope eq "" ? {} : [list -scope $scope]}]
        if {[string match *.saif $activity]} {
            read_saif {*}$scope_option $activity
        } else {
            read_vcd {*}$scope_option $activity
        }
        # An activity file that misses most pins would leave them to the
        # propagated defaults, so 95% of the connected pins must be read
        # from it, as sign-off asks of its workload.
        set pins 0
        set annotated 0
        foreach pin [get_pins -of_objects [get_cells *]] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
                incr annotated
            }
        }
        set coverage [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
        puts [format "activity: %d of %d pins from %s (%.1f%%)" $annotated $pins $activity $coverage]
        if {$coverage < 95.0} {
            fail [format "%s gives the activity of %.1f%% of the pins, under 95%%" $activity $coverage]
        }

        foreach sta_inst [sta::network_leaf_instances] {
            set name [string map {\\ {}} [get_full_name $sta_inst]]
            if {![dict exists $inst_of $name]} {
                fail "the timer's instance $name is not in $database"
            }
            set power [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
            set_scaled_power [dict get $inst_of $name] $power
            set total [expr {$total + $power}]
            incr listed
        }
        puts "power: from the activity of $activity"
    }
    if {$listed == 0 || $total <= 0.0} {
        fail "no instance power was found"
    }
    puts [format "power: %d instances, %.2f mW given, %.2f mW at %.2f times" \
        $listed [expr {$total * 1e3}] [expr {$total * $scale * 1e3}] $scale]
} else {
    report_power -corner typ
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The taps of the sign-off configuration, each a square of its strap's
# width centred on the point.
if {![file exists $config]} {
    fail "no sign-off configuration $config"
}
set channel [open $config]
set text [read $channel]
close $channel

proc strap_under {net_name layer x y} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    set px [um $x]
    set py [um $y]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
                continue
            }
            if {$px >= [$sbox xMin] && $px <= [$sbox xMax] && $py >= [$sbox yMin] && $py <= [$sbox yMax]} {
                return [to_um [expr {min([$sbox getDX], [$sbox getDY])}]]
            }
        }
    }
    return {}
}

set nets {VDD VSS}
foreach net $nets {
    if {![regexp -line "^\\s*sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*$" $text -> list_text]} {
        fail "$config has no sources.$net"
    }
    set points [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list_text]
    if {![llength $points]} {
        fail "sources.$net in $config holds no point"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set source_file [file join $out_dir sources_$net.csv]
    set channel [open $source_file w]
    foreach {all layer x y} $points {
        set width [strap_under $net $layer $x $y]
        if {$width eq ""} {
            close $channel
            fail "source $layer $x $y lies on no $layer wire of $net"
        }
        puts $channel "$x, $y, $width, $volts"
    }
    close $channel
    puts "sources $net: [expr {[llength $points] / 4}] points on [lsort -unique [lmap {a l x y} $points {set l}]]"
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typ

set failures {}
set figures {}
foreach net $nets {
    set voltage_file [file join $out_dir voltage_$net.csv]
    file delete $voltage_file
    analyze_power_grid -net $net -corner typ -vsrc [file join $out_dir sources_$net.csv] \
        -voltage_file $voltage_file

    # Worst pin of the voltage table, columns found by their header
    if {![file exists $voltage_file]} {
        fail "analyze_power_grid wrote no voltages for $net"
    }
    set channel [open $voltage_file]
    set header [split [gets $channel] ","]
    set column [lsearch -exact $header Voltage]
    if {$column < 0} {
        close $channel
        fail "$voltage_file has no Voltage column: $header"
    }
    set pins 0
    set worst 0.0
    set worst_line ""
    while {[gets $channel line] >= 0} {
        set value [lindex [split $line ","] $column]
        if {![string is double -strict $value]} {
            close $channel
            fail "$voltage_file: unparsed line '$line'"
        }
        set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
        if {$drop > $worst || $pins == 0} {
            set worst $drop
            set worst_line $line
        }
        incr pins
    }
    close $channel
    if {$pins == 0} {
        fail "$voltage_file holds no pin"
    }

    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "fail"}]
    lappend figures [format "ir_%s %-3s drop %7.2f mV %6.3f %%  limit %.2f %%  %d pins  %s" \
        $mode $net [expr {$worst * 1e3}] $pct $limit_pct $pins $verdict]
    puts "worst $net pin: $worst_line"
    if {$verdict eq "fail"} {
        lappend failures [format "%s drops %.2f mV (%.3f%%), over %.2f%%" $net [expr {$worst * 1e3}] $pct $limit_pct]
    }
}

foreach line $figures {
    puts $line
}
if {[llength $failures]} {
    foreach line $failures {
        puts "FAIL: $line"
    }
    puts "IR DROP [string toupper $mode] FAIL"
    exit 1
}
puts "IR DROP [string toupper $mode] PASS"
