# Layer RC for the flow's estimates, fitted to sign-off's extraction

# Wires at the slow corner, kohm and pF per um
# Metal1 and TopMetal2 carry no estimated routing, so they take the rules'
# resistance and the LEF capacitance scaled to the slow corner. Metal2 is
# fitted per um of the estimate's Metal2, which includes the pin access.
set layers {
  Metal1    {6.88E-04 7.7E-05}
  Metal2    {5.69E-04 1.56E-04}
  Metal3    {4.40E-04 1.98E-04}
  Metal4    {4.40E-04 2.07E-04}
  Metal5    {4.40E-04 1.80E-04}
  TopMetal1 {1.10E-05 1.51E-04}
  TopMetal2 {5.5E-06 1.01E-04}
}
set signal_wire {4.63E-04 1.65E-04}
set clock_wire {5.16E-04 1.48E-04}

# Channel
# Its Metal2 to Metal4 wires have fewer neighbours than the top's and
# extract 20 to 35% lower, so the channel gets its own values there.
if {$::env(DESIGN_NAME) eq "mcc_channel"} {
  dict set layers Metal2 {5.69E-04 1.25E-04}
  dict set layers Metal3 {4.40E-04 1.56E-04}
  dict set layers Metal4 {4.40E-04 1.35E-04}
  set signal_wire {4.99E-04 1.26E-04}
  set clock_wire {4.96E-04 1.34E-04}
}

# Vias, kohm a cut
# The estimate stacks vias on every pin and counts more Via1 and Via2 cuts
# than routing leaves, so those two sit below the 20 ohm cut resistance to
# give the same total.
set_layer_rc -via Via1 -resistance 0.0163
set_layer_rc -via Via2 -resistance 0.0127
set_layer_rc -via Via3 -resistance 0.0192
set_layer_rc -via Via4 -resistance 0.0195
set_layer_rc -via TopVia1 -resistance 0.0040
set_layer_rc -via TopVia2 -resistance 0.0022

# Corners
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. Without a fast column the flow would see 27% more
# wire at the fast corner than sign-off and repair too little hold.
set scales {slow 1.0 typ 0.8929 fast 0.7857}
set scenes [sta::scenes]
foreach scene $scenes {
  set scale [expr {[dict exists $scales $scene] ? [dict get $scales $scene] : 1.0}]
  set where [expr {[llength $scenes] > 1 ? [list -corner $scene] : {}}]
  dict for {layer values} $layers {
    lassign $values resistance capacitance
    set_layer_rc {*}$where -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc {*}$where -signal -resistance [lindex $signal_wire 0] -capacitance [expr {[lindex $signal_wire 1] * $scale}]
  set_wire_rc {*}$where -clock -resistance [lindex $clock_wire 0] -capacitance [expr {[lindex $clock_wire 1] * $scale}]
}
