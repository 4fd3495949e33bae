# ==============================================================================
# synth.tcl                ECP5 synthesis with gated-clock conversion
# ==============================================================================
#
# yosys -c synth.tcl, with the top module, sources and outputs given in
# SYNTH_TOP, SYNTH_SOURCES, SYNTH_JSON and optionally SYNTH_VERILOG. The tile
# clock check runs when SYNTH_TILE_INSTANCE and SYNTH_TILE_CLOCK are set.
# SYNTH_OUT_OF_CONTEXT=1 leaves the ports without I/O buffers.
# SYNTH_ENABLE_FANOUT replaces the enable replication limit, and 0 turns it off.
# SYNTH_PARAMETERS sets parameters of the top module.

set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname [file dirname $flow_dir]]
set top       $::env(SYNTH_TOP)
set json_file $::env(SYNTH_JSON)
set out_root  [file rootname $json_file]

yosys plugin -i $flow_dir/gate_convert.py
yosys plugin -i $flow_dir/tile_scope.py

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Every source directory is on the include path.
set includes {}
foreach source $::env(SYNTH_SOURCES) {
    set directory -I[file dirname $source]
    if {[lsearch -exact $includes $directory] < 0} {
        lappend includes $directory
    }
}

foreach source [lsort [glob $repo_dir/fpga/asic_map/*.v]] {
    yosys read_verilog -defer $source
}
foreach source $::env(SYNTH_SOURCES) {
    yosys read_verilog -defer {*}$includes $source
}

# ------------------------------------------------------------------------------
# Elaborate, flatten, convert clock gates
# ------------------------------------------------------------------------------

if {[info exists ::env(SYNTH_PARAMETERS)] && $::env(SYNTH_PARAMETERS) ne ""} {
    set parameters {}
    foreach {name value} $::env(SYNTH_PARAMETERS) {
        lappend parameters -chparam $name $value
    }
    yosys hierarchy -top $top {*}$parameters
}
yosys synth_ecp5 -top $top -run begin:coarse
yosys sb_write_scope $out_root.scope.json
yosys proc

# opt_merge honours keep only on a cell, so the flops of registers declared
# keep are marked too. Without this the enable tree folds into one flop.
yosys setattr -set keep 1 w:* a:keep %i %ci1 {t:$*ff*} %i

yosys flatten
yosys opt -nodffe -nosdff

# Every leaf of the enable tree is copied once per 512 flop bits of its unit.
# Channels and selection engines keep a single leaf, the other engines get two
# or three, and the crossbar and the dispatcher, about 8,000 bits each, get 16
# and 9.
set enable_fanout 512
if {[info exists ::env(SYNTH_ENABLE_FANOUT)]} {
    set enable_fanout $::env(SYNTH_ENABLE_FANOUT)
}
if {$enable_fanout != 0} {
    yosys sb_convert_gates -max-fanout $enable_fanout
} else {
    yosys sb_convert_gates
}
yosys select -assert-none t:sb_clock_gate

if {[info exists ::env(SYNTH_TILE_CLOCK)]} {
    yosys sb_check_tile_clock $::env(SYNTH_TILE_INSTANCE) $::env(SYNTH_TILE_CLOCK)
}

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

# I/O buffers come from Yosys, so that a register can drive the T input of a
# tristate pin directly and nextpnr can move it into the IOLOGIC.
set pads -iopad
if {[info exists ::env(SYNTH_OUT_OF_CONTEXT)] && $::env(SYNTH_OUT_OF_CONTEXT) == 1} {
    set pads -noiopad
}
# Wide LUTs stay on. The full design is mostly 4:1 and 8:1 stream muxes, and
# PFUMX and L6MUX took it from 57,969 to 53,565 LUT4 (93% to 81% of the slices).
set widelut {}
if {[info exists ::env(SYNTH_NOWIDELUT)] && $::env(SYNTH_NOWIDELUT) == 1} {
    set widelut -nowidelut
}
yosys synth_ecp5 -top $top {*}$widelut $pads -run coarse: -json $json_file

if {[info exists ::env(SYNTH_VERILOG)]} {
    yosys write_verilog -noattr $::env(SYNTH_VERILOG)
}
yosys tee -q -o $out_root.stat stat
