# Global route with the router's overflow

# Route and count the router's own overflow
# The router counts only gcell edges short of tracks, and a count that cannot
# be read stops the stage. The count of the last overflow line after repair
# stands. A count of the first routes is not the result, since the router's
# repair rounds follow it. A GRT-9010 line gives 0 only when no count after
# repair came before it, and never lowers one.
proc route_global {args} {
    tee -variable output "global_route $args"
    set short ""
    foreach line [split $output \n] {
        if {[regexp {GRT-9038\] Overflow of the first routes: \d+ tracks on \d+ gcell edges, \d+ edges short of tracks} $line]} {
            continue
        } elseif {[regexp {GRT-9038\] Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks} $line -> count]} {
            set short $count
        } elseif {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks} $line]} {
            if {$short eq ""} {
                set short 0
            }
        } elseif {[regexp {GRT-(9038|9010)\]} $line]} {
            error "route_global: unread line of the router: $line"
        }
    }
    if {$short eq ""} {
        error "route_global: the router printed no overflow count after repair"
    }
    return $short
}
