# ============================================================================
# layer_rc.tcl
# Wire and cut RC fitted to the routed design's extraction
# ============================================================================

# Capacitance is given at the typical extraction and scaled at each corner
# by the sign-off extraction's factor. Resistance is the same at every
# corner, as in the sign-off extraction.
foreach {corner scale} $::extraction_corner_scale {

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    # Capacitance is the median of extracted C over the estimate's own length
    # on the nets of run P12 that lie at least 80% and 50 um on the layer.
    # Resistance is the median of extracted wire R over the routed length of
    # such nets, cuts taken off, because the estimate counts other cuts than
    # the router makes. Resistance in kohm/um, capacitance in pF/um.
    # 1,162 nets, 107 mm, C quartiles 0.112 to 0.155 fF/um, pin stubs included
    set_layer_rc -corner $corner -layer Metal2    -resistance 4.47E-04 -capacitance [expr {1.36E-04 * $scale}]
    # 2,208 nets, 356 mm, C quartiles 0.176 to 0.218 fF/um
    set_layer_rc -corner $corner -layer Metal3    -resistance 4.46E-04 -capacitance [expr {1.99E-04 * $scale}]
    # 381 nets, 117 mm, C quartiles 0.130 to 0.186 fF/um
    set_layer_rc -corner $corner -layer Metal4    -resistance 4.41E-04 -capacitance [expr {1.55E-04 * $scale}]
    # 254 nets, 118 mm, C quartiles 0.148 to 0.231 fF/um
    set_layer_rc -corner $corner -layer Metal5    -resistance 4.42E-04 -capacitance [expr {1.95E-04 * $scale}]
    # 21 nets, 9 mm, C quartiles 0.109 to 0.133 fF/um
    set_layer_rc -corner $corner -layer TopMetal1 -resistance 1.17E-05 -capacitance [expr {1.21E-04 * $scale}]

    # ------------------------------------------------------------------------
    # Cuts
    # ------------------------------------------------------------------------
    # The extraction's own cut resistances, which a least-squares fit of
    # every signal net's resistance returns within 0.2 ohm (TopVia1 3.8 ohm).
    set_layer_rc -corner $corner -via Via1        -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via2        -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via3        -resistance 2.0E-02
    set_layer_rc -corner $corner -via Via4        -resistance 2.0E-02
    set_layer_rc -corner $corner -via TopVia1     -resistance 4.0E-03

    # ------------------------------------------------------------------------
    # Placement estimate
    # ------------------------------------------------------------------------
    # Extracted C and wire R of every net over its Steiner length, so that
    # the estimate carries the routes' mean detour (6% on signals). The
    # cuts are left out because they do not scale with length.
    set_wire_rc -corner $corner -signal -resistance 4.68E-04 -capacitance [expr {1.92E-04 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 4.05E-04 -capacitance [expr {1.53E-04 * $scale}]
}
