# =============================================================================
# layer_rc.tcl   Layer, via and wire RC of the estimates
# =============================================================================

# Values are fitted by scripts/compare_parasitics.py to sign-off's extraction
# of run 42: slow to the maximum-RC rules at ss_100C_1v60, fast to the
# minimum-RC rules at ff_n40C_1v95. Units are kohm and pF per um.

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# li1 and met5 carry no signal wire, so they keep the platform's values
set layer_rc {
    slow {
        li1   {7.176e-02  1.499e-04}
        met1  {1.668e-03  1.760e-04}
        met2  {1.673e-03  2.045e-04}
        met3  {2.296e-04  2.072e-04}
        met4  {2.314e-04  2.289e-04}
        met5  {1.781e-05  1.541e-04}
    }
    fast {
        li1   {7.176e-02  1.499e-04}
        met1  {9.383e-04  1.496e-04}
        met2  {9.414e-04  1.565e-04}
        met3  {1.255e-04  1.713e-04}
        met4  {1.265e-04  1.852e-04}
        met5  {1.781e-05  1.541e-04}
    }
}

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------

# The fitted values include the landing metal; via4 has no signal via, so it
# takes the kit's cut resistance
set via_rc {
    slow {mcon 9.411e-03  via 4.872e-03  via2 3.630e-03  via3 3.560e-03  via4 3.800e-04}
    fast {mcon 9.362e-03  via 4.709e-03  via2 3.533e-03  via3 3.493e-03  via4 3.800e-04}
}

# -----------------------------------------------------------------------------
# Wires before routing
# -----------------------------------------------------------------------------

# The values are the mean over met1 to met4, weighted by the routed length
# of the data and clock nets of run 42. Via resistance is left out, because
# spread along the wire it put the placement estimate of the clk_core
# insertion 0.96 ns over sign-off's.
set wire_rc {
    slow {signal {1.125e-03  2.012e-04}  clock {1.096e-03  2.013e-04}}
    fast {signal {6.314e-04  1.627e-04}  clock {6.154e-04  1.628e-04}}
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# A corner that is not defined is an error, so a session with one corner
# takes the slow values for all
if {[info exists ::env(FAST_LIBERTY)]} {
    set rc_corners {slow {-corner slow} fast {-corner fast}}
} else {
    set rc_corners {slow {}}
}

# Every layer and via is set for a corner, because set_layer_rc -corner
# leaves the ones not named at zero
foreach {corner scope} $rc_corners {
    dict for {layer values} [dict get $layer_rc $corner] {
        lassign $values resistance capacitance
        set_layer_rc {*}$scope -layer $layer -resistance $resistance -capacitance $capacitance
    }
    dict for {via resistance} [dict get $via_rc $corner] {
        set_layer_rc {*}$scope -via $via -resistance $resistance
    }
    foreach kind {signal clock} {
        lassign [dict get $wire_rc $corner $kind] resistance capacitance
        set_wire_rc {*}$scope -$kind -resistance $resistance -capacitance $capacitance
    }
}
