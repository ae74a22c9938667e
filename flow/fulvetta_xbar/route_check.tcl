# Fulvetta-XBAR top: the router's checker on a written database, in a session of its own
# Run in the same session after detailed_route, drt::check_drc read none of the violations that
# the sign-off found on the ECO database of run fulvetta_xbar_eco6; read from the written
# database in a fresh session, it found them.

foreach name {CHECK_DB CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    error "route check: $name is not set"
  }
}
read_db $::env(CHECK_DB)
file delete $::env(CHECK_REPORT)
drt::check_drc -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
  error "route check: the checker wrote no report"
}
puts "route check: wrote $::env(CHECK_REPORT)"
