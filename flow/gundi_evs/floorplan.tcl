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

# A trial netlist without the unit logic is sized from the planned cell
# area instead, so that the outline is already the full-size one.
if {[info exists ::env(PLAN_CELL_AREA_UM2)]} {
    set cell_area $::env(PLAN_CELL_AREA_UM2)
    set scan_area 0.0
    puts [format "planned cell area   %12.0f um2 (PLAN_CELL_AREA_UM2)" $cell_area]
}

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

set sram_1p_width  [to_um [[[ord::get_db] findMaster $sram_1p] getWidth]]
set sram_1p_height [to_um [[[ord::get_db] findMaster $sram_1p] getHeight]]
set sram_2p_width  [to_um [[[ord::get_db] findMaster $sram_2p] getWidth]]
set sram_2p_height [to_um [[[ord::get_db] findMaster $sram_2p] getHeight]]

# The west strip carries the two shared return buses (2 x 114 wires) on
# Metal4, which should take at most half of its vertical tracks.
set return_wires [expr {2 * 114}]
set strip_width  [expr {2 * $site_width * ceil(2.0 * $return_wires * $site_width / (2 * $site_width))}]

# West strip, queue column and three slice columns side by side, each
# slice column with an open width for vertical routing beside its SRAMs
set pin_halo    40.0
set side_halo   5.0
set open_width  40.0
set least_width [expr {$strip_width + $sram_2p_width + 2 * $side_halo \
                       + 3 * ($sram_1p_width + 2 * $side_halo + $open_width)}]

set l_area      [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($l_area / 0.75 * $aspect)}]
if {$core_width < $least_width} {
    puts [format "outline set by the SRAM columns: %.0f um instead of %.0f um" $least_width $core_width]
    set core_width $least_width
}
set core_width  [expr {2 * $site_width * ceil($core_width / (2 * $site_width))}]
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
# Columns
# ----------------------------------------------------------------------------
set strip_x2  [expr {$core_x1 + $strip_width}]
set queue_x1  [snap [expr {$strip_x2 + $side_halo}] $site_width]
set column_x2 [snap [expr {$queue_x1 + $sram_2p_width + $side_halo}] $site_width]

# Three slice columns share the south half east of the queue column.
set slice_width [expr {($core_x2 - $column_x2) / 3.0}]
if {$slice_width < $sram_1p_width + 2 * $side_halo + $open_width} {
    error "south half too narrow for three slice columns: [format %.0f $slice_width] um"
}

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------
# Pins sit on the south edge of every SRAM view. R0 keeps them south and MX
# turns them north. A rotated SRAM would put its Metal4 supply stripes
# parallel to the Metal5 straps, so only these two orientations are used.
set placed_srams {}

