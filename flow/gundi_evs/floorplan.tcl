# ============================================================================
# floorplan.tcl   L outline, SRAM placement and regions of gundi_evs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_netlist $::env(NETLIST)

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [inst_area $inst]}]
    }
}
puts [format "netlist cell area   %12.0f um2" $cell_area]
puts [format "netlist SRAM area   %12.0f um2" $macro_area]

# The registers become scan flops after this stage, so the outline is
# sized for the scan flops already.
set scan_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
        set scan_area [expr {$scan_area + [to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]] - [inst_area $inst]}]
    }
}
puts [format "scan flop allowance %12.0f um2" $scan_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is an L whose bounding box is 1.3:1 with its north-east quarter
# removed, so the L covers three quarters of the box.
set utilization 0.62
set aspect      1.3
set site_width  0.48
set row_height  3.78
set margin_x    [expr {21 * $site_width}]
set margin_y    [expr {3 * $row_height}]

set l_area      [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_width  [expr {2 * $site_width * ceil(sqrt($l_area / 0.75 * $aspect) / (2 * $site_width))}]
set core_height [expr {2 * $row_height * ceil($core_width / $aspect / (2 * $row_height))}]

set core_x1  $margin_x
set core_y1  $margin_y
set core_x2  [expr {$core_x1 + $core_width}]
set core_y2  [expr {$core_y1 + $core_height}]
set notch_x  [expr {$core_x1 + $core_width / 2}]
set notch_y  [expr {$core_y1 + $core_height / 2}]
set die_x2   [expr {$core_x2 + $margin_x}]
set die_y2   [expr {$core_y2 + $margin_y}]
set die_nx   [expr {$notch_x + $margin_x}]
set die_ny   [expr {$notch_y + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x2 0 $die_x2 $die_ny $die_nx $die_ny $die_nx $die_y2 0 $die_y2] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y1 $core_x2 $notch_y \
                     $notch_x $notch_y $notch_x $core_y2 $core_x1 $core_y2]

# The floorplan keeps routing out of the notch by an obstruction on every
# layer. Pins on the notch edges end on the die edge and so touch it, which
# the router counts as a short that no wire can mend and works on to its
# last pass. The obstructions start one minimum spacing (0.21 um on Metal2
# and Metal3) beyond the edge, which still keeps every wire inside the die.
set units     [[ord::get_db_block] getDbUnitsPerMicron]
set notch_gap [expr {round(0.21 * $units)}]
set moved     0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 != round($die_nx * $units) || $y1 != round($die_ny * $units)} {
        continue
    }
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create [ord::get_db_block] $layer \
        [expr {$x1 + $notch_gap}] [expr {$y1 + $notch_gap}] $x2 $y2
    incr moved
}
if {$moved == 0} {
    error "no obstruction over the notch"
}
puts "notch obstructions moved off the edge: $moved"

set core_l_area [expr {$core_width * $core_height * 0.75}]
puts [format "die box             %8.2f x %8.2f um" $die_x2 $die_y2]
puts [format "core box            %8.2f x %8.2f um, notch corner %.2f %.2f" \
    $core_width $core_height $notch_x $notch_y]
puts [format "core L area         %12.0f um2" $core_l_area]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Pitches on the cells' grid rather than the platform's, which the cell
# pins miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

apply_settings

# ----------------------------------------------------------------------------
# SRAMs by role
# ----------------------------------------------------------------------------
set sram_1p_width  [to_um [[[ord::get_db] findMaster $sram_1p] getWidth]]
set sram_1p_height [to_um [[[ord::get_db] findMaster $sram_1p] getHeight]]
set sram_2p_width  [to_um [[[ord::get_db] findMaster $sram_2p] getWidth]]
set sram_2p_height [to_um [[[ord::get_db] findMaster $sram_2p] getHeight]]

proc sram_role {inst} {
    set name [inst_name $inst]
    if {[regexp {gen_slice\[(\d+)\]\.u_slice\.u_(ctx|eva|evb)\.} $name -> slice role]} {
        return [list $role $slice]
    }
    if {[regexp {^u_queue\.gen_sram\[(\d+)\]\.} $name -> index]} {
        return [list queue $index]
    }
    error "SRAM $name has no known role"
}

