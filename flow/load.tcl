# Eight threads, and the same eight on every run, so that placement repeats exactly. Side experiments may ask for fewer.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set flow_dir $::env(FLOW_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# LIBERTY
source $platform/liberty_suppressions.tcl

# Cells come first, so that the session's units are theirs (ps, fF).
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib $lib_dir/asap7sc7p5t_*_SLVT_SS_*.lib]] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Each stage calls this once the design is linked or read. Weak cells stay out as in synthesis, and so do flops
# without a scan twin.
proc prepare_design {} {
    source $::platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}
}

# The flow reads the SDC with scan_en free and stops on any warning, so a name that matches nothing ends the run.
proc read_constraints {} {
    set ::leave_scan_en_free 1
    tee -variable log [list read_sdc $::env(SDC_FILE)]
    if {[regexp -line {^\[WARNING[^\n]*} $log warning]} {
        error "constraints: $warning"
    }

    # Design rules of the flow alone
    # A 48-load select net in a fine weight unit came out of design repair under its slew limit on estimates, and
    # reached 0.364 ns at FF once extracted. A fanout limit splits such nets into trees by location.
    set_max_fanout 20 [current_design]
}

proc check_constraints {} {
    set checks {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}
    tee -variable log [list check_setup -verbose {*}$checks]
    if {[string trim $log] ne ""} {
        error "check_setup is not clean"
    }
}
