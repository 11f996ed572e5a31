# Scan chain order by clock arrival

# A shift path has only its clock-to-output delay against the hold check, so
# it misses hold wherever it runs into a flip-flop that the tree clocks later.
# Each chain keeps its flip-flops and ports, and is ordered again from the
# latest clock arrival at FF to the earliest, in bands of scan_band ps. Within
# a band the stitched order by place is kept, so neighbours stay neighbours.
set scan_band 1.0
set block [ord::get_db_block]

# Follow a chain from its buffered scan input through SI and QN
proc chain_flops {chain} {
    global block
    set net [$block findNet "scan_in_buffered_$chain"]
    if {$net eq "NULL"} {
        fail "chain $chain has no buffered scan input"
    }
    set flops {}
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return [list $flops $net]
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

set moved 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lassign [chain_flops $chain] flops last_net

    # Sort the flip-flops by band of clock arrival, latest first
    set keyed {}
    foreach inst $flops {
        set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        set arrival [get_property $clock_pin arrival_min_rise]
        lappend keyed [list [expr {-floor($arrival / $scan_band)}] $inst]
    }
    set order [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

    # Find the scan output buffer on the last flip-flop's output
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set out_buffer [[$iterm getInst] findITerm A]
        }
    }
    if {$out_buffer eq "" || $out_buffer eq "NULL" || [$out_buffer getNet] ne $last_net} {
        fail "chain $chain does not end in a buffer on scan_out\[$chain\]"
    }

    # Stitch the chain again in the new order
    set previous [$block findNet "scan_in_buffered_$chain"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $out_buffer disconnect
    $out_buffer connect $previous
    set changed 0
    foreach old $flops new $order {
        if {$old ne $new} {
            incr changed
        }
    }
    incr moved $changed
    puts "flow: chain $chain ordered by clock arrival, [llength $order] flip-flops, $changed in new places"
}
puts "flow: $moved scan flip-flops moved in their chains"
