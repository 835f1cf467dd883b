# =============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# =============================================================================

yosys -import
source flow/lib/asap7.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_BUILD)
set vt  [lindex $synth_vts 0]

# ------------------------------------------------------------------ libraries
# ABC reads no compressed Liberty, so the views are unpacked under build/
set libs {}
foreach file [cell_libs SS $synth_vts] {
    set plain $out/lib/[file rootname [file tail $file]]
    if {[file extension $file] ne ".gz"} { set plain $out/lib/[file tail $file] }
    file mkdir $out/lib
    if {![file exists $plain]} { exec gzip -dcf $file > $plain }
    lappend libs $plain
}
set seq_lib [lsearch -inline $libs *SEQ*]

foreach file [cell_libs SS {L R SL}] { read_liberty -lib -ignore_miss_func $file }
foreach name $macro_names { read_liberty -lib [macro_lib $name] }

# ----------------------------------------------------------------------- read
read_slang --ignore-assertions --keep-hierarchy --top $design {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Elaboration gives every instance a module of its own, so match by prefix.
# Without a selection setattr would mark every module.
if {[llength $keep_modules]} {
    setattr -mod -set keep_hierarchy 1 {*}[lmap name $keep_modules { string cat $name * }]
}

# ---------------------------------------------------------------- generic map
# Carry chains are mapped as Kogge-Stone prefix adders ahead of the stock
# techmap, whose Brent-Kung tree is about twice as deep.
synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design -run fine:check
opt -purge

# Flops take the names of the registers they hold
yosys rename -wire {t:$_*DFF*}

# ------------------------------------------------------------------ cell map
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $fh "set_load 3.898"
close $fh

set lib_args {}
foreach file $libs { lappend lib_args -liberty $file }
abc {*}$lib_args {*}$dont_use_args -constr $constr -D $synth_period \
    -script "+strash;ifraig;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer,-c;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
opt_clean -purge

# --------------------------------------------------------------------- write
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat -top $design {*}$lib_args -liberty [macro_lib fakeram_256x64]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
