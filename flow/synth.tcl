yosys -import

set top $::env(TOP)
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set stdcell_lib [lindex $::env(SLOW_LIBS) 0]

foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib -overwrite $lib
}

# Register arrays stay flops: the design has no inferred RAM, and some arrays write each entry
# on a clock gate of its own, which memory mapping cannot take.
set slang_args [list --keep-hierarchy --no-implicit-memories --top $top -D SYNTHESIS --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# units
# The top's instances and theirs are mapped as modules of their own, so that the cell count of each
# unit can be reported. They are register-bounded, and the netlist is flattened after mapping.
proc children {module} {
  set found {}
  foreach name [split [tee -q -s result.string select -list $module/c:* %M] "\n"] {
    if {$name ne "" && [string first / $name] < 0 && $name ne $module && ![rtlil::has_attr -mod $name blackbox]} {
      lappend found $name
    }
  }
  return $found
}
# A unit with no register, memory or instance of its own is combinational logic inside its parent:
# it is flattened into the parent before mapping, so that constants at its inputs fold. Kept as a
# module of its own, the write-back was mapped once for all five instances as a full 57-bit barrel
# shifter, and the result path's fixed shift of 30 went through its mux levels (run r41's worst path
# at global route, product_im_carry[8] into broadcast_data[24] through u_final_im).
proc combinational_leaf {module} {
  set own [tee -q -s result.string select -list $module/c:* $module/t:\$* %d]
  set state [tee -q -s result.string select -list $module/t:\$*dff* $module/t:\$*dlatch* \
    $module/t:\$mem* $module/t:\$*sr*]
  return [expr {[string trim $own] eq "" && [string trim $state] eq ""}]
}
set units {}
set dissolved {}
set level [children $top]
while {[llength $level] > 0} {
  set next {}
  foreach unit $level {
    if {[combinational_leaf $unit]} {
      lappend dissolved $unit
    } else {
      lappend units $unit
      lappend next {*}[children $unit]
    }
  }
  set level $next
}
puts "synth: combinational units flattened into their parents: [lsort -unique $dissolved]"
foreach unit $units {
  rtlil::set_attr -mod -uint $unit keep_hierarchy 1
}

# coarse
# Flip-flops are marked keep until they are mapped, so that none is merged with an equal one, and
# there is no state recoding and no register moved into the pivot table (-nordff). The rtl check
# pairs registers by name and fails on those. wreduce keeps don't-care bits for the same reason.
yosys proc
setattr -set keep 1 t:\$*dff*
flatten
opt_expr
opt_clean
opt
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap -nordff
opt_clean

# clock gates on the remaining enable groups
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# parallel-prefix carries: the lanes' 40-bit accumulate and the result path's lane sums were ripple
# chains of about 40 levels after the default mapping (runs r04 and r05)
techmap -map +/techmap.v -map +/choices/kogge-stone.v

synth -top $top -noabc -run fine:check
opt -purge

# readable register names for the equivalence check
splitnets
yosys rename -wire t:\$_*DFF*
setattr -unset keep t:\$_*DFF*

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# A delay-mapping script without abc's area rewriting (dc2) and fraiging, which undid the hand-built
# carry-save trees and prefix adders (a 40-bit prefix adder came out 14 gates deep). The buffering
# and upsizing script of the flows gave 181,000 cells against 74,000, and placement repair sizes the
# critical paths anyway.
set abc_script "+strash;&get,-n;&st;&dch;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"
abc -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr -D $::env(ABC_DELAY_PS) -script $abc_script * jd_sequencer* %d

# The sequencer alone is restructured for depth (&syn2, twice) before mapping. Its worst paths run
# from symbol and step through the read enables to stall and advance (run r23), and it holds no
# carry-save tree or prefix adder for the rewriting to undo.
set sequencer_script "+strash;&get,-n;&st;&syn2;&syn2;&dch;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"
abc -liberty $stdcell_lib {*}$dont_use -constr $out/abc.constr -D $::env(ABC_DELAY_PS) -script $sequencer_script jd_sequencer*

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

set stat_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_units.json stat -json {*}$stat_args

# Cells keep their unit's name after flattening (u_core.u_lanes.g_lane[0].u_lane._c12_), so that
# global placement can fence each lane with its logic.
foreach unit $units {
  yosys rename -enumerate -pattern _c%_ $unit/t:*
}

# flat netlist
foreach unit $units {
  rtlil::set_attr -mod -uint $unit keep_hierarchy 0
}
flatten
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
tee -q -o $reports/synth_flat.json stat -json {*}$stat_args
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
