# Yosys synthesis of tuamotu_ct: yosys -c flow/synth.tcl

yosys -import

set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]
source $flow_dir/synth_settings.tcl

proc env_or_default {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $value
}

set output_dir [env_or_default SYNTH_OUTPUT build/flow/synth]
set scratch_dir [env_or_default SYNTH_SCRATCH build/synth]
file mkdir $output_dir $scratch_dir/lib

# RTL file list
set include_dirs {}
set defines {}
set rtl_list [env_or_default SYNTH_RTL_LIST ""]
if {$rtl_list eq "" && [file exists design.json]} {
  package require json
  set channel [open design.json]
  set design [json::json2dict [read $channel]]
  close $channel
  set rtl_files [dict get $design files]
  if {[dict exists $design inc] && [dict get $design inc] ne "null"} { set include_dirs [dict get $design inc] }
  if {[dict exists $design defines] && [dict get $design defines] ne "null"} { set defines [dict get $design defines] }
  set rtl_source design.json
} else {
  if {$rtl_list eq ""} { set rtl_list flow/rtl_files.txt }
  set channel [open $rtl_list]
  set rtl_files {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend rtl_files $line }
  }
  close $channel
  set rtl_source $rtl_list
}
if {![llength $rtl_files]} { error "no RTL files in $rtl_source" }
log "RTL files from $rtl_source: [llength $rtl_files]"

# Liberty, unzipped into scratch for ABC
set map_libs {}
foreach lib $cell_libs {
  if {[file extension $lib] eq ".gz"} {
    set plain $scratch_dir/lib/[file rootname [file tail $lib]]
    if {![file exists $plain] || [file mtime $plain] < [file mtime $lib]} {
      exec gzip -dc $lib > $plain.tmp
      file rename -force $plain.tmp $plain
    }
    set lib $plain
  }
  lappend map_libs $lib
}
set stat_args {}
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -lib $lib
  lappend stat_args -liberty $lib
}

# Elaboration
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach dir $include_dirs { lappend slang_args -I $dir }
foreach define $defines { lappend slang_args -D $define }
set pending_ways [env_or_default PENDING_WAYS ""]
if {$pending_ways ne ""} { lappend slang_args -G PENDING_WAYS=$pending_ways }
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_top

# Keep design units, flatten wrappers into them
# Clock gates and macros are instances of kit cells, so they survive the flattening.
setattr -mod -set keep_hierarchy 1 $unit_pattern
flatten
setattr -set keep 1 t:$clock_gate_cell {*}[lmap cell $macro_cells { string cat t:$cell }]

# Generic synthesis without ABC
synth -top $design_top -noabc
opt_clean -purge

# Stable register names
splitnets
yosys rename -wire t:*DFF*
design -save generic

# Flops, then logic mapped for speed
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
set constraint_file $scratch_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
set abc_lib_args {}
foreach lib $map_libs { lappend abc_lib_args -liberty $lib }

proc map_cells {} {
  global flop_lib dont_use_args constraint_file abc_script abc_lib_args
  dfflibmap -liberty $flop_lib {*}$dont_use_args
  opt
  setundef -zero
  abc -constr $constraint_file -script $abc_script {*}$abc_lib_args {*}$dont_use_args
  opt_clean -purge
}

# Units, mapped with their hierarchy
map_cells
write_verilog -noattr -noexpr -nohex -nodec $output_dir/${design_top}_hier.v
source $flow_dir/report_units.tcl

# Flat netlist
# The netlist is mapped again from the flat generic design, because ABC
# optimizes only within a module. Mapped by unit, the decision path through
# forwarding, drain lookup and queue push was 350 ps slower.
design -load generic
setattr -mod -unset keep_hierarchy
flatten
opt -purge
map_cells

# Tie cells and feed-through buffers
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
splitnets
opt_clean -purge

# Netlist checks
tee -o $output_dir/synth_check.txt check -mapped -assert
select -assert-none t:\$*
select -assert-none t:DFF* t:DFFHQNx1_ASAP7_75t_L t:DFFHQNx2_ASAP7_75t_L %u %d
select -assert-none t:ICG* t:$clock_gate_cell %d
select -assert-none t:SDF* t:D?Lx* t:*xp*_ASAP7* t:*x1p*_ASAP7*
select -assert-min 1 t:$clock_gate_cell
select -assert-min 8 t:fakeram_256x128
select -assert-count 1 t:fakeram7_256x32
foreach cell [concat $macro_cells $clock_gate_cell] {
  setattr -unset keep t:$cell
}

tee -o $output_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $output_dir/$design_top.v
