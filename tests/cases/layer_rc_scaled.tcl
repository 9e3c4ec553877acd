# the fitted estimation table with every capacitance and resistance 1.2 times over; scripts/check_rc.tcl must fail on it
set_layer_rc -layer met1 -capacitance 1.9692e-04 -resistance 1.9928e-03
set_layer_rc -layer met2 -capacitance 1.7837e-04 -resistance 2.0024e-03
set_layer_rc -layer met3 -capacitance 2.0142e-04 -resistance 2.8427e-04
set_layer_rc -layer met4 -capacitance 2.0134e-04 -resistance 2.9394e-04
set_layer_rc -layer met5 -capacitance 3.6666e-04 -resistance 2.8996e-05
set_layer_rc -via mcon -resistance 1.0408e-02
set_layer_rc -via via -resistance 6.7878e-03
set_layer_rc -via via2 -resistance 3.6202e-03
set_layer_rc -via via3 -resistance 3.6202e-03
set_layer_rc -via via4 -resistance 4.0320e-04
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}

if {[info exists ::env(CORNERS)] && "fast" in $::env(CORNERS)} {
    set_layer_rc -corner fast -layer met1 -capacitance 1.5037e-04 -resistance 1.1214e-03
    set_layer_rc -corner fast -layer met2 -capacitance 1.3074e-04 -resistance 1.1268e-03
    set_layer_rc -corner fast -layer met3 -capacitance 1.5320e-04 -resistance 1.5544e-04
    set_layer_rc -corner fast -layer met4 -capacitance 1.4892e-04 -resistance 1.6072e-04
    set_layer_rc -corner fast -layer met5 -capacitance 2.4661e-04 -resistance 1.7230e-05
    set_layer_rc -corner fast -via mcon -resistance 7.2403e-04
    set_layer_rc -corner fast -via via -resistance 9.0504e-04
    set_layer_rc -corner fast -via via2 -resistance 2.2626e-04
    set_layer_rc -corner fast -via via3 -resistance 2.2626e-04
    set_layer_rc -corner fast -via via4 -resistance 5.4302e-06
    set_wire_rc -corner fast -signal -layers {met2 met3}
    set_wire_rc -corner fast -clock -layers {met3 met4}
}
