# ==============================================================================
# synth_keep.tcl : cells that synthesis must neither merge nor remove
# ==============================================================================

# The second-level hold registers share one input and would merge into one,
# while each must stand in its own region of the floorplan.
setattr -set keep 1 {hold_distribution*/t:$*dff*}

# The region reset copies and the bank select copies share one input each and
# would merge, while each must stand beside its own region or macro column.
setattr -set keep 1 {core_reset_sync*/t:$*dff*} {node_buffer*/t:$*dff*}
