source $::env(FLOW_SCRIPTS)/load.tcl

# The reserved M7 bands are obstructions of this layout only, so that the
# router keeps off them. The abstract leaves them open to the chip's routes.
set m7 [$tech findLayer M7]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $::env(OUT_LEF)
