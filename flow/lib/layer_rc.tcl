# Wire parasitics for estimates, fitted to sign-off's extraction
# Units are kohm and pF per micrometre, and kohm per via. The routed-layer values are a least-squares fit of
# global-route estimates to OpenRCX on the detailed routes of the base outline, over every signal net longer than
# 100 um, so they carry what detailed routing adds. Drawn wire extracts at 0.44 ohm/um on every layer and 20 ohm a
# cut, but global route counts about a third more Metal2 and a fifth more vias than the router draws, so the fitted
# Metal2 capacitance and via resistance come out lower.
# Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales its extraction.

# Metal1 and the top metals carry no signal
source $::env(PLATFORM_DIR)/setRC.tcl

foreach corner {slow fast} {
  if { [sta::find_scene $corner] eq "NULL" } {
    error "layer_rc.tcl: no $corner corner in this session"
  }
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  # Routed layers
  foreach {layer resistance capacitance} {
    Metal2 4.81e-4 1.216e-4
    Metal3 4.37e-4 1.546e-4
    Metal4 4.74e-4 1.726e-4
    Metal5 4.69e-4 1.593e-4
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $scale }]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 0.016
  }

  # Placement estimates on Steiner length
  set_wire_rc -corner $corner -signal -resistance 1.00e-3 -capacitance [expr { 1.855e-4 * $scale }]
  set_wire_rc -corner $corner -clock -resistance 1.17e-3 -capacitance [expr { 1.913e-4 * $scale }]
}