proc sram_role {inst} {
    set name [inst_name $inst]
    if {[regexp {gen_slice\[(\d+)\]} $name -> slice]} {
        foreach role {ctx eva evb} {
            if {[string match -nocase "*$role*" [lindex [split $name .] end-1]]} {
                return [list $role $slice]
            }
        }
        foreach role {ctx eva evb} {
            if {[string match -nocase "*$role*" $name]} {
                return [list $role $slice]
            }
        }
    }
    if {[string match "u_queue*" $name] && [regexp {\[(\d+)\][^\[]*$} $name -> index]} {
        return [list queue $index]
    }
    error "SRAM $name has no known role"
}

# Queue SRAM k is level with the dispatch pins of cores 2k and 2k+1.
foreach inst [insts_of_master $sram_2p] {
    lassign [sram_role $inst] role index
    set centre [expr {$core_y1 + (2 * $index + 1) * $core_height / 16.0}]
    set y [snap [expr {$centre - $sram_2p_height / 2}] $row_height $core_y1]
    place_macro $inst $queue_x1 $y R0
    lappend placed_srams $inst
}

# South half, bottom to top: the channel by the south pins, EVB (pins
# north), the dispatch read channel, EVA (pins south), CTX (pins north)
# and the context channel under the notch.
set south_channel 110.0
set read_channel  280.0
set back_gap      20.0

set evb_y [snap [expr {$core_y1 + $south_channel}] $row_height $core_y1]
set eva_y [snap [expr {$evb_y + $sram_1p_height + $read_channel}] $row_height $core_y1]
set ctx_y [snap [expr {$eva_y + $sram_1p_height + $back_gap}] $row_height $core_y1]
set context_channel [expr {$notch_y - $ctx_y - $sram_1p_height}]
if {$context_channel < 150} {
    error "south half leaves [format %.0f $context_channel] um for the context channel"
}

# North-west quarter, mirrored: context channel over the notch corner,
# CTX (pins south), EVA (pins north), read channel, EVB (pins south).
set top_margin 60.0
set stack_3    [expr {3 * $sram_1p_height + $back_gap + $read_channel}]
set ctx3_y [snap [expr {$core_y2 - $top_margin - $stack_3}] $row_height $core_y1]
set eva3_y [snap [expr {$ctx3_y + $sram_1p_height + $back_gap}] $row_height $core_y1]
set evb3_y [snap [expr {$eva3_y + $sram_1p_height + $read_channel}] $row_height $core_y1]
set slice3_x [snap [expr {$notch_x - 2 * $side_halo - $sram_1p_width}] $site_width]
if {$ctx3_y - $notch_y < 150 || $slice3_x - $column_x2 < $open_width} {
    error "north-west quarter too small for slice 3; the tall outline is needed"
}

foreach inst [insts_of_master $sram_1p] {
    lassign [sram_role $inst] role slice
    if {$slice == 3} {
        set x $slice3_x
        switch $role {
            ctx { place_macro $inst $x $ctx3_y R0 }
            eva { place_macro $inst $x $eva3_y MX }
            evb { place_macro $inst $x $evb3_y R0 }
        }
    } else {
        set x [snap [expr {$column_x2 + ($slice + 0.5) * $slice_width - $sram_1p_width / 2}] $site_width]
        switch $role {
            evb { place_macro $inst $x $evb_y MX }
            eva { place_macro $inst $x $eva_y R0 }
            ctx { place_macro $inst $x $ctx_y MX }
        }
    }
    lappend placed_srams $inst
}

if {[llength $placed_srams] != 20} {
    error "expected 20 SRAMs, found [llength $placed_srams]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage of 40 um on the pin side leaves room for the pin escape
# and the registers beside it, 10 um on the other sides.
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
# Placement regions
# ----------------------------------------------------------------------------
# Only the dispatch ports are fenced, into the west strip. The placer closes
# a region that holds cells to all others, and slice fences starved the
# shared logic between them (34% of the die over routing capacity, against
# 10% with the slices free), so the slices keep to their SRAMs by
# connectivity alone and their regions are kept for the density table.
set west_box   [list $core_x1 $core_y1 $strip_x2 $core_y2]
set queue_box  [list $strip_x2 $core_y1 $column_x2 $core_y2]
set nw_box     [list $column_x2 $notch_y $notch_x $core_y2]
set south_box  [list $column_x2 $core_y1 $core_x2 $notch_y]

set west_region [odb::dbRegion_create [block] west_strip]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region [um $core_x1] [um $core_y1] [um $strip_x2] [um $core_y2]

set slice_boxes {}
foreach slice {0 1 2} {
    set x1 [expr {$column_x2 + $slice * $slice_width}]
    lappend slice_boxes [list $x1 $core_y1 [expr {$x1 + $slice_width}] $notch_y]
}

# Synthesis names registers and kept cells by their module but numbers
# the gates, so the gates follow their registers by connectivity. Units
# without a region (queue manager, ingress, fabric interface) take part,
# so that the slices do not absorb their gates.
# Name patterns use ? for the brackets of generate indexes.
label_units {
    gen_port?*?.u_port.*    west_strip
    gen_slice?0?.u_slice.*  slice_0
    gen_slice?1?.u_slice.*  slice_1
    gen_slice?2?.u_slice.*  slice_2
    gen_slice?3?.u_slice.*  slice_3
}
grow_units 40 16

foreach region [[block] getRegions] {
    set count 0
    set area 0.0
    foreach inst [array names unit_of] {
        if {$unit_of($inst) eq [$region getName]} {
            $region addInst $inst
            incr count
            set area [expr {$area + [inst_area $inst]}]
        }
    }
    puts [format "region %-12s %7d cells %10.0f um2" [$region getName] $count $area]
}

# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------
set region_table [list \
    west_strip   [list $west_box]  {west_strip} \
    queue_column [list $queue_box] {u_queue} \
    nw_quarter   [list $nw_box]    {slice_3} \
    south_half   [list $south_box] {slice_0 slice_1 slice_2 u_ingress u_fabric u_bank_? u_regs
                                    u_test gen_return* u_sched_reset u_fabric_reset gen_group_clock*} \
    slice_0      [list [lindex $slice_boxes 0]] {slice_0} \
    slice_1      [list [lindex $slice_boxes 1]] {slice_1} \
    slice_2      [list [lindex $slice_boxes 2]] {slice_2}]

stage_report floorplan_regions {report_region_density $region_table 0}

puts [format "utilization over the L %.1f%% (cells and SRAMs), %.1f%% with scan flops" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}] \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_l_area}]]

# Values for the later stages and the floorplan check
set channel [open [stage_path 1_floorplan_values tcl] w]
foreach name {core_x1 core_y1 core_x2 core_y2 notch_x notch_y die_x2 die_y2 die_nx die_ny
              strip_x2 column_x2 slice_width pin_halo side_halo} {
    puts $channel [list set $name [set $name]]
}
puts $channel [list set region_table $region_table]
close $channel

# Scan flops are swapped in here, before the grid is built.
stage_hook POST_FLOORPLAN_TCL

stage_save 1_floorplan
