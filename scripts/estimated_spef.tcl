# Parasitics of a placed or globally routed database, as the flow estimates
# them, written as SPEF for tools that read only a parasitics file
#
# Environment: SPEF_ODB, SPEF_ESTIMATE (placement or global_routing), SPEF_RC
# (the flow's layer script), SPEF_OUT.

foreach name {SPEF_ODB SPEF_ESTIMATE SPEF_RC SPEF_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "estimated_spef: $name is not set"
  }
}
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_db $::env(SPEF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SPEF_RC)
estimate_parasitics -$::env(SPEF_ESTIMATE) -spef_file $::env(SPEF_OUT)
if { ![file isfile $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0 } {
  error "estimated_spef: no parasitics written to $::env(SPEF_OUT)"
}
