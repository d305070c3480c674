yosys -import

set design iti_canceller
set design_dir $::env(DESIGN_DIR)
set rtl_files $::env(RTL_FILES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $design_dir/lib $design_dir/reports

# SLOW-CORNER LIBRARIES
# ABC reads no compressed Liberty, so the views are unpacked under the build folder
set logic_libs {}
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    set source [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    set target $design_dir/lib/[file rootname [file tail $source]]
    exec gunzip -c $source > $target
    lappend logic_libs $target
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* ASYNC* DHL* DLL* TIE* FILLER* DECAP* TAPCELL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# BLACK BOXES
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ELABORATION
# TAPS is set only for the tap-count study
set parameters {}
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
  lappend parameters -G TAPS=$::env(TAPS)
}
read_slang {*}$rtl_files --top $design --no-implicit-memories {*}$parameters
hierarchy -check -top $design

# CLONE REGISTERS
# The RTL marks its register copies with keep on their wires. Their flops are split into bits and kept
# before synthesis, because wreduce folds equal bits of a word and opt_merge equal flops.
procs
flatten
techmap w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i
setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] t:\$_*DFF* %i

# GENERIC SYNTHESIS
synth -top $design -flatten -booth -noabc

# FLOPS
# Flops take the name of the register they implement. The purge comes after the renaming, or a flop would
# take the name of a port or an upper-level wire that its output also drives.
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
tee -q -o $design_dir/reports/kept_registers.txt select -list t:DFF* a:keep %i

# LOGIC MAPPING
set constraints $design_dir/lib/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# A 600 ps target keeps the prefix adders of the datapath stages, which ABC would otherwise relax into
# ripple chains up to its target; each stage then lands near 700 ps before placement
abc -D 600 -constr $constraints {*}$liberty_args {*}$dont_use_args

# CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check

# REPORTS
set stat_args {}
foreach lib [concat $logic_libs $flop_lib $lib_dir/fakeram_256x128.lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] {
  lappend stat_args -liberty $lib
}
tee -o $design_dir/reports/synth_cells.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $design_dir/synth.v
