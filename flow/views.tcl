set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set step $::env(VIEW_STEP)

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Command that must not warn
proc quietly {args} {
    tee -variable log $args
    if {[regexp -line {^\[WARNING[^\n]*} $log warning]} {
        error "[lindex $args 0]: $warning"
    }
}

# Corner Liberty and netlist
proc read_corner {corner} {
    source $::platform/liberty_suppressions.tcl
    foreach lib [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_LVT_${corner}_*.lib \
                            $::env(LIB_DIR)/asap7sc7p5t_*_SLVT_${corner}_*.lib]] {
        read_liberty $lib
    }
    foreach macro $::macros {
        read_liberty $::platform/lib/NLDM/$macro.lib
    }
    quietly read_verilog $::views/$::top.v
    quietly link_design $::top
}

# The sign-off extraction of a corner, taken when it is at least as new as the database
proc signoff_spef {corner} {
    set spef $::env(VIEWS_SPEF_DIR)/$corner.spef
    if {[file exists $spef] && [file mtime $spef] >= [file mtime $::flow_dir/final.odb]} {
        return $spef
    }
    return ""
}

proc read_parasitics {corner} {
    set spef [signoff_spef $corner]
    if {$spef ne ""} {
        puts "views: $corner parasitics from the sign-off extraction $spef"
    } else {
        set spef $::views/${::top}_$corner.spef
        puts "views: $corner parasitics extracted by the parasitics step with the platform's rcx rules"
    }
    quietly read_spef $spef
}

# ctrl_clk enters at its own port, so STA finds no path from clk to it (STA-1062), as in the flow.
suppress_message STA 1062

switch $step {
    layout {
        # Abstract
        read_db $flow_dir/final.odb
        write_abstract_lef -bloat_occupied_layers $views/$top.lef

        # Fill, decaps and taps have no function and stay out of the netlist, as in the flow.
        set physical_only {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical_only} {
                lappend physical_only [$master getName]
            }
        }
        write_verilog -remove_cells $physical_only $views/$top.v
    }

    parasitics {
        # The platform's rules have a single corner, so one extraction serves all three.
        set extracted ""
        foreach corner $::env(VIEW_CORNERS) {
            set spef [signoff_spef $corner]
            if {$spef ne ""} {
                file copy -force $spef $views/${top}_$corner.spef
                puts "views: $corner parasitics from the sign-off extraction $spef"
                continue
            }
            if {$extracted eq ""} {
                read_db $flow_dir/final.odb
                define_process_corner -ext_model_index 0 X
                extract_parasitics -ext_model_file $platform/rcx_patterns.rules
                set extracted $views/${top}_$corner.spef
                write_spef $extracted
            } else {
                file copy -force $extracted $views/${top}_$corner.spef
            }
            puts "views: $corner parasitics extracted here with the platform's rcx rules, as the sign-off has none\
                as new as final.odb"
        }
    }

    sdc {
        set corner $::env(VIEW_CORNER)
        read_corner $corner
        read_parasitics $corner

        # The clock arrivals behind the port budgets are measured in the functional mode for both modes. With
        # scan_en held high, STA passes no clock through the ICGs, and the mean would leave out every gated register.
        set ::SIGNOFF_MODE func
        set ::clock_tree_built 1
        quietly read_sdc $::env(SDC_FILE)
        source [file dirname [info script]]/view_sdc.tcl
        foreach mode $::env(VIEW_MODES) {
            view_sdc::write $::env(SDC_FILE) $mode $corner $views/${top}_${mode}_$corner.sdc
        }
    }

    liberty {
        set corner $::env(VIEW_CORNER)
        read_corner $corner
        read_parasitics $corner

        # The model is made from the functional view's constraints less set_driving_cell, so that it carries no
        # assumed driver. Every input, clk included, then switches with an ideal edge.
        set input [open $views/${top}_func_$corner.sdc]
        set lines [split [read $input] \n]
        close $input
        set sdc $flow_dir/logs/views_liberty_$corner.sdc
        set output [open $sdc w]
        foreach line $lines {
            if {![string match set_driving_cell* $line]} {
                puts $output $line
            }
        }
        close $output
        quietly read_sdc $sdc

        write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
    }

    check_abstracts {
        # Abstract beside the kit's LEF
        quietly read_lef $views/$top.lef
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
            error "views: $top.lef holds no block $top"
        }
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend lef_pins [$mterm getName]
            }
        }
        set lef_pins [lsort $lef_pins]
        puts "views: $top.lef has [llength $lef_pins] signal pins"

        # Models against the abstract
        foreach corner $::env(VIEW_CORNERS) {
            quietly read_liberty $views/${top}_$corner.lib
            set cell [get_lib_cells -quiet ${top}_$corner/$top]
            if {$cell eq ""} {
                error "views: ${top}_$corner.lib holds no cell $top"
            }
            set lib_pins {}
            foreach port [get_lib_pins ${top}_$corner/$top/*] {
                if {![$port is_bus]} {
                    lappend lib_pins [get_name $port]
                }
            }
            if {[lsort $lib_pins] ne $lef_pins} {
                error "views: the pins of ${top}_$corner.lib differ from those of $top.lef"
            }
            set arcs [llength [$cell timing_arc_sets]]
            if {$arcs == 0} {
                error "views: ${top}_$corner.lib has no timing arcs"
            }
            puts "views: ${top}_$corner.lib has [llength $lib_pins] pins and $arcs timing arc sets"
        }
    }

    check_sdc {
        # Both modes against the netlist
        set corner $::env(VIEW_CORNER)
        read_corner $corner
        foreach mode $::env(VIEW_MODES) {
            quietly read_sdc -mode $mode $views/${top}_${mode}_$corner.sdc
            puts "views: ${top}_${mode}_$corner.sdc read without a warning"
        }
    }

    default {
        error "views: unknown step $step"
    }
}
