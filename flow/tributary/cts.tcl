# ----------------------------------------------------------------------
# cts.tcl
# Clock tree settings of the tributary partition
# ----------------------------------------------------------------------

# One tree for each clock port. The clock gates of real_fft and
# moment_accumulator are balanced against the free branches.
set cts_extra_args {}

# ----------------------------------------------------------------------
# Root delay of clk_fast
# ----------------------------------------------------------------------

# The gated clk_half tree is about twice as deep as the clk_fast tree.
# Crossing registers and the scan outputs, which the last clk_half flops
# of the chains drive against clk_fast, need both clocks at one arrival,
# so a buffer chain at the clk_fast root makes up the difference.
proc level_after_tree {block} {
    set ::clock_tree_built 1
    set root_net [get_nets -of_objects [get_ports clk_fast]]
    set added 0
    while {$added < 16} {
        estimate_parasitics -placement
        set gap [expr {[mean_clock_arrival clk_half slow] - [mean_clock_arrival clk_fast slow]}]
        puts [format "cts: clk_half lies %.1f ps after clk_fast" $gap]
        # Routed wires later add about 20 ps to the clk_fast root chain
        if {$gap < 20} {
            break
        }
        insert_buffer -net [get_name $root_net] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name clk_fast_delay_$added -net_name clk_fast_delay_net_$added
        incr added
    }
    set ::clock_tree_built 0
    puts "cts: $added delay buffers at the clk_fast root"
}
