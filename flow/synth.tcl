# ----------------------------------------------------------------
# synth.tcl  Yosys synthesis of ici_canceller to the slow corner
# ----------------------------------------------------------------

yosys -import
source flow/settings.tcl

set build_dir    $::env(BUILD_DIR)
set design_json  $::env(DESIGN_JSON)
set reports      $build_dir/reports
file mkdir $reports

set slow_cells   [lindex $corner_libs(slow) 0]
set slow_sram    [lindex $corner_libs(slow) 1]

# ================================================================
# Sources
# ================================================================
set sources [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join("-I" + path for path in design.get("inc") or []))
print(" ".join("-D" + name for name in design.get("defines") or []))
} $design_json]
lassign [split $sources "\n"] rtl_files include_args define_args

read_liberty -lib $slow_cells
read_liberty -lib $slow_sram
read_slang -D SYNTHESIS --top $design_name {*}$include_args {*}$define_args {*}$rtl_files
hierarchy -check -top $design_name

# ================================================================
# Generic synthesis
# ================================================================
# Booth multipliers and Kogge-Stone carry trees keep the combiner's and
# coefficient generator's arithmetic shallow enough for the core clock.
synth -top $design_name -flatten -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Register cells take the names of their output wires, so that
# equivalence and the scan stitcher see the RTL's register names.
splitnets
yosys rename -wire t:*DFF*

# ================================================================
# Mapping to the slow Liberty
# ================================================================
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

dfflibmap -liberty $slow_cells {*}$dont_use_args
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints

# The script maps for delay and inserts no buffers; fanout is
# repaired by OpenROAD on placed wires.
abc -script flow/abc.script -liberty $slow_cells {*}$dont_use_args \
    -constr $build_dir/abc.constr -D $synth_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ================================================================
# Reports
# ================================================================
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $slow_cells -liberty $slow_sram

proc count_cells {selection} {
    set text [tee -q -s result.string select -count {*}$selection]
    return [lindex $text 0]
}
set all_cells    [count_cells {t:*}]
set buffers      [count_cells {t:sg13g2_buf_*}]
set ties         [count_cells {t:sg13g2_tie*}]
set macros       [count_cells [list t:$sram_master]]
set flops        [count_cells {t:sg13g2_dfrbp*}]
set clock_gates  [count_cells {t:sg13g2_slgcp_1}]
set logic_cells  [expr {$all_cells - $buffers - $ties - $macros}]

set counts [open $reports/synth_counts.txt w]
foreach {label value} [list cells $all_cells logic_cells $logic_cells buffers $buffers \
                           ties $ties flops $flops clock_gates $clock_gates macros $macros] {
    puts $counts [format "%-12s %8d" $label $value]
}
close $counts
puts [exec cat $reports/synth_counts.txt]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