set slice_srams {}
foreach inst [insts_of_master $sram_1p] {
    lassign [sram_role $inst] role slice
    dict set slice_srams $slice $role $inst
}
set queue_srams [insts_of_master $sram_2p]
set num_slices  [dict size $slice_srams]

# Four slices fill the south half in rows and the fifth stands in the
# north-west quarter, so the floorplan holds exactly five.
if {$num_slices != 5 || [llength $queue_srams] != 8} {
    error "floorplan is for 5 slices and 8 queue SRAMs, netlist has $num_slices and [llength $queue_srams]"
}
dict for {slice roles} $slice_srams {
    if {[dict size $roles] != 3} {
        error "slice $slice has SRAMs [dict keys $roles]"
    }
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# The west strip carries the return buses north and south to all sixteen
# ports on Metal2 and Metal4. Two slices share one bus of 114 wires, and
# the buses take two thirds of the strip's Metal4 tracks. At half, the
# first global routes left the strip's east part nearly empty while the
# open width under the notch corner overflowed.
set pin_halo     40.0
set side_halo    5.0
set return_buses [expr {($num_slices + 1) / 2}]
set return_wires [expr {114 * $return_buses}]
set strip_width  [expr {2 * $site_width * ceil($return_wires * 1.5 * $site_width / (2 * $site_width))}]
set strip_x2     [expr {$core_x1 + $strip_width}]
set queue_x1     [snap [expr {$strip_x2 + $side_halo}] $site_width]
set column_x2    [snap [expr {$queue_x1 + $sram_2p_width + $side_halo}] $site_width]

# Each slice row holds EVA, EVB and CTX side by side, with open widths for
# vertical routing between them. The broadcasts from the queue column and
# the scheduler registers to all five slices come up the west open width,
# which takes what the other two leave. The middle one lies under the notch
# corner and takes the interconnect add pins, and the east one the slices'
# own routes between their channels. The middle one reaches about 100 um
# west of the corner, because all routes between the ingress and the south
# slices that do not take the west open width pass it there.
set sram_pitch   [expr {$sram_1p_width + 2 * $side_halo}]
set middle_width 200.0
set east_width   40.0
set west_width   [expr {$core_x2 - $column_x2 - 3 * $sram_pitch - $middle_width - $east_width}]
if {$west_width < 150.0} {
    error "south half leaves [format %.0f $west_width] um for the west open width"
}
set eva_x [snap [expr {$column_x2 + $west_width + $side_halo}] $site_width]
set evb_x [snap [expr {$eva_x + $sram_pitch + $middle_width}] $site_width]
set ctx_x [snap [expr {$evb_x + $sram_pitch + $east_width}] $site_width]
if {$ctx_x + $sram_1p_width + $side_halo > $core_x2} {
    set ctx_x [expr {$ctx_x - $site_width}]
}
set row_x [list $eva_x $evb_x $ctx_x]

# ----------------------------------------------------------------------------
# South half rows
# ----------------------------------------------------------------------------
# Bottom to top: slice 0 (pins north), channel A, slice 1 (pins south),
# back to back with slice 2 (pins north), channel B, slice 3 (pins south),
# and a band under the notch for the interconnect add pins. The two slices
# of a channel share a return bus, which leaves the channel westward.
set top_band    25.0
set fixed_height [expr {4 * $sram_1p_height + 4 * $pin_halo + 4 * $side_halo + $top_band}]
set slice_channel [expr {($notch_y - $core_y1 - $fixed_height) / 2.0}]
if {$slice_channel < 120} {
    error "south half leaves [format %.0f $slice_channel] um for each slice channel"
}
set row0_y [snap [expr {$core_y1 + $side_halo}] $row_height $core_y1]
set row1_y [snap [expr {$row0_y + $sram_1p_height + 2 * $pin_halo + $slice_channel}] $row_height $core_y1]
set row2_y [snap [expr {$row1_y + $sram_1p_height + 2 * $side_halo}] $row_height $core_y1]
set row3_y [snap [expr {$row2_y + $sram_1p_height + 2 * $pin_halo + $slice_channel}] $row_height $core_y1]
set row_y      [list $row0_y $row1_y $row2_y $row3_y]
set row_orient {MX R0 MX R0}

set placed_srams {}
foreach slice {0 1 2 3} {
    set y      [lindex $row_y $slice]
    set orient [lindex $row_orient $slice]
    foreach role {eva evb ctx} x $row_x {
        place_macro [dict get $slice_srams $slice $role] $x $y $orient
        lappend placed_srams [dict get $slice_srams $slice $role]
    }
}

# ----------------------------------------------------------------------------
# North-west quarter stack
# ----------------------------------------------------------------------------
# Slice 4 above the notch corner, in the column of EVA below so that the
# open width west of it runs the whole height. Bottom to top: a band for
# the ingress by the packet input pins, CTX (pins south), EVA (pins north),
# the read channel and EVB (pins south) under the north edge.
if {$eva_x + $sram_1p_width + $side_halo > $notch_x} {
    error "north-west quarter too narrow for slice 4"
}
set evb4_y [snap [expr {$core_y2 - $side_halo - $sram_1p_height}] $row_height $core_y1]
set eva4_y [snap [expr {$evb4_y - 2 * $pin_halo - $slice_channel - $sram_1p_height}] $row_height $core_y1]
set ctx4_y [snap [expr {$eva4_y - 2 * $side_halo - $sram_1p_height}] $row_height $core_y1]
set ingress_band [expr {$ctx4_y - $pin_halo - $notch_y}]
if {$ingress_band < 150} {
    error "north-west quarter leaves [format %.0f $ingress_band] um for the ingress band"
}
place_macro [dict get $slice_srams 4 ctx] $eva_x $ctx4_y R0
place_macro [dict get $slice_srams 4 eva] $eva_x $eva4_y MX
place_macro [dict get $slice_srams 4 evb] $eva_x $evb4_y R0
lappend placed_srams {*}[dict values [dict get $slice_srams 4]]

# ----------------------------------------------------------------------------
# Queue column
# ----------------------------------------------------------------------------
# Queue SRAM k tops the stretch of cores 2k and 2k+1, with its pins south
# into the gap below it. Under SRAM 0 this leaves room for the fabric
# interface by the south pins.
foreach inst $queue_srams {
    lassign [sram_role $inst] role index
    set top [expr {$core_y1 + (2 * $index + 2) * $core_height / 16.0 - $side_halo}]
    set y   [snap [expr {$top - $sram_2p_height - $row_height / 2}] $row_height $core_y1]
    place_macro $inst $queue_x1 $y R0
    lappend placed_srams $inst
}

set sram_count [llength $placed_srams]
if {$sram_count != 23} {
    error "expected 23 SRAMs, placed $sram_count"
}

puts [format "west strip          %8.2f um, queue column to %.2f um" $strip_width $column_x2]
puts [format "open widths         %8.2f %.2f %.2f um, slice channels %.2f um, ingress band %.2f um" \
    $west_width $middle_width $east_width $slice_channel $ingress_band]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage of 40 um on the pin side leaves room for the pin escape
# and the registers beside it, 5 um on the other sides.
foreach inst $placed_srams {
    lassign [inst_box $inst] x1 y1 x2 y2
    if {[$inst getOrient] eq "R0"} {
        set below $pin_halo
        set above $side_halo
    } else {
        set below $side_halo
        set above $pin_halo
    }
    set hx1 [expr {max($core_x1, $x1 - $side_halo)}]
    set hx2 [expr {min($core_x2, $x2 + $side_halo)}]
    set hy1 [expr {max($core_y1, $y1 - $below)}]
    set hy2 [expr {min($core_y2, $y2 + $above)}]
    create_blockage -region [list $hx1 $hy1 $hx2 $y1]
    create_blockage -region [list $hx1 $y2 $hx2 $hy2]
    create_blockage -region [list $hx1 $y1 $x1 $y2]
    create_blockage -region [list $x2 $y1 $hx2 $y2]
}

cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

# ----------------------------------------------------------------------------
# Routing corridors
# ----------------------------------------------------------------------------
# Beside the SRAMs only the open widths carry Metal2 and Metal4 between the
# channels, and the placer fills them with logic whose pin access takes
# Metal2 away. Soft blockages keep the global placer out of them, while
# buffers and legalization may still use them. At the channel heights the
# open widths stay free for cells, which gave less overflow than keeping
# them clear over the whole height.
set south_gaps [list \
    $column_x2 [expr {$eva_x - $side_halo}] \
    [expr {$eva_x + $sram_1p_width + $side_halo}] [expr {$evb_x - $side_halo}] \
    [expr {$evb_x + $sram_1p_width + $side_halo}] [expr {$ctx_x - $side_halo}]]
set north_gaps [list \
    $column_x2 [expr {$eva_x - $side_halo}] \
    [expr {$eva_x + $sram_1p_width + $side_halo}] $notch_x]

foreach y $row_y {
    foreach {x1 x2} $south_gaps {
        create_blockage -region [list $x1 $y $x2 [expr {$y + $sram_1p_height}]] -soft
    }
}
foreach y [list $ctx4_y $eva4_y $evb4_y] {
    foreach {x1 x2} $north_gaps {
        create_blockage -region [list $x1 $y $x2 [expr {$y + $sram_1p_height}]] -soft
    }
}

# Every wire between the south-east half and the north-west quarter that
# does not detour passes the notch's inner corner. Cells kept to a fifth of
# the rows there leave their Metal1 and Metal2 to those wires, which took
# the corner's global-route overflow from about 1,550 to 1,040 tracks.
set corner_density 20
create_blockage -max_density $corner_density -region [list \
    [expr {$notch_x - 60}] [expr {$notch_y - 50}] [expr {$notch_x + 40}] $notch_y]
create_blockage -max_density $corner_density -region [list \
    [expr {$notch_x - 60}] $notch_y $notch_x [expr {$notch_y + 50}]]

# Scan flops are swapped in here, before the regions take their members
# and before the grid is built, because the swap makes new instances.
stage_hook POST_FLOORPLAN_TCL

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------
# Synthesis names registers and kept cells by their module but numbers
# the gates, so the gates follow their registers by connectivity. Units
# without a region take part, so that the slices do not absorb their gates.
# Name patterns use ? for the brackets of generate indexes.
label_units {
    gen_port?*?.u_port.*     ports
    gen_slice?0?.u_slice.*   slice_0
    gen_slice?1?.u_slice.*   slice_1
    gen_slice?2?.u_slice.*   slice_2
    gen_slice?3?.u_slice.*   slice_3
    gen_slice?4?.u_slice.*   slice_4
    u_ingress.gen_fifo?0?.*  fifo_0
    u_ingress.gen_fifo?1?.*  fifo_1
    u_ingress.gen_fifo?2?.*  fifo_2
    u_ingress.gen_fifo?3?.*  fifo_3
}
grow_units 40 16

# The dispatch ports are fenced at 40% density against the west edge, by
# their pins. The global placer keeps all other cells out of a region too,
# so the fence is no wider than the ports need. The east part of the strip
# is left to the return buses, which run north and south past all sixteen
# ports.
set port_cells {}
set port_area  0.0
foreach inst [array names unit_of] {
    if {$unit_of($inst) eq "ports"} {
        lappend port_cells $inst
        set port_area [expr {$port_area + [inst_area $inst]}]
    }
}
set port_width [expr {2 * $site_width * ceil($port_area / (0.4 * $core_height) / (2 * $site_width))}]
set port_x2    [expr {$core_x1 + $port_width}]

set port_region [odb::dbRegion_create [block] west_strip]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region [um $core_x1] [um $core_y1] [um $port_x2] [um $core_y2]
foreach inst $port_cells {
    $port_region addInst $inst
}
puts [format "port fence          %8.2f um, %d cells, %.0f um2" $port_width [llength $port_cells] $port_area]

create_blockage -region [list $port_x2 $core_y1 $strip_x2 $core_y2] -soft

# The add FIFOs of the south slices are fenced in their slices' channels,
# centred under the open width below the notch corner. Left free, the
# placer strung them and their slices' add registers from the ingress band
# across the notch's latitude, so that every slice's FIFO heads crossed it;
# fenced, only the two port buses do, once. Each fence holds the FIFOs of
# one channel's two slices at 60% over the channel height between the pin
# halos: at 75% the placement's worst spot was lower (162% against 172%)
# but 20% more tracks stood over 115%, and a fence under the west SRAM
# column overflowed three times as much (run record Placement).
set fifo_density 0.60
set fifo_x       [expr {($eva_x + $sram_1p_width + $evb_x) / 2.0}]
foreach {name units y1 y2} [list \
    add_fifo_a {fifo_0 fifo_1} [expr {$row0_y + $sram_1p_height + $pin_halo}] [expr {$row1_y - $pin_halo}] \
    add_fifo_b {fifo_2 fifo_3} [expr {$row2_y + $sram_1p_height + $pin_halo}] [expr {$row3_y - $pin_halo}]] {
    set members {}
    set area 0.0
    foreach inst [array names unit_of] {
        if {$unit_of($inst) in $units} {
            lappend members $inst
            set area [expr {$area + [inst_area $inst]}]
        }
    }
    set width [expr {2 * $site_width * ceil($area / ($fifo_density * ($y2 - $y1)) / (2 * $site_width))}]
    set x1    [snap [expr {$fifo_x - $width / 2}] $site_width]
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x1] [um $y1] [um [expr {$x1 + $width}]] [um $y2]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "%-19s %8.2f x %.2f um at x %.2f, %d cells, %.0f um2" \
        $name $width [expr {$y2 - $y1}] $x1 [llength $members] $area]
}

# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------
# Planned homes of the units, with the scan flops once the swap has run
set west_box    [list $core_x1 $core_y1 $strip_x2 $core_y2]
set queue_box   [list $strip_x2 $core_y1 $column_x2 $core_y2]
set back_y      [expr {$row2_y - $side_halo}]
set pair_a_box  [list $column_x2 $core_y1 $core_x2 $back_y]
set pair_b_box  [list $column_x2 $back_y $core_x2 $notch_y]
set nw_box      [list $column_x2 $notch_y $notch_x $core_y2]
set region_table [list \
    west_strip   [list $west_box]   {ports u_regs} \
    queue_column [list $queue_box]  {u_queue u_fabric u_bank_? u_test u_sched_reset u_fabric_reset gen_group_clock*} \
    south_pair_a [list $pair_a_box] {slice_0 slice_1 fifo_0 fifo_1 gen_return?0?*} \
    south_pair_b [list $pair_b_box] {slice_2 slice_3 fifo_2 fifo_3 gen_return?1?*} \
    nw_quarter   [list $nw_box]     {slice_4 u_ingress gen_return?2?*}]

stage_report floorplan_regions {report_region_density $region_table 0}

puts [format "utilization over the L %.1f%% (cells and SRAMs), %.1f%% with scan flops" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}] \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_l_area}]]

# Channels, for the placed density table
set channel_a_box [list $column_x2 [expr {$row0_y + $sram_1p_height}] $core_x2 $row1_y]
set channel_b_box [list $column_x2 [expr {$row2_y + $sram_1p_height}] $core_x2 $row3_y]
set nw_read_box   [list $column_x2 [expr {$eva4_y + $sram_1p_height}] $notch_x $evb4_y]
set ingress_box   [list $column_x2 $notch_y $notch_x $ctx4_y]
set channel_table [list \
    channel_a    [list $channel_a_box] {} \
    channel_b    [list $channel_b_box] {} \
    nw_read      [list $nw_read_box]   {} \
    ingress_band [list $ingress_box]   {}]

# Values for the later stages and the floorplan check
set channel [open [stage_path 1_floorplan_values tcl] w]
foreach name {core_x1 core_y1 core_x2 core_y2 notch_x notch_y die_x2 die_y2 die_nx die_ny
              strip_x2 port_x2 column_x2 row_x row_y pin_halo side_halo} {
    puts $channel [list set $name [set $name]]
}
puts $channel [list set region_table $region_table]
puts $channel [list set channel_table $channel_table]
close $channel

stage_save 1_floorplan
