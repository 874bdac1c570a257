# ----------------------------------------------------------------------
# endpoint_check.tcl: stop on an unconstrained endpoint
# ----------------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints]} {
  utl::error FLW 921 "The constraints leave timing endpoints unconstrained."
}
