# Synthesis of dsr_chip at the slow corner
#   gatesyn tools/synth.tcl OUT_DIR THREADS [NAME=VALUE...] SOURCES...   (NAME=VALUE: a parameter of dsr_chip)
lassign $argv out_dir threads
set parameters {}
set sources {}
foreach word [lrange $argv 2 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend sources $word
    }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

set_thread_count $threads

# Libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF replaces the Liberty wire-load model. The platform has no
# view of the 512x16 macro, so every macro LEF comes from the kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to the layout
# Pads would serve as buffers, clock gates and delay cells are only instantiated,
# scan flops come with scan insertion, and the rest are barred by the platform.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_dlh* sg13g2_dll*
}

# Registers as written
# Every register of the RTL keeps its own flop and polarity, so that scan
# insertion, the equivalence check and sign-off's register comparison find it.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules only for the count by unit; the netlist is written flat.
set_keep_hierarchy -all -across -min_size 200

read_rtl -top dsr_chip {*}$parameters {*}$sources
link_design dsr_chip

# Kit cells that the RTL places
# Pads, clock muxes, clock gates, delay cells and synchronizer flops stay as
# placed; before synthesis these are the only cells of the design.
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*" *]
set_dont_touch $kept
puts "kept kit cells: [llength $kept]"

read_sdc constraints/dsr_chip.common.sdc
read_sdc constraints/dsr_chip.func.sdc

# Paths left to the layout
# The bound on rst_n reads here as a path inside one PCLK cycle, and the
# forwarded vout_clk is taken at its port without the delay of its own pad.
# Either would set the aim of the whole clock (FLOW-042), while their flops
# drive the pads straight and leave synthesis nothing to build.
set_false_path -from [get_ports rst_n]
set_false_path -to [get_clocks vout_clk]

file mkdir $out_dir/stages $out_dir/reports
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells_by_unit.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_check_types > $out_dir/reports/design_rules.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record -flat $out_dir/reports/registers.tsv

# Cells and area by unit, with and without buffers and ties
# A cell belongs to the first u_ instance below u_core in its name, pads and
# top-level ties to the chip, and the rest to the core itself.
set units {}
foreach cell [get_cells *] {
    set parts [split [get_full_name $cell] /.]
    set unit dsr_chip
    if {[lindex $parts 0] eq "u_core"} {
        set unit u_core
        foreach part [lrange $parts 1 end-1] {
            if {[string match u_* $part]} {
                set unit $part
                break
            }
        }
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach kind {logic buffer tie} {
            set count($unit,$kind) 0
            set area($unit,$kind) 0.0
        }
    }
    set ref [get_property $cell ref_name]
    set kind logic
    if {[string match sg13g2_buf_* $ref]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* $ref]} {
        set kind tie
    }
    incr count($unit,$kind)
    set area($unit,$kind) [expr {$area($unit,$kind) + [get_property $cell area]}]
}
set report [open $out_dir/reports/units.txt w]
puts $report [format "%-16s %8s %12s %8s %6s %8s %12s" unit cells area buffers ties logic logic_area]
set layout "%-16s %8d %12.1f %8d %6d %8d %12.1f"
set total {0 0.0 0 0 0 0.0}
foreach unit [lsort $units] {
    set cells [expr {$count($unit,logic) + $count($unit,buffer) + $count($unit,tie)}]
    set unit_area [expr {$area($unit,logic) + $area($unit,buffer) + $area($unit,tie)}]
    set row [list $cells $unit_area $count($unit,buffer) $count($unit,tie) $count($unit,logic) $area($unit,logic)]
    puts $report [format $layout $unit {*}$row]
    set total [lmap sum $total value $row {expr {$sum + $value}}]
}
puts $report [format $layout total {*}$total]
close $report

write_netlist -flat -paths $out_dir/dsr_chip.v
