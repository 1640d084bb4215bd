# ----------------------------------------------------------------
# scan_shift.tcl  Scan flops of a netlist counted by clock
# ----------------------------------------------------------------

source flow/settings.tcl

foreach lib $corner_libs(slow) { read_liberty $lib }
read_verilog $::env(SCAN_NETLIST)
link_design $design_name

# Shift mode
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Counts
set scan_flops {}
foreach pin [get_pins -hierarchical */SCD] {
    dict set scan_flops [get_full_name [get_cells -of_objects $pin]] 0
}
foreach clock {clk hclk} {
    set count 0
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {![dict exists $scan_flops $name]} continue
        dict incr scan_flops $name
        incr count
    }
    puts "scan flops on $clock $count"
}

set unclocked 0
dict for {name clocks} $scan_flops {
    if {$clocks != 1} {
        incr unclocked
        if {$unclocked <= 10} { puts "scan flop $name is clocked by $clocks clocks" }
    }
}
puts "scan flops in all [dict size $scan_flops], not on one clock $unclocked"
