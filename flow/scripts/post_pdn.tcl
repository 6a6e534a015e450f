# ----------------------------------------------------------------------------
# post_pdn.tcl  End of the floorplan: supply mesh, then the spare cells
# ----------------------------------------------------------------------------
# The spare cells go in last, on the rows that the taps and the grid leave,
# so that global placement starts with them in place.
source $::env(FLOW_SCRIPTS)/pdn_mesh.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
