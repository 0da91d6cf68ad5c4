# ==============================================================================
# kit.tcl: sky130_fd_sc_hd settings shared by both levels
# ==============================================================================

set kit(site)          unithd
set kit(row_height)    2.72
set kit(site_width)    0.46
set kit(tap_master)    sky130_fd_sc_hd__tapvpwrvgnd_1
set kit(tap_distance)  14
set kit(tie_master)    sky130_fd_sc_hd__conb_1
set kit(port_buffer)   sky130_fd_sc_hd__buf_1
set kit(power_pins)    {VPWR VPB vccd1}
set kit(ground_pins)   {VGND VNB vssd1}

# Routing tracks: layer, x offset and pitch, y offset and pitch
set kit(tracks) {
    li1   0.23  0.46  0.17  0.34
    met1  0.17  0.34  0.17  0.34
    met2  0.23  0.46  0.23  0.46
    met3  0.34  0.68  0.34  0.68
    met4  0.46  0.92  0.46  0.92
    met5  1.70  3.40  1.70  3.40
}

# Scan twin of a flip-flop: sky130_fd_sc_hd__dfxtp_2 becomes __sdfxtp_2, and
# the enable flop __edfxtp_1 becomes __sedfxtp_1.
set kit(flop_pattern)  {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$}

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------

# The LEF's own values leave out coupling to neighbours, so placement is
# estimated with larger per-layer values.
set_layer_rc -layer li1  -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 1.724e-04 -resistance 8.929e-04
set_layer_rc -layer met2 -capacitance 1.362e-04 -resistance 8.929e-04
set_layer_rc -layer met3 -capacitance 2.150e-04 -resistance 1.567e-04
set_layer_rc -layer met4 -capacitance 1.481e-04 -resistance 1.567e-04
set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 1.781e-05

set_layer_rc -via mcon -resistance 9.249e-03
set_layer_rc -via via  -resistance 4.500e-03
set_layer_rc -via via2 -resistance 3.369e-03
set_layer_rc -via via3 -resistance 3.766e-04
set_layer_rc -via via4 -resistance 5.800e-06

set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met4

set_dont_use $::env(DONT_USE)
