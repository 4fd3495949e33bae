# ==============================================================================
# unit_synth.tcl           ECP5 synthesis with one module per unit
# ==============================================================================
#
# yosys -c unit_synth.tcl, with SYNTH_TOP, SYNTH_SOURCES and SYNTH_PARAMETERS
# as for synth.tcl, and the cell counts of each module written to UNIT_STAT.
# UNIT_JSON, if set, takes the split netlist. Read, elaboration and gate
# conversion are those of synth.tcl and must be kept the same.

set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname [file dirname $flow_dir]]
set top       $::env(SYNTH_TOP)

yosys plugin -i $flow_dir/gate_convert.py
yosys plugin -i $flow_dir/unit_split.py

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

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
yosys proc
yosys setattr -set keep 1 w:* a:keep %i %ci1 {t:$*ff*} %i
yosys flatten
yosys opt -nodffe -nosdff

# The gates drive the clocks of whole units, so they are converted on the flat
# design and the units are split out afterwards.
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

# ------------------------------------------------------------------------------
# Word-level optimization, split by unit, map
# ------------------------------------------------------------------------------

# The word-level passes run on the flat design as in synth.tcl, so that widths
# trimmed across unit ports are trimmed here too. Mapping, abc9 above all,
# then sees one unit at a time.
yosys synth_ecp5 -top $top -iopad -run coarse:map_ram
yosys sb_split_units
yosys submod
yosys synth_ecp5 -top $top -noflatten -iopad -run map_ram:
yosys tee -q -o $::env(UNIT_STAT) stat -json

if {[info exists ::env(UNIT_JSON)]} {
    yosys write_json $::env(UNIT_JSON)
}
