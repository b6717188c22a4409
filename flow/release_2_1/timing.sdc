# ==============================================================================
# timing.sdc    flow reading of the functional constraints of release 2.1
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] ../../constraints/fast/func.sdc]

# ==============================================================================
# Test inputs, flow reading only
# ==============================================================================

if {$scan_inputs_free} {
  # scan_mode and scan_en are left free in the flow so that hold repair sees
  # the shift paths. Their setup at 870 ps exists in no sign-off mode: the
  # functional mode holds both at 0, the shift mode times scan_en at the
  # 10 ns test clock, and scan_mode is static during test. It is not
  # repaired here.
  set_false_path -setup -from [get_ports {scan_mode scan_en}]
}
