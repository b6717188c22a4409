# ==============================================================================
# timing.sdc    flow reading of the grade's functional constraints
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] ../../constraints/fast/func.sdc]

# ==============================================================================
# Test inputs, flow reading only
# ==============================================================================

if {$scan_inputs_free} {
  # scan_mode and scan_en are left free in the flow so that hold repair sees
  # the shift paths. Sign-off holds both at 0 in the functional mode and
  # times them at the 10 ns shift period, so their setup at 870 ps exists in
  # neither mode and is not repaired here.
  set_false_path -setup -from [get_ports {scan_mode scan_en}]
}
