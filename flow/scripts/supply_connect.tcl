# ----------------------------------------------------------------------------
# supply_connect.tcl  Supply pins of cells added by repair
# ----------------------------------------------------------------------------

# Buffers and resized cells from repair come without supply connections, so
# the grid's global connection rules are applied again after legalization.
global_connect
