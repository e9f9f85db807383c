yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports

# LIBERTY
# Mapping uses LVT alone. SLVT comes in later, cell by cell, where timing repair asks for it.
set cell_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]]
set macros {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach lib $cell_libs {
    read_liberty -lib $lib
}
set macro_args {}
foreach macro $macros {
    read_liberty -lib $platform/lib/NLDM/$macro.lib
    lappend macro_args -liberty $platform/lib/NLDM/$macro.lib
}

# Flops without a scan twin stay out, so that every flop can become SDFHx1 later.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* ASYNC_*_ASAP7*
    DHL*_ASAP7* DLL*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# ELABORATION
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

yosys proc

# Register arrays become flops here, before optimisation. Left as memories, the level registers lost their two
# constant bit lanes in memory_opt and were then mapped with the lane index of the narrowed memory in their names, so
# that u_csr.level_q[0][18] held bit 20 of LEVEL0, and the sign-off check that matches netlist registers to the RTL by
# name found 20 registers that differ. The case tables (ROMs) stay memories and are mapped to logic later, as before.
memory_collect
select -assert-count 1 t:\$mem_v2 c:level_q %i
memory_map t:\$mem_v2 c:level_q %i
select -assert-none t:\$mem_v2 c:level_q %i

# Registers the RTL marks keep are duplicates on purpose (one copy per floorplan region), so opt_merge must not fold them.
select -set kept w:* a:keep %i %ci1 t:\$*dff* %i
setattr -set keep 1 @kept
select -clear

# GENERIC SYNTHESIS
synth -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
yosys rename -wire {t:$_*FF*}

# MAPPING
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt -purge
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

# ABC maps for delay against the core period, with sizing and buffering after the map.
set script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 941
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# CELLS BY MODULE
tee -o $out/reports/synth_cells.txt stat -top $top {*}$liberty_args {*}$macro_args

# FLATTEN
# Cells take public names from their nets first, so that every cell keeps its module's path after flattening.
autoname
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
