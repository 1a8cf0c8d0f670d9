# ----------------------------------------------------------------------
# synth.tcl                  Yosys synthesis to ASAP7 cells
# ----------------------------------------------------------------------

yosys -import

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top       [required SYNTH_TOP]
set files     [required SYNTH_FILES]
set netlist   [required SYNTH_NETLIST]
set reports   [required SYNTH_REPORTS]
set period_ps [required SYNTH_PERIOD_PS]
set vt_list   [required SYNTH_VT]
set flow_home [required FLOW_HOME]
set map_dir   $flow_home/platforms/asap7/yoSys
file mkdir $reports [file dirname $netlist]

# ======================================================================
# Libraries
# ======================================================================

# Slow corner, first threshold voltage first: it gives flops and ties
source [file join [file dirname [info script]] libs.tcl]
set std_libs   [asap7_libs $flow_home SS $vt_list]
set seq_lib    [lindex $std_libs 4]
set primary    [string map {VT {}} [lindex $vt_list 0]]
set icg_cell   ICGx1_ASAP7_75t_$primary
set macro_libs {}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  set macro_libs $::env(SYNTH_MACRO_LIBS)
}

# The platform's list, and the flops that have no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$std_libs {*}$macro_libs

# ======================================================================
# Elaboration
# ======================================================================

# Flat by default; SYNTH_KEEP_HIERARCHY=1 keeps the modules apart for
# an area report by module, at some cost in cells
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  lappend slang_args --keep-hierarchy
}
if {[info exists ::env(SYNTH_INCLUDES)]} {
  foreach dir $::env(SYNTH_INCLUDES) {
    lappend slang_args -I $dir
  }
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Coarse synthesis, as synth's coarse step. With SYNTH_KEEP_ARRAYS=1
# register arrays keep their own width: widened arrays (base[R][32J+I]
# for base[8R+J][I]) give their flops names that match no register of
# the RTL, which the sign-off's register comparison then reports as
# differences. Both levels are synthesized with SYNTH_KEEP_ARRAYS=1.
synth -top $top -run :coarse
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
if {[info exists ::env(SYNTH_KEEP_ARRAYS)] && $::env(SYNTH_KEEP_ARRAYS)} {
  memory -nomap -nowiden
} else {
  memory -nomap
}
opt_clean

# ======================================================================
# Clock gating
# ======================================================================

# Flops with a synchronous reset that overrides the enable become
# enable-first flops (enable or reset) and then plain enable flops with
# the reset in front of D, so each enable group gets one gate. The
# opt_clean before clockgate joins the aliases left by opt_merge, which
# would otherwise give every bit its own gate. Register arrays are
# mapped to flops first so that their write enables get gates too.
memory_map
opt -full
techmap
opt -fast
dfflegalize -cell {$_SDFFCE_????_} 01 -cell {$_DFFE_??_} 01 -cell {$_DFF_?_} 01 -cell {$_SDFF_???_} 01
dfflegalize -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01
opt_merge
opt_clean
tee -o $reports/clockgate.txt clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE

# ======================================================================
# Mapping
# ======================================================================

synth -top $top -run fine: -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}

# The fine step finds synchronous resets again in the flops without an
# enable. They go back to plain flops before naming, since dfflibmap
# would give them new anonymous cells, and later passes keep them so.
dfflegalize -cell {$_DFF_P_} 01

# Read registers of register arrays drive private wires named after the
# array. Those wires become public so that their flops get names too.
yosys cd $top
foreach wire [split [string trim [tee -q -s result.string select -list {w:*}]] "\n"] {
  set name [string range $wire [string length $top/] end]
  if {[string match {$\\*} $name]} {
    yosys rename $name "\\[string map {$ _} [string range $name 2 end]]"
  }
}
yosys cd ..
yosys rename -wire -move-to-cell {t:$_DFF*}
opt -purge -nodffe -nosdff

# The stock full-adder map is left out: it gives slow ripple carries
techmap -map $map_dir/cells_latch_$primary.v
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# ABC drive and load as the platform sets them
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
abc -script $flow_home/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# ======================================================================
# Reports and netlist
# ======================================================================

tee -o $reports/check.txt check -assert -mapped
tee -o $reports/stat_by_module.txt stat {*}$stat_args

flatten
opt_clean -purge
tee -o $reports/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
