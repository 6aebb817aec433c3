# Route hook test

# Stand in for the router
# The hook reads the router's lines through tee, so tee hands it the log of
# the case instead.
proc tee {option name command} {
    upvar 1 $name output
    set output $::router_log
}

set hook [expr {$argc > 0 ? [lindex $argv 0] : [file join [file dirname [info script]] global_route.tcl]}]
puts "global_route_test: hook $hook"
source $hook

# Name each case with its expected count or error and its router log
set cases {
    count_then_free 12 {
[INFO GRT-9038] Overflow: 31 tracks on 20 gcell edges, 12 edges short of tracks.
[INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.
    }
    zero_then_free 0 {
[INFO GRT-9038] Overflow: 73 tracks on 54 gcell edges, 0 edges short of tracks.
[INFO GRT-9010] 54 gcell edges exceed the adjusted capacity by 73 tracks; all have free tracks.
[INFO GRT-9010] 51 gcell edges exceed the adjusted capacity by 59 tracks; all have free tracks.
    }
    free_only 0 {
[INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    }
    first_then_lower 4290 {
[INFO GRT-9038] Overflow of the first routes: 10064 tracks on 7386 gcell edges, 4290 edges short of tracks.
[INFO GRT-9038] Overflow: 40 tracks on 31 gcell edges, 6 edges short of tracks.
    }
    no_count error {
[WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    }
    unread_line error {
[INFO GRT-9038] Overflow: some tracks on some edges.
    }
}

# Run every case
set failed 0
foreach {name expected log} $cases {
    set ::router_log [string trim $log]
    if {[catch {route_global -verbose} result]} {
        set got error
    } else {
        set got $result
    }
    if {$got eq $expected} {
        puts "global_route_test: $name: PASS ($got)"
    } else {
        puts "global_route_test: $name: FAIL read $got, expected $expected"
        incr failed
    }
}

if {$failed} {
    puts "global_route_test: FAIL, $failed of [expr {[llength $cases] / 3}] cases"
    exit 1
}
puts "global_route_test: PASS, [expr {[llength $cases] / 3}] cases"
