# ===========================================================================
# lane_abstract_lef.tcl : lane LEF with its edge wiring kept
# ===========================================================================
# The abstract keeps the lane's own wires within 2 um of its boundary and
# closes the rest, so top-level wires meet the pins beside real shapes, not
# beside merged obstructions that count as wide metal.
write_abstract_lef -bloat_factor 0 -edge_detail $::env(LANE_ABSTRACT_BAND) $lane_abstract_lef
